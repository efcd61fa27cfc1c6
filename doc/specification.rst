Tahr-TRK specification
======================

Tahr-TRK is the LO tracking receiver of the network analyzer's receiver ASIC.
It takes the test and reference ADC streams on ``smp_clk``, mixes both to
baseband with one shared NCO, decimates each I and Q branch with a third-order
CIC filter and crosses the decimated words into ``core_clk``. A coarse sweep
captures 512 words per channel, computes a 512-point FFT and its power
spectrum, finds the peak and the noise-corrected band power, and seeds the NCO
at the converter's offset. A phase-locked loop on the reference channel then
tracks the LO drift. Each measurement point is the average of test times
conjugate reference, which cancels the converter's LO phase, and leaves on an
AXI4-Stream port. Software controls the block over AXI4-Lite on ``cfg_clk``.

The ports, registers and their outcomes are given in the Tahr-TRK interface
note and are not repeated here. We harden the block flat as one level,
``tahr_trk``, in sky130hd at an 80 MHz core clock, with nine SRAM macros and
a planned size of about 31,700 cells, corrected from the first estimate of
38,000 after the first synthesis.

The signal chain follows the FPGA detector of the thesis "Detetor Digital
Síncrono de Sinal CW Baseado em FPGA" (a synchronous digital CW detector on an
FPGA, Universidade de Aveiro, 2013): the NCO, the multipliers as phase
detector and the CIC decimators of its digital PLL (section 4.4), the
second-order loop of section 2.4 and the band power with noise correction of
section 2.3.2.

::

   adc_test_data, adc_ref_data
          |
      ADC registers --> mixers (4) <-- NCO <-- u_nco_table
                           |             ^
                        CICs (4) --> loop (reference I/Q) --> frequency word
                           |  shared gain trim
                     settle, gap flag
                           |
                      sample FIFO (smp_clk to core_clk)
                           |
              +------------+-------------+
           capture                     ratio
              |                          |
       u_capture_test/ref           result FIFO (u_result_lo/hi)
              |                          |
      FFT (u_fft_bank0/1, u_twiddle)   stream output --> m_axis_*
              |
      spectrum (u_spectrum) --> peak, band power, seed --> loop

Clocks, domains and modes
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 50

   * - Pin
     - Internal clock nets
     - Period
     - Contents
   * - ``core_clk``
     - ``core_clk_free``, ``core_clk_gated``
     - 12.5 ns
     - The free clock runs the standby controller, the band-change counter
       and the stream output register. The gated clock runs the FIFO read
       side, capture, FFT, spectrum, ratio, result FIFO, sequencer and the
       core end of the seed handshake.
   * - ``cfg_clk``
     - ``cfg_clk_root``
     - 25 ns
     - AXI4-Lite slave, registers, result registers and counters, table load
       ports, spectrum window, cfg end of the configuration handshake.
   * - ``smp_clk``
     - ``smp_clk_root``
     - 16.666 ns (60 MHz, the fastest)
     - ADC registers, NCO, mixers, CICs and trim, loop and lock detector, FIFO
       write side, configuration copies.
   * - ``scan_clk``
     - all of the above in shift mode
     - 50 ns
     - Every scan flop, shift only.

``core_clk_gated`` is ``core_clk_free`` through the root clock gate, a
latch-based ICG (``sky130_fd_sc_hd__sdlclkp``) behind ``trk_clock_gate``.
``cfg_clk`` is ``core_clk`` divided by 2 in the ASIC PLL, with rising edges
aligned, so the two are timed as related clocks and every path between them
gets 12.5 ns. ``smp_clk`` runs from 5 to 60 MHz, is asynchronous to both and
may stop for up to 200 us at a band change.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Setting
   * - ``func``
     - ``scan_mode`` = 0. Each ``trk_clock_mux`` selects its functional clock,
       the root gate follows the standby controller and every reset net comes
       from its synchronizer.
   * - ``shift``
     - ``scan_mode`` = 1. Every clock mux selects ``scan_clk``, the root gate is
       held open through its test enable, every reset synchronizer is
       bypassed to its reset pin, and ``band_clear`` is blocked. Capture at
       speed is not a signed-off mode.

Clock gates
~~~~~~~~~~~

Release 1.2 gates the clock of every memory port and of the register groups
that the RTL loads under an enable. Every gate is ``trk_clock_gate``, the
kit's latch-based ``sky130_fd_sc_hd__sdlclkp_4``, with its test enable on
``scan_mode``, so every gate is open in shift mode. Nothing that a port sees
changes, cycle by cycle.

Each memory port's gate passes the edge that makes an access and the edge
after it, so the macro latches its chip select high before its clock stops.
The macro keeps a selected row's word line on in the low phase of its clock,
and a port whose clock stopped right after an access would hold that row open
while the other port writes it. The gate is also open while the reset of the
logic that drives its chip select is asserted.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Memory
     - Port 0 clock, reset
     - Port 1 clock, reset
     - Enable of each port
   * - ``u_nco_table``
     - ``cfg_clk_root``, ``cfg_rst_sync_n``
     - ``smp_clk_root``, ``smp_fe_rst_n``
     - ``!csb``, or ``!csb`` at the last edge
       (``port0_selected``, ``port1_selected``), or the port's reset
   * - ``u_twiddle``
     - ``cfg_clk_root``, ``cfg_rst_sync_n``
     - ``core_clk_gated``, ``core_rst_sync_n``
     - as above
   * - ``u_spectrum``
     - ``core_clk_gated``, ``core_rst_sync_n``
     - ``cfg_clk_root``, ``cfg_rst_sync_n``
     - as above
   * - ``u_fft_bank0``, ``u_fft_bank1``, ``u_capture_test``,
       ``u_capture_ref``, ``u_result_lo``, ``u_result_hi``
     - ``core_clk_gated``, ``core_rst_sync_n``
     - ``core_clk_gated``, ``core_rst_sync_n``
     - as above

The root gate can stop ``core_clk_gated`` on the edge after an access, when
standby begins in the middle of an FFT, a capture, a power pass or a
result write. The port's own gate cannot pass an edge that the root gate
stopped, so the macro keeps the row's word line on through the standby.
This is allowed because nothing writes that row until the wake:

* Both ports of the FFT banks, the capture memories and the result memories
  are on ``core_clk_gated`` and stop together.
* The ``cfg_clk_root`` ports of ``u_twiddle`` and ``u_spectrum`` take an
  access only while ``SWEEP_BUSY`` reads 0 (Tahr-TRK interface, section
  "Tables"), and ``SWEEP_BUSY`` reads 1 through a standby that stops a sweep,
  also across a register reset inside it.
* The first edge that the root gate passes after the wake is the edge after
  the access, and the port's gate must pass it, so the macro then latches its
  chip select high.

