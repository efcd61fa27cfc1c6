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

Every run is zero delay and four-state from X, with the PDK's cell models
(``FUNCTIONAL``) and the SRAM macro models, on seed 1 and four threads. The
monitor fails the run on any root pulse shorter than half a core_clk period
(6.25 ns) after ``core_rst_n`` rises. It also fails when no pulse was timed,
or when the number of gate-off intervals (low pulses longer than 1.5 core_clk
periods) is zero or differs from the number of ``ctl_standby_ack`` rises.

How it was run
--------------

* Netlist, ``route-29``: ``make workload-netlist`` in a clean clone of
  commit 22a4435, whose build folder holds the routed netlist of run
  ``route-29`` built from that commit (the layout of release 1.0, DEF
  sha256 1e98e006d1b2). The simulation took 11 s.
* RTL: ``make workload-rtl`` in the same clone of commit 22a4435 (RTL of the
  freeze, commit 96d33a9). The simulation took 4 s. The first RTL run, with
  the testbench of commit af5190f, gave the same figures in 4 s.
* Netlist, ``route-25`` (the earlier run): ``make workload-netlist
  BUILD=build/eco -o build/eco/final/tahr_trk.def -o
  build/eco/final/tahr_trk.v``, on the routed netlist of run ``route-25``
  in build/eco (RTL 96d33a9, the slew ECO on ``route-24``), with the
  testbench of commit af5190f. The simulation took 23 s.
* Self-test: ``make workload-netlist-selftest`` on ``route-29`` in the
  clone of commit 22a4435 (13 s for the target), and earlier
  ``make workload-rtl-selftest`` and the same run of
  ``make workload-netlist-selftest`` on ``route-25``.

``WORKLOAD_OUT`` was set to a scratch folder in every run, so that the build
folders were only read.

Results
-------

The three runs agree on every figure and every stop. The limits of the three
figures are the specification's (section "Figures the testbench prints").
The log lines after the table are from the ``route-29`` run, and the other
two runs printed the same.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Limit
     - RTL
     - Netlist (route-29)
     - Netlist (route-25)
   * - ``fft_cycles``
     - 2,600
     - 2,309
     - 2,309
     - 2,309
   * - ``core_stop_cycles``
     - 4
     - 3
     - 3
     - 3
   * - ``smp_restart_cycles``
     - 16
     - 5
     - 5
     - 5
   * - Shortest root high pulse
     - 6.25 ns
     - 6.250 ns
     - 6.250 ns
     - 6.250 ns
   * - Shortest root low pulse
     - 6.25 ns
     - 6.250 ns
     - 6.250 ns
     - 6.250 ns
   * - Standby entries
     -
     - 2
     - 2
     - 2
   * - Gate-off intervals
     -
     - 2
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

Release sign-off
----------------

The clean ``make signoff`` runs of commit 37b84c3 and of commit a12c0cc
(release 1.0) each ran ``make workload-netlist`` on their own routed
netlist, which is again ``route-29``. Both gave the figures, the root gate
and the four stops above to the last digit, in 17 s and 14 s of
simulation. The release run printed:

::

    FIGURE fft_cycles 2309
    FIGURE core_stop_cycles 3
    FIGURE smp_restart_cycles 5
    root gate: shortest high pulse 6.250 ns, shortest low pulse 6.250 ns, limit 6.250 ns
    root gate: 129395 high and 129394 low pulses, 2 gate-off intervals, 2 standby entries
    ROOT GATE PASS
    workload: pass, log in build/tahr_trk/workload/netlist/sim.log

Release 1.1
-----------

The clean ``make signoff`` of commit 28ba1df (release 1.1) ran the workload
on both routed netlists: ``make workload-netlist`` on ``route-29`` and
``make eco1-workload-netlist`` on the ECO's netlist of run ``eco1``, with the
bench of release 1.1 (``eco/tb.patch``, which adds to test=standby only). The
ECO's run gave the three figures, the root gate pulses and the four
``smp_clk`` stops of route-29 to the last digit:

