source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Each run writes one view. A timing model is written with one corner loaded,
# because with several the fast model takes the slow clock-to-output.
set view $::env(FCC_VIEW)
set views $build/views
file mkdir $views
load_stage final

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/fcc.lef

    # pin order
    # One row per signal port with its edge, layer and pin centre in microns,
    # ordered along each edge.
    set die [[ord::get_db_block] getDieArea]
    set rows {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
            set position $y
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set position $y
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set position $x
        } else {
            set edge north
            set position $x
        }
        lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
    }
    set file [open $views/fcc_pins.csv w]
    puts $file "edge,order,port,direction,layer,x_um,y_um"
    foreach edge {south east north west} {
        set order 0
        foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
            lassign $row edge position name direction layer x y
            puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer $x $y]
            incr order
        }
    }
    close $file
    exit
}

# timing model
set libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $libraries $view].lib
foreach macro $sram_macros {
    read_liberty $sram_views/lib/${macro}_[dict get $sram_libraries $view].lib
}
read_flow_sdc 1
set_case_analysis 0 [get_ports scan_en]
# The chip's own drivers time the inputs, so the SDC's driving cell is taken
# out of every arc.
set_drive 0 [all_inputs]
read_spef $build/final_$view.spef
write_timing_model -library_name fcc_$view -cell_name fcc $views/fcc_$view.lib
