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
   * - route-48
     - route-46's feed with strong inverters on the functional feeds' wire
       rule, a buffer ahead of memory pins that the open antenna check
       refuses, slews judged with the mode constants lifted
     - 3.307 / 3.459, 0.317
     - 3.270 / 3.430, 0.276
     - 2.958 / 3.227, 0.429
     - 3.400 / 3.627, 0.429
   * - route-49
     - route-48 with the builder's option that ignores the time behind
       gates (taken back)
     - 3.978 / 4.286, 1.390
     - 3.981 / 4.296, 0.526
     - 3.458 / 4.177, 1.079
     - not run
   * - route-50
     - route-48 with the core mux's scan branch halfway (taken back)
     - 3.246 / 3.388, 0.304
     - 3.241 / 3.405, 0.273
     - 2.925 / 3.188, 0.418
     - 3.401 / 3.670, 0.522
   * - route-51
     - route-48 with gated sinks held within 0.05 ns of the mean, not
       0.1 (taken back)
     - 3.345 / 3.493, 0.330
     - 3.250 / 3.383, 0.270
     - 2.975 / 3.228, 0.424
     - 3.433 / 3.683, 0.479
   * - route-52
     - the muxes at mux2_8 (commit 974619a)
     - 3.208 / 3.339, 0.298
     - 3.226 / 3.394, 0.283
     - 2.420 / 2.558, 0.286
     - 3.319 / 3.568, 0.482
   * - route-53
     - route-52 with late gates climbing on the routed layout and no pad
       that leaves a gate late (taken back)
     - 3.205 / 3.339, 0.298
     - 3.226 / 3.393, 0.282
     - 2.407 / 2.558, 0.322
     - 3.311 / 3.568, 0.518
   * - route-54
     - route-52 with the core mux held beside the ``core_clk`` port and fed
       by the scan port directly (taken back)
     - 3.214 / 3.510, 0.452
     - 3.265 / 3.410, 0.264
     - 2.432 / 2.578, 0.301
     - 3.471 / 3.849, 0.595
   * - route-55
     - route-52 with the root gate ahead of a mux of its own, so that the
       scan clock passes no gate (RTL changed; taken back)
     - 3.595 / 3.819, 0.430
     - 3.636 / 3.917, 0.608
     - 2.860 / 2.978, 0.291
     - 3.402 / 3.745, 0.608
   * - route-56
     - route-52 with a port inverter of its own for the core mux's scan
       feed, as the functional feed is built (taken back)
     - 3.244 / 3.378, 0.303
     - 3.241 / 3.378, 0.278
     - 2.421 / 2.563, 0.322
     - 3.437 / 3.681, 0.505
   * - route-57
     - route-52 with clock nets that reach no register or memory clock pin
       routed on met3 and met4
     - 3.212 / 3.347, 0.294
     - 3.204 / 3.344, 0.261
     - 2.418 / 2.551, 0.272
     - 3.320 / 3.558, 0.459
   * - route-58
     - route-57 with the scan feed rebuilt: a clkinv_8 beside the port, a
       clkinv_16 trunk beside the functional feed's last cell for the core
       mux, and a clkbuf_16 beside it for each of cfg and smp
     - 3.206 / 3.342, 0.301
     - 3.224 / 3.357, 0.271
     - 2.410 / 2.544, 0.273
     - 3.308 / 3.558, 0.501
   * - route-59
     - route-58 with the cfg mux fed by a clkinv_16 beside the port, on the
       port inverter's output (commit 189ac5d)
     - 3.205 / 3.338, 0.298
     - 3.198 / 3.352, 0.265
     - 2.419 / 2.559, 0.279
     - 3.252 / 3.428, 0.349
   * - route-60
     - route-59 with the cfg inverter a third of the way to its mux (taken
       back)
     - 3.217 / 3.357, 0.298
     - 3.238 / 3.373, 0.272
     - 2.435 / 2.583, 0.300
     - 3.310 / 3.508, 0.380
   * - route-61
     - route-58 with the cfg buffer halfway to its mux (taken back)
     - 3.208 / 3.356, 0.307
     - 3.182 / 3.335, 0.269
     - 2.419 / 2.568, 0.291
     - 3.255 / 3.443, 0.360

Route-42 was then the layout of release 1.2. It passed the whole sign-off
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
the functional one, on a layout whose antennas and slews also pass.

Routes 48 to 56
---------------

Route-48 (commit e54afee) is route-46's feed with both fixes that its clean
sign-off called for: the antenna stage puts a buffer ahead of a memory pin
that the open antenna check still refuses, the slew repair judges slews with
the mode's case constants lifted, and the flow stops on a final DEF whose
antenna list is not empty. Its clean ``make signoff`` passed every check
(``runs/signoff.rst``), and ``scan_clk`` ended at 3.627 ns.

