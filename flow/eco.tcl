source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] gds_antennas.tcl]

set base_dir $::env(FCC_ECO_BASE)
read_db $base_dir/final.odb
read_corner_setup 1
set block [ord::get_db_block]
file mkdir $build/reports
set change_report [open $build/reports/eco_changes.rpt w]

proc note {line} {
    puts "eco: $line"
    puts $::change_report $line
}

source [file join [file dirname [info script]] eco_logic.tcl]

# routed nets
# A base net is found in the routed database through its driver, which has kept
# its name and function there, or through the buffers that stood in its place.
proc master_family {name} {
    regsub {_[0-9]+$} $name {} family
    regsub {^sg13g2_s(df)} $family {sg13g2_\1} family
    return $family
}

proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    # the input buffer added at placement
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        join_net $iterm [new_net [$inst getName]]
    }
    return [$iterm getNet]
}

# Every net that gains or loses a pin is routed again.
proc join_net {iterm net} {
    $iterm connect $net
    lappend ::touched_nets $net
}

proc leave_net {iterm} {
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
}

proc routed_net {net} {
    lassign $::driver(b,$net) kind name pin
    if {$kind eq "port"} {
        return [port_net $name]
    }
    set master [lindex $::cell(b,$name) 0]
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [master_family [[$inst getMaster] getName]] eq [master_family $master]} {
        return [output_net $inst $pin]
    }
    if {$inst eq "NULL" && [string match sg13g2_buf_* $master]} {
        return [routed_net [lindex $::cell(b,$name) 1 1]]
    }
    return NULL
}

# new cells
# New cells keep the unit of the patched cell that they copy, so that they are
# counted with it.
set new_count 0
set new_insts {}
set new_nets {}

proc new_name {like kind} {
    set unit ""
    regexp {^(.*[^\\])/[^/]*$} $like -> unit
    while 1 {
        incr ::new_count
        set name [expr {$unit eq "" ? "eco_${kind}_$::new_count" : "$unit/eco_${kind}_$::new_count"}]
        if {[$::block findInst $name] eq "NULL" && [$::block findNet $name] eq "NULL"} {
            return $name
        }
    }
}

proc new_inst {master_name like} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master [new_name $like cell]]
    lappend ::new_insts $inst
    return $inst
}

proc new_net {like} {
    set net [odb::dbNet_create $::block [new_name $like net]]
    lappend ::new_nets $net
    return $net
}

# The scan twin of a plain flop, as the scan stage swaps them.
proc scan_master {master_name} {
    regsub {^sg13g2_df} $master_name {sg13g2_sdf} scan_name
    if {[[ord::get_db] findMaster $scan_name] eq "NULL"} {
        error "eco: $master_name has no scan twin"
    }
    return $scan_name
}

proc new_register {name} {
    set master [lindex $::cell(p,$name) 0]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        error "eco: the patch adds macro $name"
    }
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster [scan_master $master]] $name]
    lappend ::new_insts $inst
    lappend ::new_registers $inst
    return $inst
}

# the routed net that carries a patched net's value
proc realize {net} {
    set net [unbuffered p $net]
    if {[info exists ::realized($net)]} {
        return $::realized($net)
    }
    if {![info exists ::driver(p,$net)]} {
        error "eco: patched net $net has no driver"
    }
    lassign $::driver(p,$net) kind name pin
    if {$kind eq "port"} {
        if {[$::block findBTerm $name] eq "NULL"} {
            error "eco: the patch adds port $name"
        }
        set ::realized($net) [port_net $name]
        return $::realized($net)
    }
    lassign $::cell(p,$name) master inputs
    set result NULL
    if {[is_register $master]} {
        set key [register_key $name]
        if {[info exists ::register_name(b,$key)]} {
            set result [output_net [$::block findInst $::register_name(b,$key)] $pin]
        } else {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                set inst [new_register $name]
            }
            set result [output_net $inst $pin]
        }
    } elseif {[string match sg13g2_tie* $master]} {
        error "eco: tie net $net reached as logic"
    }
    if {$result eq "NULL" && [info exists ::equal($net)]} {
        foreach candidate $::equal($net) {
            set result [routed_net $candidate]
            if {$result ne "NULL"} {
                incr ::reused_nets
                break
            }
        }
    }
    if {$result eq "NULL" && [info exists ::complement($net)]} {
        foreach candidate $::complement($net) {
            set source [routed_net $candidate]
            if {$source ne "NULL"} {
                set result [new_gate sg13g2_inv_1 [list A $source] $name]
                incr ::inverted_nets
                break
            }
        }
    }
    if {$result eq "NULL"} {
        set inst [new_inst $master $name]
        set result [new_net $name]
        join_net [$inst findITerm $pin] $result
        foreach {input input_net} $inputs {
            connect_pin [$inst findITerm $input] $input_net
        }
    }
    set ::realized($net) $result
    return $result
}

