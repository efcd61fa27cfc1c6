Tahr-TRK interface
==================

Tahr-TRK takes two 14-bit ADC streams (test and reference) on ``smp_clk``,
mixes them to baseband with one NCO, decimates them with third-order CIC
filters and crosses the decimated words into the core clock. There a coarse
sweep (capture, 512-point FFT, power spectrum, peak and band power) seeds the
NCO, a phase-locked loop tracks the reference tone, and measured points (test
times conjugate reference, averaged) leave on an AXI4-Stream port. Software
controls the block through an AXI4-Lite slave on ``cfg_clk``.

This note gives what is seen at the ports and registers. The number formats
and the arithmetic of each unit are in the specification (Tahr-TRK
specification, sections "Front end" to "Ratio").

It describes release 1.3, whose ``ID`` reads 0x54524B03. Releases 1.1 to
1.2.1 (0x54524B02) can drop the first word after a standby when it follows a
point's last word within a few cycles, change the sweep results during a
sweep, and leave the core and register domains in disagreement after a lone
reset that meets a command or a count update. Release 1.0 (0x54524B01) also
never passed a register reset that begins and ends inside a standby to the
core (see "Register reset during standby").

Ports
-----

Every input goes straight to a flip-flop (``m_axis_tready`` and the AXI4-Lite
ready inputs through the enable logic of the register they control) and
every output comes straight from one, except the clocks, the asynchronous
resets and ``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - 80 MHz core clock from the ASIC PLL
   * - ``cfg_clk``
     - in
     -
     - 40 MHz, ``core_clk`` divided by 2, rising edges aligned
   * - ``smp_clk``
     - in
     -
     - ADC sample clock, 5 to 60 MHz while running, asynchronous
   * - ``scan_clk``
     - in
     -
     - 20 MHz scan shift clock, used only with ``scan_mode`` = 1
   * - ``core_rst_n``
     - in
     - async
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - async
     - register domain reset, active low
   * - ``smp_rst_n``
     - in
     - async
     - sample domain reset, active low
   * - ``ctl_standby_req``
     - in
     - async
     - 1 requests standby (core clock stopped at the root gate)
   * - ``ctl_standby_ack``
     - out
     - ``core_clk``
     - 1 while the root gate suppresses ``core_clk``
   * - ``ctl_smp_valid``
     - in
     - async
     - 1 while ``smp_clk`` is valid; 0 starts a band change
   * - ``ctl_smp_ready``
     - out
     - ``smp_clk``
     - 1 once the sample domain runs after reset or a band change
   * - ``adc_test_data[13:0]``
     - in
     - ``smp_clk``
     - test channel sample, two's complement
   * - ``adc_ref_data[13:0]``
     - in
     - ``smp_clk``
     - reference channel sample, two's complement
   * - ``s_axi_*``
     - 
     - ``cfg_clk``
     - AXI4-Lite slave, 14-bit address, 32-bit data (AW, W, B, AR, R)
   * - ``m_axis_tdata[63:0]``
     - out
     - ``core_clk``
     - result beat
   * - ``m_axis_tuser[1:0]``
     - out
     - ``core_clk``
     - bit 0: first point of a measurement; bit 1: point restarted by a gap
   * - ``m_axis_tlast``
     - out
     - ``core_clk``
     - last beat of a measurement
   * - ``m_axis_tvalid``
     - out
     - ``core_clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     - sink ready
   * - ``scan_mode``
     - in
     - static
     - 1 selects scan shift mode (all domains on ``scan_clk``)
   * - ``scan_en``
     - in
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``
     - in
     - ``scan_clk``
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``scan_clk``
     - chain outputs; held at 0 in the RTL, driven by the chains after
       scan insertion

The stream port runs on the free ``core_clk`` (ahead of the root gate), so
``m_axis_*`` keep their timing in standby. ``ctl_standby_ack`` also comes from
the free clock.

Clock control
-------------

Standby
~~~~~~~

