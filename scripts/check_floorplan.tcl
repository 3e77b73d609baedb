source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set placed_db [expr {[info exists ::env(FCC_CHECK_DB)] ? $::env(FCC_CHECK_DB) : "$build/place.odb"}]
set start_db [expr {[info exists ::env(FCC_CHECK_START_DB)] ? $::env(FCC_CHECK_START_DB) : "$build/floorplan.odb"}]
set fault [expr {[info exists ::env(FCC_FLOORPLAN_FAULT)] ? $::env(FCC_FLOORPLAN_FAULT) : ""}]
set problems {}
# Share of a unit's cell area, in percent, that may stand outside its planned
# regions. The registers and buffers at the ends of planned buses stand outside:
# the combiner's node registers beside the accumulator and its ring-rule logic
# beside the shot sideband pins, the register file's stripe settings beside the
# interpolator, and the interpolator's output queue in the gap above it. The
# combiner writes the field banks, whose pins face the interpolator's channel,
# so that channel is one of its regions.
set region_spill_limits {
    u_column_accumulator 5
    u_density_ingest 5
    u_register_file 15
    u_field_combiner 15
    u_shot_interpolator 10
    u_deflection_pipe 10
}

proc fail {message} {
    lappend ::problems $message
    puts "FAIL: $message"
}

