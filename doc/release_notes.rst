Arbutus-DSC release notes
=========================

Arbutus-DSC is one flat block in ASAP7 with nine SRAM macros, and each
release adds a level of it. Release 1.0 is the block ``arbutus_dsc`` at
1.06 GHz (943 ps at SS). Release 1.1 adds ECO 1, ``arbutus_dsc_eco1``, as a
scripted stage on release 1.0's routed database. Release 1.2 adds a 1.2 GHz
grade of release 1.1, ``arbutus_dsc_fast``, laid out anew and closed at
833 ps at SS. Release 1.3 adds the low-power version ``arbutus_dsc_lp``, and
release 1.4 carries the ``stream_error`` repair and the timing of
``scan_en`` in shift into all four levels, each laid out again. Every figure
below names the run that made it, and the run records give the reports
behind each. The figures of releases 1.0 to 1.3 are those of their own
layouts.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run
     - levels signed off
   * - 1.0
     - 6295e55
     - r12
     - ``arbutus_dsc``
   * - 1.1
     - 75716c2
     - r21
     - ``arbutus_dsc``, ``arbutus_dsc_eco1``
   * - 1.2
     - 974b3bc (sign-off run on 2450abe)
     - r29
     - ``arbutus_dsc``, ``arbutus_dsc_eco1``, ``arbutus_dsc_fast``
   * - 1.3
     - 20bc70c
     - r34
     - all four
   * - 1.4
     - 1f126a7
     - r36
     - all four

Release 1.0
-----------

Release 1.0 is commit 6295e55 (run r12). The RTL is frozen at commit
4712e84. Neither the ECO nor the grade changes its RTL, and its final DEF is
rebuilt byte for byte in later releases (r26, r29), so ``make signoff``
still rebuilds its database and its recorded figures.

Layout and sign-off figures come from run r11, the whole sign-off of commit
83437f2 from a clean checkout (layout scripts of that commit, synthesized
netlist of the frozen RTL, testbench of d456592), and the own reports come
from the same run. The release runs r12, r15, r17, r21 and r29 rebuilt the
same layout and repeated every recorded figure.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured (r11)
     - status
   * - core clock at SS
     - 943 ps, setup uncertainty 30 ps, 5% OCV
     - worst setup slack +31.8 ps (overdrive blend ``u_od1``), TNS 0
     - met
   * - hold at FF
     - 8 ps uncertainty
     - worst hold slack +8.5 ps
     - met
   * - scan shift at 100 MHz
     - ``shift`` mode at both corners
     - worst setup slack +705 ps, hold +8.5 ps
     - met
   * - port budgets
     - stream 380 ps, calibration 510/470 ps, frame store 470 ps, pixel
       340/420 ps, ring and scan 40%
     - met by sign-off's constraint and clock checks
     - met
   * - clock skew
     - registers on port paths near their mean arrival (sign-off); 50 ps
       over the registers, SRAMs within 120 ps (SS) or 75 ps (FF) ahead and
       40 ps behind them (own report)
     - ``clk`` 31.7 ps at SS and 27.7 ps at FF over 11,474 flops; SRAMs
       from 68.2 ps ahead to 30.1 ps behind at SS; insertion 343 ps at SS
     - met
   * - stall and shared-value nets
     - no negative slack, transition within 320 ps, at both corners
     - worst setup +54.5 ps and hold +19.3 ps (tile weights, overdrive
       table); worst transition 166.1 ps; buffer depth at most 6
     - met
   * - throughput
     - at least 1.99 pixels a cycle
     - 2.00 (bench run ``workload``)
     - met
   * - decoded pixel to output
     - at most 11 cycles
     - 10 cycles by construction (specification, Pipeline and latency)
     - met in the RTL, checked by the unit bench of the correction units
   * - group cadence
     - one three-pixel group every three cycles
     - no bubble inside a line at 2.00 pixels a cycle (``workload``)
     - met
   * - cells
     - about 50,000 planned; the limits plan 100,000 and allow 1.5 times
       that at synthesis
     - 75,031 logic cells at synthesis (75,233 with buffers and ties)
     - planned size corrected to about 75,000
   * - utilization
     - 56%
     - 56.01% planned; 56.00% routed (cells, taps and macros over the core)
     - met
   * - outline
     - twice as wide as tall; die at most 50,000 um2 (locked goal)
     - die 312.66 x 156.33 um (48,878 um2), core 310.50 x 154.17 um
     - met
   * - SLVT share
     - at most 28% of cells
     - 6.4% of the final netlist
     - met
   * - static IR drop
     - 3% per rail
     - VDD 1.46%, VSS 1.00%, fed over the M9 pins
     - met (SRAM power is an estimate from the specification's figures and the macros' Liberty)
   * - signals and supply layers
     - signals M1 to M7, supply M8 and M9
     - signals M2 to M7, mesh on M8 over the SRAMs and M9 over the core
     - met
   * - DRC and LVS
     - no marker beyond a stock block's; every pin on its net
     - 0 markers on the 103 windows sampled; no open, short or port fault
     - met
   * - functional sign-off checks
     - bench, coverage, mutants, gate-level simulation, equivalence
     - 12 runs pass on the RTL and both netlists; 99.5% of lines and 98.8%
       of branches; 27 of 30 mutants caught (bar 26) and 19 of 20 in
       control logic (bar 14)
     - met

