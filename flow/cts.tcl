set flow_input $::env(FLOW_DIR)/5_place.odb
set timing_corners {ss SS ff FF}
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CLOCK WIRES
# The platform estimates clock wires at about 51 ohm/um. The tree is routed on
# M4 to M7, so it is estimated at M5, which has 19.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs come off their clock nets now and go onto leaf nets of the register
# tree afterwards. Left on, the tree builder gives them a branch of their own
# that arrives well ahead of the registers, and hold repair pays for it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# An SRAM behind a clock gate of its own keeps it: the gate comes off the net
# in its place and is hung on the register tree for the SRAM.
set macro_net {}
set sram_gates {}
foreach inst $macros {
    set pin [$inst findITerm clk]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            dict set sram_gates [$inst getName] [$iterm getInst]
            set pin [[$iterm getInst] findITerm CLK]
        }
    }
    dict set macro_net [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
if {[dict size $sram_gates]} {
    puts "cts: [dict size $sram_gates] SRAMs behind clock gates of their own"
}
puts "cts: [llength $macros] SRAM clock pins taken off: [lsort -unique [dict values $macro_net]]"

# CORE CLOCK ROOT
# The clk pin sits on the south edge in the cal column. Its wire climbs the
# column to one root buffer in the band above the macro row, near the middle of
# the die, and the tree spreads from there.
set macro_top 0
foreach inst $macros {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
}
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set root_y [expr {$macro_top / double($dbu) + 8.0}]
set clock_net [[$block findBTerm clk] getNet]
set root [insert_buffer -net [$clock_net getName] -buffer_cell BUFx24_ASAP7_75t_L \
    -location [list $root_x $root_y] -buffer_name clk_root -net_name clk_root]
detailed_placement
set_dont_touch $root
set root_inst [$block findInst [get_full_name $root]]
set root_box [$root_inst getBBox]
puts [format "cts: clk root %s at (%.2f, %.2f) um, macro row top at %.2f um" [$root_inst getName] \
    [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}] [expr {$macro_top / double($dbu)}]]

# CLOCK TREES
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {![info exists tree_options]} {
    set tree_options {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L {*}$tree_options
report_cts -out_file $flow_dir/cts_tree.rpt

# RING SEGMENT CLOCK
# The update register copies the ring segment flop to flop, each side behind
# a clock gate of its own, and the two branches part near the ring_clk root.
# With 5% OCV on each branch the copies held 0 to 4 ps of hold slack on global
# routes, and repair gave about 2,000 of them a hold buffer each (r07). The
# segment's gate is fed two buffers later instead, about 20 ps at FF, twice
# the step measured on these paths from placement to global-route estimates.
# The segment's functional paths lose only on the 16 bits from ring_data_in.
# Scan links into the segment lose too, so the segment's flops lead their
# chains (see below).
set shift_gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match {u_config?u_shift_gate?u_cell} [$inst getName]]} {
        set shift_gate $inst
    }
}
if {$shift_gate eq ""} {
    error "cts: no clock gate of the ring segment"
}
foreach step {1 2} {
    insert_buffer -load_pins [get_pins [get_full_name [get_cells [$shift_gate getName]]]/CLK] \
        -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ring_segment_delay -net_name ring_segment_delay
}

# SCAN CHAINS BY LEAF
# The chains were stitched by location before the tree, so a link between
# flops on two leaf nets sees the skew between them, and in the last routed
# run every scan link that needed hold buffers was such a link. Each chain is
# ordered again by leaf net: the leaves follow one another by the mean old
# position of their flops, and the flops of a leaf keep their old order. The
# last flop stays last, because the stitch chose it as an allowed end. The
# leaves under the ring segment's gate, which is clocked late on purpose, lead
# their chains, so that links run from them into the rest and gain hold. Each
# flop takes the QN of the one before it directly, and the buffers and
# inverters that repair put on the old links are removed once they drive
# nothing.
proc scan_loads {net} {
    set loads {}
    set buffers {}
    set open [list $net]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $iterm
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend open [[$inst findITerm Y] getNet]
            }
        }
    }
    list $loads $buffers
}

proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