proc note {message} {
    puts "ok:   $message"
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_micron}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc on_grid {value origin pitch} {
    set steps [expr {($value - $origin) / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc check_start {} {
    if {![file exists $::start_db]} {
        fail "no starting floorplan $::start_db"
        return
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $::start_db
    set block [[$database getChip] getBlock]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
    set utilisation [expr {100 * $area / (($x2 - $x1) * ($y2 - $y1))}]
    if {abs($utilisation - 100 * $::utilisation) > 1.0} {
        fail [format "starting utilisation %.2f%%, planned %.0f%% +- 1" $utilisation [expr {100 * $::utilisation}]]
    } else {
        note [format "starting utilisation %.2f%%" $utilisation]
    }
}

proc check_outline {} {
    lassign [box_um [$::block getDieArea]] x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    if {abs($width - $::aspect_ratio * $height) > 0.01} {
        fail [format "die %.3f x %.3f um is not %.0f:1" $width $height $::aspect_ratio]
    } else {
        note [format "die %.2f x %.2f um" $width $height]
    }
}

# macros
# Each bank group is found by its master and unit, and held to its side of the
# core, its orientation and its spacing.
proc unit_macros {unit master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $unit/* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc check_macros {} {
    lassign [box_um [$::block getCoreArea]] cx1 cy1 cx2 cy2
    set middle_x [expr {($cx1 + $cx2) / 2}]
    set middle_y [expr {($cy1 + $cy2) / 2}]
    set groups {
        u_column_accumulator RM_IHPSG13_1P_512x32_c2_bm_bist 4 west south
        u_field_combiner RM_IHPSG13_1P_256x64_c2_bm_bist 2 west north
        u_shot_interpolator RM_IHPSG13_1P_256x48_c2_bm_bist 4 east north
    }
    set all {}
    foreach {unit master count side_x side_y} $groups {
        set insts [unit_macros $unit $master]
        if {[llength $insts] != $count} {
            fail "$unit has [llength $insts] $master macros, planned $count"
            continue
        }

        # The group stands in its corner of the core, centred in that quarter. It is
        # flush with its west or east edge and with the south edge, within one site
        # or one row. A north group stands just below the deflection band instead.
        set boxes [lmap inst $insts {box_um [$inst getBBox]}]
        set gx1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set gy1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set gx2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set gy2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        set flush_x [expr {$side_x eq "west" ? $gx1 - $cx1 < $::site_width : $cx2 - $gx2 < $::site_width}]
        set band [expr {$::deflection_band + $::macro_halo}]
        set flush_y [expr {$side_y eq "south" ? $gy1 - $cy1 < $::row_height : \
            $cy2 - $gy2 >= $band - 1e-6 && $cy2 - $gy2 < $band + $::row_height}]
        set centre_x [expr {($gx1 + $gx2) / 2 < $middle_x ? "west" : "east"}]
        set centre_y [expr {($gy1 + $gy2) / 2 < $middle_y ? "south" : "north"}]
        if {!$flush_x || !$flush_y || $centre_x ne $side_x || $centre_y ne $side_y} {
            fail [format "%s banks span (%.1f %.1f) to (%.1f %.1f), not the %s-%s corner" \
                $unit $gx1 $gy1 $gx2 $gy2 $side_y $side_x]
        }

        set facing_channel 0
        foreach inst $insts {
            lappend all $inst
            set name [$inst getName]
            lassign [box_um [$inst getBBox]] x1 y1 x2 y2
            set orientation [$inst getOrient]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                fail "$name is [$inst getPlacementStatus], not fixed"
            }
            if {![on_grid $x1 $cx1 $::site_width] || ![on_grid $y1 $cy1 $::row_height]} {
                fail "$name at ($x1, $y1) is off the site and row grid"
            }

            # The pins are on the bottom edge in R0: a bank in the group's outer row
            # faces inwards, and the bank inside it faces back towards it.
            set outer [expr {$side_y eq "south" ? abs($y1 - $gy1) < 1e-6 : abs($y2 - $gy2) < 1e-6}]
            set wanted [expr {($side_y eq "south") == $outer ? "MX" : "R0"}]
            if {$orientation ne $wanted} {
                fail "$name is $orientation, planned $wanted"
            } else {
                incr facing_channel
            }
        }
        if {$facing_channel == $count} {
            note "$unit: $count banks in the $side_y-$side_x corner, pins facing their channel"
        }
    }

    set count [llength $all]
    for {set i 0} {$i < $count} {incr i} {
        lassign [box_um [[lindex $all $i] getBBox]] ax1 ay1 ax2 ay2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [box_um [[lindex $all $j] getBBox]] bx1 by1 bx2 by2
            set gap [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
            if {$gap < $::macro_spacing - 1e-6} {
                fail [format "%s and %s are %.2f um apart" [[lindex $all $i] getName] [[lindex $all $j] getName] $gap]
            }
        }
    }
    note "every pair of macros is checked against $::macro_spacing um"
}

# keep-outs
# Every macro keeps a hard halo. The accumulator channel between the partial-sum
# bank rows must stay below its density cap, so that the saturation change finds
# room beside each loop.
proc check_keepouts {} {
    set hard {}
    foreach blockage [$::block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            lappend hard [box_um [$blockage getBBox]]
        }
    }
    lassign [box_um [$::block getCoreArea]] cx1 cy1 cx2 cy2
    set wrong 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set wanted [list [expr {max($cx1, $x1 - $::macro_halo)}] [expr {max($cy1, $y1 - $::macro_halo)}] \
            [expr {min($cx2, $x2 + $::macro_halo)}] [expr {min($cy2, $y2 + $::macro_halo)}]]
        set covered 0
        foreach box $hard {
            lassign $box bx1 by1 bx2 by2
            lassign $wanted wx1 wy1 wx2 wy2
            if {$bx1 <= $wx1 + 1e-6 && $by1 <= $wy1 + 1e-6 && $bx2 >= $wx2 - 1e-6 && $by2 >= $wy2 - 1e-6} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "[$inst getName] has no $::macro_halo um keep-out"
            incr wrong
        }
    }

    set banks [unit_macros u_column_accumulator RM_IHPSG13_1P_512x32_c2_bm_bist]
    set boxes [lmap inst $banks {box_um [$inst getBBox]}]
    set lower_top [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
    set upper_bottom [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
    set channel_right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set channel [list $cx1 [expr {$lower_top + $::macro_halo}] $channel_right [expr {$upper_bottom - $::macro_halo}]]
    lassign $channel x1 y1 x2 y2
    set used 0.0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] ix1 iy1 ix2 iy2
        set width [expr {min($x2, $ix2) - max($x1, $ix1)}]
        set height [expr {min($y2, $iy2) - max($y1, $iy1)}]
        if {$width > 0 && $height > 0} {
            set used [expr {$used + $width * $height}]
        }
    }
    set density [expr {100 * $used / (($x2 - $x1) * ($y2 - $y1))}]
    if {$density > $::accumulator_channel_density} {
        fail [format "the accumulator channel is %.1f%% full, capped at %d%%" $density $::accumulator_channel_density]
        incr wrong
    }
    if {!$wrong} {
        note [format "macro keep-outs of %.0f um, accumulator channel %.1f%% full (cap %d%%)" \
            $::macro_halo $density $::accumulator_channel_density]
    }
}

# rows
# No row or row segment may reach under a macro or its halo, since the Metal1
# rails that follow the rows would touch the macro's own Metal1.
proc check_rows {} {
    set reserved {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        lappend reserved [list [$inst getName] [expr {$x1 - $::macro_halo}] [expr {$y1 - $::macro_halo}] \
            [expr {$x2 + $::macro_halo}] [expr {$y2 + $::macro_halo}]]
    }
    set rows [$::block getRows]
    if {![llength $rows]} {
        fail "the database holds no rows"
        return
    }
    set under [dict create]
    foreach row $rows {
        lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
        foreach entry $reserved {
            lassign $entry name x1 y1 x2 y2
            if {min($rx2, $x2) - max($rx1, $x1) > 1e-6 && min($ry2, $y2) - max($ry1, $y1) > 1e-6} {
                dict lappend under $name [$row getName]
            }
        }
    }
    dict for {name names} $under {
        fail [format "%d rows run under %s or its %.0f um halo, such as %s" [llength $names] $name $::macro_halo [lindex $names 0]]
    }
    if {![dict size $under]} {
        note [format "%d rows and row segments, none under a macro or its %.0f um halo" [llength $rows] $::macro_halo]
    }
}

# pins
proc planned_edge {name} {
    if {[string match defl_in_* $name]} {
        return west
    } elseif {[string match defl_out_* $name]} {
        return east
    } elseif {[string match shot_out_* $name]} {
        return north
    }
    return south
}

proc check_pins {} {
    lassign [box_um [$::block getDieArea]] dx1 dy1 dx2 dy2
    set band_bottom 0.0
    set band_top [lindex [box_um [$::block getCoreArea]] 3]
    foreach inst [concat [unit_macros u_field_combiner RM_IHPSG13_1P_256x64_c2_bm_bist] \
        [unit_macros u_shot_interpolator RM_IHPSG13_1P_256x48_c2_bm_bist]] {
        set band_bottom [expr {max($band_bottom, [lindex [box_um [$inst getBBox]] 3] + $::macro_halo)}]
    }

    set wrong 0
    set heights [dict create]
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach pin $pins {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                        fail "supply port $name has a pin on [[$box getTechLayer] getName]"
                        incr wrong
                    }
                }
            }
            continue
        }
        if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
            fail "port $name has no single placed pin"
            incr wrong
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        lassign [box_um $box] x1 y1 x2 y2
        set edge [expr {$x1 <= $dx1 + 1e-6 ? "west" : $x2 >= $dx2 - 1e-6 ? "east" : $y1 <= $dy1 + 1e-6 ? "south" : $y2 >= $dy2 - 1e-6 ? "north" : "inside"}]
        if {$edge ne [planned_edge $name]} {
            fail "port $name is on the $edge edge, planned [planned_edge $name]"
            incr wrong
        }
        if {$layer ni $::pin_layers} {
            fail "port $name is on $layer"
            incr wrong
        }
        if {[regexp {^defl_(in|out)_(.*)$} $name -> direction bit]} {
            set centre [expr {($y1 + $y2) / 2}]
            dict set heights $bit $direction $centre
            if {$centre < $band_bottom || $centre > $band_top} {
                fail [format "port %s at %.2f um is outside the band %.2f to %.2f um" $name $centre $band_bottom $band_top]
                incr wrong
            }
        }
    }
    dict for {bit sides} $heights {
        if {![dict exists $sides in] || ![dict exists $sides out]} {
            fail "deflection bit $bit has no pair"
            incr wrong
        } elseif {abs([dict get $sides in] - [dict get $sides out]) > 1e-6} {
            fail "deflection bit $bit enters at [dict get $sides in] um and leaves at [dict get $sides out] um"
            incr wrong
        }
    }
    if {!$wrong} {
        note "every port on its planned edge and layer, deflection bits level west to east"
    }
}

# unit regions
# Each unit's cells must sit in the region at the pin edges of its own banks, so
# that no unit straddles a macro row. The regions follow from the macros: the
# accumulator channel, the combiner channel between the weight banks, the
# interpolator channel between the field banks, the south-east region below the
# field banks, the corridor west of the field banks that joins them, and the
# deflection band along the north edge.
proc macro_box {unit master index} {
    set named [lsort -dictionary -index 0 [lmap inst [unit_macros $unit $master] {list [$inst getName] $inst}]]
    return [box_um [[lindex $named $index 1] getBBox]]
}

proc inside {box x y} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc row_area {box} {
    lassign $box bx1 by1 bx2 by2
    set total 0.0
    foreach row [$::block getRows] {
        lassign [box_um [$row getBBox]] x1 y1 x2 y2
        set width [expr {min($bx2, $x2) - max($bx1, $x1)}]
        set height [expr {min($by2, $y2) - max($by1, $y1)}]
        if {$width > 0 && $height > 0} {
            set total [expr {$total + $width * $height}]
        }
    }
    return $total
}

proc check_unit_regions {} {
    lassign [box_um [$::block getCoreArea]] cx1 cy1 cx2 cy2
    set halo $::macro_halo
    set sum_master RM_IHPSG13_1P_512x32_c2_bm_bist
    set weight_master RM_IHPSG13_1P_256x64_c2_bm_bist
    set field_master RM_IHPSG13_1P_256x48_c2_bm_bist
    if {[llength [unit_macros u_column_accumulator $sum_master]] != 4 || [llength [unit_macros u_field_combiner $weight_master]] != 2
        || [llength [unit_macros u_shot_interpolator $field_master]] != 4} {
        fail "unit regions: the banks are not all there"
        return
    }
    set sum_lower [macro_box u_column_accumulator $sum_master 1]
    set sum_upper [macro_box u_column_accumulator $sum_master 3]
    set weight_upper [macro_box u_field_combiner $weight_master 0]
    set weight_lower [macro_box u_field_combiner $weight_master 1]
    set field_upper [macro_box u_shot_interpolator $field_master 0]
    set field_lower [macro_box u_shot_interpolator $field_master 2]

    set sum_right [expr {[lindex $sum_upper 2] + $halo}]
    set weight_right [expr {[lindex $weight_lower 2] + $halo}]
    set field_left [expr {[lindex $field_lower 0] - $halo}]
    set north_bottom [expr {[lindex $weight_upper 1] - $halo}]
    # Each region is a list of boxes. The corridor runs beside the partial-sum
    # block and then, wider, beside the lower weight bank.
    set regions [dict create \
        accumulator [list [list $cx1 [expr {[lindex $sum_lower 3] + $halo}] $sum_right [expr {[lindex $sum_upper 1] - $halo}]]] \
        combiner [list [list $cx1 [expr {[lindex $weight_lower 3] + $halo}] $field_left $north_bottom]] \
        interpolator [list [list $field_left [expr {[lindex $field_lower 3] + $halo}] $cx2 $north_bottom]] \
        south_east [list [list $sum_right $cy1 $cx2 [expr {[lindex $field_lower 1] - $halo}]]] \
        corridor [list [list $sum_right $cy1 $field_left $north_bottom] \
            [list $weight_right [expr {[lindex $sum_upper 3] + $halo}] $field_left $north_bottom]] \
        band [list [list $cx1 [expr {[lindex $field_upper 3] + $halo}] $cx2 $cy2]]]
    set planned {
        u_column_accumulator {accumulator south_east corridor}
        u_density_ingest {south_east corridor}
        u_register_file {south_east corridor}
        u_field_combiner {combiner corridor interpolator}
        u_shot_interpolator {interpolator corridor}
        u_deflection_pipe {band}
    }

    set totals [dict create]
    set outside [dict create]
    set worst_cell [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set unit [lindex [split [$inst getName] /] 0]
        if {![dict exists $planned $unit]} continue
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set area [expr {($x2 - $x1) * ($y2 - $y1)}]
        dict set totals $unit [expr {([dict exists $totals $unit] ? [dict get $totals $unit] : 0.0) + $area}]
        set home 0
        foreach region [dict get $planned $unit] {
            foreach box [dict get $regions $region] {
                if {[inside $box $x $y]} {
                    set home 1
                }
            }
        }
        if {!$home} {
            dict set outside $unit [expr {([dict exists $outside $unit] ? [dict get $outside $unit] : 0.0) + $area}]
            if {![dict exists $worst_cell $unit]} {
                dict set worst_cell $unit [format "%s at (%.0f, %.0f)" [$inst getName] $x $y]
            }
        }
    }

    dict for {region boxes} $regions {
        foreach box $boxes {
            note [format "region %-12s (%.0f %.0f) to (%.0f %.0f), %.0f um2 of rows" $region {*}$box [row_area $box]]
        }
    }
    set wrong 0
    dict for {unit homes} $planned {
        if {![dict exists $totals $unit]} {
            fail "unit regions: $unit has no placed cells"
            incr wrong
            continue
        }
        set total [dict get $totals $unit]
        set away [expr {[dict exists $outside $unit] ? [dict get $outside $unit] : 0.0}]
        set share [expr {100 * $away / $total}]
        set limit [dict get $::region_spill_limits $unit]
        set line [format "%-22s %8.0f um2 of cells, %5.1f%% outside %s (at most %d%%)" $unit $total $share [join $homes { and }] $limit]
        if {$share > $limit} {
            fail "$line, such as [dict get $worst_cell $unit]"
            incr wrong
        } else {
            note $line
        }
    }
}

# routing layers
proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc check_layers {} {
    set top [lindex $::signal_layers end]
    set wrong 0
    if {[layer_number $top] > [layer_number Metal5]} {
        fail "the flow routes signals up to $top"
        incr wrong
    }
    set config [open [file join $::flow_dir config.mk]]
    set text [read $config]
    close $config
    if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $text -> orfs_top]} {
        fail "config.mk sets no MAX_ROUTING_LAYER"
        incr wrong
    } elseif {[layer_number $orfs_top] > [layer_number Metal5]} {
        fail "config.mk routes signals up to $orfs_top"
        incr wrong
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                        fail "supply net [$net getName] has a shape on TopMetal2"
                        incr wrong
                        break
                    }
                }
            }
        } elseif {[$net getWire] ne "NULL"} {
            foreach shape [[$net getWire] getGeometry] {
                if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > [layer_number Metal5]} {
                    fail "signal net [$net getName] is routed above Metal5"
                    incr wrong
                    break
                }
            }
        }
    }
    if {!$wrong} {
        note "signal layers up to $top, nothing on TopMetal2"
    }
}

# scan chains
# A chain is traced from scan_in[i] through each flop's SCD pin and its Q net,
# across any buffers that placement added, to scan_out[i].
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $driver]} {
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

# The next flop of a chain, or the port, from a net: {flop inst} or {port name}.
proc next_link {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

proc check_scan {} {
    set flops 0
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    set chains {}
    set on_chains 0
    set wrong 0
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set scan_in [$::block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            fail "scan_in\[$chain\] is not connected"
            incr wrong
            continue
        }
        set links [next_link [$scan_in getNet]]
        set members {}
        set domains {}
        set last_flop ""
        while {1} {
            if {[llength $links] != 1} {
                fail "chain $chain branches or breaks after [llength $members] flops"
                incr wrong
                break
            }
            lassign [lindex $links 0] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on $object"
                    incr wrong
                }
                break
            }
            lappend members $object
            set last_flop $object
            set clock [source_port [[$object findITerm CLK] getNet]]
            if {$clock ni $domains} {
                lappend domains $clock
            }
            if {[llength $members] > $flops} {
                fail "chain $chain loops"
                incr wrong
                break
            }
            set links [next_link [[$object findITerm Q] getNet]]
        }
        if {![llength $members]} {
            fail "chain $chain holds no flop: the chains are not stitched"
            incr wrong
            continue
        }
        if {[llength $domains] != 1 || [lindex $domains 0] ni {core_clk ctrl_clk}} {
            fail "chain $chain spans clock domains {$domains}"
            incr wrong
        }
        set expected [expr {$chain in $::ctrl_scan_chains ? "ctrl_clk" : "core_clk"}]
        if {[lindex $domains 0] ne $expected} {
            fail "chain $chain is on [lindex $domains 0], the SDCs time its ports on $expected"
            incr wrong
        }
        if {[source_port [[$last_flop findITerm D] getNet]] in {core_rst_n ctrl_rst_n}} {
            fail "chain $chain ends on the synchroniser first stage [$last_flop getName]"
            incr wrong
        }
        incr on_chains [llength $members]
        lappend chains [list $chain [lindex $domains 0] [llength $members]]
    }
    if {$on_chains != $flops} {
        fail "$on_chains of $flops scan flops are on the chains"
        incr wrong
    }

    # Balance: chains of one domain differ by at most one flop, and no chain is
    # longer than 1.25 times the mean over all eight.
    set mean [expr {double($flops) / $::scan_chain_count}]
    foreach clock {core_clk ctrl_clk} {
        set lengths [lmap entry $chains {
            if {[lindex $entry 1] ne $clock} continue
            lindex $entry 2
        }]
        if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
            fail "the $clock chains are $lengths flops long"
            incr wrong
        }
    }
    foreach entry $chains {
        if {[lindex $entry 2] > 1.25 * $mean} {
            fail [format "chain %d has %d flops, over 1.25 times the mean of %.0f" {*}[lrange $entry 0 0] [lindex $entry 2] $mean]
            incr wrong
        }
    }
    if {[llength $chains] != $::scan_chain_count} {
        fail "[llength $chains] chains traced, planned $::scan_chain_count"
        incr wrong
    }
    if {!$wrong} {
        note "$::scan_chain_count chains, [join [lmap entry $chains {format "%d:%s:%d" {*}$entry}] {, }]"
    }
}

if {[catch {
    if {![file exists $placed_db]} {
        error "no placed database $placed_db"
    }
    read_db $placed_db
    set block [ord::get_db_block]
    set dbu_per_micron [$block getDbUnitsPerMicron]

    # bad input
    # For the check's own test only: "full_rows" replaces the rows, in memory, by
    # rows across the whole core, as they stand before the macro stage cuts them.
    if {$fault eq "full_rows"} {
        set core [$block getCoreArea]
        set site [[lindex [$block getRows] 0] getSite]
        set site_count [expr {[$core dx] / [$site getWidth]}]
        set starts [dict create]
        foreach row [$block getRows] {
            dict set starts [lindex [$row getOrigin] 1] [$row getOrient]
            odb::dbRow_destroy $row
        }
        set index 0
        foreach y [lsort -integer [dict keys $starts]] {
            odb::dbRow_create $block ROW_$index $site [$core xMin] $y [dict get $starts $y] HORIZONTAL $site_count [$site getWidth]
            incr index
        }
        puts "bad input, $index full-width rows"
    } elseif {$fault ne ""} {
        error "unknown fault '$fault'"
    }

    check_start
    check_outline
    check_macros
    check_keepouts
    check_rows
    check_pins
    check_unit_regions
    check_layers
    check_scan
} message]} {
    puts "FAIL: the check could not run: $message"
    exit 1
}

if {[llength $problems]} {
    puts "check_floorplan: FAIL, [llength $problems] problems in $placed_db"
    exit 1
}
puts "check_floorplan: PASS for $placed_db"
exit 0
