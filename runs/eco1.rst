ECO of release 1.1 on route-29
==============================

Release 1.1 fixes case E5 of the Tahr-TRK design review (a register reset
inside standby never reached the core) as an ECO on the routed database of
release 1.0, run ``route-29``. The RTL and the bench of 1.1 are the patches
``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco1-source`` applies to
a copy in ``build/tahr_trk_eco1/src``. The ECO itself is two scripts on the
database, ``eco/eco1_edit.tcl`` and ``eco/eco1_repair.tcl``, followed by the
flow's own final stage and the GDS merge. ``make`` still rebuilds route-29
unchanged: its DEF from the current commit has sha256 1e98e006d1b2, as in
the release 1.0 sign-off.

The run recorded here is ``eco1`` in ``runs/runs.csv`` (DEF sha256
ee20ba7b4924), made by the clean ``make signoff`` of commit 28ba1df
(``runs/signoff.rst``) and, with the same DEF, in the work tree before it.
The ECO takes about a minute and a half at 8 threads.

What the ECO changes
--------------------

The logic change is the one of the patched RTL, made by hand in the database
and proved equal to the synthesized patched RTL by sign-off's equivalence
check:

* The two flops of ``u_sequencer/u_cfg_running_sync`` on the gated core clock
  leave their scan chain and the layout, with the three buffers that carried
  the register domain's running level to them.
* ``u_clock_reset/u_cfg_running_sync`` (two ``sdfxtp_1``) and
  ``u_clock_reset/register_reset_held`` (``sdfxtp_1``) are new flops on the
  free core clock, with an ``a21bo_1`` for the held flop's next state and an
  ``and2b_4`` that drives ``registers_running`` into the old net of the
  sequencer. They sit at the free tree's leaf whose registers lie nearest to
  the register domain's ``running`` flop, beside the stream output register.
* ``u_sequencer/running_seen`` (``sdfxtp_4``) is a new flop on the gated
  clock, in the place of the removed synchronizer.
* The ``ID`` value is changed by nine gates ahead of ``s_axi_rdata[1:0]``:
  three ``or4`` over the read address, an ``or4b`` and an ``and2`` for the
  idle state and the pending write, an ``or3`` and an ``or2``, and an
  ``o21a`` and an ``o21bai`` that force bit 0 to 0 and bit 1 to 1 where the
  read data flops load index 0.
* Four ``buf_4`` feed new loads that lie over 150 um from their driver: the
  register domain's ``running`` flop and three scan links.

Each new cell takes the nearest row position where only fill and decap
cells lie, and those fill cells are removed. No cell of release 1.0 moves.
The new flops are scan flops. Each joins the shortest chain of core_clk ahead
of that chain's nearest flop, so the four core_clk chains stay within one
flop of each other (525, 525, 526 and 526 flops). Their clock pins join the
nearest leaf of their own tree: the free flops ``clknet_leaf_5__2064_``, and
``running_seen`` ``clknet_leaf_54__2065_``.

The repair stage then buffers the ECO's own nets for slew. Every cell of
release 1.0, every clock net and every net that the edit did not touch is
held, and every cell is locked in place while the repair runs: a first
attempt without the lock moved 1,332 cells of release 1.0 by a site or two,
which the frozen check refused. Its buffers take free row positions like the
edit's cells. The repair's wire estimate falls short of the routed wires
across the core, so it runs in rounds of extraction, repair and routing until
a round changes nothing. Round 1 added 20 buffers, round 2 nine, round 3 one
and round 4 none. Most of them sit on the two long nets between the stream
corner and the sequencer (``registers_running`` out and ``running_seen``
back, about 1.1 mm each) and on the register outputs that the ID gates load.
The rows are filled again at the end, with new fill cells named
``eco1_FILLER_*`` in the gaps only.

Frozen figures
--------------

Sign-off's frozen check compares the ECO's routed DEF with route-29's
(``[frozen]`` in ``signoff/tahr_trk_eco1.toml``). Ports, pins, pin order,
outline and placement are kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - eco1
     - Bound or note
   * - Cells added
     - 49
     - goal: at most 49 (15 of the logic change, 4 feed buffers, 30 repair
       buffers)
   * - Cells removed
     - 5
     - the two flops of the old synchronizer and three buffers, listed under
       ``except``
   * - Cells resized
     - 0
     -
   * - Cells moved
     - 0
     - goal: 0
   * - Nets rerouted
     - 129
     -

The fill and decap cells are not part of the frozen placement. The edit
removed 26 of them and the repair 33, and 60 new ones fill the gaps
(``eco1_FILLER_*``). ``scripts/pin_table.py`` regenerates the pin order from
the ECO's DEF, and it differs from route-29's only in the lines that name the
run and the DEF.

Before and after
----------------