set late_leaves {}
set open [list [[$shift_gate findITerm GCLK] getNet]]
while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    dict set late_leaves [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend open [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

set scan_chain_clock {}
foreach {clock count} $scan_chains {
    lappend scan_chain_clock {*}[lrepeat $count $clock]
}
set chain_links {}
set crossing_before 0
set crossing_after 0
set dropped_buffers {}
for {set chain 0} {$chain < [llength $scan_chain_clock]} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set net $head
    while 1 {
        lassign [scan_loads $net] loads buffers
        lappend dropped_buffers {*}$buffers
        if {[llength $loads] == 0} break
        if {[llength $loads] != 1} {
            error "cts: chain $chain forks after [llength $order] flops"
        }
        set inst [[lindex $loads 0] getInst]
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    set last [lindex $order end]
    set position 0
    set groups {}
    foreach inst [lrange $order 0 end-1] {
        dict lappend groups [leaf_of $inst] [list $position $inst]
        incr position
    }
    set keyed {}
    dict for {leaf members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 0}]] / double([llength $members])}]
        set rank [expr {[dict exists $late_leaves $leaf] ? 0 : 1}]
        if {$leaf eq [leaf_of $last]} { set rank 2 }
        lappend keyed [list $rank $mean [lmap entry $members {lindex $entry 1}]]
    }
    set new_order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend new_order {*}[lindex $entry 2]
    }
    lappend new_order $last
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[leaf_of $previous] ne [leaf_of $next]} { incr crossing_before }
    }
    foreach previous [lrange $new_order 0 end-1] next [lrange $new_order 1 end] {
        if {[leaf_of $previous] ne [leaf_of $next]} { incr crossing_after }
    }

    # Rewire. The first flop keeps the net behind scan_in, each other flop takes
    # the QN net of the one before it.
    set first_net [[[lindex $order 0] findITerm SI] getNet]
    foreach inst $new_order {
        [$inst findITerm SI] disconnect
    }
    set net $first_net
    foreach inst $new_order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set clock [lindex $scan_chain_clock $chain]
    dict set chain_links $chain [list $clock $new_order]
}
set removed 1
while {$removed} {
    set removed 0
    foreach name [lsort -unique $dropped_buffers] {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} continue
        set net [[$buffer findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set removed 1
        }
    }
}
puts "cts: scan links across leaf nets, $crossing_before before and $crossing_after after ordering by leaf"
source [file join [file dirname [info script]] scan_record.tcl]
write_chain_record $flow_dir/scan_chains_tree.txt $chain_links cts

# SRAMS ON THE REGISTER TREE
# Each SRAM joins the tree beside the leaf net nearest its clock pin, among
# those that hang under the net it came from through tree buffers alone. It
# gets a buffer of its own, like the leaf's driver and on the same parent net,
# because its pin would slow the leaf's registers by some 35 ps. Nets into
# clock gates are left out, because the tree drives them early by the gate's
# delay.
proc leaf_nets {net} {
    set leaves {}
    set open [list $net]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^BUF} [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} { lappend open $next }
            } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

