r25: the ECO level's mutant survivors
=====================================

The last whole run of the ECO level (r20, repeated in r21) caught 26 of the
30 mutants of sign-off's ``all`` draw, exactly the bar, and 19 of 20 in
control logic. The survivors were 2, 9, 12 and 26 of ``all`` and 110 of
``control``. We worked out what each one changes at the block's ports, in
every cycle, and whether a legal input can show it. One can be shown, and the
core reset run now catches it. The other four change no port for any input,
so no test can catch them. The ECO's RTL, layout and vectors are unchanged.

The ECO level draws from the patched RTL, so its numbers are not those of
release 1.0's draw in r09. Mutant 26 here is r09's mutant 2 (the read-ahead
threshold of lane 0's demultiplexer), 9, 12 and 110 are the same mutants as
in r09, and mutant 2 here is new with the ECO.

Mutant 2: a zero-word flag without a word
-----------------------------------------

``substream_demux.sv:130`` marks the gearbox chunks of a substituted word
with ``rb_word_zero & load``. With ``load`` stuck at 1 in lane 1, the flag of
the rate buffer's head slot marks four chunks at the empty end of the
gearbox whether or not a word is loaded.

The head slot's zero flag has no reset and is only read beside a valid word.
Inside a frame the mutant is harmless. A zero word that waits at the head
because the gearbox is full is later loaded exactly where the mutant's early
flags have been shifted to, and words offered after both lanes are done are
never taken into a funnel before ``frame_start`` clears the flags. A core
reset changes that. If the core reset takes effect in the cycle in which a
starved lane is fed a zero word, the read-ahead count is cleared but the
head slot keeps its flag. From the next ``frame_start`` until that frame's
first word reaches the slot, ``rb_word_zero`` is 1 with no word offered. The
mutant marks gearbox chunks 0 to 3, where the first word is then loaded, and
the fill takes them into the funnels. With ``blank_on_error`` set, the whole
frame after the reset leaves the pixel port and the frame store as zero, and
the frame after it is overdriven from zeros.

Both inputs are legal. The interface description allows a core reset at any
time (Resets), and a frame cut short by the next ``strm_sof`` feeds zero words
to its lanes (Contention and ordering). No run reset the core in such a
cycle, since the only reset inside a blanked frame fell on an escape.

The test
~~~~~~~~

The test patch ``eco/arbutus_dsc_eco1_tests.patch`` extends the blanking phase
of ``core_reset`` (case ``eco_reset``, ``blank_on_error`` set). Before frame
1 the phase runs four rounds:

- frame 0 runs until all but its last eight stream words are taken, and the
  timing controller then holds ``pix_ready`` low
- the link sends the first word of frame 1 as a frame of its own and then
  the first word of frame 0, which waits in the ingress. The bench checks
  that ``strm_ready`` is low, so that both words are buffered
- ``pix_ready`` is released, frame 0 drains, and the one-word frame starts
  with the next frame's first word already waiting, so both lanes run dry in
  their fill
- ``strm_ready`` rises in the cycle after ``frame_start``. The bench resets
  the core 0, 1, 2 or 3 cycles after it sees that, in rounds 0 to 3
- after the reset the host commits again and frame 0 runs once more, and
  each of its output words and frame-store writes must match the vectors

In a copy of the RTL with the rate buffers' signals printed, lane 1 was fed
zero words 1, 3 and 5 cycles after ``frame_start`` and lane 0 after 4 and 6.
The resets took effect 4 to 7 cycles after ``frame_start``, so rounds 0 and 2
meet a zero word of lane 0 and round 1 one of lane 1. Round 3 meets none and
is kept for a shift of one cycle. The run takes 18 us of simulated time
instead of 14 us.

Lines of the run on the unmutated RTL::

  core reset at cycle 10476 in the fill of a one-word frame, round 0
  core reset at cycle 11607 in the fill of a one-word frame, round 1
  core reset at cycle 12736 in the fill of a one-word frame, round 2
  core reset at cycle 13894 in the fill of a one-word frame, round 3
  blanking phase: 3 frames, 2304 output words and 2304 writes bit-exact, 1536 reads, done at cycle 19225
  BENCH PASS

and with mutant 2, in round 1::

  BENCH FAIL cycle 11704: frame-store write 0 is 0400000 0000000000000000, expected 0400000 0b09cb2cce642d4b

The same change made in lane 0 instead, in a copy of the RTL, failed after
round 0.

Mutants that no input can show
------------------------------

Each of these changes an internal register or request, but an invariant of
the block hides the change from every port in every cycle, for any input.
The invariants need the whole block to hold, which is why the equivalence
checker left these mutants undecided at the block (r13) and found them not
equal at one unit, where the inputs are free (r16).

.. list-table::
   :header-rows: 1

   * - mutant
     - what changes
     - why no port can show it
   * - 9, ``config_ring.sv:265``, reset value of ``u_config.cfg_applied``
       inverted
     - ``cfg_applied`` is 1 during a core reset and in the first cycle
       after it. Its only reader, the write-back's ``applied``, is then set
       until the next ``frame_start``.
     - ``od_active`` is loaded at ``frame_start`` as ``cfg_overdrive_en &
       write_en & ~applied_now``. ``write_en`` is 0 from the reset until a
       ``frame_start`` loads it, so the first ``frame_start`` after the
       reset gives 0 either way, and it clears ``applied``.
   * - 12, ``frame_writeback.sv:48``, ``write_en`` stuck at 1 in the
       overdrive rule
     - ``od_active`` would be set at a ``frame_start`` with overdrive
       enabled, ``write_en`` at 0 and no image applied since the last
       ``frame_start``.
     - ``write_en`` is 0 only after a core reset or when the last
       ``frame_start`` saw ``overdrive_en`` clear. After a core reset
       ``frame_start`` waits for ``config_valid``, which only an applied
       image sets. Otherwise ``overdrive_en`` has changed, which the active
       image does only when an image is applied. An apply raises
       ``cfg_hold``, which holds ``frame_start`` off until the cycle after
       the acknowledge, when ``cfg_applied`` is already 1. So
       ``applied_now`` is 1 at every such ``frame_start``.
   * - 26, ``substream_demux.sv:184``, ``< 5`` to ``< 4`` in lane 0's fill
       request
     - Lane 0 drops its stall request in a fill cycle in which it holds one
       word and loads its second.
     - The stall is the OR of both lanes, and lane 1 asks in that cycle
       unless it has taken three words by then. It cannot have. Lane 0's
       first word is the frame's first, written at ``frame_start`` and loaded
       3 cycles later. Its second is word 2, loaded 3 cycles after it is
       written, or a zero word. Lane 1's real words come after lane 0's, and
       a lane is fed zero words at most one in two cycles and only once the
       next frame's first word waits. Lane 0's rate buffer holds the word it
       loads, so its zero-word decision does not change either.
   * - 110 (control), ``slice_decoder.sv:170``, ``filling`` stuck at 1 in
       lane 0's demultiplexer ``active``
     - While lane 0 is idle or in its tail, words that rate buffer 0 offers
       are loaded into the gearbox until it is full and then left in the
       buffer, instead of being dropped.
     - Takes, funnels, stall requests and the zero-word mark do not read
       ``active``. Both lanes decode in lockstep and are done in the same
       cycle, after which the ingress writes no word and feeds no zero word
       to either lane. ``frame_start`` empties both rate buffers and the
       gearbox count, and a core reset clears them. Before the first frame
       after a reset, ``frame_active`` is 0 and no word is written.

Mutant 26 is the closest. In a one-word frame whose successor already waits,
lane 1 is fed zero words from the first cycle after ``frame_start`` and
holds a word more than lane 0 in cycles 2 and 4 after it. Lane 0 loads its
second word in cycle 5 and lane 1 its third in cycle 6, so lane 1 still asks
for the stall. r09's reason, that lane 1 never holds more
than lane 0, does not hold in this case, but its conclusion does. The new
rounds of ``core_reset`` run exactly this case, and mutant 26 survived them.

As a check on these four readings, each mutant was written into a copy of
the ECO's RTL and every port of the block was hashed in every ``clk`` and
``ring_clk`` cycle of all twelve runs, with the test patch, from an all-zero
and from an all-ones start. The hashes of the four mutants equal the
unmutated design's in all 24 runs each. Mutant 2 differs only in
``core_reset``. These copies and the hashing are not part of the project, and
a simulation is no proof.

Result
------

``make eco-tree`` and then::

  signoff run signoff/arbutus_dsc_eco1.toml --only design,bench,mutants -j 4 --out build/so-eco-mut

on commit 81a3053 with the test patch of this record. Design and bench
passed, and the mutants took 679 s::

  PASS  mutants      2 of 2 items passed, 679 s
  all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - mutant
     - r20 (whole run)
     - r25
   * - 2 (``all``)
     - survived
     - caught by ``test=core_reset,seed=3``
   * - 9 (``all``)
     - survived
     - survived, no input can show it
   * - 12 (``all``)
     - survived
     - survived, no input can show it
   * - 26 (``all``)
     - survived
     - survived, no input can show it
   * - 110 (``control``)
     - survived
     - survived, no input can show it
   * - ``all``
     - 26 of 30
     - 27 of 30
   * - ``control``
     - 19 of 20
     - 19 of 20

Every other mutant kept its verdict. ``make eco-check-vectors`` passed, since
the test patch adds no vector.

The corner-row write stage in reserve
-------------------------------------

The specification's section Write stage of the corner-row SRAMs describes a
write register that the 1.2 GHz grade would take if a later layout missed the
calibration class, with row-ready on a copy of the fill count taken a cycle
late. The grade has no RTL patch (r24), so its sign-off configuration gained
no fault for the stage. We tried the hazard on a copy of the grade's sources
with the stage written as that section describes it, once as described and
once with row-ready on the fill count.

Every run already meets the case that the delay guards against. At each frame
start with demura on, the first tile's reads wait for rows 0 and 1 and are
issued in the first cycle in which the count allows them. On the fill count
that is the cycle of the registered write of row 1's last word. In the copy,
2 to 54 reads a run met a write, every one of them lane 0's first read of a
tile row in its bottom SRAM.

None of them changed a port, and all twelve runs passed with row-ready on the
fill count, also with every calibration response at one cycle of latency and
no backpressure. The write keeps the port, so lane 0 takes wrong bottom
corners, but only for the first line of a tile row. There fy is 0 and both
bottom weights are 0, and the next line reads its corners again. No bench can
therefore show the missing delay in this form of the stage. With an
immediate assertion in the stage that no read meets a fill write in one SRAM,
every run failed with row-ready on the fill count and passed without the
change. If the stage is ever added, it should carry that assertion, and its
fault can then be checked by the bench.

What stands
-----------

Mutants 9, 12, 26 and 110 remain argued, not proved. A proof would need the
block's own sequencing as input constraints, or a unit that holds both lanes
with the stall and the ingress, or the ring with the write-back, which was
not tried. The gate-level runs of the longer ``core_reset`` were not run
here. On r20's final netlist the run took 4.2 to 4.7 s from each start,
for 14 us of simulated time.