Timing from the flow's final stage (routed, extracted, both corners in one
session, propagated clocks), for route-29 and eco1:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - route-29
     - eco1
     - Change
   * - Setup at ss: core / smp / cfg
     - 1.760 / 1.521 / 3.600 ns
     - 0.677 / 1.521 / 3.598 ns
     - core -1.083 ns
   * - Hold at ss: core / smp / cfg
     - 0.601 / 0.727 / 0.668 ns
     - 0.600 / 0.727 / 0.667 ns
     - none
   * - Setup at ff: core / smp / cfg
     - 4.308 / 7.065 / 9.114 ns
     - 4.312 / 7.065 / 9.114 ns
     - none
   * - Hold at ff: core / smp / cfg
     - 0.169 / 0.176 / 0.153 ns
     - 0.169 / 0.176 / 0.153 ns
     - none
   * - Insertion at ss, latest (mean): core / cfg / smp / scan
     - 3.209 (3.134) / 3.113 (3.090) / 2.594 (2.557) / 3.303 (3.208) ns
     - 3.209 (3.135) / 3.114 (3.091) / 2.594 (2.557) / 3.303 (3.209) ns
     - 1 ps
   * - Insertion at ff, latest: core / cfg / smp / scan
     - 1.210 / 1.163 / 1.007 / 1.234 ns
     - 1.210 / 1.163 / 1.007 / 1.234 ns
     - none
   * - Skew at ss: core / cfg / smp / scan
     - 0.205 / 0.078 / 0.194 / 0.251 ns
     - 0.205 / 0.078 / 0.194 / 0.251 ns
     - none
   * - Skew at ff: core / cfg / smp / scan
     - 0.088 / 0.045 / 0.089 / 0.091 ns
     - 0.088 / 0.045 / 0.089 / 0.091 ns
     - none
   * - Utilization (routed-check)
     - 47.87%
     - 47.88%
     - +0.01 point
   * - Cell area (flow)
     - 2,704,974 um2
     - 2,705,492 um2
     - +518 um2
   * - Worst setup / hold slack (sign-off)
     - 1.788 / 0.141 ns
     - 0.859 / 0.141 ns
     - setup -0.929 ns
   * - Sign-off with the release bars
     - SIGNOFF PASS (``tahr_trk``)
     - SIGNOFF PASS (``tahr_trk_eco1``)
     -

The insertion delay and skew come from ``make clock-check`` and
``make eco1-clock-check``. core_clk now clocks 2,102 registers (2,100 before),
and the trees end where they did. The core setup slack falls by 1.08 ns on
the new path from ``register_reset_held`` through ``registers_running``,
which crosses from the stream corner to the sequencer and fans out to the
sweep result clears. It keeps 0.68 ns at ss.

Sign-off
--------

The first trial sign-off of the ECO could not read its netlist, because a
new net and a new buffer had the same name (``eco1_feed_0``), so the
netlist, equivalence and power checks stopped with an error and three nets
had no parasitics. Its electrical check also found two pins at 0.52 ns
slew, over the 0.5 ns limit: the scan enable of ``sync_stage1``, taken from
the local branch of its chain neighbour about 1 mm away, and a repair
buffer's input that later rounds could not mend, because each round held
the buffers of the rounds before. The feed buffers were renamed, each new
flop now takes its scan enable from the nearest scan flop of any chain, and
the repair may resize the ECO's own cells. The second trial
passed every check but the frozen list, whose entries for displaced fill
cells matched nothing, since sign-off leaves fill out of the frozen
placement; they were dropped. That run wrote the figures of
``tahr_trk_eco1`` into ``runs/signoff.csv``.

The clean ``make signoff`` of commit 28ba1df then gave, for the ECO:

::

    PASS  frozen       6 of 6 items passed, 572 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tahr_trk_eco1: 31 passed; not applicable: rebuilt, levels, faults

with the worst setup slack at ss on the new path
(``u_clock_reset/register_reset_held`` into the sequencer, +0.859 ns) and
the same survivors among the mutants as release 1.0. The full list of
checks is in ``runs/signoff_release_eco1.txt``.

What was not done
-----------------

* The ECO's logic is written by hand in the edit script and proved by
  sign-off's equivalence check against the synthesized patched RTL. No tool
  computed the patch.
* The fill and decap cells that make room are not part of sign-off's frozen
  placement, so they are counted by the edit's own list only
  (``build/tahr_trk_eco1/reports/eco1_cells.txt``).
* The 30 repair buffers are more than the nets strictly need. Most are on
  the two long nets, where the repair's estimate fell short of the routed
  wire in each round. No attempt was made to plan repeaters by hand.
* The changed synchronizer is a path between related clocks, which sign-off
  times rather than lists as a crossing. An entry for it in the
  configuration was refused as a crossing that sign-off does not see.
