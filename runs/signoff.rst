Sign-off of the 48% outline
===========================

Release 1.3.1, clean make -k -j2 signoff with the release bars of commit 4c1274d (route-83)
-------------------------------------------------------------------------------------------

A fresh clone of commit 4c1274d with an empty build folder ran ``make -k -j2
signoff SIGNOFF_FLAGS=--release`` at the pinned 8 threads, in 24 min, with
nothing else running. It rebuilt ``route-83`` with the DEF of the recorded
run (sha256 72bd214137c0). The sign-off ended in SIGNOFF PASS with the
release bars, 30 checks passed and 4 not applicable, and the record check
passed against ``runs/signoff.csv``, which the ``--record`` run of the same
layout (commit 05bf48e, before the trial edits were called through the
layout hooks) had written. Every project check passed, ``make clock-check``
included. The whole report and the clock check's lines are in
``runs/signoff_release_131.txt``. Some of its lines:

::

    PASS  bench        18 of 18 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tahr_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS core_clk ss_100C_1v60 insertion 2508 registers, mean 3.309, latest 3.410 ns, limit 3.5
    PASS scan_clk ss_100C_1v60 insertion 6133 registers, mean 3.283, latest 3.414 ns, limit 3.5

The mutants check caught 29 of 30 mutants (bar 85%) and 18 of 20 in control
logic (bar 70%), with the survivors of release 1.3 (30, 105 and 113).

Release 1.3, clean make -k -j2 signoff with the release bars of commit deb70d1 (route-65)
-----------------------------------------------------------------------------------------

A fresh clone of commit deb70d1 with an empty build folder ran ``make -k -j2
signoff SIGNOFF_FLAGS=--release`` at the pinned 8 threads, in about 25 min,
with trial layouts running beside it. It rebuilt ``route-65`` with the DEF of
the recorded run (sha256 76ab8324a048). The sign-off ended in SIGNOFF PASS
with the release bars, 30 checks passed and 4 not applicable, and the record
check passed against ``runs/signoff.csv``, which the ``--record`` run of the
same layout had written. Of the project's own checks, ``make clock-check``
failed in both modes on the insertion delay at ss (core_clk 3.688 ns,
cfg_clk 3.528 ns, scan_clk 3.748 ns, limit 3.5 ns), and every other one
passed. The whole report and the clock check's lines are in
``runs/signoff_release_13.txt``. Some of its lines:

::

    PASS  bench        18 of 18 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 730 s
    PASS  drc          3 of 3 items passed, 1164 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tahr_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL core_clk ss_100C_1v60 insertion 2508 registers, mean 3.415, latest 3.688 ns, limit 3.5

The mutants check caught 29 of 30 mutants (bar 85%) and 18 of 20 in control
logic (bar 70%). Its survivors are 30 (``make bench-carry`` catches it), 105
and 113 (``make mutant-proof`` proves them equal on the RTL).

Release 1.2.1, clean make -k -j2 signoff with the release bars of commit 57c02c5 (route-59)
-------------------------------------------------------------------------------------------

A fresh clone of commit 57c02c5 with an empty build folder ran ``make -k -j2
signoff SIGNOFF_FLAGS=--release`` at the pinned 8 threads, in 70 min, with
two CI runs of the same commit beside it for its first 37 min. It rebuilt
``route-59`` with the DEF of release 1.2 (sha256 bb89903c971a). The sign-off
ended in SIGNOFF PASS with the release bars, 30 checks passed and 4 not
applicable, and the record check passed against ``runs/signoff.csv``, which
was not rewritten: the power moved from 51.562 to 51.746 mW with the new
workload, within the 2% the check allows, and every other recorded figure
is unchanged. The mutant figures are not recorded figures of the sign-off
command. The whole report is in ``runs/signoff_release_121.txt``. Some of its
lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 899 s
    PASS  power        6 of 6 items passed, 994 s
    PASS  mutants      2 of 2 items passed, 1871 s
    PASS  drc          3 of 3 items passed, 3450 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tahr_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check caught 29 of 30 mutants (bar 85%) and 17 of 20 in control
logic (bar 70%), against 27 and 16 for release 1.2. The survivors are 31,
93, 105 and 113 (``runs/bench.rst``). Coverage reached 99.3% of lines and
98.4% of branches.

The project's own checks in the same run all passed: routed-check, clock-check
in both modes at ss and ff, the workload on the routed netlist (2,309, 3 and
5; 4 standby entries; no access or edge after an access stopped by a gate on
any of the 18 ports), the scan flush through the routed chains, the reset
state, the ten hand-off views with their checks, the memory slack (worst
read 3.641 ns at ss), the sequence carry run (``make bench-carry``, 37.8 s)
and the power breakdown (51.746 mW, equal to ``power_mw``). The power
breakdown waited for the sign-off run under ``-j2``, where in release 1.2 it
had to come last in a serial run. The pending list was empty.

