source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] routed.tcl]

load_stage antenna
set block [ord::get_db_block]
read_corner_setup 1

# The antenna stage's diodes load the nets after the route repair: on the first
# layout of the re-planned floorplan they took a buf_1's net round a field bank
# to 1.7 ns and another net to 15 loads. The last misses are repaired here on
# the routed database, with parasitics extracted from it.
set ::env(FCC_EXTRACT_STAGE) antenna
exec openroad -no_init -threads $threads -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
dict for {corner scale} $corner_capacitance {
    read_spef -corner $corner $build/antenna_$corner.spef
}
report_corner_timing eco_repair_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair
# Sign-off read setup 0.06 ns worse than the flow on the same layout, hence the
# setup margin.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set instances_before [instance_states]
set nets_before [net_states]
# The antenna stage leaves guides that no longer match its nets, and repair
# stopped on them (RSZ-0074), so the guides are made again first.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
global_route -start_incremental
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_iterations 100 -verbose
repair_design -slew_margin 20 -cap_margin 20
puts "eco_repair: [add_strong_drivers eco_strong] nets over a limit get a strong driver"
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

lassign [unroute_touched $instances_before $nets_before] changed rerouted
puts "eco_repair: $changed instances changed, $rerouted nets to route again"
global_route -end_incremental

# route the touched nets
set route_drc $build/reports/eco_repair_drc.rpt
set route_iterations 24
set diode sg13g2_antennanp
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
set antenna_rounds 3
set round 0
while {[check_antennas -report_file $build/reports/eco_repair_antennas.rpt] && $round < $antenna_rounds} {
    repair_antennas $diode -ratio_margin 20
    detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
    incr round
}
puts "eco_repair: $round antenna rounds"
filler_placement $fill_cells
check_placement -verbose
connect_supplies

save_stage eco_repair
