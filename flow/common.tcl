# locations
set flow_dir [file dirname [file normalize [info script]]]
set build [expr {[info exists ::env(FCC_BUILD)] ? $::env(FCC_BUILD) : "build/fcc"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set threads [expr {[info exists ::env(FCC_THREADS)] ? $::env(FCC_THREADS) : 8}]
set_thread_count $threads

# outline
set utilisation 0.52
set utilisation_tolerance 0.01
set frozen_rows 306
set aspect_ratio 2.0
set site_width 0.48
set row_height 3.78
# With the x margin twice the y margin, the core is 2:1 within one site.
set die_margin_x 15.36
set die_margin_y 7.56

# macro plan
set macro_spacing 40.0
set accumulator_channel 200.0
set shot_gap 120.0
set macro_halo 10.0
set deflection_band 120.0
set minimum_band 120.0
set minimum_combiner_channel 140.0
set interpolator_channel 440.0
set minimum_corridor 100.0
# Placement density cap over the accumulator channel, which keeps room for the
# saturation change of about 40 cells per loop beside the partial-sum banks.
set accumulator_channel_density 50

# pins
set pin_pitch_tracks 2
set deflection_layer Metal3
# The deflection register stages stand this share of the core width in from the
# west and east edges.
set deflection_stage_position 0.30
set edge_pin_layer Metal2

# placement
set place_density 0.55
# The platform's list: clock gates only where the RTL instantiates them, no bus
# holder, and no double-drive reset flop.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# routing
set signal_layers {Metal2 Metal5}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set routing_adjustment 0.3

# scan
set scan_chain_count 8
# Chain 7 takes the ctrl_clk flops and chains 0 to 6 the core_clk flops, as the
# SDCs assume. With about 690 control flops against 4,700 core flops, one control
# chain gives the shortest longest chain.
set ctrl_scan_chains {7}

proc read_slow_libraries {} {
    read_liberty $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $::sram_macros {
        read_liberty $::sram_views/lib/${macro}_slow_1p08V_125C.lib
    }
}

proc read_timing_setup {} {
    read_slow_libraries
    sta::with_output_to_variable messages {
        read_sdc $::flow_dir/fcc_func.sdc
    }
    if {[string match *STA-* $messages]} {
        error "the func SDC does not read cleanly:\n$messages"
    }
    # The flow leaves scan_en free, so that its fanout tree is built and shift
    # paths are repaired. Sign-off holds it in each mode's case analysis.
    unset_case_analysis [get_ports scan_en]
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
    set_global_routing_layer_adjustment [join $::signal_layers -] $::routing_adjustment
    set_dont_use $::dont_use_cells
}

proc connect_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
}

proc load_stage {name} {
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

# Cells of each unit by kind, printed and written to a report.
proc report_cells {stage} {
    set kinds {flops clock_gates buffers inverters ties logic}
    set counts [dict create]
    set areas [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        # Tree buffers carry escaped hierarchy in flat names, so a unit is only
        # a name part before an unescaped slash.
        set parts [split [regsub -all {\\/} [$inst getName] {_}] /]
        set unit [expr {[llength $parts] == 1 ? "top" : [lindex $parts 0]}]
        switch -glob $name {
            sg13g2_*df* {set kind flops}
            sg13g2_*gcp* {set kind clock_gates}
            sg13g2_buf_* {set kind buffers}
            sg13g2_inv_* {set kind inverters}
            sg13g2_tie* {set kind ties}
            default {set kind logic}
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        foreach key [list $unit total] {
            dict incr counts [list $key $kind]
            dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
        }
    }
    set units [lsort [dict keys $areas]]
    set units [concat [lsearch -all -inline -not -exact $units total] total]
    set file [open $::build/reports/${stage}_cells.rpt w]
    set header [format "%-24s %7s %7s %7s %7s %7s %7s %7s %10s" unit {*}$kinds cells area_um2]
    puts $file $header
    puts "$stage: $header"
    foreach unit $units {
        set line_counts [lmap kind $kinds {expr {[dict exists $counts [list $unit $kind]] ? [dict get $counts [list $unit $kind]] : 0}}]
        set line [format "%-24s %7d %7d %7d %7d %7d %7d %7d %10.0f" $unit {*}$line_counts \
            [tcl::mathop::+ {*}$line_counts] [dict get $areas $unit]]
        puts $file $line
        puts "$stage: $line"
    }
    close $file
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
