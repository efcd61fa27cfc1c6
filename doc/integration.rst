Tahr-TRK integration notes
==========================

Tahr-TRK is delivered as one hard block, ``tahr_trk``, in sky130hd. The die is
2,835.66 x 2,030.08 um and holds the nine SRAM macros. Signals use met1 to
met4, and the supply straps are on met5, so no ASIC route may cross the
block. The ports and registers are given in the Tahr-TRK interface, and the
clocks, resets and timing targets in the Tahr-TRK specification. These notes
give what the ASIC needs to place, time and feed the block.

This note describes release 1.3.1 (``ID`` 0x54524B03), run ``route-83`` of
commit 4c1274d (DEF sha256 72bd214137c0). It keeps the RTL of release 1.3,
and its clock trees are built again so that every tree ends within the
3.5 ns insertion limit at ss. Against release 1.2.1 (``route-59``,
0x54524B02) the RTL of release 1.3 queues the next point of a measurement
and arms it on the edge that takes the last word, loads the sweep results
and ``FFT_CYCLES`` together from working registers at the end of a sweep,
takes every level between the core and cfg domains by one flop of the
receiving domain with the core working from settings copied with the
command, and reads the sample FIFO through a word register and valid flop
that ``smp_rst_n`` does not clear. The outline, pin positions, pin order and
memory places are those of releases 1.0 to 1.3, so the block drops into the
same place on the ASIC. It gates the clock of every memory port and of 55%
of the flops.

The figures below are from the routed layout of run ``route-83`` and its
whole sign-off, which ended in SIGNOFF PASS with every project check passed,
the clock check included. That sign-off ran with ``--record``. The tables of
clocks, resets, port slack, scan chains and IR drop are printed by

::

    python3 scripts/integration_figures.py build/tahr_trk build/tahr_trk/signoff --run route-83

from the build folder of the layout and the sign-off's output folder. The
script refuses a sign-off that judged another DEF than the build folder
holds. For the reset ports it runs one timing session of the router per mode
and corner on the routed DEF with the sign-off's SPEF, and it stops if any
reset path differs from the sign-off's own slack by more than 20 ps. The pin
positions are in the Tahr-TRK pin order, which ``scripts/pin_table.py``
generates from a routed DEF. It is now generated from ``route-83``, and it
differs from the table of ``route-65`` only in the run name and DEF hash of
its header, so the pin order is still that of release 1.1 line for line.

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/tahr_trk/handoff/``,
and ``make views-check`` checks the abstract against the routed layout. The
same ``make signoff`` run built and checked them. The figures here are read
from the build folder and the sign-off, not from the views.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - merged layout with the cells and the SRAM macros
   * - LEF
     - abstract with the outline, the signal pins, the ``vccd1`` and
       ``vssd1`` strap pins on met5, and obstructions on met1 to met4
   * - Liberty
     - timing model at the pins, one at ss (1.60 V, 100 C) and one at ff
       (1.95 V, -40 C), each written in a session of its own, because a
       session that holds both corners gives the fast model the slow delays
   * - Netlist
     - routed Verilog, once with and once without the supply pins
   * - SPEF
     - parasitics at maximum and at minimum RC
   * - SDC
     - stand-alone constraints for ``func`` and for ``shift``

Paths into or out of a memory are estimates in the Liberty models, because
the memories have typical timing views only (see "Memories").

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Pin
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 80 MHz
     - ASIC PLL. It must keep running while ``core_rst_n`` is high, in
       standby too, because the root gate is inside the block and the stream
       port runs on the free clock.
   * - ``cfg_clk``
     - 40 MHz
     - ``core_clk`` divided by 2 in the same PLL, rising edges aligned at our
       pins within 50 ps, because paths between the two are timed as
       synchronous. A larger offset must be given to us as uncertainty
       between the clocks.
   * - ``smp_clk``
     - 5 to 60 MHz
     - ADC sample synthesizer, asynchronous to the others. It may stop for
       up to 200 us at a band change.
   * - ``scan_clk``
     - 20 MHz
     - tester, shift mode only

The AXI4-Lite master must run on ``cfg_clk`` and the AXI4-Stream sink on the
ungated ``core_clk``. Our port budgets count from the mean clock arrival at
our port registers, so the ASIC should delay the clocks of the neighbouring
blocks by the sign-off mean given below.

