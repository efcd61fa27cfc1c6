Testbench runs
==============

The testbench has twelve runs, each with a watchdog. The sign-off command's
bench, mutants and coverage checks were run on the RTL of commit 96d33a9
with the testbench of commit af5190f (``signoff run --only
lock,design,bench,mutants`` and ``--only coverage``). All 18 bench items
pass, and the twelve runs take 21.3 s of simulator CPU together.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU (s)
     - Run
     - CPU (s)
   * - test=workload
     - 3.10
     - test=core_reset
     - 1.70
   * - test=cic,ratio=16
     - 1.34
     - test=cfg_reset
     - 0.94
   * - test=cic,ratio=256
     - 6.03
     - test=smp_reset
     - 1.05
   * - test=cic,ratio=odd
     - 0.92
     - test=band
     - 1.45
   * - test=loop
     - 1.19
     - test=standby
     - 1.01
   * - test=axi
     - 0.90
     - test=backpressure
     - 1.63

Figures printed by test=workload:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - fft_cycles
     - 2,309
     - 2,600
   * - core_stop_cycles
     - 3
     - 4
   * - smp_restart_cycles
     - 5
     - 16

Failures found and fixed
------------------------

- test=smp_reset and test=band read a wrong ``PEAK_BIN``. The testbench
  formed the tone word in unsigned arithmetic, so a negative bin offset
  wrapped and put the tone near a CIC null at R = 20. At R = 16 the error was
  a multiple of 2^32 and vanished, which is why test=loop passed. Fixed in the
  testbench.
- test=workload found points whose first word carried the gap flag without
  ``m_axis_tuser[1]``. Fixed in the ratio (commit c38e85f). Its continuity
  check also compared points across a front-end clear, which restarts the
  test-pattern count. Fixed in the testbench.
- test=core_reset found ``FFT_CYCLES`` cleared by a lone ``core_rst_n`` and
  kept through a lone ``cfg_rst_n``. Fixed in the FFT (commit 96d33a9).
- The RTL readers of the sign-off command refused a size cast of a streaming
  concatenation in the FFT and a size cast under an inversion in the ratio.
  Both were rewritten (commit 0e6ed62).

Each directed check was seen to fail on a broken copy of the RTL built
outside the project, or on a mutant of the sign-off draw:

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 26

   * - Case
     - Run
     - Check
     - Seen to fail on
   * - three discards after a clear (review L1)
     - test=cic
     - 7 points of 16 words with a band change and an ``smp_rst_n`` pulse
       in the middle of a point, every point equal to the settled value
     - two discards: restarted points at 0.9875 of the value
   * - stop ahead of the clear (review L2)
     - test=band, every band change
     - more than 3 rising ``smp_clk`` edges between the fall of
       ``ctl_smp_valid`` and the fall of ``ctl_smp_ready`` (4 seen at 5 MHz,
       49 at 60 MHz); old words after a fall accounted for
     - clear after 16 cycles: 1 edge at 5 MHz
   * - commands as levels (review L3)
     - test=core_reset, test=standby
     - no sweep after a lone ``core_rst_n`` or ``cfg_rst_n``; two command
       writes in standby give one sweep, then the measurement
     - toggle commands
   * - tuser and tlast stored (review L4)
     - test=backpressure
     - points held in the result FIFO with tready low across two
       measurements, then every beat's tuser and tlast
     - restart flag not cleared at the next point
   * - repeated coarse sweep (review L5)
     - test=loop
     - sweeps at +5 and +7 bins give ``PEAK_BIN`` 5 and 7 and ``SEED`` =
       ``NCO_FREQ`` + bin x ``BIN_STEP``
     - loop left tracking during capture: ``PEAK_BIN`` 45
   * - results across lone resets
     - test=core_reset
     - ``FFT_CYCLES``, ``PEAK_POWER`` and ``SWEEP_DONE`` kept over a core
       reset; a cfg reset in capture, FFT and power pass aborts cleanly
     - the RTL before commit 96d33a9
   * - FFT values
     - test=workload
     - a ramp of the test pattern gives 1 / (2 sin(pi k / 512)) in every
       bin within 2 LSB (0.73 seen)
     - a wrong first-stage write address: 33 LSB off

Mutants and coverage
--------------------

The mutants check caught 26 of 30 mutants (bar 26) and 17 of 20 in control
logic (bar 14), in 283 s. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Reason no test catches it
   * - 3
     - FFT cycle count, bit 9 inverted on the next-state mux
     - every transform counts an even number of cycles, so ``FFT_CYCLES``
       reads 2,309 either way, and no input changes the length
   * - 5
     - ratio ``waiting_clear``
     - the word queue is used only when two words reach the ratio within 4
       core cycles, which no allowed clock gives
   * - 26
     - ratio ``word_count`` not reset
     - the first word of every point loads the count before it is used
   * - 30
     - sample FIFO ``sequence_high`` bit 14
     - shows only after 32,768 settled words (8.7 ms at R = 16), beyond the
       40 s budget of all runs
   * - 101
     - smp copy of ``GAIN_TRIM`` loaded on every cycle
     - the copy meets the send register a few smp cycles before the
       handshake delivers it, and the bench does not pin the word at which a
       new trim applies; a better test for it is still open
   * - 102
     - ratio ``current_final`` inverted
     - not analysed beyond the netlist, where the flip feeds only the
       register's own hold path; still open
   * - 105
     - ``u_cic_ref_q`` ``delay3_low`` enable inverted
     - the register follows ``comb2_low`` between strobes and holds the same
       value at each strobe

Coverage reaches 98.6% of lines (1,477 of 1,498) and 98.8% of branches (640
of 648). Not reached: the butterfly saturation (no input through the CICs
drives a stage past full scale), the ratio's word queue, the carry into
``sequence_high`` and the ``default`` items of three ``case`` statements.

Weaknesses
----------

- The testbench sees only the ports, so the write enable at the band-change
  clear is checked through its outcome and the edge count above, not
  directly.
- ``fft_cycles`` is read from the ``FFT_CYCLES`` register, not measured
  independently.
- Metastability and a clear inside a setup window are not simulated
  (review L2 and S5).