Power at the typical corner on the ``workload`` run is 65.8 mW (r11). The
block is flat, so there is no hierarchy to time flat, and sign-off times it
whole.

Release 1.0 closed the following:

- the specification, the interface description and the review table, the
  reference model and its vectors, and the whole RTL at full size with two
  slices
- the self-checking testbench in 12 runs, bit-exact against the model,
  with mutants and coverage at sign-off's bars
- constraints for ``func`` and ``shift``, synthesis, the designed floorplan
  at the locked outline with an allowance measured on the routed runs,
  supply mesh, scan swap and 16 chains shared 11 and 5 by clock, stitched
  by location and ordered by leaf net after the tree, placement with
  buffered ports, clock trees with each SRAM's offset chosen from its
  paths, global and detailed routing with fill, the ECO stage and the GDS
  merge
- hold buffers settled at their causes, from 8,275 (r05) to 1,962 (r11), by
  endpoint class in `r07 <../runs/r07_hold_causes.rst>`_,
  `r08 <../runs/r08_outline.rst>`_ and
  `r11 <../runs/r11_review_fixes.rst>`_
- sign-off: SIGNOFF PASS in both modes and at both corners from a clean
  checkout (r11), with the main figures recorded in ``runs/signoff.csv``,
  and again under the release bars (r12, r15, r17, r21, r29)
- the hand-off package (``make handoff``): GDS, LEF, final netlist, SPEF,
  Liberty at SS, FF and the typical corner, the SDC of each mode, the pin
  order, the small-frame report and the routed net report at both corners,
  with a manifest of commit and run, and the hand-off notes
- the project's own checks, each shown failing on a bad input: the
  floorplan and scan targets on the placed and on the routed layout, a
  scan-shift simulation through all 16 chains, a four-state simulation in
  which no control output is unknown after reset, the SLVT share, the routed
  clock-tree and stall-net reports at both corners, and the agreement of the
  hand-off views with each other and with the package's manifest

The RTL in ``rtl/`` was frozen at commit 4712e84. A later change needs a
reason from a report, a review or a failing test, recorded in ``runs/``.
Release 1.4 made the first (r35).

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which adds ``blank_on_error``
(register 0, bit 2). With it set, the pixels of a corrupt frame are sent and
written back as zero from the first group that the stream's data marks. The
ECO is a scripted stage on release 1.0's routed database, with its RTL,
bench, model and vector changes as a patch in ``eco/``.

