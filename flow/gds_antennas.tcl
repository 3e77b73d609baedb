# antenna rounds on the stream
# The layout is streamed and read by the antenna-gds check. The input net of
# each marked gate gets one more diode beside the gate's pin and is routed again,
# until the check passes or the rounds run out. A route that climbs to a
# higher metal between a pin and its diode, as a short Metal5 jog did on an
# SRAM data net, leaves the layers below unprotected, and only the stream
# shows it. For an SRAM the marked gate lies inside the macro, so the input
# nearest to it in x is taken, and the next one in a later round if the mark
# stays.
proc stream_layout {folder} {
    set lefs [list $::platform_dir/lef/sg13g2_tech.lef $::platform_dir/lef/sg13g2_stdcell.lef]
    set layouts [list $::platform_dir/gds/sg13g2_stdcell.gds]
    foreach macro $::sram_macros {
        lappend lefs $::sram_views/lef/$macro.lef
        lappend layouts $::sram_views/gds/$macro.gds
    }
    write_def $folder/final.def
    exec python3 $::flow_home/util/generate_klayout_tech.py --template $::platform_dir/sg13g2.lyt \
        --output $folder/klayout.lyt --lef-files {*}$lefs --reference-dir $folder/ \
        --map-files $::platform_dir/sg13g2.map > $folder/stream.log 2>@1
    exec klayout -zz -rd design_name=fcc -rd in_def=$folder/final.def -rd in_files=[join $layouts] \
        -rd seal_file= -rd out_file=$folder/final.gds -rd tech_file=$folder/klayout.lyt -rd layer_map= \
        -r $::flow_home/util/def2stream.py >> $folder/stream.log 2>@1
    set log [read [set file [open $folder/stream.log]]]
    close $file
    if {[regexp {WARN.*(via|VIA)|ERROR} $log]} {
        error "the stream of $folder lost vias or failed, see $folder/stream.log"
    }
}

proc marked_nets {markers treated} {
    set nets [dict create]
    set file [open $markers]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name master x y category
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "antenna marker at $x $y in no instance of the layout ($name)"
        }
        set x [dbu $x]
        set y [dbu $y]
        set nearest ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[dict exists $treated [pin_name $iterm]]} continue
            lassign [centre $iterm] pin_x pin_y
            if {[[$inst getMaster] isBlock]} {
                set distance [expr {abs($pin_x - $x)}]
            } else {
                set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            }
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "no input of $name left to treat for the marker at $x $y"
        }
        dict set nets [pin_name $nearest] $nearest
    }
    close $file
    return [dict values $nets]
}

proc repair_gds_antennas {tag rounds fill_cells} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$diode_master getWidth]
    set treated [dict create]
    for {set round 0} {1} {incr round} {
        set folder $::build/antenna_rounds/${tag}_$round
        file delete -force $folder
        file mkdir $folder
        stream_layout $folder
        set failed [catch {exec make --no-print-directory -C $::env(FCC_ROOT) antenna-gds ANTENNA_GDS_LAYOUT=$folder \
            CHECK_THREADS=$::threads > $folder/check.log 2>@1}]
        set summary [lindex [split [exec grep "^ANTENNA_GDS \\|^antenna_gds:" $folder/check.log] \n] end]
        puts "$tag: round $round: $summary"
        if {!$failed} {
            return $round
        }
        if {![file exists $folder/checks/antenna_gds/markers.csv] || ![string match "ANTENNA_GDS FAIL: * markers on *" $summary]} {
            error "the antenna check could not run on $folder, see $folder/check.log"
        }
        if {$round == $rounds} {
            puts "$tag: markers left after $rounds repair rounds"
            return $round
        }

        set targets [marked_nets $folder/checks/antenna_gds/markers.csv $treated]
        remove_fillers
        global_route -start_incremental
        set locked {}
        foreach inst [$::block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set diodes {}
        foreach target $targets {
            lassign [centre $target] x y
            set count 0
            while {[$::block findInst ${tag}_diode_$count] ne "NULL"} {
                incr count
            }
            set diode [odb::dbInst_create $::block $diode_master ${tag}_diode_$count]
            $diode setLocation [expr {$x - $width / 2}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect [$target getNet]
            lappend diodes $diode
            dict set treated [pin_name $target] 1
            puts "$tag: round $round: [$diode getName] beside [pin_name $target] on [[$target getNet] getName]"
        }
        detailed_placement
        check_placement -verbose
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach target $targets {
            set wire [[$target getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $folder/route_drc.rpt -droute_end_iter 24 -verbose 1
        filler_placement $fill_cells
        check_placement -verbose
        connect_supplies
    }
}
