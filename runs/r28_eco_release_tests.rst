r28: the ECO level under the release bars with its test patch
==============================================================

The ECO level's bench now carries the test patch (r25), so its whole
sign-off was run again under the release bars on the working build: the ECO
tree of commit 9a0eec9 (ECO 1's patch, then the test patch) and the ECO's
layout of r21, whose DEF, netlists and SPEF this commit rebuilds byte for
byte (r26). ``signoff run signoff/arbutus_dsc_eco1.toml -j 8 --release``
took 48 minutes::

  PASS  frozen       6 of 6 items passed
  PASS  goals        5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS arbutus_dsc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Lines from the items::

  mutants all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
  mutants control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  coverage lines   99.785 % (at least 90), 927 of 929 covered
  goals            cells_added 1328 (at most 1400), cells_moved 0, nets_rerouted 2651 (at most 3000)

Against r21 the ECO level catches one more mutant of the ``all`` draw
(27 of 30 against 26), and every recorded figure holds: setup +13.6 ps, hold
+8.5 ps, 66.2 mW at TT.

Not run in this session: release 1.0's whole sign-off. Its DEF, netlists and
SPEF are byte-identical to those that r21 signed off (r26), and its bench is
unchanged.
