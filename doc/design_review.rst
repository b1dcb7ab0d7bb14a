Arbutus-DSC design review
=========================

We reviewed the plan before design work in three independent passes, one for
ordinary operation, one for limits, errors and mode changes, and one for
budgets. Each pass started from the requirements and the plan alone, worked
concrete cases through the plan step by step, recomputed its budgets, and kept
only the faults it could show with a failing case. A second reading of the
plan and the requirements found cases 11 to 15. All cases were worked by hand,
and nothing was simulated or run for the review itself. The fixes are in the
specification.

The clock and scan plan changed at the locked outline (run r08): chains
shared by clock and ordered by leaf net, SRAM clock offsets chosen from their
paths, and the ring segment's clock gate fed later. A review of that change,
with the routed layout and its timing at hand, found cases 16 to 19. It read
the layout's figures and ran static timing on the routed database.

ECO 1 (release 1.1, blanking after a stream error) was reviewed in the same
way by one reviewer from the requirements and the ECO's specification alone,
before its RTL was final. That review found cases 20 to 25, worked by hand
with one short script for the arithmetic of case 21.

The 1.2 GHz grade's section of the specification was reviewed in the same
way by one reviewer from the requirements and the section alone. That review
found cases 26 to 34, worked by hand.

The low-power version's section was reviewed in the same way by one
reviewer from the requirements and the section alone. That review found
cases 37 to 42, worked by hand. Cases 35 and 36 are the two that the plan
was fixed for before the review: the clock-tree stage's search could not
find an SRAM behind a gate, and holding SRAM inputs must never hold a read.

