Arbutus-DSC hand-off notes
==========================

Arbutus-DSC decodes one eye's two DSC slices, corrects each pixel for demura
and overdrive, and sends two pixels a cycle to the panel timing controller.
It is one flat block, ``arbutus_dsc``, 312.66 x 156.33 um in ASAP7, with nine
SRAM macros inside and its supply mesh on M8 and M9. These notes are for the
chip integration team. The ports, registers and protocols are in the interface
description, and the design in the specification.

Delivered views
---------------

``make handoff`` builds every file below from a clean checkout into
``build/handoff``, with ``MANIFEST.csv``, which gives each file's size, digest,
the commit it was built from and the run record behind it. The layout is the
routed and extracted database of the flow's last stage.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it was built
   * - ``arbutus_dsc.gds``
     - layout
     - the routed DEF with the kit's cell layouts merged in; the SRAMs are
       the kit's empty abstracts
   * - ``arbutus_dsc.lef``
     - abstract
     - written from the routed database: size, signal pins on M4 and M5,
       supply pins on M9, and obstructions up to M9
   * - ``arbutus_dsc.v``
     - final netlist
     - the routed netlist without fill and tap cells
   * - ``arbutus_dsc.spef``
     - parasitics
     - extracted from the routed layout with the kit's rules
   * - ``arbutus_dsc_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - timing models at SS (0.63 V, 100 C), FF and the typical corner at
       which power is quoted
     - one session a corner, mode ``func``, with the extracted parasitics and
       the propagated clock tree, and without the SDC's input driving cell
   * - ``arbutus_dsc_shift_ss.lib``, ``_shift_ff.lib``
     - timing models of scan shift at SS and FF, with the setup and hold of
       ``scan_en``
     - as the ``func`` models, in mode ``shift``
   * - ``arbutus_dsc_func.sdc``, ``_shift.sdc``
     - constraints of each mode
     - written from the block's SDC once the tree is built
   * - ``pin_order.csv``
     - pin order
     - every port bit with its direction, side, layer and position
   * - ``small_frame.rpt``
     - the small configured frame
     - see below
   * - ``net_report_ss.rpt``, ``net_report_ff.rpt``
     - the stall and shared-value nets
     - see below

We write each timing model in a session of its own, with one corner and one
mode, because with several corners loaded the fast model took the slow
clock-to-output and would hide hold misses at the top. The ``func`` models
hold ``scan_en`` low and have no arc on it, so the chip's test timing takes
the ``shift`` models.

Clocks, modes and budgets
-------------------------

``clk`` runs at 1.06 GHz (943 ps at SS) and ``ring_clk`` at 100 MHz. They are
asynchronous to each other. In ``func`` mode ``scan_en`` is low. In ``shift``
mode ``scan_en`` is high while the chains shift, both clocks run at 100 MHz,
and ``scan_en`` is timed against each clock to the scan flops and the clock
gates' test enables. The port budgets are
those of the interface description's Ports table: stream 380 ps in and out,
calibration 510 ps in and 470 ps out, frame store 470 ps each way, pixel 340
ps out and 420 ps on ``pix_ready``, and 40% of the period on the ring and the
scan ports. The uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV.
The block's clock insertion at SS is about 343 ps, which the timing models
carry in their arcs.

Fixed latencies
---------------

- The registered stall holds every pipeline register in the next cycle, so
  the block sends at most one word after the timing controller drops
  ``pix_ready``.
- A decoded pixel reaches the output register in 10 cycles, against the
  limit of 11 (specification, Pipeline and latency).

Resets, commits and scan
------------------------

The rules that the chip must follow for resets, the commit of a configuration
image and the fabric's read channels are in the interface description,
Integration notes. In short, the host commits an image after every core reset,
and the fabric's read channels are reset with the core.

The 16 scan chains are connected on their own clocks:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each chain
   * - 0 to 10
     - ``clk``
     - 1,042 or 1,043
   * - 11 to 15
     - ``ring_clk``
     - 950 or 951

The chains invert, as the interface description's Scan section says, and the
longest chain takes 1,043 shifts a pattern.

The two reports
---------------

``small_frame.rpt`` is the bench's ``small_frame`` run on the RTL: three
configured frames of 48 x 16 words in 4,016 cycles, with gaps on 30% of the
stream cycles, ``pix_ready`` high on 70% of the cycles, ready and valid on 70%
of the cycles on both read ports, and read latencies of 1 to 60 cycles. Every
output word, frame-store write and the final status must equal the reference
model's vectors. The sign-off's gate-level runs repeat it on the synthesized
and the final netlist.