Insertion delay and skew of run ``route-83``. Mean, latest and skew come from
the flow's clock check on the flow's own extraction, with each register's
arrival taken midway between early and late. The sign-off mean is the mean
arrival that the port budgets count from, on the sign-off's extraction. The
limits are 3.5 ns insertion at ss and 0.6 ns skew.

=====  ========  ============  =========  =========  ===========  =========  ==========  ==================
Mode   Clock     Corner        Registers  Mean (ns)  Latest (ns)  Skew (ns)  Flow check  Sign-off mean (ns)
=====  ========  ============  =========  =========  ===========  =========  ==========  ==================
func   cfg_clk   ss_100C_1v60  532        3.228      3.327        0.204      met         3.326
func   cfg_clk   ff_n40C_1v95  532        1.221      1.252        0.082      met         1.275
func   core_clk  ss_100C_1v60  2508       3.309      3.410        0.282      met         3.356
func   core_clk  ff_n40C_1v95  2508       1.224      1.283        0.141      met         1.256
func   smp_clk   ss_100C_1v60  3093       2.883      2.984        0.356      met         2.934
func   smp_clk   ff_n40C_1v95  3093       1.083      1.133        0.126      met         1.118
shift  scan_clk  ss_100C_1v60  6133       3.283      3.414        0.435      met         3.322
shift  scan_clk  ff_n40C_1v95  6133       1.227      1.295        0.190      met         1.251
=====  ========  ============  =========  =========  ===========  =========  ==========  ==================

Every tree ends within the 3.5 ns insertion limit at ss and ff and within
the 0.6 ns skew limit, and keeps its port registers within 0.3 ns of its
mean at both corners. The latest registers at ss are those of ``scan_clk``
in shift mode, at 3.414 ns, and of ``core_clk``, at 3.410 ns, so 0.09 ns is
left to the limit. In release 1.3 (``route-65``) ``cfg_clk``, ``core_clk``
and ``scan_clk`` ended at 3.528, 3.688 and 3.748 ns, over the limit. The
ASIC should balance its neighbours against the sign-off means above, which
are the arrivals that every port budget and port slack below assumes.

The path from ``scan_clk`` to the ``core_clk`` mux passes an inverter
beside the port and a strong inverter beside the functional feed's last cell.
The ``cfg_clk`` mux takes a strong inverter beside the port, with delay cells
ahead of the mux, and the ``smp_clk`` mux a strong buffer beside the core
feed's inverter. All of them lie ahead of the clock mux and the functional
tree. The 158 clock gates (140 register gates and 18 memory port gates)
stand inside the trees, at the level of the leaf cells. The memories' clock
pins are not counted as registers. Their load on the trees comes from the
memories' typical views at both corners.

Resets
------

Each reset pin is active low, asserts its nets asynchronously and is
released by a two-flop ``trk_reset_sync`` on each net's clock. In shift mode
every synchronizer is bypassed, so each net follows its pin, and
``band_clear`` is blocked. Any reset may be asserted alone, at any time.
The map below follows the RTL (``trk_clock_reset`` and its users). Every
synchronizer sits inside ``u_clock_reset``.

