r17: second release run of both levels
======================================

``make signoff SIGNOFF_RECORD=--release`` ran again on a clean checkout of
commit 52e0de8, whose ECO stage buffers a new register's long scan output
(r15), with an empty build folder and an empty home folder. The build took
8 minutes and the release level's whole run 53 minutes::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS arbutus_dsc: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

with the figures of r11, r12 and r15 (setup +31.8 ps at SS, hold +8.5 ps at
FF, power 65.8 mW, cell area 12,639 um2, 75,233 cells at synthesis). Release
1.0's layout is therefore rebuilt unchanged by a checkout that holds the ECO.

The ECO level passed every check up to ``power`` but ``electrical``, now
with more pins over the limit than in r15::

  FAIL  electrical   11 of 13 items passed, 1381 s
        fail slew/func/SS: 7 pins over; worst u_od0.out_rgb[4]$_DFF_P_/SI 0.3556 ns (at most 0.32), u_od0.out_rgb[3]$_DFF_P_/SI 0.3422 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 1397 s
  PASS  frozen       6 of 6 items passed, 939 s

Cause
-----

The seven pins are scan inputs at the ends of the longest new links, such as
the 213 um link from ``u_dec0.u_demux.zero_mask[7]`` to
``u_od0.out_rgb[4]``. Over such a length the slew is set by the wire's
resistance and capacitance, so a buffer beside the driver does not mend it.
In r15 the same link, then driven by the register's own output, was not
among the pins over, so the stage's repair must have treated it differently
there. That was not traced further. The stage's own extraction passed all
seven, and sign-off's did not.

Fix
---

The stage's repair now splits every new net at 100 um and keeps a fifth of
the slew limit in hand, and runs whatever the timing (commit 295c4d7). On the
working copy's build this added 1,138 cells (917 before), removed 339, moved
and resized none, and routed 1,943 nets again, with the flow's own timing at
+1.1 ps setup at SS and +8.6 ps hold at FF. The ECO level was then signed off
alone on that commit (r18).

Also run from this checkout
---------------------------

``make handoff HANDOFF_RUN=r17`` built both packages, and the views check
passed on each (552 port bits in the LEF, three timing models and the pin
order agree). The ECO's package is superseded by r18's layout.

Not run
-------

The ECO level's run was stopped after ``power``, so its ``rtl``, ``ir``,
``drc``, ``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``mutants``,
``routing``, ``goals``, ``faults`` and ``record`` checks and the own checks of
both levels did not run within ``make signoff``. The release level's own
checks were run on this build afterwards (see r18).
