# corners
# From the clock tree on, setup is repaired at the slow corner with maximum wire
# capacitance and hold at the fast corner with minimum, scaled from the
# platform's layer values by the spread that sign-off applies to its extraction.
set corner_capacitance {slow 1.12 fast 0.88}
set corner_libraries {slow slow_1p08V_125C fast fast_1p32V_m40C}
# The kit characterises its SRAMs at -55 C for the fast corner, not at -40 C.
set corner_sram_libraries {slow slow_1p08V_125C fast fast_1p32V_m55C}

# clock layers
# The tree's nets above the leaves are routed on Metal4 and Metal5 from the tree
# stage to the end, and estimated with those layers' values. With the platform's
# clock wire value (2.5 ohm/um) the placed tree read its long nets up to 0.09 ns
# a stage slower than they were once routed on Metal4 and Metal5 (about 0.9
# ohm/um). Leaf nets route on the signal layers.
set clock_layers {Metal4 Metal5}

# global-route capacity
# Detailed routing is most of the run and crowding Metal2 slows it, so the
# lower layers keep more of their tracks free than the upper ones. The tree
# stage's trial route uses the same values.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

proc read_corner_libraries {} {
    define_corners {*}[dict keys $::corner_libraries]
    dict for {corner suffix} $::corner_libraries {
        read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$suffix.lib
        foreach macro $::sram_macros {
            read_liberty -corner $corner $::sram_views/lib/${macro}_[dict get $::corner_sram_libraries $corner].lib
        }
    }
}

# The platform's wire values, replayed for each corner with its capacitance.
proc set_corner_rc {} {
    set file [open $::platform_dir/setRC.tcl]
    set text [read $file]
    close $file
    dict for {corner scale} $::corner_capacitance {
        foreach line [split $text \n] {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0 && [lsearch -exact $arguments -via] < 0} {
                lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
            }
            $command -corner $corner {*}$arguments
        }
        set_wire_rc -clock -corner $corner -layers $::clock_layers
    }
}

# The func SDC, before or after the tree. Budgets at the ports follow the tree.
proc read_flow_sdc {built} {
    set ::clock_tree_built $built
    sta::with_output_to_variable messages {
        read_sdc $::flow_dir/fcc_func.sdc
    }
    if {[string match *STA-* $messages]} {
        error "the func SDC does not read cleanly:\n$messages"
    }
    unset_case_analysis [get_ports scan_en]
}

# both corners with the flow's layer settings
proc read_corner_setup {built} {
    read_corner_libraries
    read_flow_sdc $built
    set_corner_rc
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    set_global_routing_layer_adjustment [join $::signal_layers -] $::routing_adjustment
    set_dont_use $::dont_use_cells
}

# setup at the slow corner, hold at the fast one
proc report_corner_timing {stage} {
    set report $::build/reports/${stage}_timing.rpt
    set file [open $report w]
    foreach {corner side label} {slow max setup fast min hold slow min hold fast max setup} {
        set worst [sta::worst_slack -scene $corner -$side]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        set line [format "%s: %-5s %-4s worst %7.3f ns, total negative %9.3f ns" $stage $label $corner $worst $total]
        puts $line
        puts $file $line
    }
    close $file
    foreach {corner side} {slow max fast min} {
        report_checks -path_delay $side -scenes $corner -fields {slew cap fanout} -digits 3 >> $report
    }
}
