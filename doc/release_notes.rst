Tahr-TRK release notes
======================

Tahr-TRK is hardened flat as ``tahr_trk`` in sky130hd. Every release keeps
the outline, pin positions, pin order and memory places of release 1.0, so
each drops into the same place on the ASIC. A release is one commit, and its
layout and sign-off come from a clean ``make signoff`` of that commit with the
release bars.

Releases
--------

=======  =======  ====================  ===========  ==============================================
Release  Commit   Layout                ``ID``       State
=======  =======  ====================  ===========  ==============================================
1.3.1    4c1274d  ``route-83``          0x54524B03   signed off, every project check passed
1.3      deb70d1  ``route-65``          0x54524B03   signed off, insertion delay over 3.5 ns on three trees
1.2.1    57c02c5  ``route-59``          0x54524B02   signed off, every project check passed
1.2      23020b7  ``route-59``          0x54524B02   signed off, every project check passed
1.1      28ba1df  ``eco1`` on route-29  0x54524B02   signed off (``tahr_trk`` and ``tahr_trk_eco1``)
1.0      a12c0cc  ``route-29``          0x54524B01   signed off, known fault E5 (fixed in 1.1)
=======  =======  ====================  ===========  ==============================================

Each release rebuilds from its own commit in a fresh clone::

    git checkout 4c1274d && make -k -j2 signoff SIGNOFF_FLAGS=--release   # 1.3.1, route-83
    git checkout deb70d1 && make -k -j2 signoff SIGNOFF_FLAGS=--release   # 1.3, route-65
    git checkout 57c02c5 && make -k -j2 signoff SIGNOFF_FLAGS=--release   # 1.2.1, route-59
    git checkout 23020b7 && make -k signoff SIGNOFF_FLAGS=--release   # 1.2, route-59
    git checkout 28ba1df && make -k signoff SIGNOFF_FLAGS=--release   # 1.1, eco1 on route-29
    git checkout a12c0cc && make -k signoff SIGNOFF_FLAGS=--release   # 1.0, route-29

The commits of 1.0 and 1.1 predate the present locked limits, which add the
power goal, so the sign-off's lock check fails on them, and with it their
release verdict. Every other check runs as it did when they were signed off.
The release runs are recorded in ``runs/signoff.rst``.

Release 1.3.1
-------------

Release 1.3.1 keeps the RTL, constraints, floorplan and synthesis of release
1.3, and ``ID`` still reads 0x54524B03. Its layout is a new run,
``route-83`` (DEF sha256 72bd214137c0), whose clock trees all end within the
3.5 ns insertion limit at ss, where release 1.3 ended core_clk at 3.688 ns,
cfg_clk at 3.528 ns and scan_clk in shift mode at 3.748 ns. Only the clock
tree steps of the flow changed (``runs/release_131.rst``):

* The scan clock's feed takes its balance cells only on the routed layout,
  on extracted wires, and starts from an inv_16 beside its port.
* A tree net drives at most six lifted gates, in place of twelve.
* After the gates climb, the way to each clock's latest register is
  flattened on estimated wires: a buffer with at most three loads is taken
  out, or a gate climbs one polarity step, while that register ends
  earlier.
* A new stage, the routed clock guard, tries edits on the ways to the late
  registers of core_clk, cfg_clk and smp_clk (a faster cell size, the
  removal of a buffer, a climb of a gate or tree cell, the move of a gate),
  each placed, routed and extracted before it is kept, and then takes out a
  balance cell ahead of the cfg_clk mux while the two related clocks' means
  stay within 0.1 ns. Hold is timed again and repaired on both corners.
* The latest registers end at 3.410 ns (core_clk), 3.327 ns (cfg_clk),
  2.984 ns (smp_clk) and 3.414 ns (scan_clk in shift mode), with skew at
  most 0.435 ns. Setup slack rose to +1.498 ns and hold to +0.608 / +0.147
  ns, and power fell to 51.88 mW.
* The release run is the clean ``make -k -j2 signoff`` of commit 4c1274d.
  It gave SIGNOFF PASS with the release bars (30 checks passed, 4 not
  applicable), every project check passed, and the pending list is empty.

Release 1.3
-----------

Release 1.3 mends four defects of release 1.2.1 that broke rules of the
Tahr-TRK interface and specification, and is a new layout, ``route-65``
(DEF sha256 76ab8324a048). ``ID`` reads 0x54524B03. The outline, pin
positions, pin order and memory places are unchanged. ``runs/release_13.rst``
records the causes, the tests and the layout runs.