::

    fft_cycles               2309     2600
    core_stop_cycles            3        4
    smp_restart_cycles          5       16
    root gate: shortest high pulse 6.250 ns, shortest low pulse 6.250 ns, limit 6.250 ns
    root gate: 129395 high and 129394 low pulses, 2 gate-off intervals, 2 standby entries
    workload: pass, log in build/tahr_trk/workload/eco1_netlist/sim.log

Release 1.2
-----------

Release 1.2 adds 151 clock gates, and the workload now also runs a monitor on
each of the 18 memory ports (Tahr-TRK design review, case G1), which fails
when the port's gate stops an access edge, the edge after an access or an
edge in reset. ``make workload-netlist`` ran on the routed netlist of run
``route-42`` (DEF sha256 b5c438e825d4, the same DEF as the clean release
run of commit 441e522) in 15 s, and ``make workload-rtl`` on the RTL of that
commit in 4 s. The figures, the root gate pulses and the four ``smp_clk``
stops equal release 1.1's:

::

    fft_cycles               2309     2600
    core_stop_cycles            3        4
    smp_restart_cycles          5       16
    root gate: shortest high pulse 6.250 ns, shortest low pulse 6.250 ns, limit 6.250 ns
    root gate: 129395 high and 129394 low pulses, 2 gate-off intervals, 2 standby entries
    MEMORY GATE PASS

The memory ports on the routed netlist, in clock edges at the gate's input:

::

    port                    edges accesses   passed suppressed    reset  unknown  stops failures
    u_nco_table port 0      65508      256      521      64987        9        0      0        0
    u_nco_table port 1      84170    81711    81805       2365       94        0      4        0
    u_fft_bank0 port 0     129409     6912     6931     122478       16        0      0        0
    u_fft_bank0 port 1     129409     6912     7444     121965       16        0      0        0
    u_twiddle port 0        65508      256      521      64987        9        0      0        0
    u_twiddle port 1       129409     6912     6931     122478       16        0      0        0
    u_capture_test port 0  129409     2488     4227     125182       16        0      0        0
    u_capture_test port 1  129409      768      787     128622       16        0      0        0
    u_capture_ref port 0   129409     1720     3456     125953       16        0      0        0
    u_capture_ref port 1   129409        0       16     129393       16        0      0        0
    u_spectrum port 0      129409     1551     1570     127839       16        0      0        0
    u_spectrum port 1       65508     1533     3075      62433        9        0      0        0
    u_result_lo port 0     129409      260      406     129003       16        0      0        0
    u_result_lo port 1     129409      260      536     128873       16        0      0        0

``u_fft_bank1`` and ``u_result_hi`` repeat ``u_fft_bank0`` and
``u_result_lo``. Every port but the NCO table's read port is gated on more
than 94% of its edges. The four stops after an access are on the NCO table's
read port, where ``smp_clk`` itself stopped: three band changes and the end
of the run. ``make memory-gate-selftest`` applies a patch whose gates drop
the edge after an access to a copy of the RTL, and the workload then fails
with ``MEMORY GATE FAIL`` on 16 of the 18 ports and for no other reason.
The two ports that it cannot fail are listed below.

Release 1.2.1
-------------

Release 1.2.1 adds two standby entries of 2 us to the workload's sweep after
the 200 us band-change stop, one in mid-transform and one in the power pass,
so the root gate now stops core memory ports right after an access (Tahr-TRK
specification, "Clock gates", the paragraph on the root gate). The first
sweep now reads the reference channel, which gives ``u_capture_ref`` port 1
its first accesses. The workload on the routed netlist of ``route-59``, run
by the clean ``make -k -j2 signoff`` of commit 57c02c5, passed in 15 s with
the same three figures:

::

    root gate off at 1355900.000 ns for 2056.250 ns, 164 core_clk edges held back
    root gate off at 1375487.500 ns for 2056.250 ns, 164 core_clk edges held back
    root gate: shortest high pulse 6.250 ns, shortest low pulse 6.250 ns, limit 6.250 ns
    root gate: 129623 high and 129622 low pulses, 4 gate-off intervals, 4 standby entries
    memory gate u_fft_bank1 port 1: input clock stopped after the access at 1375481.250 ns, next edge at 1377543.750 ns
    memory gate u_spectrum port 0: input clock stopped after the access at 1375481.250 ns, next edge at 1377543.750 ns

