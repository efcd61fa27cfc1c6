Power by kind and unit
======================

Release 1.1
-----------

Release 1.1 (run ``eco1``) draws 89.576 mW at tt on the workload test, by
the sign-off of the clean ``make signoff`` of commit 28ba1df. The tables
below are the output of ``scripts/power_breakdown.py`` on that sign-off's
``power/instances.tsv`` and ``report.json`` and on the routed DEF of the run
(sha256 ee20ba7b4924), with ``build/`` the build folder of that run:

.. code-block:: bash

   python3 scripts/power_breakdown.py build/tahr_trk_eco1/signoff \
       build/tahr_trk_eco1/final/tahr_trk.def \
       --limits signoff/tahr_trk_eco1.limits.toml --out power_eco1.rst

The script sorts every leaf instance into one kind. Memory is every macro,
with its Liberty power from the table and the fixed 3 mW per macro of the
sign-off configuration. Flops are every sequential cell other than a clock
gate, the clock gates are the ``sdlclkp`` and ``dlclkp`` cells, and the
clock tree is each buffer, inverter, delay cell or mux that drives a net
marked ``USE CLOCK`` in the DEF. Units are the first level of the instance
name, grouped as in the cell budget of the synthesis setup. The total must
equal ``power_mw`` of ``report.json`` within 0.01 mW, and it does.

By kind
~~~~~~~

========================  ======  ===========  ============  ==========  ========  =======
Kind                       Cells  Internal mW  Switching mW  Leakage mW  Total mW    Share
========================  ======  ===========  ============  ==========  ========  =======
Memory, macros (Liberty)       9       30.833         0.034       0.127    30.993   34.6 %
Memory, fixed per macro        9            -             -           -    27.000   30.1 %
Flop                        5717       16.182         0.482       0.000    16.664   18.6 %
Clock gate                     1        0.006         0.009       0.000     0.015    0.0 %
Clock tree                   342        2.473         7.403       0.000     9.876   11.0 %
Other                     313166        1.580         3.447       0.001     5.028    5.6 %
Total                     319235       51.074        11.375       0.128    89.576  100.0 %
========================  ======  ===========  ============  ==========  ========  =======

The kinds agree with the sign-off's own groups: ``macro_power_mw`` 57.993,
``sequential_power_mw`` 16.664, ``clock_power_mw`` 9.891 (tree and gate) and
``combinational_power_mw`` 5.028.

By unit
~~~~~~~

======================================  =========  =======  =============  =============  ========  ========
Unit                                    Memory mW  Flop mW  Clock gate mW  Clock tree mW  Other mW  Total mW
======================================  =========  =======  =============  =============  ========  ========
CIC decimators and gain trim                    -    4.696              -              -     1.130     5.826
FFT                                             -    1.984              -              -     0.175     2.159
Mixers                                          -    0.794              -              -     1.102     1.896
Ratio                                           -    1.793              -              -     0.037     1.830
Registers                                       -    0.780              -              -     0.013     0.793
Loop                                            -    0.721              -              -     0.019     0.740
Spectrum                                        -    1.296              -              -     0.008     1.304
Sample FIFO and configuration crossing          -    2.384              -              -     0.027     2.411
Sequencer, capture and result stream            -    1.665              -              -     0.006     1.671
NCO and clock and reset controller              -    0.457          0.015          0.039     0.143     0.654
Memory wrappers                            57.993        -              -              -     0.358    58.351
Clock tree                                      -        -              -          9.837         -     9.837
Top-level glue and port buffers                 -    0.095              -              -     2.008     2.104
Total                                      57.993   16.664          0.015          9.876     5.028    89.576
======================================  =========  =======  =============  =============  ========  ========

Memory includes the fixed power of each macro. Cells without a unit are in
the clock tree row when they drive a clock net, and in the top-level row
otherwise. The root gate and the clock muxes sit in ``u_clock_reset``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The memories take 65% of the block, and almost all of their Liberty power is
internal power at the clock pins. The macros' Liberty views, as the sign-off
writes them, carry internal power on ``clk0`` and ``clk1`` only. The four
2 KB macros with both ports on ``core_clk_gated`` draw the same 4.381 mW
each, although two of them serve capture and two the results, and a port on
the half-rate ``cfg_clk_root`` costs about half as much as one on the core
clock. The power follows the port clocks, which are those of the Tahr-TRK
specification, section "Memories", rather than the accesses:

==================================  ========================  ==========
Macro                               Port clocks (0 / 1)       Liberty mW
==================================  ========================  ==========
``u_capture_ref``, ``_test``        core gated / core gated   4.381 each
``u_result_lo``, ``_hi``            core gated / core gated   4.381 each
``u_spectrum``                      core gated / cfg          3.304
``u_fft_bank0``, ``_bank1``         core gated / core gated   3.042 each
``u_twiddle``                       cfg / core gated          2.294
``u_nco_table``                     cfg / smp                 1.788
==================================  ========================  ==========

