r24: the 1.2 GHz grade within the utilization band
====================================================

r23's first layout met 833 ps on global routes but filled 57.53% of the
released core, over the band of 55 to 57% that the floorplan check holds.
The core is frozen, so the grade had to find about 250 um2 of cell area.
Each try below is a whole layout from floorplan to the ECO stage (about ten
minutes on eight threads), read at its global route and routed end. Tries 1
to 7 ran from scratch settings in ``build/fast/try*``; the committed settings
are those of try 7.

Three causes were found and each was answered at its source.

- Synthesis. The grade's netlist is about 550 um2 larger than release 1.0's
  (r23). Synthesis at high effort builds at medium effort as well and keeps
  the better, and the gate order (``-seed``) moves the result by up to 2%.
  Four draws at high effort were compared. Seed 3 gave the least area and is
  pinned, so the build repeats exactly (``make fast-synth`` gave the same
  netlist as the scratch run, byte for byte).
- Scan enable. The block's tree gives each buffer 16 loads (1,023 buffers,
  104 um2). Shift runs at 100 MHz, so the grade gives each buffer 32. At 64
  the router could not keep 63 drivers within its slew margin (try 4), so 32
  was kept.
- Hold padding. The hold repair on global routes padded ends that already
  met the 4 ps margin, for coupling and variation that no limit asks for:
  752 to 880 buffers on global routes after 1,031 at the tree stage. The
  margins of 3, 4 and 2 ps were measured as the step to extracted wires
  (r05), so the grade's hold repairs take ``-hold_missed_only`` and stop at
  them. On try 3's tree the global-route repair then put in 15 buffers
  instead of 880, and hold ended at +4.3 ps.

Setup repair and timed placement are also priced for area
(``set_opt_config -spend_slack 1``), which alone gave 37 um2 (try 1);
with ``-area_per_period 0.6`` as well it gave 44 um2 (try 2), which was not
kept.

.. list-table:: Synthesis of release 1.1's RTL at 833 ps (cells and macros, um2)
   :header-rows: 1

   * - settings
     - area
     - miss of the synthesis aim
   * - medium effort (r23)
     - 25,147.2
     - 81 ps
   * - medium effort, aim 30 ps inside the uncertainty
     - 25,087.9
     - 115 ps
   * - medium effort, seed 1
     - 25,065.6
     - 181 ps
   * - medium effort, goal area
     - 25,162.4
     - 69 ps
   * - high effort, seed 0
     - 25,064.8
     - 52 ps
   * - high effort, seed 2
     - 25,001.9
     - 79 ps
   * - high effort, seed 3 (kept)
     - 24,957.4
     - 92 ps

.. list-table:: Layouts (design area is cells, taps and macros; core 47,869.8 um2)
   :header-rows: 1

   * - try
     - netlist and settings
     - global route
     - routed
     - setup, hold (ps)
   * - r23
     - medium effort
     - 27,540 (57.53%)
     - not routed
     - +13.4, +5.1 on global routes
   * - 1
     - r23's netlist, spend slack
     - 27,503
     - not routed
     - met on global routes
   * - 3
     - high effort seed 0, spend slack, scan enable 32
     - 27,337
     - 27,337 (57.11%)
     - +12.1, +8.1
   * - 4
     - as 3 with scan enable 64
     - 27,307
     - 27,307
     - +14.1, +6.2; slew margin missed at 63 drivers
   * - 5
     - seed 3, scan enable 64
     - 27,342
     - not routed
     - met on global routes
   * - 6
     - seed 0, spend slack, scan enable 32, hold without padding
     - 27,231
     - 27,231 (56.89%)
     - +12.5, +2.1
   * - 7 (committed)
     - seed 3, as 6
     - 27,185
     - 27,185 (56.79%)
     - +6.7, +2.1

Seed 3's netlist has a slower calibration expansion (its synthesis' latest
path runs into ``u_cal.u_corner_sram2``, and the corner-row SRAM inputs read
-183.8 ps at the tree stage before repair), and repair mended it. The layout
is not sensitive to the draw beyond some 50 um2 either way.

The committed build (commit 100322a, ``make fast-layout``) gave the same
final DEF as try 7. The flow's own figures are setup +6.65 ps at SS and hold
+2.14 ps at FF on extracted wires, and 27,185 um2. With the grade's growth
from synthesis to the routed cells measured at 6.4%, the plan comes out at
the routed figure. The path classes on the routed database
(``make fast-path-classes``) all meet::

  stream port                       9.8  strm_valid -> u_ingress.tail_data[63]
  overdrive blend                  11.0  u_od0.along_low[2][0] -> u_od0.delta8[2][8]
  shared values: overdrive table   19.9  u_config.active_image[69] -> u_dec0.u_rate.qp[2]
  demura blend                     20.2  u_cal.tile_corner[0][3][21] -> u_demura0.gain_bottom[1][13]
  prediction loop                  20.5  ... u_entropy.prefix_hot[8] -> ... u_entropy.required[0]
  calibration into corner-row SRAMs 42.5 u_cal.beat_data[28] -> u_cal.u_corner_sram2.u_macro/wd_in[115]
  shared values: tile weights      57.0  u_weights.fx[1] -> u_demura1.offset_bottom[2][11]
  stall                           >100

So no path class calls for an RTL change. In particular the calibration
expansion into the corner-row SRAMs meets with 42.5 ps, and the registered
write stage that the grade's section of the specification describes was not
put in: it would add about 140 registers (some 50 um2 with their scan
twins) and hold buffers on SRAM inputs fed straight from registers, in a
core with about 100 um2 to spare.

.. list-table:: Routed area of the committed layout (um2)
   :header-rows: 1

   * - item
     - r23 (global routes)
     - committed
   * - flops
     - 5,940.6
     - 5,939.4
   * - setup repair buffers and inverters
     - 321.8
     - 371.8
   * - hold buffers
     - 155.0 (1,838)
     - 56.8 (701)
   * - clock tree
     - 142.1
     - 133.6
   * - scan enable tree, ties, port buffers
     - 156.8
     - 103.4
   * - design area
     - 27,540
     - 27,185

Not run in this record: the sign-off command and the own checks on the
committed layout, which follow in the next record.
