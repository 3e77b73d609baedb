source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set block [ord::get_db_block]
read_timing_setup

global_placement -timing_driven -routability_driven -density $place_density

# field combiner
# Both weight banks face the combiner's channel, and so do the field banks that
# it writes, but global placement pulls two thirds of the combiner into the band
# below the lower weight bank, towards the accumulator. Its nets then go round
# that 784 um bank (setup -3.6 ns at the first global route). The placer's
# regions do not converge here (GPL-0304, GPL-0307), nor does a placement of the
# combiner alone among held cells (GPL-0305), and its incremental mode skips a
# placed block. So the combiner's cells are laid out in the channel's west end
# at the placement density, row by row in the order of their first places, and
# held there while the rest of the block is placed again around them.
proc macro_box {name} {
    set box [[$::block findInst $name] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set weight_banks {}
set field_left [$core xMax]
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [macro_box [$inst getName]]
    switch -glob [$inst getName] {
        u_field_combiner/* {lappend weight_banks $box}
        u_shot_interpolator/* {set field_left [expr {min($field_left, [lindex $box 0])}]}
    }
}
set weight_banks [lsort -integer -index 1 $weight_banks]
set row_pitch [dbu $row_height]
set channel_x1 [$core xMin]
set channel_x2 [expr {$field_left - $halo}]
set channel_row1 [expr {int(ceil(double([lindex $weight_banks 0 3] + $halo - [$core yMin]) / $row_pitch))}]
set channel_row2 [expr {int(floor(double([lindex $weight_banks 1 1] - $halo - [$core yMin]) / $row_pitch))}]
set channel_rows [expr {$channel_row2 - $channel_row1}]

set combiner {}
set combiner_width 0
foreach inst [$block getInsts] {
    if {[string match u_field_combiner/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        lappend combiner [list $inst $x $y [[$inst getMaster] getWidth]]
        incr combiner_width [[$inst getMaster] getWidth]
    }
}
set span [expr {min($channel_x2 - $channel_x1, round($combiner_width / double($channel_rows) / $place_density))}]
set row_width [expr {double($combiner_width) / $channel_rows}]
set row 0
set filled 0
set members {}
foreach entry [concat [lsort -integer -index 2 $combiner] {{}}] {
    if {$entry ne "" && ($filled < $row_width * ($row + 1) || $row == $channel_rows - 1)} {
        lappend members $entry
        incr filled [lindex $entry 3]
        continue
    }
    set used 0
    foreach member [lsort -integer -index 1 $members] {
        incr used [lindex $member 3]
    }
    set scale [expr {double($span) / max($used, 1)}]
    set offset 0
    foreach member [lsort -integer -index 1 $members] {
        lassign $member inst
        $inst setLocation [expr {$channel_x1 + round($offset * $scale)}] \
            [expr {[$core yMin] + ($channel_row1 + $row) * $row_pitch}]
        $inst setPlacementStatus FIRM
        incr offset [lindex $member 3]
    }
    set members {}
    incr row
    if {$entry ne ""} {
        lappend members $entry
        incr filled [lindex $entry 3]
    }
}
puts [format "global_place: field combiner, %d cells in %d rows of the channel, %.1f um from the west edge" \
    [llength $combiner] $row [microns $span]]
global_placement -timing_driven -routability_driven -density $place_density
foreach entry $combiner {
    [lindex $entry 0] setPlacementStatus PLACED
}

# deflection pipe
# The bus crosses the core in three legs of about equal length: west pins to the
# first register stage in the west third, to the second stage in the east third,
# to the east pins. Global placement puts both stages together wherever the
# straight line lets it, so each register goes beside its own bit's pins at its
# stage's position, filling rows from the pin's height outwards; detailed
# placement legalises them. Each stage's clock gate goes to the middle of its
# registers.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set stage_x [dict create first [expr {[$core xMin] + round($deflection_stage_position * $core_width)}] \
    second [expr {[$core xMax] - round($deflection_stage_position * $core_width)}]]
set deflection_registers [dict create first {} second {}]
foreach inst [$block getInsts] {
    if {![regexp {^u_deflection_pipe/(first|second)_(data\\\[(\d+)\\\]|valid)} [$inst getName] -> stage signal bit]} continue
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set port [expr {$bit eq "" ? "defl_in_valid" : "defl_in_data\[$bit\]"}]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    dict lappend deflection_registers $stage [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
dict for {stage registers} $deflection_registers {
    if {[llength $registers] != 129} {
        error "global_place: the deflection pipe's $stage stage has [llength $registers] registers, the bus has 129 bits"
    }
    set row_fill [dict create]
    set sum_x 0
    set sum_y 0
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry y inst
        set row [expr {($y - [$core yMin]) / $row_pitch}]
        set offset [expr {[dict exists $row_fill $row] ? [dict get $row_fill $row] : 0}]
        set width [[$inst getMaster] getWidth]
        set x [expr {[dict get $stage_x $stage] + $offset}]
        $inst setLocation $x [expr {[$core yMin] + $row * $row_pitch}]
        $inst setPlacementStatus PLACED
        dict set row_fill $row [expr {$offset + $width}]
        incr sum_x $x
        incr sum_y [expr {[$core yMin] + $row * $row_pitch}]
    }
    set gates 0
    foreach inst [$block getInsts] {
        if {[string match u_deflection_pipe/u_${stage}_gate/* [$inst getName]]} {
            $inst setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
            incr gates
        }
    }
    if {$gates != 1} {
        error "global_place: the deflection pipe's $stage stage has $gates clock gates"
    }
    puts [format "global_place: deflection %s stage, 129 registers at x %.1f um" $stage [microns [dict get $stage_x $stage]]]
}
connect_supplies

save_stage global_place
