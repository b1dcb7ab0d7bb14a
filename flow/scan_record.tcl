# SCAN CHAIN RECORD
# SDFH has only QN, so each flop holds the inverse of the one before it. Flop p
# holds what scan_in carried p shifts earlier, inverted p times, and scan_out
# returns the input of a chain of n flops n shifts later, inverted n times.
# Names are written as in the netlist, without the database's escapes.
proc write_chain_record {path chains stage} {
    set record [open $path w]
    puts $record "# chain clock length scan_out_inverted"
    puts $record "# position inverted flop"
    dict for {chain entry} $chains {
        lassign $entry clock order
        set length [llength $order]
        puts $record "chain $chain $clock $length [expr {$length % 2}]"
        set position 0
        foreach inst $order {
            puts $record "$position [expr {$position % 2}] [string map {\\ {}} [$inst getName]]"
            incr position
        }
        puts [format "%s: chain %2d %-8s %5d flops, scan_out %s" $stage $chain $clock $length \
            [expr {$length % 2 ? "inverted" : "true"}]]
    }
    close $record
}
