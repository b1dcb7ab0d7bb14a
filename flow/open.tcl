source [file join [file dirname [info script]] settings.tcl]
# A level with settings of its own names them in FLOW_SETTINGS, read over these.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters [lsort -unique [lmap {label pattern master side} $macro_row {set master}]]
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# TIMING VIEWS
# Stages up to placement time at SS alone. Later stages name their corners in
# timing_corners (corner, then the libraries' process tag) before this file.
if {[info exists timing_corners]} {
    define_corners {*}[dict keys $timing_corners]
    set corner_views $timing_corners
} else {
    set corner_views {{} SS}
}
dict for {corner process} $corner_views {
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    # At FF the RVT SIMPLE library has a later release beside the first, so
    # only the first file a pattern finds is read.
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*]] 0]
        }
    }
    foreach master $macro_masters {
        read_liberty {*}$scope $platform/lib/NLDM/$master.lib
    }
}

# DESIGN
if {$flow_input eq "netlist"} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $top_module
} else {
    read_db $flow_input
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Repair and timed placement follow a level's own prices where it sets them.
if {[info exists opt_config]} {
    set_opt_config {*}$opt_config
}
