source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage cts
read_corner_setup 1

# capacity (layer_adjustments in flow/corners.tcl)
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# first route
set congestion_report $build/reports/global_route_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_corner_timing global_route_first

# repair with routed parasitics
# Incremental routing around the repair stopped with GRT-0229 (an edge usage of
# 65535), so repaired cells are legalised and the design routed again in full.
# Setup repair is bounded: with these parasitics it ran 500 iterations on the
# combiner's long nets without converging, and repair_design with a maximum wire
# length had not finished its first pass after seven minutes.
set setup_margin 0.0
set setup_iterations 300
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_iterations $setup_iterations -verbose
# Hold is left to the route repair stage. Here hold repair legalises and
# estimates again every few moves, about 15 s an iteration, and circled on one
# SRAM data pin for over 100 iterations without progress (-max_iterations does
# not bound it).
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

# antennas
set diode sg13g2_antennanp
repair_antennas $diode -iterations 5 -ratio_margin 20
check_placement -verbose
connect_supplies
check_antennas -report_file $build/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
save_stage global_route

report_corner_timing global_route
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_design_area
report_cells global_route
