r04: first whole sign-off run
=============================

``signoff run signoff/arbutus_dsc.toml -j 8`` ran whole, both modes and both
corners, on the routed layout of r03 (netlist of 53f9aaa, stage scripts of
fbfc119, configuration of a2c71c4). It took 54 minutes and at most 14 GB.
The layout picture is r03's.

Verdict::

  SIGNOFF FAIL arbutus_dsc (not signed off): 18 passed; failed: gatesim,
  structure, routing, antenna, power, ir, lvs, parasitics, slack, clocks;
  open: drc, electrical, record

Most of the failures are rows of ``signoff/pending`` under which nothing
failed any more (``nothing fails under the pending row ...: remove the
row``). Timing, clocks, routing, extraction, LVS, gate-level simulation,
power and IR drop all passed on this layout. Three real faults were left.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, func at SS
     - +21.9 ps (``u_demura1.offset_bottom[1][0]`` to ``u_demura1.offset[1][8]``)
   * - worst hold slack, func and shift at FF
     - +4.5 ps (``u_dec0.u_line.entry[499]`` to the scan input of
       ``u_dec0.u_line.waiting[8]``)
   * - worst hold slack at SS
     - +17.2 ps
   * - timed endpoints
     - 68,126
   * - power at the typical corner, ``workload`` run
     - 65.6 mW
   * - static IR drop, VDD
     - 1.15% (8.1 mV), fed over the 30 M9 pin shapes of each rail
   * - die, core, cell area
     - 52,839 um2, 51,790 um2, 13,066 um2
   * - wire length
     - 500,220 um
   * - bench, mutants, coverage, gate-level simulation
     - all pass (pixels per cycle 2.00)

The SRAM paths rest on the typical-only views with their 10% derate, so the
slack of paths through an SRAM is an estimate, as is the macros' share of
power and IR drop.

Faults and fixes
----------------

Structure::

  fail constant_output: 4 constant outputs not listed ...: fs_wr_data[60], ...
  fail unread_input: 6 unread inputs not listed ...: cal_rsp_data[126], ...

These bits lie outside the frame-store and calibration formats (a
frame-store word is two 30-bit pixels with four zero bits on top, and a
calibration beat uses bits 125:0). They are listed under ``[[allow]]`` with
that reason. No logic changed.

Electrical::

  fail port_buffers: 106 ports meet logic with no buffer or pad between:
  cal_req_ready, cal_rsp_data[100], ...

The placement stage put no buffer on the ports, and only the ports that
repair happened to buffer had one. The placement stage now runs
``buffer_ports`` on every input and output ahead of repair.

DRC::

  fail rule/M6.W.2: 97 of 'Max. vertical width of M6 : 640nm' at (110.19, 72.20) ...

Each marker is 0.054 x 0.99 um, at the crossings of the SRAM grid's M5
straps (2.16 um pitch) and its 1 um M8 straps. The via stack from M5 to M8
takes the strap's width on M6. The M8 straps over the SRAMs are now 0.6 um
wide. The deck ran on 113 of the die's 561 windows, so the rest of the die
was not checked in this run. Another 42,271 markers lay in 15 rules that
stock blocks also break, which sign-off does not judge.

Record: no ``runs/signoff.csv`` existed yet. It is written by the next whole
run with ``--record``.

What was not run
----------------

The project's own checks were not run on the final netlist of this layout,
because the route stage wrote none. The routed net and clock-tree reports
were written after this run and first ran on a rebuild of this layout whose
extraction was byte for byte the same. Their figures are given with r05.
