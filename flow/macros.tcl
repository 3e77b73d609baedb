source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]

proc unit_macros {unit master_name count} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $unit/* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "macros: $unit holds [llength $found] $master_name, the plan has $count"
    }
    return [lsort -dictionary $found]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# core
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Every macro sits on the site grid across and on the row grid up, counted from
# the core's corner. A macro flush with the north or east edge is rounded inwards,
# so it may stand up to one row or one site clear of that edge. The placer's own
# shift towards the tracks is refused (-exact), since it leaves the site grid and
# the kit's pins have no common pitch anyway.
proc snap_x {x} {
    return [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
}

proc snap_x_up {x} {
    return [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
}

proc snap_y {y} {
    return [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
}

proc snap_y_up {y} {
    return [expr {$::core_bottom + ceil(($y - $::core_bottom) / $::row_height - 1e-6) * $::row_height}]
}

proc place_bank {name x y orientation} {
    place_macro -macro_name $name -location [list [snap_x $x] [snap_y $y]] -orientation $orientation -exact
    puts [format "macros: %-60s %9.2f %9.2f %s" $name [snap_x $x] [snap_y $y] $orientation]
}

# partial-sum banks
# A 2x2 block in the south-west corner. The kit's pins lie on the bottom edge in
# R0, so the lower pair is mirrored (MX) and the upper pair is not, and both pin
# edges face the accumulator channel between them.
set partial_sum_banks [unit_macros u_column_accumulator RM_IHPSG13_1P_512x32_c2_bm_bist 4]
lassign [macro_size RM_IHPSG13_1P_512x32_c2_bm_bist] sum_width sum_height
set sum_right_x [snap_x_up [expr {$core_left + $sum_width + $macro_spacing}]]
set sum_upper_y [snap_y_up [expr {$core_bottom + $sum_height + $accumulator_channel}]]
place_bank [lindex $partial_sum_banks 0] $core_left $core_bottom MX
place_bank [lindex $partial_sum_banks 1] $sum_right_x $core_bottom MX
place_bank [lindex $partial_sum_banks 2] $core_left $sum_upper_y R0
place_bank [lindex $partial_sum_banks 3] $sum_right_x $sum_upper_y R0
set south_block_top [expr {$sum_upper_y + $sum_height}]

# weight and field banks
# The deflection band runs along the north edge, and both groups stand below it
# in two rows each: the upper row faces down and the lower row faces up, so that
# every bank's pins face its unit's channel. The weight banks hold the combiner
# between them and sit just above the partial-sum block. The field banks hold
# the interpolator in a taller channel of their own, and the region below them
# is left to the density ingest and the register file.
set weight_banks [unit_macros u_field_combiner RM_IHPSG13_1P_256x64_c2_bm_bist 2]
set field_banks [unit_macros u_shot_interpolator RM_IHPSG13_1P_256x48_c2_bm_bist 4]
lassign [macro_size RM_IHPSG13_1P_256x64_c2_bm_bist] weight_width weight_height
lassign [macro_size RM_IHPSG13_1P_256x48_c2_bm_bist] field_width field_height

set north_upper_y [snap_y [expr {$core_top - $deflection_band - $macro_halo - $weight_height}]]
set weight_lower_y [snap_y_up [expr {$south_block_top + $macro_spacing}]]
set combiner_channel [expr {$north_upper_y - $weight_lower_y - $weight_height}]
set field_lower_y [snap_y [expr {$north_upper_y - $interpolator_channel - $field_height}]]
set band_height [expr {$core_top - $north_upper_y - $weight_height}]
if {$combiner_channel < $minimum_combiner_channel} {
    error [format "macros: combiner channel %.1f um, below the plan's %.0f" $combiner_channel $minimum_combiner_channel]
}

place_bank [lindex $weight_banks 0] $core_left $north_upper_y R0
place_bank [lindex $weight_banks 1] $core_left $weight_lower_y MX

# A gap between the two field bank columns carries the shots from the south edge to
# the north edge.
set field_right_x [snap_x [expr {$core_right - $field_width}]]
set field_left_x [snap_x [expr {$field_right_x - $shot_gap - $field_width}]]
place_bank [lindex $field_banks 0] $field_left_x $north_upper_y R0
place_bank [lindex $field_banks 1] $field_right_x $north_upper_y R0
place_bank [lindex $field_banks 2] $field_left_x $field_lower_y MX
place_bank [lindex $field_banks 3] $field_right_x $field_lower_y MX

set weight_to_field [expr {$field_left_x - $core_left - $weight_width}]
set sum_to_field [expr {$field_left_x - $sum_right_x - $sum_width}]
if {min($weight_to_field, $sum_to_field) < $minimum_corridor} {
    error [format "macros: the corridor beside the field banks is only %.1f um wide" [expr {min($weight_to_field, $sum_to_field)}]]
}
puts [format "macros: band %.2f um, combiner channel %.2f um, interpolator channel %.2f um, south-east region %.2f um" \
    $band_height $combiner_channel [expr {$north_upper_y - $field_lower_y - $field_height}] [expr {$field_lower_y - $core_bottom}]]
puts [format "macros: corridor %.2f um beside the weight banks, %.2f um beside the partial-sum banks" \
    $weight_to_field $sum_to_field]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# keep-outs
# A hard halo around every macro keeps cells off its pin edge for routing access.
# The narrow gaps between side-by-side partial-sum banks hold no cells at all.
proc hard_blockage {x1 y1 x2 y2} {
    set x1 [expr {max($x1, $::core_left)}]
    set y1 [expr {max($y1, $::core_bottom)}]
    set x2 [expr {min($x2, $::core_right)}]
    set y2 [expr {min($y2, $::core_top)}]
    odb::dbBlockage_create $::block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    hard_blockage [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]
}
hard_blockage [expr {$core_left + $sum_width}] $core_bottom $sum_right_x [expr {$core_bottom + $sum_height}]
hard_blockage [expr {$core_left + $sum_width}] $sum_upper_y $sum_right_x $south_block_top

# The strip between the partial-sum block and the lower weight bank faces no pins
# on either side, so it holds no cells.
hard_blockage $core_left $south_block_top [expr {$core_left + $weight_width + $macro_halo}] $weight_lower_y

# rows under the macros
# Rows are cut under every macro and its halo, so that no Metal1 rail of the grid
# runs over a bank and touches its own Metal1.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gaps between banks that stand side by side in one row are the mouths of
# the channels, and the shots pass through the gaps between the field bank
# columns. Global placement crams them with logic, so they are soft blocked.
# Repair buffers may still go there.
foreach row_y [list $north_upper_y $field_lower_y] {
    set row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && abs([microns [[$inst getBBox] yMin]] - $row_y) < 1e-6} {
            set box [$inst getBBox]
            lappend row [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    set row [lsort -real -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
        lassign [lindex $row [expr {$i - 1}]] x1 y1 x2 y2
        lassign [lindex $row $i] next_x1
        set mouth [odb::dbBlockage_create $block [dbu $x2] [dbu $y1] [dbu $next_x1] [dbu $y2]]
        $mouth setSoft
    }
}

# Global placement fills the deflection band above the upper field banks with
# the interpolator's output queue, whose shots then leave through the band. The
# band is soft blocked as well, and the deflection registers are placed into it
# after global placement.
set band_blockage [odb::dbBlockage_create $block [dbu $core_left] [dbu [expr {$core_top - $band_height + $macro_halo}]] \
    [dbu $core_right] [dbu $core_top]]
$band_blockage setSoft

# The accumulator loops get a density cap over their channel. Only global
# placement honours it; the placement stage lifts it before legalisation.
set channel_box [list [dbu $core_left] [dbu [expr {$core_bottom + $sum_height + $macro_halo}]] \
    [dbu [expr {$sum_right_x + $sum_width}]] [dbu [expr {$sum_upper_y - $macro_halo}]]]
set channel_blockage [odb::dbBlockage_create $block {*}$channel_box]
$channel_blockage setMaxDensity $accumulator_channel_density

save_stage macros