Release 1.2, clean make signoff with the release bars of commit 23020b7 (route-59)
-----------------------------------------------------------------------------------

A fresh clone of commit 23020b7 with an empty build folder ran ``make -k
signoff SIGNOFF_FLAGS=--release`` at the pinned 8 threads, in 61 min from the
empty folder. The routed layout is ``route-59`` (DEF sha256 bb89903c971a), the
same DEF as the run in the working build folder at 8 threads and the trial
at 4. The sign-off ended in SIGNOFF PASS with the release bars, 30 checks
passed and 4 not applicable, the ``power_mw`` goal met at 51.562 mW, and the
record check passed against ``runs/signoff.csv``. The whole report is in
``runs/signoff_release_route59.txt``. Some of its lines:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        48 of 48 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 714 s
    PASS  power        6 of 6 items passed, 784 s
    PASS  mutants      2 of 2 items passed, 1496 s
    PASS  drc          3 of 3 items passed, 3087 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tahr_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same run all passed: routed-check
(utilization 48.07%, aspect ratio 1.402, die 5,756,617 um2, memories, pins,
layers and the 8 scan chains), clock-check in both modes at ss and ff
(``scan_clk`` 3.428 ns latest at ss in shift mode, the latest of any domain),
the workload on the routed netlist with the root gate and memory gate
monitors (2,309, 3 and 5 for the three figures; no access or edge after an
access stopped on any of the 18 ports), the scan flush through all 8 chains
of the routed netlist, the reset state, the ten hand-off views with their
abstract and constraint checks, and the power breakdown (51.562 mW, equal to
``power_mw``). The pending list was empty.

Before it, the same clean run of commit 189ac5d (the flow change alone)
passed every check but the record: the excepted endpoints rose from 524 to
526 with the new feed cells, and a release compares exact counts with the
record. ``signoff run --record`` on that build (SIGNOFF PASS, 29 passed and 5
not applicable, the same figures) wrote ``runs/signoff.csv``, which commit
23020b7 holds. Every figure of the two runs is the same but the time of the
RTL simulation.


Release 1.2, clean make signoff of commit 974619a (route-52)
------------------------------------------------------------

A fresh clone of commit 974619a with an empty build folder ran ``make -k
signoff SIGNOFF_FLAGS=--record`` at the pinned 8 threads, in 59 min from the
empty folder. The routed layout is ``route-52`` (DEF sha256 18715bc84ec2),
the same DEF as the run in the working build folder at 8 threads. The
sign-off ended in SIGNOFF PASS with 29 checks passed and 5 not applicable,
the ``power_mw`` goal met at 51.468 mW, and recorded its figures in
``runs/signoff.csv``. The whole report is in ``runs/signoff_route52.txt``.
Some of its lines:

::

    PASS  antenna      1 of 1 items passed, 203 s
    PASS  electrical   19 of 19 items passed, 343 s
    PASS  power        6 of 6 items passed, 685 s
    PASS  drc          3 of 3 items passed, 3010 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tahr_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same run: routed-check passed (utilization
48.06%, aspect ratio 1.402, die 5,756,617 um2, memories, pins, layers and the
8 scan chains), the workload on the routed netlist passed with the root gate
and memory gate monitors (2,309, 3 and 5 for the three figures; no access or
edge after an access stopped on any of the 18 ports), the scan flush passed
through all 8 chains of the routed netlist, the reset state passed, the ten
hand-off views were built and their abstract and constraint checks passed,
and the power breakdown matched ``power_mw``. clock-check passed in
functional mode and failed in shift mode on the insertion delay of
``scan_clk`` alone (3.568 ns latest at ss against 3.5 ns).

The release bars were not run, because the pending list holds the project's
row for the scan clock's insertion delay, and a release allows nothing open.


Clean make signoff of commit e54afee (route-48)
-----------------------------------------------

A fresh clone of commit e54afee with an empty build folder ran ``make -k
signoff SIGNOFF_FLAGS=--record`` at the pinned 8 threads, in 62 min from the
empty folder. The routed layout is ``route-48`` (DEF sha256 627fbb76fd8a).
The sign-off ended in SIGNOFF PASS with 29 checks passed and 5 not
applicable, with 51.616 mW on the workload; the antenna and electrical checks
that had failed on route-46 passed. The whole report is in
``runs/signoff_route48.txt``. Some of its lines:

::

    PASS  antenna      1 of 1 items passed, 242 s
    PASS  electrical   19 of 19 items passed, 423 s
    PASS  drc          3 of 3 items passed, 3134 s
    SIGNOFF PASS tahr_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks in the same run: routed-check passed (48.15%),