# a new single-output cell on routed nets, given as pin and net pairs
proc new_gate {master connections like} {
    set inst [new_inst $master $like]
    set output [new_net $like]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            join_net [$inst findITerm [$mterm getName]] $output
        }
    }
    foreach {pin net} $connections {
        join_net [$inst findITerm $pin] $net
    }
    return $output
}

# An endpoint rebuilt from the net that it has now, so that repair and hold
# cells in front of it stay in place.
proc resubstituted {current table divisor like} {
    lassign [dict get $::two_input_cells $table] master pin_a pin_b
    return [new_gate $master [list $pin_a $current $pin_b [realize_divisor $divisor $like]] $like]
}

proc realize_divisor {divisor like} {
    if {[info exists ::realized_divisor($divisor)]} {
        return $::realized_divisor($divisor)
    }
    if {[lindex $divisor 0] eq "net"} {
        set result [realize [lindex $divisor 1]]
    } else {
        lassign $divisor kind table y z
        lassign [dict get $::two_input_cells $table] master pin_a pin_b
        set result [new_gate $master [list $pin_a [realize $y] $pin_b [realize $z]] $like]
    }
    set ::realized_divisor($divisor) $result
    return $result
}

# Every constant pin gets its own tie cell, as the floorplan stage gives them.
proc connect_pin {iterm net} {
    if {$net eq ""} {
        return
    }
    if {[info exists ::driver(p,$net)]} {
        lassign $::driver(p,$net) kind name pin
        if {$kind eq "cell" && [string match sg13g2_tie* [lindex $::cell(p,$name) 0]]} {
            set tie [new_inst [lindex $::cell(p,$name) 0] $name]
            set tie_net [new_net $name]
            join_net [$tie findITerm $pin] $tie_net
            join_net $iterm $tie_net
            return
        }
    }
    join_net $iterm [realize $net]
}

if {[llength $removed_registers]} {
    error "eco: the patch removes registers, which this stage does not take out of their scan chains"
}

# routing state
# The router takes the layer capacities of the global route stage and records
# from here on which nets the edits touch.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# edits
set reused_nets 0
set inverted_nets 0
set inserted_cells 0
set new_registers {}
set touched_nets {}

# Insertions go first, where the routed driver of the base net still drives the
# same cells as in the base netlist (no clone or restructuring split them).
proc base_loads {net} {
    set names {}
    if {[info exists ::loads($net)]} {
        foreach {name pin} $::loads($net) {
            if {[string match sg13g2_buf_* [lindex $::cell(b,$name) 0]]} {
                foreach {kind output} [gate_outputs $name] {
                    lappend names {*}[base_loads $output]
                }
            } else {
                lappend names $name
            }
        }
    }
    return [lsort -unique $names]
}

