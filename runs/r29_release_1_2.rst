r29: release 1.2 signed off
===========================

``make signoff SIGNOFF_RECORD=--release`` ran on a clean checkout of commit
2450abe, with an empty build folder, an empty home folder (pytest installed
there for the system's Python) and a PATH that reaches only the system's
tools. The prerequisites passed first. Building all three levels to their GDS
took 11 minutes, and the final DEFs equal those of the working build, byte
for byte:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, first bytes of its SHA-256
   * - ``arbutus_dsc`` (release 1.0)
     - 71a423feaf17331e
   * - ``arbutus_dsc_eco1`` (ECO 1, release 1.1)
     - 8ebd4daa8943348e
   * - ``arbutus_dsc_fast`` (1.2 GHz grade)
     - 0017ddd0db460189

The three whole sign-off runs then took 50, 54 and 56 minutes, and each
gave SIGNOFF PASS under the release bars with an empty pending list::

  SIGNOFF PASS arbutus_dsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS arbutus_dsc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS arbutus_dsc_fast: 31 passed; not applicable: antenna, rebuilt, levels

The own checks of all three levels followed in 13 minutes and passed, and
``make signoff`` ended with status 0 after 3 hours and 5 minutes.

Lines from the items
--------------------

Release 1.0::

  setup/func/SS   0.031767 ns, u_od1.along_high[0][0]$_DFF_P_/QN to u_od1.delta8[0][4]$_DFF_P_/D
  hold/func/FF    0.008487 ns
  power total     65.82 mW on the run test=workload, mode func, corner TT
  drop/VDD        1.4647 % (at most 3); drop/VSS 0.99786 %
  mutants all     27 of 30 caught; control 19 of 20

ECO level::

  setup/func/SS   0.013594 ns, u_cal.beat_data[0]$_DFFE_PP_/QN to u_cal.u_corner_sram2.u_macro/wd_in[11]
  hold/func/FF    0.008487 ns
  cells_added     1328 (at most 1400); cells_moved 0; nets_rerouted 2651 (at most 3000)
  placement       0 changes (frozen.except allows 339)
  mutants all     27 of 30 caught; control 19 of 20
  blank_one_group_late  caught by bench:run/test=small_frame,seed=1,cases=cases

1.2 GHz grade::

  frozen          ports, pins, pin_order, outline: 0 changes
  setup/func/SS   0.013642 ns, strm_valid to u_ingress.tail_data[63]$_DFFE_PP_/D
  hold/func/FF    0.001141 ns, u_dec1.group_x[0]$_DFFE_PP_/QN to u_config.active_image[29]$_DFF_P_/SI
  setup/shift/SS  0.58241 ns
  slew/func/SS    0 pins over; worst u_demura0.pixel2[1][1]$_DFF_P_/SE 0.3053 ns (at most 0.32)
  power total     75.43 mW on the run test=workload,cases=cases, mode func, corner TT
  drop/VDD        1.7549 % (at most 3); drop/VSS 1.1367 %
  mutants all     27 of 30 caught; control 19 of 20
  fast_blank_one_group_late  caught by bench:run/test=small_frame,seed=1,cases=cases

Every recorded figure of each level lies within its bar. The release level's
and the grade's figures equal their recorded ones. The ECO level's setup
slack is 7.5 ps below its recorded +21.1 ps, as in r21, within the 18.9 ps
that the bar allows.

.. image:: images/r29_routed.png

The picture of the grade's final layout from this build has no pixel that
differs from r26's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - ECO level
     - 1.2 GHz grade
   * - scan shift, 16 chains
     - pass
     - pass
     - pass (11 of 1,048 and 5 of 951 flops, no wrong bit)
   * - SLVT share
     - 6.4%
     - 6.5%
     - 12.3%
   * - floorplan and scan targets, final DEF
     - pass
     - pass
     - pass, routed 56.79%
   * - four-state simulation
     - pass
     - pass
     - pass (0 unknown)
   * - model tests and vectors
     - not applicable
     - 55 passed, vectors equal
     - 55 passed, vectors equal
   * - net report, SS and FF
     - pass
     - pass
     - pass (stall +78.5, weights +42.9, table +164.8 ps at SS)
   * - clock report, SS and FF
     - pass
     - pass
     - pass (``clk`` skew 26.6 and 18.4 ps, insertion 317.1 ps)
   * - views check
     - pass
     - not in ``make signoff``
     - not in ``make signoff``

Hand-off
--------

``make handoff HANDOFF_RUN=r29`` on the same build then took 6 minutes and
made all three packages, with the views check passing on each (552 port
bits agree in the LEF, three timing models and the pin order). The grade's
small-frame report in that package gave the bench's clock period as
0.943 ns, release 1.1's, because the report took its period from the
block's design description. Commit 974b3bc passes the grade's 833 ps to it,
and changes no file that a sign-off stage or a view reads. With the
checkout moved to 974b3bc, ``make handoff HANDOFF_RUN=r29`` took 3 minutes,
rebuilt no view, and made the three packages again, each manifest naming
commit 974b3bc and run r29::

  test small_frame on build/fast/tree/tests/cases/small_frame, seed 1, clk period 0.833 ns
  3 frames of 48 x 16 words, 730 stream words, 2304 output words, 2304 writes, 1536 reads, image B from frame -1
  FIGURE cycles 4045
  BENCH PASS
  check_views: PASS, 552 port bits agree in the LEF, 3 models and the pin order

The grade's small frame took 4,045 cycles at 833 ps against 4,016 at
943 ps, since the bench's random traffic came out differently at the other
period (the cause was not traced further). Both runs are bit-exact against
the model.

Not run
-------

The DRC deck ran on its sample of 103 of 512 windows in each level, as in
every whole run. The SRAMs' timing, power and IR drop rest on typical-only
views and the specification's macro powers, so they are estimates.