A register group is gated only where the 1.1 RTL loads it under an enable.
Its gate opens on that enable, and the register keeps its hold multiplexer,
so its value never rests on the gate. A group holds 8 to 32 flops, and a
wider register is split into slices, each behind its own gate with the same
enable. Some gates also open while their unit's reset is asserted, so that a
reset held from power-up loads its values on clock edges in simulation.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Unit
     - Clock
     - Gated registers and their enables
   * - ``trk_sample_fifo``
     - ``smp_clk_root``, ``core_clk_gated``
     - each storage entry on a push to its address; the write pointer on a
       push; the gap sequence on settling and on its carry; the read word
       and read pointers while the FIFO is not empty
   * - ``trk_config_sync``
     - ``cfg_clk_root``, ``smp_clk_root``
     - the send registers when a transfer starts; the smp copies when the
       synchronized request is taken
   * - ``trk_ratio``
     - ``core_clk_gated``
     - the point state on start, abort or a taken word; the waiting word;
       the operand, partial products, product and the real and imaginary
       sums on their valid strobes; the result row in its two write phases
   * - ``trk_result_stream``
     - ``core_clk_gated``
     - the write pointer on a written row; the read pointer on a read; the
       prefetch register on a captured read
   * - ``trk_spectrum``
     - ``core_clk_gated``
     - the peak bin and power, band and noise estimates, seed and signal
       power on their result steps and on a results clear
   * - ``trk_capture``
     - ``core_clk_gated``
     - the frame counter on frame start, store or cancel; the write data on
       a store; the port 1 address on an FFT read
   * - ``trk_fft``
     - ``core_clk_gated``
     - the issue counter, write counter, cycle count and the FFT length
       result on their own enables
   * - ``trk_cic`` (4)
     - ``smp_clk_root``
     - each comb stage on its decimation strobe (the integrators load in
       every cycle and are not gated)
   * - ``trk_cic_trim``
     - ``smp_clk_root``
     - the word settings when settled; the output pairs on their sequence
       steps
   * - ``trk_loop``
     - ``smp_clk_root``
     - the integrator and the frequency word on their updates, seeds and
       restarts (the products and sums load in every cycle and are not
       gated)
   * - ``trk_registers``
     - ``cfg_clk_root``
     - the setting registers on a register write

The synchronizers, reset synchronizers, the standby controller, the stream
output stage, the NCO, the mixers and the sequencer are not gated. The count
of gates and of gated flops per unit is in the Tahr-TRK clock gating record.

In the clock trees each gate stands in place of a leaf cell of its domain's
tree (Floorplan, section Clock trees), so it adds no stage to the longest
branch.

Resets and clock control
------------------------

Each reset pin asserts its nets asynchronously and releases them through a
two-flop ``trk_reset_sync`` on the net's clock. The synchronizer flops are
ordinary leaves of the domain's clock tree, placed near the middle of the
domain, so that the reset tree starts where the clock tree ends and reaches
every flop in one cycle. In shift mode each synchronizer output is replaced by
the raw pin signal given in the table, without ``band_clear``, because
``band_clear`` is itself a scan flop and would pulse the front-end reset while
the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 17 24 15 44

   * - Net
     - Raw source
     - Clock
     - Clears
   * - ``core_rst_sync_n``
     - ``core_rst_n``
     - ``core_clk_gated``
     - sequencer, capture, FFT, spectrum, ratio, result FIFO pointers and
       count, stream prefetch register, core end of the seed handshake, core
       ends of the result and counter handshakes
   * - ``core_free_rst_n``
     - ``core_rst_n``
     - ``core_clk_free``
     - standby controller (gate enable to open, ``ctl_standby_ack`` to 0),
       stream output register, ``band_clear`` and its counter
   * - ``cfg_rst_sync_n``
     - ``cfg_rst_n``
     - ``cfg_clk_root``
     - AXI4-Lite slave, registers, command requests, result registers and
       counters, cfg end of the configuration handshake (transfer pending
       set to 1)
   * - ``smp_rst_sync_n``
     - ``smp_rst_n``
     - ``smp_clk_root``
     - configuration copies, ``smp_valid_sync``, ``smp_standby``
   * - ``cfg_handshake_rst_n``
     - ``smp_rst_n`` and ``cfg_rst_n``
     - ``smp_clk_root``
     - smp end of the configuration handshake, so that no request cut short
       by a reset of either end is answered after it
   * - ``smp_fe_rst_n``
     - ``smp_rst_n`` and not ``band_clear``
     - ``smp_clk_root``
     - NCO phase and pipeline, mixers, CICs and trim, loop integrator and
       frequency word, lock detector, FIFO write control (enable, gap,
       settling, test sequence) and the ``ctl_smp_ready`` flop, which rises
       on the edge after the release, so on edge 3 after ``smp_rst_n``
       rises.
   * - ``fifo_wr_rst_n``
     - ``smp_rst_n`` and ``core_rst_n``
     - ``smp_clk_root``
     - FIFO write pointer, storage valid state, read-pointer synchronizer,
       ``core_alive`` synchronizer, smp end of the seed handshake
   * - ``fifo_rd_rst_n``
     - ``smp_rst_n`` and ``core_rst_n``
     - ``core_clk_gated``
     - FIFO read pointer, write-pointer synchronizer, read valid flag

``band_clear`` is a flop on ``core_clk_free``, reset to 0 by
``core_free_rst_n``. It sets after ``ctl_smp_valid``, taken through a
``trk_sync`` on the free clock, has been low for 64 consecutive cycles, and it
clears on the first cycle that sees it high again.

Standby
~~~~~~~

``ctl_standby_req`` is synchronized on ``core_clk_free``. The synchronizer's
second stage drives the gate enable (inverted, resetting to open) and the
``ctl_standby_ack`` flop, so the gate suppresses the third free edge that sees
the request, and ``ctl_standby_ack`` rises on that same edge. Release mirrors
this. The latch in the ICG keeps stop and restart free of runt pulses.

The sample domain synchronizes ``ctl_standby_req`` itself (``smp_standby``)
and stops pushing at a word boundary, so at most one word enters the FIFO
after the reader has stopped, and it is read after wake. Every smp cycle that
sees ``smp_standby`` sets the gap flag for the next word written. The stream
output register runs on the free clock and completes a beat it already holds
exactly once while the gate is closed. A command requested in standby stays
pending as a level and runs after wake.

Band change
~~~~~~~~~~~

A band change stops ``smp_clk`` for up to 200 us, and the clock may stop at
any point of its cycle. We stop the sample domain in two steps, so that no flop
that survives the band change sees an asynchronous edge inside its setup
window:

1. ``ctl_smp_valid`` low is synchronized on ``smp_clk_root``
   (``smp_valid_sync``) and stops FIFO writes and configuration updates at a
   clock edge. This takes at most three smp_clk edges, 600 ns at the slowest
   running clock of 5 MHz.
2. ``band_clear`` asserts ``smp_fe_rst_n`` on the free ``core_clk`` edge
   given in the Tahr-TRK interface, section "Band change", which is later
   than those three edges.
   By then the FIFO write enable and the configuration update enable are
   already 0, so the asynchronous clear of the write control changes nothing
   that the write pointer or the configuration copies sample.

The FIFO write pointer, its storage, its read-pointer synchronizer, the
configuration copies and their handshake state are not on ``smp_fe_rst_n``.
They hold while the clock is stopped, so every word written before the stop is
read once and the configuration survives. When ``ctl_smp_valid`` rises,
``band_clear`` falls within three free cycles, ``smp_fe_rst_n`` is released
through its synchronizer, and ``ctl_smp_ready`` rises on the next edge (see
`Figures the testbench prints`_ for the bound). If ``ctl_smp_valid``
returns high before the clear, writes resume without a clear, and the first
word written carries the gap flag if the sample domain has seen the low
level.

A core reset during a band change resets ``band_clear`` and its counter, so
the count starts again after the reset, and the front end is cleared only
if ``ctl_smp_valid`` stays low until that count ends (Tahr-TRK interface,
section "Band change"). This is harmless, because the front end holds a
valid state while its clock is stopped cleanly, and the core's resend of the
loop mode after its reset restarts settling. ``ctl_smp_ready`` then stays
high through that band change.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The port behaviour is in the interface note (section "Resets"). Inside the
block:

* ``core_rst_n`` asserts both core nets and both FIFO nets. The gate opens
  during the reset and closes again three edges after it ends if
  ``ctl_standby_req`` is still high. The core end of the seed handshake
  restarts and, once both ends are out of reset, sends hold mode again, so the
  loop returns to ``NCO_FREQ`` and settling restarts. Registers, result
  registers, counters and pending requests are in the cfg domain and are kept.
  An update from the core to a result register that is in flight at the reset
  is lost.
