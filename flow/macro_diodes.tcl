# antenna diodes at the SRAMs
# Each SRAM input, and each gate that an SRAM output drives, gets a diode beside
# it unless a diode on its net, matched to no other such pin, stands within
# reach. An SRAM's own wire holds up to 41% of the ratio, and a driver or diode
# protects a gate only from the metal that joins them, so a diode at the far end
# of a route leaves the layers below that metal unprotected. check_antennas sees
# neither.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc add_macro_diodes {prefix reach} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set targets {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$master isBlock] && $master ne $diode_master} {
                        lappend targets $load
                    }
                }
            }
        }
    }

    # A diode added here keeps the name of its pin. Other diodes of a net are
    # matched one to one with its remaining targets, nearest pairs first, and a
    # target is covered by a match within reach.
    set targets_of [dict create]
    foreach target $targets {
        dict lappend targets_of [$target getNet] $target
    }
    set width [$diode_master getWidth]
    set count 0
    set added {}
    dict for {net net_targets} $targets_of {
        set pairs {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] ne $diode_master} continue
            lassign [centre $iterm] diode_x diode_y
            foreach target $net_targets {
                lassign [centre $target] x y
                set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
                if {$distance <= [dbu $reach]} {
                    lappend pairs [list $distance $iterm $target]
                }
            }
        }
        set covered [dict create]
        set used [dict create]
        foreach iterm [$net getITerms] {
            set property [odb::dbStringProperty_find [$iterm getInst] macro_diode_pin]
            if {$property eq "NULL"} continue
            foreach target $net_targets {
                if {[$property getValue] eq [pin_name $target]} {
                    dict set covered $target 1
                    dict set used $iterm 1
                }
            }
        }
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance iterm target
            if {[dict exists $covered $target] || [dict exists $used $iterm]} continue
            dict set covered $target 1
            dict set used $iterm 1
        }
        foreach target $net_targets {
            if {[dict exists $covered $target]} continue
            lassign [centre $target] x y
            while {[$::block findInst ${prefix}_diode_$count] ne "NULL"} {
                incr count
            }
            set diode [odb::dbInst_create $::block $diode_master ${prefix}_diode_$count]
            $diode setLocation [expr {$x - $width / 2}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            odb::dbStringProperty_create $diode macro_diode_pin [pin_name $target]
            lappend added [list $diode $target]
        }
    }
    return $added
}

# The distance from each added diode to its pin, once placed.
proc report_macro_diodes {added file_name} {
    set file [open $file_name w]
    set farthest 0
    foreach pair $added {
        lassign $pair diode target
        lassign [centre [$diode findITerm A]] diode_x diode_y
        lassign [centre $target] x y
        set distance [microns [expr {abs($diode_x - $x) + abs($diode_y - $y)}]]
        set farthest [expr {max($farthest, $distance)}]
        puts $file [format "%-28s %-60s %8.2f" [$diode getName] [pin_name $target] $distance]
    }
    close $file
    return [format "%d diodes at SRAM pins and their loads, farthest %.2f um from its pin" [llength $added] $farthest]
}
