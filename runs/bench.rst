Testbench runs
==============

The testbench has twelve runs, each with a watchdog. Twelve is the most
that the sign-off command takes, so new checks go into an existing run. The
figures on this page come from the sign-off command's bench, mutants and
coverage checks (``signoff run --only lock,design,bench,mutants,coverage
-j 3``) on the RTL of commit 96d33a9 with the testbench as of this change.
All 18 bench items pass, and the twelve runs take 21.6 s of simulator CPU
together. The CPU figures follow the load of the shared machine, and runs
that this change does not touch moved by up to 50% between two sign-off
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU (s)
     - Run
     - CPU (s)
   * - test=workload
     - 2.07
     - test=core_reset
     - 1.74
   * - test=cic,ratio=16
     - 1.01
     - test=cfg_reset
     - 1.09
   * - test=cic,ratio=256
     - 7.88
     - test=smp_reset
     - 0.50
   * - test=cic,ratio=odd
     - 0.66
     - test=band
     - 1.98
   * - test=loop
     - 1.95
     - test=standby
     - 0.71
   * - test=axi
     - 0.38
     - test=backpressure
     - 1.62

The ``GAIN_TRIM`` check below adds 119 us of simulated time to
test=cic,ratio=16, which now simulates 1,050 us.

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
   * - new ``GAIN_TRIM`` only after the handshake
     - test=cic,ratio=16
     - 16 falls of ``ctl_smp_valid`` of 36 smp_clk edges at R = 16, short
       of the clear, each with a ``GAIN_TRIM`` write; every restarted point
       is old-trim words followed by new-trim words, and at least 4 of the
       16 resume phases start with an old word (12 seen)
     - mutant 101: 0 of 16

Mutants and coverage
--------------------

The mutants check caught 26 of 30 mutants (bar 26) and 18 of 20 in control
logic (bar 14), in 698 s with three jobs. Before the ``GAIN_TRIM`` check the
same draw with the testbench of commit af5190f gave 26 of 30 and 17 of 20,
with the survivors below and mutant 101. Mutant 101 is now caught by
test=cic,ratio=16. The survivors:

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
   * - 102
     - ratio ``current_final`` inverted
     - equivalent at the ports, proved by ``make mutant-proof`` (below); the
       sign-off command's own proof did not finish within its limit, so it
       stays a survivor
   * - 105
     - ``u_cic_ref_q`` ``delay3_low`` enable inverted
     - the register follows ``comb2_low`` between strobes and holds the same
       value at each strobe

Mutant 101 sets the sample domain's copy of ``GAIN_TRIM`` from the send
register on every smp cycle. A new trim then reaches the trim stage as soon
as the register side freezes it, ahead of the handshake. While
``ctl_smp_valid`` is low the handshake is stopped (Tahr-TRK specification,
section "Band change"), so under the mutant a trim written in a short fall
applies to the words strobed in the fall. The word strobed last before the
resume is written after it in 12 of the 16 phases, and the check reads it
through the restarted point of each fall.

Mutant 102 inverts every read of ``current_final`` in the ratio's word
queue. The sign-off command's mutated netlist has three readers of the
flag behind the inversion: the hold on a point abort, the hold while a word
is issued, and the operand stage. The flag is loaded when a word enters the
queue, always at ``issue_index`` 0, and held for the three issue cycles that
follow. Under the mutant the held value toggles on each of them, so the
operand stage sees the flag inverted at indices 0 and 2 and correct at 1
and 3. The rows start only on a product with ``product_index`` 3, the last
product of a word, so every point still ends on its last word and no port
changes. A point abort empties the queue, and the next word loads the flag
again. The Tahr-TRK specification (section "Ratio") defines only the result
of the whole point, so no port behaviour it defines can differ.

``make mutant-proof`` proves the equivalence on the RTL. The script patches
a copy of the ratio with ``tests/proofs/mutant_102.patch``, which writes the
two holds out as toggles and inverts the operand stage's read, and it stops
if the RTL reads ``current_final`` anywhere else. The miter
``tests/proofs/ratio_miter.sv`` drives the unit and the copy from the same
inputs and asserts that all four outputs (``point_accepting``,
``point_done``, ``row_valid`` and ``row_data``) are equal. Yosys reads it
with ``read_slang`` and writes an AIG, and ABC's ``dprove`` proves it with
retiming, interpolation, BDD reachability and PDR turned off.

- Every flop starts at zero and both units see reset in the first cycle, so
  the compare starts from the reset state in the second cycle. Every input
  is free in every cycle, ``rst_n``, ``point_abort`` and ``samples_log2``
  included, which is more than the sequencer drives.
- BMC from reset finds no difference in 11 frames. Register correspondence
  by induction then merges the registers that the two copies share, and at
  a depth of eight frames it proves the miter output constant. Stopped at
  two or four frames, the same run ends undecided.