clock-check passed in functional mode and failed in shift mode on
``scan_clk`` alone (3.627 ns latest at ss), the workload on the routed
netlist, the scan flush of all 8 chains, the reset state, the views with
their abstract check and the power breakdown (51.616 mW, equal to
``power_mw``) passed. Its ``runs/signoff.csv`` was not kept, since route-52
followed it.


Clean make signoff of commit 441e522 (route-42)
-----------------------------------------------

A fresh clone of commit 441e522 with an empty build folder ran ``make -k
signoff SIGNOFF_FLAGS=--record`` at the pinned 8 threads. The routed layout
is ``route-42`` (DEF sha256 b5c438e825d4), the same DEF as the run in the
working build folder that chose it. The sign-off ended in SIGNOFF PASS with
29 checks passed and 5 not applicable, the ``power_mw`` goal met at
51.602 mW, and recorded its figures in ``runs/signoff.csv``. The whole
report is in ``runs/signoff_route42.txt``. Some of its lines:

::

    PASS  electrical   19 of 19 items passed, 521 s
    PASS  power        6 of 6 items passed, 538 s
    PASS  drc          3 of 3 items passed, 2559 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tahr_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same run: routed-check passed (utilization 48.12%, aspect ratio 1.402, die
5,756,617 um2, memories, pins, layers and the 8 scan chains), the workload
on the routed netlist passed with the root gate and memory gate monitors
(2,309, 3 and 5 for the three figures), the scan flush passed through all 8
chains of the routed netlist, the reset state passed, and the ten hand-off
views were built and the abstract check passed. clock-check passed in
functional mode and failed in shift mode on the insertion delay of
``scan_clk`` alone (4.127 ns latest at ss against 3.5 ns), and make stopped
before the power breakdown, which was then a recipe line of the target and
now comes last among its prerequisites. It ran alone afterwards on the same
output (51.602 mW, equal to the sign-off's ``power_mw``). The run took 51 min
(3,060 s) from the empty build folder, with CI sharing the machine for
14 min of it.

The release bars were not run, because the pending list holds the project's
row for the scan clock's insertion delay, and a release allows nothing open.


Clean make signoff of commit 37b84c3
------------------------------------

A fresh clone of commit 37b84c3 with an empty build folder ran ``make -k
signoff SIGNOFF_FLAGS=--record`` at the pinned 8 threads. Every stage from
synthesis to the GDS took 4 min, and the whole run 55 min 39 s. The routed
layout is ``route-29``, whose DEF equals that of ``route-28b`` (sha256
1e98e006d1b2), which was built with 4 threads.

The sign-off ended in SIGNOFF FAIL with 27 checks passed and one in error:

::

    ERROR ir           0 of 2 items passed, 470 s
            error drop/vccd1: power.sources: ['met5', 0.8, 2064.48] lies on no wire of vccd1
            error drop/vssd1: power.sources: ['met5', 0.8, 2037.28] lies on no wire of vssd1
    PASS  drc          3 of 3 items passed, 2795 s
    figures: bench_fft_cycles=2309 bench_core_stop_cycles=3 bench_smp_restart_cycles=5 synth_cells=30178 die_area_um2=5.7566e+06 core_area_um2=5.6511e+06 cell_area_um2=4.6743e+05 wire_length_um=3.2268e+06 power_mw=89.564 period_ns=12.5 setup_slack_ns=1.7881 hold_slack_ns=0.14113 timed_endpoints=33367 exceptions=17 excepted_endpoints=524 max_delays_ns=12.5
    SIGNOFF FAIL tahr_trk (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, rebuilt, levels, faults, record

The configuration's supply points (``signoff/tahr_trk_power.toml``) were
still those of the 2,875 x 2,055 um core, so the strap ends at the top of the
old die lay on no wire. The file is now generated again from the floorplan,
and ``make power-sources-check``, which ``make signoff`` and CI run, refuses a
committed copy that the floorplan has left (seen on the old copy). The ir
check alone on the same build then passed:

::

    PASS  ir           2 of 2 items passed, 474 s
            note: static, with ideal supplies: vccd1 at the 74 points of power.sources; vssd1 at the 74 points of power.sources
    drop/vccd1 0.26533 % (at most 3), 4.78 mV at u_fft_bank1/u_macro (1523.32, 936.02)
    drop/vssd1 0.26267 % (at most 3), 4.73 mV at u_fft_bank1/u_macro (1523.32, 936.02)

The clone lay outside the project's parent folder, so the lock check had
nothing to compare (N/A). ``runs/signoff.csv`` holds the figures that this run
recorded. The project's own checks in the same run all passed: routed-check
(47.87%, aspect 1.402, die 5,756,617 um2), clock-check in both modes at ss
and ff (scan_clk 3.303 ns latest at ss), the ten hand-off views with their
abstract and constraint checks, and the workload on the routed netlist
(``stop_restart.rst``).

Release 1.0: clean make signoff of commit a12c0cc
-------------------------------------------------

A fresh clone of commit a12c0cc, beside the project's parent folder so that
the lock is compared, with an empty build folder, ran ``make -k signoff
SIGNOFF_FLAGS=--release`` at the pinned 8 threads, in 55 min 33 s. The layout
is again ``route-29`` (the same DEF, sha256 1e98e006d1b2). The sign-off with
the release bars ended in SIGNOFF PASS (``signoff_release.txt``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 930 s
    PASS  drc          3 of 3 items passed, 2767 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_fft_cycles=2309 bench_core_stop_cycles=3 bench_smp_restart_cycles=5 synth_cells=30178 die_area_um2=5.7566e+06 core_area_um2=5.6511e+06 cell_area_um2=4.6743e+05 wire_length_um=3.2268e+06 power_mw=89.564 period_ns=12.5 setup_slack_ns=1.7881 hold_slack_ns=0.14113 timed_endpoints=33367 exceptions=17 excepted_endpoints=524 max_delays_ns=12.5
    SIGNOFF PASS tahr_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report gives verdict PASS with the release bars applied and no check
left unrun. In the same run every project check passed:
``power-sources-check``, routed-check, clock-check in both modes, the ten
hand-off views with their checks, and the workload on the routed netlist
(``ROOT GATE PASS``, the three figures as on the RTL).

Against route-25, the last layout signed off in the old outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-25
     - route-29 (release 1.0)
   * - Die area
     - 6,007,125 um2
     - 5,756,617 um2
   * - Utilization (routed-check)
     - 46.06%
     - 47.87%
   * - Worst setup slack (sign-off)
     - 1.8415 ns
     - 1.7881 ns
   * - Worst hold slack (sign-off)
     - 0.1509 ns
     - 0.1411 ns
   * - scan_clk latest at ss
     - 4.047 ns
     - 3.303 ns
   * - core_clk latest at ss
     - 3.432 ns
     - 3.209 ns
   * - Power at tt (workload)
     - 89.53 mW
     - 89.56 mW
   * - Wire length
     - 3.306 m
     - 3.227 m

The tag ``v1.0`` is on the commit that records this run, which differs from
a12c0cc only in this record, the README, the integration notes and the
specification's reset table. The integration notes take their figures from
this run through ``scripts/integration_figures.py``.

Release 1.1: clean make signoff of commit 28ba1df
-------------------------------------------------

A fresh clone of commit 28ba1df, beside the project's parent folder so that
the lock is compared, with an empty build folder, ran ``make -k -j2 signoff
SIGNOFF_FLAGS=--release`` at the pinned 8 threads, in 60 min 40 s, with the
two sign-offs side by side. It rebuilt route-29 (DEF sha256 1e98e006d1b2,
as before) and the ECO on it, run ``eco1`` (DEF sha256 ee20ba7b4924, the
same as the trial ECO in the work tree). Both sign-offs ended in SIGNOFF
PASS with the release bars:

::

    SIGNOFF PASS tahr_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tahr_trk_eco1: 31 passed; not applicable: rebuilt, levels, faults

``signoff_release_eco1.txt`` lists each check of ``tahr_trk_eco1`` with its
status, items and time as its ``report.json`` gives them, and the figures
and verdict lines that the run printed. The frozen check kept ports, pins,
pin order, outline and placement (49 cells added, 5 removed, none resized
or moved, 129 nets rerouted), and the goals on the frozen figures passed.
The record check compared the 16 figures of ``tahr_trk_eco1`` written by a
trial run of the same ECO (``runs/eco1.rst``). In the same make run every
project check passed: routed-check of both layouts (47.87% and 47.88%),
clock-check of both in both modes at ss and ff, the workload on both routed
netlists, the scan flush through the eight chains of the ECO netlist, the
reset state of the patched RTL, and the ten hand-off views of release 1.1
with the abstract check.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-29 (release 1.0)
     - eco1 (release 1.1)
   * - Worst setup slack (sign-off)
     - 1.7881 ns
     - 0.8589 ns
   * - Worst hold slack (sign-off)
     - 0.1411 ns
     - 0.1414 ns
   * - Power at tt (workload)
     - 89.56 mW
     - 89.58 mW
   * - Wire length
     - 3.227 m
     - 3.237 m
   * - Synthesized cells
     - 30,178
     - 30,031