The per-macro figures are the ``u_macro`` rows of ``instances.tsv``. The
fixed 27 mW (nine macros at 3 mW) does not depend on activity, so the
release 1.2 goal of 55 mW leaves 28.0 mW for everything else, against
62.576 mW in release 1.1.

The flops draw 16.66 mW, of which 16.18 mW is internal power and 0.48 mW
switching at their outputs. The CICs and gain trim on the 60 MHz
``smp_clk_root`` lead with 4.70 mW, then the sample FIFO and configuration
crossing (2.38 mW), the FFT (1.98 mW), the ratio (1.79 mW), the sequencer,
capture and stream (1.67 mW) and the spectrum (1.30 mW). Combinational logic
is only 5.03 mW, mostly the CIC and mixer arithmetic (1.13 and 1.10 mW) and
the top-level repair and port buffers (2.01 mW).

The clock tree takes 9.88 mW in 342 cells, three quarters of it (7.40 mW)
switching power of the clock nets, which the drivers carry. The macros'
Liberty power, the flops and the tree together draw 57.5 mW of the 62.6 mW
that is not fixed.

Release 1.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The comparison mode was run on route-29 against eco1, from the same build
folder and with ``--limits signoff/tahr_trk.limits.toml``. Release 1.0 draws
89.564 mW, so the ECO adds 0.012 mW, 0.010 mW of it in the clock and reset
controller that holds its new flops.

Checks of the script
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown_selftest.sh`` gives the script the clean sign-off
and two damaged copies, and passes only if each copy is refused for its own
reason:

.. code-block:: text

   $ bash scripts/power_breakdown_selftest.sh build/tahr_trk_eco1/signoff \
         build/tahr_trk_eco1/final/tahr_trk.def /tmp/pb_selftest \
         --limits signoff/tahr_trk_eco1.limits.toml
   PASS clean: power_breakdown: tahr_trk_eco1 89.576 mW, equal to report.json power_mw; wrote /tmp/pb_selftest/clean.rst
   PASS unparsable: power_breakdown: /tmp/pb_selftest/unparsable/power/instances.tsv line 273506 (antbuf25880) total_w: '0.0.1' is not a number
   PASS total: power_breakdown: total 89.576 mW does not match report.json power_mw 89.626
   power breakdown selftest: PASS

Run from a scratch copy of the scripts in which the total check was
removed, the self-test fails as it should:

.. code-block:: text

   PASS clean: ...
   PASS unparsable: ...
   FAIL total: accepted
   power breakdown selftest: FAIL

The other refusals were tried once by hand on damaged copies. Each exits
with status 1 and one line:

==============================================  ==============================================================
Damage                                          Message (paths shortened)
==============================================  ==============================================================
``total_w`` column dropped                      ``instances.tsv has no column total_w``
``total_w`` of a row set to ``nan``             ``line 5 (ANTENNA_12) total_w: nan is not a finite number``
``switching_w`` of a row set to -0.001          ``line 5 (ANTENNA_12): negative power -0.001 W``
row listed twice                                ``line 6: instance ANTENNA_12 is listed twice``
header only                                     ``instances.tsv has no instances``
no ``instances.tsv``                            ``instances.tsv does not exist``
row with five fields                            ``line 7: 5 fields, the header has 6``
macro ``total_w`` doubled                       ``(u_capture_ref/u_macro): total_w 0.0087617 is not the sum of its parts``
``power_mw`` removed from ``report.json``       ``report.json has no figure power_mw``
``--macro-mw`` for the 1 KB macro only          ``macro u_capture_ref/u_macro (sky130_sram_2kbyte_1rw1r_32x512_8) has no fixed power``
no option and no ``macro_power_mw``             the same, naming the missing options and figure
2.5 mW given for the 2 KB macro                 ``macro power 55.493 mW does not match report.json macro_power_mw 57.993``
route-29's DEF with eco1's sign-off             ``... differ in 173 instances (first: FILLER_278_4098)``
DEF without ``USE CLOCK``                       ``noclock.def has no net marked USE CLOCK``
unit ``u_loop`` renamed in table and DEF        ``unit u_newunit is in no group of the cell budget``
==============================================  ==============================================================

Limits of the breakdown:

* The unit groups are a copy of the synthesis cell budget. A new unit makes
  the script fail until its table is extended, and a change of the budget's
  groups is not followed by itself.
* A clock buffer on a net that the DEF does not mark ``USE CLOCK`` counts as
  other logic. Clock cells inside a unit (the clock muxes, 0.039 mW) stay in
  that unit's row.
