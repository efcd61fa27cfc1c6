Tahr-TRK design review
======================

The plan (Tahr-TRK architecture) was reviewed against the requirements alone
before any design work. The review worked concrete cases through it step by
step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that a failing case could show were reported. The plan
was then fixed (R1 to R7 and the minor findings). A second pass of the same
kind over the fixed plan found L1 to L5, which the Tahr-TRK specification
settles as rules.

The last column names the testbench run by its ``test=`` plusarg, or the
record or check that covers the case. It gives coverage, not results. The
outcomes are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1. A band change reset the FIFO write pointer to 0 while the read
       pointer stayed at 5, so the reader saw 27 stale words, and the jump
       changed several Gray bits at once. A lone core reset did the same from
       the other side.
     - serious
     - The band-change clear no longer touches the write pointer, the storage
       or the read-pointer synchronizer. A lone core or smp reset resets both
       halves, each released in its own domain, and the FIFO stays empty
       until both are out of reset.
     - ``test=band``, ``test=core_reset``, ``test=smp_reset``
   * - R2. The band-change clear wiped the smp copies of the configuration
       and nothing sent them again. A 25 ns ``cfg_rst_n`` pulse during
       request = acknowledge = 1 was missed by a 5 MHz ``smp_clk``, so the
       next write was taken as done and never loaded.
     - serious
     - The copies and the handshake's smp state are reset by ``smp_rst_n``
       only. After a lone reset of either end the handshake stays busy until
       both ends are out of reset, and the cfg side sends every held word
       again.
     - ``test=band``, ``test=cfg_reset``
   * - R3. In standby the writer never stopped. At R = 16 and 60 MHz a
       16-deep FIFO was full 4.3 us after the gate closed, and no answer from
       the sample domain could arrive within the 4-cycle stop.
     - serious
     - The sample domain synchronizes ``ctl_standby_req`` itself and stops
       at a word boundary. Words in standby or core reset are discarded and
       counted, and the next word carries the gap flag, which restarts the
       frame or point.
     - ``test=standby``, ``test=workload``
   * - R4. With the gate closed and ``m_axis_tvalid`` high, a sink on the
       free clock took the same beat on every edge, about 8,000 copies in
       100 us.
     - serious
     - The stream output stage is a one-entry register on the free
       ``core_clk`` with its own reset synchronizer, refilled on gated edges.
       A held beat completes once.
     - ``test=standby``
   * - R5. With ``m_axis_tready`` low the result FIFO filled, the ratio
       stopped reading samples and the sample FIFO overflowed.
     - serious
     - The core pops every sample word as it arrives. The ratio starts a point
       only when a result entry is free, and words that arrive while no point
       can start are dropped and counted.
     - ``test=backpressure``
   * - R6. Halving the butterfly rate removes only 1,000 to 2,000 cells, so a
       first synthesis of 44,000 would stay 11% over.
     - serious
     - A cell budget per unit, one trim multiplier for the four CICs and the
       butterfly multiplier reused by the spectrum. A count still more than
       10% off corrects the planned size, without padding or cutting
       function.
     - runs/first_synthesis.rst
   * - R7. An outline sized from the synthesized area, (0.50 + 2.186) / 0.48
       = 5.60 mm2, reaches 49.7% once scan, taps and buffers are placed, and
       about 50.6% signed off.
     - serious
     - The core is sized from the predicted placed and routed area (about
       5.9 mm2, 2,875 x 2,055 um). The growth is measured on the first trial
       placement and the outline is fixed at RTL freeze.
     - the floorplan check, on every placed and routed layout (48% plus or
       minus 1 point)
   * - M1. A ``core_rst_n`` pulse in standby could leave the root gate closed
       with no clock to release it.
     - minor
     - The standby controller has its own reset synchronizer on the free
       clock, and the gate enable resets to open.
     - ``test=core_reset``, ``test=standby``
   * - M2. At the 2:1 ratio a one-cycle pulse between ``core_clk`` and
       ``cfg_clk`` is seen twice or missed.
     - minor
     - Only levels cross, and the specification states what the core does
       when ``cfg_rst_n`` alone resets registers that it samples.
     - ``test=axi``, ``test=cfg_reset``
   * - M3. An FFT interrupted by standby counted the stopped time.
     - minor
     - ``fft_cycles`` counts only edges with the gate open.
     - ``test=standby``, ``test=workload``
   * - M4. The point average and the noise correction needed dividers, and
       the ratio could overflow.
     - minor
     - Power-of-two sample counts, a reciprocal written by software, and CIC
       outputs clamped to plus or minus 32767.
     - ``test=cic``, ``test=workload``
   * - M5. The tables and the spectrum window alone fill 4 KB, which left
       the registers no room in the plan's first address width.
     - minor
     - The address is 14 bits (16 KB).
     - ``test=axi``
   * - M6. Forbidding MY and R180 removed a useful orientation of the NCO
       table.
     - minor
     - MY and R180 are allowed, since they also keep the met4 pins vertical.
     - the floorplan check (macro orientation)
   * - M7. Sign-off holds port registers within 300 ps of the mean arrival,
       half the 0.6 ns skew that the domain's tree is built to.
     - minor
     - Each interface's port registers get a balanced branch of their tree.
     - the sign-off timing run (skew at port registers)
   * - L1. After a band change the first CIC outputs are partial sums of a
       cleared filter, and they were written as ordinary words and averaged
       into the first point.
     - serious
     - After any reset that clears the CICs, and after a change of R, NCO
       frequency or run state or a seed or mode transfer, the first outputs
       are discarded until the filter has settled, and the first settled word
       carries the gap flag. S1 below sets the count at three.
     - ``test=cic``, ``test=band``
   * - L2. The asynchronous band-change clear could land inside the setup
       window of the FIFO write pointer during a write, and corrupt it.
     - serious
     - Writes and configuration updates stop first through an ``smp_clk``
       synchronizer. The asynchronous clear follows 64 free ``core_clk``
       cycles later, which covers three ``smp_clk`` edges down to 5 MHz.
     - ``test=band`` and every band change of the bench count more than
       three rising ``smp_clk`` edges between the fall of ``ctl_smp_valid``
       and the clear (seen as the fall of ``ctl_smp_ready``), and account
       for every word written before the stop. A setup-window hit is not
       simulated.
   * - L3. Toggle commands were replayed when one end alone was reset (its
       toggle returned to 0 and the other end saw a change), and two writes
       in standby toggled back and cancelled each other.
     - serious
     - Commands are request levels held until the core acknowledges them. A
       repeated command merges with a pending one, and a command made in
       standby runs after wake.
     - ``test=cfg_reset``, ``test=core_reset``, ``test=standby``
   * - L4. A 512 x 64 result FIFO holding 64-bit tdata has no room for
       tuser and tlast.
     - serious
     - Each result takes two rows (real and imaginary) of 48-bit values, with
       tuser and tlast stored beside them, which gives 256 entries.
     - ``test=backpressure``, ``test=workload``
   * - L5. On a repeated coarse sweep the loop kept its tracked word, so the
       spectrum was taken around that word while the seed added the peak
       offset to ``NCO_FREQ``. The seed was off by the drift tracked so far.
     - serious
     - The loop is held in hold mode at ``NCO_FREQ`` during every coarse
       capture, and the seed is that word plus the signed peak bin times
       ``BIN_STEP``.
     - ``test=loop``