Before route-48, six feed trials ran the flow from the tree stage on copies
of the database at 4 threads: a small port inverter (clkinv_8) with branches
at 0.45 for core and 0.33 for the others (3.741 ns, the port inverter's slew
0.52 ns), the same with one branch for cfg and smp (3.723 ns), that with a
clkinv_16 at the port (3.693 ns, the shared branch left smp latest), and
clkbuf_16 at the port and in the branches at three sets of shares (3.832,
3.692 and 3.806 ns; a clkbuf_16 takes 0.48 ns). None came near route-48's
inverter pair, and none was kept.

Route-48's registers, by domain and by whether a gate drives them, at ss in
shift mode (``scan_clk``) and in functional mode (mid arrivals, ns):

::

    domain  kind   registers  shift mean  shift latest  func mean  func latest
    core    gated        893       3.523         3.624      3.357        3.459
    core    free        1223       3.435         3.521      3.270        3.355
    cfg     gated        279       3.356         3.519      3.268        3.430
    cfg     free         247       3.361         3.473      3.273        3.384
    smp     gated       1865       3.308         3.604      2.909        3.204
    smp     free        1228       3.432         3.627      3.033        3.227

1,335 registers ended after 3.5 ns, so no few late branches set the figure.
The core domain's registers behind gates end 0.09 ns after its free ones on
average, and the whole core domain ends 0.17 ns later in shift mode than in
functional mode, which is the scan feed: at the core mux's scan input the
clock arrives 0.14 ns after the functional clock at the other input, 0.08 ns
of it at the port, whose driver (``buf_2`` by the specification's electrical
constraints) loads a clkinv_16 and 0.043 pF where the functional port loads a
clkinv_8 and 0.026 pF. smp_clk and cfg_clk were padded by 0.2 ns each to lie
within 0.25 ns of the core domain's mean, so they end as late as it does.

The trials after route-48 each took one cause:

- Route-49 let the builder balance without the time behind the gates. The
  free registers then came as early as 2.9 ns, but the gated ones up to
  6.7 ns by the builder's estimate, and the climb and the moves on the
  routed layout could not bring them back (core_clk skew 1.39 ns).
- Route-50 put the core mux's scan branch halfway, as the functional feed
  has it. The port inverter then drove longer wires, its slew at the branch
  rose to 0.32 ns, and the feed did not gain.
- Route-51 held gated sinks within 0.05 ns of the free registers' mean. More
  early gates were padded, which raised the mean, and the latest register did
  not move.
- Route-52 set the muxes to mux2_8. At the mux's load in the design a rising
  edge passes mux2_8 in 0.38 ns at ss against 0.44 ns through mux2_4 (the
  Liberty tables, read with the timer on a one-cell netlist), the trees
  were built anew from the larger root, and every domain ended earlier. It
  is the layout of commit 974619a, and it came out the same at the pinned 8
  threads as at 4.
- Route-53 let a gate whose sinks end late climb on the routed layout and
  barred the pads that would leave a gate late. Its first form moved 56 gates
  onto upper tree nets and made core_clk 1.2 ns later, and was stopped; its
  second, limited to gates whose latest sink ends after the latest free
  register, found no gate that a pad could then bring back, since a climb is
  0.5 to 0.7 ns, and the layout came out as route-52.
- Route-54 held the core mux beside the ``core_clk`` port so that both
  clocks share the way to the tree, and fed its scan input from the port
  directly. The port's driver then reached the mux at a 0.38 ns slew, the
  mux took 0.77 ns and left a 0.61 ns slew at the free tree's first cell,
  and the free core registers ended last (3.849 ns).
- Route-55 put the root gate ahead of a clock mux of its own
  (``u_gated_clock_mux``), so that in scan mode the scan clock reaches the
  gated tree without the gate's 0.45 ns; the release 1.1 gate proof was
  taught to compare a gate of both releases outside scan mode, and proved all
  15 units. The tree below that mux came out 0.38 ns deeper than route-52's
  (buffer levels of 0.4 to 0.5 ns where route-52 has inverters of 0.2 to
  0.3 ns), the functional core and cfg trees missed 3.5 ns, and shift mode
  gained nothing (3.745 ns). Two earlier runs of the same structure, not
  kept as routes, had shown the same depth (core_clk 3.803 ns, cfg_clk 3.951 ns
  latest at ss), and holding the new mux and the root gate at the loads'
  mean place made the builder's estimate later still (4.25 to 4.41 ns).
- Route-56 gave the core mux's scan feed a port inverter of its own and a
  branch halfway, as the builder builds the functional feed. Two inverters
  at the port loaded its driver a little more than one clkinv_16 does
  (0.27 ns), the small port inverter left a 0.37 ns slew at the branch,
  the router led the new net round a detour on met1 and met3, and the feed
  reached the mux 0.20 ns later than route-52's.

Route-52 was therefore the layout of release 1.2 until route-59.
``scan_clk`` ended at 3.568 ns latest at ss in shift mode, 0.068 ns over the
limit, set by the core domain's gated registers (the latest behind
``u_ratio/u_operand_gate``), while every functional domain kept at least
0.10 ns:

