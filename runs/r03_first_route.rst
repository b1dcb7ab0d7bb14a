r03: first clock trees and route
================================

The placed design of r02's netlist was taken through the new stages: clock
trees with timing repair, global route, detailed route, fill and the GDS merge
(``make route gds`` from the floorplan, 3 min 22 s with 8 threads). The run is
on the synthesized netlist of commit 53f9aaa with the floorplan and stage
scripts of commit fbfc119. Timing is the flow's own, in its mode (func
timing with ``scan_en`` free, its setup cut after the tree), both corners
loaded, from the router's extraction. It is not a sign-off figure.

.. image:: images/r03_routed.png

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS at SS (ps)
     - worst setup slack (ps)
     - hold WNS at FF (ps)
     - cells
     - utilization
   * - placed, ideal clocks
     - -45.6 / -563
     -
     - +5.8
     - 79,762
     - 51%
   * - after the tree, before repair
     - -88.3 / -2,657
     -
     - -52.6
     -
     -
   * - after the tree and repair
     - 0 / 0
     - +15.5
     - +10.0
     - 85,839
     - 52%
   * - global route, after repair
     - 0 / 0
     - +11.4
     - +10.1
     -
     - 53%
   * - detailed route, extracted
     - 0 / 0
     - +15.8
     - +4.8
     - 88,309
     - 53%

Cells leave out 5,558 taps, the nine macros and fill. After routing they
include 704 clock cells and 7,981 hold buffers, about half of them on scan
data inputs. The placed WNS differs from r02's because the floorplan changed
between the two: the stacked rate buffers now stand a whole number of M4
pitches apart and the M4 tracks are laid through the SRAM pins.

Global routing left no overflow (13.6% of the tracks used, tightest spot 81%
at the mouth of the ``cal_fetch`` column). Detailed routing ended with no
violation. Two faults were met on the way and fixed in the floorplan: 2,637
SRAM pins lay half a pitch off the platform's M4 tracks (DRT-0073), and RB0's
lowest pin sat 48 nm above RB1's M4 obstruction, which left one spacing
violation.

Clock arrival at the sinks (``build/flow/cts_clocks.rpt``, late rising edge,
ps; skew counts every sink, SRAMs included):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min
     - mean
     - max
     - skew
     - SRAMs
   * - ``clk``
     - SS
     - 11,474
     - 295.6
     - 305.8
     - 318.1
     - 22.5
     - 300.6 to 311.0
   * - ``clk``
     - FF
     - 11,474
     - 177.9
     - 187.7
     - 202.3
     - 24.4
     - 184.1 to 199.0
   * - ``ring_clk``
     - SS
     - 4,756
     - 331.3
     - 335.3
     - 338.4
     - 7.0
     - none
   * - ``ring_clk``
     - FF
     - 4,756
     - 192.0
     - 195.4
     - 202.9
     - 10.9
     - none

The root buffer of ``clk`` sits at (162.4, 93.2) um, 8 um above the macro
row. Each SRAM clock pin hangs on the register tree through its own copy of
the leaf driver; hung straight on a leaf it slowed that leaf's registers by
about 35 ps.

Not run: the whole sign-off run in either mode, DRC and LVS decks on the GDS,
IR drop, equivalence of a routed netlist, and the scan-shift simulation on the
routed netlist. The kit has no antenna rules, so no antenna repair step runs.
The GDS holds the three fakeram masters as empty cells, because the kit ships
no layout for them.

Next: the whole sign-off run in both modes, its misses into the pending list,
and a look at the number of hold buffers on the scan paths.
