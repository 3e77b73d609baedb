source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage place
set block [ord::get_db_block]
read_corner_setup 0
estimate_parasitics -placement

proc clock_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set paths [$vertex path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} {
            set arrival [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "cts: no clock arrives at $pin_name"
    }
    return $arrival
}

proc mean_arrival {pin_names corner} {
    set sum 0.0
    foreach pin_name $pin_names {
        set sum [expr {$sum + [clock_arrival $pin_name $corner]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_clock_net {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "cts: [$inst getName] has no clock input"
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins
# The tree builder gives macro clock pins a tree of their own, whose arrival need
# not match the registers beside them. The pins are taken off the clock net here
# and joined to the tree of their capture registers afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                lappend captures [$load getInst]
            }
        }
    }
    if {![llength $captures]} {
        error "cts: [$inst getName] has no capture register on its read data"
    }
    lappend sram_clocks [list $inst [$pin getNet] $captures]
    $pin disconnect
}

# tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take at most 8
# sinks. The non-default rule is left off because repair after the tree stops on
# it (ODB-0445).
set cts_cluster_size 8
set cts_cluster_diameter 60
# Repeaters every 200 um rather than 100 take three or four of the 11 to 19
# buffer stages out of a register's clock path.
set cts_buffer_distance 200
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# registers far from their driver
# The builder hangs a register that joins no cluster on the branch net above the
# leaf buffers, and leaves some leaf registers 300 to 700 um from their buffer.
# Their clock slew reached 0.5 ns at the typical corner. Each group of such
# registers within one cluster diameter gets a leaf buffer beside it.
set far_distance [expr {5 * $cts_cluster_diameter}]
set far_registers [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [driver $net] eq "NULL"} continue
    set branch 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
            set branch 1
            break
        }
    }
    lassign [centre $iterm] x y
    lassign [centre [driver $net]] driver_x driver_y
    if {$branch || abs($x - $driver_x) + abs($y - $driver_y) > [dbu $far_distance]} {
        dict lappend far_registers [$net getName] [list $pin $x $y]
    }
}
set leaf_count 0
dict for {net_name registers} $far_registers {
    while {[llength $registers]} {
        lassign [lindex $registers 0] first x0 y0
        set group {}
        set rest {}
        foreach register $registers {
            lassign $register pin x y
            if {[llength $group] < $cts_cluster_size && abs($x - $x0) + abs($y - $y0) <= [dbu $cts_cluster_diameter]} {
                lappend group $register
            } else {
                lappend rest $register
            }
        }
        set registers $rest
        set x [expr {[tcl::mathop::+ {*}[lmap register $group {lindex $register 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap register $group {lindex $register 2}]] / [llength $group]}]
        incr leaf_count
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $first] \
            -load_pins [lmap register $group {lindex $register 0}] -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_branch_leaf$leaf_count -net_name clknet_branch_leaf$leaf_count
    }
}
puts "cts: registers on [dict size $far_registers] nets, $leaf_count leaf buffers added"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tap of an SRAM's clock is the ungated net nearest above its capture
# registers: the clock input of their clock gate, or the net above their leaf
# buffer. A chain of clock buffers from the tap then brings the SRAM pin to the
# registers' mean arrival at the slow corner. The chain is sized from the delay
# of its first two buffers, because each parasitic estimate takes seconds.
set sram_buffer sg13g2_buf_4
set sram_tolerance 0.05

proc tap_net {captures} {
    set net [[[lindex $captures 0] findITerm CLK] getNet]
    set leaf_parent ""
    while {1} {
        set source [driver $net]
        if {$source eq "NULL"} {
            return [expr {$leaf_parent ne "" ? $leaf_parent : $net}]
        }
        set above [input_clock_net [$source getInst]]
        if {[string match sg13g2_slgcp* [[[$source getInst] getMaster] getName]]} {
            return $above
        }
        if {$leaf_parent eq ""} {
            set leaf_parent $above
        }
        set net $above
    }
}

# One more buffer between the chain's last net and the SRAM pin.
proc extend_chain {inst} {
    set pin [$inst findITerm A_CLK]
    set stage [dict get $::chain_length $inst]
    set name "[$inst getName]_clock"
    lassign [centre $pin] x y
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::sram_buffer] ${name}_buffer$stage]
    set net [odb::dbNet_create $::block ${name}$stage]
    $net setSigType CLOCK
    set previous [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict incr ::chain_length $inst
}

