r15: first release run of both levels
=====================================

The first ``make signoff SIGNOFF_RECORD=--release`` of both levels ran on a
clean checkout with an empty build folder and an empty home folder. It
rebuilt release 1.0 and the ECO on it, and did not give release 1.1: the ECO
level failed one check.

Two levels side by side
-----------------------

At commit a79991b the two sign-off runs went side by side on seven threads
each. After about 15 minutes the kernel stopped the release level's run for
want of memory (11.6 GB resident in its main process, with the ECO level's
run and both sets of tools beside it on a 47 GB machine). Since then the
levels run one after the other on eight threads (commit 25aa1af), as each
whole run needs up to about 20 GB.

Commit 25aa1af
--------------

The build took 8 minutes. The release level then passed::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS arbutus_dsc: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

with the figures of r11 and r12 (setup +31.8 ps at SS, hold +8.5 ps at FF,
power 65.8 mW, cell area 12,639 um2) in 56 minutes. The ECO level passed
every check up to ``rtl`` but one::

  FAIL  electrical   11 of 13 items passed, 1624 s
        fail slew/func/SS: 1 pins over; worst u_prefetch.credit_used[7]$_DFF_P_/SI 0.3219 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst u_prefetch.credit_used[7]$_DFF_P_/SI 0.3219 ns (at most 0.32)

The ECO stage had put the new register ``u_dec1.u_demux.zero_mask[12]`` ahead
of ``u_prefetch.credit_used[7]`` in chain 7, 132.7 um away, and another new
register between them, so a new register's QN drove about 133 um of wire to
the scan input. The stage buffered only the link into a new register, beside
the link's driver. The partial sign-off of r14 had not run ``electrical`` on
this layout, and the whole run of the layout before it, whose chains differed,
had passed it.

Fix
---

The stage now also buffers a new register's output, beside the register,
where the next register of its chain is more than 10 um away, so that its
functional output does not drive the scan wire either (commit 52e0de8). On
the working copy's build the stage then reported 917 cells added (885
before), 339 removed, 0 resized, 0 moved and 1,621 nets routed again, with
75 scan-link buffers, and the flow's final timing +2.7 ps setup at SS
(+9.8 before, worst path into the new ``frame_blank`` register of lane 0)
and +8.6 ps hold at FF. The floorplan check on its final DEF (11 ``clk``
chains of 1,048, five ``ring_clk`` chains of 951) and the scan-shift
simulation through all 16 chains passed. The release run was repeated on
that commit as r17.

Not run
-------

The ECO level's run at 25aa1af was stopped after ``rtl``, so its ``drc``,
``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``mutants``,
``routing``, ``goals``, ``faults`` and ``record`` did not run on that layout,
nor did the own checks of either level.
