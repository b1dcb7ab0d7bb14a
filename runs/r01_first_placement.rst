r01: first synthesis and placement
==================================

The whole RTL was synthesized and placed on the designed floorplan at the real
943 ps clock. The run is the CI flow on a clean checkout of commit 1b131ad
(``make place check-floorplan early`` and the equivalence check), with 8
threads for layout and 4 for synthesis.

.. image:: images/r01_placed.png

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells (buffers and ties aside)
     - 74,627
   * - all cells
     - 74,771
   * - flip-flops
     - 16,230
   * - stall replicas kept
     - 8
   * - clock gates kept
     - 12
   * - LVT / SLVT / RVT share
     - 9.4% / 8.8% / 81.8%

The count is half again the planned 50,000, with the slice count at 2. About
7,000 flops are configuration (the ring segment, the update register and the
active registers) and each decoder lane is about 14,600 cells, so the
specification's planned size was corrected to about 75,000 cells rather than
the design being cut. Sign-off's size bar is 1.5 times the locked 100,000.

Floorplan and placement
-----------------------

The core was sized from the synthesized area (10,738 um2), the growth of the
scan flops (1,183 um2) and a 25% allowance, with the 14,013 um2 of macros, to
56.0% utilization: a core of 322.38 x 160.11 um in 593 rows and a die of
324.54 x 162.27 um, exactly 2:1. After placement the cells, taps and macros
fill 51.2% of the core, the rest being the allowance for the tree, hold
buffers and repair.

The floorplan check (``make check-floorplan``) passed: aspect 2.0000, planned
utilization 56.02%, 14 chains of 819 to 820 flops in ``clk`` and 2 of 2,377 in
``ring_clk``, macro orientations, blockages, pin sides and layers as
specified. It was also seen to fail on the bad case in ``tests/cases``.

Placed timing at SS, ideal clocks, 5% OCV and 30 ps uncertainty, from the
flow's own report::

    wns max -44.07
    tns max -363.06
    worst slack min 0.79

Every path under -15 ps is in ``u_demura0``: the gain sum of stage 2
(``gain_bottom`` to ``gain``) and the gain product of stage 3 (``gain`` to
``product_low``). The worst path has one full adder driving four loads with
218 ps of slew, which the timing repair after the clock tree can resize. A
second group runs from ``scan_en`` to the scan multiplexers; it exists only in
the flow's mode, where ``scan_en`` is left free, and is cut by case analysis in
``func`` and relaxed to 10 ns in ``shift``.

Global routing estimate: 13.6% of the routing resource used, 5 gcell edges
over the adjusted capacity on M6 with free tracks left, and the tightest spot
at 92% of what detailed routing can fill, at the mouth of the ``cal_fetch``
column where the clock, reset and calibration nets meet.

.. image:: images/r01_congestion.png

Equivalence and early sign-off
------------------------------

The equivalence check proved the placed netlist, scan chains included, equal
to the RTL with ``scan_en`` held at 0 (registers free, control rule off, 5,544 tap
instances dropped from the candidate). ``signoff run --early`` on the placed
DEF passed lock, sdc, constrained, exceptions and the tap rule in both modes.

Not run
-------

The clock tree, routing, hold at FF, IR drop and the whole sign-off run were
not run. The WNS above is before any timing repair after placement.

Next
----

- Demura lane 0's gain sum and gain product: resize in repair first, and move
  part of the gain sum into stage 1 if the tree does not recover it.
- Clock tree with the SRAM clock pins hung on the register tree afterwards.