.. list-table::
   :header-rows: 1
   :widths: 15 17 15 14 39

   * - Net
     - Synchronizer
     - Raw source
     - Released on
     - Clears
   * - ``core_rst_sync_n``
     - ``u_core_reset``
     - ``core_rst_n``
     - ``core_clk_gated``
     - Sequencer with its settings copies and the flops that take the
       register domain's levels, capture, FFT, spectrum, ratio with its point
       queue, result FIFO pointers and count, stream prefetch register, the
       valid flop of the sample FIFO's word to the core, core ends of the
       command, seed and counter handshakes. Keeps the sweep results,
       ``FFT_CYCLES`` and ``SWEEP_DONE``, which are cleared with the cfg
       domain, their working registers, the FIFO's word register and every
       memory.
   * - ``core_free_rst_n``
     - ``u_core_free_reset``
     - ``core_rst_n``
     - ``core_clk_free``
     - Standby controller (gate open, ``ctl_standby_ack`` low), stream
       output register, ``band_clear`` and its counter, the
       ``ctl_standby_req`` and ``ctl_smp_valid`` synchronizers.
   * - ``cfg_rst_sync_n``
     - ``u_cfg_reset``
     - ``cfg_rst_n``
     - ``cfg_clk_root``
     - AXI4-Lite slave, registers, command requests, ``DROP_COUNT`` and
       ``GAP_COUNT``, the flops that take the core's acknowledge, busy and
       count-request levels, cfg end of the configuration handshake (transfer
       pending set to 1). Keeps the NCO table and the twiddle memory.
   * - ``smp_rst_sync_n``
     - ``u_smp_reset``
     - ``smp_rst_n``
     - ``smp_clk_root``
     - Configuration copies, loop mode and seed copies, ``smp_valid_sync``,
       ``smp_standby``.
   * - ``smp_fe_rst_n``
     - ``u_smp_fe_reset``
     - ``smp_rst_n`` and not ``band_clear``
     - ``smp_clk_root``
     - ADC registers, NCO, mixers, CICs and trim, loop, lock detector, FIFO
       write control, ``ctl_smp_ready``. Keeps the FIFO pointers and
       storage and the configuration copies, so a band change loses no
       word and no setting.
   * - ``fifo_wr_rst_n``
     - ``u_fifo_write_reset``
     - ``smp_rst_n`` and ``core_rst_n``
     - ``smp_clk_root``
     - FIFO write pointer, storage valid state, read-pointer and
       ``core_alive`` synchronizers, smp end of the seed handshake.
   * - ``fifo_rd_rst_n``
     - ``u_fifo_read_reset``
     - ``smp_rst_n`` and ``core_rst_n``
     - ``core_clk_gated``
     - FIFO read pointer, write-pointer synchronizer, read valid flag. The
       word register and valid flop that the core reads are on
       ``core_rst_sync_n`` and no reset.
   * - ``cfg_handshake_rst_n``
     - ``u_cfg_handshake_reset``
     - ``smp_rst_n`` and ``cfg_rst_n``
     - ``smp_clk_root``
     - smp end of the configuration handshake (request synchronizer,
       acknowledge and loaded flag), so that no request cut short by either
       reset is answered after it.
   * - ``registers_running`` (the core's view of ``cfg_rst_n``, not a reset
       net)
     - ``u_cfg_running_sync`` and the flop ``register_reset_held``
     - the register domain's ``running`` flop, cleared by
       ``cfg_rst_sync_n``
     - ``core_clk_free``, held low until the gated core has sampled it
     - Nothing is reset by it. While it is low the sequencer aborts, clears
       the sweep results, ``FFT_CYCLES`` and ``SWEEP_DONE``, and takes no
       command, also after a register reset that began and ended inside a
       standby (release 1.1; release 1.0 took it on ``core_clk_gated`` and
       missed such a reset).
   * - ``band_clear``
     - none (a flop on ``core_clk_free``)
     - ``ctl_smp_valid``, synchronized on ``core_clk_free``, low for 64
       cycles
     - via ``u_smp_fe_reset``
     - Asserts ``smp_fe_rst_n`` only. It falls within three ``core_clk``
       cycles of ``ctl_smp_valid`` rising.

The table below counts rising edges of the domain's clock after the reset
pin rises, with edge 1 the first. Each count is one edge later when the
release lands in the recovery window of the synchronizer's first flop. The
counts are read from the RTL and are not measured by a testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Port
     - Reset
     - Tahr-TRK interface, "Resets"
     - RTL
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - ``cfg_rst_n``
     - low until the third ``cfg_clk`` edge
     - ``cfg_rst_sync_n`` rises on edge 2 and the ready flops on edge 3,
       so the first address or data beat is taken on edge 4.
   * - ``m_axis_tvalid``
     - ``core_rst_n``
     - low until a result has been written after the reset
     - No fixed edge. The first beat follows the first measured point.
   * - ``ctl_standby_ack``
     - ``core_rst_n``
     - low for at least two ``core_clk`` edges
     - With ``ctl_standby_req`` high, it rises on edge 5 at the earliest
       (release on edge 2, request synchronizer on edges 3 and 4).
   * - ``SWEEP_BUSY``, ``MEASURE_BUSY``, sweep results
     - ``cfg_rst_n`` inside a standby
     - abort on the first ``core_clk`` edge that the gate lets through
       after the wake ("Register reset during standby")
     - ``registers_running`` is held low through the wake, so the sequencer
       aborts on that edge and takes a command from the third edge on.
   * - ``adc_*``, ``ctl_smp_ready``
     - ``smp_rst_n``
     - ADC data ignored while the front end is in reset
     - ``smp_fe_rst_n`` rises on edge 2. The ADC registers take their first
       sample and ``ctl_smp_ready`` rises on edge 3. The first word written
       carries the gap flag, after three CIC outputs of settling.