proc routed_loads {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $::diode_master} continue
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend names {*}[routed_loads [$output getNet]]
                }
            }
        } else {
            lappend names [$inst getName]
        }
    }
    return [lsort -unique $names]
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set done_endpoints [dict create]
dict for {insertion covered} $proved_insertions {
    lassign $insertion x_net table divisor
    set routed [routed_net $x_net]
    if {$routed eq "NULL" || [routed_loads $routed] ne [base_loads $x_net]} {
        note "insertion after $x_net left out: its routed loads differ from the base netlist's"
        continue
    }
    set moved_loads [lmap iterm [$routed getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [dict get $two_input_cells $table] master pin_a pin_b
    set output [new_gate $master [list $pin_a $routed $pin_b [realize_divisor $divisor $x_net]] $x_net]
    foreach iterm $moved_loads {
        leave_net $iterm
        join_net $iterm $output
    }
    foreach key $covered {
        dict set done_endpoints $key 1
    }
    incr inserted_cells
}

foreach key $changed {
    if {[dict exists $done_endpoints $key]} continue
    lassign $key owner pin
    set patched_net [dict get $patched_endpoints $key]
    if {$owner eq "port:"} {
        set bterm [$block findBTerm $pin]
        lappend touched_nets [$bterm getNet]
        $bterm disconnect
        $bterm connect [realize $patched_net]
        lappend touched_nets [$bterm getNet]
    } elseif {[dict exists $proved_resubstitutions $key]} {
        set iterm [[$block findInst $register_name(b,$owner)] findITerm $pin]
        set current [$iterm getNet]
        lassign [dict get $proved_resubstitutions $key] table divisor
        set net [resubstituted $current $table $divisor $register_name(b,$owner)]
        leave_net $iterm
        join_net $iterm $net
    } else {
        set iterm [[$block findInst $register_name(b,$owner)] findITerm $pin]
        leave_net $iterm
        connect_pin $iterm $patched_net
    }
}

foreach name $added_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [new_register $name]
    }
    foreach {pin net} [lindex $cell(p,$name) 1] {
        if {$pin eq "CLK"} {
            set register_clock($name) $net
        } else {
            connect_pin [$inst findITerm $pin] $net
        }
    }
}

# dead logic
# A cell whose outputs drive nothing is removed, with the antenna diodes on its
# nets, and the cells that fed it are tried in turn. Registers, macros and clock
# cells are never removed here.
set removed_cells {}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::diode_master} {
            incr count
        }
    }
    return $count
}

set pending $touched_nets
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists swept($net)] || [loads $net]} continue
    set source_cell NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source_cell [$iterm getInst]
        }
    }
    if {$source_cell ne "NULL"} {
        set master_name [[$source_cell getMaster] getName]
        if {[is_register $master_name] || [string match clkbuf* [$source_cell getName]] || [string match clkload* [$source_cell getName]]} continue
        set outputs_used 0
        foreach iterm [$source_cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [loads [$iterm getNet]]} {
                set outputs_used 1
            }
        }
        if {$outputs_used} continue
        foreach iterm [$source_cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
                lappend touched_nets [$iterm getNet]
            }
        }
        lappend removed_cells "[$source_cell getName] $master_name"
        odb::dbInst_destroy $source_cell
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $diode_master} {
            lappend removed_cells "[[$iterm getInst] getName] sg13g2_antennanp"
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        set swept($net) 1
        odb::dbNet_destroy $net
    }
}
# Lists of database objects are put in the order of their names, since the
# handles' own order follows memory addresses, which differ from run to run.
proc by_name {objects} {
    set keyed [lmap object $objects {list [$object getName] $object}]
    return [lmap entry [lsort -unique -index 0 $keyed] {lindex $entry 1}]
}

proc unswept {nets} {
    return [lmap net $nets {expr {[info exists ::swept($net)] ? [continue] : $net}}]
}

set touched_nets [by_name [unswept $touched_nets]]
note "[llength $new_insts] new cells, [llength $new_registers] of them registers, $inserted_cells inserted after base nets, $reused_nets routed nets reused, $inverted_nets inverted, [llength $removed_cells] cells removed"
foreach entry $removed_cells {
    note "removed $entry"
}

