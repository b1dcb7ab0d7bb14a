r20: buffers beside held drivers, registers near their clock leaf
==================================================================

Two changes to the ECO stage (commit d938fbe) answer the two misses that
stood in the pending list after r18 and r19.

- A released net whose new inputs lie far from its driver feeds them through
  a new ``BUFx4`` placed beside that driver. Far means more than 50 um from a
  driver below x2, or more than 100 um from any driver. The released driver
  is held against repair, so before this change the pin of r19 saw a held
  ``INVx1`` drive 95 um of new wire alone (323.1 ps at SS). Nets with four
  or more new inputs that are all near still get a buffer among them.
- A new register's target place is drawn to within 30 um of the nearest leaf
  buffer of its own clock in every placement round. In r18 the overdrive
  lane's four blanking registers had been placed 63 to 99 um out by their
  data, and the last of them read 62.5 ps of clock slew at TT.

On the working copy's build the stage gave 220 buffers beside a driver and
55 among the new inputs. It added 1,328 cells (goal at most 1,400), removed
339, moved and resized none, and routed 2,124 nets again. The four
overdrive registers now stand 28 to 30 um from their leaf buffer. The flow's
own timing read -89.3 ps setup at SS after the first route of the new nets,
and +2.9 ps after its repair, which put 211 buffers on 198 new nets and 36
hold buffers on new paths; hold at FF read +8.55 ps.

A first try with a single 25 um reach for every driver put a buffer on 335
nets and added 1,418 cells, over the goal. It was not routed further.

``signoff run signoff/arbutus_dsc_eco1.toml -j 4 --only
electrical,slack,clocks`` then gave::

  FAIL  electrical   13 of 14 items passed, 1114 s
        fail pending/*: nothing fails under the pending row arbutus_dsc_eco1:electrical: remove the row
  PASS  slack        42 of 42 items passed, 1117 s
  FAIL  clocks       16 of 17 items passed, 2224 s
        fail pending/*: nothing fails under the pending row arbutus_dsc_eco1:clocks: remove the row
  figures: period_ns=0.943 setup_slack_ns=0.013594 hold_slack_ns=0.008487

The only failures are the two pending rows, which had nothing left to hold,
and both were removed (commit 75716c2). Lines from the items:

  slew/func/SS   0 pins over; worst u_writeback.queue[0][30]$_DFFE_PP_/D 0.2501 ns (at most 0.32)
  slew/func/TT   43.998 ps (at most 60), u_rb1.ahead_data[2][44]$_DFFE_PP_/CLK; 0 of 16287 pins over
  setup/func/SS  0.013594 ns (at least 0), u_cal.beat_data[0]$_DFFE_PP_/QN to u_cal.u_corner_sram2.u_macro/wd_in[11]
  hold/func/FF   0.008487 ns (at least 0), ... prefix_hot[8]$_DFFE_PP_/QN to ... size_hot[4]$_DFFE_PP_/SI

.. list-table::
   :header-rows: 1

   * - figure
     - r18 / r19
     - r20
   * - worst data slew at SS
     - 324.3 ps (r18), 323.1 ps (r19)
     - 250.1 ps, a released register
   * - worst clock slew at TT
     - 62.5 ps (r18)
     - 44.0 ps, a released register
   * - worst setup slack at SS
     - +18.9 ps (r18), +18.8 ps (r19)
     - +13.6 ps
   * - worst hold slack at FF
     - +8.5 ps
     - +8.5 ps
   * - cells added
     - 1,138 (r18), 1,142 (r19)
     - 1,328

.. image:: images/r20_eco_change.png

The picture (``make eco-picture``) shows the new cells in green and the new
registers in yellow.

Setup slack fell by 5 ps, to a calibration path into a corner-row SRAM.
Not run on this build: every other sign-off check. The whole run of both
levels from a clean checkout of commit 75716c2 is r21.