- In two runs of the target on the RTL of commit d848974 (the ratio is
  unchanged since the RTL freeze), the prover took 69 s and 74 s on one
  thread, and the whole target 74 s and 78 s. The target is not part of
  ``make ci``.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers left (of 957)
     - Time (s)
   * - Latch correspondence
     - 547
     - 1.8
   * - Induction, 1 frame
     - 547
     - 3.9
   * - Induction, 2 frames
     - 510
     - 4.2
   * - Induction, 4 frames
     - 507
     - 9.3
   * - Induction, 8 frames
     - 0
     - 48.6

::

    No output failed in 11 frames.  Time =     0.48 sec
    K-step (K= 8,I= 25):  Latches =     0. Nodes =      0. Time =    48.62 sec
    Networks are equivalent.  Time =    69.46 sec
    PASS the mutated copy equals trk_ratio at every port from reset

``make mutant-proof-selftest`` runs the same script on a copy whose operand
stage alone reads the flag inverted, without the toggling holds. That copy
starts the rows on the wrong word, and the target passes only because the
proof refuses it (4 s):

::

    Output 0 of miter "miter" was asserted in frame 11. Time =     0.27 sec
    FAIL ports differ, asserted in frame 11
    mutant-proof-selftest: the broken copy was refused

The proof does not cover the following:

- The sign-off command mutates its own netlist, which the proof does not
  read. The patch renders the mutant in the RTL after the three readers
  found in that netlist, so a difference between the two would go unseen.
- The model is two-valued, so unknown values are not propagated. The
  full-case muxes that Yosys builds with an unknown input take the other
  input.
- The asynchronous reset is modelled at clock edges, so a reset edge
  between two clock edges is not covered.
- It covers the ratio alone at RTL, not the synthesized netlist.

The sign-off command still counts mutant 102 as a survivor, because its own
proof on the whole design stops at its limit, and the draw is not changed.
Before this proof, a k-induction proof with a shadow flop (depth 8) and a
direct PDR proof, which stayed undecided after 15 minutes, were run outside
the repository. Their files were never committed, and the proof above takes
their place.

Every run of the bench also passes under the mutant. For test=workload,
test=backpressure and test=standby the stream points match those of the
unmutated RTL one for one.

Coverage reaches 98.6% of lines (1,477 of 1,498) and 98.8% of branches (640
of 648), the same as before the new check. Not reached: the butterfly
saturation (no input through the CICs drives a stage past full scale), the
ratio's word queue, the carry into ``sequence_high`` and the ``default``
items of three ``case`` statements.

Register reset in standby (release 1.1)
---------------------------------------

Release 1.1 adds a check to the end of test=standby (``eco/tb.patch``),
written from the Tahr-TRK interface note ("Register reset during standby")
for case E5 of the design review. The run was chosen because it works at
R = 16 and 60 MHz with the test pattern on, where a sweep takes about
200 us. The bench has twelve runs, the most that sign-off allows, so no run
was added. The check goes through twice, once in mid-measurement and once
in mid-sweep:

- The measurement case starts 40 points with the sink held, enters standby
  with a point open and pulses ``cfg_rst_n`` for three ``cfg_clk`` cycles
  with the gate closed. In the first cycle after the release it presents a
  write to ``POINT_COUNT`` and a read of it together, and checks ready
  timing, SLVERR for the write (a busy bit is held) and the reset value for
  the read. Still in standby it checks the held busy bits and sweep results
  and the reset values of six registers. Around the wake, 16 reads of
  ``STATUS`` and ``FFT_CYCLES`` bracket the abort. After it the results must
  read 0, the stored points must arrive and no other, and a measurement with
  ``POINT_COUNT`` at its reset value must give exactly one point.
- The sweep case enters standby about 150 us after the sweep is taken,
  repeats the reset and the first-cycle access on ``SWEEP_CONFIG``, writes a
  measurement request in standby and checks that it is held, and after the
  wake that the sweep was aborted, the request gave its one point within
  8.4 us and a following sweep is whole.

On the release 1.0 RTL (``rtl/``, with the bench of ``eco/tb.patch``) the
run fails with these lines:

