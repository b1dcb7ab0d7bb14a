r08: closure at the locked outline
==================================

The outline joined the locked limits as a goal, a die of at most 50,000 um2.
With the hold buffers settled at their causes (r07) the growth from the
synthesized cells with scan twins to global route was 7.2%, so the allowance
went from 25% to 7%, and the floorplan solved a core of 571 rows for 56% (layout
scripts of commit 4e8bfd3, synthesized netlist of the frozen RTL). The
columns and the east region scaled by 1.187 from the plan, against 1.210 at
r05's size, so each column lost about 2% of its width. ``make eco gds``
rebuilt the layout from the floorplan; each stage took under two minutes on
8 threads.

The layout groups of sign-off then ran on this layout (``signoff run
--only`` with every layout, logic, decks and timing check, the goals and
gate-level simulation, ``--out build/signoff-r08``, 41 minutes)::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 103 of the die's 512 windows; --seed draws others
  PASS  ir           2 of 2 items passed
  SIGNOFF FAIL arbutus_dsc (not signed off): 22 passed; failed: gatesim, goals

The goals check failed only because the bench, which gives the throughput
figure, was not in the run; the die goal passed. Gate-level simulation failed
``small_frame`` on both netlists while the testbench was being extended in
the same checkout (r09). With the bench finished, ``--only
bench,coverage,gatesim --out build/signoff-tb`` passed all 24 gate-level
items, and the whole run was repeated on the final commit (r10).

.. image:: images/r08_routed.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
   * - die (um)
     - 325.08 x 162.54, 52,839 um2
     - 312.66 x 156.33, 48,878 um2
   * - core (um), rows
     - 322.92 x 160.38, 594
     - 310.50 x 154.17, 571
   * - utilization, placed / routed (cells, taps and macros over the core)
     - 51% / 53%
     - 55.3% / 56.0%
   * - hold buffers
     - 8,275
     - 2,071
   * - scan links across leaf nets
     - 5,125 of 15,909
     - 792 of 16,018
   * - longest scan chain
     - about 2,377 flops (``ring_clk``)
     - 1,043 flops (``clk``)
   * - worst setup slack, func at SS (ps)
     - +19.7
     - +30.9 (``u_od0.along_high[1][0]`` to ``u_od0.delta8[1][4]``)
   * - worst hold slack at FF (ps)
     - +5.1
     - +8.4 (to the scan input of ``u_dec0.g_substream[1].u_entropy.size_hot[4]``)
   * - worst setup slack, shift at SS (ps)
     - +602
     - +671
   * - static IR drop, VDD / VSS
     - 1.99% / 1.35%
     - 1.40% / 1.01%
   * - power, typical corner, ``workload`` (mW)
     - 65.4
     - 65.8
   * - cell area (um2, sign-off)
     - 13,121
     - 12,650
   * - wire length (um)
     - 499,240
     - 523,019
   * - SLVT share of the final netlist
     - 5.6%
     - 6.5%

Hold buffers by the endpoint behind them (``make hold-report``)::

  class   r05    r08
  sram    217    201
  scan   2942    356
  data   5116   1514
  total  8275   2071

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - design area (um2)
   * - placed, ideal clocks
     - -48.3 / -2,615
     - +11.6
     - 26,488 (55%)
   * - after the tree, before repair
     - -161.1 / -6,575
     - -95.0
     - 
   * - after the tree and repair (994 hold buffers)
     - 0 / 0 (worst +15.0)
     - +8.9
     - 26,727
   * - global route, after repair (1,077 hold buffers)
     - 0 / 0 (worst +20.5)
     - +8.7
     - 26,820
   * - detailed route, extracted
     - 0 / 0 (worst +26.6)
     - +8.4
     - 26,820 (56.0%)

The router finished with 0 violations and global routing had no overflow.
Its tightest spot is 89% of the detailed router's capacity, in the
calibration column at (172, 31) um, where the clock and reset pins enter. The
column mouths above the macro row stay under that. The ECO stage found no
slack under its 2 ps margins.

.. image:: images/r08_congestion.png

The clock report at SS: ``clk`` skew 29.4 ps over 11,474 registers, insertion
344.7 ps at the latest sink, SRAMs from 69.9 ps ahead of the mean register
arrival (LB1) to 32.1 ps behind it (CAL1); ``ring_clk`` skew 61.9 ps, which
the ring segment's two buffers widen on purpose. At FF: 21.4 ps, 43.1 ps
ahead and 18.5 ps behind. The net report: stall +109.4 ps setup and +18.8 ps
hold, tile weights +44.2 / +17.2 ps with a transition of 151.2 ps, the
overdrive table +356.2 / +21.2 ps. Scan shift passed through all 16 chains of
the final netlist, and the floorplan check held the final DEF to 56.03% routed
utilization and the 2:1 die. Its failing case (``make
check-floorplan-final-fails``: the second lane's cells taken out, the die made
10% wider and one routed segment moved to M8) was refused with all three
faults named. The clock-report and views checks were seen to fail on their
doctored copies with their new bounds.

Not checked here: the bench, coverage and mutants (r09, r10), and the DRC
windows that the draw left out.