* Without ``--limits`` or ``--macro-mw`` the fixed power is taken from
  ``macro_power_mw`` and shared evenly among the macros. That is exact for
  release 1.1, where every macro has 3 mW, and would misplace power between
  units if the macros had different fixed power.
* Internal and total power of an instance may be down to -1 nW, because
  the kit's Liberty tables give some idle cells a few pW below zero (386
  rows in eco1, the worst -21 pW at ``u_cic_trim/_2216_``). Anything lower
  is refused as negative.
* Glitch power is not in the sign-off's figures, and the 3 mW per macro is
  the configuration's number, not a result of the run.

Release 1.2
-----------

Release 1.2 (run ``route-59``, commit 23020b7) draws 51.562 mW at tt on the
same workload, by the sign-off of the clean release run of that commit,
against the goal of at most 55 mW. Route-42 (commit 441e522) drew 51.602 mW,
route-48 (commit e54afee) 51.616 mW and route-52 (commit 974619a)
51.468 mW; the four differ in the clock trees, the scan clock's feed and the
repairs alone. The tables set route-59 beside release 1.1, and were
printed by

.. code-block:: bash

   python3 scripts/power_breakdown.py build/tahr_trk/signoff build/tahr_trk/final/tahr_trk.def \
       --limits signoff/tahr_trk.limits.toml \
       --compare ../rel11/build/tahr_trk_eco1/signoff_power ../rel11/build/tahr_trk_eco1/final/tahr_trk.def

with ``../rel11`` a fresh clone of commit 28ba1df, whose ``make eco1-gds``
built the eco1 DEF again (sha256 ee20ba7b4924, as in its release run), and
whose ``signoff run signoff/tahr_trk_eco1.toml --only power`` gave
89.576 mW, as that run did. The difference is release 1.1 less release 1.2.
Both totals equal their runs' ``power_mw``.

By kind
~~~~~~~

========================  ===========  ================  =============
Kind                      tahr_trk mW  tahr_trk_eco1 mW  Difference mW
========================  ===========  ================  =============
Memory, macros (Liberty)        1.800            30.993        +29.193
Memory, fixed per macro        27.000            27.000          0.000
Flop                            8.759            16.664         +7.905
Clock gate                      0.331             0.015         -0.315
Clock tree                      8.653             9.876         +1.222
Other                           5.020             5.028         +0.008
Total                          51.562            89.576        +38.014
========================  ===========  ================  =============

The fixed macro power is given per macro by the sign-off configuration or the command line.

By unit
~~~~~~~

======================================  ===========  ================  =============
Unit                                    tahr_trk mW  tahr_trk_eco1 mW  Difference mW
======================================  ===========  ================  =============
CIC decimators and gain trim                  3.370             5.826         +2.457
FFT                                           1.998             2.159         +0.161
Mixers                                        1.837             1.896         +0.058
Ratio                                         0.474             1.830         +1.356
Registers                                     0.458             0.793         +0.334
Loop                                          0.668             0.740         +0.072
Spectrum                                      0.733             1.304         +0.570
Sample FIFO and configuration crossing        0.294             2.411         +2.118
Sequencer, capture and result stream          1.113             1.671         +0.558
NCO and clock and reset controller            0.614             0.654         +0.040
Memory wrappers                              29.256            58.351        +29.095
Clock tree                                    8.548             9.837         +1.289
Top-level glue and port buffers               2.199             2.104         -0.095
Total                                        51.562            89.576        +38.014
======================================  ===========  ================  =============

Memory includes the fixed power of each macro. Cells without a unit are in the clock tree row when
they drive a clock net, and in the top-level row otherwise.

Where it went
~~~~~~~~~~~~~

- The memory port gates take the macros' Liberty power from 30.99 to
  1.80 mW. Every port but the NCO table's read port now sees a clock edge
  on at most 6% of its cycles. The NCO table keeps 1.00 of the 1.80 mW,
  because the NCO reads it in 97% of ``smp_clk`` cycles.
- The register gates halve the flops' power (16.66 to 8.76 mW). The sample
  FIFO and the configuration crossing gain most (2.41 to 0.29 mW), with 96%
  and 90% of their flops gated, then the CICs (5.83 to 3.37 mW), whose
  integrators load in every cycle and stay ungated.
- The clock tree falls by 1.22 mW only, because the gates stand at the
  leaves: the tree above them still switches in every cycle, and 151 gates
  and their driver copies and delay cells add to it. The gates themselves
  take 0.33 mW.
- What remains is 27.0 mW of fixed macro power, which the configuration
  sets at 3 mW a macro, 8.8 mW in flops (the FFT's pipeline, the mixers and
  the CIC integrators load in every cycle) and 8.7 mW of tree. The fixed
  power is half of the total, and the goal leaves 28 mW for the rest.

