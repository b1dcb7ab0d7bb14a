r36: release 1.4 signed off on all four levels
===============================================

The layouts of r35 were judged by the whole sign-off with ``--record``, on
the working build of commit 1ee54b8 (the ECO level from c208e65 and the
version from 1f126a7, below). Commit 1f126a7 builds all four layouts as
they were judged.
``make signoff SIGNOFF_RECORD=--record`` started the first pair, release
1.0 beside the ECO level, on four threads each.

The ECO level failed
--------------------

The ECO level's equivalence check failed 9 minutes in::

  FAIL  equiv        5 of 6 items passed, 532 s
        fail registers: 1 of 16287 registers' next states differ from the synthesised netlist: u_dec1.frame_blank

The edit list takes a released gate in place of new logic where the two
give equal values on random inputs. On the new release 1.0 layout, one such
gate in the cone of ``u_dec1.frame_blank`` agreed on all 4,096 values and
still differed, in a case too rare for them to show. With 65,536 values
(commit c208e65) the edit list reuses three gates fewer and copies the
rest; the ECO stage then added 1,385 cells (goal 1,400), removed the same
346, moved none, and sign-off's equivalence and frozen checks passed on it
(``--only equiv,frozen``, 115 s and 183 s).

To keep the run inside the session, the failing run and ``make signoff``
itself were stopped, release 1.0's run went on, and the other three levels
were started by hand with the commands that ``make signoff`` uses
(``signoff run signoff/NAME.toml -j 4 --record``), never more than two at
once: the grade beside release 1.0, the ECO level once release 1.0 had
ended, the version once the grade had ended. The own checks that
``make signoff`` runs after the levels were then run by hand in the same
order. The grade's and the version's layouts were rebuilt from the new ECO
DEF, whose outline and pins they take, in a folder of their own, and came
out byte for byte as they were before it (5f57c78e4f1bdc89,
2d229c7687fdabc1); the grade's own checks rebuilt it in place with the
same result.

Verdicts
--------

::

  SIGNOFF PASS arbutus_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record      (49 min)
  SIGNOFF PASS arbutus_dsc_fast: 30 passed; not applicable: antenna, rebuilt, levels, record         (53 min)
  SIGNOFF PASS arbutus_dsc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record         (43 min)
  SIGNOFF FAIL arbutus_dsc_lp (not signed off): 29 passed; failed: electrical; ...              (46 min, first layout)
  SIGNOFF PASS arbutus_dsc_lp: 30 passed; not applicable: antenna, rebuilt, levels, record       (46 min, second layout)

Each run wrote its 16 figures to ``runs/signoff.csv`` (``record`` is not
applicable in a recording run).

The version's first run failed on slew alone::

  fail slew/func/SS: 24 pins over; worst u_config.update_image[25]$_DFF_P_/SE 0.4008 ns (at most 0.32)

All 24 pins hang on one ``scan_en`` leaf, a BUFx4 with 32 loads. The
version's settings gave a ``scan_en`` buffer 32 loads, as the grade's do,
and with ``scan_en`` now bounded by the shift period in the flow, repair no
longer sizes the tree for timing. The version now keeps the block's 16 loads
(commit 1f126a7). Its layout was rebuilt from the floorplan (flow: setup
+12.9 ps, hold +2.1 ps, design area 27,117 um2, routed utilization 56.65%,
final DEF e24257fce8af586f), and the second run passed with the worst slew
at 283.5 ps. The grade keeps 32 loads, and its worst slew is 315.8 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``arbutus_dsc``
     - ``arbutus_dsc_eco1``
     - ``arbutus_dsc_fast``
     - ``arbutus_dsc_lp``
   * - setup at SS (func)
     - +19.3 ps
     - +14.8 ps
     - +19.6 ps (833 ps)
     - +19.8 ps
   * - hold at FF
     - +8.2 ps
     - +8.6 ps
     - +3.1 ps
     - +2.7 ps
   * - ``scan_en`` in ``shift``: setup at SS, hold at FF (own report)
     - +4,744.9 ps, +38.8 ps
     - +4,702.1 ps, +38.9 ps
     - +4,891.7 ps, +43.6 ps
     - +4,683.9 ps, +25.2 ps
   * - power at TT on ``workload``
     - 65.84 mW
     - 66.26 mW
     - 75.19 mW
     - 45.72 mW
   * - static IR drop, VDD and VSS
     - 1.16%, 0.84%
     - 1.16%, 0.84%
     - 1.03%, 1.26%
     - 1.23%, 0.98%
   * - worst slew (limit 320 ps)
     - 209.4 ps
     - 240.4 ps
     - 315.8 ps (a scan-enable pin)
     - 283.5 ps
   * - SLVT share (own check)
     - 10.0%
     - 10.0%
     - 11.5%
     - 5.8%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

