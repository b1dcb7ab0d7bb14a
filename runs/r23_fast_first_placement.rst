r23: first synthesis and placement of the 1.2 GHz grade
========================================================

The grade's first netlist is release 1.1's RTL (the frozen RTL with ECO 1's
patch) synthesized at 833 ps with the block's synthesis script and settings
(aim 60 ps inside the setup uncertainty), commit 0528be9. The floorplan is
release 1.1's final layout: its die (312.66 x 156.33 um), the core rows, the
nine macros in their places and orientations, and all 552 signal pins, read
from that DEF (``flow/floorplan_released.tcl``). Taps, grid, scan swap,
placement and scan stitch are the block's stages, unchanged.

Nothing was changed before these figures were read. The path classes come
from ``make fast-path-classes`` (``flow/path_classes.tcl``), functional mode
at SS with ideal clocks, on the synthesized netlist without wires and on the
placed database with placement estimates. For comparison, release 1.0's
placed database (r21's build) was timed the same way at 833 ps.

.. list-table:: Worst setup slack (ps) and failing endpoints by class
   :header-rows: 1

   * - class
     - synthesis, no wires
     - first placement
     - release 1.0's placement at 833 ps
   * - stall
     - met
     - met
     - -17.4 (1)
   * - shared values: tile weights
     - met
     - -28.4 (3)
     - -14.3 (3)
   * - shared values: overdrive table
     - met
     - met
     - -48.6 (3)
   * - calibration into corner-row SRAMs
     - met
     - -19.0 (9)
     - -62.0 (158)
   * - other SRAM writes, SRAM reads
     - met
     - met
     - met
   * - stream, calibration, frame-store, pixel ports
     - met
     - met
     - down to -65.3 (37)
   * - ring and scan ports
     - met
     - met
     - met
   * - demura blend
     - -10.8 (2)
     - -31.7 (14)
     - -96.0 (194)
   * - overdrive blend
     - met
     - -51.3 (22)
     - -85.9 (193)
   * - prediction loop (rate control, entropy, reconstruction)
     - -37.4 (5)
     - -123.1 (27)
     - -75.1 (188)
   * - decoder, other
     - -105.5 (188)
     - met
     - -59.1 (187)
   * - all classes
     - 195 endpoints
     - 75 endpoints, TNS -2.9 ns
     - 1,006 endpoints

The decoder class of the netlist column is one unbuffered register
(``u_dec1.mode[0]``) driving 188 loads with no wire model; placement buffers
it. The synthesis estimate itself (which adds wires, tree and port buffers,
against its own aim) put the worst paths on the calibration response ready
(``cal_rsp_ready``), the overdrive blend (``u_od1.delta8``), the demura gain
and the frame-store write data, and missed its aim by 81 ps (FLOW-040).

The worst placed path runs around the rate-control loop::

  u_dec0.g_substream[2].u_entropy.unit_len[0]$_DFFE_PP_/QN
    -> u_dec0.u_rate.fullness[10]$_DFFE_PP_/D      slack -123.1 ps

The same netlist was then taken through the block's clock-tree and global
route stages without change. The tree stage's repair closed setup, and the
corner-row SRAM inputs, which read -41.3 to -51.6 ps before repair with the
SRAMs at the registers' mean arrival, were mended by sizing::

  cts: before repair     wns -147.43  tns -20806.62  hold -94.76
  cts: after repair      wns 0.00     tns 0.00       hold +7.64
  route: global route after repair
                         wns 0.00  worst setup +13.39  hold +5.09
  Design area 27540 um^2 58% utilization.

So the first layout meets 833 ps on global routes, and the binding limit is
area. The core holds 47,869.8 um2, and the design fills 57.53% of it against
the band of 55 to 57%. The floorplan stage's own plan put it at 57.38%.

.. list-table:: Area on global routes (um2)
   :header-rows: 1

   * - item
     - release 1.0 (r21's build)
     - grade, first layout
   * - synthesized cells (floorplan report)
     - 10,778.5
     - 11,387.8
   * - logic cells on global routes
     - 6,018.1
     - 6,653.6
   * - flops
     - 5,917.0
     - 5,940.6
   * - setup repair buffers and inverters
     - 244.6
     - 321.8
   * - hold buffers
     - 164.0
     - 155.0
   * - clock tree
     - 138.9
     - 142.1
   * - other buffers (scan enable tree, ties), port buffers
     - 155.8
     - 156.8
   * - taps
     - 156.7
     - 156.7
   * - cells, taps and macros
     - 26,808.1 (56.00%)
     - 27,539.5 (57.53%)

The growth is in the synthesized logic. Synthesis of release 1.1's RTL gives
about 550 um2 more than release 1.0's at either clock: 25,092.8 um2 at
943 ps and 25,147.2 um2 at 833 ps (cells and macros, FLOW-040), against
24,537.9 um2 for release 1.0's RTL at 943 ps. The operators built whole are
the same in all three; the random logic is mapped to other cells (4,663
``OA21`` and 6,012 ``AO21`` against 1,169 and 2,235). Release 1.0's RTL
synthesized at 833 ps gives 24,441.2 um2, but misses the aim by 238 ps. The
ECO's stage on the released database had not met this, because it kept the
released cells and synthesized only the changed cones.

Measured on the same netlist, placement with the repair price set for area
(``set_opt_config -spend_slack 1``) gave 27,503 um2 on global routes, and
with ``-area_per_period 0.6`` as well 27,496 um2. Repair on the finished
global routes with ``-spend_slack 1`` or ``-recover_power 100`` changed no
cell.

.. image:: images/r23_placed.png

Not run: detailed routing of this layout, the path classes on global routes,
and any sign-off check. The corner-row SRAM class met without the registered
write stage that the specification's grade section describes, so whether
that stage is needed is judged on the routed layout.
