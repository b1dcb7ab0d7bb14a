r21: release 1.1 signed off
===========================

``make signoff SIGNOFF_RECORD=--release`` ran on a clean checkout of commit
75716c2, the ECO stage of r20 with an empty pending list, with an empty
build folder, an empty home folder and a PATH that reaches only the system's
tools. Building both levels to their GDS took 7 minutes. The ECO stage's
final DEF was byte-identical to the one of r20's working-copy build.

Release 1.0 signed off in 51 minutes with the figures of r11, r12, r15 and
r17 (setup +31.8 ps at SS, hold +8.5 ps at FF, 65.8 mW, cell area 12,639
um2)::

  SIGNOFF PASS arbutus_dsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO level then signed off in 50 minutes::

  PASS  frozen       6 of 6 items passed, 766 s
  PASS  electrical   13 of 13 items passed, 1314 s
  PASS  slack        42 of 42 items passed, 1320 s
  PASS  clocks       16 of 16 items passed, 2550 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=81759 cell_area_um2=12746 wire_length_um=5.7682e+05
           power_mw=66.212 setup_slack_ns=0.013594 hold_slack_ns=0.008487 ...
  SIGNOFF PASS arbutus_dsc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Lines from the ECO level's items:

  cells_added      1328 (at most 1400)
  cells_moved      0 (at most 0)
  nets_rerouted    2651 (at most 3000)
  placement        0 changes (frozen.except allows 339)
  lines            99.785 % (at least 90), 927 of 929 covered
  branches         99.07 % (at least 90), 426 of 430 covered
  mutants all      26 of 30 caught (bar 26); control 19 of 20 (bar 14)
  blank_one_group_late  caught by bench:run/test=small_frame,seed=1
  drop/VDD         1.4647 % (at most 3); drop/VSS 0.99771 %
  slew/func/TT     43.998 ps (at most 60), 0 of 16287 clock pins over

The stage counts the 2,124 nets whose wires it took off, and sign-off counts
2,651 nets routed again. The difference was not traced; the router also
moves the wires of neighbouring nets. ``record`` compares with the ECO rows of
``runs/signoff.csv``, written before r18, and every figure lies within 2%;
setup slack is 7.5 ps below its recorded +21.1 ps, within the 18.9 ps that
2% of the period allows.

Own checks
----------

On release 1.0's final netlist and layout: scan shift through all 16 chains,
SLVT share 6.4%, floorplan and scan targets on the final DEF, four-state
simulation, net and clock-tree reports at both corners and the views check
all passed.

On the ECO's final netlist and layout: scan shift through all 16 chains (11
of 1,048 flops and 5 of 951, no wrong bit), SLVT share 6.5%, floorplan and
scan targets on the final DEF (routed utilization 56.23%), the four-state
simulation (0 unknown) and the net and clock-tree reports passed. The clock
report gives ``clk`` skew 32.7 ps at SS and 27.7 ps at FF over the
registers, insertion 344.3 ps at SS, against 31.7 and 343.1 ps in release
1.0.

The ECO's vector check failed within ``make signoff``, because pytest had
been installed for another Python than the one on the run's PATH. With
pytest installed for that Python, the ECO level's own checks were run again
whole on the same build (``make signoff-eco-checks``, 3 minutes) and all
passed, the vector check among them: 55 model tests, and the ECO's vectors
equal to the committed ones. This is a fault of the run's setup; the README
lists pytest among the tools that ``make signoff`` needs.

Hand-off
--------

``make handoff HANDOFF_RUN=r21`` on the same build made both packages, with
commit 75716c2 and run r21 in their manifests, and the views check passed
on each (552 port bits in the LEF, three timing models and the pin order
agree).

Not run
-------

The DRC deck ran on its sample of 103 of 512 windows in each level, as in
every whole run.
