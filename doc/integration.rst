Tahr-TRK integration notes
==========================

Tahr-TRK is delivered as one hard block, ``tahr_trk``, in sky130hd. The die is
2,895 x 2,075 um with the nine SRAM macros inside. Signals use met1 to
met4, and power is on met5. The ports and registers are given in the Tahr-TRK
interface, and the clocks, resets and timing targets in the Tahr-TRK
specification. This note lists what the ASIC needs to place, time and feed
the block.

Hand-off views
--------------

The GDS, the routed DEF and the netlist are built by ``make gds`` from the
routed database. The LEF abstract, the Liberty timing models and the SPEF are
not built by the flow yet, and the table gives what they will hold. Each
Liberty model will be written in a run of its own for its corner, since a
session that holds several corners gives the fast model the slow delays.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - View
     - Content
     - Modes, corners
   * - GDS
     - merged layout, SRAM macros included
     -
   * - LEF
     - outline, signal pins (met2 on the north and south edges, met3 on the
       west and east edges), ``vccd1`` and ``vssd1`` pins on the met5 strap
       ends, obstructions on met1 to met5 over the whole block
     -
   * - Liberty
     - timing model at the block's pins
     - ss, 1.60 V, 100 C and ff, 1.95 V, -40 C
   * - Netlist
     - routed Verilog netlist, with the scan chains stitched and the macros
       as instances
     -
   * - SPEF
     - parasitics of the routed block
     - per corner
   * - SDC
     - constraints at the block's pins
     - ``func`` and ``shift``

The SRAM macros have typical timing models only, so the Liberty figures for
paths through a macro are estimates. Until sign-off passes, the views come
from the best routed database, and the README states that the block is not
signed off.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Pin
     - Frequency
     - Relation
   * - ``core_clk``
     - 80 MHz
     - ASIC PLL. It must keep running while ``core_rst_n`` is high, including
       in standby, because the block gates it inside and the stream port
       stays on the free clock.
   * - ``cfg_clk``
     - 40 MHz
     - ``core_clk`` divided by 2 in the same PLL. Its rising edges must meet
       every other ``core_clk`` rising edge within 50 ps at our pins, because
       paths between the two are timed as synchronous. A larger offset must
       be given to us as extra uncertainty between the clocks.
   * - ``smp_clk``
     - 5 to 60 MHz
     - ADC sample synthesizer, asynchronous to the others. It may stop for up
       to 200 us at a band change.
   * - ``scan_clk``
     - 20 MHz
     - tester, shift mode only

The insertion delay is at most 3.5 ns in every domain, and ``core_clk`` and
``cfg_clk`` are built to the same mean. Our port budgets are counted from the
mean arrival at our port registers. The ASIC must therefore give the ADC
interface block (``smp_clk``) and the processor (``core_clk`` for the stream,
``cfg_clk`` for AXI4-Lite) clocks delayed by the same insertion. The measured
mean per domain is in the timing report of the release.

The AXI4-Lite master must run on ``cfg_clk``, the divided clock, and the
AXI4-Stream sink on the ungated ``core_clk``.

Resets and clock control
------------------------

Each reset pin is active low and asserts asynchronously, and the block
releases it through its own synchronizers. Any reset may be asserted alone, at
any time, and the interface note (section "Resets") gives what every port does
then.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Pin
     - Resets
     - Alone
   * - ``core_rst_n``
     - core domain, both halves of the sample FIFO
     - Core stops and empties, the root gate opens, the loop returns to hold
       mode at ``NCO_FREQ``. Registers and pending commands are kept.
   * - ``cfg_rst_n``
     - register domain
     - Registers return to reset values, requests are dropped, a sweep or
       measurement in progress is aborted, and the configuration is sent to
       the sample domain again.
   * - ``smp_rst_n``
     - sample domain, both halves of the sample FIFO
     - Front end and configuration copies are reset, then the configuration
       and loop mode are sent again. The next word carries the gap flag.

Standby is a level. Raise ``ctl_standby_req``, and the core clock is stopped
once ``ctl_standby_ack`` is high (3 ``core_clk`` edges). Lower it to wake.
For a band change, lower ``ctl_smp_valid`` while ``smp_clk`` is still valid or
already stopped cleanly, and raise it only when ``smp_clk`` runs within its
range again. ``ctl_smp_ready`` rises within 16 ``smp_clk`` edges.

Pins
----

Pins are placed by edge as below. The exact order is the one that the flow's
pin script writes, in flow/tahr_trk/pin_order.tcl.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Pins
     - Layer
   * - west
     - ``adc_test_data[13:0]`` and ``adc_ref_data[13:0]``, centred on the
       front end
     - met3
   * - east
     - ``s_axi_*`` in the upper half, ``m_axis_*`` in the lower half
     - met3
   * - north
     - ``smp_clk`` at the west end. ``core_clk``, ``scan_clk``, the three
       resets and the four clock-control pins in the centre. ``cfg_clk`` at
       the east end.
     - met2
   * - south
     - ``scan_in[i]`` and ``scan_out[i]`` below the chain's domain (chains 0
       to 2 west, 3 to 6 centre, 7 east), ``scan_mode`` and ``scan_en`` in
       the centre
     - met2

Supply
------

The supply pins ``vccd1`` and ``vssd1`` are the ends of the met5 straps (3.2 um
wide, each net every 54.4 um), on the west and east edges. The ASIC must feed
both edges. Fed from one edge only, the strap drop rises fourfold.

Our static IR limit is 3% per rail (48 mV at 1.60 V), counted from our supply
pins. The drop of the ASIC grid up to those pins adds to it, so it must come
out of the chip's own share. For the budget each SRAM draws 3 mW, and we
planned with 40 mW for the logic, about 42 mA in all at 1.60 V. The measured
figure is in the sign-off power report of the release. No ASIC signal may
route over the block, because met1 to met4 are taken and met5 carries our
straps.

What the ASIC provides
----------------------

* ``core_clk`` and ``cfg_clk`` from one PLL with the relation above, and the
  neighbours' clocks balanced to our insertion delay.
* ``smp_clk`` from 5 to 60 MHz while ``ctl_smp_valid`` is high, with high and
  low phases of at least 8.33 ns at all times. It must stop and restart
  without runt pulses, because the FIFO write pointer and the configuration
  copies stay clocked through a band change. ``ctl_smp_valid`` falls before
  the clock leaves this range and rises after it is back.
* ADC data within the 7.5 ns input budget on ``smp_clk``.
* Reset pulses of at least 25 ns. At power-up, all three resets are held low
  until ``core_clk`` and ``cfg_clk`` run, and ``ctl_smp_valid`` is held low
  until ``smp_clk`` runs. The order of release is free.
* ``scan_mode`` tied low in functional operation. In shift mode the tester
  drives ``scan_clk`` and holds the three resets high, with 20 ns of the
  50 ns period on each side for ``scan_in``, ``scan_en`` and ``scan_out``.
* Supply at both the west and the east edge.
