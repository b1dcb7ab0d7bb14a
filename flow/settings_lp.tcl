# LOW-POWER VERSION
# Read over the block's settings for the version's layout. Every cell that
# repair saves is capacitance that no longer switches, so repair spends slack
# beyond the target for area, as in the grade (r24).

# FLOORPLAN
set macro_moves {}              ;# label and shift along the row, um

# SCAN
# A scan_en buffer of 32 loads reached 401 ps of slew at SS once scan_en was
# timed at the shift period and repair no longer sized its tree (r36), so
# the version keeps the block's 16 loads.
set scan_enable_fanout 16

# REPAIR
set opt_config {-spend_slack 1}
set hold_repair_options {-hold_missed_only}

# FLOORPLAN PLAN
# Growth from the synthesized cells with their scan twins to the routed cells,
# as measured on the version's first global routes (r32)
set growth_allowance 0.06
