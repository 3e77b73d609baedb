source [file join [file dirname [info script]] common.tcl]

load_stage global_place
set block [ord::get_db_block]

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The port that a net comes from, through buffers, inverters and clock gates.
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [input_net $driver]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
# A gated clock belongs to the clock that its gate passes.
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk ctrl_clk}} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', not from a clock port"
    }
    dict lappend domains $clock $inst
    if {[source_port [[$inst findITerm D] getNet]] in {core_rst_n ctrl_rst_n}} {
        lappend first_stages $inst
    }
}

puts "scan_stitch: [llength $first_stages] synchroniser first stages, kept off the chain ends"

# chain order
# Each domain's flops are cut into vertical strips of equal count, one strip per
# chain. A chain climbs the west half of its strip in rows and comes back down the
# east half, so both of its ends lie near the south edge with the scan ports.
proc strip_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set rows [dict create]
        foreach item $part {
            dict lappend rows [expr {[lindex $item 2] / [dbu [expr {4 * $::row_height}]]}] $item
        }
        set row_keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set row_keys [lreverse $row_keys]
        }
        set eastwards 1
        foreach key $row_keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {!$eastwards} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap item $row {lindex $item 0}]
            set eastwards [expr {!$eastwards}]
        }
    }
    return $order
}

proc drives_port {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set core_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain ni $ctrl_scan_chains} {
        lappend core_chains $chain
    }
}
set chains [dict create]
foreach {clock chain_list} [list core_clk $core_chains ctrl_clk $ctrl_scan_chains] {
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {list $inst {*}[location $inst]}]]
    set count [llength $flops]
    set start 0
    set index 0
    foreach chain $chain_list {
        incr index
        set end [expr {$count * $index / [llength $chain_list]}]
        set order [strip_order [lmap item [lrange $flops $start [expr {$end - 1}]] {lindex $item 0}]]
        set start $end

        # A synchroniser's first stage may not end a chain, because its output would
        # then reach a port. Nor may a flop whose output is already a port.
        set last [expr {[llength $order] - 1}]
        while {[lindex $order $last] in $first_stages || [drives_port [lindex $order $last]]} {
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        dict set chains $chain [list $clock $order]
    }
}

# stitching
proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

dict for {chain entry} $chains {
    lassign $entry clock order
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set previous [$scan_in getNet]
    set length 0
    set last_location [location [lindex $order 0]]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
        set here [location $inst]
        set length [expr {$length + abs([lindex $here 0] - [lindex $last_location 0]) + abs([lindex $here 1] - [lindex $last_location 1])}]
        set last_location $here
    }

    # The RTL ties the scan outputs low until the chains exist.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops, ends on %s" \
        $chain $clock [llength $order] [microns $length] [[lindex $order end] getName]]
}

save_stage scan_stitch