Found while writing the specification
-------------------------------------

These cases were found by working the unit arithmetic and the reset and scan
paths while the specification was written, not by the review. Each is settled
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1. Two discards are not enough. A change that lands inside a
       decimation period leaves three unsettled outputs in 13 of the 16
       phases at R = 16, and after a clear the zeros still in the NCO and
       mixer pipeline spoil the third output.
     - serious
     - Every settling event restarts the decimation counter so that its first
       strobe comes after the first new sample reaches the integrators. That
       strobe only loads the comb delays and the next two outputs are
       discarded, three in all. The loop and lock detector ignore them too.
     - ``test=cic``, ``test=loop``
   * - S2. With the error taken as minus ``ref_q`` and unsigned gains, the
       loop locks at 180 degrees with ``ref_i`` negative, and the lock
       detector never asserts.
     - serious
     - The error is plus ``ref_q``.
     - ``test=loop``
   * - S3. ``band_clear`` is a scan flop. If the front-end reset followed it
       in shift mode, the shifted data would pulse the reset and corrupt the
       chains.
     - serious
     - ``band_clear`` is blocked by ``scan_mode``, so in shift mode every
       reset follows its pin only.
     - the scan flush through every chain (``make scan-flush``)
   * - S4. After a lone ``cfg_rst_n`` the register copy of ``NCO_RUN`` reads 0
       while the NCO still reads its table, so a table write could meet an
       NCO read.
     - minor
     - The transfer-pending flag resets to 1, so ``CONFIG_BUSY`` reads 1 and
       the table is refused until the resend is acknowledged.
     - ``test=cfg_reset``
   * - S5. A lone reset asserts at any point of the other domain's cycle, so
       two flops that sample one core or cfg level could disagree.
     - minor
     - Each crossing level is taken by one flop only, and the core sees the
       cfg reset through a ``trk_sync``.
     - ``test=cfg_reset`` and ``test=core_reset`` check the outcome only.
       Metastability is not simulated, so the case itself is not covered.
   * - S6. A core reset during a band change cancels the delayed clear, and
       ``ctl_smp_ready`` stays high through that band change.
     - minor
     - None. The front end keeps a valid state while its clock is stopped
       cleanly, and the core's resend of the loop mode restarts settling.
     - not covered by a run
   * - S7. The FIFO write pointer and the configuration copies stay clocked
       through a band change, so a runt pulse on ``smp_clk`` could corrupt
       them.
     - minor
     - None in the block. The integration notes require ``smp_clk`` to stop
       and restart without runt pulses.
     - not covered (a runt pulse is outside the simulation's clock model)

Release 1.1
-----------

The ECO plan of release 1.1 was reviewed in the same way, against the
requirements and the plan alone. It first added a ``LOCK_LOST`` status bit.
E1 showed that the bit could not do its job, so it was withdrawn, and E2 to
E4 concern it only. E5 found a fault of release 1.0 (route-29), which release
1.1 fixes as an ECO on that layout (runs/eco1.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1. With the reset defaults (16 words a point, one point, R = 16,
       ``smp_clk`` at 60 MHz) the loop loses the tone at the second word.
       Over the 16 words (4.3 us) the lock counter falls from 63 to 48, and
       ``LOCKED`` clears only at 0, long after ``MEASURE_BUSY`` has fallen,
       so a lock status bit stays 0.
     - serious
     - The bit is left out of release 1.1. A bit taken from a faster
       detector signal needs its own plan and review.
     - none, since the bit was withdrawn
   * - E2. Clearing the bit when ``MEASURE_BUSY`` rises loses a queued
       measurement's result, because B's busy rises before software can read
       A's value.
     - serious
     - Withdrawn with E1. A sticky bit of this kind would be
       write-1-to-clear with set winning.
     - none, since the bit was withdrawn
   * - E3. A band change while the result FIFO is full and the ratio waits
       would flag a measurement whose points were all measured locked.
     - minor
     - Withdrawn with E1.
     - none, since the bit was withdrawn
   * - E4. A read at the clearing edge returns the old bit.
     - minor
     - Withdrawn with E1.
     - none, since the bit was withdrawn
   * - E5. Measurement A runs, standby closes the root gate, and
       ``cfg_rst_n`` pulses low and high again. The core took the register
       reset through a ``trk_sync`` on ``core_clk_gated`` only, so the low
       was never sampled. After the wake the sequencer went on with A,
       reading registers at their reset values, and never aborted.
     - serious (fault of release 1.0)
     - The running level is synchronized on ``core_clk_free`` and held until
       the gated core has sampled it, so the core aborts on the first edge
       after the wake. Every other input of the gated core was checked for
       the same fault (Tahr-TRK specification, "Register reset in the
       core"). Release 1.1 set ``ID`` to 0x54524B02.
     - the register reset check of the release 1.1 bench, which fails on the 1.0 RTL
       (runs/bench.rst), and the sign-off of ``tahr_trk_eco1``

Release 1.2 clock gating
------------------------

The release 1.2 plan (clock gates on the memory ports and on registers that
the 1.1 RTL already loads under an enable) was reviewed against the
requirements and the built design of release 1.1. Three faults and two weaker
points were found, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1. The last butterfly of an FFT reads rows a and b on port 1 of both
       banks, port 1's gate closes, and port 0 then writes the results back
       to the same rows. In the kit's memories the word line enable is the
       latched chip select and the low phase of the clock, so port 1's word
       line stays on while port 0 writes. The same holds at the spectrum
       window, the table loads and the stream's read of a result row.
     - serious
     - Each memory gate is open for the access edge and the edge after it,
       so the macro latches a deselect before its clock stops, and also
       during its port's reset and in shift mode (``port0_selected``,
       ``port1_selected`` in the memory wrappers).
     - the memory gate monitor with the workload on the RTL and the routed
       netlist (``make workload-rtl``, ``make workload-netlist``), and its
       self-test on gates that drop the edge after an access
       (``make memory-gate-selftest``)
   * - G2. One sdlclkp_4 costs 0.26 to 0.43 ns at ss. ``scan_clk`` had
       0.197 ns left to its 3.5 ns limit in release 1.1, so a gate added
       ahead of the tree overruns it. Gated flops also see the reset
       release later than the synchronizers, and port registers can split
       around a shifted mean.
     - serious
     - The trees are built with the gates at zero delay. Each gate then
       climbs above the cell that drives it, the root gate climbs to the
       top of the free clock's tree, and gates whose sinks end away from
       the mean move to another net of their tree, on estimated wires after
       the tree and on extracted wires in the routed repair. Late branches
       are flattened after the gates climb, and a routed clock guard tries
       edits on the ways to the latest registers, each routed and extracted
       before it is kept. The scan clock's feed reaches the ``core_clk``
       mux as the functional feed does, from an inverter beside the port.
       On route-59, the layout of release 1.2, every domain ends within
       3.5 ns in both modes at ss and ff, the latest ``scan_clk`` at 3.428
       ns at ss, with skew at most 0.349 ns. On route-65, the layout of
       release 1.3, ``core_clk``, ``cfg_clk`` and ``scan_clk`` end at
       3.688, 3.528 and 3.748 ns at ss, over the limit
       (runs/release_13.rst). On route-83, the layout of release 1.3.1,
       they end at 3.410, 3.327 and 3.414 ns, with skew at most 0.435 ns
       (runs/release_131.rst).
     - ``make clock-check`` in both modes at ss and ff, and the sign-off's
       slack and clock checks, on every routed layout (runs/clock_gating.rst)
   * - G3. The loop's products and sums load in every ``smp_clk`` cycle.
       Gating them on the decimation strobe makes the products take e[n]
       while the sums take e[n-1], and the update reaches the NCO 8 + R
       cycles after the CIC output, against the bound of 8.
     - serious
     - A register is gated only where the 1.1 RTL loads it under an enable,
       on that enable, and keeps its hold multiplexer. Registers that load
       in every cycle, the loop's products and sums among them, stay on the
       free branch.
     - ``make gate-proof`` (every unit against the 1.1 RTL, and every gated
       flop holds while its gate is closed), the sign-off's equivalence and
       RTL checks, and the 1.1 bench unchanged
   * - G4. Deriving the outline again for the new cell area moves the die
       size and the pins that the ASIC floorplan has reserved.
     - weaker point
     - The 1.0 outline, pin positions and memory places are kept.
     - ``make routed-check``, and the pin order of release 1.2 against 1.1
   * - G5. A gate that synthesis infers may have its test enable tied low,
       and a gated clock of ten registers or fewer may be left with no tree.
     - weaker point
     - Synthesis infers no gate here, so every gate is written in the RTL
       with its test enable on ``scan_mode``, in groups of 8 to 32 flops.
     - the scan flush through every chain of the routed netlist
       (``make scan-flush-routed``) and the sign-off's clock check
