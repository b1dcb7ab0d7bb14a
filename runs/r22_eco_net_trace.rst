r22: nets routed again by the ECO, traced by class
==================================================

The ECO stage of release 1.1 (commit d938fbe, the layout of r20 that r21
signed off) reported 2,124 nets routed again, and sign-off's
``nets_rerouted`` read 2,651 against its goal of at most 3,000. The
difference was left open in r21. We compared the two layouts net by net and
sorted every net that differs by its cause. Every class is accounted for,
and the classes add up to both counts exactly.

How the stage counts
--------------------

The stage keeps a list of the nets whose wires it takes off (``ROUTE THE
CHANGED NETS`` in ``flow/functional_eco.tcl``). A net goes on the list when
it is on a new cell, when its pins change, or when it is on a pin that the
edit list names. The list is filled once after the edit and once after
repair, and a net counts once by name::

  eco: 1743 nets to route
  eco: 1328 cells added, 339 removed, 0 resized, 0 moved, 2124 nets routed again

Two kinds of net can never be on that list. A net that the stage deletes
with the dead logic is gone before the list is read, and a net that the
router moves by itself was never taken off. After both incremental routes
(1,743 nets, then 1,646) the global router reported overflow and rerouted
the nets around the congestion with them, and the detailed router rips up
neighbouring wires while it clears its violations.

Method
------