Release 1.1 is commit 75716c2 (run r21). ``make signoff
SIGNOFF_RECORD=--release`` on a clean checkout of that commit rebuilt
release 1.0 and then the ECO on it, and both levels gave SIGNOFF PASS under
the release bars, with an empty pending list. The own checks of both levels
passed on the same build, the ECO's vector check once pytest was installed
for the run's Python (r21). The `hand-off notes <handoff.rst>`_ describe the
ECO's package in their section Release 1.1.

Release 1.1 is judged with the same limits as release 1.0, under the ECO's
own name. Its figures come from run r21, the whole sign-off of both levels
and the own checks on a clean checkout of commit 75716c2. The ECO stage is
described in r14, and its last changes in r18 to r20.

.. list-table::
   :header-rows: 1

   * - target (release 1.1)
     - limit
     - measured
     - status
   * - released layout held
     - ports, pins, pin order, outline and every released cell's place
       (the ECO's frozen table)
     - no change; 339 dead gates removed, as listed
     - met
   * - ECO size
     - at most 1,400 cells added, no released cell moved, at most 3,000
       nets routed again (goals set from the edit list)
     - 1,328 cells added, 0 moved, 0 resized, 2,651 nets routed again
     - met
   * - core clock at SS
     - as release 1.0
     - worst setup slack +13.6 ps (calibration beat to a corner-row SRAM),
       TNS 0
     - met
   * - hold at FF
     - as release 1.0
     - worst hold slack +8.5 ps
     - met
   * - slew, capacitance
     - 320 ps at SS
     - worst slew 250.1 ps at SS, on a released register
     - met
   * - clock slew
     - 60 ps at the typical corner
     - 44.0 ps
     - met
   * - scan
     - every register scanned, chains of a clock within a flop
     - 11 ``clk`` chains of 1,048 and 5 ``ring_clk`` chains of 951; shift
       passes through all 16 on the final netlist (own check)
     - met
   * - static IR drop, power
     - 3% per rail
     - 1.46%; 66.2 mW at the typical corner
     - met (SRAM power is an estimate from the specification's figures and the macros' Liberty)
   * - SLVT share
     - at most 28% of cells
     - 6.5% of the final netlist (own check)
     - met
   * - functional sign-off checks
     - bench, coverage, mutants, gate-level simulation, equivalence to the
       resynthesized netlist
     - all pass: 99.8% of lines and 99.1% of branches; 26 of 30
       mutants caught (bar 26) and 19 of 20 in control logic (bar 14); the
       planted late blanking fails the bench
     - met

The ECO's test patch, added in release 1.2, catches one more mutant (27 of
30, r25). With it, the ECO level's whole sign-off under the release bars
passed again with 31 checks (r28), and setup, hold and power held at
+13.6 ps, +8.5 ps and 66.2 mW.

Release 1.1 closed the following:

- ECO 1: the specification, interface description and model describe
  ``blank_on_error`` with its first blanked group defined by the stream's
  data; a one-reviewer review of the change (cases 20 to 25 of the review
  table, each fixed); the patch in ``eco/`` with five bench runs extended
  (escape, fullness clamp, cut-short frames with a starved lane and with
  padding first, the bit changed by commit both ways, a core reset in a
  blanked frame, backpressure as in ``small_frame``) and a planted fault
  that starts the blanking a group late; the scripted stage on release
  1.0's routed database (``flow/functional_eco.tcl``), the ECO's sign-off
  configuration with its frozen table and goals, the ECO level in ``make
  signoff`` and ``make handoff``, and the ECO level's lock, design and bench
  in CI
- release 1.1's sign-off: SIGNOFF PASS on both levels under the release
  bars from a clean checkout (r21), and the ECO's hand-off package built
  from that layout
- review case 15: ``ring_reset_commit`` now forces the core to take a
  pending image on the first of the two ``clk`` edges in which it still sees
  the request after a ring reset, and a copy whose update register clears on
  ring reset fails it

Release 1.2
-----------

Release 1.2 is release 1.1 with a 1.2 GHz speed grade, the level
``arbutus_dsc_fast``. It is release 1.1's RTL laid out anew and closed at
833 ps at SS in release 1.1's die, core, pin shapes and pin order, so the
chip can place either grade in the same spot.