``ctl_standby_req`` is synchronized by two flip-flops on the free
``core_clk``. The third rising edge of ``core_clk`` that sees the request
high is the first edge that the root gate suppresses, and
``ctl_standby_ack`` rises on that edge. When the request falls, the clock
runs again on the third edge that sees it low, and ``ctl_standby_ack`` falls
on that edge. The gate is a latch-based clock gate, so a stop or a restart
never produces a runt pulse.

While the gate is closed:

* The stream output register completes a beat that it already holds, exactly
  once, when ``m_axis_tready`` is high. No further beat is presented until
  the clock runs again.
* The sample domain stops writing the sample FIFO at a word boundary. It
  synchronizes ``ctl_standby_req`` on ``smp_clk`` itself, so at most one word
  enters the FIFO after the core has stopped reading, and that word is read
  after the restart. Words produced during standby are discarded, and the
  first word written after standby carries the gap flag.
* Registers stay readable and writable. Commands are held as requests until
  the core runs.

Band change
~~~~~~~~~~~

``ctl_smp_valid`` falling starts a band change, in which ``smp_clk`` may stop
for up to 200 us.

1. The fall is synchronized on ``smp_clk``, which stops sample FIFO writes and
   configuration updates in the sample domain at a clock edge (when
   ``smp_clk`` still runs).
2. The front end is cleared on the 66th free ``core_clk`` edge after the
   fall (825 ns), or the 67th when the fall meets the setup window of the
   ``core_clk`` synchronizer. After a core reset with ``ctl_smp_valid`` low,
   it is cleared on the 68th edge after ``core_rst_n`` rises, or the 69th
   when that rise meets the reset synchronizer's recovery window. The clear
   is asynchronous and resets the NCO phase, mixers, CICs, trim, loop
   integrator and the FIFO write control (write enable, gap and settling
   state). The delay covers three ``smp_clk`` edges at the lowest running
   frequency (5 MHz), so no flip-flop of the FIFO write side or of the
   configuration copies sees the clear inside its setup window. ``ctl_smp_ready`` falls with the clear.
3. The FIFO write pointer, the FIFO storage, its read-pointer synchronizer,
   the configuration copies and their handshake state are not cleared, so
   every word written before the stop is read once, and the configuration
   survives the band change.
4. When ``ctl_smp_valid`` rises, the clear is released through the core and
   sample synchronizers and ``ctl_smp_ready`` rises within 16 ``smp_clk``
   edges of the first edge that sees ``ctl_smp_valid`` high.

After the release the CIC outputs are discarded until the filters have
settled (see "Settling and the gap flag"), and the first word written
carries the gap flag.

A low pulse shorter than one ``smp_clk`` period may go unseen by the sample
domain. Writes then go on, and no gap flag follows.

Resets
------

Each reset input asserts its domain's reset asynchronously and releases it
through a two-flop synchronizer on that domain's clock. The reset tree of a
domain reaches every flip-flop in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - In its own domain
     - Effect on the other domains
   * - ``core_rst_n``
     - Sequencer idle, capture, FFT, spectrum and ratio stopped, result FIFO
       emptied, stream output register emptied, standby controller reset with
       the root gate open. The sweep results and ``FFT_CYCLES`` keep the last
       completed sweep's values, also after a reset inside a sweep. The
       spectrum memory is not cleared (see "Tables").
     - Both halves of the sample FIFO are reset (the sample side discards
       words until the core half is out of reset). The core end of the seed
       handshake restarts, so the loop returns to hold mode at ``NCO_FREQ``.
       Register contents are kept, pending command requests stay pending,
       and ``STATUS`` busy bits read 0.
   * - ``cfg_rst_n``
     - Every register returns to its reset value; pending requests are
       dropped; an AXI4-Lite transaction in progress is lost
       (``s_axi_bvalid`` and ``s_axi_rvalid`` fall).
     - The core sequencer aborts a sweep or measurement in progress (a
       partial point is dropped and not written) and takes no command while
       the register domain is in reset. The sample domain keeps its
       configuration until the handshake, once both ends are out of reset,
       sends every held word again, now with reset values.
   * - ``smp_rst_n``
     - Front end cleared, configuration copies at reset values,
       ``ctl_smp_ready`` low.
     - Both halves of the sample FIFO are reset. The core sees the FIFO
       change only on its own clock edges, so every core unit takes a word
       in flight at the reset, or none does. Once both ends of each
       handshake are out of reset, the register side sends every held word
       again and the core side sends its seed and loop mode again, so the
       sample domain returns to the programmed configuration. The first word
       after the reset carries the gap flag.

