Clock gates in the trees
========================

Release 1.2 adds 18 memory port gates and 133 register gates to the trees of
release 1.0's outline. The specification's limits are 3.5 ns of insertion
and 0.6 ns of skew per domain at ss and ff, in both modes. Release 1.1 ended
at 3.209 ns (core_clk) and 3.303 ns (scan_clk, shift mode) at ss, so a gate
that adds a stage to the longest branch overruns the limit (Tahr-TRK design
review, case G2). The figures below are the router's: the tree builder's own
latency at placement, and ``make clock-check`` on the extracted routed layout.

Trials at the tree stage
------------------------

The trials ran the tree stage alone on the placed layout, with estimated
wires, and read the result with the clock check's script.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Trial
     - Change
     - core_clk at ss, mean / latest (estimated)
   * - memory gates, stock tree
     - 18 memory gates, tree builder as in 1.1
     - 3.675 / 3.716 ns; the builder put each gate under a leaf cell and
       delayed every other branch to match (13 levels, from 10)
   * - no insertion delay
     - the builder's option to ignore the time behind gates
     - skew 3.0 ns; the option also drops the root gate's tree from the
       balance, so rejected
   * - buffers only
     - no inverters in the tree
     - 4.32 / 4.36 ns, rejected
   * - gates at zero delay, then lifted
     - gates timed at zero delay while the tree is built, then each moved
       one polarity step up, above the cell that drives it
     - 3.328 / 3.415 ns with the memory gates alone
   * - the same with the gates of four units
     - 15 register gates of the FFT, capture and spectrum
     - 3.557 / 3.981 ns: the builder still puts an inverter pair behind a
       gate of 20 to 32 flops, so those sinks end late

With every unit gated, the builder hangs a subtree of one or two inverter
levels behind most register gates. A lifted gate gains one polarity step,
which is a buffer or an inverter pair (0.3 to 0.7 ns), while the gate and its
subtree cost 0.5 to 0.9 ns. The gate stage therefore climbs further where the
sinks of a gate still end late, as long as they end no more than 0.3 ns
before the mean, and the routed repair moves the gates that are still off to
the tree net whose extracted arrival brings them nearest the mean.

Routed layouts
--------------
Each routed run below took the whole flow from synthesis, on the RTL of
its commit, and was read with ``make clock-check`` on the final layout
(route-30 and route-31 on the detailed route, before the routed repair).
Figures are mean / latest arrival at ss and the skew, in ns.