Release 1.2 is commit 974b3bc (run r29). ``make signoff
SIGNOFF_RECORD=--release`` on a clean checkout of commit 2450abe rebuilt all
three levels, and each gave SIGNOFF PASS under the release bars with an
empty pending list, the grade with 31 checks passed. The own checks of all
three levels passed on the same build, and ``make handoff`` then built the
three packages. Commit 974b3bc changes only the clock period at which the
grade's package runs its small-frame report (833 ps in place of 943 ps),
which no sign-off stage reads. The final DEFs of all three levels equal
those of the working build byte for byte (r29).

The grade is judged with its own limits, which differ from release 1.1's in
the period (833 ps) and the macro powers for the IR analysis. Its figures
come from runs r26 and r27, the whole sign-off of the grade's layout (commit
100322a, working build), and from the grade's own checks on the same build.
r26 failed on power, IR drop and the record, because the bench still ran at
943 ps and the grade had no recorded figures. With the bench at 833 ps
(13d834e, no layout change), r27 gave SIGNOFF PASS with 30 checks passed and
recorded the figures, then SIGNOFF PASS under the release bars with 31
passed. The clean ``make signoff`` of r29 rebuilt the same final DEF and
repeated every figure below.

.. list-table::
   :header-rows: 1

   * - target (1.2 GHz grade)
     - limit
     - measured (run)
     - status
   * - outline and pins
     - die, core, pin shapes and pin order of release 1.1's final layout
     - 0 changes (r26, frozen table)
     - met
   * - core clock at SS
     - 833 ps, setup uncertainty 30 ps, 5% OCV
     - worst setup slack +13.6 ps (stream input to ``u_ingress``), TNS 0
       (r26)
     - met
   * - hold at FF
     - 8 ps uncertainty
     - worst hold slack +1.1 ps (r26)
     - met
   * - scan shift at 100 MHz
     - ``shift`` mode at both corners
     - setup +582 ps, hold +1.1 ps (r26); shift through all 16 chains on the
       final netlist (own check)
     - met
   * - port budgets and port registers
     - stream 380 ps, calibration 510/470 ps, frame store 470 ps, pixel
       340/420 ps, ring and scan 40%
     - met; ``clk`` port registers within 9.3 ps of the mean arrival
       (limit 41.7 ps) (r26)
     - met
   * - clock trees
     - own report: 50 ps over the registers, SRAMs within 120 ps (SS) or
       75 ps (FF) ahead and 40 ps behind
     - ``clk`` skew 26.6 ps at SS and 18.4 ps at FF, insertion 317.1 ps at
       SS; SRAMs from 57.1 ps ahead to 9.6 ps behind at FF (r26)
     - met
   * - stall and shared-value nets
     - no negative slack, transition within 320 ps, at both corners
     - stall +78.5 ps, tile weights +42.9 ps (depth 7), overdrive table
       +164.8 ps at SS; hold at least +17.0 ps at FF (r26)
     - met
   * - slew
     - 320 ps at SS
     - worst 305.3 ps, a scan-enable pin (r26)
     - met
   * - throughput and latencies
     - 1.99 pixels a cycle; 11 cycles; a group every three cycles
     - 2.00 (``workload``); the RTL and its latencies are release 1.1's
     - met
   * - utilization
     - planned 56%, routed within one point
     - planned 56.80%, routed 56.79% (r24, own check in r26)
     - met
   * - cells, hold buffers
     - 150,000 at synthesis
     - 78,707 at synthesis; 86,181 placed with taps; 701 hold buffers (r24)
     - met
   * - SLVT share
     - at most 28% of cells
     - 12.3% of the final netlist (own check, r26)
     - met
   * - power and static IR drop
     - 3% per rail; macro power 2.27, 1.70 and 0.91 mW
     - 75.4 mW at TT on ``workload`` (66.2 mW for release 1.1, r21); drop
       1.75% on VDD and 1.14% on VSS (r27)
     - met (SRAM power is an estimate from the specification's figures and the macros' Liberty)
   * - DRC, LVS, routing
     - no marker beyond a stock block's; every pin on its net
     - pass (r26)
     - met
   * - functional sign-off checks
     - bench, coverage, mutants, gate-level simulation, equivalence
     - all pass; 27 of 30 mutants caught (bar 26) and 19 of 20 in control
       logic (r26)
     - met

