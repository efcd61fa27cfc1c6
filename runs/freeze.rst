RTL freeze
==========

The RTL is frozen at commit 96d33a9. Every RTL change before it had a reason
from a report or a failing test:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Change
     - Reason
   * - c38e85f
     - CIC, ratio and sequence adders split into registered halves, loop sum
       stage, trim settings taken at the strobe, ``CHANNEL`` through one core
       flop
     - synthesis timing at ss (worst -3.34 ns, ``synth-1``)
   * - c38e85f
     - restart flag set for a point whose first word carries the gap flag
     - test=workload (point 90)
   * - 0e6ed62
     - bit-reversed address and sign extension rewritten
     - the sign-off command's RTL readers refused them (route-14)
   * - 96d33a9
     - ``FFT_CYCLES`` kept over a lone core reset, cleared with the cfg domain
     - test=core_reset

At the freeze the bench passes all 18 sign-off items, the mutants check
catches 26 of 30 and 17 of 20, and coverage is 98.6% of lines and 98.8% of
branches (see ``bench.rst``). From the freeze on, coverage runs in CI with
the bench and mutants, and an RTL change needs a reason from a report, a
review or a failing test.