Testbench runs are named by their ``+test=`` plusarg. Flow runs are named by
the figure they produce.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With the host's chunk order (240 words of slice 0, then 240 of slice 1)
       and lockstep decode, a rate buffer must hold a whole chunk plus the
       drift between the slices in 256 words. A flat left half beside a busy
       right half fills RB0, ``strm_ready`` drops with a slice-0 word at the
       head, RB1 runs dry, and the stall holds both lanes for good.
     - high
     - The stream interleaves the slices word by word, so both rate buffers
       fill at the same rate. ``rc_model_size`` is limited, and an image
       outside the limit is refused and flagged.
     - ``drift``
   * - 2
     - A read issued at one edge whose capture register is held by a stall
       at the next takes X or another word, because read data lasts one
       cycle. Holding the fill side with the stall instead deadlocks a stall
       that waits on a fill. The platform's SRAM models also OR write data
       into the old word.
     - high
     - Every SRAM read is issued and captured outside the stall. Fill writes
       are never held and have priority. The SRAM wrappers name the project's
       own overwrite models.
     - ``stall_phase``, and on the synthesized and final netlists by the
       gate-level runs of sign-off (r05, r06)
   * - 3
     - After a core reset alone, up to 1,024 prefetch reads left in the fabric
       while ``fs_rd_rsp_ready`` was low arrive as the new frame's data. A
       word accepted at the edge where a synchronous reset takes effect is
       lost.
     - high
     - The synchronized reset gates every handshake output on the edge that
       resets the logic. The fabric's read channels are reset with the core,
       which the interface description requires of the chip.
     - ``core_reset``
   * - 4
     - A toggle flag that flips on ``ring_rst_n`` alone fakes a commit. The
       image in the ring can be shifted by other blocks on the chain during
       the frame or more before the core loads it.
     - high
     - A commit copies the image into an update register apart from the shift
       path, and a request and acknowledge handshake carries it into ``clk``.
       Each reset clears its own side. A commit while one is pending is
       refused and flagged in status.
     - ``ring_reset``, ``commit_shift``, ``commit_refused``, and the crossing
       check in sign-off
   * - 5
     - When ``strm_sof`` of the next frame is taken, up to a line of the
       current frame is still in the rate buffers and the pipeline, so the
       settings and frame-store bases change under it.
     - medium
     - The next frame's first word waits until the last word has left the
       pixel port and the write-back queue is empty (drained frame boundary).
     - ``settings_change``
   * - 6
     - With ``pix_ready`` high and an internal stall of four cycles, the held
       output word moves in every stalled cycle.
     - medium
     - ``pix_valid`` is the output valid ANDed with the inverse of the
       registered stall.
     - ``small_frame``, with the line-length and ready assertions of every
       run
   * - 7
     - Three lanes need a 90-bit pixel port, three-pixel frame-store words and
       twelve macros, against the two-slice host format, the 60-bit port and
       nine macros.
     - medium
     - The slice count is fixed at two. The planned size is corrected from
       the first synthesis rather than padded or cut.
     - first synthesis cell count
   * - 8
     - The outline was sized from pre-layout cells. Hold buffers on the 1,370
       SRAM inputs and the scan paths, the clock tree, taps and repair add
       about 25%, and the 2:1 ratio applies to the die, not the core.
     - medium
     - The die is sized from the synthesized area plus that allowance, with
       the ratio on the die, and frozen with the RTL.
     - floorplan check
   * - 9
     - The die centre, where the plan put the clock root, falls inside the
       macro row between CAL0 and CAL1.
     - low
     - The root buffer stands in the band above the macro row, and the clock
       pin at the mouth of the ``cal_fetch`` column.
     - clock-tree report
   * - 10
     - Wrong figures. The prefetch SRAMs see four accesses in eight cycles,
       not two. SRAM read data arrives at 240 ps with the derate. The stream
       port load at full rate was misstated.
     - low
     - Figures corrected. Prefetch fill writes have priority.
     - ``workload``
   * - 11
     - A single bit error makes one slice read more bits per pixel. Its rate
       buffer runs empty while the other fills, the full buffer blocks the
       ingress, the starved lane stalls the pipeline, and the next
       ``strm_sof`` never arrives, so the decoder hangs until reset.
     - high
     - An empty rate buffer feeds its lane zero words and sets
       ``stream_error`` when the other is full or the next frame's first word
       waits. Words after the last decoded group are dropped up to the next
       ``strm_sof``.
     - ``escape`` (a frame with an escape, then a frame cut short by the
       link whose starved lanes set ``stream_error`` on their own, then a
       clean frame that must be bit-exact)
   * - 12
     - A core reset alone loses the configuration, and a restart that counts
       words from a mid-frame word swaps the slices.
     - high
     - After a core reset, words are dropped up to the next ``strm_sof``, and
       that word waits until an image has been applied. The host commits
       again after every core reset, and ``config_valid`` shows that it took.
     - ``core_reset``
   * - 13
     - An asynchronous reset assertion changes handshake outputs between
       clock edges, inside the neighbours' setup window.
     - medium
     - Each ``reset_sync`` is followed by two plain flops whose output resets
       the domain and gates its handshake outputs, so both change on a clock
       edge.
     - ``core_reset`` (outputs stable between edges when ``rst_n`` falls
       mid-cycle), and the output budgets in timing
   * - 14
     - The plan took the rate-control model size as the drift limit between
       the slices, but in DSC the buffer fullness can exceed the rate buffer
       with some parameter sets.
     - low
     - None needed. This profile's rate control keeps the fullness within
       0 to ``rc_model_size`` for every stream (qp 11 near the top, padding
       below zero), and ``rc_model_size`` is at most 8,192 bits, so the bound
       in the specification, section Rate-buffer drift, holds.
     - ``drift`` (noise beside black at the largest ``rc_model_size``)
   * - 15
     - A ring reset alone can load a cleared or half-shifted image into the
       core in the two cycles in which the core still sees the synchronized
       request.
     - high
     - The update register has no reset and changes only on an accepted
       commit. The ring segment's own reset also passes through two plain
       flops on ``ring_clk``, so the request stays up for at least one ring
       cycle after ``ring_rst_n`` falls.
     - ``ring_reset_commit`` (a ring reset just after the core takes image B,
       while its handshake is still open, then a second pass that commits
       image A, shifts half the ring on and resets the ring so that the first
       word of the pass is taken on the last ``clk`` edge before the request
       drops. The core applies image A on the first of the two ``clk`` edges
       in which it still sees the request, and the frames of the pass must be
       bit-exact.)
   * - 16
     - The ring segment's flops are clocked about 24 ps after the rest of
       ``ring_clk`` at FF, and the chains of ``ring_clk`` mixed them with the
       update register's flops, so 65 scan links ran into the segment and
       took 185 hold buffers.
     - medium
     - The segment's leaves lead their chains, so links run from the segment
       into the rest and gain hold.
     - hold-buffer report (r11)
   * - 17
     - The interface description's port table still put ``scan_in[13:0]``
       on ``clk`` and ``scan_in[15:14]`` on ``ring_clk``, against the SDC
       and the chains. An integrator following it clocks chains 11 to 13
       wrongly.
     - medium
     - The table gives ``[10:0]`` on ``clk`` and ``[15:11]`` on
       ``ring_clk``.
     - views check of the SDC groups (r11)
   * - 18
     - The stated need behind the 120 ps bound on an early SRAM clock (60 ps
       of extra hold at FF) did not match the measured 33 ps, and the same
       bound at FF was about three times what is needed.
     - low
     - The reason is restated from the measured need, and the bound is
       120 ps at SS and 75 ps at FF.
     - clock report (r11)
   * - 19
     - The hold-buffer report followed only buffers, so 192 scan links
       through inverter pairs and the seven hold buffers on them were counted
       as functional data.
     - low
     - The report follows inverters as well.
     - hold-buffer report (r11)
   * - 20
     - A lane coded at size 11 without escapes (480 x 8 slices,
       ``rc_model_size`` 1,024) runs its fullness into the clamp, and the
       other rate buffer fills until the lane is given zero words. The group
       at which that happens moves by over 100 groups with backpressure, so
       the first blanked group would depend on timing.
     - high
     - A clamp of the fullness at ``rc_model_size`` is a blanking event.
       While neither lane has clamped, the drift bound holds and no lane can
       run dry against a full partner, so blanking starts from the data
       first. A clamp alone does not set ``stream_error``.
     - ``small_frame`` (ECO phase: a clamp in slice 1 without an escape,
       under backpressure, ``stream_error`` still clear)
   * - 21
     - A mid-grey 48 x 8 frame cut after word 15: the padding word taken
       after group 9 is the first request to reach the cut, and the two
       sentences of the first text blanked from group 10 or from group 49.
     - medium
     - Only Y, Co and Cg mux words count. A padding word feeds no funnel and
       blanks nothing by itself.
     - ``small_frame`` (ECO phase: a cut with a padding word first, blanked
       from group 130 where counting padding gives 124)
   * - 22
     - Whether a substituted word that no group takes sets ``stream_error``
       depended on when words are read ahead, which the text did not say.
     - low
     - Stated: a lane is given a zero word only while it is held for want of
       data and the next frame's first word waits. This is release 1.0's
       rule.
     - ``escape`` (cut-short frames with a starved lane, before and in the
       ECO phase)
   * - 23
     - The text named no added state: by the specification's own flop counts,
       release 1.0 keeps no update or active flop for bit 2, and the chains,
       gating and reset of the new flops were unstated.
     - medium
     - The specification lists the 57 added registers, their clocks and
       resets, the ring-side copy without reset, and release 1.1's chain
       figures. Only the mark crosses between the lanes, and it is zeroed in
       front of the output and write-back registers.
     - ECO stage (r14): every new register scanned, scan shift through all 16
       chains of the ECO's netlist
   * - 24
     - Release 1.0 ignored unnamed bits, so a 1.0 host that wrote register 0
       with bit 2 set turns blanking on in release 1.1.
     - low
     - Bits 15:3 must be written as zero, and 1.0 images must keep bit 2
       clear. The model's images write it clear, and the released vectors
       are unchanged.
     - ``make check-vectors`` on both levels
   * - 25
     - The text did not say that the rate buffers, read-ahead, funnels and
       zero-word flags are emptied at a frame start, on which the first
       substituted bit depends.
     - low
     - Stated in the ECO's section. The flags clear with the gearbox at each
       frame start.
     - ``escape`` (ECO phase: a clean frame after each cut-short one)
   * - 26
     - The grade's reserve write stage held the fill word, its address and the
       three write enables in one register loaded on a word, which synthesis
       gates as a whole. At a frame start with demura on and row 2's
       calibration data late, the CAL1 enable stays high in cycle n+2, word
       240 is written again and the first read of CAL0 and CAL1 is dropped,
       which the late row-ready count was meant to prevent.
     - medium
     - The enables load every cycle from the expansion, low without a word
       and cleared by reset, and the port arbitration and each SRAM's chip
       and write enables take the registered enables. Only the 134 data and
       address flops load on a word. The stage carries the assertion that no
       corner-row SRAM is read and written in one cycle.
     - the text alone, since the stage is held in reserve and not built. The
       assertion comes with the stage.
   * - 27
     - The scan-enable buffers were given 32 loads because shift runs at
       100 MHz, but the grade's limits time the scan ports in ``func`` at
       40% of 833 ps, which would leave the tree 414 ps across the core.
     - low
     - None needed. The constraints hold ``scan_en`` at 0 in ``func`` by case
       analysis and leave it free in ``shift``, so the tree is timed in
       ``shift`` alone, against 40% of the 10 ns period on each clock. Stated,
       with the 32 loads kept.
     - sign-off timing of the grade in ``shift`` at both corners, with the
       paths from ``scan_en`` (r36)
   * - 28
     - The reserve stage was not shown to close the class it is kept for.
       "At least 81 ps" rounded 81.4 ps the wrong way, the split of the
       849.4 ps path was not given, and the clock-offset argument mixed
       r11's latest SRAM with r21's path.
     - low
     - "At least 81.4 ps", with the clock offset argued from the 40 ps bound
       alone. The split is read from the layout that misses.
     - the text
   * - 29
     - The first layout was said to meet 833 ps on global routes, while the
       class table showed five classes failing. Those figures were on
       placement estimates, beside hold on global routes.
     - low
     - r23 met on global routes after the tree stage's repair. Every r23
       figure names its stage.
     - r23's figures at placement, tree stage and global route
   * - 30
     - The overdrive-table row set the net report's group (r08) beside the
       class report's wider class, whose worst path in r24 starts at a
       rate-control setting, so the row bounded neither.
     - low
     - Split into the overdrive-table nets of the net report and the active
       configuration class of the class report.
     - net report at both corners (r26), path class report (r24)
   * - 31
     - "+31.8 or more" bounded release 1.1's demura blend, prediction loop
       and stream port by release 1.0's worst path (r11), although release
       1.1's layout has a path at +13.6 ps.
     - low
     - Bounded by release 1.1's worst path (r21), since ECO 1 changed the
       layout.
     - sign-off of release 1.1 (r21)
   * - 32
     - Figures that rest on the typical-only SRAM view were not marked as
       estimates, and the write check was left without the macro's derate
       with no reason given.
     - low
     - Marked as estimates. The text states that the constraints derate the
       macro's delays and not its checks, as in the released constraints.
     - the text
   * - 33
     - The section gave released figures, or none, for the grade's own
       targets: SLVT share, IR drop, the net report at both corners, the
       crossings, clock insertion, setup and hold at both corners, and
       whether sign-off had run.
     - low
     - The grade's own figures are given, each with its run. Power and IR
       drop have none yet, because sign-off of r26 failed on the workload's
       period and left the IR analysis unrun.
     - own checks and sign-off of the grade (r26)
   * - 34
     - Two wordings stated wrong figures. The scan ports in ``func`` lose
       66 ps, not 110 ps, and the ring and shift rows nothing. The macro
       powers are 1.132 times release 1.1's, rounded up.
     - low
     - Corrected.
     - the text
   * - 35
     - The clock-tree stage takes each SRAM's clock pin off its net and hangs
       the SRAM on a register leaf found under that net. With a clock gate
       in front of the SRAM, the pin's net is the gate's output, under which
       no register leaf lies, so the stage fails for all nine SRAMs.
     - high
     - Where a gate drives an SRAM's clock net, the gate comes off the tree
       instead and is hung on a register leaf for its SRAM, and the SRAM
       keeps a buffer of its own after the gate.
     - the version's tree stage (r32: nine SRAMs behind their gates, each
       beside a register leaf)
   * - 36
     - Holding an SRAM's inputs still while its chip enable is low would
       also hold them on a read, whose address the macro needs in that
       cycle, and the read would return the wrong word.
     - high
     - The inputs are never held on a read. The measure was weighed and not
       taken, since the inputs' movement costs at most 0.25 mW (r30).
     - the power analysis (r30)
   * - 37
     - A mutant that opens an SRAM's gate in every cycle, or ties its test
       enable high, clocks the macro with ``ce_in`` low, which changes no
       output, so the bench cannot catch it.
     - medium
     - An own check counts each macro's clock edges on ``workload`` and
       requires one for each cycle with the chip enable high. It fails on
       release 1.1's RTL. A surviving mutant of the gates is argued with it.
     - ``make lp-sram-gating`` and its failing case (r32)
   * - 38
     - The offset search moves an SRAM up its branch while its inputs miss
       hold, and stops only for setup. An input with 50 ps of hold to find
       takes the SRAM three levels up, about 135 ps ahead at SS, past the
       120 ps bound. A gate that starts late is never moved, and a leaf
       near the root leaves no level to move to.
     - medium
     - For a gated SRAM the window is a stop, 10 ps inside its bounds, and
       hold repair takes what it leaves. A gate whose SRAM starts over 30 ps
       late moves up. The search ends at the root's net.
     - the tree stage's clock report and the routed clock report at both
       corners (r32)
   * - 39
     - The section said the enable loses only the SRAM buffer's delay. Its
       gate is clocked ahead by the gate's own delay as well, and the latch
       has a setup time, so the stated slack was about one gate too large.
     - low
     - Restated. The enable is timed at the gate's clock pin, and the
       offset search reads that check.
     - the text, and setup at SS (r32)
   * - 40
     - The section said a stall holds the registers behind every chip
       enable. The rate buffers' and prefetch's writes and the corner-row
       fills go on during a stall, or an empty rate buffer would deadlock.
     - low
     - Restated. The gate follows its chip enable in a stalled cycle as in
       any other.
     - the text, and ``stall_phase`` on the version
   * - 41
     - The predicted saving rests on the macros' generated views, which
       charge the same clock energy at all three sizes, but was not marked
       as an estimate.
     - low
     - Marked as an estimate, with its dependence on the views.
     - the text
   * - 42
     - The goal quoted release 1.1 at 66.19 mW and the breakdown at 66.21 mW,
       and the bench was named release 1.1's though it carries ECO 1's test
       patch.
     - low
     - Both figures are named with their source, and the bench with its
       patch. Either baseline gives a goal above 52.9 mW.
     - the text

