r33: the low-power version signed off
=====================================

The routed layout of r32 (commit 230eb1f) was judged by
``signoff run signoff/arbutus_dsc_lp.toml -j 4``. It took 67 minutes. Every
check passed but the record, which found no row of the version in
``runs/signoff.csv``::

  PASS  power        4 of 4 items passed, 1423 s
  PASS  slack        42 of 42 items passed, 1813 s
  PASS  ir           2 of 2 items passed, 1922 s
  PASS  drc          3 of 3 items passed, 3614 s
  PASS  mutants      2 of 2 items passed, 3798 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for arbutus_dsc_lp: run once with --record, and commit it
  SIGNOFF FAIL arbutus_dsc_lp (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

A second whole run of the same layout with ``--record``, started beside the
first, took 71 minutes, wrote the version's 16 figures to
``runs/signoff.csv`` and gave SIGNOFF PASS with the same figures::

  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS arbutus_dsc_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

Lines from the items
--------------------

::

  setup/func/SS   0.021841 ns, u_cal.tile_corner[0][0][0]$_DFFE_PP_/QN to u_demura0.gain_top[0][14]$_DFF_P_/D
  hold/func/FF    0.000784 ns, u_config.active_image[300]$_DFF_P_/QN to u_cal.prev_corner[56]$_DFFE_PP_/SI
  setup/shift/SS  0.68036 ns
  slew/func/SS    0 pins over; worst u_config.u_config_valid_sync.q$_DFF_P_/SE 0.2251 ns (at most 0.32)
  power total     45.82 mW on the run test=workload,cases=cases, mode func, corner TT
  drop/VDD        1.1 % (at most 3); drop/VSS 1.1044 %
  mutants all     27 of 30 caught (1 others proved equivalent, 1 set aside); control 19 of 20
  frozen          ports, pins, pin_order, outline: 0 changes
  goals           power_mw 45.818 (at most 52.9)

The mutants that survived are the ECO level's 9, 12, 26 and 110, argued in
r25. None lies in the power patch.

Power before and after
----------------------

Sign-off's figures of release 1.1 (r30) and of the version, and the
breakdown of each by ``scripts/power_breakdown.py``:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 1.1 (r30)
     - version (r33)
     - change
   * - total (``power_mw``)
     - 66.21
     - 45.82
     - -20.39 (-30.8%)
   * - internal
     - 42.35
     - 22.14
     - -20.21
   * - switching
     - 9.54
     - 9.36
     - -0.18
   * - leakage
     - 1.23
     - 1.22
     - -0.01
   * - clock
     - 5.64
     - 5.44
     - -0.20
   * - sequential
     - 12.88
     - 12.87
     - -0.01
   * - combinational
     - 7.63
     - 7.60
     - -0.03
   * - macro
     - 40.06
     - 19.91
     - -20.15
   * - logic alone (total less macro)
     - 26.15
     - 25.90
     - -0.25
   * - of the macros: Liberty internal (clock edges and pins)
     - 25.70
     - 5.56
     - -20.14
   * - of the logic: registers on ``clk``
     - 12.83
     - 12.81
     - -0.02
   * - of the logic: ``clk`` tree
     - 5.59
     - 5.38
     - -0.21

The logic alone drew 26.15 mW before and 25.90 mW after. The new layout's
``clk`` tree has 564 buffers against 629, and the 21 clock gates and the nine
SRAM clock buffers together draw 0.06 mW. Every SRAM's Liberty power now
follows its chip-enable duty, from 0.31 mW for the third corner row (10.9%)
to 0.91 mW for each prefetch SRAM (31.6%), against 2.85 mW each before.

The version is 7.1 mW under the goal of 52.9 mW. Like every SRAM figure of
the project, this rests on the macros' generated views and is an estimate.

Margins
-------

Hold at FF passed by 0.8 ps, on a scan link from the configuration image
into the calibration fetch, the thinnest margin of any level (the grade's is
1.1 ps). Setup has 21.8 ps at SS, the worst slew is 225 ps of 320 ps, and
the drop is 1.1% on each rail. Routed utilization is 56.64% (r32).

Memory
------

The two runs went side by side on four threads each, the layout of the
1.2 GHz grade building beside them for part of the time. The machine's used
memory peaked at 40.2 GB of 47 GB, sampled every 10 s. ``make signoff`` runs
two levels at a time on four threads each on that figure.

Not run
-------

The own checks of the version passed on this layout in r32. The hand-off
package and the clean ``make signoff`` of all four levels are not part of
this run.
