# LOW-POWER VERSION
# Read over the block's settings for the version's layout. Every cell that
# repair saves is capacitance that no longer switches, so repair spends slack
# beyond the target for area, as in the grade (r24).

# FLOORPLAN
set macro_moves {}              ;# label and shift along the row, um

# SCAN
# Shift runs at 100 MHz, so a scan_en buffer serves twice the block's loads.
set scan_enable_fanout 32

# REPAIR
set opt_config {-spend_slack 1}
set hold_repair_options {-hold_missed_only}

# FLOORPLAN PLAN
# Growth from the synthesized cells with their scan twins to the routed cells,
# as measured on the version's first global routes (r32)
set growth_allowance 0.06