High marks a case that stops the block or corrupts its output in normal use.
Medium marks a failure at a boundary or in sizing that the testbench or the
flow catches early. We rated cases 9 and 10 low because they changed a
placement and some figures but not the function, and case 14 low because it
does not apply to this profile. Cases 16 to 19 cost buffers or text but no
failing path, since the layout of r08 and r10 signed off. Case 20 is high
because the bit's output could not be predicted, which the change exists to
give. Case 26 is medium although the stage is not built, because a stage
built from the earlier text would have dropped the reads that its row-ready
delay is for.

Confirmed
---------

The review also confirmed these parts of the plan as written:

- macro sizes, pin counts (141, 525 and 269) and the macro area of
  14,012 um2
- the word widths of the YCoCg pixel (32 bits), the corner pair (63 bits a
  corner), the prefetch word (120 bits) and the output word (60 bits)
- the tile alignment of slice 1, so both lanes share the bilinear weights
- the rotation of the three corner-row SRAMs
- the pixel port's ready protocol against a timing controller that takes one
  word after dropping ready
- the latency table within the 11-cycle limit

The review of the 1.2 GHz grade confirmed its port and SRAM budgets at
833 ps, the outline and utilization figures, the write stage's flop count
and budgets, and its hazard table cycle by cycle.

The review of the low-power version confirmed its power table (66.21 mW in
all, 25.66 mW of macro clock edges, 13.10 mW of the specification's macro
powers, 26.15 mW of logic), the idle clock energy of (9 - 1.93) x 2.851 =
20.16 mW, the prediction of about 46.1 mW, the arithmetic behind each
measure not taken, the gates' area against the utilization band, and the
behaviour of the gated macros at power-up, in reset, in scan shift, in a
stall and on the first access after a reset.