.. list-table::
   :header-rows: 1
   :widths: 10 38 13 13 13 13

   * - Run
     - Change
     - core_clk
     - cfg_clk
     - smp_clk
     - scan_clk (shift)
   * - route-30
     - gates of seven units; zero delay, lift, climb while late
     - 3.441 / 3.557, 0.305
     - 2.884 / 3.008, 0.222
     - 2.830 / 3.070, 0.480
     - 3.586 / 3.939, 0.604
   * - route-31
     - every unit gated; a climb may overshoot the mean by 0.3 ns
     - 3.252 / 3.421, 0.353
     - 3.256 / 3.415, 0.269
     - 3.189 / 3.617, 1.026
     - 3.422 / 3.786, 1.081
   * - route-32
     - gates moved to the nearest tree net in arrival after the tree and
       again on extracted wires
     - 3.260 / 3.517, 0.454
     - 3.325 / 3.554, 0.421
     - 3.234 / 3.688, 0.979
     - not run
   * - route-33
     - route-31's climb, then the move on extracted wires alone
     - 3.256 / 3.424, 0.353
     - 3.256 / 3.414, 0.270
     - 3.269 / 3.778, 1.065
     - 3.654 / 4.212, 1.065
   * - route-34
     - at most eight gates on a tree net, more on copies of its driver
     - 3.262 / 3.410, 0.347
     - 3.258 / 3.405, 0.261
     - 2.953 / 3.395, 0.811
     - 3.589 / 4.003, 0.811
   * - route-35
     - at most four gates a net, drivers of gates at size 16, climb only
       beyond 0.25 ns (taken back)
     - 3.280 / 3.547, 0.475
     - 3.338 / 3.464, 0.337
     - 3.202 / 3.652, 0.942
     - 3.504 / 3.932, 0.942
   * - route-36
     - route-34 with delay cells ahead of gates that end early on the
       routed layout, and the functional repair ahead of the shift repair
     - 3.261 / 3.410, 0.347
     - 3.258 / 3.406, 0.262
     - 2.992 / 3.395, 0.688
     - 3.609 / 4.002, 0.688
   * - route-37
     - delay cells ahead of early leaf cells too, and size-4 copies
     - 3.307 / 3.750, 0.602
     - 3.253 / 3.415, 0.270
     - 3.002 / 3.278, 0.427
     - 3.607 / 4.043, 0.602
   * - route-38
     - copies of shared drivers sized by the span of their gates, gates
       grouped by place
     - 3.250 / 3.370, 0.261
     - 3.267 / 3.412, 0.272
     - 2.962 / 3.324, 0.525
     - 3.562 / 3.923, 0.525
   * - route-39
     - gates timed at -0.35 ns while the tree is built (taken back)
     - 3.258 / 3.655, 0.558
     - 3.290 / 3.486, 0.309
     - 3.076 / 3.463, 0.567
     - 3.742 / 4.163, 0.618

   * - route-40
     - tree roots held at their floorplan places beside the ports (taken
       back)
     - 3.504 / 3.679, 0.327
     - 3.532 / 3.647, 0.240
     - 3.019 / 3.378, 0.524
     - 4.039 / 4.365, 0.524
   * - route-41
     - copies of shared drivers placed beside the driver they copy
     - 3.235 / 3.357, 0.273
     - 3.267 / 3.417, 0.264
     - 2.980 / 3.294, 0.491
     - 3.454 / 3.743, 0.491
   * - route-42
     - copies at most size 8 and twelve gates a net; a repeater on scan
       feeds beyond 1.3 mm
     - 3.257 / 3.394, 0.293
     - 3.246 / 3.410, 0.275
     - 2.937 / 3.217, 0.433
     - 3.834 / 4.127, 0.465

   * - route-43
     - trial on a branch: every register gate split by copies into groups
       of at most eight flops before the tree (282 copies), so that no gate
       needs a tree behind it
     - 3.456 / 3.779, 0.490
     - 3.626 / 3.775, 0.296
     - 3.023 / 3.317, 0.497
     - 4.139 / 4.484, 0.563

   * - route-44
     - tree roots pulled back to 0.9 mm from ``scan_clk`` and the trees
       built again (taken back)
     - 3.364 / 3.626, 0.465
     - 3.308 / 3.435, 0.283
     - 3.340 / 3.464, 0.295
     - 3.615 / 3.896, 0.477
   * - route-45
     - route-42 with the scan feed as a pair of inverters for each mux,
       one beside the port and one halfway, and the scan clock's domains
       balanced within 0.25 ns
     - 3.266 / 3.400, 0.294
     - 3.253 / 3.406, 0.270
     - 2.929 / 3.190, 0.424
     - 3.733 / 3.975, 0.480
   * - route-46
     - one inverter beside the port for all three muxes and one a third of
       the way to each
     - 3.313 / 3.463, 0.313
     - 3.265 / 3.419, 0.271
     - 2.958 / 3.226, 0.430
     - 3.435 / 3.718, 0.525
   * - route-47
     - a pair of its own for the farthest mux, halfway (taken back)
     - 3.275 / 3.408, 0.282
     - 3.254 / 3.410, 0.274
     - 2.937 / 3.218, 0.435
     - 3.519 / 3.779, 0.489

Route-42 is the layout of release 1.2. It passed the whole sign-off
(``runs/signoff.rst``), with ``scan_clk`` at 4.127 ns. Route-41 had come
nearer (3.743 ns), but nine full-size driver copies on one level-2 net of
``smp_clk`` held it at a 0.66 ns slew and the scan feed to the core mux
arrived at 0.53 ns, both over the 0.5 ns limit that sign-off holds. Route-42
mended both, and its feed's repeater cost about 0.3 ns.

Route-42's stage tables (``scripts/clock_stages.tcl`` in both modes at ss on
the final SPEF) show where shift mode lost its time. In functional mode the
builder reaches the core mux at (1470, 711) from the port at the north edge
through two inverters, and the mux's output leaves at 1.15 ns. The scan clock
covered the same 1.32 mm with a buffer beside the port and the repeater, and
its mux output left at 1.67 ns. In release 1.1 the builder had left that mux
0.9 mm from the port, where the buffer alone was faster than the functional
feed. Shift mode therefore ended 0.57 ns after functional mode on core_clk
(3.830 against 3.257 ns mean), against 0.09 ns in release 1.1:

::

    scan_clk by domain, route-42, ss_100C_1v60 (mid arrivals, ns)
    ====== ========= ===== ====== ===== ===== ===== ========= ============
    Domain Registers Mean  Latest Feed  Pads  Mux   Root gate Tree to mean
    ====== ========= ===== ====== ===== ===== ===== ========= ============
    cfg    526       3.773 3.937  0.895 0.533 0.570 0.000     1.775
    core   2116      3.830 3.966  1.199 0.000 0.470 0.460     1.701
    smp    3093      3.847 4.127  0.696 0.772 0.424 0.000     1.954
    ====== ========= ===== ====== ===== ===== ===== ========= ============

Holding the roots near the port (route-40, route-44) made the functional
trees later instead. Routes 45 to 47 rebuilt the scan feed as the builder
builds a functional one, from inverters, and let the scan clock's domains
lie up to 0.25 ns apart, which the skew limit allows, rather than 0.1 ns.
One inverter for each mux beside the port gave the port's weak driver a
0.52 ns slew (route-45), and a pair of its own for the farthest mux came out
slower than a shared one (route-47). Route-46, with one strong inverter
beside the port and one a third of the way to each mux, came nearest:

::

    scan_clk by domain, route-46, ss_100C_1v60 (mid arrivals, ns)
    ====== ========= ===== ====== ===== ===== ===== ========= ============
    Domain Registers Mean  Latest Feed  Pads  Mux   Root gate Tree to mean
    ====== ========= ===== ====== ===== ===== ===== ========= ============
    cfg    526       3.367 3.521  0.794 0.206 0.569 0.000     1.798
    core   2116      3.567 3.718  0.905 0.000 0.486 0.467     1.709
    smp    3093      3.355 3.623  0.772 0.194 0.424 0.000     1.966
    ====== ========= ===== ====== ===== ===== ===== ========= ============

The clean ``make signoff`` of its commit (25c37d3) built the same DEF
(sha256 a381adc9fb4e) and then failed two checks that route-42 had passed,
and was stopped there:

::

    FAIL  antenna      0 of 1 items passed, 157 s
            fail nets: 1 nets break an antenna rule: net6162 on met4 at u_result_hi/u_macro/addr0[8] (ratio 8450.93, at most 3834.44)
    FAIL  electrical   17 of 19 items passed, 232 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew28021/A 0.5711 ns (at most 0.5), rebuffer675/X 0.5708 ns (at most 0.5)

Neither net is a clock net. The flow's own antenna check had listed net6162
in both rounds of the antenna repair, which adds diodes at gate pins and
could not mend a long met4 wire ending at a memory pin, and the two pins lie
just over the limit that the slew repair, with its margin on the flow's own
extraction, leaves. The feed change was taken back, and route-42 stays the
layout of release 1.2, with ``scan_clk`` at 4.127 ns.

In route-46 the core domain alone sets the scan clock's insertion delay. Its
scan feed still leaves the mux 0.31 ns after the functional feed (the port's
driver, at a 0.34 ns slew, loads one strong inverter where the functional
port loads a small one), and the core tree below the root gate is about
0.28 ns deeper than in release 1.1 (1.709 against 1.422 ns to the mean in
shift mode). Route-43 split every group to at most eight flops, which a gate
drives without a tree of its own, and the trees came out later still, so
that depth is not the inverter pair that the builder puts behind most gates
alone. What remains open is a core tree below the root gate as shallow as in
release 1.1 with the gates in it, or a scan feed to the core mux as fast as
the functional one, on a layout whose antennas and slews also pass. The
next step is route-46's feed with a buffer at memory pins behind long wires
and a wider slew margin.

Not checked
-----------

- The trials at the tree stage were read on estimated wires only. The
  estimates put gated sinks up to 0.6 ns away from where the routed layout
  had them, so the moves on the routed layout, not those on estimates,
  decide the result.
- The delays of the pad cells in the setup are approximate, and the pads
  were judged by the routed result, not cell by cell.
- Stage tables were made for routes 38, 42, 45, 46 and 47 only.
