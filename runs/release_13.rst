Point queue, result commit and one-flop crossings (release 1.3)
===============================================================

Release 1.2.1 broke four rules of the Tahr-TRK interface and specification
at its ports. Two were seen in simulation. The other two are reset
crossings that a zero-delay simulation cannot show. All four changed the
RTL, so release 1.3 is a new layout, ``route-65``, and not an ECO.

Causes and fixes
----------------

* **A word lost between two points after a standby.** The sequencer armed
  the next point only once the rows of the last one were written, about 14
  cycles after its last word, and the ratio dropped every word in that
  window. The normal word spacing of 21 cycles hid it, but the first word
  after a standby can follow within a few cycles. The sequencer now queues
  the next point while the current one takes words, the ratio arms it on the
  edge that takes the last word and keeps the row flags per point, and the
  result FIFO's free-entry test counts the points in flight.
* **Sweep results changing during a sweep.** The spectrum cleared and built
  ``PEAK_POWER``, ``PEAK_BIN`` and the band power in place, and wrote the
  other results one by one. It now builds them in working registers, and
  all results with ``FFT_CYCLES`` load on one strobe from a flop without
  reset, on the edge that clears ``SWEEP_BUSY`` and sets ``SWEEP_DONE``.
* **Levels that reach several flops of the other domain.** The raw command
  requests, the busy levels, acknowledges and count requests fed several
  flops of the other domain through logic. Each now enters through one flop,
  and the core runs from copies of the settings taken with the command.
* **The sample reset clearing the FIFO's read side under the running core.**
  The read side now reaches the core through a valid flop and a word
  register that ``smp_rst_n`` does not clear.

Checks before and after
-----------------------

The two directed tests are the bench's ``standby_points`` (in the standby
run) and ``sweep_results`` (in the core_reset run). The structural check is
``make crossing-check``. The RTL of release 1.2.1 is that of commit 6f784ed.

================================  ====================================  ================
Check                             Release 1.2.1 RTL                     Release 1.3 RTL
================================  ====================================  ================
standby_points, 48 standbys       DROP_COUNT 10, 38 of 48 points        DROP_COUNT 0,
                                  flagged, 10 offsets missed            48 of 48 flagged
sweep_results                     6 failures (reads in the sweep,       pass
                                  results after a core reset)
crossing-check                    14 sources reach several flops        none
twelve bench runs                 standby (22 errors) and core_reset    12 pass
                                  (7, one of them the ``ID``) fail
================================  ====================================  ================

Some lines of the standby and core_reset runs of the release 1.3 bench on
the release 1.2.1 RTL::

    BENCH FAIL at 1547.338 us: point 29: 8 words missing between points of one measurement with the result FIFO not full
    BENCH FAIL at 1912.294 us: standby at the end of a point: DROP_COUNT 10 after 48 standby entries in a measurement, expected 0
    BENCH FAIL at 1912.294 us: standby at the end of a point: GAP_COUNT 48 and 38 points flagged in tuser[1] after 48 standby entries, expected 48 of each
    BENCH FAIL at 1972.269 us: sweep results: PEAK_POWER read 0x00000002 with SWEEP_BUSY 1, 6.6 us or more before the second sweep ended, the first sweep left 0x00029d84 (9 of 277 reads)
    BENCH FAIL at 2253.369 us: sweep results: PEAK_POWER reads 0x00598264 after core_rst_n in the third sweep, the second sweep left 0x1ed22d41

Layout runs
-----------

The new flops added about 20,000 um2 of cells to the 48.07% of release
1.2.1, which left little room under the 48.5% edge of the utilization target.

=========  ======================================  ===========  =========  ============================
Run        Change                                  Setup (ns)   Util.      Outcome
=========  ======================================  ===========  =========  ============================
route-62   new RTL, flow of release 1.2.1          +1.651       48.47%     slew: 11 pins over 0.5 ns
route-63   slew repair may resize clock drivers    +1.689       48.47%     slack, electrical, clocks pass
route-64   ``ID`` 0x54524B03                       +2.253       48.53%     over the utilization target;
                                                                           one scan feed pin at 0.502 ns
