Routed clock guard (release 1.3.1)
==================================

Release 1.3 (``route-65``) was signed off with the project's clock check
failing: at ss the latest register of core_clk ended 3.688 ns after its
edge, cfg_clk 3.528 ns and scan_clk in shift mode 3.748 ns, over the 3.5 ns
limit of the Tahr-TRK specification (Timing targets). Release 1.3.1 keeps
the RTL, constraints, floorplan and synthesis of release 1.3 and changes
only the clock tree steps of the flow, so its layout is a new run,
``route-83``.

Where the time went
-------------------

The stage-by-stage arrival of route-65 at ss, read on its final database:

* core_clk reaches its mux at 0.53 ns, through a clkbuf_16 beside the port
  that drives 866 um (0.18 pF) to the middle of the die; the mux adds 0.40
  ns and the root clock gate 0.44 ns. The tree below the root gate starts at
  1.37 ns, and its leaves end between 3.2 and 3.7 ns after six or seven
  stages of about 0.3 ns each.
* The registers after 3.5 ns were behind seven leaves of one branch. Its
  upper cell, a buf_16, carried twelve climbed gates besides its two
  branches, and under it the tree builder had put a second level of leaf
  cells (a buffer with one to three leaf cells below it), one stage more
  than its neighbours.
* cfg_clk is balanced to the mean of core_clk by delay cells ahead of its
  mux. Four of its leaves had been padded to the mean before those cells
  went in, and ended last, at 3.51 to 3.53 ns.
* In shift mode the scan clock's feed had taken three delay cells ahead of
  the cfg_clk mux on estimated wires, which made cfg_clk the latest domain
  once routed (3.617 ns mean, against 3.440 ns for core_clk).

The tree below the root gate is about as deep as that of smp_clk, whose
3,093 registers end 2.96 ns after its edge on average. The path ahead of it
is set by the die (the clock ports are on the north edge, 1,015 um from the
middle) and by the mux and root gate of the RTL. So the fix aims at the late
branches and the delay cells, not at the depth of the tree.

Layout runs
-----------

route-74 to route-81 ran in working trees of commit 096688a, with the flow's
stages from the clock tree on, at 4 or 8 threads. route-82 and route-83 are
full runs of their commits at the pinned 8 threads. All keep the synthesis
and placement of route-65. The figures are the project's clock check at ss,
latest register (mean) in ns. ``runs.csv`` holds each run.

=========  ==========================================  ===============  ===============  ===============
Run        Change                                      core_clk         cfg_clk          scan_clk
=========  ==========================================  ===============  ===============  ===============
route-74   scan feed balanced on the routed layout     3.691 (3.412)    3.516 (3.382)    not read
           only, inv_16 beside its port
route-75   tree of inverters only                      3.899 (3.519)    3.764 (3.472)    3.911 (3.561)
route-76   route-74, tree skew limit 0.3 ns            3.689 (3.414)    3.466 (3.364)    3.694 (3.391)
route-77   route-74, at most 6 gates on a tree net     3.655 (3.416)    3.482 (3.378)    3.641 (3.349)
route-78   route-77, late branches flattened after     3.586 (3.382)    3.526 (3.387)    3.572 (3.336)
           the gates climb
route-79   route-78, routed guard on core and cfg      3.476 (3.352)    3.481 (3.385)    3.555 (3.323)
route-80   route-79, smp in the guard, gate moves,     3.399 (3.285)    3.328 (3.229)    3.411 (3.273)
           balance cells ahead of the muxes
route-81   route-80 without the flattening             3.524 (3.393)    3.482 (3.379)    3.509 (3.330)
route-82   commit c8dfc0f: guard judged by lateness    3.410 (3.306)    3.327 (3.228)    3.408 (3.282),
                                                                                          skew 0.600
route-83   commit 05bf48e: skew bounded in both steps  3.410 (3.309)    3.327 (3.228)    3.414 (3.283)
=========  ==========================================  ===============  ===============  ===============

* route-74 leaves the scan clock's balance to the routed repair on
  extracted wires. It put three delay cells ahead of the cfg_clk mux and
  left the shift-mode means at 3.421, 3.246 and 3.386 ns for the core, cfg
  and smp domains, none above the core domain. Its functional trees end
  within 12 ps of route-65's.
