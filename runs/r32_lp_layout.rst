r32: the low-power version's first layouts
==========================================

The version's RTL is release 1.1's with the power patch, which puts a clock
gate in front of each SRAM (specification, section Low-power version). The
patched copy passed sign-off's lock, design and bench at once (12,585
cycles, 2.00 pixels a cycle, first-word latency 23, as release 1.1), and on
the ``workload`` run each macro's clock rose exactly once in each cycle with
its chip enable high (``make lp-sram-gating``; 3,240 edges at each rate
buffer, 3,028 at each line buffer, 2,408, 2,408 and 1,588 at the corner
rows, 4,608 at each prefetch SRAM, against 14,496 each in release 1.1,
where the same check fails).

Both layouts below ran the block's stages from release 1.1's outline,
macros and pins, on eight threads.

Area
----

The first layout was synthesized as release 1.0 was, with the block's 7%
layout allowance. It planned 57.19% of the core, over the floorplan check's
point either side of 56%, and its global routes held 27,241 um2 (56.9%). Its
growth from the synthesized cells with their scan twins to the global routes
was 5.9%. The second layout was synthesized at high effort, as the grade is,
with an allowance of 6%:

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - synthesized cells (with buffers and ties)
     - 81,468
     - 78,805
   * - synthesized cell area, macros aside
     - 11,303 um2
     - 10,948 um2
   * - planned utilization
     - 57.19%
     - 56.70%
   * - design area on global routes
     - 27,241 um2 (56.9%)
     - 27,110 um2 (56.6%)
   * - setup and hold on global routes (flow)
     - +11.2 ps, +4.5 ps
     - +12.8 ps, +4.6 ps

Global routing of the second layout ended with no overflow ("0.0% of the die
is above 100%", tightest tile at 88%).

Clock tree
----------

The tree stage found the nine SRAMs behind their gates, took the gates off
the net, and hung each beside the register leaf nearest to it, one level up.
The offset search moved the line buffers and the prefetch SRAMs one level
further for hold, and left the rest::

  sram                                  in hold in setup     read levels  shift ss  shift ff
  u_dec0.u_line_sram.u_macro              -30.3    526.3    559.0      1      64.1      37.2
  u_prefetch.u_pixel_sram0.u_macro        -10.4    211.7    526.6      1      55.1      30.6
  u_cal.u_corner_sram2.u_macro             30.6    -59.3    324.3      0       0.0       0.0

The corner rows' inputs were short of setup before repair, as in every
earlier layout (the write data of the delta expansion), and repair closed
them. On global routes the registers' skew was 36.0 ps at SS, and the SRAMs
arrived from 57.2 ps ahead of the mean register arrival to 13.5 ps behind
it.

The three released layouts were rebuilt with the changed tree stage, and
their final DEFs equal those of commit db41740 (r29), byte for byte:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, first bytes of its SHA-256
   * - ``arbutus_dsc`` (release 1.0)
     - 71a423feaf17331e
   * - ``arbutus_dsc_eco1`` (release 1.1)
     - 8ebd4daa8943348e
   * - ``arbutus_dsc_fast`` (release 1.2)
     - 0017ddd0db460189

Power on global routes
----------------------

Sign-off's power check needs routed wires, so the globally routed layout is
judged by an estimate (``make lp-stage-power``): the same workload activity,
which sign-off's run wrote for this netlist before its extraction stopped,
at the typical corner, with placement-estimated wires. On release 1.1's
routed layout and its activity the estimate reads 65.83 mW (52.73 mW from
Liberty and 13.10 mW of the specification's macro figures), 0.38 mW under
sign-off's 66.21 mW (r30).

.. list-table::
   :header-rows: 1

   * - group (mW, estimate)
     - release 1.1, routed
     - version, global routes
   * - sequential
     - 13.35
     - 13.32
   * - combinational
     - 7.92
     - 7.90
   * - clock
     - 4.46
     - 4.35
   * - macro (Liberty)
     - 27.01
     - 6.84
   * - the specification's macro figures
     - 13.10
     - 13.10
   * - total
     - 65.83
     - 45.51

The gates saved 20.2 mW of macro clock energy, as the analysis predicted,
and the logic drew 0.16 mW less. The estimate puts the version at 45.5 mW,
7.4 mW under the goal, so the layout went on to detailed routing.

Routed
------

Detailed routing gave +19.4 ps of setup and -9.7 ps of hold on the flow's
extraction. The ECO stage changed 19 cells and routed 38 nets again, for
+2.2 ps of hold. The final design area is 27,111 um2 (56.64%). The own checks
passed on the final netlist and layout: scan shift through all 16 chains,
four-state (0 unknown control outputs), SLVT 5.5%, the vectors, the gated
clocks, the floorplan check with the routed utilization, the net report at
both corners, and the clock report (registers' skew 45.0 ps at SS and 29.5 ps
at FF, SRAMs from 51.0 ps ahead to 16.7 ps behind at SS and from 33.1 ps
ahead to 2.8 ps behind at FF, insertion 322.8 ps).

.. image:: images/r32_routed.png

Not run
-------

The first layout was not routed. No figure here is sign-off's. The power
figures are estimates, on placement wires and on the macros' generated
views.
