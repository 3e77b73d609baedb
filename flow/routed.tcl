# repairs on a routed database

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instances and net connections before the repair, so that only the nets that
# it touches lose their wires.
proc instance_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $states
}

proc net_states {} {
    set states [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set states [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $states
}

# Nets still over a slew or capacitance limit with the extracted parasitics.
# with_output_to_variable runs its body in a scope of its own and hides its
# errors, so the report is captured directly.
proc limit_violations {} {
    set text ""
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -scenes $corner
        append text [sta::redirect_string_end]
    }
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            error "no pin $pin_name in the limit report"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] ne "CLOCK"} {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}

# Nets on a path with less than slack_bound ns of setup slack at the slow corner
# whose routed wire holds more than cap_bound pF, driven by a cell of size 1 or 2
# (or a flop), and nets of such a driver whose slew exceeds slew_bound ns.
# repair_timing sizes such a net from its estimated route; once routed
# again it took the same detour (a nor3_2 into 0.20 pF round a macro gave a
# 2.0 ns slew and -0.31 ns at sign-off), so these nets get a strong driver first.
proc weak_long_nets {slack_bound cap_bound slew_bound} {
    set scene [sta::find_scene slow]
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set source [driver $net]
        if {$source eq "NULL"} continue
        set master [[$source getInst] getMaster]
        if {[$master isBlock]} continue
        if {![regexp {_[12]$} [$master getName]]} continue
        set pin [get_pins -quiet [[$source getInst] getName]/[[$source getMTerm] getName]]
        if {$pin eq ""} {
            error "no pin for the driver of [$net getName]"
        }
        # Also any net whose slew at the driver exceeds slew_bound: repair_design
        # left a nand3b_1 at 2.46 ns into 0.18 pF, which sign-off then read
        # 0.07 ns over the slow corner's limit of 2.507 ns.
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $slew_bound} {
            lappend nets $net
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > $slack_bound} continue
        set capacitance [expr {[[get_nets -of_objects $pin] wire_capacitance $scene max] * 1e12}]
        if {$capacitance > $cap_bound} {
            lappend nets $net
        }
    }
    return $nets
}

# repair_design sizes a net's buffering from its estimated route, but a net that
# goes round a macro can be several times longer in the routing (a 150 um net
# was routed round a field bank and reached 4.27 ns at a weak driver). Each net
# given gets a strong buffer beside its driver, which then drives only that buffer.
proc add_strong_drivers {prefix nets} {
    set count 0
    foreach net $nets {
        set source [driver $net]
        if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]} continue
        lassign [centre $source] x y
        incr count
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -location [list [microns $x] [microns $y]] \
            -buffer_name ${prefix}_driver$count -net_name ${prefix}_net$count
    }
    return $count
}

# Every net whose connections changed, or that reaches a changed instance,
# loses its wires, so that the incremental route takes it again.
proc unroute_touched {instances_before nets_before} {
    set changed_instances [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
            dict set changed_instances $name 1
        }
    }
    set rerouted 0
    dict for {name connections} [net_states] {
        set net [$::block findNet $name]
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $connections}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_instances [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    return [list [dict size $changed_instances] $rerouted]
}

# Clock tree leaves (flow/clock_tree.tcl) whose register clock pins read more
# than a slew bound at the slow corner get the next larger buffer.
proc upsize_slow_leaves {bound} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set count 0
    foreach inst [$::block getInsts] {
        if {![regexp {^clkbuf_tree_\w+_leaf_\d+$} [$inst getName]]} continue
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]]] {
            if {[get_property $pin direction] ne "input"} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $bound} continue
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr count
    }
    return $count
}
