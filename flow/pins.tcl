source [file join [file dirname [info script]] common.tcl]

load_stage macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]

proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched {}
        foreach bterm [$::block getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "pins: no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary $matched]
    }
    return $found
}

proc unit_macro_boxes {unit} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $unit/* [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $boxes
}

set placed {}

# Pins on the south and north edges are on Metal2 tracks, those on the west and
# east edges on Metal3 tracks, two tracks apart.
set vertical_pitch [expr {$pin_pitch_tracks * 0.48}]
set horizontal_pitch [expr {$pin_pitch_tracks * 0.42}]

proc place_row {names edge first_x} {
    set y [expr {$edge eq "south" ? 0 : $::die_height}]
    set x [expr {ceil($first_x / 0.48) * 0.48}]
    foreach name $names {
        place_pin -pin_name $name -layer $::edge_pin_layer -location [list $x $y] \
            -pin_size {0.20 1.00} -force_to_die_boundary
        lappend ::placed $name
        set x [expr {$x + $::vertical_pitch}]
    }
    return [list $first_x $x]
}

proc centred_row {names edge centre_x} {
    set width [expr {[llength $names] * $::vertical_pitch}]
    return [place_row $names $edge [expr {$centre_x - $width / 2}]]
}

# deflection bus
# Bit i enters on the west edge and leaves on the east edge at the same height,
# inside the band between the north banks and the north edge.
set band_bottom 0.0
foreach box [concat [unit_macro_boxes u_field_combiner] [unit_macro_boxes u_shot_interpolator]] {
    set band_bottom [expr {max($band_bottom, [lindex $box 3])}]
}
set band_top [microns [$core yMax]]
set deflection_in [ports {defl_in_data[*] defl_in_valid}]
set deflection_out [ports {defl_out_data[*] defl_out_valid}]
set span [expr {([llength $deflection_in] - 1) * $horizontal_pitch}]
set first_y [expr {round((($band_bottom + $band_top) / 2 - $span / 2) / 0.42) * 0.42}]
if {$first_y < $band_bottom + $macro_halo || $first_y + $span > $band_top} {
    error [format "pins: the deflection pins need %.1f um, the band is %.1f to %.1f um" $span $band_bottom $band_top]
}
set y $first_y
foreach name_in $deflection_in name_out $deflection_out {
    place_pin -pin_name $name_in -layer $deflection_layer -location [list 0 $y] \
        -pin_size {1.00 0.20} -force_to_die_boundary
    place_pin -pin_name $name_out -layer $deflection_layer -location [list $die_width $y] \
        -pin_size {1.00 0.20} -force_to_die_boundary
    lappend placed $name_in $name_out
    set y [expr {$y + $horizontal_pitch}]
}
puts [format "pins: deflection bus from %.2f to %.2f um, band %.2f to %.2f um" \
    $first_y [expr {$first_y + $span}] $band_bottom $band_top]

# south edge
# Density enters just east of the partial-sum banks, next to the row filter.
# Clocks, resets and test sit in the middle. Shots enter below the gap between
# the field bank columns, and the register port takes the rest towards the east.
set sum_right 0.0
foreach box [unit_macro_boxes u_column_accumulator] {
    set sum_right [expr {max($sum_right, [lindex $box 2])}]
}
set field_columns [lsort -real -unique [lmap box [unit_macro_boxes u_shot_interpolator] {lindex $box 0}]]
set field_left_right_edge 0.0
foreach box [unit_macro_boxes u_shot_interpolator] {
    if {[lindex $box 0] == [lindex $field_columns 0]} {
        set field_left_right_edge [lindex $box 2]
    }
}
set shot_centre [expr {($field_left_right_edge + [lindex $field_columns 1]) / 2}]

set density_pins [ports {dens_tdata[*] dens_tvalid dens_tready dens_tlast dens_tuser}]
set control_pins [ports {core_clk ctrl_clk core_rst_n ctrl_rst_n test_mode scan_en}]
foreach scan_in [ports {scan_in[*]}] scan_out [ports {scan_out[*]}] {
    lappend control_pins $scan_in $scan_out
}
set shot_in_pins [ports {shot_in_data[*] shot_in_valid shot_in_ready shot_in_row_limit[*]
    shot_in_row_limit_valid shot_in_row_floor[*]}]
set axi_pins [ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]

set rows {}
lappend rows [place_row $density_pins south [expr {$sum_right + $macro_halo + 20}]]
lappend rows [centred_row $control_pins south [expr {$die_width / 2}]]
lappend rows [centred_row $shot_in_pins south $shot_centre]
set shot_row_end [lindex $rows end 1]
lappend rows [centred_row $axi_pins south [expr {($shot_row_end + [microns [$core xMax]]) / 2}]]
set rows [lsort -real -index 0 $rows]
for {set i 1} {$i < [llength $rows]} {incr i} {
    if {[lindex $rows $i 0] < [lindex $rows [expr {$i - 1}] 1] + $macro_halo} {
        error "pins: south pin groups [lindex $rows [expr {$i - 1}]] and [lindex $rows $i] overlap"
    }
}

# north edge
# Corrected shots leave through the gap between the upper field banks.
set shot_out_pins [ports {shot_out_data[*] shot_out_valid shot_out_ready}]
centred_row $shot_out_pins north $shot_centre

foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "pins: port [$bterm getName] has no planned edge"
    }
}
puts "pins: [llength $placed] ports placed"

save_stage pins