Release 1.2 closed the following:

- the 1.2 GHz grade's layout: synthesis at 833 ps, the floorplan from
  release 1.1's outline, macros and pins, and the block's stages with the
  grade's settings (``flow/settings_fast.tcl``), read by path class at the
  first placement (r23) and brought into the utilization band (r24); every
  path class meets without an RTL change, so the registered write stage of
  the corner-row SRAMs that the specification describes is held in reserve
- the grade's section of the specification, reviewed by one reviewer (cases
  26 to 34 of the review table, each fixed in the text), the grade's own
  checks and hand-off package (r26), and its lock, design and bench in CI
- the ECO's test patch (``eco/arbutus_dsc_eco1_tests.patch``), which catches
  one more of the ECO level's mutants (27 of 30), with the other survivors'
  reasons (r25); the trace of the ECO's nets routed again (r22); ``make
  signoff`` stops before its first stage when a command or Python module is
  missing
- release 1.2's sign-off: SIGNOFF PASS on all three levels under the
  release bars from one ``make signoff`` on a clean checkout, with every
  own check passing, and the three hand-off packages built from that layout
  (r29)

Release 1.3
-----------

Release 1.3 adds the level ``arbutus_dsc_lp``, release 1.1's function at
943 ps with its power on ``workload`` at the typical corner at least 20%
under release 1.1's 66.19 mW, so at most 52.9 mW. It is a new layout in
release 1.1's die, core, pin shapes and pin order, and releases 1.0, 1.1 and
1.2 are not changed: their final DEFs rebuild byte for byte (r32).

