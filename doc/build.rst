Building and testing Arbutus-DSC
================================

Arbutus-DSC is built in four levels from one checkout: release 1.0's block
``arbutus_dsc``, ECO 1 (``arbutus_dsc_eco1``) as a stage on its routed
database, and the 1.2 GHz grade (``arbutus_dsc_fast``) and the low-power
version (``arbutus_dsc_lp``), each laid out from release 1.1's outline,
macros and pins. Everything is built in ``build/``. Stages are
redone when the content of their inputs changes.

Tests
-----

The test command is ``.ci/run``. It runs the model's tests, checks that the
committed vectors are the model's, runs the unit benches, runs
``signoff run signoff/arbutus_dsc.toml --only lock,design,bench,coverage,mutants``,
takes the design through global placement, holds it to the floorplan and scan
targets, proves the placed netlist equal to the RTL and runs the early
sign-off on the placed layout, and runs the own checks. It takes about 20
minutes. It also applies the ECO's patch and its test patch, runs the
patched model's tests, checks the ECO's vectors, and runs the ECO level's
lock, design and bench. For the 1.2 GHz grade and the low-power version it
builds each copy of the sources, runs its model tests and vectors, and its
lock, design and bench, and for the version the check that each macro's
clock rises only in the cycles with its chip enable high, with that check's
failing case on release 1.1's RTL.
The grade's and the version's synthesis and layout, and their early
sign-off, run outside CI, in ``make signoff``, to keep CI near 20 minutes.

Sign-off
--------

``make signoff`` first checks that every command and Python module it calls
is there (``make prerequisites``), then rebuilds everything from a clean
checkout to the GDS: release 1.0, the ECO on its routed database, the
1.2 GHz grade and the low-power version. It runs the whole sign-off of the
levels two at a time, release 1.0 beside the ECO level and then the grade
beside the version, each on ``SIGNOFF_JOBS`` threads (four), and then the own
checks on each final netlist and routed database.
``make signoff SIGNOFF_RECORD=--release`` runs it under the release bars.

With all four levels, two at a time, it took 3 hours and 5 minutes (r34):
16 minutes to build the four levels, 79 and 77 minutes for the two pairs of
sign-off runs, and the own checks after them. Two runs side by side peaked
at 47.8 GB of the machine's 48.3 GB, so nothing else should run beside
them. With three levels in turn it also took 3 hours and 5 minutes (r29). Building the
three levels took 11 minutes, their sign-off runs 50, 54 and 56 minutes, and
the own checks 13 minutes. With two levels it took about two hours (r21: 7
minutes to build both, 51 for release 1.0's run and 50 for the ECO level's,
then 9 minutes of own checks), and the grade added about 30 minutes of
build and 55 of sign-off (r26).

