set flow_input $::env(FLOW_DIR)/2_scan_swap.odb
source [file join [file dirname [info script]] open.tcl]

# A quick placement gives the scan flops their places for stitching. It is
# redone in full once the chains are in.
global_placement -density $place_density -random_seed $place_seed

write_db $flow_dir/3_first_place.odb
