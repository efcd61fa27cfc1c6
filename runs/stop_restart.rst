Stop and restart on the RTL and the routed netlist
==================================================

The core clock is stopped for standby by the root gate, a latch-based clock
gate (``sky130_fd_sc_hd__sdlclkp_4``, instance
``u_clock_reset.u_core_clock_gate.u_cell``). The latch is what keeps a stop
and a restart free of runt pulses (Tahr-TRK specification, section
"Standby"). We ran the testbench's workload run (``+test=workload``) on the
RTL and on the routed netlist, with a monitor bound into ``tahr_trk`` that
times every pulse of the gate's ``GCLK`` and every gap between ``smp_clk``
edges. The netlist keeps the gate's instance name
(``\u_clock_reset/u_core_clock_gate/u_cell``), so the monitor reads the same
pin in both runs.

Both runs are zero delay and four-state from X, with the PDK's cell models
(``FUNCTIONAL``) and the SRAM macro models, on seed 1 and four threads. The
monitor fails the run on any root pulse shorter than half a core_clk period
(6.25 ns) after ``core_rst_n`` rises. It also fails when no pulse was timed,
or when the number of gate-off intervals (low pulses longer than 1.5 core_clk
periods) is zero or differs from the number of ``ctl_standby_ack`` rises.

How it was run
--------------

* RTL: ``make workload-rtl``, on the RTL of commit 96d33a9 (the RTL freeze,
  unchanged in the work tree) and the testbench of commit af5190f (unchanged
  in the work tree). The simulation took 4 s.
* Netlist: ``make workload-netlist BUILD=build/eco -o
  build/eco/final/tahr_trk.def -o build/eco/final/tahr_trk.v``, on the routed
  netlist of run ``route-25`` in build/eco (RTL 96d33a9, the slew ECO on
  ``route-24``). The simulation took 23 s.
* Self-test: ``make workload-rtl-selftest`` and the same run of
  ``make workload-netlist-selftest`` on ``route-25``.

``WORKLOAD_OUT`` was set to a scratch folder in every run, so that build/eco
was only read.

Results
-------

The two runs agree on every figure and every stop. The limits of the three
figures are the specification's (section "Figures the testbench prints").

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - RTL
     - Netlist (route-25)
   * - ``fft_cycles``
     - 2,600
     - 2,309
     - 2,309
   * - ``core_stop_cycles``
     - 4
     - 3
     - 3
   * - ``smp_restart_cycles``
     - 16
     - 5
     - 5
   * - Shortest root high pulse
     - 6.25 ns
     - 6.250 ns
     - 6.250 ns
   * - Shortest root low pulse
     - 6.25 ns
     - 6.250 ns
     - 6.250 ns
   * - Standby entries
     -
     - 2
     - 2
   * - Gate-off intervals
     -
     - 2
     - 2

::

    root gate off at 606675.000 ns for 10056.250 ns, 804 core_clk edges held back
    root gate off at 899375.000 ns for 10056.250 ns, 804 core_clk edges held back
    root gate: shortest high pulse 6.250 ns, shortest low pulse 6.250 ns, limit 6.250 ns
    root gate: 129395 high and 129394 low pulses, 2 gate-off intervals, 2 standby entries

Each ``smp_clk`` stop is given from the last edge before it to the first edge
after it, in periods of the 16.666 ns clock that ran before it. In every stop
``ctl_smp_valid`` was still low at the restart edge, so all four are band
changes.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Stop
     - Last edge (ns)
     - Stopped (ns)
     - smp_clk periods
   * - 1
     - 335,453.248
     - 14,991.667
     - 899.53
   * - 2
     - 995,110.794
     - 199,991.667
     - 11,999.98
   * - 3
     - 1,475,382.916
     - 9,991.667
     - 599.52
   * - 4
     - 1,537,914.148
     - 9,995.834
     - 599.77

The stops are the testbench's own 15, 200, 10 and 10 us, less the part of a
period between its stop request and the last edge. They show that the stops
reach the block as the testbench drives them and say nothing more about the
block.

Release layout
--------------

The clean ``make signoff`` of commit 37b84c3 runs ``make workload-netlist``
on its own routed netlist (run ``route-29``, the 48% outline), with the
testbench of that commit. The figures, the root gate and the four stops were
the same as above to the last digit:

::

    FIGURE fft_cycles 2309
    FIGURE core_stop_cycles 3
    FIGURE smp_restart_cycles 5
    root gate: shortest high pulse 6.250 ns, shortest low pulse 6.250 ns, limit 6.250 ns
    root gate: 129395 high and 129394 low pulses, 2 gate-off intervals, 2 standby entries
    ROOT GATE PASS
    workload: pass, log in build/tahr_trk/workload/netlist/sim.log

Self-test
---------

The check was seen to fail on a copy of the RTL, and on a copy of the
``route-25`` netlist, in which the gate cell is replaced by a plain AND of
``CLK`` and ``GATE | SCE`` with the same pins and no latch. Both copies were
built outside the repository by the self-test targets. The enable falls at
a rising edge of core_clk, and without the latch the gate closes in that
edge's high phase, which leaves a zero-width high pulse at each standby
entry:

::

    ROOT GATE FAIL high pulse of 0.000 ns ending at 606668.750 ns
    ROOT GATE FAIL high pulse of 0.000 ns ending at 899368.750 ns
    root gate: shortest high pulse 0.000 ns, shortest low pulse 6.250 ns, limit 6.250 ns

In a scratch run with the monitor's limit raised to 6.251 ns, the RTL run
failed on the first pulse after reset. A run with the monitor left unbound
was refused by the target for lack of the monitor's lines.

Not checked
-----------

* Timing. Every cell switches in zero time and no delays are annotated, so
  clock tree delay, the setup of ``GATE`` to the latch and pulse shrinking in
  the tree are not simulated, and this record does not cover them. In zero
  delay the root pulses are exactly the testbench's half periods, so the
  check shows no margin.
* Metastability. A synchronizer flop always takes the new value at the
  first edge that samples it, so an entry or a restart that lands one edge
  later is not seen.
* Runt pulses on ``smp_clk`` at the pins. The testbench stops and restarts the
  clock cleanly, as the Tahr-TRK integration notes require.
* Shift mode, in which the gate is held open through ``SCE``, and root pulses
  before ``core_rst_n`` rises.
* One seed and one start state. No run with a random register start was made.

With the unlatched gate the testbench itself still ended in ``BENCH PASS``
with the same three figures, in both copies. In zero delay the monitor is the
only check that sees the missing latch.