* ``cfg_rst_n`` resets the cfg domain. The core sees it through the
  register domain's running level (see "Register reset in the core" below)
  and aborts a sweep or measurement (a partial point is dropped, not
  written). The transfer-pending
  flag resets to 1, so ``CONFIG_BUSY`` reads 1 until the handshake, once both
  ends are out of reset, has delivered the reset values. The NCO table is
  therefore refused while the sample domain may still be reading it.
  ``cfg_handshake_rst_n`` clears the smp end of that handshake too.
* ``smp_rst_n`` asserts ``smp_rst_sync_n``, ``cfg_handshake_rst_n``,
  ``smp_fe_rst_n`` and both FIFO nets. The
  configuration copies take their reset values until both handshakes have
  sent their held words again. The first word after the reset carries the gap
  flag.

A lone reset asserts at any point of the other domain's cycle. Every level
that crosses between core and cfg is therefore taken into the receiving
domain by one flop only, and only that flop's output is used, so all users
see the same value after the assertion:

* the core takes ``sweep_req``, ``measure_req``, ``drop_ack`` and
  ``gap_ack`` each into one flop on ``core_clk_gated``;
* the register domain takes ``sweep_ack``, ``measure_ack``, ``sweep_busy``,
  ``measure_busy``, ``drop_req`` and ``gap_req`` each into one flop, which
  feeds ``STATUS``, the write refusals, the table windows and the handshakes;
* the core copies ``SAMPLES_LOG2`` when it takes a measurement, and
  ``NCO_FREQ``, ``BIN_STEP``, ``BAND_HALF_WIDTH`` and ``NOISE_RECIP`` when it
  takes a sweep, and runs from the copies. ``POINT_COUNT`` loads the point
  counter and ``CHANNEL`` one capture flop directly.

``smp_rst_n`` reaches the core through ``fifo_rd_rst_n`` in the same way. The
FIFO's read side, which that net clears, reaches the core only through the
``sample_valid`` flop and the 65-bit word register, which are on
``core_rst_sync_n`` and on no reset. A read word torn by the reset never
becomes valid, because the same reset holds the read valid flag at 0 until
after the edge that would pass the word on.

``make crossing-check`` tests the rule on the RTL. It traces every flop's
clock and asynchronous reset to the pins and fails on any flop or reset net
whose output reaches more than one flop or clock gate of core or cfg that
lacks one of its resets. It does not look at flops without a reset.

Register reset in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register domain's ``running`` flop is cleared by ``cfg_rst_sync_n`` and
set on the first ``cfg_clk`` edge after its release. We take it into the core
on ``core_clk_free``, which runs in standby, through ``u_cfg_running_sync``
(a ``trk_sync``), and a flop on the same clock, ``register_reset_held``, sets
whenever the synchronized level is low. The sequencer uses
``registers_running``, which is the synchronized level while the held flop is
clear and 0 while it is set. It samples that level on ``core_clk_gated`` into ``running_seen``, and the held
flop clears only once the synchronized level is high and ``running_seen`` is
0, that is once the gated core has run at least one edge with the reset in
view. While ``registers_running`` is low the sequencer aborts, clears the
sweep results and takes no command.

* With the gate open, the abort comes on the third ``core_clk`` edge after
  ``cfg_rst_n`` falls, as in release 1.0, and commands are taken again from
  the fourth edge after ``running`` rises (one edge later than in 1.0).
* With a register reset that begins and ends inside a standby, the held flop
  keeps ``registers_running`` low until the wake. The sequencer then aborts
  on the first edge that the gate lets through, ``running_seen`` falls on
  that edge, the held flop clears on the next, and commands are taken from
  the third edge after the wake.

None of the three flops has a reset, so that a core reset alone neither
clears the sweep results nor hides a register reset that overlaps it. Each
takes its value from ``cfg_rst_n`` within three edges while the core clock
runs.

Release 1.0 synchronized ``running`` on ``core_clk_gated`` alone, so that a
register reset inside a standby never reached the sequencer (Tahr-TRK design
review, case E5). We checked every other input that the gated core domain
takes for a level that can fall and rise again while the gate is closed:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Input of the gated core
     - Taken by
     - Outcome of a fall and rise inside a standby
   * - register domain ``running``
     - ``trk_sync`` on ``core_clk_free``, held
     - the abort after the wake described above (release 1.0: never seen)
   * - ``core_rst_n``
     - ``trk_reset_sync`` on ``core_clk_gated``
     - asserts asynchronously, so the gated core is reset inside the
       standby. The reset also opens the gate, and release follows the
       reset table.
   * - ``smp_rst_n`` (``fifo_rd_rst_n``)
     - ``trk_reset_sync`` on ``core_clk_gated``
     - asserts asynchronously, so both FIFO halves are reset together inside
       the standby and are released after the wake
   * - FIFO write pointer
     - ``trk_sync`` x4 on ``core_clk_gated``
     - a Gray count, not a level. It returns to 0 only with
       ``fifo_wr_rst_n``, which resets the read side and its synchronizer at
       the same time.
   * - seed handshake ``seed_ack``, ``seed_loaded``
     - ``trk_sync`` on ``core_clk_gated``
     - ``seed_loaded`` falls with ``fifo_wr_rst_n`` and rises only when the
       sample end copies the core's pending request again, which is still
       held in the send register, so the core's view stays true. Without a
       pending request it stays low and the core sends its set again after
       the wake.
   * - command requests ``sweep_req``, ``measure_req``
     - one flop each on ``core_clk_gated`` (related clock)
     - they fall without an acknowledge only in a register reset, which the
       held running level reports. A request written after the reset waits
       until the stale acknowledge falls after the wake.
   * - word-count acknowledges ``drop_ack``, ``gap_ack``
     - one flop each on ``core_clk_gated`` (related clock)
     - a register reset clears the acknowledge, and the cfg side then answers
       the core's stale request once, so an event in flight is counted once
       in the new count. The core clears its request on the abort.
   * - ``RW*`` values
     - copied with the command (related clock)
     - they change inside a standby only through a register reset, which
       the held running level reports, or through writes, which are refused
       while ``SWEEP_BUSY`` or ``MEASURE_BUSY`` reads 1. A run uses the
       copies, so neither reaches it.

Crossings
---------

Every path into or out of the sample domain is a synchronized crossing. Its
delay is bounded to 12.5 ns with clock latency ignored, one core_clk period,
which is shorter than every source period. ``trk_sync`` is two flops of the
receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 16 28 34 22

   * - From, to
     - Signals
     - Scheme
     - Synchronizer
   * - smp to core
     - sample words (65 bits)
     - 8-entry FIFO, storage in flops written on ``smp_clk_root``. A 4-bit
       Gray write pointer crosses, and the reader takes an entry only after
       the pointer has arrived (at least two core cycles after the write).
     - ``trk_sync`` x4 on ``core_clk_gated``
   * - core to smp
     - FIFO read pointer, ``core_alive``
     - 4-bit Gray pointer, level
     - ``trk_sync`` on ``smp_clk_root``
   * - cfg to smp
     - held configuration set
     - Set frozen in a send register, four-phase request and acknowledge
       levels. The smp side copies the set once it sees the request.
     - ``trk_sync`` each way
   * - core to smp
     - loop mode and seed (33 bits)
     - Same handshake, core end on ``core_clk_gated``
     - ``trk_sync`` each way
   * - smp to cfg
     - ``locked``, ``ctl_smp_ready``
     - levels for ``STATUS``
     - ``trk_sync`` on ``cfg_clk_root``
   * - pins to core
     - ``ctl_standby_req``, ``ctl_smp_valid``
     - levels
     - ``trk_sync`` on ``core_clk_free``
   * - pins to smp
     - ``ctl_standby_req``, ``ctl_smp_valid``
     - levels (``smp_standby``, ``smp_valid_sync``)
     - ``trk_sync`` on ``smp_clk_root``
   * - core to smp
     - ``band_clear``
     - asynchronous assertion of ``smp_fe_rst_n``
     - released by its ``trk_reset_sync``
   * - cfg and core
     - command requests and acknowledges, result and counter updates,
       ``RW*`` register values, busy and count levels
     - Related clocks, timed with 12.5 ns. Levels only, each taken by one
       flop of the receiving domain, with four-phase request and acknowledge
       for commands and updates. The core copies the ``RW*`` values that a
       run uses when it takes the command.
     - none, except the register domain's ``running`` level, through
       ``trk_sync`` on ``core_clk_free``
   * - cfg and smp, cfg and core
     - ``u_nco_table``, ``u_twiddle``, ``u_spectrum``
     - through the macro, by the access rules in `Memories`_
     - none