route-65   high-effort synthesis, 2.5 ns margin    +1.182       48.43%     sign-off passes; insertion
                                                                           over 3.5 ns on three trees
=========  ======================================  ===========  =========  ============================

Setup is the sign-off's worst slack over every clock at ss. In route-62 the
tree builder left ``clknet_4_5__f__2215_``, a 1,270 um upper net of the core
tree on a ``clkinv_8``, with three climbed gates on it at 0.62 ns. The
routed slew repair had left every clock net to the tree, and now steps a
clock driver up within the tree's own cells. route-64 differs from route-63
only in the ``ID`` constant, and synthesis drew its cells anew. Synthesis
at high effort and with 2.5 ns of setup margin in place of 3.0 (the routed
core and sample clocks kept 1.6 and 2.2 ns at ss) gave route-65 about 5,800
um2 less area. Its sample clock keeps 0.80 ns of setup slack at ss.

Insertion delay
---------------

``make clock-check`` was first run on route-65, in the ``make signoff`` that
recorded its figures, and found three trees over the 3.5 ns limit at ss:

::

    FAIL cfg_clk ss_100C_1v60 insertion 532 registers, mean 3.396, latest 3.528 ns, limit 3.5
    FAIL core_clk ss_100C_1v60 insertion 2508 registers, mean 3.415, latest 3.688 ns, limit 3.5
    FAIL scan_clk ss_100C_1v60 insertion 6133 registers, mean 3.442, latest 3.748 ns, limit 3.5

The sign-off's own clock check tests skew, port registers and slew, and
passed. route-59 had ended core_clk at 3.338 ns. The new flops put 392 more
sinks on the core tree (2,522 against 2,130), and the tree builder gave it
176 leaf cells against 152 and one more level of its upper tree, so its own
estimate moved from 3.56 to 3.70 ns up to 3.84 to 4.02 ns. In the routed
tree 138 registers end after 3.6 ns, all behind seven leaves of one branch
whose last four cells are buf_16 within 200 um of each other. The trials
that followed are in ``runs.csv``:

* route-66 kept the synthesis of route-64 and ended core_clk at 3.608 ns, so
  the synthesis settings of route-65 are not the cause.
* cts-1 to cts-8 changed the tree builder's clusters, the distance between
  its cells, its cells and its slew aim. Its estimate of core_clk moved
  between 3.6 and 4.5 ns with no setting better on every clock.
* route-67 made the register gates leaves of the tree. The upper trees got
  shorter, but the nets behind the gates were left unbuffered (slews up to
  2 ns) and the skew grew to 0.88 ns.
* route-68 to route-73 added a routed step that moves late leaves, or climbs
  late branches one polarity step as a late gate does. The best, route-72,
  ended core_clk at 3.541 ns, but the moves loaded the nets above them and
  the core-cfg balance then put cfg_clk at 3.630 ns and scan_clk at 3.675
  ns. No trial had all three trees under the limit, so none was adopted, and
  release 1.3 is route-65 with the limit unmet.

What was not run or is left
---------------------------

* The insertion delay at ss is over the limit on three trees, as above.
  Release 1.3.1 keeps this RTL and meets the limit with a new layout,
  ``route-83`` (``runs/release_131.rst``).

* The crossing check does not look at flops without a reset. The sweep
  results, ``SWEEP_DONE`` and the commit strobe are such flops, and their
  reading rests on the specification's reasoning, not on a check.
* The reset crossings are checked by structure. No simulation lets a reset
  land between the flops that sample a level.
* The gate proof now holds the seven changed units to release 1.3 and not to
  release 1.1, so for them it proves the gates (part b) and leaves their
  function to the bench.
