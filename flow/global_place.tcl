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
# regions do not converge here (GPL-0304, GPL-0307), nor does a second placement
# of the combiner alone among held cells (GPL-0305). So the combiner's places
# are squeezed upright into the channel, in the same order, and the whole block
# is placed again incrementally with the band below the channel blocked from the
# west edge to the field banks.
proc macro_box {name} {
    set box [[$::block findInst $name] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set weight_banks {}
set field_left [$core xMax]
set band_bottom [$core yMin]
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [macro_box [$inst getName]]
    switch -glob [$inst getName] {
        u_field_combiner/* {lappend weight_banks $box}
        u_shot_interpolator/* {set field_left [expr {min($field_left, [lindex $box 0])}]}
        u_column_accumulator/* {set band_bottom [expr {max($band_bottom, [lindex $box 3] + $halo)}]}
    }
}
set weight_banks [lsort -integer -index 1 $weight_banks]
set channel_x1 [$core xMin]
set channel_y1 [expr {[lindex $weight_banks 0 3] + $halo}]
set channel_x2 [expr {$field_left - $halo}]
set channel_y2 [expr {[lindex $weight_banks 1 1] - $halo}]

set combiner {}
foreach inst [$block getInsts] {
    if {[string match u_field_combiner/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend combiner $inst
    }
}
set lowest [tcl::mathfunc::min {*}[lmap inst $combiner {lindex [$inst getLocation] 1}]]
set highest [tcl::mathfunc::max {*}[lmap inst $combiner {lindex [$inst getLocation] 1}]]
set scale [expr {double($channel_y2 - $channel_y1 - [dbu $row_height]) / max(1, $highest - $lowest)}]
foreach inst $combiner {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $channel_x1), $channel_x2 - [[$inst getMaster] getWidth])}]
    $inst setLocation $x [expr {$channel_y1 + round(($y - $lowest) * $scale)}]
}
set fence [odb::dbBlockage_create $block [$core xMin] $band_bottom $channel_x2 $channel_y1]
puts [format "global_place: field combiner, %d cells from %.1f to %.1f um squeezed into %.1f to %.1f um" \
    [llength $combiner] [microns $lowest] [microns $highest] [microns $channel_y1] [microns $channel_y2]]
global_placement -incremental -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $fence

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
set row_pitch [dbu $row_height]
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
