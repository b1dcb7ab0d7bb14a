r34: release 1.3 signed off
===========================

``make signoff SIGNOFF_RECORD=--release`` ran on a clean checkout of commit
20bc70c, with an empty build folder, an empty home folder (pytest installed
there for the system's Python) and a PATH that reaches only the system's
tools. The prerequisites passed first. Building all four levels to their GDS
took 16 minutes, and the final DEFs equal those of the working build, byte
for byte, and the three released ones those of commit db41740 (r29):

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, first bytes of its SHA-256
   * - ``arbutus_dsc`` (release 1.0)
     - 71a423feaf17331e
   * - ``arbutus_dsc_eco1`` (ECO 1, release 1.1)
     - 8ebd4daa8943348e
   * - ``arbutus_dsc_fast`` (1.2 GHz grade, release 1.2)
     - 0017ddd0db460189
   * - ``arbutus_dsc_lp`` (low-power version)
     - 6a8ebe841ee29196

The sign-off runs went two at a time, each on four threads
(``SIGNOFF_JOBS``), release 1.0 beside the ECO level and then the grade
beside the version. The first pair took 79 minutes and the second 77, and
each of the four gave SIGNOFF PASS under the release bars with an empty
pending list::

  SIGNOFF PASS arbutus_dsc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS arbutus_dsc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS arbutus_dsc_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS arbutus_dsc_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check had nothing to compare, because the clean checkout lay in a
folder beside which no locked copy stands. ``signoff lock`` in the project's
own folder passed (11 of 11 locked files equal), as did the lock check of
r33. The own checks of all four levels followed and passed, and
``make signoff`` ended with status 0 after 3 hours and 5 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power at TT
     - drop VDD, VSS
     - mutants
   * - ``arbutus_dsc``
     - +31.8 ps
     - +8.5 ps
     - 65.82 mW
     - 1.46%, 1.00%
     - 27 of 30, 19 of 20
   * - ``arbutus_dsc_eco1``
     - +13.6 ps
     - +8.5 ps
     - 66.21 mW
     - 1.46%, 1.00%
     - 27 of 30, 19 of 20
   * - ``arbutus_dsc_fast``
     - +13.6 ps
     - +1.1 ps
     - 75.43 mW
     - 1.75%, 1.14%
     - 27 of 30, 19 of 20
   * - ``arbutus_dsc_lp``
     - +21.8 ps
     - +0.8 ps
     - 45.82 mW (goal at most 52.9)
     - 1.10%, 1.10%
     - 27 of 30, 19 of 20

The released levels repeat r29's figures, and the version repeats r33's.
The version draws 30.8% less than release 1.1.

Hand-off
--------

``make handoff HANDOFF_RUN=r34`` then ran on the working build of the same
commit, whose four final DEFs equal the clean build's, and took 7 minutes.
It built and checked all four packages (``build/handoff``,
``build/eco/handoff``, ``build/fast/handoff``, ``build/lp/handoff``): the
views check passed on each, and the version's small-frame report passed
bit-exact at 943 ps.

The version's layout is r32's, byte for byte:

.. image:: images/r32_routed.png

Memory
------

The machine's used memory, sampled every 10 s, peaked at 47.8 GB of
48.3 GB six minutes into the second pair, with nothing else running, and at
43.4 GB in the first. No process was stopped, but two whole runs on four
threads each leave almost no memory to spare on this machine. A local CI
run on a second clean clone of the same commit, during the build and the
first pair, gave 27 passed and 0 failed in 22 minutes.