Commands are request levels. A write of 1 to a ``COMMAND`` bit sets the
request, the core raises its acknowledge when it takes the command, the cfg
side then clears the request and the core lowers its acknowledge. A write of
1 to a pending request merges with it. A write of 1 while the acknowledge is
still high is held and raised after the acknowledge falls. We use levels
rather than toggles because a lone reset of one end replays a toggle and two
toggles in standby cancel. ``DROP_COUNT`` and ``GAP_COUNT`` live in the cfg
domain. The core passes each increment as a request level, and the cfg side
acknowledges it, so a lone reset neither repeats nor invents an update. The
sweep results and ``FFT_CYCLES`` are held in the core on flops that the core
reset does not touch, so the last sweep stays readable through a lone core
reset (see `Spectrum`_ for the commit at the end of a sweep). They are cleared while the cfg domain is in reset (``results_clear``
from the sequencer), and the registers read them as a related-clock path.
The core writes them only at the end of a sweep, and software reads them after
``SWEEP_DONE``, so a read never meets a change.

Number formats and rounding
---------------------------

All numbers are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift, which rounds toward minus infinity. Sums marked modular wrap
without saturation.

Front end
~~~~~~~~~

The ADC samples are registered on ``smp_clk_root`` as signed 14-bit numbers.

The NCO has a 32-bit phase accumulator that adds the frequency word on every
smp cycle while ``NCO_RUN`` is 1 (otherwise the phase is held at 0 and the
outputs are 0). Bits 29-22 of the phase address the quarter-wave table, and
bits 31-30 select the quadrant. With s and c the table's sine and cosine, the
outputs are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Quadrant
     - sine
     - cosine
   * - 0
     - s
     - c
   * - 1
     - c
     - -s
   * - 2
     - -s
     - -c
   * - 3
     - -c
     - s

The NCO outputs ``cos_out`` and ``msin_out`` (minus the sine), signed 16-bit,
three cycles after the phase register. The macro captures the address, the
read data is registered on the next rising edge, and then the quadrant mapping
is registered. Software writes entry k as round(32767 sin) and round(32767 cos)
of the angle (k + 0.5) pi / 512. Every entry then lies in 0 to 32767, so a
negation never overflows. Port 1 of ``u_nco_table`` is enabled only while the
smp copy of ``NCO_RUN`` is 1.

Each mixer forms ``(x * lo) >>> 12`` from the 14-bit sample and the 16-bit
NCO output, an 18-bit result that holds the largest product (65,534). The
floor adds a bias of half an LSB (about -102 dB of full scale), which we
accept. ``u_mixer_test_i`` and ``u_mixer_ref_i`` use ``cos_out``,
``u_mixer_test_q`` and ``u_mixer_ref_q`` use ``msin_out``.

The CICs are third-order with differential delay 1, and integrators and combs
are 42 bits and modular (18 bits plus 3 log2 256). One decimation counter of
period R drives all four. The comb output v is scaled and trimmed:

* y = v >>> ``CIC_SHIFT``, then t = y saturated to 18 bits.
* p = t x ``GAIN_TRIM`` (unsigned, 14 fractional bits).
* out = (p + 2^13) >>> 14, clamped to -32767 to +32767 (round half up).

The clamp leaves out -32768, so that ``-ref_q``, products and conjugates never
overflow. One trim multiplier serves the four comb outputs in turn, reference
I, reference Q, test I and test Q, one per smp cycle after the comb outputs
are ready. ``CIC_SHIFT`` and ``GAIN_TRIM`` are taken at the strobe, so all
four values of a word use one setting. For unity gain software writes
``CIC_SHIFT`` = ceil(3 log2 R) and ``GAIN_TRIM`` = round(2^(14 + CIC_SHIFT) /
R^3), which gives 12 and 0x4000 at R = 16.

Each 42-bit adder of the integrators and combs is built as two 21-bit halves
with the carry between them registered. The upper halves of every stage work
one smp cycle after the lower halves, so they form the same filter one cycle
late, and a comb output is complete one cycle after its lower half. The values
are those of the filter without the split.

Settling. The output at a strobe is the third difference of the last
integrator at that strobe and the three before it. It is exact when those four
strobes are R samples apart and its window of 3R - 2 samples holds only
samples made under the current setting. The integrators need no clear, because
the differences cancel any integrator state. The settling events are the
release of ``smp_fe_rst_n`` and a transfer that changes ``DECIMATION``,
``NCO_FREQ`` or ``NCO_RUN`` or carries a seed or loop mode. On an event the
decimation counter restarts so that its first strobe comes only after the
first sample made under the new setting has passed the NCO and mixer pipeline
and reached the integrators. That strobe only loads the comb delays, and the
next two outputs are discarded, so three outputs are discarded in all. The
fourth is the first settled output, and the first settled word written carries
the gap flag. The loop and the lock detector also ignore the discarded
outputs, because a restart after a change of R can leave them at full scale.
Fewer discards are not enough. A change inside a decimation period leaves
three unsettled outputs in 13 of the 16 phases at R = 16, and after a clear
the zeros still in the pipeline spoil the third output. ``CIC_SHIFT``,
``GAIN_TRIM``, ``LOOP_*`` and ``TEST_PATTERN`` need no settling.

Tracking loop
~~~~~~~~~~~~~

The loop works on the reference channel. The mixer's Q product is the
phase detector of the thesis (section 2.4.0.1). With our mixing by cosine and
minus sine, ``ref_q`` is proportional to the sine of the input phase minus the
NCO phase. The error is therefore e = +``ref_q``, and since ``LOOP_KP`` and
``LOOP_KI`` are unsigned, the opposite sign would lock the loop at 180 degrees
with ``ref_i`` negative.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mode
     - Frequency word on each settled reference output
   * - hold
     - ``NCO_FREQ``. acc = 0, locked = 0, lock counter 0.
   * - track, ``LOOP_ENABLE`` = 1
     - acc = acc + e x ``LOOP_KI`` (40 bits, modular). word = seed +
       ((acc + e x ``LOOP_KP``) >>> 8), modulo 2^32.
   * - track, ``LOOP_ENABLE`` = 0
     - word = seed + (acc >>> 8), acc frozen.

e x K is at most 2,147,385,345 in magnitude and fits 32 bits. The wrap of acc
is harmless, because a 40-bit wrap of acc is a 2^32 wrap of the word, and the
NCO frequency is itself modulo 2^32. A seed or mode transfer sets acc to 0.
This is the proportional-integral filter of the thesis (section 2.4.0.2,
equation 2.21) in discrete form. With T = R / f(smp_clk) the update period and
A the reference amplitude at the CIC output in LSB, the mapping onto the
thesis's equation 2.30 is