* The next point of a measurement is queued while the current one takes
  words and armed on the edge that takes its last word, so the first word
  after a standby is no longer dropped between two points. The result FIFO's
  free-entry test counts the points in flight.
* The sweep results and ``FFT_CYCLES`` are built in working registers and
  load together at the end of a sweep, from a strobe on a flop without reset,
  so reads during a sweep return the last sweep and a core reset inside a
  sweep leaves them whole.
* Every level between the core and register domains is taken by one flop of
  the receiving domain, and the core runs from copies of its settings taken
  with the command.
* The sample FIFO's read side reaches the core through a word register and a
  valid flop that ``smp_rst_n`` does not clear.
* The bench gains the tests ``standby_points`` (in the standby run) and
  ``sweep_results`` (in the core_reset run), and ``make crossing-check``
  tests the one-flop rule on the RTL. All three fail on the RTL of 1.2.1.
* The release run is the clean ``make -k -j2 signoff`` of commit deb70d1.
  It gave SIGNOFF PASS with the release bars (30 checks passed, 4 not
  applicable) and the pending list is empty. The project's clock check
  failed: the insertion delay at ss is 3.688 ns on core_clk, 3.528 ns on
  cfg_clk and 3.748 ns on scan_clk in shift mode, over the 3.5 ns limit.
  Every other project check passed.

Release 1.2.1
-------------

Release 1.2.1 keeps the RTL, constraints and layout of release 1.2 and adds
tests and proofs that answer every mutant that survived the bench of release
1.2. Its layout is ``route-59`` again, with the same DEF (sha256
bb89903c971a).

* The bench catches mutants 4, 8 and 97, and ``make mutant-proof`` and
  ``make mutant-93-proof`` show mutants 93, 105 and 113 equal at the ports.
  Mutant 31 is caught only by ``make bench-carry``, outside the sign-off's
  runs (``runs/bench.rst``).
* The bench checks a register reset held over the wake, a word count in
  flight at the stop, the reference capture read, standby in mid-transform
  and in the power pass, and a core reset inside a band change.
* The release run is the clean ``make -k -j2 signoff`` of commit 57c02c5.
  It gave SIGNOFF PASS with the release bars (30 checks passed, 4 not
  applicable), every project check passed, and the pending list was empty.

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's function. ``rtl/`` and
``tb/`` are 1.1's RTL and bench with the clock gates added to the RTL, the
bench unchanged, and ``ID`` still reads 0x54524B02. It gates the clock of
every memory port and of 53% of the flops, with nothing changed at the
ports, and meets the power goal at 51.56 mW, where release 1.1 used 89.58 mW
(``runs/power.rst``). Its release run, the clean ``make signoff`` of commit
23020b7, gave SIGNOFF PASS with the release bars, every project check
passed, and the pending list was empty.

Release 1.1
-----------

Release 1.1 fixes case E5 of the Tahr-TRK design review, in which a register
reset that begins and ends inside a standby never reached the core. The fix
is an ECO on the routed database of release 1.0 (run ``eco1`` on
``route-29``, ``runs/eco1.rst``), which adds 49 cells in free row space,
removes 5 and moves none, and changes ``ID`` to 0x54524B02. Its release run,
the clean ``make signoff`` of commit 28ba1df, gave SIGNOFF PASS for both
``tahr_trk`` and ``tahr_trk_eco1``.

Release 1.0
-----------

Release 1.0 is the first signed-off layout, run ``route-29``, from the clean
``make signoff`` of commit a12c0cc with the release bars. Known fault: a
register reset that begins and ends inside a standby never reaches the core
(Tahr-TRK design review, case E5). Release 1.1 fixes it.

Targets and results
-------------------

