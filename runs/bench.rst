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

In release 1.1, ``make mutant-proof`` proved the equivalence on the RTL. Its
files are in commit 28ba1df, and release 1.2.1 replaced them (see below).
The script patched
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
unit, so it fails on release 1.2. Release 1.2.1 answers every survivor
below.


Release 1.2.1
-------------

Release 1.2.1 changes the testbench and the proofs, not the RTL or the
layout. Its release run (the clean ``make -k -j2 signoff`` of commit 57c02c5)
passed all 18 bench items, coverage at 99.3% of lines and 98.4% of branches,
and the mutants at 29 of 30 and 17 of 20 in control logic, on the same draw
as release 1.2. The survivors of that run are 31, 93, 105 and 113. Each survivor of release 1.2 was traced from the changed register to
the ports: four can be shown at the ports by a short directed case, three
change no port and are proved equal, and one needs more simulated time than
the bench has. The new checks went into existing runs, since the bench keeps
its twelve.

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Mutant
     - What it changes
     - Case or proof
     - Verdict
   * - 4
     - Every word written into the test capture memory has bit 8 of test Q
       set. Only a sweep with ``CHANNEL`` = 1 reads that memory. With the
       test pattern on, test Q is 0, so the FFT input gains 256j and bin 0
       gains exactly 65,536, which no check read.
     - test=workload: with the test pattern, X[0] is real, so bin 0 of the
       ramp must be a perfect square. test=cic,ratio=16: a sweep of a silent
       test channel must give zero results and ``SEED`` = ``NCO_FREQ``.
     - caught by both
   * - 8
     - A word that carries the clear flag loses it when it must wait behind
       the word before. At the ports this happens only after a wake, when
       the word written as the core stopped and the gap word after the
       standby reach the core one or two cycles apart. The restarted point
       then keeps the products of earlier words.
     - test=standby: 24 standby pulses of 250 ns, 385 core cycles apart,
       step across the 266.7 ns word period in a test-pattern measurement.
       Every point must hold 16 consecutive sequence numbers, and restarted
       points and ``GAP_COUNT`` must equal the pulses.
     - caught
   * - 31
     - The upper half of the test-pattern count steps from 0 to 16,385 at
       its first carry, so test Q reads 16,384 too high from 32,768 settled
       words after a front-end clear on.
     - The carry case of test=backpressure, behind ``+sequence_carry=1``:
       every point past the carry must start at a sequence number from
       32,768 up to the words made since the clear. It needs 8.7 ms of
       simulated time.
     - survives the sign-off's runs (see below)
   * - 93
     - The band-change counter loses its reset. It also clears whenever the
       synchronized ``ctl_smp_valid`` reads 1, and that synchronizer resets
       to 1 on the same net, so both counters hold the same value from the
       first edge of any reset on.
     - ``make mutant-93-proof``
     - proved equal at every port of the clock and reset unit
   * - 97
     - In track mode, clearing ``LOOP_ENABLE`` after a loop update leaves
       the proportional part in the frequency word.
     - test=loop: with ``LOOP_KI`` at 0 a proportional-only loop holds lock
       a quarter bin off the seed, and clearing ``LOOP_ENABLE`` must drop
       ``LOCKED`` within 60 us.
     - caught
   * - 105
     - ``current_final`` inverted, the old mutant 102. Products 0 and 2 of
       each word carry the flag inverted, and the rows start on product 3.
     - ``make mutant-proof``
     - proved equal at every port of the ratio unit
   * - 113
     - In an abort cycle with a word in issue, one extra product reaches
       the sums. The first word taken after an abort clears both sums
       before any row reads them.
     - ``make mutant-proof``
     - proved equal at every port of the ratio unit

