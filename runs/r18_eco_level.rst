r18: the ECO level alone, with long links split
================================================

The ECO level was signed off alone on a clean checkout of commit 295c4d7,
whose stage splits new nets at 100 um (r17). ``make eco-gds`` rebuilt
release 1.0 and the ECO in 8 minutes, and the ECO's final DEF was byte for
byte that of the working copy's build. Then ``signoff run
signoff/arbutus_dsc_eco1.toml -j 8 --release`` ran for 58 minutes::

  FAIL  electrical   11 of 13 items passed, 1455 s
        fail slew/func/SS: 5 pins over; worst u_dec0.u_demux.zero_mask[8]$_DFF_P_/SE 0.3243 ns (at most 0.32), u_dec0.u_demux.zero_mask[2]$_DFF_P_/SE 0.3243 ns (at most 0.32)
  FAIL  clocks       14 of 16 items passed, 3217 s
        fail slew/func/TT: 62.51 ps (at most 60), u_od0.out_blank$_DFF_P_/CLK; 1 of 16287 pins over
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL arbutus_dsc_eco1 (not signed off): 29 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels

Every other check passed, among them ``frozen``, ``equiv``, ``gatesim``,
``bench``, ``coverage``, ``mutants``, ``faults`` (the planted late blanking
fails the bench), ``lvs``, ``drc`` and ``routing``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r11, r17)
     - ECO level (r18)
   * - worst setup slack at SS
     - +31.8 ps
     - +18.9 ps
   * - worst hold slack at FF
     - +8.5 ps
     - +8.5 ps
   * - cells added, removed, resized, moved
     -
     - 1,138, 339, 0, 0
   * - nets routed again (sign-off's count)
     -
     - 2,460
   * - cell area
     - 12,639 um2
     - 12,727 um2
   * - power at the typical corner
     - 65.8 mW
     - 66.2 mW
   * - static IR drop
     - 1.46%
     - 1.46%
   * - line and branch coverage
     - 99.5%, 98.8%
     - 99.8%, 99.1%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

The own checks of release 1.0, left out of r17's ``make signoff`` when it was
stopped, were run on r17's build with the same targets: scan shift through
the 16 chains, SLVT share 6.4%, the floorplan check on the final DEF, the
four-state simulation, the net and clock-tree reports at both corners and
the views check all passed.

Causes
------

The five scan-enable pins belong to new registers of the demultiplexers. The
stage took each new register's scan enable from the next register of its
chain, which can stand 200 um away, on a leaf of the scan-enable tree that
the stage holds against repair. The new load at the end of that wire slowed
the whole leaf.

The clock pin belongs to ``u_od0.out_blank``, which the stage placed by its
data, 99 um from the nearest leaf buffer of its clock gate, and hung on that
leaf. The typical corner's clock slew limit of 60 ps is the one missed.

Next
----

The stage now takes a new register's scan enable from its nearest released
register, and r19 ran ``electrical`` and ``slack`` on that layout. The clock
leaf of ``u_od0.out_blank`` is not yet changed.
