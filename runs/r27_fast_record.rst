r27: the 1.2 GHz grade's figures recorded, SIGNOFF PASS, then under the release bars
=====================================================================================

The same layout as r26 (commit 100322a), now with the grade's design
description running the bench at 833 ps (commit 13d834e, which changes no
layout file), was judged by ``signoff run signoff/arbutus_dsc_fast.toml -j 8
--record``. It took 54 minutes and wrote the grade's 16 figures to
``runs/signoff.csv``::

  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS arbutus_dsc_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

The checks that failed in r26 now pass::

  power  total       75.43 mW on the run test=workload,cases=cases, mode func, corner TT
  power  period/clk  the workload runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns
  ir     drop/VDD    1.7549 % (at most 3), 12.3 mV at clkbuf_leaf_5_clk_root6468 (132.138, 56.97)
  ir     drop/VSS    1.1367 % (at most 3), 7.96 mV at clkbuf_3_1__f_clk_root6468 (39.906, 21.06)

The power and the IR drop are estimates, since the SRAMs' power rests on
the specification's figure for each macro and on the macros' Liberty.
Corrected after r30: 45.2 mW of the 75.4 mW is the SRAMs', of which the
specification's scaled figures give 14.86 mW and the macros' Liberty the
rest, about 30.3 mW, mostly the 1.345 pJ that it charges on every clock
edge of each macro (29.0 mW at the bench's 834 ps). r30 gives the split
for release 1.1. Every other figure equals r26's: setup +13.6 ps at
SS, hold +1.1 ps at FF, 27 of 30 and 19 of 20 mutants, 99.8% of lines and
99.1% of branches.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r21)
     - 1.2 GHz grade (r27)
   * - period at SS
     - 943 ps
     - 833 ps
   * - worst setup, hold
     - +13.6, +8.5 ps
     - +13.6, +1.1 ps
   * - power at TT on ``workload``
     - 66.2 mW
     - 75.4 mW
   * - static IR drop, VDD and VSS
     - 1.46%, 1.00%
     - 1.75%, 1.14%
   * - cells at synthesis
     - 81,759
     - 78,707
   * - cell area (sign-off's figure)
     - 12,708.8 um2
     - 13,015.3 um2

Under the release bars
----------------------

``signoff run signoff/arbutus_dsc_fast.toml -j 8 --release`` on the same
build, with the recorded figures committed (78cb0be), took 53 minutes::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS arbutus_dsc_fast: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals the recorded one. The pending list is empty.