``scripts/def_route_diff.py`` reads the frozen start DEF that sign-off
names (release 1.0's ``build/flow/final.def``) and the ECO's
``build/eco/flow/final.def`` from r20's build, which r21 found
byte-identical to its own. For every net it compares the pin list and the
routing as written (every wire, via and patch, in any order), and sorts each
net that differs by:

- status: ``rewired`` (the pins differ), ``added`` or ``removed`` (in one
  DEF only), ``rerouted`` (same pins, other routing)
- kind: ``clock`` (``USE CLOCK``), ``scan`` (every load an SI or SE pin,
  directly or through buffers) or ``signal``, with VDD and VSS compared as
  special wiring
- cause: for a rewired net, the new cells it gained (the stage's own, named
  ``eco1_``, a new register, or a repair buffer), and for a net whose pins
  are unchanged, whether the edit list names a pin on it

The CSV also gives each net's wire length and vias in both DEFs and the
distance from its routing box to the nearest new cell. The command was::

  python3 scripts/def_route_diff.py build/flow/final.def build/eco/flow/final.def \
      --lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef \
            $PLATFORM_DIR/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
            $PLATFORM_DIR/lef/fakeram_256x64.lef $PLATFORM_DIR/lef/fakeram_256x128.lef \
            $PLATFORM_DIR/lef/fakeram7_256x256.lef \
      --edit build/eco/edit.tcl --csv net_trace.csv

It took 50 s and 1.3 GB on one core. The script stops at the first line it
cannot read. On three damaged copies of the start DEF it stopped with::

  def_route_diff: bad.def:920275: 'MASK' in the routing of _000001_ not understood
  def_route_diff: bad.def:920285: 'VIA99' in the routing of _000001_ not understood
  def_route_diff: bad.def:920290: net _000001_ has no closing ';'

Result
------

The script's summary on the two layouts::

  def_route_diff: 87251 nets in the start DEF, 88241 in the final DEF
  rewired   clock   new register        24
  rewired   scan    new register        29
  rewired   scan    repair              12
  rewired   scan    stage                8
  rewired   signal  new register         4
  rewired   signal  pins lost           32
  rewired   signal  repair             123
  rewired   signal  stage              536
  added     scan    repair              41
  added     scan    stage               76
  added     signal  repair             206
  added     signal  stage             1006
  removed   signal  removed            339
  rerouted  clock   neighbour            9
  rerouted  scan    neighbour           12
  rerouted  signal  edit list           17
  rerouted  signal  neighbour          177
  same      signal  edit list           10
  ...
  changed: 2651 nets whose pins or routing differ, or that one DEF lacks
  touched: 2124 nets rewired, added, or on a pin that the edit list names

The table groups these by cause, with the new nets split by their names.

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - in the stage's 2,124
     - in sign-off's 2,651
     - examples
   * - new nets of the stage's cells: edit-list logic (731), buffers beside
       drivers or among new loads (275), scan link buffers (76)
     - 1,082
     - yes
     - yes
     - ``eco1_net_1`` (new gate to ``u_output.pix_data[0]``, 64.5 um),
       ``eco1_load_net_100``, ``eco1_scan_net_333``
   * - new nets of repair's buffers (206 signal, 41 scan)
     - 247
     - yes
     - yes
     - ``net7508`` (split scan link to ``u_dec0.u_line.written[4]``)
   * - released nets given pins of the stage's cells
     - 544
     - yes
     - yes
     - ``_007411_`` (32.4 to 47.6 um), ``_007179_``
   * - released nets that only lost pins to the edit or the dead logic
     - 32
     - yes
     - yes
     - ``_041061_``, ``net3290``
   * - clock leaves given a new register
     - 24
     - yes
     - yes
     - ``clknet_leaf_127_clk_root4647`` (11 registers),
       ``clknet_leaf_0__017516_`` (10.7 to 38.6 um)
   * - scan enable leaves and scan links given a new register
     - 33
     - yes
     - yes
     - ``scan_en_l0_12``, ``net6980``, ``_012145_``
   * - released nets changed by repair alone (123 signal, 12 scan)
     - 135
     - yes
     - yes
     - ``net261`` (scan enable, 126.5 to 92.6 um), ``_003624_`` (hold
       buffer)
   * - nets on a pin the edit list names, pins as before, other routing
     - 17
     - yes
     - yes
     - ``_007461_`` (41.3 to 43.6 um)
   * - the same, routing as before
     - 10
     - yes
     - no
     - ``_016138_``, ``_007464_``
   * - output nets of the 339 dead cells
     - 339
     - no
     - yes
     - ``_017931_`` (``_079578_`` to ``u_output.pix_data[7]``)
   * - neighbours moved by the router, signal
     - 177
     - no
     - yes
     - ``net3240`` (12.5 to 13.7 um), ``_000546_``
   * - neighbours moved by the router, scan
     - 12
     - no
     - yes
     - ``scan_en_l0_330``, ``net3468``
   * - neighbours moved by the router, clock
     - 9
     - no
     - yes
     - ``clknet_leaf_14__017512_`` (58.36 to 58.54 um)
   * - supply (VDD, VSS)
     - 0
     - no
     - no
     - special wiring identical
   * - total
     - 2,661
     - 2,124
     - 2,651
     -

The 2,661 nets are the union of both counts, and 2,124 − 10 + 339 + 198 =
2,651, so nothing is left unexplained. The stage writes its count but not
the names, so the match with its 2,124 is by reconstruction from the same
rules.

The 339 removed nets are the output nets of the 339 dead cells. Of these,
300 ran to a register input that the edit moved to new logic, and 39 ran
only to other dead cells. They had
routing in the start DEF and are absent from the final one, so sign-off
counts them. The stage deletes them before it counts.

The 198 neighbours kept their pins, and no pin on them is named by the edit
list. Their wire grew by 23.7 um in all (from −0.83 to +1.21 um a net, 62
with the same length on another path), with 439 more vias. Every one lies
within 16.1 um of a new cell, 177 within 2 um. Eight of the nine clock nets
are leaves or a branch under the configuration ring's three clock gates,
two of which took a new register on a leaf. Sign-off's clock
check passed on this layout (r21, clock slew 44.0 ps at TT).

The 27 nets on named pins whose pins came back as before are nets whose new
input the stage moved behind a released buffer of the same signal (48 inputs
moved). Each of them feeds released buffers behind which a net was rewired.
The stage took their wires off, and the router laid 10 of them down exactly
as before, so those 10 are in the stage's count and not in sign-off's.

Repair on released nets
-----------------------

Of the 135 released nets that repair alone changed, 105 had over 100 um of
wire in release 1.0. The split at 100 um that r17 added for new nets also
reaches released long nets, such as the scan enable net ``net261``. Traced
by hand from the CSV and the final DEF, 134 of the 135 carry only released
loads, and their buffer trees hold 139 of the 1,328 added cells (105
buffers of the length split and 34 hold buffers). The stage's own comment
says that repair buffers a released net only where new loads hang on it,
which does not hold for these.

What it means for the ECO size goal
-----------------------------------

- The goal of at most 3,000 nets routed again holds at 2,651, with 349 to
  spare.
- The stage's own figure is low by 527 nets (20% of sign-off's), so it
  cannot track the goal. The 339 dead nets follow the dead cells one to
  one and can be added from the stage's own report. The 198 neighbours
  (9.3% of the stage's count here) depend on the router and congestion,
  and can be found only by comparing the layouts, as here.
- The 135 released nets that repair changed without a new load are 5.1%
  of the nets and about a tenth of the cells added (139 of 1,328). Keeping
  the length split to new nets is the first place to look if either goal
  gets tight. The cells goal has 72 to spare.

Not checked
-----------

Sign-off's own comparison was not reproduced or tested. The script's rule
(pins and written routing compared as text) gives the same total, but it
was not proven to be the same rule net by net. A net whose wires are
written in other pieces with the same shape would count as changed here.
The trace used the layout of r20's build only. The buffer trees of the 135
repaired nets were traced once by hand, not by the script.
