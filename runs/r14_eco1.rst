r14: ECO 1 on release 1.0's routed database
============================================

ECO 1 adds ``blank_on_error`` (specification, Blanking after a stream error).
The RTL, bench, model and vector changes are ``eco/arbutus_dsc_eco1.patch``,
applied to a copy of the released sources in ``build/eco/tree``. The patched
RTL is synthesized with the released script, and ``scripts/eco_diff.py``
compares that netlist with the released one by simulating both on the same
4,096 random values at every port and register output, named alike. Register,
macro and port inputs whose values differ, and the inputs of new registers,
take a copy of the new logic down to registers, ports and released gates of
the same function. ``flow/functional_eco.tcl`` applies that edit list to
release 1.0's final database (``build/flow/9_eco.odb``), with every released
cell locked.

What the change is
------------------

The edit list of the final patch::

  registers added 57
  registers removed 0
  inputs changed 300        (240 write-back queue bits, 60 pixel register bits)
  gates added 673

The stage then:

- joins 48 new inputs to the nearest released net behind the buffers of
  their signal, and gives a buffer of its own to each of 59 released nets
  that still take four or more new inputs
- removes 339 gates that the change leaves driving nothing (the old queue
  and pixel register inputs and their hold buffers)
- places the new cells at the mean of the cells they join, then legalizes
  them with every released cell locked
- hangs each new register on the nearest leaf of its own clock gate or port
- puts each new register into a chain of its clock, nearest pairs first,
  while a chain is short of its share, so the 11 ``clk`` chains hold 1,048
  flops each and the five ``ring_clk`` chains 951 each; 30 long links get a
  buffer beside their driver (and, since r15, a new register's long output
  link too)
- routes 1,489 nets, extracts, repairs on the extracted wires with the
  released cells held, routes the repaired nets and those of the first round
  again, and fills

.. image:: images/r14_eco_change.png

The new gates (green) sit in the two demultiplexers and rate buffers (west),
the decoders, and the write-back queue (east, the dense patch), and the new
registers (yellow) beside them.

Against the released database the stage counts 885 cells added, 339
removed, 0 resized, 0 moved and 1,591 nets routed again, with fill replaced
around the new cells. The flow's own final timing is +9.8 ps setup at SS and
+8.6 ps hold at FF, against +27.7 ps and +8.6 ps for release 1.0. A clean
checkout gave the same DEF, byte for byte.

How it got there
----------------

The stage was first tried on a stand-in change (a register gating
``pix_data``): 65 cells added, 68 removed, nothing moved. On the real patch:

.. list-table::
   :header-rows: 1

   * - attempt
     - edit list
     - flow's final setup slack
     - cause and fix
   * - copies down to registers only
     - 35 registers, 1,240 gates
     - -17.6 ps (``fs_wr_valid``)
     - new gates on the core reset flop's own output, whose tree the flow had
       buffered: new inputs now move behind the buffers of their signal
   * - a full adder copied twice
     - 1,240 gates
     - -72.6 ps
     - the copy of a two-output gate was written twice, so 37 inputs were
       left open and hid the paths: each gate is now copied once
   * - released gates of equal function reused
     - 473 gates
     - -94.4 ps
     - the write-back queue's enable trees were removed with their old loads
       and the new loads hung on their roots: taps are now chosen before the
       dead logic goes
   * - zero-fill tracker as a chunk mask
     - 57 registers, 642 gates
     - +19.6 ps
     - the first tracker's compare of take and start counts was too deep;
       the chains of one clock must also stay within a flop (the floorplan
       check failed at 1,043 to 1,068), so each chain takes a share
   * - whole sign-off of that layout
     - 642 gates
     - gate-level simulation of the final netlist failed in 11 runs
     - released repair had rewired 16 inverters behind other inverters under
       their old names, so reusing them by name took complements: each
       reused gate is now checked by simulating the released database too,
       and the least deep one is taken
   * - mask without a subtraction, buffers for new loads
     - 673 gates
     - +5.9 ps
     - new inputs gathered on released nets (15 on the root of the gearbox's
       shift tree) slowed the gearbox by 5 ps: such nets give their new
       inputs a buffer of their own
   * - names and second routing round
     - 673 gates
     - +9.8 ps
     - see Sign-off below

A simulation of the final netlist against the ECO's synthesized netlist, on
4,096 random values with ``scan_en`` low, finds no register or macro input
that differs (the 16 ``scan_out`` bits differ, as scan is not in the
synthesized netlist). The sign-off's equivalence and gate-level checks are
the proof.

Sign-off
--------

Whole runs of ``signoff/arbutus_dsc_eco1.toml`` on the layouts along the way
found what the flow's timing did not:

- gate-level simulation of the final netlist failed in 11 runs on the layout
  that reused inverters by name (above)
- on the next layout every check passed but two: ``parasitics`` (139 nets
  without annotation) and ``slack`` (hold 0.7 ps short on a new scan link,
  ``zero_mask[6]`` to ``u_ingress.frame_start``). The new registers had been
  named without the escaped brackets that the database gives the released
  ones, so sign-off read ``zero_mask[6]`` as a bus bit and left its nets
  unannotated. The stage now names them as the database does, and routes the
  nets of its first round again after its mid-stage extraction, with a hold
  margin of 4 ps.

On the final layout, ``signoff run --record --only bench,size,placement,
routing,power,slack,constrained,exceptions,parasitics,frozen,goals`` passed
all eleven and recorded the ECO level's figures in ``runs/signoff.csv``::

  PASS  frozen       6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed
  figures: synth_cells=81759 die_area_um2=48878 cell_area_um2=12709
  wire_length_um=5.7893e+05 power_mw=66.189 setup_slack_ns=0.02105
  hold_slack_ns=0.008487

Worst setup slack is +21.1 ps at SS (release 1.0: +31.8) and hold +8.5 ps at
FF, power 66.2 mW (65.8), cell area 12,709 um2 (12,639). The synthesized
netlist of the patched RTL has 81,759 cells against 75,233: synthesis of the
whole design from scratch rebuilds the overdrive table select larger, which
the ECO does not take, since only changed logic is copied. The whole run of
both levels is r15.

Not checked or open
-------------------

- The edit list trusts simulation to find the changed inputs and equal gates.
  A change that 4,096 random values never show would be missed. The
  sign-off equivalence check would find it.
- 30 scan links run up to 260 um, because the chains of the demultiplexers'
  region had no room for all new registers. They are buffered at their
  drivers, and shift timing at 100 MHz has ample margin. The new registers'
  own outputs were not buffered, and r15 found one that broke the slew
  limit at SS.
- The starved-lane case against a full rate buffer blanks from the fullness
  clamp before it. Its ``stream_error`` timing depends on word arrival, so the
  vector generator sets that frame's flag itself.
