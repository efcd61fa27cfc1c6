Placement runs
==============

All placement runs are at the slow corner (ss, 100 C, 1.60 V) with scan flops,
the clock gate, 5% OCV and the specification's setup uncertainty, with ideal
clocks and estimated wires, on 8 threads. The targets are a worst slack no
worse than -0.63 ns on core_clk, -0.83 ns on smp_clk and -1.25 ns on cfg_clk.
``runs.csv`` holds every run. Runs ``place-12`` and ``place-13`` were repeated
and gave the same figures to the last digit.

.. image:: placement.png
   :width: 600

Run ``place-13``, after detailed placement. The memories stand in three
columns from west (NCO table and capture buffers) to east (spectrum and result
FIFO), with the front end in the west strip and the registers in the east
strip.

Floorplan and regions (place-1 to place-5)
------------------------------------------

The first run placed the memories, pins and grid as the specification gives
them and met timing, but the placer pulled every cell to the centre at its
target density and left the west and east strips empty. Regions that guide the
front end into the west strip cost smp_clk 3 ns at first, because repair
buffers joined no region and the legalizer moved cells by up to 550 um. With
the buffers joined to their region, smp_clk came to -0.70 ns, but a trial
global route overflowed over the first memory column:

::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 1615% near (358.8, 538.2) um.

Most of the nets through that spot belonged to the sample FIFO, whose storage
sat in the west strip and whose read multiplexers sat in the gap between the
capture memories. The FIFO was given its own region at that gap, as the
specification places it, and the density was set to 0.5. The trial route then
closed with some crowding (peak 144%).

Synthesis margin and timing repair (place-6 to place-11)
--------------------------------------------------------

Without a margin, synthesis built the 42-bit CIC adders as ripple chains 63
cells deep, because its own layout estimate placed them inside the clock. A
setup uncertainty larger than the constraints' during synthesis alone fixes
that. At a margin of 2.0 ns the worst path was the NCO's cosine word into the
reference mixer, with 8.1 ns of the 16.4 ns in a weak fanout tree:

::

    8     0.123    0.933    0.915    5.609 ^ rebuffer18315/X (sky130_fd_sc_hd__buf_2)
                                   -0.889   slack (VIOLATED)

The placed stage had run only design repair. It now runs setup repair and a
second design repair before legalizing. Kept to the end, the regions made the
legalizer drag repaired cells back across the die (up to 2,028 um), so they now
guide global placement only. On that flow a margin of 3.0 ns gave 1.6 ns more
on core_clk and 2.0 ns more on smp_clk than 0.5 ns, for 11,220 um2 (0.2
points of utilization). We keep 3.0 ns because the clock tree and the
extracted wires are still to come.

.. list-table::
   :header-rows: 1

   * - Run
     - Margin
     - core_clk
     - smp_clk
     - cfg_clk
   * - place-10
     - 0.5 ns
     - +1.277
     - +1.687
     - +4.053
   * - place-9
     - 2.0 ns
     - +2.023
     - +2.336
     - +3.870
   * - place-11
     - 3.0 ns
     - +2.872
     - +3.685
     - +4.810

RTL long paths and channels (place-12, place-13)
------------------------------------------------

The RTL of commit c38e85f splits the CIC, ratio and sequence adders into
registered halves and gives the loop a sum stage (recorded in the commit and
in the specification, sections "Front end" and "Tracking loop"). Synthesis
then counts 29,949 cells with the 3.0 ns margin. Global placement keeps about
14,400 buffers and resized cells of its own timing repair, so the placed
netlist has 45,178 cells besides 44,955 taps. Regions for channel A (FFT,
capture) and channel B (spectrum, ratio, sequencer) cost core_clk 0.43 ns and
gained smp_clk 0.22 ns, and the forecast of first detailed-routing violations
fell from 2,685 to 481:

::

    [INFO GRT-9041] The design will route. A first detailed routing leaves 481 violations among 47561 nets ... The tightest area, (2732.4, 1738.8) (2760.0, 1766.4) um, asks for 120% ...

Placed timing of ``place-13``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS
     - TNS
     - Hold WNS
     - Target
   * - core_clk
     - +2.046
     - 0
     - +0.660
     - -0.63
   * - smp_clk
     - +1.792
     - 0
     - +0.581
     - -0.83
   * - cfg_clk
     - +4.272
     - 0
     - +0.447
     - -1.25

Worst paths: core_clk from ``u_spectrum_unit/state[0]`` into the serial
multiplier (34 cells), smp_clk from ``u_cic_ref_i/integrator2_low[0]`` to
``integrator3_low[20]`` (24 cells), cfg_clk from
``u_sequencer/measure_busy`` into a register write (21 cells). Shift mode has
18.96 ns of setup slack and 0.44 ns of hold on scan_clk. No slew, capacitance
or fanout limit is violated.

Not checked
-----------

- Timing is with ideal clocks and estimated wires, at the slow corner only.
- The regions guide global placement only, and no check compares the final
  placement with them.
- Most memory pins lie off the routing track grid (6 to 11 of 106 aligned per
  memory). Whether the router reaches them cleanly is unknown until detailed
  routing.
- Four via4 connections at the north ends of memory rings are skipped
  (PDN-0110), where a met5 strap only touches the end of a ring. The grid
  check still finds each supply net connected.
- The specification's split of 3, 4 and 1 chains gives smp chains of 1,031
  flops and core chains of 525. A split of 4, 3 and 1 would shorten the
  longest to 773.