In the first cycle after a reset ends (the first rising edge of the domain's
clock after the reset input rises), ports behave as follows:

* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low until the
  third rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, and
  ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A request presented in the
  first cycle is held by the master (AXI rule) and accepted once ready rises.
* ``m_axis_tvalid`` is low during ``core_rst_n`` and stays low until a result
  has been written after the reset.
* ``ctl_standby_ack`` is low during ``core_rst_n`` and for at least two
  ``core_clk`` edges after it ends.
* ``adc_*`` are ignored while the sample domain or the front end is in reset.

No port accepts a transfer while the logic behind it is in reset:
``s_axi_*ready`` are low during ``cfg_rst_n``, and the stream port presents
no beat during ``core_rst_n``.

Register reset during standby
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's clock stops in standby, but a ``cfg_rst_n`` pulse is still seen by
the core: the free ``core_clk`` takes the register domain's reset and holds it
until the core has run again. A register reset that begins and ends while
``ctl_standby_ack`` is high behaves as follows.

* During the reset and after it, up to the wake, the AXI4-Lite slave behaves
  as after any register reset, and the register domain's registers read
  their reset values. The levels and results that the stopped core holds, ``SWEEP_BUSY``,
  ``MEASURE_BUSY`` and ``SWEEP_DONE`` in ``STATUS``, the sweep results
  (``PEAK_BIN`` to ``SEED``) and ``FFT_CYCLES``, read what the core held when
  its clock stopped. A write to an RW* register is refused with SLVERR while
  ``SWEEP_BUSY`` or ``MEASURE_BUSY`` reads 1. A command written after the
  reset is held as a request.
* ``m_axis_*``, ``ctl_standby_ack``, ``ctl_smp_ready`` and the sample domain
  behave as in any standby. A beat that the stream output register holds is
  completed once, and points already in the result FIFO are sent after the
  wake. A measurement's partial point is never sent.
* On the first ``core_clk`` edge that the gate lets through after the wake,
  the core aborts the sweep or measurement that it was running, as for any
  register reset: ``SWEEP_BUSY`` and ``MEASURE_BUSY`` fall in the core on that edge, the
  partial point is dropped, and the sweep results, ``FFT_CYCLES`` and
  ``SWEEP_DONE`` read 0 from that edge on. The core takes no command on that
  edge or the next one. A command requested after the reset is taken from
  the third edge after the wake on, and runs with the register values written
  after the reset (``POINT_COUNT`` is 1 unless written again).
* A word-count event (``DROP_COUNT``, ``GAP_COUNT``) whose update was in flight
  when the core's clock stopped is counted once after the reset, in the new
  count. With the core running, the same event is lost in the reset.

If ``cfg_rst_n`` is still low at the wake, the core aborts on the first edge
after the wake and takes no command until the register domain is out of
reset, as in any register reset. Release 1.0 passed the register reset to the
core on the gated clock alone, so a reset inside a standby was never seen:
the core went on with the sweep or measurement after the wake, with the
registers at their reset values.

Registers
---------

The address space is 16 KB. Accesses are 32-bit words; the two lowest address
bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Range
     - Region
     - Access
   * - 0x0000 - 0x0FFF
     - registers
     - below; unlisted addresses read 0, writes to them are ignored, OKAY
   * - 0x1000 - 0x13FF
     - NCO table
     - 256 words, read and write (see "Tables")
   * - 0x1400 - 0x17FF
     - twiddle table
     - 256 words, read and write (see "Tables")
   * - 0x1800 - 0x1FFF
     - spectrum window
     - 512 words, read only; writes give SLVERR
   * - 0x2000 - 0x3FFF
     - unmapped
     - DECERR, reads return 0

