r09: mutant survivors answered
==============================

Six mutants of sign-off's draw survived the top-level bench up to r06, and the
score of 26 of 30 sat on the bar. Each was read against the RTL and the
specification, and the bench gained checks that the specification or the
interface description requires. The RTL is unchanged. The twelve runs keep
their names and take 2.2 s together on the RTL, against the limit of 40 s.

New checks in the bench
-----------------------

- Every run reads the status register after the first resets and expects
  0000: no request pending or refused, no image applied, no error, no frame
  active, zero in the unused bits (interface description, Register map and
  Resets). This catches the inverted ``cfg_valid`` update (mutant 102).
- ``tall`` gives the calibration reads 1,000 to 1,200 cycles of latency, longer
  than two tile rows, so corner rows arrive after the tile row has changed,
  which the interface description's Calibration read allows ("A late row
  stalls the pipeline and costs throughput but not data"). This catches the
  lost ``rec_x == 6`` term of the early stall (mutant 28).
- ``tall`` then commits an image 1,032 lines high with qp 0 at every level and
  sends one flat mid-grey frame, 12,390 zero stream words with a unity
  calibration, and every output word must be 512 in each color with the
  frame's ``pix_sof`` and ``pix_eol``. The stream length follows from the
  demultiplexer's request rules in the specification's Coding profile. This
  reaches line counters above 1,024, which no vector frame does.
- ``core_reset`` resets the core a second time at line 2 of frame 1 of the
  restarted pass, with a pixel from the middle of the frame in the first
  stage, and then runs a third, full pass.

Survivors and their answers
---------------------------

The draw of r06 (seed 0), ``--only mutants`` in an output folder of its own:
27 of 30 caught (bar 26) and 19 of 20 in control logic (bar 14).

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - 2, the read-ahead threshold of lane 0's demultiplexer (``< 5`` to
       ``< 4``)
     - no output can change. The term matters only when lane 0's gearbox
       holds four chunks while it loads, and then lane 1 holds no more than
       lane 0, so lane 1 asks for the stall itself, and the stall is the OR
       of both lanes.
   * - 9, reset value of ``cfg_applied`` inverted
     - no output can change. Its only reader is the write-back's rule, and
       the extra 1 is cleared at the first frame start, where the rule is
       held off anyway because no frame has been written yet.
   * - 12, ``write_en`` stuck at 1 in the overdrive rule
     - no output can change. The previous frame's overdrive enable changes
       only when an image is applied, which the rule's other term covers.
   * - 28, ``rec_x == 6`` lost from the calibration's early stall
     - caught by ``tall`` with late corner rows
   * - 102, ``cfg_valid`` update inverted
     - caught by the status check after reset
   * - 110, lane 0's demultiplexer held active
     - no output can change. The term acts only when both lanes are done or
       no frame is active, when no word is written and no stall is asked,
       and the gearbox is cleared at the next frame start.

One other draw, ``--only mutants --seed 1 --out build/signoff-mut-seed1``,
on the bench before these checks: 27 of 30 and 17 of 20, survivors 21, 22,
26, 93, 94 and 102. With the checks, in a further folder of its own: 28
of 30 and 18 of 20.

.. list-table::
   :header-rows: 1

   * - mutant (seed 1)
     - answer
   * - 21, ``~rec_valid`` lost from the tile weights' first-row flag
     - caught by the second core reset in ``core_reset``
   * - 22, the ring's reset synchronizer output without its asynchronous
       reset
     - left free: the ring enters reset one ``ring_clk`` edge later and
       leaves it at the same edge, and the interface description's Resets
       allows the second or the third edge
   * - 26, a corner-row SRAM's chip enable stuck at 1
     - no output can change: it adds reads only, the capture registers take
       the word read in the read cycle, and the write enables are unchanged
   * - 93, an entropy decoder's size register loaded every cycle
     - no output can change: its inputs change only at the group's phase 2
       edge, so the value loaded again is the one already held
   * - 94, lane 1's frame-done flag never set
     - left free: words after the last decoded group go to the rate buffers,
       where the idle demultiplexer drops them, instead of being dropped at
       the ingress, and only ``strm_ready`` timing changes, which the
       interface leaves to the block. A test with trailing words and the pixel
       port held still passed with the mutant, so it was not kept.
   * - 102, bit 10 of lane 1's next line number stuck at 0
     - caught by the flat frame of 1,032 lines in ``tall``

The arguments above were worked through the RTL by reading; none is a proof
by a tool. Sign-off's own equivalence proofs had set aside one mutant of seed
0 and proved one equivalent.

Not done: the gate-level runs of the longer ``tall`` were timed in r10's
whole run, not here.
