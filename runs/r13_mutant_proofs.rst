r13: mutant survivors against the equivalence checker
=====================================================

r09 answered the survivors of sign-off's two mutant draws by reading the RTL.
Eight of them were argued or left to change no output: 2, 9, 12 and 110 of
seed 0, and 22, 26, 93 and 94 of seed 1. Here each was written into a copy of
the RTL of release 1.0 and compared with the unmutated design by the
equivalence checker, as sequential equivalence from reset. None was proved.
Two are not equal, and six stayed undecided within the budget.

How the proofs run
------------------

The mutants are kept in ``tests/cases/mutant_proofs.csv`` as line edits, each
with the original text, which must match before the change is made.
Sign-off draws a mutant in one instance, but a line of RTL serves every
instance of its module. Where the module has more than one instance (the
decoders, their demultiplexers and entropy decoders, the reset synchronizers),
the edit adds a parameter ``MUTANT`` to the module and sets it at the drawn
instance alone. Mutant 93 changes only the load of ``size_hot``, and 26 only
the chip enable of the second corner SRAM, as in the draw.

The reference is the mutated RTL, and the other design is the synthesized
netlist of the unmutated RTL, with the stages of that synthesis as hints.
Every run first proves this netlist equal to the unmutated RTL, in 33 to 60 s,
so a mutant proved equal to the netlist is equal to the unmutated design.
Both resets are held low for eight ticks of both clocks, and the comparison
starts from the state that this reset leaves. Registers are free,
``scan_en`` is held at 0, and the nine SRAMs are black boxes under the same
instance names on both sides, compared at their pins. Each run has four
threads and a wall budget of 1,200 s.

The eight mutants ran as three selections side by side, each in an output
folder of its own, and mutant 110 again alone::

  make mutant-proofs MUTANT_SELECT=s0-m2,s0-m12,s0-m110
  make mutant-proofs MUTANT_SELECT=s1-m26,s1-m93,s1-m94
  make mutant-proofs MUTANT_SELECT=s1-m22,s0-m9
  make mutant-proofs MUTANT_SELECT=s0-m110

Every selection ended with ``mutant_proof: 0 of N proved equal to the
unmutated design`` and a failed make.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
     - time (s)
   * - 2 (seed 0)
     - read-ahead threshold of ``u_dec0.u_demux``, ``< 5`` to ``< 4``
     - undecided
     - 1,031
   * - 9 (seed 0)
     - reset value of ``cfg_applied`` inverted
     - undecided
     - 1,041
   * - 12 (seed 0)
     - ``write_en`` stuck at 1 in the overdrive rule
     - undecided
     - 1,106
   * - 110 (seed 0)
     - ``filling`` stuck at 1 in the active input of ``u_dec0.u_demux``
     - undecided
     - 1,046
   * - 22 (seed 1)
     - ``u_ring_reset.reset_n_sync`` without its asynchronous reset
     - not equal at ``ring_data_out[0]``
     - 265
   * - 26 (seed 1)
     - chip enable of ``u_cal.u_corner_sram1`` stuck at 1
     - not equal at the chip enable pin of ``u_cal.u_corner_sram1``
     - 247
   * - 93 (seed 1)
     - ``size_hot`` of ``u_dec1.g_substream[0].u_entropy`` loaded every cycle
     - undecided
     - 1,065
   * - 94 (seed 1)
     - clear condition of ``u_dec1.dec_frame_done`` inverted
     - undecided
     - 1,080

Every undecided run ran out of its budget (the search stops at about 1,030
to 1,110 s of the 1,200) without finding a relation between the registers of
the two designs.

What was not proved
-------------------

Each undecided mutant changes the value or timing of a register, so the two
designs cannot be matched register for register. A proof needs an invariant
that ties the changed register to the rest of the state (for mutant 9, that
``cfg_applied`` differs only until the first frame start), and the checker
found none within the budget. Nor did it find a counterexample, and the
caught mutant 28 also came back undecided (see below), so an undecided
verdict says nothing either way. r09's reading stays the only answer for
mutants 2, 9, 12, 93 and 110.

Mutant 26 is not equal at the SRAM's chip enable in the first cycle of the
counterexample, because the mutant enables the SRAM in idle cycles. With the
SRAMs as black boxes every pin counts as an output, so an extra read is a
difference even where no output uses its data. r09's argument needs the SRAM's
behaviour and is not checked here. This is the kind of change that sign-off
sets aside for kit RAMs.

Mutant 22 is not equal at ``ring_data_out[0]``. In the counterexample
``ring_rst_n`` falls again for half a ``ring_clk`` period after the first
reset, at a rising edge. The unmutated synchronizer clears its output at once
and the mutant only at the next edge, so the ring's synchronous reset lasts
one cycle in the mutant and two in the unmutated design, and the ring word
differs a few edges after the pulse. ``ring_commit`` is high throughout, which
the interface description's Resets does not allow before the fifth edge after
``ring_rst_n`` rises. The checker cannot be given that rule, so whether a
legal host can see the mutant is still open. r09 left this mutant free for
the same reason.

Mutant 94 keeps the second decoder's frame-done flag low, so words after
the last group of a frame reach the rate buffers instead of being dropped at
the ingress, and by r09's reading the timing of ``strm_ready`` changes, which
is an output. No counterexample was found within the budget, because such a
difference shows only after a whole decoded frame, deeper than the search
reached.

Failing case
------------

Mutant 102 of seed 0 (``apply && update_ok`` inverted in the update of
``cfg_valid``), which the status check of r09 catches, is in the table as a
mutant that must differ. ``make mutant-proofs-fails`` proved the unmutated
netlist (55 s) and then found the mutant not equal in 315 s, at the write
enable of the first rate buffer's SRAM (``u_rb0.u_sram``)::

  mutant_proof: 0 of 1 proved equal to the unmutated design
  mutant_proof found the caught mutants not equal as expected

The same mutant alone under ``make mutant-proofs`` was not equal in 260 s and
failed the target.

Mutant 28 (``rec_x == 6`` lost from the early stall), which only late corner
rows show, stayed undecided for 1,115 s and was taken out of the table, since
the failing case needs a definite difference. Under ``make mutant-proofs`` an
undecided mutant fails in the same way as an unequal one.

Not checked
-----------

- The survivors with the SRAMs' behaviour instead of black boxes.
- Any mutant with host rules as input constraints (reset length, no commit
  during ring reset).
- Budgets over 1,200 s.