Failing lines of the new cases on their mutants (the mutant lab, a scratch
build of the bench with every mutant of the sign-off's draw selectable):

::

    mutant 4:  BENCH FAIL ... sweep with standby: bin 0 of the ramp spectrum holds 1618052, not a square (1272^2 + 68)
    mutant 4:  BENCH FAIL ... read 0x0044: 0x00010000, expected 0x00000000 (mask 0xffffffff)
    mutant 8:  BENCH FAIL ... point 59: not 16 consecutive sequence numbers (real 0x000014d3f000, imag 0x000000000000, user 2)
    mutant 97: BENCH FAIL at 1467.294 us: LOOP_ENABLE cleared a quarter bin off the seed: STATUS bit 3 not 0 after 60.0 us (STATUS 0x0000001c)
    mutant 31: BENCH FAIL at 8753.250 us: point 272: sequence starts at 536903713, more than the 32825 words the front end can make in 8753.0 us

Mutant 31 stays a survivor of the sign-off's runs. The test-pattern count
reaches its first carry only 32,768 settled words after a front-end clear,
8.7 ms at the fastest legal word rate (R = 16 at 60 MHz). No setting makes
the words come faster, and standby, a stopped NCO or the test pattern off
do not stop the count. Three tests were tried:

- The bound now checked on every test-pattern point of the twelve runs (a
  point starts at no more than the words made since the last front-end
  clear) costs nothing, but no run gets past 32,768 words, so it cannot see
  the mutant.
- The carry case at the end of test=backpressure catches it (the lines
  above), but it took 26 to 33 s of simulator CPU against about 4 s for the
  run without it, and the twelve runs together already take 50 to 70 s. It
  runs only with ``+sequence_carry=1``, which ``make bench-carry`` passes
  and ``make signoff`` runs, outside the sign-off's count.
- A standby during the wait, to spare the core's simulation, saved nothing
  (29.7 s against 29.5 s).

Mutant 93 and the two ratio mutants are proved rather than simulated,
because no port sequence can show them. The sign-off command still counts
all three as survivors, since its own proof on the whole design does not
finish within its limit, and its draw is not changed.

- ``make mutant-proof`` (``scripts/mutant_proof.sh``) patches a copy of the
  ratio unit with ``tests/proofs/mutant_105.patch`` or
  ``tests/proofs/mutant_113.patch``, models each clock gate as the load
  enable of its flops, and builds a miter with the unit
  (``tests/proofs/ratio_miter.sv``) that asserts every port equal and an
  invariant of the mutant (for 105, the flag of a word in issue is the
  original's flag exclusive-OR the lowest bit of the issue index, and every
  other register is equal). ABC proves it by three frames of BMC from reset
  and one step of induction after latch correspondence, in under 10 s each.
  Every input is free in every cycle, ``scan_mode`` included. Without the
  invariants, 130 s of ``dprove`` (105) and 300 s of ``dprove`` with 500 s of
  PDR (113) stayed undecided.
- ``make mutant-93-proof`` (``scripts/mutant_93_proof.sh``) compares the
  clock and reset unit with a copy whose counter has no reset, on one global
  step (Yosys ``clk2fflogic``) with every clock, reset and input free, so a
  reset pulse between two clock edges is covered. The mutated counter starts
  at any value, every other flop at zero, with the core reset held until the
  first core clock edge. BDD reachability proves the miter in about 2 s.
- Each script checks that the RTL still has the lines its patch stands for,
  and fails on an undecided or unparsed verdict. The self-tests refuse
  damaged copies with a port difference: the operand stage alone reading
  the flag inverted and an abort that keeps the operand stage's flags (frame
  11), and a ``band_clear`` without reset (frame 132).

::

    Networks are equivalent.  Time =     1.17 sec
    PASS the mutated copy equals trk_ratio at every port from reset
    The miter is proved unreachable after 134 iterations.  Time =     1.17 sec
    Networks are equivalent.  Time =     1.33 sec
    PASS the mutated copy equals trk_clock_reset at every port from reset

The proofs do not cover the following. The patches render the mutants after
reading the sign-off's mutated netlist, which the scripts cannot read, so a
difference between the two would go unseen. The models are two-valued, the
proofs cover the RTL and not the netlist, and the kit's gate and mux cells
are modelled from their Liberty functions. The ratio proofs take the
asynchronous reset at clock edges.

The gaps that release 1.2 listed are closed by these checks, each seen to
fail on a damaged copy of the RTL built outside the repository or on a
damaged stimulus:

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Case and run
     - Check
     - Seen to fail on
   * - ``cfg_rst_n`` still low at the wake, test=standby
     - The reset falls 2 us into a standby and stays low 8 us past the
       wake, with points stored, one open and a sweep pending. The
       AXI4-Lite slave stays silent through the reset, STATUS and the sweep
       results read 0 in the first cycle after the release, only the stored
       points arrive, no command runs, and a new measurement gives one
       point (Tahr-TRK interface, "Register reset during standby").
     - a copy that passes the reset to the core only after the release:
       ``3 points of the aborted measurement delivered, 2 were stored, 1
       wrong``
   * - word count in flight, test=standby
     - Standby at 22 offsets, one core cycle apart, after a point's last
       beat, each with a register reset in the standby. ``DROP_COUNT`` and
       ``GAP_COUNT`` read at most 1 after the reset, some offset gives the
       in-flight drop counted once (4 of 22 do), and the count after the
       wake grows by the words dropped.
     - a copy whose acknowledge leaves reset high: ``none of 22 offsets
       gave a count in flight``; a copy that counts every event twice:
       ``DROP_COUNT 2 then 2 ... expected 1 at most``
   * - reference capture, test=workload
     - The first sweep reads the reference channel, a tone 23 bins below
       ``NCO_FREQ``: ``PEAK_BIN`` 489, ``SEED``, the spectrum window, the
       peak power within 1% and every other bin at most 1e-6 of it.
     - port 1 address bit 0 stuck: ``bin 489 holds 247177730, expected
       250952670 within 1%``. Before, no run caught it.
   * - standby inside a sweep, test=workload
     - Standby in mid-transform and in the power pass. ``SWEEP_BUSY`` reads
       1 in each, a twiddle write and a spectrum read in the first are
       refused with SLVERR, the sweep ends within 60 us of the wake,
       ``FFT_CYCLES`` equals the sweep before and the ramp spectrum holds.
     - a copy that opens the windows in standby: ``write 0x1414 ...
       response 0, expected 2``; a cycle count on the free clock:
       ``FFT_CYCLES 2477, the sweep before gave 2309``
   * - core reset inside a band change, test=band
     - A core reset of 4 and of 0.4 cycles 40 cycles into a fall of
       ``ctl_smp_valid``, which returns 48 cycles after the reset:
       ``ctl_smp_ready`` stays high, and a measurement runs after it
       (Tahr-TRK specification, "Band change").
     - a copy whose count runs on through the reset: ``ctl_smp_ready fell
       1 times, expected it to stay high``

