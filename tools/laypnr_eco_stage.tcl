# The functional ECO's stage, run as the detailed-routing stages are: the
# router's own checks of placement, supply, clocks, routes and violations.
check_run {placement power_grid clocked routed route_violations}

# Messages let through on purpose, as in laypnr_stage.tcl:
# - STA-1140: the SRAMs have one typical view, read again for the FF corner.
# - STA-1122: the kit's RVT FF SIMPLE library has XOR2 and XNOR2 arcs grouped
#   unlike SS.
# - STA-1556: commands that name no corner take the first, which is SS.
# - STA-9764: unloaded input ports counted as unconstrained endpoints.
# - DRT-9890: density rules on M5 and Pad are for fill.
check_run -allow {STA-1140 STA-1122 STA-1556 STA-9764 DRT-9890}

source flow/functional_eco.tcl
