source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] gds_antennas.tcl]

# The route repair once more, on the antenna stage's database. In the first
# closing run of the rebuilt tree, the antenna stage's diode round left one SRAM
# data pin over its slew limit (1.06 ns at slow against 0.60 ns) and a hold miss
# of 0.013 ns at fast into another, which sign-off failed, and six register
# clock pins over the clock-pin slew. A first version of this stage ran the
# route repair's script as it stands, which sizes clock leaves after its hold
# repair: a leaf made larger then launched earlier into a scan path and missed
# hold by 0.036 ns, and one diode round left one antenna net. Here the leaves
# are sized first, so that every repair sees the final clock, and diode rounds
# repeat until check_antennas is clean, at most antenna_rounds.
load_stage antenna
set block [ord::get_db_block]
read_corner_setup 1

set ::env(FCC_EXTRACT_STAGE) antenna
exec openroad -no_init -threads $threads -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
dict for {corner scale} $corner_capacitance {
    read_spef -corner $corner $build/antenna_$corner.spef
}
report_corner_timing final_repair_before

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set instances_before [instance_states]
set nets_before [net_states]
global_route -start_incremental

# clock leaves over the slew bound of the route repair stage
set leaf_slew 0.20
puts "final_repair: [upsize_slow_leaves $leaf_slew] clock leaves over $leaf_slew ns of clock-pin slew at slow take a larger buffer"

# tree buffers above the leaves whose routed nets outgrew them
# The tree stage sizes its cells on global-route estimates. In the first closing
# run of release 1.2 the routed net below the drive buffer of the origin_x gate
# (a buf_2) read 0.63 ns of slew at slow, and its 24 port registers arrived
# 0.537 ns after the ctrl_clk mean, over sign-off's 0.522 ns.
set tree_slew 0.40
set tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slow_tree_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_tree_\w+_\d+$} $name] || [regexp {_leaf_\d+$} $name]} continue
    set size [lsearch -exact $tree_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $tree_sizes] - 1} continue
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]]] {
        if {[get_property $pin direction] ne "input"} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $tree_slew} {
        lappend slow_tree_cells [list $inst [lindex $tree_sizes [expr {$size + 1}]] $worst]
    }
}
foreach cell $slow_tree_cells {
    lassign $cell inst master worst
    puts [format "final_repair: tree cell %s %s -> %s, %.3f ns at its sinks" [$inst getName] [[$inst getMaster] getName] $master $worst]
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# as the route repair stage, with its margins
puts "final_repair: [add_strong_drivers final_long [weak_long_nets 0.3 0.1 1.8]] weak drivers of long routed nets get a strong driver"

repair_design -slew_margin 20 -cap_margin 20

# Buffers that repair_design adds here take sg13g2_buf_8. It splits nets that
# the antenna stage's diodes took over the fanout limit, and chooses the size
# without the routed wire. In the first closing run of release 1.2 it drove
# about 0.23 pF of the core reset tree from sg13g2_buf_1 cells, which no later
# repair saw, and the routed setup slack fell from +0.246 to -0.919 ns. Placement
# estimates for the new nets, tried next, left the same cells and -0.922 ns.
set design_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $instances_before [$inst getName]]} continue
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        incr design_buffers
    }
}
puts "final_repair: $design_buffers buffers of repair_design take sg13g2_buf_8"
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_iterations 300 -verbose
puts "final_repair: [add_strong_drivers final_strong [limit_violations]] nets over a limit get a strong driver"
# diodes at the SRAM pins of the gates that the repairs added
set diode_reach 30.0
set macro_diodes [add_macro_diodes macro $diode_reach]
detailed_placement
check_placement -verbose
puts "final_repair: [report_macro_diodes $macro_diodes $build/reports/final_repair_macro_diodes.rpt]"

lassign [unroute_touched $instances_before $nets_before] changed rerouted
puts "final_repair: $changed instances changed, $rerouted nets to route again"
global_route -end_incremental

set route_drc $build/reports/final_repair_drc.rpt
set route_iterations 24
set diode sg13g2_antennanp
set antenna_rounds 3
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
set round 0
while {[check_antennas -report_file $build/reports/final_repair_antennas.rpt] && $round < $antenna_rounds} {
    repair_antennas $diode -iterations 3 -ratio_margin 20
    detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
    incr round
}
puts "final_repair: $round antenna repair rounds"
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# antenna rounds on the stream
set stream_rounds 3
repair_gds_antennas final_repair $stream_rounds $fill_cells

save_stage final_repair