The 1.3.1 figures come from the clean ``make -k -j2 signoff`` of commit
4c1274d with ``SIGNOFF_FLAGS=--release``, which built every stage from
synthesis to the GDS of run ``route-83`` at the pinned 8 threads (DEF sha256
72bd214137c0), ran the whole sign-off with the release bars and the
project's own checks, and built the hand-off views. Release 1.3's figures
are those of its release run. The limits are the Tahr-TRK specification's,
and the figures that rest on the memories' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Target
     - Limit
     - Release 1.3.1 (route-83)
     - Release 1.3 (route-65)
   * - Power on the workload at tt (sign-off, an estimate)
     - <= 55 mW
     - 51.88 mW
     - 52.02 mW
   * - Setup slack at ss, worst over every clock (sign-off)
     - >= 0
     - +1.498 ns
     - +1.182 ns
   * - Hold slack at ss / ff (sign-off)
     - >= 0
     - +0.608 / +0.147 ns
     - +0.476 / +0.109 ns
   * - Recovery at ss / ff, func and shift (sign-off)
     - >= 0
     - func +1.639 / +8.444, shift +15.27 / +23.78 ns
     - func +1.285 / +8.280, shift +13.37 / +23.03 ns
   * - Removal at ss / ff, func and shift (sign-off)
     - >= 0
     - func +0.610 / +0.182, shift +0.576 / +0.234 ns
     - func +0.612 / +0.182, shift +0.768 / +0.299 ns
   * - Insertion delay at ss, latest (mean): core / cfg / smp
     - <= 3.5 ns
     - 3.410 (3.309) / 3.327 (3.228) / 2.984 (2.883) ns
     - 3.688 (3.415) / 3.528 (3.396) / 3.212 (2.964) ns, core and cfg
       not met
   * - Insertion delay at ff, latest (mean): core / cfg / smp
     - <= 3.5 ns
     - 1.283 (1.224) / 1.252 (1.221) / 1.133 (1.083) ns
     - 1.375 (1.266) / 1.337 (1.280) / 1.226 (1.110) ns
   * - Insertion delay of scan_clk in shift mode, ss / ff latest
     - <= 3.5 ns
     - 3.414 / 1.295 ns
     - 3.748 / 1.399 ns, ss not met
   * - Skew at ss: core / cfg / smp / scan
     - <= 0.6 ns
     - 0.282 / 0.204 / 0.356 / 0.435 ns
     - 0.491 / 0.240 / 0.491 / 0.576 ns
   * - Skew at ff: core / cfg / smp / scan
     - <= 0.6 ns
     - 0.141 / 0.082 / 0.126 / 0.190 ns
     - 0.173 / 0.109 / 0.218 / 0.218 ns
   * - Utilization of the routed layout
     - 48.0 +- 0.5%
     - 48.44%
     - 48.43%
   * - Aspect ratio of the core
     - 1.4 +- 5%
     - 1.402
     - 1.402
   * - Die area (the outline of release 1.0)
     - <= 5,760,000 um2
     - 5,756,617 um2 (2,835.66 x 2,030.08 um)
     - 5,756,617 um2 (2,835.66 x 2,030.08 um)
   * - Synthesized cells
     - planned 31,700, at most 63,400
     - 29,918
     - 29,918
   * - Clock gates, and flops behind register gates
     - no limit
     - 18 memory port gates, 140 register gates, 3,356 of 6,133 flops
       (55%)
     - 18 memory port gates, 140 register gates, 3,356 of 6,133 flops
       (55%)
   * - FFT cycles, RTL / routed netlist
     - <= 2,600
     - 2,309 / 2,309
     - 2,309 / 2,309
   * - Core stop cycles (standby), RTL / routed netlist
     - <= 4
     - 3 / 3
     - 3 / 3
   * - smp restart cycles, RTL / routed netlist
     - <= 16
     - 5 / 5
     - 5 / 5
   * - Shortest root gate pulse over both standby entries
     - >= 6.25 ns
     - 6.25 ns (zero delay)
     - 6.25 ns (zero delay)
   * - Memory gates: accesses and edges after an access that a gate
       stopped
     - none
     - none on any of 18 ports, RTL and routed netlist (zero delay),
       with 11 root gate stops right after an access
     - none on any of 18 ports, RTL and routed netlist (zero delay),
       with 11 root gate stops right after an access
   * - Static IR drop
     - <= 3% per rail
     - 0.15% (2.63 mV), an estimate
     - 0.15% (2.63 mV), an estimate
   * - Bench, mutants, coverage
     - all pass; 26/30, 14/20; 90%
     - 18 of 18; 29/30, 18/20; 99.3% lines, 98.5% branches
     - 18 of 18; 29/30, 18/20; 99.3% lines, 98.5% branches
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars (30 checks passed, 4 not
       applicable)
     - SIGNOFF PASS with the release bars (30 checks passed, 4 not
       applicable)
