ECO of release 1.1
==================

These files made release 1.1 as an ECO on the routed database of release 1.0
(run ``route-29``). No later layout needs them, and neither ``make`` nor CI
reads this folder. They run only at commit 28ba1df, where the Makefile holds
their targets and ``signoff/`` holds the two sign-off files kept here::

    git checkout 28ba1df && make eco1-gds && make -k signoff SIGNOFF_FLAGS=--release

``eco1_edit.tcl`` and ``eco1_repair.tcl`` (with ``eco1_procs.tcl``) change the
database, and ``rtl.patch`` and ``tb.patch`` turn the RTL and bench of release
1.0 into those of release 1.1. The run is recorded in ``runs/eco1.rst``.
