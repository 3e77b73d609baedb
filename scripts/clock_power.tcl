# Power of a routed database at the typical corner with default activity, by
# group, and its hold cells (the resizer's hold buffers) with their count and
# total delay at typical.
#   POWER_DB    routed database
#   POWER_SPEF  its typical-corner SPEF
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $sram_macros {
    read_liberty $sram_views/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_dir/fcc_func.sdc
read_spef $::env(POWER_SPEF)
report_power -digits 4

# tree cells: buffers, inverters and delay cells that drive a clock net
set tree 0
set tree_kinds [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            incr tree
            dict incr tree_kinds $master
        }
    }
}
puts "clock_power: $tree tree cells: [join [lmap {master count} [lsort -stride 2 $tree_kinds] {string cat $master " " $count}] {, }]"

# hold cells
set count 0
set total 0.0
set masters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
    set name [$inst getName]
    set edges [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
    if {![llength $edges]} {
        error "clock_power: no timing arc through hold cell $name"
    }
    set delay 0.0
    foreach edge $edges {
        foreach property {delay_max_rise delay_max_fall} {
            set value [get_property $edge $property]
            set delay [expr {max($delay, $value)}]
        }
    }
    incr count
    set total [expr {$total + $delay}]
    dict incr masters [[$inst getMaster] getName]
}
puts [format "clock_power: %d hold cells, total delay %.1f ns at typical (%s)" $count $total \
    [join [lmap {master count} [lsort -stride 2 $masters] {string cat $master " " $count}] {, }]]