``net_report_ss.rpt`` and ``net_report_ff.rpt`` give, for the stall register
and its replicas, the tile weights and the overdrive table, the worst setup
slack at SS or hold slack at FF, the worst transition and the deepest buffer
chain, on the routed and extracted layout.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which adds ``blank_on_error``
(register 0, bit 2). With the bit set, the pixels of a corrupt frame are sent
and written back as zero from the first group that the stream's data marks
(specification, Blanking after a stream error). With it clear, the block
behaves as release 1.0. Bits 15:3 of register 0 must be written as zero.

The ECO was made on release 1.0's routed database: the ports, pins, pin
order, outline and the place of every released cell are unchanged, so the
LEF and the pin order equal release 1.0's, and a floorplan built for 1.0
takes 1.1 unchanged. ``make handoff`` builds the ECO's package in
``build/eco/handoff`` beside release 1.0's, from the ECO's layout, with its
own timing models, SDC, netlist, SPEF and GDS, the small-frame report of the
patched RTL (its ``small_frame`` run adds blanked frames) and its routed net
report. The ECO's registers are scanned: each ``clk`` chain now holds 1,048
flops and each ``ring_clk`` chain 951.

Release 1.1 is signed off: both levels gave SIGNOFF PASS under the release
bars from a clean checkout, and the README gives the commit and the run. The
ECO adds 1,328 cells and removes 339 dead gates. Its worst setup slack at SS
is +13.6 ps, against +31.8 ps in release 1.0, and hold at FF is unchanged at
+8.5 ps. Power at the typical corner on the ``workload`` run rises from 65.8
to 66.2 mW.

Release 1.2: the 1.2 GHz grade
------------------------------

Release 1.2 adds a faster grade of release 1.1, ``arbutus_dsc_fast``: the
same RTL and registers, laid out anew and closed at 833 ps at SS (1.2 GHz).
Its die, core, pin shapes and pin order are release 1.1's, held by sign-off
against release 1.1's final layout, so its LEF drops into the same spot of
the chip floorplan. Placement, netlist and cell names are new, so the
grade's netlist, SPEF, Liberty and SDC are its own. ``make handoff`` builds
its package in ``build/fast/handoff`` beside the released ones. Its
``func`` SDC runs ``clk`` at 833 ps, and its timing models are written from
its own layout. The port budgets are the same in picoseconds, so the shares
inside the block are 110 ps shorter (specification, 1.2 GHz speed grade).

The grade is signed off with release 1.2. The README gives its figures and
the runs behind them.

Release 1.3: the low-power version
----------------------------------

Release 1.3 adds ``arbutus_dsc_lp``, release 1.1's function at 943 ps with
its power on the workload at the typical corner at least 20% below release
1.1's. Each SRAM's clock passes a clock gate of its own, which opens only in
a cycle in which the SRAM's chip enable is high. The ports, registers,
protocols and latencies in cycles are release 1.1's, and so are the die,
core, pin shapes and pin order, held by sign-off against release 1.1's
final layout. Placement, netlist and cell names are new, so its netlist,
SPEF, Liberty and SDC are its own. ``make handoff`` builds its package in
``build/lp/handoff``. The SRAM gates change nothing at the ports. In scan
shift the gates follow the chip enables, so the SRAMs take accesses that no
chain reads, as they did in release 1.1.

What was checked, and what was not
----------------------------------

The block signs off in both modes at SS and FF with the sign-off command, and
the run records in ``runs/`` give each figure. These limits apply:

- The SRAMs have typical-only timing views, so every path through them is an
  estimate at SS and FF. Their power is the specification's figure for each
  macro added to the macros' Liberty, which charges an energy on every clock
  edge (r30), so the power and the static IR drop (1.46% on VDD) are
  estimates too.
- The DRC deck ran on 103 of the die's 512 windows in each whole run, and the
  SRAMs are black boxes in it.
- LVS traces metal and vias only, because the kit has no LVS deck.
- The rate control and the size prediction are the project's own forms
  (specification, Coding profile). A host encoder must follow that profile,
  and no stream from a DSC 1.2a encoder was tested.
- Known weaknesses, from the README: the mutant survivors that were argued
  and that the equivalence checker did not prove, and the 1,962 hold buffers
  that remain in release 1.0.
