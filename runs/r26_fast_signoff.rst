r26: first whole sign-off of the 1.2 GHz grade
================================================

The grade's layout of r24 (commit 100322a, built by ``make fast-layout`` in
the working build) was judged by ``signoff run signoff/arbutus_dsc_fast.toml
-j 8`` with the bench of the ECO's test patch (ea6e084). It took 53 minutes::

  PASS  frozen       4 of 4 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  power        3 of 4 items passed
        fail period/clk: the workload test=workload,cases=cases runs clk at 0.944 ns,
        and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload
  ERROR ir           0 of 1 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for arbutus_dsc_fast: run once with --record, and commit it
  SIGNOFF FAIL arbutus_dsc_fast (not signed off): 28 passed; failed: power, ir, record

Every layout, timing, function and logic check passed. The three that did
not were set-up faults of the level, not of the layout:

- The grade's design description was written from release 1.1's, so the
  bench ran ``clk`` at 943 ps and the workload's power (68.68 mW at TT) was
  taken at the wrong period. The IR analysis needs that power and did not
  run. Commit 13d834e has the design description of the grade give 833 ps
  to the bench (``scripts/eco_design.py --clock-period``).
- The grade had no recorded figures. The next run records them.

Lines from the items::

  frozen  ports, pins, pin_order, outline: 0 changes (start: release 1.1's final DEF)
  setup/func/SS   0.013642 ns (at least 0), strm_valid to u_ingress.tail_data[63]$_DFFE_PP_/D
  hold/func/FF    0.001141 ns (at least 0), u_dec1.group_x[0]$_DFFE_PP_/QN to u_config.active_image[29]$_DFF_P_/SI
  setup/shift/SS  0.58241 ns (at least 0), u_config.update_ok$_DFF_P_/QN to u_config.u_active_gate.u_cell/ENA
  port_skew/func/SS/clk  0.0093346 ns (at most 0.04165); 0 of 814 port registers over
  slew/func/TT    40.757 ps (at most 60), u_dec1.u_line.entry[302]$_DFFE_PP_/CLK
  slew/func/SS    0 pins over; worst u_demura0.pixel2[1][1]$_DFF_P_/SE 0.3053 ns (at most 0.32)
  mutants all     90 % (at least 85), 27 of 30 caught
  mutants control 95 % (at least 70), 19 of 20 caught

The worst data slew is a scan-enable pin at 305.3 ps against 320 ps, on a
buffer that serves 32 loads (r24). Hold is +1.1 ps at FF, 1.0 ps under the
flow's own figure, on a scan link into the configuration.

.. image:: images/r26_routed.png

Own checks
----------

``make signoff-fast-checks`` on the same build passed:

- scan shift through all 16 chains of the final netlist (11 of 1,048 flops
  in ``clk``, 5 of 951 in ``ring_clk``)
- SLVT share 12.3% of 86,181 cells (limit 28%)
- four-state simulation of the grade's RTL, no control output unknown
- the grade's model tests (55) and vectors equal to its model
- floorplan and scan targets on the final DEF: routed 56.79%, planned
  56.80%
- net report at both corners: stall +78.5 ps, tile weights +42.9 ps
  (buffer depth 7), overdrive table +164.8 ps at SS; hold +17.0, +19.2 and
  +17.4 ps at FF
- clock report at both corners: ``clk`` skew 26.6 ps (SS) and 18.4 ps (FF)
  over the registers, insertion 317.1 ps at SS, SRAMs from 57.1 ps ahead to
  9.6 ps behind at FF

``make handoff-fast HANDOFF_RUN=r26`` built the grade's package (GDS, LEF,
netlist, SPEF, Liberty at SS, FF and TT, the SDC of each mode with ``clk`` at
833 ps in ``func``, pin order, small-frame report, net report at both
corners) and its views check passed.

Released levels unchanged
-------------------------

The grade added variables to shared scripts (the core period in the
constraints, a level's settings and repair options in the stages, the
synthesis aim and options). With their released defaults, a clean clone of
commit 100322a rebuilt both released levels (``make build/eco/flow/final.def``)
byte for byte as a clean clone of 43ad25a did:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, 43ad25a and 100322a
   * - release 1.0 final DEF (``build/flow/final.def``)
     - 71a423feaf17331e075dd1eb6364dfdcabe3743b36fd0c6da3d61328d3ee8f8d
   * - ECO final DEF (``build/eco/flow/final.def``)
     - 8ebd4daa8943348e2f6781f938d89964db06b920e775b453d3b5bf6a3b6fb6e5
   * - release 1.0 synthesized and final netlists, SPEF
     - f2d391f1..., 6c41f968..., f356f989... (equal)
   * - ECO synthesized and final netlists, SPEF
     - 64fc5114..., 89e43264..., 5778a733... (equal)

The same DEFs came from r21's build of 75716c2. The released levels' own
sign-off was not run again on these files, so their ``record`` checks were
not judged here.