# first positions
# Each new cell starts at the mean of the pins that it connects to, found again
# over a few rounds for cells that connect only to new cells. Nets of more than
# spread_limit pins (resets, enables) are left out of the mean. A new flop
# follows its D input alone, so that it stays by the logic that sets it and not
# by the logic that reads it, which may be in another unit.
set spread_limit 24

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc initial_positions {insts} {
    foreach inst $insts {
        set ::is_new($inst) 1
    }
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $insts {
            set x 0.0
            set y 0.0
            set count 0
            set register [is_register [[$inst getMaster] getName]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
                if {$register && [[$iterm getMTerm] getName] ne "D"} continue
                set others [$net getITerms]
                if {[llength $others] > $::spread_limit} continue
                foreach other $others {
                    set owner [$other getInst]
                    if {$owner eq $inst} continue
                    if {[info exists ::is_new($owner)]} {
                        if {![info exists ::position($owner)]} continue
                        lassign $::position($owner) other_x other_y
                    } else {
                        lassign [pin_center $other] other_x other_y
                    }
                    set x [expr {$x + $other_x}]
                    set y [expr {$y + $other_y}]
                    incr count
                }
            }
            if {$count} {
                set ::position($inst) [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
            }
        }
    }
    foreach inst $insts {
        if {![info exists ::position($inst)]} {
            error "eco: [$inst getName] connects to no placed cell"
        }
        $inst setLocation {*}$::position($inst)
        $inst setPlacementStatus PLACED
    }
}

initial_positions $new_insts

# clock and scan of new registers
# A new flop is hung on the leaf of the nearest register that has its clock and a
# free place under the fanout limit, and is stitched into that register's chain
# right after it. It takes that register's scan enable. The flop itself stays by
# its logic, since its data path is tighter than the leaf's extra wire.
set fanout_limit 8

proc scan_successor {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return NULL
}

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# A new flop's constant pins, its reset among them, are tied as in the base,
# where each flop has a tie cell of its own. A pin whose new tie cell drives it
# alone is moved to the tie net of the same pin of the register that the flop
# follows, and the new tie cell is taken out, so that the flops add no ties.
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set shared_ties 0
proc share_ties {inst best} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set tie [tie_driver $net]
        if {$tie eq "NULL" || ![info exists ::is_new($tie)] || [llength [$net getITerms]] != 2} continue
        set base_iterm [$best findITerm [[$iterm getMTerm] getName]]
        if {$base_iterm eq "NULL" || [$base_iterm getNet] eq "NULL"} continue
        set base_net [$base_iterm getNet]
        set base_tie [tie_driver $base_net]
        if {$base_tie eq "NULL" || [[$base_tie getMaster] getName] ne [[$tie getMaster] getName]} continue
        $iterm disconnect
        join_net $iterm $base_net
        set ::new_insts [lsearch -all -inline -exact -not $::new_insts $tie]
        set ::new_nets [lsearch -all -inline -exact -not $::new_nets $net]
        unset ::is_new($tie)
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        set ::swept($net) 1
        incr ::shared_ties
    }
}

foreach inst $new_registers {
    set name [$inst getName]
    set clock_value [net_value p $register_clock($name)]
    set best NULL
    dict for {key net} $base_endpoints {
        lassign $key owner pin
        if {$pin ne "CLK" || $owner eq "port:" || [net_value b $net] != $clock_value} continue
        set candidate [$block findInst $register_name(b,$owner)]
        if {[$candidate findITerm SCD] eq "NULL"} continue
        set leaf [[$candidate findITerm CLK] getNet]
        if {[llength [$leaf getITerms]] > $fanout_limit} continue
        if {[scan_successor [[$candidate findITerm Q] getNet]] eq "NULL"} continue
        if {$best eq "NULL" || [distance $inst $candidate] < [distance $inst $best]} {
            set best $candidate
        }
    }
    if {$best eq "NULL"} {
        error "eco: no register with the clock of $name and a free leaf place"
    }

    set leaf [[$best findITerm CLK] getNet]
    join_net [$inst findITerm CLK] $leaf
    join_net [$inst findITerm SCE] [[$best findITerm SCE] getNet]
    set next [scan_successor [[$best findITerm Q] getNet]]
    set chain_net [$next getNet]
    join_net [$inst findITerm SCD] $chain_net
    leave_net $next
    join_net $next [output_net $inst Q]
    note [format "register %s on leaf %s after %s (%.1f um away), before %s" $name [$leaf getName] \
        [$best getName] [microns [distance $inst $best]] [[$next getInst] getName]]
    share_ties $inst $best
}
note "$shared_ties tie cells of new flops replaced by the tie cells of the registers that they follow"