Lines from the items of release 1.0's run::

  setup/func/SS    0.019288 ns, u_od1.along_low[0][0]$_DFF_P_/QN to u_od1.delta8[0][4]$_DFF_P_/D
  hold/func/FF     0.008221 ns, fs_rd_rsp_data[56] to u_prefetch.rsp_data[56]$_DFF_P_/D
  setup/shift/SS   4.7498 ns, scan_en to u_dec0.u_demux.excess[15]$_DFFE_PP_/SE
  port_skew/shift/SS/clk       0.014763 ns (at most 0.5); 0 of 11472 port registers over
  port_skew/shift/SS/ring_clk  0.031066 ns (at most 0.5); 0 of 4754 port registers over
  exceptions  3 of 3 items passed; constrained 19 of 19 (timed by set_max_delay alone: ring_rst_n, rst_n)

In ``shift`` every scan flop's SE and every clock gate's test enable is
timed from ``scan_en``, so all 11,472 ``clk`` and 4,754 ``ring_clk`` scan
flops count as port registers there, each within its 500 ps window. The
ECO level's goals: cells added 1,385 (at most 1,400), cells moved 0, nets
routed again 2,883 (at most 3,000). The grade's worst hold path ends at a
corner-row SRAM's write enable, and its worst slew is a scan-enable pin.
The mutant survivors are those of r09 and r25 (2, 9, 12 and 110 at release
1.0; 9, 12, 26 and 110 on the patched levels).

The scan-enable report of release 1.0, setup at SS and hold at FF::

  clock     scan flops    timed clock gates    timed  other    slack  at endpoint
  clk            11472    11472          10       10      0   4744.9  u_dec0.u_demux.excess[15]$_DFFE_PP_/SE
  ring_clk        4754     4754           2        2      0   5059.8  u_config.update_image[34]$_DFF_P_/SE

  clk            11472    11472          10       10      0     38.8  u_config.active_image[1746]$_DFF_P_/SE
  ring_clk        4754     4754           2        2      0     85.0  u_config.chain[2204]$_SDFF_PP0_/SE

Own checks
----------

On release 1.0, the ECO level and the grade every own check passed: scan
shift through all 16 chains, SLVT share, the floorplan and scan targets on
the final DEF, the four-state reset simulation, the net and clock-tree
reports at both corners, the scan-enable report at both corners and the
views check (five timing models), and the ECO's and the grade's vectors and
model tests. The failing cases of the two new checks were run once:
``views-check-fails`` refused the doctored views, and
``scan-enable-report-fails`` refused the func-mode timing after its
expected lines were brought to the report's messages (commit fb1015e; the
first try missed one line that no longer names a tied count).
On the version's second layout every own check passed too: scan shift,
SLVT share (5.8%), its vectors and model tests, the gated-clock check (each
macro's clock rose exactly in its chip-enable cycles), the four-state
simulation, the floorplan and scan targets, the net, clock-tree and
scan-enable reports at both corners. The scan-enable report lists the nine
SRAM clock gates, whose test enable is tied low, apart from the timed ones.

Not run
-------

- ``make signoff`` did not run end to end in one call, as described above,
  and no clean checkout was signed off under the release bars.
- ``make handoff`` was not run for release 1.4.
