r12: release 1.0
================

Release 1.0 is commit 6295e55: the layout scripts, constraints and
testbench of r11, the hand-off package and the hand-off notes. On a clean
checkout of it beside the working copy, with an empty build folder and an
empty home folder, ``make signoff SIGNOFF_RECORD=--release`` synthesized the
frozen RTL, rebuilt the layout to the GDS, ran the whole sign-off under the
release bars and then the own checks, in 61 minutes on 8 threads::

  SIGNOFF PASS arbutus_dsc: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels

Under the release bars nothing may stand in ``signoff/pending``, which is
empty, and the mutant bars count the design's own bench alone, which is the
only bench. The record check held all 18 figures to ``runs/signoff.csv``
(written by r11), and every one equals r11's, so the figures in the README
stand: worst setup slack +31.8 ps at SS, hold +8.5 ps at FF, power 65.8 mW,
cell area 12,639 um2, die 48,878 um2. The own checks passed as in r11: scan
shift through the 16 chains, SLVT share 6.4%, the floorplan check on the
final DEF, the four-state simulation, the net and clock-tree reports at both
corners, and the views check with the typical-corner model.

``make handoff HANDOFF_RUN=r12`` then built the hand-off package from the
same checkout: the views (each timing model in a session of its own, at SS,
FF and the typical corner), the small-frame report, the routed net report at
both corners and ``MANIFEST.csv``, and the views check passed on the package
with its manifest. In the working copy, ``make handoff-check-fails`` changed
the small-frame report after the manifest was written, left the pin order out
of the manifest and named no run record, and the check refused the package
with each of the three faults.

Small-frame report::

  traffic: stream gaps 30%, pixel ready 70%, calibration and frame-store ready and valid 70%, read latency 1 to 60 cycles
  3 frames of 48 x 16 words, 730 stream words, 2304 output words, 2304 writes, 1536 reads, image B from frame -1
  FIGURE cycles 4016
  BENCH PASS

Not checked: the DRC windows outside this draw (103 of 512), the SRAMs'
inside, and devices in LVS, for which the kit has no deck. The mutant
survivors of r09 stand with their written reasons.