* route-75 gave the tree builder inverters only. The routed slew repair left
  clock nets at up to 0.426 ns, and the final open antenna check refused one
  net. A second trial with buffers at the sink clusters (cts-9) stopped in
  the tree builder, whose tree did not reach its root. An earlier trial of
  inverters only had ended core_clk at 3.413 ns, but it ran on a working
  tree left from release 1.3's work with another synthesis, so it is not
  counted, and neither are two more trials on such trees.
* A tighter skew limit for the tree builder gave the same tree at 0.3 ns
  (route-76) and a deeper one at 0.2 ns (cts-10: 4.83 to 5.10 ns on its own
  estimate, with no cell on the core port feed, so the scan feed stage
  stopped).
* With six lifted gates at most on one tree net (route-77), the upper nets
  that also drive free branches stay lighter.
* The flattening step (route-78) runs after the gates climb, on estimated
  wires. It times the way to each clock's latest register and tries its
  edits one at a time, keeping one only if that register ends earlier: a
  buffer with at most three loads is taken out, so that they hang on the
  net above it, or a gate climbs one polarity step.
* The routed guard (route-79 on) is a stage of its own, 10_clock_guard,
  between the functional and the shift-mode repair. It tries the same
  edits and three more: a faster size of a tree cell, a climb of a tree
  cell's input by one polarity step, and the move of a gate to a nearby net
  that starts earlier. Each edit is placed, routed and extracted by the
  router before it is judged, and undone unless it helps. In route-79 the smp domain ended last in shift mode (3.555 ns):
  its scan feed reaches its mux about 0.4 ns after its functional feed.
  route-80 added smp_clk to the guard, the gate moves, and a last step that
  takes out a delay cell ahead of the cfg_clk or core_clk mux while the two
  means stay within their 0.1 ns tolerance. Its sign-off groups slack,
  electrical, clocks and placement passed.
* Without the flattening (route-81) the guard stopped at 3.502 ns on
  core_clk, because no edit on the way to the latest register helped. Both
  steps are kept.
* route-82 judged an edit by the sum of the times by which registers end
  more than 0.08 ns after the mean, so that branches that end together are
  taken one by one. One kept edit lifted a whole branch of core_clk one
  polarity step and made it 0.46 ns early: skew 0.581 ns on core_clk and
  0.600 ns on scan_clk, at the limit. route-83 bounds each clock's skew in
  both steps by the tree builder's own limit (0.4 ns) or what it was.

In route-83 the flattening kept 17 edits on core_clk, which took its estimate
of the latest register from 4.106 to 3.891 ns, and none on cfg_clk. The
guard kept 8 edits of 16 tried on core_clk, none of 5 on cfg_clk and 10 of
18 on smp_clk, then took one delay cell out ahead of the cfg_clk mux. The
guard stage took 69 s. ``make gate-report`` on route-83 gives the same table of
gates and gated flops as on route-65 (``runs/gate_report.rst``).

Result
------

route-83 passes every line of ``make clock-check``. Commit 4c1274d, which
calls the trial edits through the layout hooks and is release 1.3.1, rebuilt
the same DEF (sha256 72bd214137c0). Some lines of the clock check:

::

    PASS cfg_clk ss_100C_1v60 insertion 532 registers, mean 3.228, latest 3.327 ns, limit 3.5
    PASS core_clk ss_100C_1v60 insertion 2508 registers, mean 3.309, latest 3.410 ns, limit 3.5
    PASS core_clk ss_100C_1v60 skew   0.282 ns (3.128 to 3.410), limit 0.6
    PASS smp_clk ss_100C_1v60 insertion 3093 registers, mean 2.883, latest 2.984 ns, limit 3.5
    PASS scan_clk ss_100C_1v60 insertion 6133 registers, mean 3.283, latest 3.414 ns, limit 3.5
    PASS scan_clk ss_100C_1v60 skew   0.435 ns (2.978 to 3.414), limit 0.6

What was not run or is left
---------------------------

* The guard judges edits on the slow corner's extraction alone. The fast
  corner is timed again after it, and hold is repaired on both corners
  before the shift-mode repair.
* The guard's trials are counted, not timed, so that a run repeats at the
  pinned thread count. On the repaired database of route-80 a trial of the
  guard at 6 threads kept the same edits as route-82 at 8 threads.
* The margin to the insertion limit is 0.09 ns on core_clk and scan_clk. A
  change of the RTL or the synthesis draws a new tree, and the guard may
  then stop short of the limit, as it did in route-81. ``make clock-check``
  in ``make signoff`` and in the release run tells.
* The flow was not run on another synthesis or floorplan to see how often
  both steps together meet the limit.