Recovery and removal of the reset ports in run ``route-83``, from the
timing sessions described above (ns). The sessions agreed with the sign-off
on every common path to within 9.4 ps. In func mode a port reaches only its
synchronizers' own flops. Those paths are bounded by a 12.5 ns max delay with
no hold check, so removal is not timed there. Shift mode has no synchronizer,
and the three counts overlap on the flops behind the AND gates.

=====  ==========  =============  ============  ===========  ===========  ==========  ==========
Mode   Port        Recovery pins  Removal pins  Recovery ss  Recovery ff  Removal ss  Removal ff
=====  ==========  =============  ============  ===========  ===========  ==========  ==========
func   core_rst_n  8              0             8.778        11.098       not timed   not timed
func   cfg_rst_n   4              0             9.922        11.534       not timed   not timed
func   smp_rst_n   10             0             8.889        11.182       not timed   not timed
shift  core_rst_n  1659           1659          17.274       24.397       0.577       0.234
shift  cfg_rst_n   538            538           18.977       25.103       1.293       0.473
shift  smp_rst_n   3113           3113          15.266       23.787       1.515       0.525
=====  ==========  =============  ============  ===========  ===========  ==========  ==========

Recovery and removal of the internal nets in func mode, run ``route-83``,
taken from the sign-off's own timing tables (ns). The sign-off's summary
gives only the worst recovery and removal of the whole block, so each row
groups the pins behind one synchronizer's second flop. ``band_clear`` reaches
the two flops of ``u_smp_fe_reset`` across clocks, through the 12.5 ns bound.

===================================  =============  ============  ===========  ===========  ==========  ==========
Source                               Recovery pins  Removal pins  Recovery ss  Recovery ff  Removal ss  Removal ff
===================================  =============  ============  ===========  ===========  ==========  ==========
u_clock_reset/band_clear             2              0             8.898        11.252       not timed   not timed
u_clock_reset/u_cfg_handshake_reset  4              4             10.410       14.124       4.584       1.606
u_clock_reset/u_cfg_reset            530            530           14.473       20.784       2.743       0.942
u_clock_reset/u_core_free_reset      100            100           1.639        8.444        0.610       0.182
u_clock_reset/u_core_reset           991            991           3.548        9.029        1.129       0.372
u_clock_reset/u_fifo_read_reset      18             18            6.975        10.316       3.281       1.113
u_clock_reset/u_fifo_write_reset     542            542           10.533       14.132       1.803       0.622
u_clock_reset/u_smp_fe_reset         2403           2403          5.269        12.291       2.242       0.754
u_clock_reset/u_smp_reset            136            136           12.321       14.798       0.730       0.270
===================================  =============  ============  ===========  ===========  ==========  ==========

Port budgets
------------

Each budget is the external delay that the sign-off configuration allows at
a port, counted from the sign-off mean arrival of the port's clock. The
minimum external delay is 0 everywhere. The slack is the worst of run
``route-83``, setup at ss and hold at ff, in ns. ``*`` in shift mode is every
port, on ``scan_clk``. An input's slack is taken
over the register paths whose worst path starts at that port. Every port
path starts or ends at a flop beside the port (Tahr-TRK interface, section
"Ports"), so none of these figures rests on a memory's timing view.

