source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

load_stage route_repair
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 24
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
remove_fillers

# diodes at the SRAM pins
# Added here, so that the final repair stage times the nets that they take
# with their routed wires, and there once more for the loads that its repairs
# add.
set instances_before [instance_states]
set nets_before [net_states]
global_route -start_incremental
set diode_reach 30.0
set macro_diodes [add_macro_diodes macro $diode_reach]
detailed_placement
check_placement -verbose
puts "antenna: [report_macro_diodes $macro_diodes $build/reports/antenna_macro_diodes.rpt]"
lassign [unroute_touched $instances_before $nets_before] changed rerouted
puts "antenna: $changed instances changed, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/reports/antenna_drc.rpt -droute_end_iter $route_iterations -verbose 1

# antennas
# Each diode round routes again and can leave another net over the ratio, so
# rounds are repeated until check_antennas is clean, at most antenna_rounds.
set diode sg13g2_antennanp
set antenna_rounds 3
set round 0
while {[check_antennas -report_file $build/reports/antenna.rpt] && $round < $antenna_rounds} {
    repair_antennas $diode -ratio_margin 20
    detailed_route -output_drc $build/reports/antenna_drc.rpt -droute_end_iter $route_iterations -verbose 1
    incr round
}
puts "antenna: $round repair rounds"
filler_placement $fill_cells
check_placement -verbose
connect_supplies

save_stage antenna
