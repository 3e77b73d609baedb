source [file join [file dirname [info script]] common.tcl]

load_stage global_route

# fill
# Plain fill cells only. The kit's decap cells break Metal1 spacing beside some
# cells, and fill placed before routing is routed around.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# route
# The search stops after route_iterations passes, so that a run that does not
# converge still ends with a database and its markers.
set route_drc $build/reports/detail_route_drc.rpt
set route_iterations 24
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
detailed_route -output_drc $route_drc \
    -droute_end_iter $route_iterations -verbose 1

# antennas
# A repair reruns the router's first passes, so one round is taken, and what
# remains is reported.
set diode sg13g2_antennanp
if {[check_antennas -report_file $build/reports/detail_route_antennas.rpt]} {
    remove_fillers
    repair_antennas $diode -iterations 3 -ratio_margin 10
    filler_placement $fill_cells
    connect_supplies
    detailed_route -output_drc $route_drc \
        -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $build/reports/detail_route_antennas.rpt
}

save_stage detail_route
report_design_area
