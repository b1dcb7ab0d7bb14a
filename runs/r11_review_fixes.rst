r11: review fixes, SIGNOFF PASS from a clean checkout
=====================================================

A review of the clock and scan change of r08 (review table, cases 16 to 19)
found that the chains of ``ring_clk`` mixed the ring segment's flops, which
the tree clocks about 24 ps late on purpose, with the update register's
flops, so 65 scan links ran into the segment and took 185 hold buffers. The
tree stage now puts the leaves under the segment's clock gate at the head of
their chains, so links run from the segment into the rest. The hold-buffer
report also follows inverter pairs now, and the clock report bounds an early
SRAM at 120 ps at SS and 75 ps at FF (specification, Clock trees).

``make signoff SIGNOFF_RECORD=--record`` then ran on a clean checkout of
commit 83437f2 beside the working copy, with an empty build folder and an
empty home folder, in 54 minutes on 8 threads::

  SIGNOFF PASS arbutus_dsc: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record

The lock check passed here, since the checkout found the locked limits. The
record check was not applicable because ``--record`` wrote
``runs/signoff.csv`` in this run. The own checks that follow in ``make
signoff`` all passed.

.. image:: images/r11_routed.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (layout of r08)
     - r11
   * - hold buffers: SRAM inputs / scan links / functional data / total
       (report through inverters)
     - 262 / 356 / 1,453 / 2,071
     - 304 / 196 / 1,462 / 1,962
   * - scan links across leaf nets, with hold buffers
     - 903, 179
     - 903, 129
   * - worst setup slack, func at SS (ps)
     - +30.9
     - +31.8 (``u_od1.along_high[0][0]`` to ``u_od1.delta8[0][4]``)
   * - worst hold slack at FF (ps)
     - +8.4
     - +8.5 (to the scan input of ``u_dec0.g_substream[1].u_entropy.size_hot[4]``)
   * - worst setup slack, shift at SS (ps)
     - +671
     - +705
   * - static IR drop, VDD / VSS
     - 1.40% / 1.01%
     - 1.46% / 1.00%
   * - power, typical corner, ``workload`` (mW)
     - 65.8
     - 65.8
   * - cell area (um2, sign-off)
     - 12,650
     - 12,639
   * - routed utilization
     - 56.03%
     - 56.00%
   * - SLVT share of the final netlist
     - 6.5%
     - 6.4%
   * - ``clk`` skew over the registers, SS / FF (ps)
     - 29.4 / 21.4
     - 31.7 / 27.7
   * - SRAMs ahead of / behind the mean register arrival, SS (ps)
     - 69.9 / 32.1
     - 68.2 / 30.1
   * - SRAMs ahead of / behind the mean register arrival, FF (ps)
     - 43.1 / 18.5
     - 41.6 / 16.9
   * - stall net, setup at SS / hold at FF (ps)
     - +109.4 / +18.8
     - +115.5 / +22.9
   * - tile weights, setup / hold (ps), worst transition, depth
     - +44.2 / +17.2, 151.2 ps, 4
     - +54.5 / +23.3, 150.6 ps, 6

The 160 scan hold buffers saved are the links into the segment. The SRAM
class rose by 42, all at the corner-row SRAMs, whose inputs moved with the
new routing; they stay beside their leaves because their write data keeps
under 20 ps of setup. Die, core, timed endpoints and the bench figures are
unchanged. Mutants: 27 of 30 (bar 26) and 19 of 20 (bar 14), the survivors of
r09. DRC: 0 markers beyond a stock block's on 103 of 512 windows.

Not checked: the DRC windows outside this draw, the SRAMs' inside, and
devices in LVS, for which the kit has no deck.