Make targets
------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make synth``
     - ``build/synth/arbutus_dsc.v`` and its cell count
   * - ``make place``
     - floorplan, scan swap, first placement, stitch and placement in
       ``build/flow/``
   * - ``make picture``, ``make picture-final``
     - layout, supply and congestion pictures of the placement or of the
       final layout
   * - ``make cts``, ``make route``, ``make eco``, ``make gds``
     - clock trees with repair, global and detailed route with fill, the ECO
       stage with ``build/flow/final.def``, ``final.v`` and ``final.spef``,
       and ``final.gds``
   * - ``make check-floorplan``, ``make check-floorplan-fails``
     - the floorplan and scan targets, and the check failing on a bad case
   * - ``make check-floorplan-final``, ``make check-floorplan-final-fails``
     - the same on the final DEF, with the routed utilization
   * - ``make hold-report``
     - hold buffers by the class of endpoint behind them, and scan links by
       leaf net
   * - ``make equivalence``
     - the placed netlist against the RTL
   * - ``make early``
     - early sign-off on the placed DEF
   * - ``make signoff``
     - whole sign-off of the four levels and the own checks on each final
       layout
   * - ``make ci-function``, ``ci-eco-function``, ``ci-fast-function``,
       ``ci-lp-function``
     - the sign-off's lock, design and bench of each level as CI runs them,
       with coverage and mutants for release 1.0
   * - ``make check-vectors``, ``make unit``
     - vectors against the model, and the unit benches
   * - ``make scan-sim``, ``make four-state``, ``make vt-share``
     - the own checks, each with a ``-fails`` target that shows it failing;
       ``SCAN_NETLIST`` and ``VT_LAYOUT`` name another netlist
   * - ``make net-report``, ``make clock-report``
     - the routed reports on the stall and shared-value nets and on the
       clock trees, at both corners, each with a ``-fails`` target
   * - ``make scan-enable-report``
     - the routed report on the paths from ``scan_en`` to every SE pin of the
       scan flops and clock gates in mode ``shift``, setup at SS and hold at
       FF, with a ``-fails`` target
   * - ``make views``, ``make views-check``
     - the hand-off views in ``build/views/`` (GDS, LEF, netlist, SPEF,
       Liberty of mode ``func`` at SS, FF and the typical corner and of mode
       ``shift`` at SS and FF, SDC of each mode, pin order) and their check,
       with ``views-check-fails``
   * - ``make handoff HANDOFF_RUN=rNN``
     - the hand-off package in ``build/handoff/``: the views, the
       small-frame report, the routed net report at both corners and
       ``MANIFEST.csv``, checked; ``handoff-check-fails`` shows the check
       failing; ``make handoff`` builds all four levels' packages
   * - ``make small-frame-report``
     - the small configured frame on the RTL, with its traffic settings
   * - ``python3 model/make_cases.py``
     - regenerates ``tests/cases``
   * - ``make eco-tree``, ``eco-synth``, ``eco-edit``, ``eco-route``,
       ``eco-gds``
     - ECO 1: the patched copy in ``build/eco/tree``, its synthesis, the edit
       list against release 1.0, the stage on release 1.0's database and the
       GDS, in ``build/eco/``
   * - ``make eco-check-vectors``, ``make eco-picture``
     - the patched model's tests and vectors, and a picture of the new cells
   * - ``make handoff-eco``
     - the ECO's hand-off package in ``build/eco/handoff/`` (``make handoff``
       builds all three)
   * - ``make fast-tree``, ``fast-synth``, ``fast-place``, ``fast-route``,
       ``fast-layout``
     - the 1.2 GHz grade: its copy of the sources in ``build/fast/tree``, its
       synthesis at 833 ps, and the block's stages from release 1.1's
       outline, macros and pins to the GDS, in ``build/fast/``
   * - ``make fast-path-classes CLASS_DB=... CLASS_SPEF=...``
     - worst slack and failing endpoints by path class on the grade's netlist,
       placement or routed database
   * - ``make fast-check-vectors``
     - the grade's model tests and vectors
   * - ``make signoff-fast-checks``, ``make handoff-fast``
     - the grade's own checks and its hand-off package in
       ``build/fast/handoff/``
   * - ``make lp-tree``, ``lp-synth``, ``lp-place``, ``lp-grt``, ``lp-route``,
       ``lp-layout``
     - the low-power version: its copy of the sources with the power patch
       in ``build/lp/tree``, its synthesis, and the block's stages from
       release 1.1's outline, macros and pins to the GDS, in ``build/lp/``
   * - ``make lp-stage-activity LP_STAGE=7_grt``, ``make lp-stage-power``
     - the workload's activity on the netlist of a stage before routing, and
       the power estimate of that stage; ``POWER_DB`` and ``POWER_ACTIVITY``
       name another layout to compare
   * - ``make power-breakdown POWER_LEVEL=eco1``
     - sign-off's power check of one routed level alone, split by SRAM, unit
       and clock tree; ``power-breakdown-fails`` shows the split failing
   * - ``make sram-activity``, ``make lp-sram-gating``
     - each SRAM's access duty and idle input toggles on ``workload``, and
       the version's gated-clock check; ``lp-sram-gating-fails`` shows it
       failing on release 1.1
   * - ``make lp-check-vectors``, ``make signoff-lp-checks``,
       ``make handoff-lp``
     - the version's model tests and vectors, its own checks and its
       hand-off package in ``build/lp/handoff/``
   * - ``make prerequisites``
     - the commands and Python modules that ``make signoff`` needs, checked
       before its first stage; ``prerequisites-fails`` shows the check failing
   * - ``make mutant-proofs``, ``make mutant-unit-proofs``
     - the argued mutant survivors against the equivalence checker, at the
       block and at one unit, each with a ``-fails`` target

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``doc/``
     - specification, interface description, review table, hand-off notes,
       release notes and this guide
   * - ``rtl/``
     - one module per file; ``rtl/models/`` holds the SRAM and clock-gate
       models for simulation
   * - ``tb/``, ``tests/``
     - top-level testbench, unit benches, generated vectors, planted faults
   * - ``model/``
     - reference model and vector generator
   * - ``constraints/``, ``flow/``, ``scripts/``
     - SDC, layout scripts, own checks
   * - ``signoff/``
     - sign-off configurations of the four levels, the locked limits and
       the pending list
   * - ``eco/``
     - ECO 1's patch to the released sources and its test patch, the
       low-power version's power patch, and the planted faults of the ECO
       level, the grade and the version
   * - ``tools/``
     - everything specific to the team's tools
   * - ``runs/``
     - table of runs, run records and pictures
   * - ``.ci/``
     - the test command