foreach inst $macros {
    set gate [expr {[dict exists $sram_gates [$inst getName]] ? [dict get $sram_gates [$inst getName]] : ""}]
    set pin [expr {$gate eq "" ? [$inst findITerm clk] : [$gate findITerm CLK]}]
    set origin [$block findNet [dict get $macro_net [$inst getName]]]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set best ""
    foreach leaf [leaf_nets $origin] {
        set driver [driver_of $leaf]
        if {$driver eq "" || $leaf eq $origin} continue
        lassign [$driver getAvgXY] ok x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend failures "no register leaf under [$origin getName] for [$inst getName]"
        $pin connect $origin
        continue
    }
    set leaf_buffer [$best getInst]
    set tree_net [[$leaf_buffer findITerm A] getNet]

    # A gate delays its SRAM by about a tree level, so it starts one level
    # above the leaf's driver. The SRAM then takes a buffer after the gate,
    # which alone could not hold its pin's slew.
    if {$gate ne ""} {
        set parent [driver_of $tree_net]
        if {$parent ne "" && [regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
            set tree_net [[[$parent getInst] findITerm A] getNet]
        }
    }
    $pin connect $tree_net
    insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell [[$leaf_buffer getMaster] getName] \
        -buffer_name sram_clk -net_name sram_clk
    puts [format "cts: %-36s beside %-28s %.1f um from its pin" [$inst getName] [[$best getNet] getName] [expr {$best_distance / double($dbu)}]]
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean register arrival once the tree stands, so
# the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The flow's mode leaves scan_en free so that hold is repaired on the scan
# paths. Its setup at the functional period is not a real check (shift runs at
# 10 ns), so it is cut here and left out of repair.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# HOLD MARGIN
# On r05's routed netlist, of the endpoints within 20 ps of a hold miss on
# placement-estimated wires, one in 20 lost more than 2.7 ps once extracted
# (one in 100 lost 4.5 ps, the worst 9.6 ps). The margin covers 19 in 20, and
# the route and ECO stages repair the rest on better wires.
set hold_margin 3

# SRAM CLOCK OFFSETS
# An SRAM clocked earlier than its registers gains hold slack at its inputs,
# which need 50 ps, and setup slack on its read paths, and loses setup slack on
# the paths into it. Each SRAM therefore moves up its branch of the tree, a
# level at a time, while its inputs miss the hold margin and the paths into it
# keep the setup reserve. Slacks are read with the SRAM beside its leaf.
set sram_setup_reserve 30       ;# the worst step from estimated to extracted setup slack in r05
proc pin_slack {pins kind} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc clock_arrival {corner pin} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    error "cts: no clk arrival at [get_full_name $pin]"
}

# A gated SRAM also keeps within its window of the mean register arrival,
# 10 ps inside the routed bounds, and leaves to hold repair what that stops.
set window_margin 10
set window {ss {120 40} ff {75 40}}
set register_mean {}
if {[dict size $sram_gates]} {
    foreach corner {ss ff} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
            set sum [expr {$sum + [clock_arrival $corner $pin]}]
            incr count
        }
        dict set register_mean $corner [expr {$sum / $count}]
    }
}

set offset_lines [list [format "%-36s %8s %8s %8s %6s %9s %9s" sram "in hold" "in setup" "read" levels "shift ss" "shift ff"]]
foreach inst $macros {
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $name/clk]]
    set gate [expr {[dict exists $sram_gates $name] ? [dict get $sram_gates $name] : ""}]
    if {$gate ne ""} {
        lappend inputs [get_pins [get_full_name [get_cells [$gate getName]]]/ENA]
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set hold [pin_slack $inputs slack_min]
    set setup [pin_slack $inputs slack_max]
    set read [pin_slack $outputs slack_max]

    # Tree nets above the SRAM's buffer, nearest first, with the arrival at
    # each net's driver
    # A gated SRAM moves with its gate.
    set own ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set own [$iterm getInst] }
    }
    set own_input A
    if {$gate ne ""} {
        set own $gate
        set own_input CLK
    }
    set net [[$own findITerm $own_input] getNet]
    if {$gate ne ""} {
        set sram_clock [get_pins $name/clk]
        set start [dict create ss [clock_arrival ss $sram_clock] ff [clock_arrival ff $sram_clock]]
    }
    set base_ss ""
    set chosen 0
    set chosen_net $net
    set chosen_shift {0 0}
    set level 0
    while {$hold ne "" && $setup ne ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set pin [get_pins [get_full_name $driver]]
        set arrival_ss [clock_arrival ss $pin]
        set arrival_ff [clock_arrival ff $pin]
        if {$base_ss eq ""} {
            lassign [list $arrival_ss $arrival_ff] base_ss base_ff
        }
        set shift_ss [expr {$base_ss - $arrival_ss}]
        set shift_ff [expr {$base_ff - $arrival_ff}]
        set hold_met [expr {$hold + [lindex $chosen_shift 1] >= $hold_margin}]
        if {$gate ne ""} {
            set late [expr {[dict get $start ss] - [lindex $chosen_shift 0] - [dict get $register_mean ss] \
                > [lindex [dict get $window ss] 1] - $window_margin}]
            set hold_met [expr {$hold_met && !$late}]
            foreach corner {ss ff} shift [list $shift_ss $shift_ff] {
                set ahead [expr {[dict get $register_mean $corner] - ([dict get $start $corner] - $shift)}]
                if {$ahead > [lindex [dict get $window $corner] 0] - $window_margin} { set hold_met 1 }
            }
        }
        if {$hold_met || $setup - $shift_ss < $sram_setup_reserve} break
        set chosen $level
        set chosen_net $net
        set chosen_shift [list $shift_ss $shift_ff]
        set net [[[$driver getInst] findITerm A] getNet]
        incr level
    }
    if {$chosen_net ne [[$own findITerm $own_input] getNet]} {
        [$own findITerm $own_input] disconnect
        [$own findITerm $own_input] connect $chosen_net
    }
    lappend offset_lines [format "%-36s %8s %8s %8s %6d %9.1f %9.1f" $name \
        [format %.1f $hold] [format %.1f $setup] [format %.1f $read] $chosen {*}$chosen_shift]
}
puts [join $offset_lines \n]
set offset_report [open $flow_dir/cts_sram_offsets.rpt w]
puts $offset_report [join $offset_lines \n]
close $offset_report
estimate_parasitics -placement
puts "cts: before repair"
report_wns
report_tns
report_worst_slack -min

