r30: where release 1.1's power goes
===================================

Before any change for the low-power version, we read release 1.1's routed
layout (the ECO level, final DEF 8ebd4daa..., rebuilt from commit db41740)
by power. ``make power-breakdown`` ran sign-off's power check alone on the
ECO level (``signoff run signoff/arbutus_dsc_eco1.toml --only power``, 14
minutes) and split its per-instance table with ``scripts/power_breakdown.py``.
The check ran the ``workload`` test on the final netlist at 943 ps, 13,748 ns
in all, and computed power at the typical corner with extracted parasitics::

  PASS  power        4 of 4 items passed, 813 s
        note: activity comes from a run without cell delays, so glitch power is left out
        note: the power of fakeram_256x128, fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  figures: power_mw=66.212

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - mW
   * - total (``power_mw``)
     - 66.21
   * - internal
     - 42.35
   * - switching
     - 9.54
   * - leakage
     - 1.23
   * - clock
     - 5.64
   * - sequential
     - 12.88
   * - combinational
     - 7.63
   * - macro
     - 40.06
   * - logic alone (total less macro)
     - 26.15

Internal, switching and leakage power add up to 53.11 mW, and sign-off adds
the specification's power of each macro (2.0, 1.5 and 0.8 mW, 13.10 mW for
the nine) on top. The macro figure of 40.06 mW is therefore 13.10 mW from the
specification and 26.96 mW from the macros' Liberty. The Liberty of all three
macros charges 1.345 pJ on each rising and each falling clock edge, whether
or not the chip enable is high, which at 1.06 GHz is 2.85 mW for each macro
and 25.66 mW for the nine. Their input pins add 0.03 mW in all, and their
leakage 0.13 mW each. Leakage of the standard cells is 0.07 mW at TT.

The SRAMs
---------

The chip-enable duty is the share of the run in which ``ce_in`` was high, in
the activity that sign-off annotated. The cycle counts come from the bench's
``workload`` run on release 1.1's RTL with ``scripts/sram_activity_probe.sv``
beside it (``make sram-activity``), over the 14,496 cycles from the end of the
core reset to the end of the run.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Liberty, mW
     - specification, mW
     - total, mW
     - ``ce_in`` high (activity)
     - cycles with ``ce`` high
   * - ``u_rb0.u_sram`` (256x64)
     - 3.00
     - 0.80
     - 3.80
     - 22.2%
     - 3,240 (22.4%)
   * - ``u_rb1.u_sram`` (256x64)
     - 3.00
     - 0.80
     - 3.80
     - 22.2%
     - 3,240 (22.4%)
   * - ``u_dec0.u_line_sram`` (256x256)
     - 3.00
     - 2.00
     - 5.00
     - 20.8%
     - 3,028 (20.9%)
   * - ``u_dec1.u_line_sram`` (256x256)
     - 2.99
     - 2.00
     - 4.99
     - 20.8%
     - 3,028 (20.9%)
   * - ``u_cal.u_corner_sram0`` (256x128)
     - 3.00
     - 1.50
     - 4.50
     - 16.5%
     - 2,408 (16.6%)
   * - ``u_cal.u_corner_sram1`` (256x128)
     - 2.99
     - 1.50
     - 4.49
     - 16.5%
     - 2,408 (16.6%)
   * - ``u_cal.u_corner_sram2`` (256x128)
     - 2.99
     - 1.50
     - 4.49
     - 10.9%
     - 1,588 (11.0%)
   * - ``u_prefetch.u_pixel_sram0`` (256x128)
     - 3.00
     - 1.50
     - 4.50
     - 31.6%
     - 4,608 (31.8%)
   * - ``u_prefetch.u_pixel_sram1`` (256x128)
     - 3.00
     - 1.50
     - 4.50
     - 31.6%
     - 4,608 (31.8%)
   * - all nine
     - 26.96
     - 13.10
     - 40.06
     - 1.93 macros' worth
     - 

The nine chip enables are high for 1.93 macros' worth of the run, so the
macros take 7.07 macros' worth of clock edges, 20.2 mW, in cycles in which
they do nothing.

