Runs
====

Every run that decided something has a record here, with its layout picture
under ``images/``. Slack is at SS (0.63 V, 100 C) for setup and FF for hold,
with 5% OCV and the specification's uncertainty, in ps. Before the clock tree
the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - area (um2)
   * - `r01 <r01_first_placement.rst>`_
     - 1b131ad
     - global placement
     - -44
     - -363
     - not run
     - 0
     - not run
     - die 52,663, cells 26,434
   * - `r02 <r02_synthesis_margin.rst>`_
     - 53f9aaa
     - global placement
     - 0.0
     - 0.0
     - not run
     - 0
     - not run
     - die 52,838, cells 26,443
   * - `r03 <r03_first_route.rst>`_
     - fbfc119
     - detailed route, fill, GDS
     - 0.0 (flow's timing)
     - 0.0
     - +4.8 (FF)
     - 0
     - 0 (router); decks not run
     - die 52,838, cells 27,240
   * - `r04 <r04_first_signoff.rst>`_
     - a2c71c4
     - whole sign-off of r03's layout
     - 0.0 (worst setup slack +21.9)
     - 0.0
     - +4.5 (FF)
     - 0
     - 97 (M6.W.2)
     - die 52,839, cells 27,240
   * - `r05 <r05_signoff.rst>`_
     - c874e7a
     - port buffers, ECO stage, GDS, whole sign-off
     - 0.0 (worst setup slack +19.7)
     - 0.0
     - +5.1 (FF)
     - 0
     - 0
     - die 52,839, cells 27,296
   * - `r06 <r06_signoff_pass.rst>`_
     - ee3e8c1, ccbc846
     - whole sign-off of r05's layout, and ``make signoff`` from a clean
       checkout: SIGNOFF PASS
     - 0.0 (worst setup slack +19.7)
     - 0.0
     - +5.1 (FF)
     - 0
     - 0
     - die 52,839, cells 27,296
   * - `r07 <r07_hold_causes.rst>`_
     - 4e8bfd3 and its three drafts
     - global route, three runs at an 11% allowance
     - 0.0 (flow's timing)
     - 0.0
     - +8.4 to +9.4 (FF, flow's timing)
     - 0
     - not run
     - die 49,725, cells 26,830
   * - `r08 <r08_outline.rst>`_
     - 4e8bfd3
     - detailed route, ECO, GDS at the 7% allowance; sign-off's layout,
       logic, deck and timing groups
     - 0.0 (worst setup slack +30.9)
     - 0.0
     - +8.4 (FF)
     - 0
     - 0
     - die 48,878, cells 26,820
   * - `r09 <r09_mutants.rst>`_
     - d456592
     - mutants of two draws, bench, coverage, gate-level simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r10 <r10_clean_signoff.rst>`_
     - 51edfac
     - ``make signoff`` from a clean checkout: SIGNOFF PASS
     - 0.0 (worst setup slack +30.9)
     - 0.0
     - +8.4 (FF)
     - 0
     - 0
     - die 48,878, cells 26,820
   * - `r11 <r11_review_fixes.rst>`_
     - 83437f2
     - review fixes; ``make signoff`` from a clean checkout: SIGNOFF PASS
     - 0.0 (worst setup slack +31.8)
     - 0.0
     - +8.5 (FF)
     - 0
     - 0
     - die 48,878, cells 26,808
   * - `r12 <r12_release.rst>`_
     - 6295e55
     - release 1.0: ``make signoff`` under the release bars and ``make
       handoff`` from a clean checkout: SIGNOFF PASS
     - 0.0 (worst setup slack +31.8)
     - 0.0
     - +8.5 (FF)
     - 0
     - 0
     - die 48,878, cells 26,808

   * - `r13 <r13_mutant_proofs.rst>`_
     - 3663be3
     - mutant survivors against the equivalence checker: none proved
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r14 <r14_eco1.rst>`_
     - e68eb38
     - ECO 1 on release 1.0's database; sign-off of the ECO level
     - 0.0 (worst setup slack +21.1)
     - 0.0
     - +8.5 (FF)
     - 0
     - not run (in r17)
     - die 48,878, cells 885 added, 339 removed

   * - `r15 <r15_release_try.rst>`_
     - 25aa1af
     - first release run of both levels from a clean checkout: release
       level SIGNOFF PASS; ECO level FAIL (``electrical``, slew 321.9 ps on a
       new scan link)
     - 0.0 (release level +31.8; ECO level's slack check passed)
     - 0.0
     - +8.5 (FF, release level)
     - 0
     - 0 (release level); ECO level not run
     - die 48,878

   * - `r16 <r16_mutant_units.rst>`_
     - f26b0c5
     - mutant survivors proved at one unit: none proved
     - 
     - 
     - 
     - 
     - 
     - 

   * - `r17 <r17_release_run.rst>`_
     - 52e0de8
     - second release run of both levels from a clean checkout: release
       level SIGNOFF PASS; ECO level FAIL (``electrical``, slew 355.6 ps on
       seven new scan links)
     - 0.0 (release level +31.8; ECO level's slack check passed)
     - 0.0
     - +8.5 (FF, release level)
     - 0
     - 0 (release level); ECO level not run
     - die 48,878

   * - `r18 <r18_eco_level.rst>`_
     - 295c4d7
     - ECO level alone from a clean checkout, long links split: FAIL
       (``electrical``, five scan-enable pins at 324.3 ps; ``clocks``, 62.5
       ps at TT), 29 checks pass
     - 0.0 (worst setup slack +18.9)
     - 0.0
     - +8.5 (FF)
     - 0
     - 0
     - die 48,878, cells 1,138 added, 339 removed

   * - `r19 <r19_scan_enable.rst>`_
     - ce1acae
     - ECO level, scan enable from the nearest register: ``electrical`` and
       ``slack`` alone, one pin at 323.1 ps
     - 0.0 (worst setup slack +18.8)
     - 0.0
     - +8.5 (FF)
     - 
     - not run
     - die 48,878, cells 1,142 added, 339 removed

   * - `r20 <r20_held_drivers.rst>`_
     - d938fbe
     - ECO level, buffers beside held drivers and registers near their
       clock leaf: ``electrical``, ``slack`` and ``clocks`` alone pass
     - 0.0 (worst setup slack +13.6)
     - 0.0
     - +8.5 (FF)
     - not run
     - not run
     - die 48,878, cells 1,328 added, 339 removed
   * - `r21 <r21_release_1_1.rst>`_
     - 75716c2
     - both levels from a clean checkout under the release bars: SIGNOFF
       PASS on each, own checks pass (release 1.1)
     - 0.0 (release level +31.8; ECO level +13.6)
     - 0.0
     - +8.5 (FF, both levels)
     - 0
     - 0 (both levels)
     - die 48,878, cells 1,328 added, 339 removed
   * - `r22 <r22_eco_net_trace.rst>`_
     - 43ad25a
     - analysis of r21's ECO layout: nets routed again, by class
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2,651 nets (2,124 by the stage's own count)
   * - `r23 <r23_fast_first_placement.rst>`_
     - 0528be9
     - 1.2 GHz grade, first synthesis and placement, then global route
     - -123.1 placed, 0.0 on global routes (+13.4)
     - -2.9 ns placed (func), 0.0 on global routes
     - +5.1 (global routes)
     - 0
     - not run
     - die 48,878, design 27,540 (57.53% of the core)
   * - `r24 <r24_fast_area.rst>`_
     - 100322a
     - 1.2 GHz grade, routed and through the ECO stage (flow's figures)
     - +6.7
     - 0.0
     - +2.1
     - 0
     - not run
     - die 48,878, design 27,185 (56.79% of the core)
   * - `r25 <r25_eco_survivors.rst>`_
     - ea6e084
     - ECO level's mutants again with the test patch (design, bench, mutants)
     - not run
     - not run
     - not run
     - not run
     - not run
     - ECO's RTL and layout unchanged; 27 of 30 and 19 of 20 caught
   * - `r26 <r26_fast_signoff.rst>`_
     - 100322a
     - 1.2 GHz grade, whole sign-off (working build): 28 passed, power, IR
       and record failed on the bench's period and the missing record; own
       checks pass; released DEFs rebuilt byte for byte
     - +13.6
     - 0.0
     - +1.1
     - 0
     - 0
     - die 48,878, design 27,185 (56.79% of the core)
   * - `r27 <r27_fast_record.rst>`_
     - 100322a layout, 13d834e bench
     - 1.2 GHz grade, whole sign-off with the bench at 833 ps and
       ``--record``: SIGNOFF PASS; then under the release bars: SIGNOFF
       PASS (31 passed)
     - +13.6
     - 0.0
     - +1.1
     - 0
     - 0
     - die 48,878, design 27,185; 75.4 mW at TT, IR 1.75%
   * - `r28 <r28_eco_release_tests.rst>`_
     - 9a0eec9 (ECO tree), r21's ECO layout
     - ECO level under the release bars with the test patch: SIGNOFF PASS
       (31 passed)
     - +13.6
     - 0.0
     - +8.5
     - 0
     - 0
     - die 48,878, cells 1,328 added, 339 removed
   * - `r29 <r29_release_1_2.rst>`_
     - 2450abe (sign-off), 974b3bc (hand-off)
     - all three levels from a clean checkout under the release bars:
       SIGNOFF PASS on each, own checks pass, three hand-off packages
       (release 1.2)
     - 0.0 (release level +31.8; ECO level +13.6; grade +13.6)
     - 0.0
     - +1.1 (FF, grade; +8.5 on the released levels)
     - 0
     - 0 (all three levels)
     - die 48,878; grade's design 27,185 (56.79% of the core)
   * - `r30 <r30_power_analysis.rst>`_
     - db41740
     - release 1.1's routed layout read by power (sign-off's power check
       alone): 66.21 mW, of which the macros 40.06 and the logic 26.15
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r31 <r31_small_frame_cycles.rst>`_
     - db41740
     - simulation only: the bench's small frame at four clock periods
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r32 <r32_lp_layout.rst>`_
     - 230eb1f
     - low-power version: two first layouts, global routes judged by a power
       estimate (45.5 mW), then routed with the ECO stage
     - +12.8 on global routes (flow)
     - 0.0
     - +2.2 (flow, after the ECO stage)
     - 0
     - not run
     - die 48,878; design 27,111 (56.64% of the core)
   * - `r33 <r33_lp_signoff.rst>`_
     - 230eb1f
     - low-power version: whole sign-off, then again with its figures
       recorded: SIGNOFF PASS at 45.82 mW
     - +21.8
     - 0.0
     - +0.8 (FF)
     - 0
     - 0
     - die 48,878; 45.82 mW at TT, IR 1.10%
   * - `r34 <r34_release_1_3.rst>`_
     - 20bc70c
     - all four levels from a clean checkout under the release bars:
       SIGNOFF PASS on each, own checks pass, four hand-off packages
       (release 1.3)
     - 0.0 (release level +31.8; ECO level +13.6; grade +13.6; version +21.8)
     - 0.0
     - +0.8 (FF, version; +1.1 grade; +8.5 released levels)
     - 0
     - 0 (all four levels)
     - die 48,878; version 45.82 mW at TT
   * - `r35 <r35_stream_error_scan_enable.rst>`_
     - c58471d to 1ee54b8
     - the ``stream_error`` repair and ``scan_en`` timed in shift: all four
       levels laid out again; ring inputs given 30 ps of flow hold margin
       after sign-off's timing found misses that the flow did not see
     - +13.3 (flow, release 1.0; ECO +12.4, grade +15.9, version +11.7)
     - 0.0
     - -14.3 (FF, ring input, first layout); +8.4 flow, final
     - 0
     - not run
     - die 48,878; design 26,792 (release 1.0)
   * - `r36 <r36_release_1_4.rst>`_
     - 1ee54b8, c208e65
     - whole sign-off of all four levels with figures recorded: SIGNOFF
       PASS on each after the ECO's edit list was mended; own checks pass
       (release 1.4)
     - 0.0 (release level +19.3; ECO level +14.8; grade +19.6; version +19.8)
     - 0.0
     - +3.1 (FF, grade; +8.2 release level, +8.6 ECO, version +2.7)
     - 0
     - 0 (all four levels)
     - die 48,878; version 45.72 mW at TT

From r04 on, slack and DRC are sign-off's figures, and the DRC deck runs on
the sample of windows that the sign-off command draws (113 of 561 up to
r06, 103 of 512 at the outline of r08). The area
column gives the die and the flow's design area (cells, taps and macros).
``runs/signoff.csv`` holds the main figures of the last whole run, as
``signoff run --record`` writes them. Later whole runs are held within 2%
of it.
