r19: scan enable from the nearest register
==========================================

The stage of commit ce1acae connects a new register's scan enable to the
leaf of its nearest released register instead of the next register in its
chain (r18). On the working copy's build it added 1,142 cells, removed 339,
moved and resized none, and routed 1,946 nets again, with the flow's own
timing at +2.8 ps setup at SS and +8.6 ps hold at FF. ``signoff run signoff/arbutus_dsc_eco1.toml -j 4 --only
electrical,slack`` then gave::

  FAIL  electrical   11 of 13 items passed, 1317 s
        fail slew/func/SS: 1 pins over; worst eco1__130378_/B1 0.3231 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 1320 s
  figures: period_ns=0.943 setup_slack_ns=0.018832 hold_slack_ns=0.008487

.. image:: images/r19_eco_change.png

The picture (``make eco-picture``) shows the new cells in green and the new
registers in yellow on this layout.

The scan-enable pins are within the limit. The one pin left is an input of a
new gate whose net is a released one, driven by a released ``INVx1`` that
the stage holds, and whose old loads were removed. The stage gives such nets
a buffer only where four or more new inputs hang on them, so this one long
wire is driven by the weak inverter alone. Setup slack is +18.8 ps at SS
and hold +8.5 ps at FF.

Three changes to the stage (r15, r17, r18) took the slew miss from seven
pins at 355.6 ps to one at 323.1 ps, and it stands in ``signoff/pending``
with the clock slew of r18. No whole run of this layout was made.

The own checks of the ECO level (``make signoff-eco-checks``) passed on this
layout: scan shift through all 16 chains, SLVT share 6.5%, the floorplan and
scan targets on the final DEF (chains of 1,048 and 951), the four-state
simulation, the ECO's vectors against its model, and the net and clock-tree
reports at both corners. The vectors step first failed for want of pytest in
the shell's Python, and passed once it was installed.

Not run: every sign-off check but ``electrical`` and ``slack`` on this layout, and the
ECO's hand-off package, which was last built from r17's layout.