The inputs do move in idle cycles. In the line buffers 10 to 12 bits of
write data change in an average idle cycle, because the write data is the
reconstructed-pixel register and the write-behind registers, which load on
every pixel while the SRAM is written once in eight. In the prefetch SRAMs
it is 16 bits, because the response register loads on every clock. The
probe's table::

  SRAM                     duty % moved % idle addr idle wdata busy addr busy wdata
  u_rb0.u_sram               22.4    19.3      0.54       3.28      2.54      17.94
  u_dec0.u_line_sram         20.9    80.8      0.25      11.72      1.66       9.86
  u_cal.u_corner_sram0       16.6     8.0      0.16       0.69      2.47       2.28
  u_prefetch.u_pixel_sram0   31.8    47.1      0.47      16.16      1.89      34.40

Their cost is small, though. The drivers of all SRAM input nets switch
0.22 mW in all, in busy and idle cycles together, and the macros' input pins
take 0.03 mW, so inputs that move in idle cycles cost at most 0.25 mW.

Units and trees
---------------

Logic cells carry no unit in the flat netlist, so each takes the unit of the
nearest register or SRAM that it feeds, found breadth first back from all of
them at once. The clock trees are the buffers and inverters reached from the
``clk`` and ``ring_clk`` ports through buffers and clock gates.

.. list-table::
   :header-rows: 1

   * - unit
     - registers, mW
     - clock gates, mW
     - logic, mW
     - registers
   * - ``u_dec0``
     - 2.876
     - 0.002
     - 1.796
     - 2,117
   * - ``u_dec1``
     - 2.863
     - 0.002
     - 1.700
     - 2,096
   * - ``u_cal``
     - 1.689
     - 0.000
     - 0.341
     - 1,353
   * - ``u_demura0``
     - 0.753
     - 0.002
     - 0.770
     - 476
   * - ``u_prefetch``
     - 1.115
     - 0.000
     - 0.340
     - 819
   * - ``u_od0``
     - 0.714
     - 0.002
     - 0.685
     - 422
   * - ``u_demura1``
     - 0.721
     - 0.002
     - 0.589
     - 456
   * - ``u_od1``
     - 0.663
     - 0.002
     - 0.609
     - 402
   * - ``u_writeback``
     - 0.416
     - 0.000
     - 0.253
     - 307
   * - ``u_rb0``, ``u_rb1``
     - 0.594
     - 0.000
     - 0.194
     - 466
   * - ``u_ingress``
     - 0.181
     - 0.000
     - 0.047
     - 136
   * - ``u_config``
     - 0.063
     - 0.000
     - 0.012
     - 7,084
   * - others and port buffers
     - 0.235
     - 0.008
     - 0.294
     - 155
   * - ``clk`` tree (629 cells)
     - 
     -
     - 5.594
     -
   * - ``ring_clk`` tree (200 cells)
     -
     -
     - 0.027
     -

A flop draws about 1.28 uW on ``clk`` whether its data moves or not
(``u_writeback.read_base[8]``, whose data never moved, drew 1.284 uW), so
nearly all register power is clock-pin energy. Of the 11,530 flops on
``clk``, 6,419 load on an enable (their names end in ``$_DFFE_PP_``) and draw
8.5 mW, most of them in the decoders (2.30 and 2.29 mW), the calibration
fetch (1.68 mW) and the prefetch (0.99 mW). The configuration's 7,084 flops
draw 0.06 mW, since 4,753 of them are the ring segment on the 100 MHz
``ring_clk`` and the 2,331 on ``clk`` stand behind gates that open only on a
commit.

Reading
-------

- The macros' clock edges in idle cycles (20.2 mW) are the largest single
  item, and more than the 13.3 mW that the version must save.
- Registers that load on an enable draw 8.5 mW, at most all of which a clock
  gate could save. Their enable duty on ``workload`` was not measured.
- The ``clk`` tree draws 5.6 mW, most of it in driving the 11,530 register
  clock pins and their wires, and the 11,530 registers on it draw 12.8 mW.
- SRAM inputs that move in idle cycles cost at most 0.25 mW, and standard-cell
  leakage 0.07 mW, so neither measure can pay for itself.

The specification's section on the low-power version takes each measure from
here.

Not run
-------

No layout was changed in this run. Glitch power is left out by sign-off, and
the SRAMs' power rests on their Liberty and the specification's figures, so
every macro figure here is an estimate.