# fan-out trees
# The loads that the edits put on one net, such as a carry that limits 24 sum
# bits, are split in halves along their wider spread until a group has at most
# group_size pins, and each group gets a buffer at its centre. The resizer would
# otherwise string its fan-out buffers one behind the other, which cost a
# loop's carry 0.7 ns.
set group_size 8
set group_buffer sg13g2_buf_4

proc load_groups {iterms} {
    if {[llength $iterms] <= $::group_size} {
        return [list $iterms]
    }
    set keyed [lmap iterm $iterms {list $iterm {*}[pin_center $iterm]}]
    set xs [lmap entry $keyed {lindex $entry 1}]
    set ys [lmap entry $keyed {lindex $entry 2}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 1 : 2}] $keyed]
    set half [expr {[llength $sorted] / 2}]
    set lower [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set upper [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [load_groups $lower] [load_groups $upper]]
}

set tree_buffers 0
foreach net [by_name [unswept [concat $new_nets $touched_nets]]] {
    set is_new_net [expr {$net in $new_nets}]
    set branch_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} continue
        if {$is_new_net || [info exists is_new([$iterm getInst])]} {
            lappend branch_loads $iterm
        }
    }
    if {[llength $branch_loads] <= $group_size} continue
    foreach group [load_groups $branch_loads] {
        set x 0
        set y 0
        foreach iterm $group {
            lassign [pin_center $iterm] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set like [[lindex $group 0] getInst]
        set buffer [new_inst $group_buffer [$like getName]]
        set branch [new_net [$like getName]]
        join_net [$buffer findITerm A] $net
        join_net [$buffer findITerm X] $branch
        foreach iterm $group {
            leave_net $iterm
            join_net $iterm $branch
        }
        set count [llength $group]
        $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
        $buffer setPlacementStatus PLACED
        set is_new($buffer) 1
        incr tree_buffers
    }
}
note "$tree_buffers fan-out buffers"

connect_supplies

# placement
# Every cell of the base stays where it is: placed cells are locked around each
# legalisation and given back their status after it. Fill is taken out first,
# since a locked fill cell is not removed, and put back once routing is done.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# repair of the new nets
# Only nets that the edits touched may be buffered, so every other net is held
# by dont_touch while the repairs run. Setup repair then only sizes the new
# cells, with every base cell held as well. Sized up in place, a base cell would
# overlap its locked neighbours. Buffering is left out of it, since a buffer in
# front of a held cell stops the resizer (RSZ-3006), and so are pin swaps, since
# a swap on a held net stops it too (ODB-0372). It is bounded, because the worst
# paths outside the change cannot be mended here and would take every iteration.
foreach net $touched_nets {
    set repairable($net) 1
}
foreach net $new_nets {
    set repairable($net) 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![info exists repairable($net)] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
foreach inst [$block getInsts] {
    if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
        set is_new($inst) 1
        lappend new_insts $inst
    }
}
foreach net [$block getNets] {
    if {![info exists repairable($net)] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        lappend touched_nets $net
    }
}
note "repair_design added [expr {[llength [$block getInsts]] - $before_repair}] cells"
detailed_placement