Register writes honour ``s_axi_wstrb`` byte by byte. Range rules test the
field after the strobes are merged, and bits outside a field are ignored.
Writes to RO registers are ignored and answered OKAY. Table writes pass the
strobes to the memory's byte mask. Fields not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 18 7 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54524B03
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``NCO_RUN``: the NCO reads its table. At 0 the NCO outputs
       are 0, and the front end still writes words (zeros, or the test
       pattern). bit 1 ``LOOP_ENABLE``: the loop tracks in track mode. bit 2
       ``TEST_PATTERN``: the sample domain sends the sequence pattern in place
       of the CIC outputs.
   * - 0x008
     - ``COMMAND``
     - RW
     - 0
     - write 1 to bit 0 to request a coarse sweep, to bit 1 to request a
       measurement; writing 0 has no effect. Reads give the pending requests.
   * - 0x00C
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``SWEEP_BUSY``, bit 1 ``MEASURE_BUSY``, bit 2 ``SWEEP_DONE``
       (results of the last sweep valid, clears when the core takes a
       sweep), bit 3 ``LOCKED``, bit 4 ``SMP_READY``, bit 5 ``STANDBY``,
       bit 6 ``CONFIG_BUSY``, bits 24-16 ``RESULTS`` (0 to 256, see "Result
       stream")
   * - 0x010
     - ``DECIMATION``
     - RW
     - 16
     - bits 8-0: CIC ratio R, 16 to 256. Other values give SLVERR.
   * - 0x014
     - ``CIC_SHIFT``
     - RW
     - 12
     - bits 4-0: right shift of the CIC output
   * - 0x018
     - ``GAIN_TRIM``
     - RW
     - 0x4000
     - bits 15-0: gain trim, unsigned, 14 fractional bits (0x4000 = 1.0)
   * - 0x01C
     - ``NCO_FREQ``
     - RW*
     - 0
     - nominal NCO frequency word; f = NCO_FREQ x f(smp_clk) / 2^32
   * - 0x020
     - ``BIN_STEP``
     - RW*
     - 0x00080000
     - frequency word step of one FFT bin, 2^23 / R
   * - 0x024
     - ``LOOP_KP``
     - RW
     - 0
     - bits 15-0: proportional gain
   * - 0x028
     - ``LOOP_KI``
     - RW
     - 0
     - bits 15-0: integral gain
   * - 0x02C
     - ``SAMPLES_LOG2``
     - RW*
     - 4
     - bits 4-0: log2 of the words averaged per point, 4 to 16. Other values
       give SLVERR.
   * - 0x030
     - ``POINT_COUNT``
     - RW*
     - 1
     - bits 15-0: points per measurement, 1 to 65535. 0 gives SLVERR.
   * - 0x034
     - ``SWEEP_CONFIG``
     - RW*
     - 0x00000002
     - bits 6-0 ``BAND_HALF_WIDTH`` (B, 0 to 100; larger gives SLVERR), bit 8
       ``CHANNEL`` (0 reference, 1 test: the capture buffer that the FFT
       reads)
   * - 0x038
     - ``NOISE_RECIP``
     - RW*
     - 0x00008143
     - bits 23-0: 2^24 / (512 - (2B + 1)), rounded
   * - 0x040
     - ``PEAK_BIN``
     - RO
     - 0
     - bits 8-0: bin of the largest power (lowest bin on a tie)
   * - 0x044
     - ``PEAK_POWER``
     - RO
     - 0
     - power of the peak bin
   * - 0x048
     - ``BAND_POWER_LO``
     - RO
     - 0
     - band power Pb, bits 31-0
   * - 0x04C
     - ``BAND_POWER_HI``
     - RO
     - 0
     - band power Pb, bits 47-32
   * - 0x050
     - ``NOISE_POWER``
     - RO
     - 0
     - noise power per bin
   * - 0x054
     - ``SIGNAL_POWER_LO``
     - RO
     - 0
     - corrected band power Ps, bits 31-0 (signed)
   * - 0x058
     - ``SIGNAL_POWER_HI``
     - RO
     - 0
     - Ps bits 47-32, sign-extended to 32 bits
   * - 0x05C
     - ``SEED``
     - RO
     - 0
     - frequency word sent to the loop by the last sweep
   * - 0x060
     - ``DROP_COUNT``
     - RW
     - 0
     - words discarded by the core between frames and points (saturates);
       any write, whatever its strobes, clears it
   * - 0x064
     - ``GAP_COUNT``
     - RW
     - 0
     - words received with the gap flag (saturates); any write, whatever
       its strobes, clears it
   * - 0x068
     - ``FFT_CYCLES``
     - RO
     - 0
     - ``core_clk`` cycles of the last FFT, gate open, from its first read
       to its last write-back

``STATUS`` reads ``CONFIG_BUSY`` = 1 after a reset of the register or the
sample domain until the first transfer of the held words is acknowledged,
and ``SMP_READY`` and ``LOCKED`` follow the sample domain, which a reset of
the register domain alone does not touch.
The other ``STATUS`` bits reset to 0.

RW* registers feed the core. A write to one of them while ``SWEEP_BUSY`` or
``MEASURE_BUSY`` is set or a command request is pending is refused with
SLVERR and leaves the register unchanged. The core then reads them
unchanged for the whole sweep or measurement.

``CONTROL``, ``DECIMATION``, ``CIC_SHIFT``, ``GAIN_TRIM``, ``NCO_FREQ``,
``LOOP_KP`` and ``LOOP_KI`` are held words of the sample domain. A write
updates the register at once and marks the set for transfer; the handshake
then copies the whole set into the sample domain, and ``CONFIG_BUSY`` reads 1
until the copy is acknowledged. Writes during a transfer are sent by the next
transfer. The sample domain restarts CIC settling whenever a transfer
changes ``DECIMATION``, ``NCO_FREQ`` or ``NCO_RUN``.

Commands
~~~~~~~~

A command bit is a request level. Writing 1 sets it; it stays set until the
core acknowledges it, and then clears. Writing 1 to a request that is already
pending merges with it (one command is carried out). A request made during
standby is taken when the core runs again. The core takes one command at a
time, sweeps before measurements when both are pending. ``STATUS`` shows
``SWEEP_BUSY`` and ``MEASURE_BUSY`` from the first ``cfg_clk`` edge after
the core sets or clears them, and the write refusals and table windows
follow the same bits.

Coarse sweep:

1. The loop is set to hold mode: the NCO runs at ``NCO_FREQ`` and the loop
   integrator is cleared. The core waits until the sample domain has taken
   the mode.
2. A frame of 512 words is captured into both capture buffers. A word with
   the gap flag restarts the frame at index 0 and is stored as word 0.
3. The FFT of the ``CHANNEL`` buffer is computed; ``FFT_CYCLES`` records its
   length.
4. The power of every bin is written to the spectrum memory, and the peak bin
   and the total power are found.
5. The band power Pb is summed over bins peak - B to peak + B (modulo 512),
   and the noise per bin and Ps are computed.
6. The seed ``SEED = NCO_FREQ + b x BIN_STEP`` (modulo 2^32) is sent to the
   loop with track mode, where b is ``PEAK_BIN`` read as a signed bin (bins
   256 to 511 are -256 to -1). The loop starts from the seed with its
   integrator cleared. Once the sample domain has taken the seed,
   ``SWEEP_DONE`` sets and ``SWEEP_BUSY`` clears, so ``SWEEP_BUSY`` stays 1
   while ``smp_clk`` is stopped at that point.

Measurement: ``POINT_COUNT`` points are measured one after another. A point
starts on the next word after a result FIFO entry is free, takes
2^``SAMPLES_LOG2`` words, and writes one result. While an entry is free for
it, the next point starts on the word that follows the last word of the point
before, even when that word comes in the next cycle, as the first word after
a standby can. A word with the gap flag
restarts the point, which counts that word as its first. Words that arrive
while no frame or point is open are discarded and counted in
``DROP_COUNT``.

Tables
~~~~~~

The NCO table entry k (k = 0 to 255) holds the sine in bits 15-0 and the
cosine in bits 31-16 of the angle (k + 0.5) x pi / 512, as signed 16-bit
numbers. The twiddle table entry k holds cos(2 pi k / 512) in bits 31-16 and
-sin(2 pi k / 512) in bits 15-0, signed with 15 fractional bits. Software
loads both tables after reset; their memories are not initialized.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Window
     - Outcome of an access
   * - NCO table
     - Accepted (read or write, OKAY) only while ``CONTROL.NCO_RUN`` = 0 and
       ``CONFIG_BUSY`` = 0, when the NCO does not read the table. Otherwise
       SLVERR, nothing written, reads return 0.
   * - Twiddle table
     - Accepted only while ``SWEEP_BUSY`` = 0 and no sweep request is
       pending, when the FFT does not read the table. Otherwise SLVERR.
   * - Spectrum
     - Reads accepted while ``SWEEP_BUSY`` = 0 return the power of bin
       (offset - 0x1800) / 4 as the last power pass wrote it. A power pass
       writes bins 0 to 511 in order, so after a sweep aborted in that pass
       the bins above the last one written keep what the memory held before.
       Otherwise SLVERR, reads return 0. Writes always give SLVERR.

AXI4-Lite slave
---------------

The slave carries out one transaction at a time. It accepts the address and
data of a write in either order or together, and answers on B once both have
arrived. When a complete write and a read address are both waiting at the
same edge, the write is carried out first, so the read returns the written
value. Otherwise requests are carried out in the order in which they become
complete, a read once its address is in and a write once its address and
data are both in, so a read that completes first returns the old value.
Ready signals come from flip-flops, so each accepted beat costs at least one
cycle with ready low. Responses are OKAY (0), SLVERR (2) or DECERR (3), as
given above.

Result stream
-------------

Each measured point gives two beats:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Beat
     - ``m_axis_tdata``
     - ``m_axis_tuser``, ``m_axis_tlast``
   * - 0
     - real part of the averaged product, signed, 16 fractional bits,
       sign-extended from 48 bits
     - tuser as below, tlast 0
   * - 1
     - imaginary part, same format
     - tuser as below, tlast 1 on the last point of a measurement

The averaged product of a point of N = 2^``SAMPLES_LOG2`` words is
(sum of T x conj(R)) x 2^(16 - log2 N), where T and R are the test and
reference words as complex integers (I + jQ); the value is exact.
``m_axis_tuser[0]`` is 1 on both beats of the first point of a measurement and
``m_axis_tuser[1]`` is 1 on both beats of a point that holds a word with the
gap flag (a point restarted by a gap, or one that started on the first word
after a gap). ``RESULTS`` counts the points written and not yet sent. A point
leaves the count when its second beat is taken, and the block holds at most
256 points, the one in the output register included. A stalled sink only
delays the start of further points; the sample crossing never stops.

Settling and the gap flag
-------------------------

Every decimated word crossing into the core carries a gap flag. After any
event that clears the CICs or changes their input (sample or band-change
reset, or a configuration transfer that changes ``DECIMATION``,
``NCO_FREQ`` or ``NCO_RUN``, or a seed or loop mode transfer), the sample
domain discards the next three CIC outputs. The fourth output is the first
whose whole impulse response (3R - 2 input samples) lies after the event,
even when the event falls late in a decimation period or the mixer pipeline
feeds a few cleared samples. The first word written after a gap (settling,
standby, reset, band change or a full FIFO) carries the flag.

With ``TEST_PATTERN`` = 1 the sample domain replaces the data of each settled
word by a 30-bit sequence number s, which counts every settled CIC output
(written or discarded), and s is 0 on the first settled output after a
front-end clear. The word holds test I = s bits 14-0, test Q = s bits 29-15
(both as non-negative numbers), reference I = 1 and reference Q = 0. The averaged product of a point then equals the mean of its
sequence numbers' halves, so a word lost or repeated at the crossing shows at
the stream port.