::

    scan_clk by domain, route-52, ss_100C_1v60 (mid arrivals, ns)
    ====== ========= ===== ====== ===== ===== ===== ========= ============
    Domain Registers Mean  Latest Feed  Pads  Mux   Root gate Tree to mean
    ====== ========= ===== ====== ===== ===== ===== ========= ============
    cfg    526       3.349 3.516  0.815 0.384 0.444 0.000     1.706
    core   2116      3.434 3.568  0.896 0.000 0.386 0.446     1.706
    smp    3093      3.221 3.372  0.861 0.406 0.363 0.000     1.591
    ====== ========= ===== ====== ===== ===== ===== ========= ============

At the core mux, the scan clock arrives 0.21 ns after the functional clock
(0.94 against 0.74 ns, late), at a 0.24 ns slew against 0.16 ns: 0.09 ns at
the port's driver, 0.085 ns in the branch inverter, which drives 1.03 mm to
the mux where the functional one drives 0.70 mm, and 0.05 ns in that wire.
A scan feed as fast as the functional one would bring ``scan_clk`` to about
3.35 ns; none of the feeds tried up to route-56 reached it, because one weak
port driver fed three muxes up to 1.3 mm apart.

Route-59: the core mux fed as the functional feed is built
----------------------------------------------------------

Routes 57 to 61 took that feed apart. Route-57 moved only the clock nets that
reach no register or memory clock pin (the feeds and the trees' trunks) to
met3 and met4; the scan feed's long nets had already run mostly on met3 and
met4 in route-52, and ``scan_clk`` gained 0.010 ns. Route-58 gave the core mux a feed of the
functional feed's form: a clkinv_8 beside the port, the only load of the
port's driver, and a clkinv_16 trunk two rows above the functional feed's
last cell, where the tree builder had found room west of the memory column,
with a clkbuf_16 beside the trunk for each of the other muxes. The core
domain's feed fell from 0.896 to 0.705 ns and its latest register from 3.568
to 3.359 ns, but the cfg buffer took 0.46 ns and left a 0.30 ns slew at the
cfg mux, so cfg_clk ended last at 3.558 ns. Route-59 fed the cfg mux from
the port inverter's output through a clkinv_16 beside the port instead, which
loads that inverter a little more (the trunk's input slew rose from 0.25 to
0.32 ns), and kept the smp buffer on the trunk. A cfg inverter a third of the
way to its mux lengthened the port inverter's net (route-60, 3.508 ns), and
a cfg buffer halfway along the trunk's net gave 3.443 ns (route-61).

Route-59 is the layout of release 1.2 (commit 189ac5d, DEF sha256
bb89903c971a, the same at 4 threads and at the pinned 8). ``scan_clk`` ends
at 3.428 ns latest at ss in shift mode with 0.349 ns of skew, and every clock
check passes in both modes at both corners:

::

    scan_clk by domain, route-59, ss_100C_1v60 (mid arrivals, ns)
    ====== ========= ===== ====== ===== ===== ===== ========= ============
    Domain Registers Mean  Latest Feed  Pads  Mux   Root gate Tree to mean
    ====== ========= ===== ====== ===== ===== ===== ========= ============
    cfg    526       3.190 3.344  0.783 0.257 0.442 0.000     1.709
    core   2116      3.295 3.428  0.777 0.000 0.365 0.447     1.706
    smp    3093      3.233 3.373  1.196 0.000 0.435 0.000     1.602
    ====== ========= ===== ====== ===== ===== ===== ========= ============

The scan clock now reaches the core mux 0.08 ns after the functional clock
(0.82 against 0.74 ns, late), at a 0.19 ns slew: the port's driver loads the
clkinv_8 in 0.15 ns (0.26 ns in route-52), the clkinv_8 takes 0.25 ns and the
trunk 0.38 ns. The core domain's tree below the mux is unchanged, and its
gated registers still end last (``u_ratio/u_operand_gate``), 0.072 ns under
the limit.

Not checked
-----------

- The trials at the tree stage were read on estimated wires only. The
  estimates put gated sinks up to 0.6 ns away from where the routed layout
  had them, so the moves on the routed layout, not those on estimates,
  decide the result.
- The delays of the pad cells in the setup are approximate, and the pads
  were judged by the routed result, not cell by cell.
- Stage tables were made for routes 38, 42, 45, 46, 47, 48, 50, 52, 54, 55,
  56, 58, 59, 60 and 61 only.
- Routes 49 to 51 and 53 to 56 ran the flow from the tree stage on copies of
  route-48's or route-52's database at 4 threads (route-55 from synthesis),
  and were read with ``make clock-check`` alone: their sign-off, power and
  timing were not run. Route-52 was made again at the pinned 8 threads and
  came out the same; its whole sign-off is the clean run of its commit.
- Routes 57, 58, 60 and 61 ran the flow on copies of route-52's database at
  4 threads, route-57 from global routing and the others from the tree
  stage, and were read with ``make clock-check`` and stage tables alone.
  Route-59 ran the same way and was made again at the pinned 8 threads with
  the same DEF; its whole sign-off is the clean release run of its commit.
- The cell delays quoted for mux2_4, mux2_8, mux2i_4 and sdlclkp_4 were read
  from the slow corner's Liberty with the timer on a one-cell netlist at a
  fixed load and input slew, not in the layout.
