# Power of a routed database at the typical corner with default activity, by
# group, and its hold cells (the resizer's hold buffers) with their count and
# total delay at typical.
#   POWER_DB    routed database
#   POWER_SPEF  its typical-corner SPEF
#   POWER_DIR   folder for the per-instance reports
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $sram_macros {
    read_liberty $sram_views/lib/${macro}_typ_1p20V_25C.lib
}
set report_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "build/checks"}]
file mkdir $report_dir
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

# power of the tree cells and of the clock gates, summed from the per-instance
# report: internal, switching (of the nets they drive), leakage
proc class_power {label cells} {
    set file [file join $::report_dir clock_power_[string map {" " _} $label].rpt]
    report_power -instances $cells -digits 6 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set sums {0.0 0.0 0.0 0.0}
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S} $line -> internal switching leakage total]} {
            set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
            incr rows
        }
    }
    if {$rows != [llength $cells]} {
        error "clock_power: $rows power rows for [llength $cells] $label"
    }
    puts [format "clock_power: %-10s %5d cells, internal %.3f mW, switching %.3f mW, leakage %.4f mW, total %.3f mW" \
        $label $rows {*}[lmap value $sums {expr {$value * 1e3}}]]
}
set tree_cells {}
set gate_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp* $master]} {
        lappend gate_cells [$inst getName]
        continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend tree_cells [$inst getName]
        }
    }
}
proc instances {names} {
    return [lmap name $names {
        set inst [sta::find_instance $name]
        if {$inst eq "NULL" || $inst eq ""} {
            error "clock_power: no instance $name"
        }
        set inst
    }]
}
class_power "tree cells" [instances $tree_cells]
class_power "gates" [instances $gate_cells]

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
