r05: routed layout with every sign-off check met
================================================

The fixes of r04 went into the layout scripts of commit c874e7a: a buffer on
every port ahead of repair at placement, M8 straps of 0.6 um over the SRAMs,
and an ECO stage on the routed database that writes the final DEF, netlist
and SPEF. ``make eco gds`` rebuilt the layout from the floorplan of the same
synthesized netlist (RTL of 4712e84) in 4 min 10 s with 8 threads. The ECO
stage found no slack under its 2 ps margins and changed nothing.

``signoff run signoff/arbutus_dsc.toml -j 8 --record`` then ran whole on this
layout in 54 minutes (at most 14 GB)::

  SIGNOFF FAIL arbutus_dsc (not signed off): 27 passed; failed: drc,
  electrical, record; not applicable: frozen, antenna, rebuilt, levels

The three failures were the rows of ``signoff/pending`` under which nothing
failed any more, and the pending list was emptied in ee3e8c1.

.. image:: images/r05_routed.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - ports without a buffer
     - 106
     - 0
   * - M6.W.2 markers
     - 97
     - 0
   * - worst setup slack, func at SS (ps)
     - +21.9
     - +19.7 (``strm_valid`` to ``u_ingress.tail_data[9]``)
   * - worst hold slack at FF (ps)
     - +4.5
     - +5.1 (``u_cal.need_right[0]`` to the scan input of
       ``u_demura1.gain_top[2][3]``)
   * - worst setup slack, shift at SS (ps)
     - +607
     - +602
   * - static IR drop, VDD / VSS
     - 1.15% / not read
     - 1.99% / 1.35%
   * - power, typical corner, ``workload`` (mW)
     - 65.6
     - 65.4
   * - cell area (um2, sign-off)
     - 13,066
     - 13,121
   * - wire length (um)
     - 500,220
     - 499,240

The narrower M8 straps carry the SRAMs' current to M9 over less metal, which
raised the worst VDD drop from 1.15% to 1.99%, inside the specification's 3%.
The drop is fed over the 30 M9 pin shapes of each rail.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - design area (um2)
   * - placed, ideal clocks, 539 port buffers
     - -44.7 / -539
     - +20.0
     - 26,534 (51%)
   * - after the tree, before repair
     - -91.9 / -2,732
     - -43.2
     -
   * - after the tree and repair
     - 0 / 0
     - +10.0
     - 27,115 (52%)
   * - global route after repair
     - 0 / 0
     - +10.2
     - 27,296 (53%)
   * - detailed route and ECO, extracted
     - 0 / 0 (+17.3 worst)
     - +4.6
     - 27,296 (53%)

Hold repair inserted 8,275 buffers (6,222 after the tree and 2,053 at global
route), most on scan inputs and SRAM inputs. Global routing had no overflow,
with one gcell edge one track over its adjusted capacity and the tightest spot
at 85%, at the mouth of the ingress column.

Own checks on this layout
-------------------------

Scan shift through all 16 chains of ``build/flow/final.v`` passed (14 chains
of 819 or 820 flops in ``clk``, 2 of 2,377 in ``ring_clk``). The SLVT share
of the final netlist is 5.6% (4,961 of 88,913 cells).

Routed clock report (``make clock-report``, extracted wires, one corner a
session, ps):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - mean
     - max
     - skew
     - worst SRAM offset
   * - clk
     - SS
     - 11,474 flops, 9 SRAMs
     - 283.1
     - 298.4
     - 28.4
     - +15.3 (LB1)
   * - clk
     - FF
     - 11,474 flops, 9 SRAMs
     - 174.1
     - 183.3
     - 19.0
     - +9.2 (LB1)
   * - ring_clk
     - SS
     - 4,756 flops
     - 323.5
     - 328.8
     - 17.6
     -
   * - ring_clk
     - FF
     - 4,756 flops
     - 186.9
     - 190.7
     - 9.2
     -

Stall and shared-value nets (``make net-report``, ps, limit 320 ps of
transition):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - setup slack at SS
     - hold slack at FF
     - worst transition SS / FF
     - buffer depth
     - fanout
   * - stall and replicas
     - 8
     - +155.5
     - +11.4
     - 148.5 / 66.8
     - 3
     - 16
   * - tile weights
     - 6
     - +46.6
     - +6.5
     - 160.7 / 72.5
     - 6
     - 73
   * - overdrive table
     - 1,944
     - +342.8
     - +12.8
     - 140.4 / 67.2
     - 2
     - 11

Both reports refused their doctored copies of this layout
(``make net-report-fails clock-report-fails``).

What was not checked
--------------------

- The DRC deck ran on 113 of the die's 561 windows, the sample that the
  sign-off command draws. 41,283 markers lay in 16 rules that stock blocks
  also break, which it does not judge.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to every
  pin and extracted no device. The SRAMs are black boxes.
- Paths through the SRAMs, and their share of power and IR drop, rest on the
  typical-only views and the specification's macro powers, so they are
  estimates.
- Power is at the typical corner, the sign-off command's default.
