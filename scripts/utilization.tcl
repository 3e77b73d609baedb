source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set database [expr {[info exists ::env(FCC_CHECK_DB)] ? $::env(FCC_CHECK_DB) : "$build/floorplan.odb"}]
set stage [expr {[info exists ::env(FCC_UTILIZATION_STAGE)] ? $::env(FCC_UTILIZATION_STAGE) : [file rootname [file tail $database]]}]
set fault [expr {[info exists ::env(FCC_UTILIZATION_FAULT)] ? $::env(FCC_UTILIZATION_FAULT) : ""}]

# The start bound applies to the floorplan stage, before placement adds buffers.
set start_low [expr {100 * $utilisation - 1.0}]
set start_high [expr {100 * $utilisation + 1.0}]

set problems {}

proc fail {message} {
    lappend ::problems $message
}

proc say {line} {
    puts "utilization $::stage: $line"
}

proc area {width height} {
    return [expr {[microns $width] * [microns $height]}]
}

# Area covered by a list of boxes {x1 y1 x2 y2} in um, overlaps counted once.
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set total 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set x [expr {($left + $right) / 2}]
        foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
            set y [expr {($bottom + $top) / 2}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set total [expr {$total + ($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return $total
}

if {[catch {
    if {![file exists $database]} {
        error "no database $database"
    }
    read_db $database
    set block [ord::get_db_block]

    # bad input
    # For the check's own test only: "scale_die" widens the die by 1%, in memory.
    if {$fault eq "scale_die"} {
        set die [$block getDieArea]
        $die set_xhi [expr {[$die xMin] + round(1.01 * [$die dx])}]
        $block setDieArea $die
        say "bad input, die widened by 1%"
    } elseif {$fault ne ""} {
        error "unknown fault '$fault'"
    }

    # outline
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    set core_width [microns [$core dx]]
    set core_height [microns [$core dy]]
    set core_area [expr {$core_width * $core_height}]
    if {$die_width <= 0 || $die_height <= 0 || $core_area <= 0} {
        error "the die or the core has no area"
    }
    set rows [$block getRows]
    if {![llength $rows]} {
        error "the database holds no rows, so the site width is unknown"
    }
    set site [microns [[[lindex $rows 0] getSite] getWidth]]
    say [format "die %.2f x %.2f um, width less twice the height %+.2f um (one site %.2f um)" \
        $die_width $die_height [expr {$die_width - 2 * $die_height}] $site]
    say [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
    if {abs($die_width - 2 * $die_height) > $site + 1e-6} {
        fail [format "die %.2f x %.2f um is not 2:1 within one site (%.2f um)" $die_width $die_height $site]
    }

    # instances by kind
    set macro_count 0
    set macro_area 0.0
    set cell_count 0
    set cell_area 0.0
    set tap_area 0.0
    set fill_area 0.0
    set reserved {}
    set unplaced_reserved 0.0
    lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] cx1 cy1 cx2 cy2
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set inst_area [area [$master getWidth] [$master getHeight]]
        if {[$master isBlock]} {
            incr macro_count
            set macro_area [expr {$macro_area + $inst_area}]
            if {[$inst isPlaced]} {
                set box [$inst getBBox]
                lappend reserved [list [expr {max($cx1, [microns [$box xMin]] - $macro_halo)}] \
                    [expr {max($cy1, [microns [$box yMin]] - $macro_halo)}] \
                    [expr {min($cx2, [microns [$box xMax]] + $macro_halo)}] \
                    [expr {min($cy2, [microns [$box yMax]] + $macro_halo)}]]
            } else {
                set unplaced_reserved [expr {$unplaced_reserved + \
                    ([microns [$master getWidth]] + 2 * $macro_halo) * ([microns [$master getHeight]] + 2 * $macro_halo)}]
            }
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set fill_area [expr {$fill_area + $inst_area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $inst_area}]
        } else {
            incr cell_count
            set cell_area [expr {$cell_area + $inst_area}]
        }
    }
    if {!$macro_count || !$cell_count} {
        error "$macro_count macros and $cell_count standard cells found"
    }
    say [format "macros %d, %.0f um2" $macro_count $macro_area]
    say [format "standard cells %d, %.0f um2 without fill and taps, taps %.0f um2, fill %.0f um2, %.0f um2 with fill and taps" \
        $cell_count $cell_area $tap_area $fill_area [expr {$cell_area + $tap_area + $fill_area}]]

    # start utilisation
    set start [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set label [expr {$stage eq "floorplan" ? "start utilization" : "utilization"}]
    say [format "%s %.2f%% (cells, taps and macros over the core)" $label $start]
    if {$stage eq "floorplan" && ($start < $start_low || $start > $start_high)} {
        fail [format "start utilization %.2f%% on the floorplan database, outside %.0f%% to %.0f%%" $start $start_low $start_high]
    }

    # free core
    # Hard blockages and each macro with its halo are taken out of the core. A
    # macro that is not placed yet counts with its halo on every side, which can
    # only overstate what it takes.
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] != 0} continue
        set box [$blockage getBBox]
        lappend reserved [list [expr {max($cx1, [microns [$box xMin]])}] [expr {max($cy1, [microns [$box yMin]])}] \
            [expr {min($cx2, [microns [$box xMax]])}] [expr {min($cy2, [microns [$box yMax]])}]]
    }
    set reserved [lmap box $reserved {
        if {[lindex $box 2] <= [lindex $box 0] || [lindex $box 3] <= [lindex $box 1]} continue
        set box
    }]
    set free [expr {$core_area - [union_area $reserved] - $unplaced_reserved}]
    if {$free <= 0} {
        error [format "no free core area is left (%.0f um2)" $free]
    }
    set estimate [expr {$unplaced_reserved > 0 ? ", estimated because macros are not placed" : ""}]
    say [format "free core %.0f um2 (core less macros with their %.0f um halos and hard blockages%s)" \
        $free $macro_halo $estimate]
    say [format "standard-cell utilization of the free core %.2f%% (cells and taps, without fill)" \
        [expr {100 * ($cell_area + $tap_area) / $free}]]
} message]} {
    fail "a figure could not be computed: $message"
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "UTILIZATION FAIL: $problem"
    }
    exit 1
}
puts "UTILIZATION PASS: $database"
exit 0
