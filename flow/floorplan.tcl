source [file join [file dirname [info script]] common.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_views/lef/$macro.lef
}
read_slow_libraries
read_verilog $build/synth.v
link_design fcc

file mkdir $build/reports
report_cells synth

# tie cells
# Synthesis gives each module one tie cell for all its constants, and every flop
# of this kit has a reset pin, so a tie can drive thousands of pins. Each constant
# pin gets its own tie cell before the cells are counted.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    set library [get_name [get_property [lindex [get_lib_cell [file dirname $tie]] 0] library]]
    repair_tie_fanout $library/$tie
}
# The new ties come marked as placed at their unplaced loads, which the grid check
# would take for real cells at the origin. Global placement places them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus UNPLACED
    }
}

# synthesis buffers
# ABC's buffers go here, so that the outline follows the logic. Placement
# buffers what it needs.
remove_buffers

# cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# outline
# The die is exactly twice as wide as tall and the core a whole number of rows
# high.
proc outline {rows} {
    set core_height [expr {$rows * $::row_height}]
    set die_height [expr {$core_height + 2 * $::die_margin_y}]
    set die_width [expr {$::aspect_ratio * $die_height}]
    set core_width [expr {floor(($die_width - 2 * $::die_margin_x) / $::site_width + 1e-6) * $::site_width}]
    set utilisation [expr {($::cell_area + $::macro_area) / ($core_width * $core_height)}]
    return [list $die_width $die_height $core_width $core_height $utilisation]
}

# The outline was fixed at RTL freeze from the synthesized cell area: 306 rows,
# 2343.60 x 1171.80 um. A later netlist keeps it, and stops here if its start
# utilisation leaves the plan's 51 to 53%.
lassign [outline $frozen_rows] die_width die_height core_width core_height start_utilisation
if {abs($start_utilisation - $utilisation) > $utilisation_tolerance} {
    error [format "floorplan: start utilisation %.2f%% in the frozen outline, the plan has %.0f%%" \
        [expr {100 * $start_utilisation}] [expr {100 * $utilisation}]]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# tracks
# The platform's own tracks miss the cells' grid, so every routing layer gets the
# site pitch across and the row track pitch up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

puts [format "floorplan: %d cells, cell area %.0f um2, macro area %.0f um2" $cell_count $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilisation %.2f%%" \
    $die_width $die_height $core_width $core_height [expr {100 * $start_utilisation}]]

report_cells floorplan

save_stage floorplan