::

    BENCH FAIL at 648.896 us: register reset in standby during a measurement: 13 of 13 reads after the wake show no abort (STATUS mask 0x7 and FFT_CYCLES must read 0), first 0x068 read 0x00000905 with its address taken 25.0 ns after the wake
    BENCH FAIL at 649.569 us: register reset in standby during a measurement: 4 of 9 sweep results (PEAK_BIN to SEED, FFT_CYCLES) not 0 after the abort, first 0x044 reads 0x00000001, expected 0x00000000
    BENCH FAIL at 666.635 us: register reset in standby during a measurement: 6 points of the aborted measurement delivered, 2 were stored at the reset, 4 wrong, first point 3 with tuser 2, tlast 0, 4.34 us after the wake
    BENCH FAIL at 666.694 us: register reset in standby during a measurement: STATUS 0x00000016 18.76 us after the wake, expected SWEEP_BUSY, MEASURE_BUSY and SWEEP_DONE 0
    BENCH FAIL at 841.196 us: register reset in standby during a sweep: 6 of 13 reads after the wake show no abort (STATUS mask 0x5 and FFT_CYCLES must read 0), first 0x00c read 0x00000011 with its address taken 100.0 ns after the wake
    BENCH FAIL at 869.269 us: register reset in standby during a sweep: the measurement requested in standby gave its point 28.94 us after the wake, expected 8.40 us at most
    BENCH FAIL at 882.119 us: register reset in standby during a sweep: STATUS 0x00000014 41.89 us after the wake, expected SWEEP_BUSY, MEASURE_BUSY and SWEEP_DONE 0
    BENCH FAIL at 882.869 us: register reset in standby during a sweep: 4 of 9 sweep results (PEAK_BIN to SEED, FFT_CYCLES) not 0 after the abort, first 0x044 reads 0x00000001, expected 0x00000000
    BENCH FAIL 8 errors in test standby

On the 1.0 RTL test=axi, test=core_reset and test=cfg_reset fail too, only
because ``ID`` reads 0x54524B01. On the patched RTL all twelve runs pass in
24.5 s (19.6 s before the addition), and sign-off's bench, coverage and
mutant checks of ``tahr_trk_eco1`` pass with the same survivors as release
1.0. Two mutants of the register block, made by hand in a scratch copy
(ready gated with ``running``, RW* writes not locked by the busy bits), were
caught by the first-cycle access checks.

What the check does not cover:

- Port reads bracket the abort's edge only within one ``cfg_clk`` cycle, and
  "no command on the wake edge or the next" is checked only through the
  8.4 us bound on the requested point.
- A ``cfg_rst_n`` still low at the wake, a reset that begins before the
  standby or ends after the wake, a word-count event in flight, and sweeps
  reset in the capture or power phases.
- In the sweep case both releases read 0 for the held ``FFT_CYCLES`` and
  ``SWEEP_DONE`` before the wake, so there only ``SWEEP_BUSY``, the late
  point and the last reads tell the releases apart.
- One stimulus only (R = 16, ``SAMPLES_LOG2`` = 4, fixed offsets).

Weaknesses
----------

- The testbench sees only the ports, so the write enable at the band-change
  clear is checked through its outcome and the edge count above, not
  directly.
- ``fft_cycles`` is read from the ``FFT_CYCLES`` register, not measured
  independently.
- Metastability and a clear inside a setup window are not simulated
  (review L2 and S5).
- The ``GAIN_TRIM`` check counts resume phases rather than naming the word,
  because the ports do not show the strobes. It runs only at R = 16 with
  smp_clk at 60 MHz.
- With ``ctl_smp_valid`` high no check pins the word at which a new trim
  applies, because the specification gives no cycle for the copy into the
  sample domain.

Release 1.2
-----------

Release 1.2 runs the same locked bench on the gated RTL. The sign-off of run
``route-42`` (commit 441e522, the clean ``make signoff``) passed all 18 bench
items, coverage at 98.7% of lines and 98.0% of branches, and the mutants at
27 of 30 and 16 of 20 in control logic. The draw follows the gated RTL, so
its numbers differ from release 1.1's. Seventeen mutants were set aside by
the sign-off's rule (a RAM's idle pins, unused reads or scan mode) and
redrawn. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Reason no test catches it
   * - 4
     - capture ``test_din0[8]`` stuck at 1
     - the stuck bit is written into the test capture buffer; not analysed
       further
   * - 8
     - ratio ``waiting_clear`` on abort
     - the word queue is used only when two words reach the ratio within 4
       core cycles, as mutant 5 of release 1.1
   * - 31
     - sample FIFO ``sequence_high`` bit 14 inverted
     - shows only after 32,768 settled words, as mutant 30 of release 1.1
   * - 93
     - ``invalid_count`` not reset
     - not analysed
   * - 97
     - the loop's frequency word gate enable with its last term inverted
     - the word's hold multiplexer keeps loads that the bench checks; the
       gate proof (``make gate-proof``) refuses this mutant, with
       ``FAIL trk_loop: part b, flops change behind closed
       u_freq_word_gate: freq_word``
   * - 105
     - ratio ``current_final`` inverted
     - the old mutant 102, equal at the ports by the proof of release 1.1
   * - 113
     - ratio ``~point_abort`` stuck at 1 in ``operand_valid``
     - not analysed

The bench is locked, so no better test of the bench answers these. Mutant
97 is the one that a gate can add, and the gate proof, which CI runs, is
its test. The mutant 102 proof of release 1.1 (``make mutant-proof``)
patches the ratio unit of 1.1, and its patch does not apply to the gated
unit, so it fails on release 1.2.

