source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage route_repair

# antennas
# Each diode round routes again and can leave another net over the ratio, so
# rounds are repeated until check_antennas is clean, at most antenna_rounds.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp
set antenna_rounds 3
set route_iterations 24
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set round 0
while {[check_antennas -report_file $build/reports/antenna.rpt] && $round < $antenna_rounds} {
    if {$round == 0} {
        remove_fillers
    }
    repair_antennas $diode -ratio_margin 20
    detailed_route -output_drc $build/reports/antenna_drc.rpt -droute_end_iter $route_iterations -verbose 1
    incr round
}
puts "antenna: $round repair rounds"
if {$round > 0} {
    filler_placement $fill_cells
}
check_placement -verbose
connect_supplies

save_stage antenna