* ωn = (1 / T) sqrt(2 pi R A ``LOOP_KI`` / 2^40)
* ζ = (``LOOP_KP`` / 2) sqrt(2 pi R A / (2^40 ``LOOP_KI``))

This holds while ωn T is well below 1. The thesis converts its own loop to
the z domain (section 4.5), and we use the continuous form only for choosing
gains.

The lock detector tests each settled reference output for ``ref_i`` > 0 and
abs(``ref_q``) <= ``ref_i`` >>> 3 (within about 7 degrees). A 6-bit counter
counts up on a hit and down otherwise, saturating at 0 and 63. ``locked`` sets
at 63 and clears at 0.

From the comb output register that completes an output to the first phase
step that uses the new word the loop takes 8 smp cycles, which is also the
bound. The count includes the shared trim (which serves the reference pair
first for this reason), the loop products, the sum of the products, the
frequency word and the phase accumulator. The bound is shorter than the
16-cycle shortest decimation period, so the loop acts on each output before
the next one arrives.

Sample word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 64
     - gap flag
   * - 63-48
     - test I
   * - 47-32
     - test Q
   * - 31-16
     - reference I
   * - 15-0
     - reference Q

The writer pushes a settled word when ``smp_valid_sync`` is 1,
``smp_standby`` is 0, ``core_alive`` is 1 and the FIFO is not full. Otherwise
the word is discarded and the gap flag is set for the next word pushed. The
flag resets to 1. At 60 MHz and R = 16 a word arrives every 266.7 ns (21.3
core cycles). The core pops each word as it arrives, without back-pressure.
Capture stores it while a frame is open, the ratio accumulates it while a
point is open, and otherwise it is dropped and counted. With
``TEST_PATTERN`` = 1 the data fields carry the sequence number as the
interface note gives it.

A point leaves on the stream port at most 30 core cycles after the FIFO write
of its last word, when the sink is ready and the result FIFO is empty. The
testbench holds the design to this bound when it accounts for the words
written between a fall of ``ctl_smp_valid`` and the band-change clear.

Capture
~~~~~~~

Capture writes word n of a frame (n = 0 to 511) to row n of
``u_capture_test`` ({test I, test Q}) and ``u_capture_ref`` ({reference I,
reference Q}), with I in bits 31-16. A word with the gap flag restarts the
frame and is stored as word 0.

FFT
~~~

The FFT is a 512-point radix-2 decimation-in-time transform, in place, on
x[n] = I + jQ. Stage 1 reads the selected capture buffer in bit-reversed
order on both of its ports and writes the banks. Stages 2 to 9 read the banks
on port 1 and write back on port 0.

* Bank mapping. Address a (9 bits) lies in bank parity(a), the exclusive OR
  of its 9 bits, at row a[8:1]. The two operands of a butterfly differ in one
  address bit, so they always lie in different banks, and each bank sees one
  read and one write per cycle.
* Twiddles. Butterfly j of a group in stage s (s = 1 to 9) uses entry
  k = j x 2^(9 - s) of ``u_twiddle``, read on port 1. Entry k holds
  round(32767 cos(2 pi k / 512)) in bits 31-16 and round(-32767 sin(2 pi k /
  512)) in bits 15-0, so 1.0 is written as 32767.
* Butterfly. t = b x w at full precision (t_re = b_re w_re - b_im w_im,
  t_im = b_re w_im + b_im w_re, 33 bits). X = (a x 2^15 + t + 2^15) >>> 16
  and Y = (a x 2^15 - t + 2^15) >>> 16, each part saturated to -32768 to
  32767. Every stage halves with round half up, so the output is the DFT
  divided by 512, in natural order.
* Latency. From the edge at which a bank or capture buffer captures a read
  address to the edge at which the bank captures the write-back is at most
  7 core cycles (L <= 7).
* Stall rule. Within a stage no read needs a pending write, because every
  address is read and written once by the same butterfly. The scheduler
  stalls only at a stage boundary, and only while a read of stage s + 1 would
  reach an address whose stage-s write-back has not been captured at an
  earlier edge. A read and a write of one row at the same edge are also
  stalled, because that read is undefined.

This gives at most 2,304 butterflies plus 8 boundaries of L stalls plus L
cycles of drain, 2,367 cycles at L = 7, against the 2,600-cycle bound.

Spectrum
~~~~~~~~

The power pass reads X[k] for k = 0 to 511 and writes power[k] = re^2 + im^2
(32 bits unsigned, at most 2^31) to row k of ``u_spectrum``, using the FFT's
complex multiplier. In the same pass it keeps the peak (the largest power,
replaced only on a strictly larger one, so the lowest bin wins a tie) and the
total (41 bits unsigned).

The band pass reads bins peak - B to peak + B modulo 512 on port 0. The
arithmetic follows the thesis (section 2.3.2, equations 2.10 to 2.13) with
r1 = peak - B and r2 = peak + B, counted in bins, so the factor fa / N of
equation 2.12 cancels. Unlike the thesis, our band wraps around bin 0.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Quantity
     - Rule
     - Format
   * - Pb (eq. 2.10)
     - sum of the 2B + 1 band powers, exact
     - 48 bits unsigned
   * - noise per bin η (eq. 2.11)
     - ((total - Pb) x ``NOISE_RECIP``) >> 24
     - 32 bits unsigned, truncated
   * - Ps (eq. 2.13)
     - Pb - (2B + 1) x η, exact
     - 48 bits signed
   * - seed
     - ``NCO_FREQ`` + b x ``BIN_STEP``, modulo 2^32, with b = ``PEAK_BIN``
       read as -256 to 255
     - 32 bits

``NOISE_RECIP`` = round(2^24 / (512 - (2B + 1))), so η is at most
2^31 + 32,704 and fits 32 bits. ``BIN_STEP`` = 2^23 / R, one bin of the
decimated rate in frequency-word units.

The loop is held in hold mode at ``NCO_FREQ`` for every coarse capture, and
the core waits for the sample domain to take that mode before it opens the
frame. The spectrum is therefore always measured around ``NCO_FREQ``, and the
seed formula holds on a repeated sweep. At the end of the sweep the seed goes
to the loop with track mode.

The peak, the band power, η, Ps and the seed are built in working registers
during the sweep, and the FFT keeps its cycle count in a register of its own.
Once the sample domain has taken the seed, the sequencer sets
``results_commit``, a flop without reset, for one cycle. On the next edge all
of these load into the result registers that the register file reads,
``SWEEP_DONE`` sets and ``SWEEP_BUSY`` clears. The working registers, the
strobe and the result registers have no reset, so a core reset cannot change
them between two edges and cannot split the set.

Ratio
~~~~~

For each word of a point the ratio adds tI rI + tQ rQ to the real sum and
tQ rI - tI rQ to the imaginary sum (both 48 bits, exact), using one 16 x 16
multiplier over four cycles. Each product is below 2^30 and a point holds at
most 2^16 words, so the sums stay below 2^47. The result of a point of
N = 2^L words is the sum shifted left by 16 - L, the mean in 16 fractional
bits, exact and below 2^47. A word with the gap flag clears the sums and
counts as the first word of the restarted point.

