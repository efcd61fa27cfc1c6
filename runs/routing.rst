Clock tree and routing runs
===========================

From ``route-14`` on, the flow goes from detailed placement through the clock
trees, global and detailed routing, a routed repair, the antenna repair, fill
and decap to the final DEF, netlist and GDS. Timing below is the flow's own
extraction of the routed layout (max RC at ss, 100 C, 1.60 V and min RC at
ff, -40 C, 1.95 V). Clock figures come from ``make clock-check`` (mean and
latest arrival at the registers and their skew, memories left out).
``runs.csv`` holds every run. ``route-24`` is the layout that is kept.

.. image:: routed.png
   :width: 600

Run ``route-24``, routed, on met1 to met4 under the met5 straps.

First pass (route-14)
---------------------

The whole flow from the placed design to the GDS took about five minutes, most
of it detailed routing (207 s). Global routing had no overflow, and detailed
routing went from 4,043 violations in its first iteration to 0. The first
whole sign-off run then failed on four things:

- four nets just over the antenna ratio (within 2%), which the router's own
  check had passed,
- 39 npc.2 markers, each at an ``and2_0`` cell beside a neighbour,
- 56 hold misses and two removal misses in shift mode, because placement
  repair had buffered ``scan_clk`` as a data net and the three domains were
  1.4 ns apart in shift mode,
- 2,043 pins over the 0.5 ns slew limit at ss, almost all on ``scan_en``,
  which had no buffer tree because case analysis makes it a constant, and
  clock slew of 166 ps at typical against 150 ps.

The scan clock feed (route-15 to route-20)
------------------------------------------

The tree builder's own feed for ``scan_clk`` padded the near clock muxes with
slow buffers and reached the cfg mux after 2.8 ns. The flow now strips the
repair cells between the port and the muxes, gives each mux a strong branch
buffer (with a repeater where it lies beyond 600 um), and adds delay cells
ahead of the earlier muxes until the mean arrivals of the three domains are
within 0.1 ns. Balancing on estimated wires overshot, so the routed repair
trims the balance on extracted wires. In ``route-18`` the functional repairs
buffered the feed again and left the core domain 0.93 ns later in shift mode:

::

    u_clock_reset/u_smp_clock_mux/rebuffer25440/Y (sky130_fd_sc_hd__clkinv_4)
    u_clock_reset/u_core_clock_mux/scan_clock_repeater24767/X (sky130_fd_sc_hd__clkbuf_4)

Since ``route-19`` the feed is kept out of the functional repairs. The same
delay cells bring cfg_clk to the core_clk mean on extracted wires (57 ps apart
in ``route-20``). The trees use the strong clock cells only, with a slew aim
of 0.21 ns at ss, which brought the clock slew at typical under 150 ps.
``and2_0`` is barred from synthesis and repair, and ``scan_en`` and the ports
get buffers. The whole sign-off of ``route-20`` then failed only crossings
(two synchronizer crossings without an entry), one antenna net, 30 slew pins
on ``scan_mode`` and the record.

Antennas and slew (route-21 to route-24)
----------------------------------------

The sign-off antenna check refused nets that the router's check passed even
with a 20% margin. The flow now runs the same open check on the repaired
layout and puts a diode beside each gate pin that it names:

::

    antenna nets: 3
    antenna repair: 3 diodes on 3 nets
    PASS  antenna      1 of 1 items passed, 90 s

``scan_mode`` got a buffer tree, and the routed repair keeps a 20% slew
margin. Five pins still end between 0.508 and 0.533 ns at ss. A second slew
repair before the diodes (``route-23``) made it worse (1.22 ns) and was not
kept.

Slew ECO (route-25)
-------------------

The five pins just over the limit all sat on nets that the routed repair had
buffered. Sign-off's extraction read 0.87 to 1.21 times the flow's slews, and
with sign-off's SPEF loaded the flow's timer gave its five pins to within a
picosecond, so the difference is the extraction. A scripted stage on the
routed database now reads the timer's slew report against the limit less the
routed repair's 20% margin, steps each over-limit driver one size up, locks
every other cell for legalizing, reroutes only the resized drivers' nets and
checks antennas and fill again:

::

    slew eco: 21 nets over 0.400 ns
    slew eco: 21 drivers resized, 1 nets still over 0.400 ns
    slew eco: net16132 left at 0.401 ns (largest sky130_fd_sc_hd__buf_16)
    slew eco: 39 nets routed again

Nine drivers moved, by at most 20.5 um. The router also moved neighbours, so
the wiring of 856 nets differs, two clock nets among them. Setup and hold
changed by under 1 ps at sign-off, and sign-off's slew check found no pin over
the limit. Clock nets are left out of the stage, and a clock leaf reads 0.443
ns at ss in sign-off's extraction.

The whole sign-off of ``route-25`` (``runs/signoff_route25.txt``) ends in
SIGNOFF PASS, with 29 checks passed and the figures recorded in
``runs/signoff.csv``. It judged the ECO applied to ``route-24``'s routed
database in a copy of the build folder.

Results of route-24
-------------------

``route-25`` differs from these figures by under 20 ps on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ss)
     - Hold WNS (ss / ff)
     - Mean / latest arrival (ss)
     - Skew (ss)
   * - core_clk
     - +1.754
     - +0.629 / +0.162 (all clocks)
     - 3.344 / 3.432 ns
     - 0.276 ns
   * - cfg_clk
     - +3.820
     -
     - 3.321 / 3.395 ns
     - 0.189 ns
   * - smp_clk
     - +1.878
     -
     - 2.781 / 2.824 ns
     - 0.085 ns
   * - scan_clk (shift)
     - met
     - met
     - 3.977 / 4.047 ns
     - 0.280 ns

At ff every domain stays under 1.6 ns of insertion and 0.16 ns of skew.
core_clk and cfg_clk end 23 ps apart, and the port registers lie within
300 ps of their domain's mean. The router ends with no violations, and the
utilization on the routed layout is 46.1% (fill and decap left out) against
the 48% target. The layout has 30,168 synthesized cells and 47,497 after
placement, trees and repair, a growth of 57% in count.

Area and the outline at 48%
---------------------------

Standard-cell area was counted from the netlists with the cells' LEF sizes,
taps, fill, decap and diodes left out:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area
   * - synthesis
     - 30,147
     - 0.316 mm2
   * - detailed placement (scan flops, placement repair)
     - 45,471
     - 0.456 mm2
   * - routed (trees, routed repair)
     - 47,466
     - 0.477 mm2

Cell area grew by 51% from synthesis to the routed layout, against the 30%
(0.15 mm2 on 0.50 mm2) that the specification allowed when it sized the
outline. With the nine macros (2.186 mm2) and the 44,955 taps (0.056 mm2) the
routed core holds 2.719 mm2 in 5.908 mm2 (2,875 x 2,055 um), which is the
46.1% above. At 48% the same content needs a core of 5.66 mm2, about 2,815 x
2,010 um at the specification's aspect ratio of 1.4:1. The taps shrink with
the core, so the outline is a little smaller still. It has not been tried.

Open
----

- Insertion delay of ``scan_clk`` in shift mode is 3.98 ns mean and 4.05 ns
  latest at ss, over the 3.5 ns limit. The functional trees end at up to
  3.43 ns, and the scan feed's branch buffer, the balance delay cells and the
  mux come on top. Widening the tree builder's options moved core_clk
  insertion between 3.2 and 4.4 ns without a trend, and the router's own tree
  repair made it worse.
- The core_clk mux stays at ``mux2_2`` after the tree, although the flow sizes
  the three muxes to ``mux2_4`` before it.
- The DRC deck's density rules were not run.
- ``route-24`` was run with 4 threads while sign-off ran beside it. ``make
  signoff`` rebuilds at the pinned 8 threads, and its result has not been
  compared with ``route-24``.
