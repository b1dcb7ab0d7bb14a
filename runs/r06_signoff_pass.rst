r06: SIGNOFF PASS
=================

With the pending list emptied (commit ee3e8c1), ``signoff run
signoff/arbutus_dsc.toml -j 8`` ran whole again on the layout of r05, with
no file of the design or the layout changed::

  SIGNOFF PASS arbutus_dsc: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

The record check held the run's 18 main figures to ``runs/signoff.csv``, and
every one equalled r05's (worst setup slack +19.7 ps, hold +5.1 ps, power
65.4 mW, cell area 13,121 um2). The run took 61 minutes, longer than r05
because it shared the machine with a CI run.

Two further DRC runs drew other windows (``signoff run --only drc --seed 1``
and ``--seed 2``), because a whole run checks 113 of the die's 561 windows.
Their results are in the table below.

.. list-table::
   :header-rows: 1

   * - DRC draw
     - windows
     - result
   * - whole run (seed 0)
     - 113 of 561
     - pass
   * - seed 1
     - 113 of 561
     - pass
   * - seed 2
     - 113 of 561
     - pass

The project's own checks passed on the same layout: scan shift through the
16 chains of the final netlist, the SLVT share (5.6%), the routed net and
clock-tree reports at both corners and the hand-off views check. The
four-state simulation runs on the RTL, which is unchanged.

``make signoff`` then ran on a clean checkout of ccbc846 with an empty
home folder. Its first attempt (on a849e93) synthesized the RTL and built the
layout to GDS in 4 minutes, then stopped at a shell error in the recipe's
loop over the own checks. With the recipe fixed, the second attempt reused
those stages, since their inputs had not changed, and gave SIGNOFF PASS with
all 18 recorded figures equal, then passed every own check: scan shift,
SLVT share (5.6%), the four-state simulation, the net and clock-tree reports
and the views check. It took 53 minutes.

Not checked: the windows that none of the three draws took, the SRAMs'
inside (black boxes with typical-only views), and devices in LVS, for which
the kit has no deck.
