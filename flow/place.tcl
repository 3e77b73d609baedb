source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
set block [ord::get_db_block]

# shared ties
# The floorplan gave every constant pin its own tie cell. With the loads placed,
# the pins of one constant in each square of tie_bin microns share tie cells, at
# most tie_fanout pins on each, and every kept tie moves to the middle of its pins.
set tie_fanout 8
set tie_bin 40.0
foreach {master port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set ties {}
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend bins [list [expr {$x / [dbu $tie_bin]}] [expr {$y / [dbu $tie_bin]}]] [list $x $y $iterm $inst]
        }
    }

    set kept 0
    set used [dict create]
    dict for {bin loads} $bins {
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
        for {set group 0} {$group < $groups} {incr group} {
            set first [expr {[llength $loads] * $group / $groups}]
            set last [expr {[llength $loads] * ($group + 1) / $groups - 1}]
            set members [lrange $loads $first $last]
            set tie ""
            foreach member $members {
                if {![dict exists $used [lindex $member 3]]} {
                    set tie [lindex $member 3]
                    break
                }
            }
            # A group whose own ties already serve other groups borrows any free one.
            if {$tie eq ""} {
                foreach candidate $ties {
                    if {![dict exists $used $candidate]} {
                        set tie $candidate
                        break
                    }
                }
            }
            if {$tie eq ""} {
                error "place: no free $master for the pins near [lindex $members 0 2]"
            }
            dict set used $tie 1
            set tie_net [[$tie findITerm $port] getNet]
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y iterm
                incr sum_x $x
                incr sum_y $y
                if {[$iterm getNet] ne $tie_net} {
                    $iterm disconnect
                    $iterm connect $tie_net
                }
            }
            $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $tie setPlacementStatus PLACED
            incr kept
        }
    }

    set removed 0
    foreach tie $ties {
        set net [[$tie findITerm $port] getNet]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "place: $master, [llength $ties] ties before, $kept after, $removed removed"
}

read_timing_setup
estimate_parasitics -placement

# repair
repair_design
buffer_ports -inputs -outputs
estimate_parasitics -placement

# legal placement
# The detailed placer takes the accumulator channel's density cap for a hard
# blockage and fails there, so the cap guides global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement

save_stage place
write_def $build/place.def

# sign-off view
# From here on scan_en is held low again, as the func mode has it, and every
# endpoint must be constrained.
set_case_analysis 0 [get_ports scan_en]
sta::with_output_to_variable setup_problems {
    check_setup -verbose
}
if {$setup_problems ne ""} {
    puts $setup_problems
    error "place: check_setup is not clean"
}

# timing at the slow corner
# Ideal clocks, the func SDC's derates and uncertainty, parasitics from placement.
set report $build/reports/place_timing.rpt
file mkdir [file dirname $report]
report_worst_slack -max > $report
report_tns >> $report
report_design_area >> $report

proc worst_path {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts [format "place: %-34s no path" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "place: %-34s slack %7.3f ns  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 {*}$args >> $::report
}

set registers [all_registers]
set macros [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    sta::find_instance [$inst getName]
}]

foreach unit {u_density_ingest u_column_accumulator u_field_combiner u_shot_interpolator
    u_register_file u_deflection_pipe} {
    set unit_registers [lmap register $registers {
        if {![string match $unit/* [get_full_name $register]]} continue
        set register
    }]
    worst_path "reg to reg into $unit" -from $registers -to $unit_registers
}
worst_path "SRAM read" -from $macros
worst_path "SRAM address and data" -to $macros
worst_path "input ports" -from [all_inputs]
worst_path "output ports" -to [all_outputs]
worst_path "any path"
report_wns -digits 3
report_tns -digits 3
report_cells place
