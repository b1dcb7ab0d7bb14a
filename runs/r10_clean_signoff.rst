r10: SIGNOFF PASS at the locked outline from a clean checkout
=============================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of commit
51edfac, with an empty build folder and an empty home folder. It synthesized
the frozen RTL, rebuilt the layout to the GDS, ran the whole sign-off and then
the project's own checks on the final layout, in 57 minutes on 8 threads::

  SIGNOFF PASS arbutus_dsc: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, record

The checkout stood outside the project's working folder, where the locked
limits are not found, so the lock check had nothing to compare. It passed on
the working copy in r08 and runs in CI. The record check was not applicable
because ``--record`` wrote ``runs/signoff.csv`` in this run. All 16 figures
equal r08's, so the layout rebuilds exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
   * - die, core (um2)
     - 48,878, 47,870
   * - worst setup slack, func at SS
     - +30.9 ps
   * - worst hold slack, FF
     - +8.4 ps
   * - worst setup slack, shift at SS
     - +671 ps
   * - static IR drop, VDD / VSS
     - 1.40% / 1.01%
   * - power, typical corner, ``workload``
     - 65.8 mW
   * - cell area (sign-off)
     - 12,650 um2
   * - throughput (``workload``)
     - 2.00 pixels a cycle
   * - coverage
     - 99.5% of lines, 98.8% of branches
   * - mutants
     - 27 of 30 (bar 26), 19 of 20 in control logic (bar 14)
   * - gate-level simulation
     - 24 of 24 items, 12 runs on each netlist from four starts
   * - DRC
     - 0 markers beyond a stock block's on 103 of 512 windows

The own checks that followed all passed: scan shift through the 16 chains of
the final netlist in the order the tree stage wrote, SLVT share 6.5%, the
floorplan check on the final DEF (56.03% routed, 2:1), the four-state
simulation, the net and clock-tree reports at both corners, and the views
check. Their figures equal r08's.

The mutant survivors are those of r09 (2, 9, 12 and 110), each with its
reason there. Not checked: the DRC windows outside this draw, the SRAMs'
inside, and devices in LVS, for which the kit has no deck.
