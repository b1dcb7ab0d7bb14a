r02: synthesis margin against placement
=======================================

After r01 the pixel port's ``pix_sof`` and ``pix_eol`` were qualified by
their valid (two AND gates), which the four-state reset simulation asked for.
The CI flow on that commit (e1cd975) then placed worse than r01, although
nothing near the failing paths had changed::

    wns max -50.77
    tns max -859.17
    worst slack min -4.72

The worst paths were the same kind as in r01, moved to the other lane: the y
blends of demura (``u_demura1.offset_top`` to ``u_demura1.offset``, -50.8 ps)
and overdrive (``u_od1.along_high`` to ``u_od1.delta8``, -40.1 ps), and the
delta expansion of the calibration rows into the corner SRAMs
(``u_cal.prev_corner`` to ``u_cal.u_corner_sram0``, -30.2 ps). Synthesis had
estimated each of them as met by a few picoseconds. Its estimate of the wires
is short by about 50 ps on these ripple-carry sums, so the result of placement
depended on where the lanes happened to land.

The fix is in synthesis alone: the synthesis script adds 60 ps to the clock's
setup uncertainty (90 ps in place of 30), so the sums are built faster and
placement starts with margin. The SDC that sign-off and the layout read is
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - e1cd975
     - 53f9aaa (with the margin)
   * - logic cells at synthesis
     - 74,634
     - 75,031
   * - SLVT share at synthesis
     - 8.8%
     - 11.8%
   * - placed WNS at SS (ps)
     - -50.8
     - 0.0 (worst endpoint +6.6)
   * - placed TNS at SS (ps)
     - -859.2
     - 0.0
   * - worst hold slack at SS (ps)
     - -4.7
     - +4.9
   * - die (um)
     - 324.54 x 162.27
     - 325.08 x 162.54
   * - planned utilization
     - 56.02%
     - 55.93%
   * - global routing overflow
     - 5 adjusted edges
     - 0, tightest spot 82%

.. image:: images/r02_placed.png

The run was made in a clean checkout with ``make place`` (8 threads for
layout, 4 for synthesis). Hold at FF, the clock tree and routing were not run.