=============  =====  ===  =======================  ==============  =============
Ports          Mode   Dir  External min / max (ns)  Worst setup ss  Worst hold ff
=============  =====  ===  =======================  ==============  =============
adc_*          func   in   0 / 7.5                  5.803           0.275
s_axi_*        func   in   0 / 11                   9.143           0.147
s_axi_*        func   out  0 / 10                   11.654          0.423
m_axis_tready  func   in   0 / 6.8                  1.755           0.212
m_axis_*       func   out  0 / 6.25                 3.969           0.379
*              shift  in   0 / 20                   17.129          0.162
*              shift  out  0 / 20                   25.374          0.359
=============  =====  ===  =======================  ==============  =============

In func mode the reset pins, ``ctl_standby_req`` and ``ctl_smp_valid`` meet a
synchronizer first, and ``ctl_standby_ack`` and ``ctl_smp_ready`` are levels
that the ASIC synchronizes. These ports have no budget. Every path from or to
them is bounded by 12.5 ns with clock latency ignored and has no hold check.
Every port has a ``sky130_fd_sc_hd__buf_2`` driver and a 20 fF load in the
constraints.

Memories
--------

The block holds nine of the kit's SRAM macros, four
``sky130_sram_1kbyte_1rw1r_32x256_8`` and five
``sky130_sram_2kbyte_1rw1r_32x512_8``. A macro takes its address on the
rising edge of its port clock and drives its read data after the falling
edge, so every read has half a ``core_clk`` period, 6.25 ns at 80 MHz, from
the falling edge to the register that takes the data. The kit has only
typical views of both macros (tt, 1.8 V, 25 C), which give 0.34 to 0.53 ns
from the falling edge to read data, and the sign-off times every memory path
with them at every corner.

Worst setup slack at ss of run ``route-83``, from ``make memory-slack`` on the
sign-off's database and SPEF with propagated clocks and the typical memory
views, in ns:

==================  ==============  ===============
Memory              From read data  Into the inputs
==================  ==============  ===============
``u_capture_ref``   3.935           8.704
``u_capture_test``  4.236           9.732
``u_fft_bank0``     3.987           9.091
``u_fft_bank1``     4.569           9.981
``u_nco_table``     8.385           19.557
``u_result_hi``     3.810           9.223
``u_result_lo``     3.664           9.711
``u_spectrum``      8.937           21.906
``u_twiddle``       8.692           18.868
==================  ==============  ===============

The memory's slow-corner delay is a known risk. The kit has no slow-corner
view of either macro. It has seven views of an older OpenRAM macro of the same
32 x 256 organization, ``sram_1rw1r_32_256_8_sky130``, and the table gives
their delay from the falling clock edge to read data, under the corner that
each file's name carries. The figures are read from the ``cell_rise`` and
``cell_fall`` tables of ``dout0`` and ``dout1`` in each view's Liberty file (3 x 3
tables over clock transition and output load), and the header columns from
each file's ``operating_conditions``.

===========  =======  ===========  ===============  ==================  ============
View         Process  Voltage (V)  Temperature (C)  Clock to data (ns)  Factor on tt
===========  =======  ===========  ===============  ==================  ============
tt           1.0      1.8          25               0.449 to 0.595      1
ss           1.0      1.8          25               0.494 to 0.654      1.10
ff           1.0      1.8          25               0.404 to 0.535      0.90
tt at 1.7 V  1.0      1.7          25               0.476 to 0.630      1.06
tt at 1.9 V  1.0      1.9          25               0.426 to 0.563      0.95
tt at 0 C    1.0      1.8          0                0.343 to 0.455      0.765
tt at 100 C  1.0      1.8          100              5.919 to 7.834      13.2
===========  =======  ===========  ===============  ==================  ============

What the views show:

* Every delay of a view is the typical view's delay times one factor (the
  last column), to within the rounding of the files. The output transitions
  and the minimum period scale with it, and the setup, hold, pin
  capacitance and leakage are the same in all seven files.
* The ss and ff views declare the typical conditions in their headers
  (process 1.0, 1.8 V, 25 C). They are named for a corner but describe none.
* The 100 C view stands alone. Its factor of 13.2 sits beside 0.765 at 0 C,
  and its leakage equals that at 0 C. In the kit's standard-cell Liberty,
  the step from 25 C to 100 C at tt and 1.8 V changes the delay of
  ``buf_2``, ``inv_2``, ``dfxtp_1`` and ``fa_1`` by less than 10% (at 0.1 ns
  input transition and 10 fF), and the step to ss at 1.60 V and 100 C
  multiplies it by 1.3 to 2.0.

