r35: stream_error on valid frames, scan_en in shift, and the four layouts
=========================================================================

Two faults were mended in one pass on every level, since all four share the
stream ingress of ``rtl/`` and the block's constraints.

stream_error on a valid frame
-----------------------------

In phase 1 of a group that is followed by mux-word requests, the
demultiplexer's stall request counts a padding word whenever the fullness
is below 21 bits, because the padding decision is known only in phase 2.
With the rate buffer empty and the next frame's first word waiting at the
ingress, the ingress took that request as want of data, fed the lane a
zero word and set ``stream_error``. One cycle later the padding decision
was known, no word was needed and no funnel took the zero word. Pixels and
write-back were right, but the status bit was set after a valid frame.

Commit c58471d gates the starve condition with the lane's registered stall
(``stall_q[1:0]`` into ``stream_ingress``). Only a stalled phase 2 or fill,
which know the exact count, padding word included, can now starve a lane.

The test is the bench's own: ``reset_case`` frame 1 is grey with one code of
dither from line 4 down, which holds the fullness in the padding band, and
``model/make_cases.py`` takes the first dither seed for which the longer
lane ends within a mux word of a 64-bit boundary and sees a fullness below
21 at a group without padding before its last requests (seed 0: lane 1 of
99 words with no fill, group 254 at fullness 19, cost 10). The runs
``core_reset`` and ``ring_reset`` read the case:

.. list-table::
   :header-rows: 1

   * - sources
     - ``core_reset``, ``ring_reset``
     - other ten runs
   * - RTL before c58471d
     - FAIL, ``stream_error is 1, expected 0 (status 0018)``
     - pass
   * - RTL of c58471d
     - BENCH PASS
     - pass
   * - ECO tree before and after
     - the same FAIL, then BENCH PASS
     - pass

A probe (not committed) showed the cause in the failing run: in lane 1,
phase 1 of group 254, ``pad_possible`` 1, ``pad`` 0, ``gear_chunks`` 0,
``stall_req`` 1 with the registered stall low, and ``rb_starve`` 10 with
``sof_waiting`` high. On the mended RTL the same request rises and
``rb_starve`` never does. With the old ``reset_case`` vectors both runs pass
on the old RTL, so the new frame is what finds the fault.

scan_en in shift
----------------

The constraints held ``scan_en`` at 1 by case analysis in ``shift``, so no
path from the port was timed at any corner. It now stays free in ``shift``
and carries an input delay of 40% of the period on ``clk`` and, with
``-add_delay``, on ``ring_clk``. Its paths to the 16,226 scan-flop SE pins
and 12 clock-gate test enables are timed against their own clock, and in
``shift`` 47,723 endpoints are timed against 31,485 in ``func``. Three
faults of the first attempts shaped the final form:

- A flow session reads the constraints again once the tree stands, and the
  router stopped at the second reading (``set_input_delay`` without
  ``-add_delay`` would oust the first reading's ``ring_clk`` delay). The
  second reading now removes that delay first.
- Sign-off's exception audit found that two ``set_max_delay`` lines through
  the port, which bounded the arrival on one clock at the other clock's
  loads, matched no path. Written from the port instead, they passed, but
  sign-off noted ``scan_en`` as timed by ``set_max_delay`` alone. In
  ``shift`` the crossing bound is now the shift period, since both clocks
  come from the tester and nothing functional crosses, and each clock's own
  loads keep the budget's setup and hold. The flow keeps the two bounds
  from the port in mode ``flow`` alone.
- The first layouts missed hold at FF on the ring inputs in sign-off, which
  the flow did not see:

  ::

    fail hold/func/FF: -0.008223 ns, ring_data_in[7] to u_config.chain[7]$_SDFF_PP0_/D; 6 of 31485 endpoints miss
    fail hold/func/FF: -0.014259 ns, ring_data_in[13] to u_config.chain[13]$_SDFF_PP0_/D; 10 of 31485 endpoints miss

  The flow's report of the second path read +6.5 ps. Its data arrival
  differed little, but it put the reference register's clock at 170.3 ps
  where sign-off puts it at 152.4 ps: the flow times both corners in one
  session and sign-off each corner alone. In mode ``flow`` every input timed
  against ``ring_clk`` now has a min delay of -30 ps, so hold repair works
  to 30 ps more than sign-off asks. With the ring data inputs alone so
  treated, ``scan_in[15]`` missed next (-4.7 ps at FF, 2 endpoints); with
  all of them, sign-off's slack passed in both modes at every corner.

The layouts
-----------

Every level was laid out again with both changes: release 1.0's block from
the mended ``rtl/``, the ECO stage on that database, and the grade and the
version from release 1.1's outline, as before. The flow's figures of the
layouts that went to sign-off (commit 1ee54b8):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - setup, hold (flow, ps)
     - design area (um2)
     - final DEF, first bytes of its SHA-256
   * - ``arbutus_dsc``
     - 75,216
     - +13.3, +8.4
     - 26,792
     - 6090ec473e6c209d
   * - ``arbutus_dsc_eco1``
     - 82,390 (patched RTL)
     - +12.4, +8.6
     - 26,902
     - ca7765f96822f349
   * - ``arbutus_dsc_fast``
     - 78,634
     - +15.9, +3.1 (833 ps)
     - 27,175
     - 5f57c78e4f1bdc89
   * - ``arbutus_dsc_lp``
     - 78,730
     - +11.7, +2.0
     - 27,098
     - 2d229c7687fdabc1 (rebuilt in r36 with 16 loads a ``scan_en`` buffer:
       e24257fce8af586f)

The ECO stage added 1,378 cells, removed 346, moved none and routed 2,311
nets again (goals 1,400, 0 and 3,000). Its frozen check's except list is the
346 removed cells, as ``scripts/eco_frozen_except.py`` writes it.

Sign-off's timing groups alone (``--only slack,clocks,sdc,constrained,
exceptions,electrical``) passed on release 1.0's and the ECO level's
layouts of the previous constraints (setup +17.5 and +18.4 ps, hold +7.7 ps
at FF), and their slack passed on the grade's. The layouts above differ
from those, since synthesis also reads the constraints, and were judged by
the whole run of r36.

.. image:: images/r35_routed.png

Not run or left open
--------------------

- The own scan-enable report and the shift timing models of the hand-off
  views were first run on intermediate layouts; their figures for the
  layouts above are in r36.
- No script or patch of an earlier ECO became unused: the ECO level is
  still the stage on release 1.0's routed database.
