The 48% outline
===============

The floorplan is now derived from the outline (Tahr-TRK specification,
section "Floorplan"). The core is sized for route-24's routed content at
48% and 1.4:1, 2,815.66 x 2,010.08 um, and every macro column, row,
placement region and pin group follows from the macros' LEF sizes and the
named strip, channel and gap widths. Against the 2,875 x 2,055 um outline,
channel B lost 30 um, the east strip 29 um and the north band 45 um. The
macro rows kept their heights.

Placement
---------

Run ``place-26``, after detailed placement, ideal clocks, estimated wires:

::

    clock      setup_wns  setup_tns  hold_wns  worst path (depth)
    cfg_clk        4.181      0.000     0.420  u_sequencer/measure_busy$_DFFE_PP0P_/Q -> u_registers/nco_freq[27]$_DFFE_PP0P_/D (21)
    core_clk       2.363      0.000     0.681  u_fft/product_re_re_low[0]$_DFF_P_/Q -> u_fft/stage2_re[32]$_DFF_P_/D (25)
    smp_clk        1.642      0.000     0.588  u_cic_ref_q/comb1_low[0]$_DFFE_PP0P_/Q -> u_cic_ref_q/comb2_carry$_DFFE_PP0P_/D (28)
    Design area 2692425 um^2 48% utilization.
    global route: no overflow, no congestion report written

.. list-table::
   :header-rows: 1

   * - Placed slack at ss (ns)
     - place-13 (old outline)
     - place-26 (48%)
   * - core_clk
     - 2.046
     - 2.363
   * - smp_clk
     - 1.792
     - 1.642
   * - cfg_clk
     - 4.272
     - 4.181

The router's global route after the clock trees wrote no congestion report,
because no edge overflowed. The picture (``placement_48.png``) shows the west
strip, channel A and the east strip filled, and the spectrum and ratio logic
spread from channel B into the gap between ``u_result_lo`` and
``u_spectrum``. The band above the memories carries only the clock and reset
controller and the NCO table's read data.

Routing demand
--------------

``scripts/channel_demand.py`` on the routed DEF of ``route-28``, busiest line
of each region against its earlier figure on ``route-25``:

.. list-table::
   :header-rows: 1

   * - Region
     - route-25 nets (use)
     - route-28 nets (use)
   * - west strip
     - 283 (25%)
     - 311 (27%)
   * - channel A
     - 398 (49%)
     - 405 (50%)
   * - channel B
     - 331 (41%)
     - 97 (14%)
   * - east strip
     - 158 (24%)
     - 168 (31%)
   * - gap 2-3, column 3
     - 118 (17%)
     - 469 (66%)
   * - other gaps
     - 147 (21%)
     - 298 (42%)
   * - north band
     - 417 (27%)
     - 68 (5%)

The narrower channel B pushed its cells into the gap above ``u_result_lo``,
which now carries the most nets of any line, two thirds of its met1 and met3
tracks. It routed without a violation. The north band is nearly empty of
routes in the new outline.

Routed layout
-------------

``route-28`` is the layout kept. ``make routed-check`` on it:

::

    PASS utilization        47.87 % within 47.5 to 48.5 % (cells 519432 um2, memories 2185543 um2, core 2815.20 x 2007.36 um)
    PASS aspect-ratio       core 1.402, within 5 % of 1.40
    PASS die-area           2835.66 x 2030.08 um, 5756617 um2 of at most 5760000

The core that routed-check reads from the rows is 2,007.36 um high, one row
less than the floorplan's 2,010.08 um, because the top row does not fit the
core. The final timing of ``route-28`` at both corners, extracted:

::

    corner        group      setup_wns  setup_tns  fails  hold_wns   hold_tns  fails
    ss_100C_1v60  cfg_clk          3.6      0.000      0     0.668      0.000      0
    ss_100C_1v60  core_clk        1.76      0.000      0     0.601      0.000      0
    ss_100C_1v60  smp_clk        1.521      0.000      0     0.727      0.000      0
    ff_n40C_1v95  cfg_clk        9.114      0.000      0     0.153      0.000      0
    ff_n40C_1v95  core_clk       4.308      0.000      0     0.169      0.000      0
    ff_n40C_1v95  smp_clk        7.065      0.000      0     0.176      0.000      0

The router left no violation, and the slew ECO left two scan feed nets at
0.448 and 0.436 ns, which it may not touch, under the 0.5 ns limit. Shift mode
is in ``clock_insertion.rst``.

The first clean ``make signoff`` of this layout refused one net on met4 into
an ``o21ai_0`` (antenna ratio 3,853 against 3,661), although the repair had
put a diode on it. The antenna stage now runs the open check and the repair
twice and sizes up the gate of a net that already has a diode. On a copy of
``route-28`` built with 4 threads (``route-28b``) the second round sized that
cell to ``o21ai_1``, the open check found no net, and timing and the clock
check were unchanged. The clean ``make signoff`` of the result is in
``signoff.rst``.

Not done
--------

- The gaps between macro rows were kept at 160 um, although they used a
  fifth of their tracks in route-25, so that the rows kept the heights at
  which their pins routed clean. Narrower gaps were not tried.
- The routed smp_clk setup slack fell from 1.878 ns (route-25) to 1.521 ns
  (route-28). The paths were not read.