What they do not show:

* None is at the block's sign-off corners (ss at 1.60 V and 100 C, ff at
  1.95 V and -40 C), and none is of the two macros that the block uses.
* The scaled ss view would put the read at 0.49 to 0.65 ns, well inside the
  margin, and the 100 C view at 5.9 to 7.8 ns, which does not fit the half
  cycle. Neither is a characterisation of the read at ss, so neither figure
  decides the risk. A read that slowed like the kit's logic cells would
  still close, but an SRAM's read is set by its bit lines and sense
  amplifiers, which the logic cells do not model.
* The setup and hold of the inputs are the same in every view, so the views
  say nothing about the input paths at other corners. Those paths have
  8.70 ns of slack or more with the typical view.

The worst read path (``u_result_lo`` into the stream's prefetch register)
has 3.66 ns of slack with a read delay of 0.44 ns, so it meets timing only
while the read delay at ss stays below about 4.1 ns. Taken at face value, the
100 C figure of 5.9 to 7.8 ns would leave it 1.8 to 3.7 ns short, and every
FFT bank, capture and result memory would fail with it, while the NCO table,
the twiddle memory and the spectrum memory would keep about 1 ns.

The ASIC team should ask for Liberty views of both macros at the block's
sign-off corners (ss at 1.60 V and 100 C, ff at 1.95 V and -40 C), with the
delay from the falling clock edge to read data, setup and hold at every
input pin, the clock's minimum pulse widths and the power. A read delay at
ss above about 4.1 ns does not close at 80 MHz, and the read would then need
a full cycle, which is a design change.

Standby and band change
-----------------------

Standby is a level. The ASIC raises ``ctl_standby_req``, and the third
``core_clk`` edge that sees it high is the first one that the root gate
stops, with ``ctl_standby_ack`` rising on that edge. When the request falls,
the clock runs again on the third edge that sees it low and
``ctl_standby_ack`` falls. The sign-off's bench measured 3 edges on the RTL,
and ``make workload-netlist`` 3 edges on the routed netlist of ``route-83``
(``core_stop_cycles``, bound 4). During standby the stream port completes a
beat it already holds, the registers stay readable and writable, and commands
wait as requests.

A standby may also end a point. The next point of a measurement is armed on
the edge that takes the last word of the current one, so the first word after
the wake is taken even when it follows within a few cycles. The bench's
standby run raises the request 48 times, 2 to 49 ``core_clk`` cycles before
the last beat of a point, and in the sign-off of ``route-83`` it counted
``DROP_COUNT`` 0, with the first point after every wake flagged in
``tuser[1]``. Releases 1.1 to 1.2.1 could drop that word.

For a band change the ASIC lowers ``ctl_smp_valid`` while ``smp_clk`` is
still within its range, or after it has stopped cleanly, and may then stop
``smp_clk`` for up to 200 us. The front end is then cleared on the
``core_clk`` edge given in the Tahr-TRK interface, section "Band change",
and ``ctl_smp_ready`` falls. The FIFO and the configuration are kept.
The ASIC raises ``ctl_smp_valid`` only once ``smp_clk`` runs within its
range again. ``ctl_smp_ready`` then rises within 16 ``smp_clk`` edges of the
first edge that sees ``ctl_smp_valid`` high, and the same runs measured 5
(``smp_restart_cycles``). If ``ctl_smp_valid`` returns before the
clear, the front end is not cleared and writes resume, with the gap flag if
the sample domain has seen the low level.

The clear counts free ``core_clk`` edges, and at 80 MHz it covers three
``smp_clk`` edges at 5 MHz, so the sample side has stopped its FIFO
writes and configuration updates before the clear reaches its flops. The
block is therefore specified for an 80 MHz ``core_clk``, and a faster core
clock shortens the clear. At 100 MHz, with ``smp_clk`` at 5 MHz and
``ctl_smp_valid`` falling a quarter period after an edge, the clear would
come 650 to 660 ns after the fall, after three ``smp_clk`` edges instead of
four, which the testbench's band test refuses.

Scan
----

The eight chains of run ``route-83`` (6,133 flops) each stay within one clock
domain, so they need no lockup latch. The chain ports are on the south edge
below their domain.

=====  ========  =====  ==========================================  ====================================================
Chain  Domain    Flops  First flop (scan_in)                        Last flop (scan_out)
=====  ========  =====  ==========================================  ====================================================
0      smp_clk   1031   u_cic_ref_q/integrator1_high[20]$_DFF_PP0_  u_loop/total_low[16]$_DFF_PP0_
1      smp_clk   1031   u_cic_ref_q/integrator3_high[18]$_DFF_PP0_  u_loop/gain_total[16]$_DFF_PP0_
2      smp_clk   1031   u_cic_ref_q/integrator1_high[9]$_DFF_PP0_   u_clock_reset/u_smp_reset/release_stage2$_DFF_PN0_
3      core_clk  627    u_capture/ref_din0[23]$_DFFE_PP_            u_config_sync/send_seed[5]$_DFFE_PP0P_
4      core_clk  627    u_capture_ref/port0_selected$_DFF_PP0_      u_fft/fft_cycles[11]$_SDFFE_PP0P_
5      core_clk  627    u_ratio/high_addend[12]$_DFFE_PP0P_         u_sequencer/points_left[7]$_DFFE_PP0P_
6      core_clk  627    u_ratio/g_row[1].row_half[19]$_DFFE_PP0P_   u_clock_reset/u_cfg_running_sync/sync_stage2$_DFF_P_
7      cfg_clk   532    u_registers/write_data[0]$_DFFE_PP0P_       u_clock_reset/u_cfg_reset/release_stage2$_DFF_PN0_
=====  ========  =====  ==========================================  ====================================================

Every chain shifted a flush pattern end to end on the routed netlist in
``make scan-flush-routed``, within the same ``make signoff``.

The shift mode is the only signed-off test mode, and capture at speed is not
signed off. Its constraints set ``scan_mode`` and ``scan_en`` to 1 and hold
``core_clk``, ``cfg_clk`` and ``smp_clk`` at 0, so ``scan_clk`` (50 ns,
1.5 ns setup uncertainty) clocks every flop. The tester drives every input
(the three resets included) 20 ns after the ``scan_clk`` edge and strobes
every output 20 ns before the next one. The resets reach every flop directly
in this mode and must be held high while the chains shift.

Pins
----

The position and layer of every pin are in the Tahr-TRK pin order. In short:

* West edge, met3: ``adc_test_data`` and ``adc_ref_data``, centred on the
  front end (780.3 to 1,050.3 um).
* North edge, met2: ``smp_clk`` at the west end, ``core_clk``,
  ``scan_clk``, the resets and the clock-control pins over column 2 (1,482.8
  to 1,562.9 um), and ``cfg_clk`` at the east end.
* East edge, met3: ``m_axis_*`` in the lower half (384.5 to 928.5 um) and
  ``s_axi_*`` in the upper half (1,085.6 to 1,957.4 um).
* South edge, met2: ``scan_in`` and ``scan_out`` of chains 0 to 2 at the
  west, 3 and 4 below channel A, 5 and 6 below channel B and 7 at the east,
  with ``scan_mode`` and ``scan_en`` in the centre.

Supply
------

``vccd1`` and ``vssd1`` are the ends of the met5 straps (3.2 um wide, each
net every 54.4 um, 37 straps per net) on the west and east edges. In the DEF
each supply pin also holds the whole strap. The ASIC must feed both edges,
because a strap fed from one end only drops four times as much.

Static IR drop of run ``route-83`` at sign-off, with ideal supplies at the 74
strap ends of each net. This is an estimate, because the memories' power is
only what their Liberty and the 3 mW budget per memory state.

=====  =====  =========  ========  =========  =====================================
Net    Check  Drop (mV)  Drop (%)  Limit (%)  Worst point (um)
=====  =====  =========  ========  =========  =====================================
vccd1  PASS   2.63       0.14594   3          u_fft_bank1/u_macro (1523.32, 936.02)
vssd1  PASS   2.58       0.14344   3          u_fft_bank1/u_macro (1523.32, 936.02)
=====  =====  =========  ========  =========  =====================================

The power of the same run is 51.88 mW at tt on the bench's workload run, of
which the memories draw 28.80 mW, 27 mW of it the fixed 3 mW a macro. The
activity comes from a simulation without cell delays, so glitch power is left
out. The 3% limit counts from our supply pins, and the drop of the ASIC grid
up to them must come out of the chip's own share.

Fixes after tape-out
--------------------

The block has no spare cells, because every cell serves the function. A fix
after the masks are made is therefore an all-layer ECO on the routed
database, as the fix of release 1.1 was. Its run ``eco1`` on ``route-29``
added 49 cells where only fill and decap cells had stood, removed 5 and
moved none, so it changed the base layers as well as the metal. Only a
change that needs no new cell could be made in metal alone. The rows of
``route-83`` are 48.44% used, so there is room for new cells in place of
fill.

A new ECO reuses the scripts of release 1.1. They are kept in ``eco/``,
outside ``make`` and CI, and run only at commit 28ba1df, whose Makefile holds
their targets:

* ``eco/eco1_procs.tcl``, the procedures that find, add, remove and connect
  cells and place a new cell at the nearest row position where only fill
  lies;
* ``eco/eco1_edit.tcl``, the edit itself, and ``eco/eco1_repair.tcl``, the
  slew repair of the ECO's own nets in rounds, with every other cell locked;
* the make targets ``eco1-source`` (the RTL and bench patches of ``eco/``
  applied to a copy), ``eco1``, ``eco1-gds`` and the ECO's sign-off run;
* ``signoff/tahr_trk_eco1.toml`` (kept as ``eco/tahr_trk_eco1.toml``), the
  ECO's own sign-off configuration with the same limits and a ``[frozen]``
  table that holds ports, pins, pin order, outline and placement to the base
  layout.

The record of that ECO is ``runs/eco1.rst``. The main flow's own stages on
the routed database (the routed repair, the antenna rounds and the slew ECO
in ``flow/lib``) serve the same kind of fix and take the same
incremental-routing steps.

``ID`` is a constant of the RTL (``BLOCK_ID``, 0x54524B03, in the register
unit), so a respin that must read a different value changes the RTL and
every layer. Release 1.1 changed it by nine gates ahead of
``s_axi_rdata[1:0]`` in its ECO.

What the block does not check
-----------------------------

* Density. The block is not density-checked, because the density window
  spans the filled chip. Fill and density are checked at chip level.
* The inside of the memories. DRC and LVS treat the kit's SRAM macros as
  black boxes.
* Memory timing at ss and ff. The memories have typical views only, so every
  slack on a path into or out of a memory is an estimate (see "Memories"),
  and so are the power and IR figures above.
* Runt pulses and metastability. The simulations model neither, so the
  requirements on ``smp_clk`` below are not covered by a run.
* Capture at speed, which is not a signed-off mode.
* Short reset pulses. The testbench holds each reset low for at least two
  cycles of its domain's clock, and shorter pulses are not simulated.
* A reset between the flops that take a level of the other domain. The
  crossing check (``make crossing-check``) shows by structure that every
  such level enters through one flop, and no simulation lets a reset land
  there. The check also skips flops without a reset, among them the sweep
  results, ``SWEEP_DONE`` and the strobe that loads them. The bench's
  ``sweep_results`` test (in the core_reset run) covers their function, and
  their crossings rest on the specification's reasoning.

What the ASIC provides
----------------------

* ``core_clk`` and ``cfg_clk`` from one PLL with the relation above, and the
  neighbours' clocks balanced to our sign-off mean arrival.
* ``smp_clk`` from 5 to 60 MHz while ``ctl_smp_valid`` is high, with high and
  low phases of at least 8.33 ns. It must stop and restart without runt
  pulses, because the FIFO write pointer and the configuration copies stay
  clocked through a band change. ``ctl_smp_valid`` falls before the clock
  leaves this range and rises after it is back.
* ADC data within the 7.5 ns input budget on ``smp_clk``.
* At power-up, all three resets low until ``core_clk`` and ``cfg_clk`` run,
  and ``ctl_smp_valid`` low until ``smp_clk`` runs. The order of release is
  free.
* ``scan_mode`` tied low in functional operation. In shift mode the tester
  drives ``scan_clk`` and holds the three resets high.
* Supply at both the west and the east edge, and no routing over the block.