Release 1.1's routed layout was read by power first (r30). Of its 66.21 mW,
40.06 mW is the macros', 13.10 mW from the specification's figures and the
rest from their Liberty, which charges 1.345 pJ on every clock edge whether
or not the chip enable is high. The chip enables are high in 10.9% to 31.6%
of the run, so 20.2 mW of that energy falls in cycles without an access.
The specification's section on the version weighs five measures against
these figures and takes one: a clock gate in front of each SRAM, enabled by
its chip enable, with the tree stage hanging each gate on the register tree
in its SRAM's place. Its review added cases 35 to 42 to the review table.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result (r33)
     - status
   * - core clock at SS
     - 943 ps, setup uncertainty 30 ps, 5% OCV
     - +21.8 ps, TNS 0
     - met
   * - hold at FF
     - 8 ps uncertainty
     - +0.8 ps
     - met
   * - scan shift at 100 MHz
     - ``shift`` mode at both corners, all chains
     - setup +680 ps, hold +0.8 ps; shift through all 16 chains (r32)
     - met
   * - power at TT on ``workload``
     - at most 52.9 mW
     - 45.82 mW (logic alone 25.90 mW, macros 19.91 mW)
     - met (SRAM power is an estimate from the specification's figures and
       the macros' Liberty)
   * - static IR drop
     - 3% per rail
     - VDD 1.10%, VSS 1.10%
     - met
   * - outline and pins
     - release 1.1's die, core, pin shapes and pin order
     - 0 changes; routed utilization 56.64%
     - met
   * - SLVT share
     - at most 28% of cells
     - 5.5%
     - met
   * - throughput and latency
     - at least 1.99 pixels a cycle; latencies as release 1.1
     - 2.00; first word 23 cycles after its last needed input in
       ``workload`` (its first six stream words, the last beat of corner row 1
       and, with overdrive, the first frame-store response)
     - met
   * - functional sign-off checks
     - bench, coverage, mutants, gate-level simulation, equivalence
     - all pass, 27 of 30 mutants, 19 of 20 control
     - met

Release 1.3 is commit 20bc70c. ``make signoff SIGNOFF_RECORD=--release``
on a clean checkout of it rebuilt all four levels in 16 minutes, with final
DEFs equal to those of the working build and, for the three released levels,
to r29's. It gave SIGNOFF PASS on each level under the release bars, every
own check passed, and it ended with status 0 after 3 hours and 5 minutes.
``make handoff`` then built the four packages (r34).

Release 1.4
-----------

Release 1.4 mends two faults on every level, since all four share the
stream ingress of ``rtl/`` and the block's constraints.

- A valid, fully delivered frame could set ``stream_error`` when the next
  frame's first word waited. In phase 1 of a group the demultiplexer's stall
  request counts a padding word that may not be needed, and the ingress took
  it as want of data. A lane is now fed a zero word only while its
  registered stall is up, when the request is exact (commit c58471d). The
  bench's ``core_reset`` and ``ring_reset`` runs read a ``reset_case`` frame
  that ends in this way, and both fail on the RTL before the repair.
- ``scan_en`` was held at 1 by case analysis in ``shift``, so no path from it
  was timed. It is now timed in ``shift`` against 40% of the period on each
  clock, to every scan flop and clock gate of that clock, at both corners.
  The hand-off views add timing models of ``shift`` at SS and FF with its
  setup and hold, and the own scan-enable report gives its paths on each
  level.

Each level was laid out again (r35): release 1.0's block from the mended
``rtl/``, the ECO stage on that database, and the grade and the version
from release 1.1's outline. The flow repairs hold on the inputs timed
against ``ring_clk`` with 30 ps of margin, because its two-corner session
reads their reference clock later than sign-off does, and the ECO's edit
list is now found on 65,536 random values (r36).

Release 1.4 is commit 1f126a7. Its whole sign-off (r36) gave SIGNOFF PASS on
all four levels with their figures recorded, and every own check passed:

.. list-table::
   :header-rows: 1

   * - target (r36)
     - ``arbutus_dsc``
     - ``arbutus_dsc_eco1``
     - ``arbutus_dsc_fast``
     - ``arbutus_dsc_lp``
   * - setup at SS, TNS
     - +19.3 ps, 0
     - +14.8 ps, 0
     - +19.6 ps, 0 (833 ps)
     - +19.8 ps, 0
   * - hold at FF
     - +8.2 ps
     - +8.6 ps
     - +3.1 ps
     - +2.7 ps
   * - ``scan_en`` in ``shift``
     - setup +4,745 ps, hold +38.8 ps
     - setup +4,702 ps, hold +38.9 ps
     - setup +4,892 ps, hold +43.6 ps
     - setup +4,684 ps, hold +25.2 ps
   * - power at TT on ``workload``
     - 65.84 mW
     - 66.26 mW
     - 75.19 mW
     - 45.72 mW (goal 52.9)
   * - static IR drop, VDD and VSS
     - 1.16%, 0.84%
     - 1.16%, 0.84%
     - 1.03%, 1.26%
     - 1.23%, 0.98%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Throughput (2.00 pixels a cycle), latency (first word 23 cycles after its
last needed input in ``workload``), the SLVT share, DRC, LVS and the outline
are met on every level, as r36 gives.

Known weaknesses
----------------

These weaknesses are known at release 1.4, each with the run that shows it.

- The 1.2 GHz grade has little margin: hold +3.1 ps at FF and the worst slew
  315.8 ps against 320 ps on a scan-enable pin whose buffer serves 32 loads
  (r36), with its area near the band's top (r24). Its
  synthesis pins the gate order that gave the least area of four draws, and
  the routed area moved by some 50 um2 between draws.
- The ECO level's survivors 9, 12, 26 and 110 are argued, not proved, to
  change no output under legal inputs (r25).
- The ECO stage's repair also splits 135 released long nets that carry no
  new load (r22).
- Mutants survive the design's own bench, each with the reason in
  `r09 <../runs/r09_mutants.rst>`_. Four of the first draw were argued to
  change no output (a read-ahead threshold in lane 0's demultiplexer, the
  reset value of the configuration's apply flag, a term of the overdrive
  rule that the apply rule covers, lane 0's demultiplexer activity term),
  and four of a second draw likewise or to change only timing that the
  interface leaves free. The equivalence checker proved none of the eight
  (r13). Six stayed undecided after 1,200 s each, and two are not equal.
  One counterexample commits on the ring before its reset has ended, which
  the interface forbids (ring reset synchronizer), and the other is an SRAM
  chip enable in idle cycles that no output reads. Tried again at the
  smallest module that holds each of the six undecided ones (r16), five are
  not equal there, by inputs that the rest of the block never gives, and
  mutant 93 stayed undecided. No bench test can catch a mutant that no
  legal input shows, so these stay argued, not proved.
- The DRC deck runs on a sample of windows (103 of 512 in each level,
  r29), and the kit has no LVS deck, so LVS traces metal and vias only.
- In release 1.0's layout, hold repair adds 1,889 buffers (r35). In r11's
  layout, 1,462 of its 1,962 were on functional data, most of them on the
  calibration and frame-store response registers behind their ports, 196 on
  scan links that cross leaf nets, and 304 on SRAM inputs, mostly the
  corner-row SRAMs, whose clocks cannot move earlier because their write
  data has under 20 ps of setup.
- The flow times both corners in one session, where ``ring_clk``'s mean
  arrival at FF reads about 18 ps later than sign-off's one-corner figure,
  so its hold repair on the inputs timed against ``ring_clk`` works to a
  margin of 30 ps. Without it those inputs missed hold at FF by up to 14 ps
  in sign-off (r35).
- The ``ring_clk`` tree keeps long branches (r07), and its skew is widened
  on purpose by the two buffers ahead of the ring segment's clock gate.
- ECO 1's edit list finds changed logic by simulating both netlists on
  random values, and the sign-off equivalence check is what proves the
  result (r14). With 4,096 values, one reused gate of the new release 1.0
  layout differed from the new logic in a case too rare to show, and that
  check failed on ``u_dec1.frame_blank``; 65,536 values are now drawn (r36).
  The stage added 1,385 cells against its goal of 1,400 (r36).
- Some scan links of the ECO's new registers run over 200 um, because the
  chains of the demultiplexers' region had no room for all of them. Each
  link over 10 um is buffered beside its driver, on both sides of the new
  register (76 buffers in r15), since one unbuffered output broke the slew
  limit.
- A released net whose new inputs lie far from its driver, which the ECO
  stage holds, feeds them through a buffer beside that driver (220 nets in
  r20), so the change adds more cells than its logic alone.
- A lane starved against a full rate buffer blanks from the fullness clamp
  before it, but its ``stream_error`` timing depends on the arrival of
  words, so the vector generator sets that frame's flag itself (r14).
- The locked bench's random backpressure depends on the clock period. The
  pixel sink, the calibration memory and the frame store draw on every
  ``clk`` edge from time zero, and the traffic starts after a configuration
  phase whose length is fixed in ns by the 10 ns ring clock. The draws spent
  before the first stream word (1,746 at 943 ps, 1,976 at 833 ps) therefore
  shift the backpressure of the whole run, and the small frame took 4,016
  cycles at 943 ps and 4,045 at 833 ps. Counts compare only at one period,
  and the ``workload`` run, whose ready and valid are always high, gives the
  same figures at both (r31).
- The low-power version passes hold at FF by +2.7 ps (r36). Its saving rests on
  the macros' generated views, which charge the same energy on every clock
  edge at all three sizes, so it is an estimate (r30).
- Two whole sign-off runs side by side on four threads each, as
  ``make signoff`` runs them, peaked at 47.8 GB of the machine's 48.3 GB
  (r34), so nothing else may run beside them.
- The bench cannot see a gated SRAM clock edge, because each macro samples
  its chip enable as well, so a mutant that opens a gate too often changes
  no output. The own gated-clock check counts each macro's clock edges
  against its chip-enable cycles instead (r32).
