r07: hold buffers settled at their causes
=========================================

r05 signed off with 8,275 hold buffers, about 9% of the final cells, and a
die of 52,839 um2 at 53% routed utilization. Before the outline was shrunk,
the hold buffers were sorted by the endpoint behind them
(``flow/hold_report.tcl``, ``make hold-report``) and each cause was fixed in
the layout scripts. The RTL and the synthesized netlist are unchanged
(4712e84). Three runs went from the floorplan, or from the tree stage, to
global route, at a first outline with an 11% allowance (die 315.36 x 157.68 um).

What r05 showed
---------------

The hold report on r05's routed database::

  # hold buffers by endpoint class, 9_eco.odb
  sram      217
  scan     2942
  data     5116
  total    8275
  # scan links between flops: all, on one leaf net, across leaf nets
  links   15909  10784   5125
  with hold buffers      0   2826

Every scan link that needed a hold buffer joined two flops on different leaf
nets of the tree, and none on one leaf did. The chains were stitched by
location before the tree, so a third of the links crossed leaf nets.

The step from estimated to extracted hold slack was measured on r05's
routed netlist, over the endpoints within 20 ps of a miss (about 2,800):

.. list-table::
   :header-rows: 1

   * - estimate
     - worst step
     - 1 in 100 lost more than
     - 1 in 20 lost more than
     - median
   * - placement wires (tree stage)
     - -9.6 ps
     - -4.5 ps
     - -2.7 ps
     - +0.2 ps
   * - global routes (route stage)
     - -11.7 ps
     - -6.0 ps
     - -3.5 ps
     - +0.1 ps

Both stages had repaired to a 10 ps margin, above even the worst step, so
most of the 5,116 buffers on functional data went to paths that extraction
would have passed.

Fixes
-----

- The tree stage orders each chain again by leaf net before repair. Across
  leaf nets, the links fell from 6,148 to 884 in each of these runs.
- The hold margins cover the step of 19 in 20 such endpoints: 3 ps at the
  tree stage and 4 ps at global route. The ECO stage repairs the rest on
  extracted wires, to its 2 ps.
- Each SRAM's clock is moved up its tree branch while its inputs miss the
  hold margin and the paths into it keep 30 ps of setup (specification,
  Clock trees). The line buffers and the pixel SRAMs moved two levels, the
  rate buffers one, and the corner-row SRAMs, whose write data from the
  delta expansion had 0 to 37 ps of setup, none.
- With the margins lowered, global route still repaired about 2,000
  endpoints, all of them bits of the configuration's update register. That
  register copies the ring segment flop to flop, each behind its own clock
  gate, and the branches part near the ``ring_clk`` root, so 5% OCV on each
  left the copies at 0 to 4 ps on global routes. On placement wires the
  same paths read about 10 ps, so the tree stage had left them alone. The
  segment's gate is now fed two buffers later, about 20 ps at FF.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers at the tree stage
     - at global route
     - scan links across leaves
     - design area at global route
   * - r05
     - none
     - 6,222
     - 2,053
     - 5,125 (routed)
     - 27,296 um2 (routed)
   * - A
     - chains by leaf, SRAM offsets, margins 5 and 6 ps
     - 1,149
     - 2,172
     - 884
     - 26,899 um2
   * - B
     - margins 3 and 4 ps
     - 1,036
     - 2,158
     - 884
     - 26,893 um2
   * - C
     - ring segment gate two buffers later
     - 1,168
     - 948
     - 884
     - 26,830 um2

In run B, 1,908 of the 2,151 buffers added at global route sat in front of
``u_config.update_image``. In run C the route stage's worst hold slack before
repair was -10.9 ps, on 29 endpoints, and its buffers went mostly to the
calibration and frame-store response registers behind their ports.

Run C's design at global route, 26,830 um2 with 14,013 um2 of macros, is
12,817 um2 of cells and taps against 11,961 um2 synthesized with scan twins:
a growth of 7.2%. That set the allowance for the outline (r08).

Not done: the ``ring_clk`` tree keeps its long branches, and the first
response registers at the north ports still take hold buffers.