# The last buffer of the chain taken out again.
proc shorten_chain {inst} {
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    set buffer [[driver $net] getInst]
    set previous [[$buffer findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $previous
    dict incr ::chain_length $inst -1
}

set chain_length [dict create]
set targets [dict create]
foreach entry $sram_clocks {
    lassign $entry inst clock_net captures
    set tap [tap_net $captures]
    dict set targets $inst [mean_arrival [lmap capture $captures {string cat [$capture getName] /CLK}] slow]
    dict set chain_length $inst 0
    [$inst findITerm A_CLK] connect $tap
    extend_chain $inst
    puts "cts: [$inst getName] taps [$tap getName]"
}
estimate_parasitics -placement
set first [dict create]
foreach inst [dict keys $targets] {
    dict set first $inst [clock_arrival [$inst getName]/A_CLK slow]
    extend_chain $inst
}
estimate_parasitics -placement
foreach inst [dict keys $targets] {
    set target [dict get $targets $inst]
    set second [clock_arrival [$inst getName]/A_CLK slow]
    if {abs($second - $target) > abs([dict get $first $inst] - $target)} {
        shorten_chain $inst
        continue
    }
    set step [expr {max(0.03, $second - [dict get $first $inst])}]
    set more [expr {round(($target - $second) / $step)}]
    for {set i 0} {$i < $more} {incr i} {
        extend_chain $inst
    }
}
estimate_parasitics -placement
foreach inst [dict keys $targets] {
    puts [format "cts: %-52s %2d buffers, pin %.3f ns, capture registers %.3f ns" [$inst getName] \
        [dict get $chain_length $inst] [clock_arrival [$inst getName]/A_CLK slow] [dict get $targets $inst]]
}

# clock fanout
# The builder's root over a dense gated group (the deflection stages) drives up
# to 32 buffers, and the SRAM chains add loads to branch nets. Such loads are
# split along the longer side of the net into groups of at most eight, each
# behind a buffer.
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver $net] eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set count [llength $loads]
    if {$count <= $cts_cluster_size} continue
    set sta_pins [dict create]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set points [lmap iterm $loads {concat $iterm [centre $iterm]}]
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set size [expr {int(ceil($count / ceil($count / double($cts_cluster_size))))}]
    for {set first 0} {$first < $count} {incr first $size} {
        set group [lrange $points $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
        incr split_count
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
            -load_pins [lmap point $group {dict get $sta_pins [lindex $point 0]}] -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_fanout$split_count -net_name clknet_fanout$split_count
    }
    puts "cts: [$net getName] with $count loads split"
}
estimate_parasitics -placement

# insertion delay
# Both trees end at one mean insertion delay, so that aligned clock pins give
# aligned registers. The earlier tree gets a chain of clock buffers at its root,
# sized like the SRAM chains.
proc clock_sinks {clock} {
    return [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]
}

set root_buffer sg13g2_buf_8
set root_tolerance 0.05
set root_count 0

proc extend_root {clock} {
    set port [$::block findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + [dbu 8.0]}]
    incr ::root_count
    insert_buffer -buffer_cell $::root_buffer -net [get_nets [[$port getNet] getName]] \
        -buffer_name ${clock}_root_buffer$::root_count -net_name ${clock}_root$::root_count \
        -location [list [microns $x] [microns $y]]
}

proc tree_means {} {
    set core_mean [mean_arrival [clock_sinks core_clk] slow]
    set ctrl_mean [mean_arrival [clock_sinks ctrl_clk] slow]
    puts [format "cts: mean insertion delay at slow, core_clk %.3f ns, ctrl_clk %.3f ns" $core_mean $ctrl_mean]
    return [list $core_mean $ctrl_mean]
}

# The first root buffer only takes over the load of the port's driver, so the
# step is measured on the second.
lassign [tree_means] core_mean ctrl_mean
set early [expr {$core_mean < $ctrl_mean ? "core_clk" : "ctrl_clk"}]
set gap [expr {abs($core_mean - $ctrl_mean)}]
if {$gap > $root_tolerance} {
    extend_root $early
    estimate_parasitics -placement
    set gap [expr {abs([tcl::mathop::- {*}[tree_means]])}]
}
if {$gap > $root_tolerance} {
    extend_root $early
    estimate_parasitics -placement
    set next_gap [expr {abs([tcl::mathop::- {*}[tree_means]])}]
    set step [expr {max(0.03, $gap - $next_gap)}]
    set more [expr {round($next_gap / $step)}]
    for {set i 0} {$i < $more} {incr i} {
        extend_root $early
    }
    estimate_parasitics -placement
    tree_means
}

# timing repair
# The port budgets count from the registers' mean arrival, so the SDC is read
# again now that the tree is built.
read_flow_sdc 1
estimate_parasitics -placement
report_corner_timing cts_tree

set setup_margin 0.10
set hold_margin 0.05
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Setup repair can string dozens of rebuffer cells along one path and then fail
# on it. Those chains are taken out and the path repaired again without new
# buffers.
proc rebuffer_chains {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {![regexp {(^|/)rebuffer\d+$} [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set source [driver $input]
        if {$source ne "NULL" && [regexp {(^|/)rebuffer\d+$} [[$source getInst] getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set chained [rebuffer_chains]
puts "cts: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
report_corner_timing cts_repaired

# Legalising the repaired cells cost 3.2 ns of setup on the combiner's adder
# once (from +0.10 to -3.15 ns at slow), so timing is repaired again on the
# legal placement and the few new cells legalised.
detailed_placement
estimate_parasitics -placement
report_corner_timing cts_legal
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement

save_stage cts

report_corner_timing cts
foreach clock {core_clk ctrl_clk} {
    foreach corner {slow fast} {
        set mean [mean_arrival [clock_sinks $clock] $corner]
        puts [format "cts: %s at %s, mean insertion delay %.3f ns over %d sinks" $clock $corner $mean [llength [clock_sinks $clock]]]
    }
}
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_cells cts
