# The router ends a run under --no-guess with checks of its own. Placement
# stages answer for legality, supply, clocks and constraints. Later stages
# drop the constraint check (see below), and detailed routing adds the routed
# and route-violation checks. Slack is left to the stage reports.
switch $::env(FLOW_STAGE) {
    place {
        check_run {placement power_grid clocked timed}
    }
    cts - grt {
        check_run {placement power_grid clocked}
    }
    drt - eco {
        check_run {placement power_grid clocked routed route_violations}
    }
}

# Messages let through on purpose:
# - STA-1140: the SRAMs have one typical view, read again for the FF corner.
# - STA-1122: the kit's RVT FF SIMPLE library is a later release whose XOR2 and
#   XNOR2 arcs from A are grouped unlike SS, so those four arcs pass by at FF.
# - STA-1556: commands that name no corner take the first, which is SS.
# - STA-9764: behind the tree the router counts unloaded input ports as
#   unconstrained endpoints. The stage scripts fail on any other endpoint.
# - DRT-9890: the technology LEF's density rules on M5 and Pad are for fill,
#   which the router does not make.
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764 DRT-9890}

# Tree options of this router's own. The skew bound keeps the tree builder
# from spending skew on timing.
set tree_options {-max_skew 25 -max_slew 60 -no_inverters}

source [file join flow [string map {grt route drt route} $::env(FLOW_STAGE)].tcl]
