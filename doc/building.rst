Tahr-TRK build and checks
=========================

The Makefile builds ``tahr_trk`` from the RTL to the GDS and the hand-off
views, and runs the sign-off command and the project's own checks on the
result. Each stage saves its database under ``build/tahr_trk`` and reruns
only when the content of its inputs changes. ``build`` can be a link to a
scratch disk. The flow runs at a pinned 8 threads, because the router's
results repeat exactly only at a fixed thread count.

Tools
-----

The project needs the sign-off command ``signoff``, whose verdict alone signs
the design off (only SIGNOFF PASS is signed off), the sky130A PDK with its
SRAM macros under ``$PDK_ROOT``, OpenROAD (for the pictures), Verilator,
Python 3 with NumPy, and the team's synthesis, place-and-route, simulation
and equivalence tools. ``tools/README.rst`` names them with their versions and
the steps they run.

Test command
------------

The test command, which CI runs, is::

    make -k -j2 ci

It runs the reference model's check, the sign-off command's lock, design,
bench, mutants and coverage checks, the proof of the register gates and its
self-test, the proofs of mutants 93, 105 and 113 with their self-tests, the
crossing check and its self-test, the four-state reset check, the workload on the RTL with
the root gate and memory gate monitors and their self-tests, the flow
through detailed placement with its checks and their self-tests, the scan
flush on the placed netlist, the equivalence proof and the early sign-off of
the placed layout. A clean clone of commit 53d1f8d with an empty HOME passed
``.ci/run`` in 4 min 40 s on a 15-core machine, with the pinned 8 threads
and ``.ci/run`` calling ``make -k -j2 ci`` as it does now.

A plain ``make`` builds every stage from synthesis to the GDS and the
hand-off views. ``make -k signoff`` adds the sign-off and the project's own
checks of the routed layout, and ``SIGNOFF_FLAGS=--release`` gives the
release bars.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Does
   * - ``make synth``
     - synthesis at the slow corner, with the cell count per unit
   * - ``make floorplan``
     - macros, pins, taps and the power grid
   * - ``make place``
     - scan flop swap, global placement, chain stitching, detailed placement
       and the placed timing report
   * - ``make equivalence``
     - proof of the placed netlist against the RTL
   * - ``make check-floorplan``
     - the placed layout against the floorplan and scan targets
   * - ``make scan-flush``
     - a pattern shifted through every scan chain of the placed netlist
   * - ``make early``
     - the sign-off command's early checks on the placed layout
   * - ``make image``
     - the layout picture
   * - ``make gds``
     - clock trees with their late branches flattened, routing, the routed
       repair, the routed clock guard on late branches, two rounds of
       antenna repair, the slew ECO, fill and the merged GDS
   * - ``make views``
     - the hand-off views in ``build/tahr_trk/handoff``: GDS, LEF abstract,
       netlist with and without supply pins, SPEF at maximum and minimum RC,
       a Liberty model at ss and one at ff (each from a session with its own
       corner alone) and stand-alone func and shift SDC
   * - ``make views-check``
     - the LEF abstract against the routed layout (size, every port on its
       side and layer); ``views-check-selftest`` shows it refusing a damaged
       copy
   * - ``make workload-rtl``, ``make workload-netlist``
     - the testbench's sustained workload on the RTL or the routed netlist,
       with the stop and restart figures, the root gate pulse check and the
       memory gate monitor on all 18 memory ports;
       ``memory-gate-selftest`` shows the monitor refusing gates that drop
       the edge after an access
   * - ``make gate-proof``
     - every unit proved against its reference RTL with the register gates
       as wires (release 1.1, or release 1.3 for the seven units whose
       function changed there), and every flop behind a closed gate proved to
       hold (a few seconds); ``gate-proof-selftest`` shows a gate whose enable
       misses a load condition refused
   * - ``make crossing-check``
     - every flop and reset net whose lone reset can change it in the other
       domain's cycle reaches at most one flop or gate of core or cfg that
       lacks that reset (about 1 s); ``crossing-check-selftest`` shows a
       small block with a raw request and a raw reset refused
   * - ``make gate-report``
     - clock gates and gated flops of each unit on the routed layout
   * - ``make power-breakdown``
     - the sign-off's power by cell kind and unit; ``power-breakdown-selftest``
       shows damaged copies refused
   * - ``make clock-check``
     - insertion delay and skew per domain at ss and ff on the routed layout,
       in both modes
   * - ``make routed-check``
     - utilization (48.0 +- 0.5%), aspect ratio, die area and the floorplan
       targets on the routed layout
   * - ``make mutant-proof``, ``make mutant-93-proof``
     - the proofs that mutants 105 and 113 of the sign-off's draw change no
       port of the ratio unit, and mutant 93 none of the clock and reset
       unit (seconds each); ``mutant-proof-selftest`` and
       ``mutant-93-proof-selftest`` show damaged copies refused
   * - ``make bench-carry``
     - test=backpressure with the case of the test-pattern count's first
       carry (``+sequence_carry=1``, 8.7 ms simulated), which the sign-off's
       runs leave out for its length
   * - ``make memory-slack``
     - the worst setup slack at ss from each memory's read data and into its
       inputs, on the sign-off's database
   * - ``make reset-state``
     - a four-state simulation in which no control output may stay unknown
       after reset
   * - ``make signoff``
     - every stage from a clean checkout to the GDS, the sign-off,
       routed-check, clock-check, the workload on the routed netlist, the
       scan flush through the routed chains, the reset state, the views with
       their check, the memory slack, the sequence carry run, the power
       breakdown and the crossing check; ``SIGNOFF_FLAGS`` passes ``--record`` or ``--release`` to
       the sign-off command. It runs under ``make -k -j2`` too.
   * - ``make ci``
     - the checks of the placed design with their self-tests, the model
       check, the bench, mutants, coverage, the gate proof, the mutant
       proofs and the crossing check

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``doc``
     - specification, interface, pin order, design review table, integration
       notes, these build notes and the release notes
   * - ``rtl``
     - SystemVerilog of every unit, one module per file
   * - ``tb``
     - the self-checking top-level testbench and the pending list
   * - ``model``
     - the bit-exact reference model and the generator of the test cases
   * - ``tests/cases``
     - the generated cases (tables, frames, expected spectra)
   * - ``constraints``
     - SDC for the functional and shift modes
   * - ``flow``
     - the Tcl flow library and the block's setup, floorplan and grid
   * - ``scripts``
     - the project's checks and their self-tests
   * - ``tests``
     - monitors bound into the design, proofs, the reset-state bench and the
       crossing check's self-test block
   * - ``eco``
     - the ECO scripts and patches of release 1.1, which run only at commit
       28ba1df
   * - ``signoff``
     - the sign-off configuration, the locked limits and the supply points
   * - ``tools``
     - everything that names the team's tools
   * - ``runs``
     - the run table, the run records and excerpts of the sign-off reports

In ``runs/``, ``runs.csv`` is the run table and ``signoff.csv`` holds the
sign-off figures. ``clock_gating.rst`` records the clock tree runs with the
gates, ``power.rst`` the power of release 1.1 against 1.2, and
``gate_report.rst`` the gates and gated flops per unit.