The standby inside a sweep gives the memory gate monitor its first stops
right after an access on core memories (``runs/stop_restart.rst``). The
stop in mid-transform wakes on an edge that is itself an access on all five
ports, so only the power-pass stop tries the rule of the edge after an
access, on ``u_fft_bank1`` port 1 and ``u_spectrum`` port 0. Which bank is
read last depends on the ``smp_clk`` phase, which the bench does not
control. With the monitor's self-test patch, the workload fails on that
wake edge.

The changes add simulated time to three runs and none to the others:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (us)
     - After (us)
   * - test=standby
     - 1,032
     - 1,348
   * - test=cic,ratio=16
     - 1,052
     - 1,230
   * - test=loop
     - 1,376
     - 1,433
   * - test=band
     - 1,219
     - 1,235
   * - all twelve
     - 17,408
     - 17,939

What the new checks do not cover:

- The abort at a wake with ``cfg_rst_n`` still low is not timed to the
  edge, and "no command on the wake edge or the next" is not checked. A
  reset that spans the wake is tried only in mid-measurement.
- Only a ``DROP_COUNT`` event is caught in flight. ``GAP_COUNT`` is only
  bounded by 1.
- The window checks in standby cover one twiddle entry and one spectrum
  word, in the transform standby only.
- The mutant 97 case sees the frequency word only through ``LOCKED``, and
  the mutant 8 case is sized for R = 16 at 60 MHz.

Release 1.3
-----------

Release 1.3 changes the RTL, so the sign-off draws a new set of mutants. Its
release run (the clean ``make -k -j2 signoff`` of commit deb70d1) passed all
18 bench items, coverage at 99.3% of lines and 98.5% of branches, and the
mutants at 29 of 30 and 18 of 20 in control logic. The survivors are 30, 105
and 113:

- 30 inverts bit 14 of the test-pattern count's upper half in its adder,
  the mutant that was 31 in release 1.2.1. ``make bench-carry`` catches it
  (16 s in the release run).
- 105 and 113 are the ratio mutants of release 1.2.1 under the same numbers
  (``current_final`` inverted, ``~point_abort`` stuck at 1 in the load of
  ``operand_valid``), and ``make mutant-proof`` proves both equal at the
  ports on the RTL of release 1.3.
- Mutant 93 of release 1.2.1 is not in the new draw. ``make mutant-93-proof``
  still runs in CI.

Two tests were added, each to the run that shares its subject, because the
bench keeps its twelve runs:

- ``standby_points``, at the end of test=standby, takes a 400-point
  test-pattern measurement at R = 16 and 60 MHz and requests 48 standbys of
  2 us, 2 to 49 ``core_clk`` cycles before a point's last beat is due. The
  first point after each wake must carry tuser[1], ``DROP_COUNT`` must stay
  0 and ``GAP_COUNT`` must count the 48 gap words. On the RTL of release
  1.2.1 ten offsets lose the gap word (``DROP_COUNT`` 10, 38 flagged
  points).
- ``sweep_results``, at the end of test=core_reset, reads every result
  register 277 times during a second sweep with other settings, and pulses
  ``core_rst_n`` in the power pass of a third. Reads during a sweep must
  return the sweep before, and after the reset every result must be the last
  completed sweep's. On the RTL of release 1.2.1 it fails six times.

With ``tb/run_bench.sh`` the twelve runs took 24 s together on the machine
of the release run, and the standby and core_reset runs with the new tests
2.6 and 3.4 s. The runs of the release bench were not timed one by one.
