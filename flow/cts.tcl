source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

load_stage place
set block [ord::get_db_block]
read_corner_setup 0
estimate_parasitics -placement

proc clock_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} {
            set arrival [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "cts: no clock arrives at $pin_name"
    }
    return $arrival
}

proc mean_arrival {pin_names corner} {
    set sum 0.0
    foreach pin_name $pin_names {
        set sum [expr {$sum + [clock_arrival $pin_name $corner]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}

proc clock_sinks {clock} {
    return [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]
}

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

# clock gates
# Global placement pulls a clock gate towards the logic of its enable, up to
# 350 um from its registers. Each gate is moved to the middle of its registers
# before the tree is built, where its driver then stands.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved_gates
}
detailed_placement
puts "cts: $moved_gates clock gates moved to their registers"

# tree
# Built and balanced by flow/clock_tree.tcl on placement parasitics, whose
# readings can be updated net by net. A trial global route, with the global-
# route stage's layer adjustments, then gives each register the difference
# between its global-route and its placement arrival (global-route parasitics
# predicted routed arrivals about twice as well as placement), and the gate
# drivers, middle buffers and leaves are chosen again with those offsets, in two
# rounds. A last global route reads the result.
foreach clock {core_clk ctrl_clk} {
    puts "cts: [build_clock_tree $clock]"
}
detailed_placement
read_flow_sdc 1
set tree_parasitics placement
tree_estimate
tree_report built slow
tree_balance slow
tree_report placed slow
tree_report placed fast

dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Two rounds, since the legalised trim changes some routes.
foreach round {1 2} {
    global_route -congestion_iterations 100
    tree_route_offsets slow
    tree_trim slow
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
foreach corner {slow fast} {
    tree_report global_route $corner
}
estimate_parasitics -placement

# timing repair
# The port budgets count from the registers' mean arrival, so the SDC is read
# again now that the tree is built.
read_flow_sdc 1
estimate_parasitics -placement
report_corner_timing cts_tree

set setup_margin 0.10
set hold_margin 0.05
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Setup repair can string dozens of rebuffer cells along one path and then fail
# on it. Those chains are taken out and the path repaired again without new
# buffers.
proc rebuffer_chains {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {![regexp {(^|/)rebuffer\d+$} [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set source [driver $input]
        if {$source ne "NULL" && [regexp {(^|/)rebuffer\d+$} [[$source getInst] getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set chained [rebuffer_chains]
puts "cts: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
report_corner_timing cts_repaired

# Legalising the repaired cells cost 3.2 ns of setup on the combiner's adder
# once (from +0.10 to -3.15 ns at slow), so timing is repaired again on the
# legal placement and the few new cells legalised.
detailed_placement
estimate_parasitics -placement
report_corner_timing cts_legal
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement

save_stage cts

report_corner_timing cts
foreach clock {core_clk ctrl_clk} {
    foreach corner {slow fast} {
        set mean [mean_arrival [clock_sinks $clock] $corner]
        puts [format "cts: %s at %s, mean insertion delay %.3f ns over %d sinks" $clock $corner $mean [llength [clock_sinks $clock]]]
    }
}
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_cells cts