# SETUP AT SS, HOLD AT FF
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
# Insertion delay is the late arrival of the rising edge at each sink, registers
# and SRAMs alike, and skew is the spread of those arrivals. Clock gates are
# no sinks and are left out.
proc sink_arrivals {clock corner pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \[\\^v\]\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set found [get_full_name $pin] $late
        }
    }
    return $found
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

set sram_pins [get_pins [lmap inst $macros {string cat [$inst getName] /clk}]]
set lines [list [format "%-9s %-6s %6s %6s %7s %7s %7s %7s %9s %9s" \
    clock corner flops srams "min" "mean" "max" "skew" "flop skew" "srams"]]
foreach clock {clk ring_clk} {
    set pins [concat [all_registers -clock $clock -edge_triggered -clock_pins] $sram_pins]
    foreach corner [dict keys $timing_corners] {
        set arrivals [sink_arrivals $clock $corner $pins]
        set srams [dict filter $arrivals key *u_macro/clk]
        set flops [dict filter $arrivals script {pin time} {expr {![dict exists $srams $pin]}}]
        if {![dict size $flops]} {
            lappend failures "clock $clock has no timed register at $corner"
            continue
        }
        lassign [spread [dict values $arrivals]] low mean high skew
        set sram_range -
        if {[dict size $srams]} {
            lassign [spread [dict values $srams]] sram_low - sram_high
            set sram_range [format "%.1f-%.1f" $sram_low $sram_high]
        }
        lappend lines [format "%-9s %-6s %6d %6d %7.1f %7.1f %7.1f %7.1f %9.1f %9s" $clock $corner \
            [dict size $flops] [dict size $srams] $low $mean $high $skew [lindex [spread [dict values $flops]] 3] $sram_range]
    }
}
set clock_report [open $flow_dir/cts_clocks.rpt w]
puts $clock_report "# late rising-edge arrival at the sinks, ps"
puts $clock_report [join $lines \n]
close $clock_report
puts [join $lines \n]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# UNCONSTRAINED ENDPOINTS
# Behind the tree the timer counts an input port that drives nothing as an
# endpoint of its own. Such ports are passed, and any other endpoint fails.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $text] {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [llength [[$port getNet] getITerms]]} {
        lappend failures "unconstrained endpoint $name"
    }
}

# TIMING
report_checks -path_delay max -scenes ss -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 > $flow_dir/cts_timing.rpt
report_checks -path_delay min -scenes ff -sort_by_slack -group_path_count 20 -digits 1 >> $flow_dir/cts_timing.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

if {[llength $failures]} {
    error "cts: [llength $failures] checks failed:\n  [join $failures "\n  "]"
}

# OUTPUTS
write_db $flow_dir/6_cts.odb
write_def $flow_dir/cts.def