Each result takes two rows of the result FIFO, the real part in row 2e and the
imaginary part in row 2e + 1. A row holds tuser in bits 63-62, tlast in bit
61 (set only on the imaginary row of a measurement's last point), zero in
bits 60-48 and the 48-bit value in bits 47-0. Bits 31-0 are in ``u_result_lo``
and bits 63-32 in ``u_result_hi``, which gives 256 entries. The sequencer counts
the points that it has started and whose rows are not yet written (at most
three), and starts a point only when an entry is free for it and for each of
them, so a stalled stream delays points and never stops the sample FIFO.

The sequencer starts the next point while the current one still takes words.
The ratio queues it and arms it on the edge that takes the current point's
last word, so the word after it is taken even when it comes in the next
cycle, as two words can after a standby. The tuser and tlast bits of the rows
are kept per point from that edge. The queue holds one point, which is
enough because a point has at least 16 words and its rows are written about
ten cycles after its last word. The stream sign-extends bits 47-0 into
``m_axis_tdata``.

Memories
--------

Every macro is a 1RW+1R sky130 SRAM. Port 0 reads and writes, port 1 reads.
Read data arrives after the falling edge, so every read is registered
straight from the macro output on the next rising edge. A port 1 read of a row
that port 0 writes at the same edge returns undefined data. The rules below
keep that from happening, and the testbench asserts it for every macro whose
ports share a clock.

.. list-table::
   :header-rows: 1
   :widths: 17 15 20 20 28

   * - Instance
     - Macro
     - Port 0 user, clock
     - Port 1 user, clock
     - Who may touch each port, and when
   * - ``u_nco_table``
     - 1 KB, 32 x 256
     - table load from AXI4-Lite, ``cfg_clk_root``
     - NCO, ``smp_clk_root``
     - Port 0 only while ``NCO_RUN`` = 0 and ``CONFIG_BUSY`` = 0, so the smp
       copy of ``NCO_RUN`` is 0 and port 1 is disabled. Port 1 only while
       that copy is 1. The two never overlap.
   * - ``u_fft_bank0``, ``u_fft_bank1``
     - 1 KB
     - FFT write-back, ``core_clk_gated``
     - FFT read and power-pass read, ``core_clk_gated``
     - FFT only. Same-row read and write at one edge is excluded by the stall
       rule.
   * - ``u_twiddle``
     - 1 KB
     - table load from AXI4-Lite, ``cfg_clk_root``
     - FFT, ``core_clk_gated``
     - Port 0 only while ``SWEEP_BUSY`` = 0 and no sweep is requested. The
       FFT starts a full frame (at least 10,900 core cycles) after a sweep is
       taken, so an access in flight has ended.
   * - ``u_capture_test``, ``u_capture_ref``
     - 2 KB, 32 x 512
     - capture write, then FFT stage 1 read, ``core_clk_gated``
     - FFT stage 1 read, ``core_clk_gated``
     - Capture and FFT never overlap, because the sequencer runs them in turn.
   * - ``u_spectrum``
     - 2 KB
     - power write and band read, ``core_clk_gated``
     - AXI4-Lite window, ``cfg_clk_root``
     - Port 1 only while ``SWEEP_BUSY`` = 0. The power pass starts a frame
       and an FFT after the sweep is taken, so a read in flight has ended.
   * - ``u_result_lo``, ``u_result_hi``
     - 2 KB
     - result write (ratio), ``core_clk_gated``
     - stream read, ``core_clk_gated``
     - An entry becomes readable one cycle after the edge that writes its
       second row, so a read never meets its own write.

Units and cell budget
---------------------

Wrappers hold every cell that is not plain logic: ``trk_sram_256x32``,
``trk_sram_512x32``, ``trk_clock_gate``, ``trk_clock_mux``, ``trk_sync`` and
``trk_reset_sync``. The plan estimated about 38,000 cells at one butterfly per
cycle. The first synthesis (run ``synth-1``) counted 30,450 at that rate, 20%
below the plan. One butterfly per two cycles would only lower the count, so
the full rate stands, and because the count is more than 10% off, the planned
size is corrected to about 31,700 cells. The table gives the plan's budget,
the first count and the corrected budget of each unit. The mixers, the FFT,
the registers and the sequencer group make up most of the difference. The
spectrum is over its first budget because its band-power accumulator, peak
search and seed arithmetic are each full width.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Unit
     - Plan
     - First count
     - Budget
     - Region
   * - ``trk_cic`` (4) with the shared trim
     - 10,000
     - 9,123
     - 9,500
     - west strip
   * - ``trk_fft`` with the spectrum's use of its multiplier
     - 7,500
     - 5,068
     - 5,300
     - channel A
   * - ``trk_mixer`` (4)
     - 4,000
     - 2,134
     - 2,200
     - west strip
   * - ``trk_ratio``
     - 3,500
     - 3,107
     - 3,200
     - channel B
   * - ``trk_registers``
     - 3,000
     - 2,079
     - 2,200
     - east strip
   * - ``trk_loop``
     - 2,500
     - 2,244
     - 2,300
     - west strip
   * - ``trk_spectrum``
     - 1,500
     - 1,962
     - 2,000
     - channel B
   * - ``trk_sample_fifo`` and ``trk_config_sync``
     - 2,600
     - 2,784
     - 2,900
     - split by domain
   * - ``trk_sequencer``, ``trk_capture``, ``trk_result_stream``
     - 2,500
     - 1,086
     - 1,200
     - channels A and B, east strip
   * - ``trk_nco`` and ``trk_clock_reset``
     - 900
     - 466
     - 500
     - west strip, north gap
   * - Top-level glue and port buffers
     - 0
     - 397
     - 400
     -
   * - Total
     - 38,000
     - 30,450
     - 31,700
     -

Floorplan
---------

Utilization is the core utilization as the sign-off placement figure counts
it, standard cells (taps, scan flops, clock and repair buffers included,
filler and decap excluded) plus macros over the core area. It is held at
48.0% (plus or minus 0.5) on the final routed layout.

The outline is sized from the routed content of the first full pass
(``route-24``), since one point of utilization is about 3,400 cells and the
growth from synthesis could only be measured on a routed layout. Cell area
grew by 51% from synthesis to routing, against the 30% first allowed.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Area
   * - 4 x 1 KB macro (479.78 x 397.5 um)
     - 0.763 mm2
   * - 5 x 2 KB macro (683.1 x 416.54 um)
     - 1.423 mm2
   * - Standard cells, routed (30,147 after synthesis, 47,466 routed)
     - 0.477 mm2
   * - Taps
     - 0.056 mm2
   * - Routed content
     - 2.719 mm2
   * - Core at 48%
     - 5.665 mm2

At 1.4:1 this gives 2,816 x 2,011 um, which is snapped down to 6,121 sites
and 739 rows of the sky130hd grid, a core of 2,815.66 x 2,010.08 um. The die
is 10 um larger on every side for the pins and the supply strap ends,
2,835.66 x 2,030.08 um or 5.757 mm2, within the 5.76 mm2 goal. The taps
shrink with the core, so the routed figure lands a little under 48%.

Signals route on met1 to met4, which the macros block, so every route to or
past a macro goes through a channel. The macro power pins and ring are on met3
and met4, port 0 data (``din0``, ``dout0``, ``wmask0``) leaves on the south
side, port 1 data (``dout1``) on the north side, and addresses and selects
on the west (port 0) and east (port 1) sides. Every macro thus needs room on
all four sides. The macros stand in three columns that follow the data flow
from west to east:

::

    north: smp_clk .......... core_clk scan_clk resets ctl_* .......... cfg_clk
   +------+----------------+-----+-----------+-----+----------------+-----+
   |      |                   north band: clock and reset controller |     |
   | west | u_nco_table (MY) |  A | u_fft_bank0 |  B | u_spectrum     | east|
   | strip| u_capture_test   |  A | u_fft_bank1 |  B | u_result_lo    |strip|
   | ADC  | u_capture_ref    |  A | u_twiddle   |  B | u_result_hi    | AXI |
   +------+----------------+-----+-----------+-----+----------------+-----+
    south: scan_in/scan_out by domain, scan_mode, scan_en

The flow takes each macro's size from the kit's LEF and derives every
position from the widths below. A column stands at the sum of the strip,
column and channel widths to its west, a row at the sum of the gap and row
heights to its south, each placement region between the macro edges beside
it, and each pin group at the middle of the region it serves. The east strip
and the north band take what the outline leaves.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Region
     - x (um)
     - Width (um)
     - Contents
   * - west strip
     - 0
     - 340
     - front end, FIFO write side, configuration copies, smp clock and reset
       trees
   * - column 1
     - 340
     - 683.1
     - ``u_capture_ref``, ``u_capture_test``, ``u_nco_table``
   * - channel A
     - 1,023.1
     - 250
     - capture, FFT datapath, core trunks
   * - column 2
     - 1,273.1
     - 479.78
     - ``u_twiddle``, ``u_fft_bank1``, ``u_fft_bank0``
   * - channel B
     - 1,752.88
     - 220
     - spectrum, ratio, result FIFO write, sequencer, core trunks
   * - column 3
     - 1,972.88
     - 683.1
     - ``u_result_hi``, ``u_result_lo``, ``u_spectrum``
   * - east strip
     - 2,655.98
     - 159.68 (what is left)
     - AXI4-Lite slave, registers, stream output stage, cfg tree

The macro rows start at y = 150, 726.54 and 1,303.08 um (south to north),
each snapped to the row grid. This leaves a 150 um south gap, two 160 um gaps
between rows and a north band of 290.46 um. Every macro has a 20 um placement
halo, which the router also uses to reach the side pins. Macros keep R0
except ``u_nco_table``, which is MY so that its read address faces the front
end. No macro is turned by 90 degrees, so the met4 pins keep their direction.

The widths come from the routing demand across each channel and from the
cells that each region holds. The demand is the number of nets whose routed
wires cross a line across the channel, on the layers that run along it (met2
and met4 up a channel, met1 and met3 along a gap), against the tracks of those
layers in its width. ``scripts/channel_demand.py`` counts it on a routed DEF.
On ``route-25``, in the 2,875 x 2,055 um outline, the busiest line of each
region gave:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Region
     - Width (um)
     - Nets
     - Tracks used
     - Width set
   * - west strip
     - 340
     - 283
     - 25%
     - 340, by cell area
   * - channel A
     - 250
     - 398
     - 49%
     - 250, kept
   * - channel B
     - 250
     - 331
     - 41%
     - 220
   * - east strip
     - 189
     - 158
     - 24%
     - what is left, 160
   * - gaps between rows
     - 160
     - 147
     - 21%
     - 160, kept
   * - south gap
     - 150
     - 51
     - 7%
     - 150, kept
   * - north band
     - 335
     - 417
     - 27%
     - what is left, 290

* West strip. About 18,400 cells (CICs, mixers, loop, NCO and the smp halves
  of the crossings) fill 340 um less the halo to 48% local density, the
  highest of the core, which is kept under 50% because the CIC adders are
  wide and dense. Its routing use is low, so its width follows the cell area.
* Channels. Each carries a band of about 20 um for the core_clk and reset
  trunks beside its cells and the macros' side pins. Channel A holds the FFT
  datapath beside both bank columns and the most nets of any region, so it
  keeps 250 um. At 220 um channel B would carry its 331 nets on 46% of its
  tracks, under channel A's use.
* East strip. It holds about 4,100 cells, 25% of 140 um of placeable width,
  and its 158 nets would take 30% of its tracks at 160 um. The 179 AXI pins
  at about 8 um spacing need under 1,500 um of the east edge.
* Gaps and bands. The gaps between rows use a fifth of their tracks. They are
  kept at 160 um, so that the macro rows stay at the heights where their pins
  routed clean, and the height is taken from the north band, whose 417 nets
  would still use under a third of its tracks at 290 um. The north band also
  holds the clock and reset controller over column 2 and the NCO table's read
  data on its way west.

The routed layout in this outline (``route-28``) was measured in the same way
and is recorded in the run table.

The sample FIFO sits at the east edge of the west strip, level with the gap
between the two capture buffers, so its read side reaches the capture write
ports and the channels without crossing a macro. The clock and reset
controller sits in the north gap at the centre. The core_clk trunks run from
it down channels A and B, and the core reset synchronizer sits near the middle
of the core domain, in the gap above ``u_fft_bank1``, so the reset tree
follows the same channels. The smp_clk mux and its reset synchronizers sit in
the north-west corner of the west strip, and the cfg_clk mux at the north-east
corner.

Pins. ADC pins are on the west edge, centred on the front-end strip.
AXI4-Lite pins are on the east edge beside the registers and the spectrum
window (upper half), and AXI4-Stream pins beside the result macros (lower
half). On the north edge ``smp_clk`` is at the west end, ``core_clk``,
``scan_clk``, the resets and the clock-control pins are in the centre, and
``cfg_clk`` is at the east end. Scan ports are on the south edge, each chain's
ends below its domain's region. West and east pins are on met3, north and
south pins on met2.

Clock trees
~~~~~~~~~~~

Each domain's tree starts at its clock mux, at the library's largest size
(mux2_8), with ``core_clk`` through the root gate after its mux, and is built from strong inverters and buffers with a
slew aim of 0.21 ns at ss, which leaves the clock pins under 0.15 ns at
typical once routed. The scan clock's feed to the three muxes is built in
shift mode afterwards, as the builder feeds a functional mux from its port:
an inverter (inv_16) beside the ``scan_clk`` port, its driver's only load,
and a strong inverter (clkinv_16) beside the last cell of the functional
feed to the ``core_clk`` mux, whose tree ends latest. The ``cfg_clk`` mux
takes a strong inverter beside the port, on the port inverter's output, and
the ``smp_clk`` mux a strong buffer (clkbuf_16) beside the core feed's
inverter, on its output. The feed's nets take the wide and
spaced wire rule that the builder gives the functional feeds, and clock nets
that reach no register or memory clock pin are routed on met3 and met4. On
the routed layout, delay cells ahead of the early muxes bring each domain's
mean within 0.25 ns of the latest, which keeps the skew limit and hold
between the domains without adding to the insertion delay of the latest.

A clock gate must stand in place of a leaf cell of its tree, not add a stage
to it. The tree builder is given every gate but the root gate at zero delay,
so that it balances the gated branches without delaying the others. Each gate
then moves up to the net above the cell that drives it, one buffer or two
inverters, to keep its polarity, and gates whose sinks still end more than
0.1 ns after the mean of their clock's ungated registers climb further on
estimated wires, as long as they end no more than 0.3 ns before it. A tree
net drives at most six gates besides its own loads, and more go to copies
of its driver beside it, of size 8 (size 4 where the gates lie within
150 um). Then, still on estimated wires, the way to the latest register of
``core_clk`` and ``cfg_clk`` is flattened while that register ends more than
0.1 ns after the clock's mean: a buffer with at most three loads is taken
out, so that they hang on the net above it (ten loads at most), or a gate
on the way climbs one polarity step. Each edit is timed again and kept only
if that register ends earlier, no register ends more than 2 ps after the
latest did, no clock pin gets a slower edge and the skew stays within 0.4 ns
or what it was.

On the routed layout, in functional mode and ahead of the shift mode's own
repair, every gate whose sinks end more than 0.1 ns from that mean moves to
the tree net of the same polarity, within 250 um and with room, whose
extracted arrival brings them nearest it. A gate or a leaf cell whose sinks
still end more than 0.1 ns (a leaf, 0.15 ns) before the mean gets a delay
cell ahead of it, while the leaf's registers stay under 3.3 ns.

A clock guard then works on the routed layout, ahead of the shift mode's
repair, for ``core_clk``, ``cfg_clk`` and ``smp_clk``. It takes the
registers that end more than 0.08 ns after their clock's mean and tries the
edits on their ways from the root, latest first: a faster size of a tree
cell, the removal of a buffer with few loads, a climb of a gate or a tree
cell by one polarity step, and the move of a gate to a nearby tree net that
starts earlier. Each edit is placed, routed and extracted before it is
judged, and kept only if the registers end less late in sum, none ends more
than 5 ps after the latest did, no clock pin gets a slower edge and the skew
stays within 0.4 ns or what it was. A delay cell ahead of the ``core_clk`` or
``cfg_clk`` mux then goes if the two means stay within 0.1 ns. Hold is timed
again on both corners and repaired. ``smp_clk`` takes part because its scan
feed reaches its mux about 0.4 ns after its functional feed, which makes its
registers the latest in shift mode unless its own tree ends early.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20 40

   * - Layer
     - Direction
     - Width
     - Pitch (each net)
     - Where
   * - met1
     - horizontal
     - 0.48 um
     - every row
     - standard-cell rails
   * - met4
     - vertical
     - 1.6 um
     - 54.28 um
     - standard-cell regions only, stopped at the macro halos
   * - met5
     - horizontal
     - 3.2 um
     - 54.4 um
     - whole core, over the macros, out to the west and east die edges

The supply nets are ``vccd1`` and ``vssd1``, the names that the macros use.
Each macro has its own ring on met3 and met4, 4.76 um inside its outline.
Every met5 strap that crosses a macro is joined by via4 to the ring's west and
east met4 sides. The block's supply pins are the met5 strap ends at the west
and east edges, and the ASIC feeds them there.

The static IR limit is 3% per rail, 48 mV at the 1.60 V sign-off corner,
counted from our supply pins. For the budget each SRAM draws 3 mW (27 mW for
the nine), and we assume 40 mW for the logic until the workload's activity
gives a figure. Fed from both ends, a met5 power strap that collects a uniform
current from its 54.4 um band drops i r L^2 / 8 at the centre, about 3.6 mV
for L = 2,875 um. This leaves most of the 48 mV for the via stacks, the
met1 rails and the peaks over the front-end strip. The met4 pitch takes about
8% of the met4 tracks.

Scan
----

Flops become scan flops after the floorplan, and chains are stitched by
location after the first global placement. There are 8 chains, each within one
clock domain, so no lockup latch is needed (``core_clk_free`` and
``core_clk_gated`` are one domain in shift mode, because the gate is held
open):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Domain
     - Ports
   * - 0 to 2
     - smp
     - south edge, below the west strip
   * - 3 to 6
     - core
     - south edge, below the channels
   * - 7
     - cfg
     - south edge, below the east strip

The split is in proportion to the planned flop counts and is revisited from
the first synthesis. Chains of one domain are balanced to within one flop. No
chain ends on the first stage of a synchronizer. In shift mode the tester
holds the three reset pins high. ``scan_en`` gets its own buffer tree.

For the shift mode we budget 20 ns of the 50 ns ``scan_clk`` period to the
tester on each side. ``scan_in`` and every other input arrive 20 ns after the
edge, and ``scan_out`` and every other output must be valid 20 ns before the
next one. With the 1.5 ns setup uncertainty, 28.5 ns is left inside the
block. ``scan_en`` is held at 1 for shift timing, since capture is not a
signed-off mode.

Timing targets
--------------

Setup is checked at ss, 1.60 V, 100 C (``ss_100C_1v60``), hold at that corner
and at ff, 1.95 V, -40 C (``ff_n40C_1v95``), both with extracted parasitics
and 5% OCV. The SRAM macros have typical models only, so they take twice the
cell derate (10%), and every slack on a path into or out of a macro is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Value
   * - Setup uncertainty
     - 3% of the period: 0.375 ns (core), 0.75 ns (cfg), 0.5 ns (smp),
       1.5 ns (scan)
   * - Hold uncertainty
     - 50 ps
   * - Skew
     - 0.6 ns within each domain. Port registers within 0.3 ns of the
       domain's mean arrival (0.5 ns where a macro clock pin is counted).
   * - Insertion delay
     - at most 3.5 ns from pin to register in every domain, at ss. The
       core_clk and cfg_clk trees are built to the same mean, because paths
       between them are synchronous.
   * - Reset pins
     - recovery and removal met on every flop reset pin, at both corners,
       from its synchronizer in one cycle
   * - Crossings
     - every path into or out of the smp domain within 12.5 ns
   * - Slew, capacitance, fanout
     - library limits, and 0.5 ns transition on every net. The macros ask
       0.04 ns on their address and mask pins, which no sky130hd driver meets
       at ss. We hold those pins to 0.5 ns, the limit of their other pins,
       and the 0.04 ns figure stands as unmet with this reason.

Port budgets are counted from the mean clock arrival at the port registers,
because the integrator balances our insertion delay against the blocks on the
other side. Minimum external delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Ports
     - Clock
     - Direction
     - External delay
     - Left inside, ss
   * - ``adc_*``
     - smp_clk
     - in
     - 7.5 ns
     - 8.67 ns
   * - ``s_axi_*``
     - cfg_clk
     - in
     - 11 ns
     - 13.25 ns
   * - ``s_axi_*``
     - cfg_clk
     - out
     - 10 ns
     - 14.25 ns
   * - ``m_axis_tready``
     - core_clk
     - in
     - 6.8 ns
     - 5.33 ns
   * - ``m_axis_*``
     - core_clk
     - out
     - 6.25 ns
     - 5.88 ns
   * - ``scan_in``
     - scan_clk
     - in
     - 20 ns
     - 28.5 ns
   * - ``scan_out``
     - scan_clk
     - out
     - 20 ns
     - 28.5 ns

The exceptions are few and named. The reset pins and ``ctl_standby_req``
and ``ctl_smp_valid`` meet a synchronizer first, and ``ctl_standby_ack`` and
``ctl_smp_ready`` are synchronized by the ASIC. In func mode these paths are
bounded by 12.5 ns like the crossings and get no hold check, because the
synchronizers accept any arrival. Hold is not checked between smp_clk and the
other clocks for the same reason. ``scan_mode`` and ``scan_en`` are constants
in each mode.

Reset release to every core flop is a one-cycle path through the channels that
the clock tree also uses, and removal at ff sits against up to 3.5 ns of
insertion. The synchronizers are leaves of their clock trees for this reason.
A synchronizer at the root would launch the release a full insertion delay
early.

Figures the testbench prints
----------------------------

The workload run is a sustained run with 4 band changes (one stop at the full
200 us) and 4 standby entries (two of them inside a sweep, in the transform and
in the power pass), in which every crossed word is checked at the
ports for loss and duplication. It prints these lines, which sign-off reads as
goals:

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Line
     - Definition
     - Bound
   * - ``FIGURE fft_cycles N``
     - The longest FFT of the run, in ``core_clk_gated`` rising edges (the
       gate open), from the edge at which the first read address is captured
       to the edge at which the last write-back is captured, both counted.
       This is also ``FFT_CYCLES``.
     - 2,600
   * - ``FIGURE core_stop_cycles N``
     - The longest standby entry, in free ``core_clk`` rising edges from the
       first edge that samples ``ctl_standby_req`` high to the edge at which
       ``ctl_standby_ack`` rises, both counted.
     - 4
   * - ``FIGURE smp_restart_cycles N``
     - The longest restart, in ``smp_clk`` rising edges from the first edge
       that samples ``ctl_smp_valid`` high to the edge at which
       ``ctl_smp_ready`` rises, both counted.
     - 16

We expect at most 2,367 for ``fft_cycles`` (see `FFT`_) and 3 for
``core_stop_cycles``. For ``smp_restart_cycles``, ``band_clear`` falls at most
three core cycles (37.5 ns) after the rise, which at 60 MHz can be just after
the third smp_clk edge. The reset synchronizer then takes two edges and the
``ctl_smp_ready`` flop one more. This gives at most 6, or 7 when the release
lands in the first stage's recovery window, within the bound of 16.
