source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] routed.tcl]

# The stage reads repair_from and saves repair_to. flow/final_repair.tcl sets
# them to run the same repair once more on the antenna stage's database, with
# its own names for the cells it adds.
if {![info exists repair_from]} {
    set repair_from detail_route
    set repair_to route_repair
    set repair_prefix ""
}

load_stage $repair_from
set block [ord::get_db_block]
read_corner_setup 1

# extract_parasitics drops the router's patches from the database that it runs
# on, so it runs in a session of its own on the saved database.
set ::env(FCC_EXTRACT_STAGE) $repair_from
exec openroad -no_init -threads $threads -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
dict for {corner scale} $corner_capacitance {
    read_spef -corner $corner $build/${repair_from}_$corner.spef
}
report_corner_timing ${repair_to}_before

# repair with extracted parasitics
# A few nets kept a weak driver on a long route (a nand3_1 into 0.29 pF gave
# 3.1 ns), which only the routed parasitics show.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set instances_before [instance_states]
set nets_before [net_states]
global_route -start_incremental

# strong drivers for long routes on near-critical paths, from the routed wires
set long_nets [weak_long_nets 0.3 0.1 1.8]
puts "$repair_to: [add_strong_drivers ${repair_prefix}long $long_nets] weak drivers of long routed nets (on paths under 0.3 ns, or over 1.8 ns of slew) get a strong driver"

repair_design -slew_margin 20 -cap_margin 20
# The margin covers the difference between the estimated route of a repaired net
# and its route once the router takes it again, and the difference between this
# two-corner session and sign-off, which read setup 0.11 ns worse on two
# layouts (+0.190 against +0.079, +0.040 against -0.067 ns).
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_iterations 300 -verbose
# Sign-off times one corner at a time and read hold 0.05 ns worse than this
# two-corner session on an SRAM data pin, hence the margin.
repair_timing -hold -hold_margin 0.05 -verbose
# Hold buffers in front of an input port (a 0.59 ns delay cell on dens_tvalid)
# took a path with little setup slack under zero once routed, so setup is
# repaired once more after them.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_iterations 300 -verbose

# strong drivers for nets still over a limit
puts "$repair_to: [add_strong_drivers ${repair_prefix}strong [limit_violations]] nets over a limit get a strong driver"

# clock leaves
# A leaf whose register clock pins read a slew over leaf_slew at the slow corner
# takes the next larger buffer. Sign-off bounds the clock-pin slew at 150 ps at
# typical, where the closing run of the rebuilt tree read 160.7 ps on six pins
# behind a buf_2 leaf; those pins read 0.264 ns at slow, 1.64 times as much.
# The bound leaves room for the one register that the ECO may add to a leaf.
set leaf_slew 0.20
puts "$repair_to: [upsize_slow_leaves $leaf_slew] clock leaves over $leaf_slew ns of clock-pin slew at slow take a larger buffer"
detailed_placement
check_placement -verbose

lassign [unroute_touched $instances_before $nets_before] changed rerouted
puts "$repair_to: $changed instances changed, $rerouted nets to route again"
global_route -end_incremental

# route the touched nets
set route_drc $build/reports/${repair_to}_drc.rpt
set route_iterations 24
set diode sg13g2_antennanp
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
if {[check_antennas -report_file $build/reports/${repair_to}_antennas.rpt]} {
    repair_antennas $diode -iterations 3 -ratio_margin 20
    detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $build/reports/${repair_to}_antennas.rpt
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies

save_stage $repair_to
