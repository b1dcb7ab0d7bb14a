# 1.2 GHZ GRADE
# Read over the block's settings for the grade's layout. The grade fills the
# released core, so these settings spend slack for area (r24).

# FLOORPLAN
set macro_moves {}              ;# label and shift along the row, um

# SCAN
# Shift runs at 100 MHz, so a scan_en buffer serves twice the block's loads.
# At 64 loads the router could not keep 63 of them within its slew margin.
set scan_enable_fanout 32

# REPAIR
# Setup repair and timed placement give slack beyond the target for area.
# Hold repair stops at the margins, which cover the step to extracted wires
# (r05), and pads no end that already meets them.
set opt_config {-spend_slack 1}
set hold_repair_options {-hold_missed_only}

# FLOORPLAN PLAN
# Growth from the synthesized cells with their scan twins to the routed cells,
# as measured on the grade's global routes in r24
set growth_allowance 0.064
