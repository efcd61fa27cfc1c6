First synthesis and the butterfly rate
======================================

Run ``synth-1``: RTL of commit a148f5c, ``make synth`` at the slow corner
(ss, 100 C, 1.60 V) with the functional constraints, registers kept by name,
units kept as modules so that they can be counted, no synthesis margin.
The nine SRAMs are not counted.

Cells per unit
--------------

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12

   * - Unit
     - Budget
     - Cells
     - Ratio
   * - CIC decimators and gain trim
     - 10,000
     - 9,123
     - 0.91
   * - FFT
     - 7,500
     - 5,068
     - 0.68
   * - Mixers
     - 4,000
     - 2,134
     - 0.53
   * - Ratio
     - 3,500
     - 3,107
     - 0.89
   * - Registers
     - 3,000
     - 2,079
     - 0.69
   * - Loop
     - 2,500
     - 2,244
     - 0.90
   * - Spectrum
     - 1,500
     - 1,962
     - 1.31
   * - Sample FIFO and configuration crossing
     - 2,600
     - 2,784
     - 1.07
   * - Sequencer, capture and result stream
     - 2,500
     - 1,086
     - 0.43
   * - NCO and clock and reset controller
     - 900
     - 466
     - 0.52
   * - Top module (glue logic, port buffers)
     - 0
     - 397
     -
   * - Total
     - 38,000
     - 30,450
     - 0.80

5,506 of the cells are registers. The report is ``unit_cells.rpt`` of the
synthesis folder.

Butterfly rate
--------------

At one butterfly per cycle the count is 30,450, which is 20% below the planned
38,000. One butterfly per two cycles forms the complex product over two cycles with
half the multipliers, which saves cells (1,000 to 2,000 by the plan's
estimate), so it can only lower the count and move it further from 38,000. The half-rate variant was therefore not synthesized, and
the full rate stands. The FFT keeps its 2,304 butterflies per transform.

The count is more than 10% off the plan with the rate set, so the planned size
was corrected in the specification (Tahr-TRK specification, section "Units and
cell budget"), with the units that differ. Nothing was padded or cut. The units
that come out well below budget are the FFT (the spectrum reuses its
multiplier as planned, and its address logic is small), the mixers (14 x 16-bit
products), the sequencer group and the registers. The spectrum is 31% over its
budget because its band-power accumulator, peak search and seed arithmetic are
each full width, and the sample FIFO with the configuration crossing is 7% over
because of its 32-bit sequence counter and the held configuration words.

Timing at synthesis
-------------------

Worst setup slack was -3.34 ns (TNS -548 ns), all on smp_clk in the 42-bit CIC
integrators and combs. Synthesis built those adders as near-ripple carry
chains (19.2 ns from ``u_cic_test_q/integrator3[0]`` to
``u_cic_test_q/comb1[41]``) because its own layout estimate placed the path
inside the clock. core_clk was about 1 ns late. The fixes are recorded in the
placement records.
