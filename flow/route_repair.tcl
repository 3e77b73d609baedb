source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage detail_route
set block [ord::get_db_block]
read_corner_setup 1

# extract_parasitics drops the router's patches from the database that it runs
# on, so it runs in a session of its own on the saved database.
set ::env(FCC_EXTRACT_STAGE) detail_route
exec openroad -no_init -threads $threads -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
dict for {corner scale} $corner_capacitance {
    read_spef -corner $corner $build/detail_route_$corner.spef
}
report_corner_timing route_repair_before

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

# repair with extracted parasitics
# A few nets kept a weak driver on a long route (a nand3_1 into 0.29 pF gave
# 3.1 ns), which only the routed parasitics show.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set instances_before [instance_states]
set nets_before [net_states]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_iterations 300 -verbose
# Sign-off times one corner at a time and read hold 0.05 ns worse than this
# two-corner session on an SRAM data pin, hence the margin.
repair_timing -hold -hold_margin 0.05 -verbose

# strong drivers for long routes
# repair_design sizes a net's buffering from its estimated route, but a net that
# goes round a macro can be several times longer in the routing (a 150 um net
# was routed round a field bank and reached 4.27 ns at a weak driver). Every net
# still over a slew or capacitance limit with the extracted parasitics gets a
# strong buffer beside its driver, which then drives only that buffer.
set strong_buffer sg13g2_buf_8
proc limit_violations {} {
    set text ""
    # with_output_to_variable runs its body in a scope of its own and hides its
    # errors, so the report is captured directly.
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
            error "route_repair: no pin $pin_name in the limit report"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] ne "CLOCK"} {
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}
set strong_count 0
foreach net [limit_violations] {
    set net_name [$net getName]
    set source [driver $net]
    if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]} continue
    lassign [centre $source] x y
    incr strong_count
    insert_buffer -buffer_cell $strong_buffer -net [get_nets $net_name] -location [list [microns $x] [microns $y]] \
        -buffer_name strong_driver$strong_count -net_name strong_net$strong_count
}
puts "route_repair: $strong_count nets over a limit get a strong driver"
detailed_placement
check_placement -verbose

set changed_instances [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
        dict set changed_instances $name 1
    }
}
set rerouted 0
dict for {name connections} [net_states] {
    set net [$block findNet $name]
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
puts "route_repair: [dict size $changed_instances] instances changed, $rerouted nets to route again"
global_route -end_incremental

# route the touched nets
set route_drc $build/reports/route_repair_drc.rpt
set route_iterations 24
set diode sg13g2_antennanp
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
if {[check_antennas -report_file $build/reports/route_repair_antennas.rpt]} {
    repair_antennas $diode -iterations 3 -ratio_margin 20
    detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $build/reports/route_repair_antennas.rpt
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies

save_stage route_repair
