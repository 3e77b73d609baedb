source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set block [ord::get_db_block]
read_timing_setup

global_placement -timing_driven -routability_driven -density $place_density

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
