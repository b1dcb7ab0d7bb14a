r16: mutant survivors proved at one unit
========================================

r13 left six of the argued survivors undecided at the level of the whole
block. Here each was tried again at the smallest module that holds the
mutated line, since a unit that is equal from its own reset with every input
free makes the block equal. None was proved. Five are not equal at their unit
within 50 s, and mutant 93 stayed undecided.

How the proofs run
------------------

``make mutant-unit-proofs`` takes the rows of
``tests/cases/mutant_unit_proofs.csv``, each a mutant of the block's table
and the unit at which to prove it, with the unit's clocks, reset and held
inputs. The unit is synthesized alone with every register kept, and the
equivalence checker first proves that netlist equal to the unit's RTL (5 to
15 s). Each mutated copy is then compared with it from the unit's reset
(8 cycles of ``rst``), with ``scan_en`` at 0 and the line SRAM compared at
its pins. Every other input of the unit is free. Each proof has four threads
and 900 s.

A first synthesis of the units, which still merged 25 registers and dropped
20 constant ones, left each unit's own netlist check undecided after 755 to
785 s, so no mutant could be judged on it. The runs below are on the
synthesis with every register kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - verdict
     - time (s)
     - first difference
   * - 93 (seed 1)
     - ``slice_decoder_entropy``
     - not equal
     - 5
     - ``residual[10]``
   * - 93 (seed 1)
     - ``slice_decoder``
     - undecided
     - 846
     - none found
   * - 110 (seed 0)
     - ``slice_decoder``
     - not equal
     - 40
     - ``rb_word_pop``
   * - 94 (seed 1)
     - ``slice_decoder``
     - not equal
     - 45
     - ``dec_frame_done``
   * - 2 (seed 0)
     - ``substream_demux``
     - not equal
     - 15
     - ``stall_req``
   * - 2 (seed 0)
     - ``slice_decoder``
     - not equal
     - 50
     - ``dec_stall_req``
   * - 9 (seed 0)
     - ``config_ring``
     - not equal
     - 15
     - ``cfg_applied``
   * - 12 (seed 0)
     - ``frame_writeback``
     - not equal
     - 5
     - ``od_active``

Each difference needs an input sequence that the rest of the block does not
give. At ``slice_decoder`` a free ``stall`` lets the lane take too few words
for mutant 2, and a free ``rb_word_valid`` outside a frame shows mutant 110 at
the rate buffer's pop. Mutant 94 changes ``dec_frame_done``, which is a port of
the unit, and mutants 9 and 12 change a register that is a port of their unit
(``cfg_applied``, ``od_active``). At ``slice_decoder_entropy`` the group phase
input is free, which r09's argument for mutant 93 rests on, and at
``slice_decoder``, which makes that phase, the search found no relation
between the registers in 846 s. Run again with registers that no reset sets
left free to be chosen after the reset, it was undecided at 851 s.

As a stand-in for the undecided unit, ABC's sequential equivalence was run on
both ``slice_decoder`` designs written as AIGER from the RTL by Yosys, from
the all-zero state with every input free. Its self-check (the design against
itself) was equal in 2.6 s. ``dsec`` on the two designs gave no answer in
1,192 s and was stopped, and ``pdr`` on their miter ended undecided at 900 s,
at frame 11 without a counterexample. These scripts are not part of the
project.

The arguments of mutants 2, 9 and 12 span both lanes, or the configuration
ring together with the write-back, so the smallest unit that holds them is
the block, where r13 left them undecided.

Failing case
------------

Mutant 102 of seed 0, which the bench catches, is a row of the unit table at
``config_ring``. ``make mutant-unit-proofs-fails`` found it not equal in 15 s
at ``cfg_valid``::

  mutant_unit_proof found the caught mutants not equal as expected

What stands
-----------

No argued survivor is proved, at the block (r13) or at a unit (here). r09's
reading of the RTL remains the only answer for mutants 2, 9, 12, 93, 94 and
110, and the README lists them as a known weakness. Not tried: proofs with
the host's rules as input constraints, and units between a module and the
block (both lanes with their stall, the ring with the write-back).