::

    port                    edges accesses   passed suppressed    reset  unknown  stops failures
    u_nco_table port 0      65786      256      521      65265        9        0      0        0
    u_nco_table port 1      84587    82128    82222       2365       94        0      4        0
    u_fft_bank0 port 0     129637     6912     6931     122706       16        0      1        0
    u_fft_bank0 port 1     129637     6912     7444     122193       16        0      1        0
    u_fft_bank1 port 0     129637     6912     6931     122706       16        0      1        0
    u_fft_bank1 port 1     129637     6912     7444     122193       16        0      2        0
    u_twiddle port 0        65786      257      523      65263        9        0      0        0
    u_twiddle port 1       129637     6912     6931     122706       16        0      1        0
    u_capture_test port 0  129637     2232     3970     125667       16        0      0        0
    u_capture_test port 1  129637      512      530     129107       16        0      0        0
    u_capture_ref port 0   129637     1976     3713     125924       16        0      0        0
    u_capture_ref port 1   129637      256      273     129364       16        0      0        0
    u_spectrum port 0      129637     1551     1570     128067       16        0      1        0
    u_spectrum port 1       65786     1536     3081      62705        9        0      0        0
    u_result_lo port 0     129637      260      406     129231       16        0      0        0
    u_result_lo port 1     129637      260      536     129101       16        0      0        0
    u_result_hi port 0     129637      260      406     129231       16        0      0        0
    u_result_hi port 1     129637      260      536     129101       16        0      0        0

The mid-transform stop catches both FFT banks and the twiddle memory's read
port right after an access, and the power-pass stop catches
``u_fft_bank1`` port 1 and ``u_spectrum`` port 0. The stop in mid-transform
wakes on an edge that is itself an access on all five of its ports, so only
the power-pass stop tries the rule of the edge after an access. With the
self-test's patch the workload fails on that wake edge
(``MEMORY GATE FAIL u_fft_bank1 port 1: edge after an access at
1377656.250 ns did not reach the macro clock``, on the RTL with the monitor's
message limit raised in a scratch copy), and ``make memory-gate-selftest``
now fails 17 of the 18 ports. During the mid-transform standby the bench
writes the twiddle table and reads the spectrum window, and both are refused,
so the twiddle memory's cfg port makes 257 accesses (256 loads and one read
after the sweep). Which bank is read last at the power-pass stop follows
the ``smp_clk`` phase, which the bench does not control.

Self-test
---------

The check was seen to fail on a copy of the RTL, and on copies of the
``route-25`` and ``route-29`` netlists, in which the gate cell is replaced
by a plain AND of ``CLK`` and ``GATE | SCE`` with the same pins and no
latch. The self-test targets built every copy outside the repository. The
enable falls at a rising edge of core_clk, and without the latch the gate
closes in that edge's high phase, which leaves a zero-width high pulse at
each standby entry. The ``route-29`` copy printed:

::

    ROOT GATE FAIL high pulse of 0.000 ns ending at 606668.750 ns
    ROOT GATE FAIL high pulse of 0.000 ns ending at 899368.750 ns
    root gate: shortest high pulse 0.000 ns, shortest low pulse 6.250 ns, limit 6.250 ns

In a scratch run with the monitor's limit raised to 6.251 ns, the RTL run
failed on the first pulse after reset. A run with the monitor left unbound
was refused by the target for lack of the monitor's lines.

Not checked
-----------

- The memory gate monitor runs at zero delay and sees neither shift mode
  nor the word-line hazard itself, only the clock edges and chip selects at
  the macro pins. On the NCO table's read port every edge after an access
  is an access or an edge in reset, so the rule of the edge after is never
  tried there. Up to release 1.2, ``u_capture_ref`` port 1 made no access in
  the workload and no standby stop came right after a core memory access.
  In release 1.2.1 the rule is tried after a root gate stop only on the two
  ports of the power-pass stop.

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
