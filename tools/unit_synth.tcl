# gatesyn tools/unit_synth.tcl OUT_DIR TOP RTL_FILE... -lib LIBERTY...
lassign $argv out_dir top
set rest [lrange $argv 2 end]
set split [lsearch -exact $rest -lib]
set rtl_files [lrange $rest 0 [expr {$split - 1}]]
set libs [lrange $rest [expr {$split + 1}] end]
file mkdir $out_dir

set_thread_count 4
read_liberty $libs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# DESIGN RULES
# Constant and equal registers stay, so that every register of the unit has a
# partner in its RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -period 943 -stages $out_dir/stages
write_netlist $out_dir/$top.v