set held_insts {}
foreach inst [$block getInsts] {
    if {![info exists is_new($inst)]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
estimate_parasitics -placement
set setup_iterations 300
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_iterations $setup_iterations \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_size_down -skip_vt_swap \
    -skip_crit_vt_swap -skip_last_gasp -verbose
detailed_placement

# Hold repair on the same nets, with a margin of 0.1 ns, twice the route
# repair's: on the fourth layout the scan path from a new flag flop to the next
# flop of its chain (a wire alone, between leaves 0.23 ns apart) read more than
# 0.05 ns here and +0.008 ns at sign-off once routed. A new
# path into a bank's data pin, such as the limit mark's, starts at a flop or a
# control register a few gates away, and the bank's clock comes late, so it
# needs delay cells that the base has on every sum bit. The cells that it adds
# are new cells and are counted with them. The base cells are let go for it,
# since a buffer in front of a held cell stops the resizer: hold repair only
# inserts buffers, and the held nets and locked places keep the base as it is.
foreach inst $held_insts {
    $inst setDoNotTouch 0
    set held_inst($inst) 1
}

# strong drivers
# Setup repair above only sizes, and a new gate of drive 1 has no larger size
# in the library for most functions. On the first layout of the mark scheme
# each loop's carry came from an o21ai_1 placed between its adder and its
# loads, which drove 64 fF in 1.02 ns and missed setup at the overflow flag by
# 0.71 ns. Each new cell of drive 1 or 2 whose output has less than
# strong_slack of setup slack at the slow corner and more than strong_cap of
# estimated wire is moved to the centre of the cells that drive its inputs,
# and gets a buf_8 beside it that drives its loads, as the route repair does
# for weak drivers of long nets.
set strong_slack 0.3
set strong_cap 0.015
# Also any such output whose slew at the slow corner exceeds strong_slew on
# the placement's estimate: on the third layout a nor3_1 that rebuilds
# command_toggle's next state read 0.94 ns here and 2.62 ns once routed, over
# the limit of 2.507 ns.
set strong_slew 0.8

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [net_driver [$iterm getNet]]
        if {$source eq "NULL"} continue
        lassign [pin_center $source] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

estimate_parasitics -placement
set slow_scene [sta::find_scene slow]
set weak_nets {}
foreach inst $new_insts {
    set master [$inst getMaster]
    if {![regexp {_[12]$} [$master getName]] || [is_register [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            error "eco: no pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set slack [get_property $pin slack_max]
        set slew [get_property $pin slew_max]
        set capacitance [expr {[[get_nets -of_objects $pin] wire_capacitance $slow_scene max] * 1e12}]
        if {($slack ne "" && $slack <= $strong_slack && $capacitance > $strong_cap) || ($slew ne "" && $slew > $strong_slew)} {
            set slack [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
            lappend weak_nets [list $inst [$iterm getNet] $slack $capacitance]
        }
    }
}
set strong_count 0
foreach entry $weak_nets {
    lassign $entry inst net slack capacitance
    set centre [input_centre $inst]
    if {[llength $centre]} {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    lassign [$inst getLocation] x y
    incr strong_count
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -location [list [microns $x] [microns $y]] \
        -buffer_name eco_strong_driver$strong_count -net_name eco_strong_net$strong_count
    note [format "strong driver for %s (%s, slack %s ns, %.1f fF of wire)" [$net getName] \
        [[$inst getMaster] getName] $slack [expr {$capacitance * 1000}]]
}
note "$strong_count strong drivers"
detailed_placement

set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -verbose
foreach inst [$block getInsts] {
    if {![info exists is_new($inst)] && ![info exists held_inst($inst)]} {
        set is_new($inst) 1
        lappend new_insts $inst
    }
}
foreach net [$block getNets] {
    if {![info exists repairable($net)] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        set repairable($net) 1
        lappend touched_nets $net
    }
}
note "hold repair added [expr {[llength [$block getInsts]] - $before_repair}] cells, strong drivers $strong_count"
detailed_placement

# base delay cells on new paths
# The base's route repair puts hold delay cells where the base's own paths had
# setup to spare, and some of them lie on the paths that the change lengthens.
# On the layout of the rebuilt tree a dlygate4sd3_1 (0.71 ns at slow) sat at the
# coarse-sum adder's input that its limit mark now follows, and the mark missed
# setup by 0.28 ns at sign-off, while that cell's hold slack at the fast corner
# was 0.24 ns. Each base delay cell whose worst setup path ends at a new flop
# with less than delay_setup_margin of slack at the slow corner is therefore
# swapped for the smallest delay cell of its family that keeps at least
# delay_hold_keep of hold slack through it at the fast corner. The smaller
# cells are narrower and keep the cell's place; the cell counts as resized,
# not as added or moved, and its two nets are routed again.
set delay_setup_margin 0.1
set delay_hold_keep 0.05
set delay_family {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
estimate_parasitics -placement
set new_ends {}
foreach inst $new_registers {
    set slack [get_property [get_pins [$inst getName]/D] slack_max]
    if {$slack ne "" && $slack < $delay_setup_margin} {
        lappend new_ends $slack
    }
}
set resized_count 0
foreach inst [by_name [$block getInsts]] {
    if {[info exists is_new($inst)]} continue
    set master_name [[$inst getMaster] getName]
    set rank [lsearch -exact $delay_family $master_name]
    if {$rank <= 0} continue
    set out [get_pins [$inst getName]/X]
    set slack [get_property $out slack_max]
    if {$slack eq "" || $slack >= $delay_setup_margin} continue
    # the worst path through the cell ends at a new flop's data pin
    set on_new_path 0
    foreach end_slack $new_ends {
        if {abs($end_slack - $slack) < 1e-4} {
            set on_new_path 1
        }
    }
    if {!$on_new_path} continue
    set hold [get_property $out slack_min]
    set chosen $master_name
    foreach smaller [lrange $delay_family 0 [expr {$rank - 1}]] {
        replace_cell [$inst getName] $smaller
        set smaller_hold [get_property $out slack_min]
        if {$smaller_hold ne "" && $smaller_hold >= $delay_hold_keep} {
            set chosen $smaller
            break
        }
    }
    if {$chosen ne [[$inst getMaster] getName]} {
        replace_cell [$inst getName] $chosen
    }
    if {$chosen eq $master_name} {
        note [format "base delay cell %s (%s) kept: setup slack %.3f ns, hold %.3f ns" \
            [$inst getName] $master_name $slack $hold]
        continue
    }
    incr resized_count
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend touched_nets [$iterm getNet]
        }
    }
    note [format "base delay cell %s %s -> %s: setup slack %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
        [$inst getName] $master_name $chosen $slack [get_property $out slack_max] $hold [get_property $out slack_min]]
}
note "$resized_count base delay cells made smaller"
check_placement -verbose
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach inst $new_insts {
    lassign [$inst getLocation] x y
    note [format "new %-40s %-20s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
connect_supplies

# routing
# The touched nets lose their wires and are routed again. Every other wire stays
# as the base has it, though the detailed router may still move some of them.
set rerouted 0
foreach net [by_name [unswept $touched_nets]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
note "$rerouted nets unrouted, [llength [by_name [unswept $touched_nets]]] touched"
global_route -end_incremental

set route_drc $build/reports/eco_route_drc.rpt
set route_iterations 24
detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1

# antennas
# As in the antenna stage: diode rounds until check_antennas is clean, at most
# antenna_rounds.
set diode sg13g2_antennanp
set antenna_rounds 3
set round 0
while {[check_antennas -report_file $build/reports/eco_antenna.rpt] && $round < $antenna_rounds} {
    repair_antennas $diode -ratio_margin 20
    detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
    incr round
}
note "$round antenna repair rounds"

filler_placement $fill_cells
check_placement -verbose
connect_supplies

# hold on the routed layout
# The hold repair above reads the placement's estimate. On the layout of the
# name-ordered tree stage, the new path from first_term to bank 2's A_DIN[24]
# read +0.140 ns of hold at the fast corner there and -0.027 ns once routed and
# extracted (bank 2's clock pin 0.22 ns after the launching flop's, against the
# SRAM's hold time of 0.338 ns at fast), and sign-off failed it. The routed
# layout is therefore extracted, and hold is repaired once more on the extracted
# parasitics with the margin of the base's final repair stage, on the nets that
# the edits touched; every other net is held. Its cells are legalised with all
# other cells locked, and the nets that they touch are routed again. A scratch
# session on that layout inserted one buffer there and read +0.082 ns after it.
set routed_hold_margin 0.05
save_stage eco_routed
set ::env(FCC_EXTRACT_STAGE) eco_routed
exec openroad -no_init -threads $threads -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
remove_fillers
set instances_before [instance_states]
set nets_before [net_states]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![info exists repairable($net)] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
global_route -start_incremental
# The session's estimate is made again before the extracted parasitics replace
# it: the routing and diode rounds since the last estimate left nets that it
# marks invalid, and repair_timing stops on them (EST-0104).
estimate_parasitics -placement
dict for {corner scale} $corner_capacitance {
    read_spef -corner $corner $build/eco_routed_$corner.spef
}
report_corner_timing eco_routed
repair_timing -hold -hold_margin $routed_hold_margin -verbose
set routed_hold_cells {}
foreach inst [by_name [$block getInsts]] {
    if {![dict exists $instances_before [$inst getName]]} {
        set is_new($inst) 1
        lappend new_insts $inst
        lappend routed_hold_cells $inst
    }
}
note "routed hold repair added [llength $routed_hold_cells] cells"
# diodes at the SRAM pins of the ECO's gates and hold cells
set diode_reach 30.0
set macro_diodes [add_macro_diodes eco_macro $diode_reach]
foreach pair $macro_diodes {
    set inst [lindex $pair 0]
    set is_new($inst) 1
    lappend new_insts $inst
}
detailed_placement
check_placement -verbose
note [report_macro_diodes $macro_diodes $build/reports/eco_macro_diodes.rpt]
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $routed_hold_cells {
    lassign [$inst getLocation] x y
    note [format "routed hold cell %-40s %-20s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
set routed_changed_nets 0
dict for {name connections} [net_states] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $connections} {
        incr routed_changed_nets
    }
}
lassign [unroute_touched $instances_before $nets_before] routed_changed_insts routed_unrouted
note "routed hold repair: $routed_changed_insts instances and $routed_changed_nets nets changed, $routed_unrouted wires taken out"
global_route -end_incremental
detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
set round 0
while {[check_antennas -report_file $build/reports/eco_antenna.rpt] && $round < $antenna_rounds} {
    repair_antennas $diode -ratio_margin 20
    detailed_route -output_drc $route_drc -droute_end_iter $route_iterations -verbose 1
    incr round
}
note "$round antenna repair rounds after the routed hold repair"
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# new flops on the final placement: the distance to the buffer that drives their
# leaf and to the flops before and after them in their scan chain
proc scan_predecessor {iterm} {
    while {1} {
        set source [[$iterm getNet] getFirstOutput]
        if {$source eq "NULL"} {
            return NULL
        }
        set inst [$source getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
}
foreach inst $new_registers {
    set leaf_buffer [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set before [scan_predecessor [$inst findITerm SCD]]
    set after [[scan_successor [[$inst findITerm Q] getNet]] getInst]
    note [format "placed %s: leaf buffer %s %.1f um away, chain neighbours %s %.1f um and %s %.1f um away" \
        [$inst getName] [$leaf_buffer getName] [microns [distance $inst $leaf_buffer]] \
        [$before getName] [microns [distance $inst $before]] [$after getName] [microns [distance $inst $after]]]
}

# antenna rounds on the stream
set stream_rounds 3
repair_gds_antennas eco $stream_rounds $fill_cells

save_stage final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
close $change_report

# extraction and timing
set ::env(FCC_EXTRACT_STAGE) final
exec openroad -no_init -threads $threads -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
dict for {corner scale} $corner_capacitance {
    read_spef -corner $corner $build/final_$corner.spef
}
report_corner_timing eco

# paths through the change
set eco_pins {}
foreach key $changed {
    lassign $key owner pin
    if {$owner eq "port:"} {
        lappend eco_pins [get_ports $pin]
    } else {
        lappend eco_pins [get_pins $register_name(b,$owner)/$pin]
    }
}
foreach inst $new_registers {
    lappend eco_pins [get_pins [$inst getName]/D]
}
set report [open $build/reports/eco_paths.rpt w]
close $report
foreach {corner side} {slow max fast min} {
    report_checks -path_delay $side -scenes $corner -to $eco_pins -fields {slew cap fanout} -digits 3 >> $build/reports/eco_paths.rpt
}
foreach inst $new_registers {
    foreach {corner side} {slow max fast min} {
        report_checks -path_delay $side -scenes $corner -from [get_pins [$inst getName]/CLK] -fields {slew cap fanout} -digits 3 >> $build/reports/eco_paths.rpt
    }
}
report_check_types -max_fanout -max_slew -max_capacitance -violators
check_antennas -report_file $build/reports/eco_final_antennas.rpt
report_design_area
report_cells eco
