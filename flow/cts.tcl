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

# The net of the first buffer below the clock gate or the port that a clock
# net hangs from. A gate itself is too weak for more loads: with the far groups
# on its own output, a gate drove 0.19 pF once routed.
proc branch_top {net} {
    while {1} {
        set source [driver $net]
        if {$source eq "NULL"} {
            return $net
        }
        set inst [$source getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            return $net
        }
        set above [input_clock_net $inst]
        set above_source [driver $above]
        if {$above_source eq "NULL" || [string match sg13g2_slgcp* [[[$above_source getInst] getMaster] getName]]} {
            return $net
        }
        set net $above
    }
}

# The input pin of the buffer that drives a pin's net.
proc driver_input {pin} {
    set source [driver [[sta::sta_to_db_pin $pin] getNet]]
    return [get_pins "[[$source getInst] getName]/A"]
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

# clock gates
# Global placement pulls a clock gate towards the logic of its enable, up to
# 350 um from its registers, and the branch behind it is then longer than the
# others. Each gate is moved to the middle of its registers before the tree is
# built.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved_gates
}
detailed_placement
puts "cts: $moved_gates clock gates moved to their registers"
estimate_parasitics -placement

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
    -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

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
set repeater_count 0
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
        set top [branch_top [[sta::sta_to_db_pin $first] getNet]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $first] \
            -load_pins [lmap register $group {lindex $register 0}] -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_branch_leaf$leaf_count -net_name clknet_branch_leaf$leaf_count

        # The leaf buffer is fed from the top of its branch, below the clock gate
        # or the root, through repeaters every buffer distance. Hung on the branch
        # where the builder left its registers, a group 500 um away arrived 0.7 ns
        # after the rest, with an input slew of about 1 ns at its leaf buffer.
        set leaf_input [[[driver [[sta::sta_to_db_pin $first] getNet]] getInst] findITerm A]
        $leaf_input disconnect
        $leaf_input connect $top
        set source [driver $top]
        lassign [centre $source] driver_x driver_y
        set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set repeaters [expr {int($span / [dbu $cts_buffer_distance])}]
        set load [driver_input $first]
        for {set k $repeaters} {$k >= 1} {incr k -1} {
            set fraction [expr {double($k) / ($repeaters + 1)}]
            set repeater_x [expr {round($driver_x + ($x - $driver_x) * $fraction)}]
            set repeater_y [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
            incr repeater_count
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $load] -load_pins $load \
                -location [list [microns $repeater_x] [microns $repeater_y]] \
                -buffer_name clkbuf_branch_repeater$repeater_count -net_name clknet_branch_repeater$repeater_count
            set load [driver_input $load]
        }
    }
}
puts "cts: registers on [dict size $far_registers] nets, $leaf_count leaf buffers and $repeater_count repeaters added"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock fanout
# The builder's root over a dense gated group (the deflection stages) drives up
# to 32 buffers, and the SRAM chains add loads to branch nets. Such loads are
# split along the longer side of the net into groups of at most eight, each
# behind a buffer.
set split_count 0
proc split_clock_fanout {} {
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [driver $net] eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set count [llength $loads]
        if {$count <= $::cts_cluster_size} continue
        set sta_pins [dict create]
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            dict set sta_pins [sta::sta_to_db_pin $pin] $pin
        }
        set points [lmap iterm $loads {concat $iterm [centre $iterm]}]
        set xs [lsort -integer [lmap point $points {lindex $point 1}]]
        set ys [lsort -integer [lmap point $points {lindex $point 2}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set size [expr {int(ceil($count / ceil($count / double($::cts_cluster_size))))}]
        for {set first 0} {$first < $count} {incr first $size} {
            set group [lrange $points $first [expr {$first + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
            incr ::split_count
            insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
                -load_pins [lmap point $group {dict get $sta_pins [lindex $point 0]}] -location [list [microns $x] [microns $y]] \
                -buffer_name clkbuf_fanout$::split_count -net_name clknet_fanout$::split_count
        }
        puts "cts: [$net getName] with $count loads split"
    }
    estimate_parasitics -placement
}

split_clock_fanout

# branch balance
# The builder balances the branches behind clock gates against the ungated ones
# only coarsely, and the registers of both clocks must arrive together. Every
# branch that is early against the common target gets a chain of small buffers
# at its head: first at the clock pin of each gate, for its whole branch, then
# in front of each leaf net's registers. A chain is sized from the delay of its
# second buffer, and the leaves get a second pass for what the first left. The
# buffers are legalised before each measurement, since legalisation alone moved
# the spread from 0.24 to 0.32 ns. The last buffer of a leaf chain drives the
# registers, so leaf chains use a larger cell than gate chains.
set gate_balance_buffer sg13g2_buf_1
set leaf_balance_buffer sg13g2_buf_4
set balance_tolerance 0.03
set leaf_tolerance 0.06
set balance_count 0

proc register_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        dict set arrivals [get_full_name $pin] [clock_arrival [get_full_name $pin] slow]
    }
    return $arrivals
}

# The gate or leaf net that heads each register's branch.
proc branch_heads {} {
    set gates [dict create]
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        dict lappend leaves [$net getName] [get_full_name $pin]
        while {$net ne "NULL" && [driver $net] ne "NULL"} {
            set source [[driver $net] getInst]
            if {[string match sg13g2_slgcp* [[$source getMaster] getName]]} {
                dict lappend gates [$source getName] [get_full_name $pin]
                break
            }
            set net [input_clock_net $source]
        }
    }
    return [list $gates $leaves]
}

proc branch_mean {arrivals pins} {
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrivals $pin}]] / [llength $pins]}]
}

# One more buffer at the head of a branch: in front of a gate's clock pin, or
# between a leaf net and its registers.
proc delay_branch {kind name {pins {}}} {
    incr ::balance_count
    if {$kind eq "gate"} {
        set inst [$::block findInst $name]
        set pin [get_pins $name/CLK]
        set net [get_nets -of_objects $pin]
        lassign [centre [$inst findITerm CLK]] x y
        insert_buffer -buffer_cell $::gate_balance_buffer -net $net -load_pins $pin -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_balance$::balance_count -net_name clknet_balance$::balance_count
    } else {
        set net [$::block findNet $name]
        set loads {}
        set xs {}
        set ys {}
        set sta_pins [dict create]
        foreach pin [get_pins -of_objects [get_nets $name]] {
            dict set sta_pins [sta::sta_to_db_pin $pin] $pin
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [dict get $sta_pins $iterm]
            if {[llength $pins] && [lsearch -exact $pins [get_full_name $pin]] < 0} continue
            lappend loads $pin
            lassign [centre $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set first [sta::sta_to_db_pin [lindex $loads 0]]
        insert_buffer -buffer_cell $::leaf_balance_buffer -net [get_nets $name] -load_pins $loads \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_balance$::balance_count -net_name clknet_balance$::balance_count
        # With a single load the net name given is not used.
        return [[$first getNet] getName]
    }
    return $name
}

# The target is the latest gate branch's mean, leaving out the latest 2%,
# whose registers are far from their leaf and are not worth the delay of all
# others. Leaves are then brought to it only where they stay early by more than
# their own tolerance.
proc balance_target {} {
    lassign [branch_heads] gates leaves
    set arrivals [register_arrivals]
    set means [lsort -real [lmap {name pins} $gates {branch_mean $arrivals $pins}]]
    return [lindex $means [expr {int(floor(0.98 * ([llength $means] - 1)))}]]
}

proc balance_branches {kind target tolerance} {
    lassign [branch_heads] gates leaves
    set branches [expr {$kind eq "gate" ? $gates : $leaves}]
    set arrivals [register_arrivals]
    set early [dict create]
    dict for {name pins} $branches {
        set mean [branch_mean $arrivals $pins]
        if {$mean < $target - $tolerance} {
            dict set early $name [list $mean $pins]
        }
    }
    puts [format "cts: %d %s branches, target %.3f ns, %d early" [dict size $branches] $kind $target [dict size $early]]
    if {![dict size $early]} {
        return
    }
    # The first buffer also takes load off the driver above it, so the step is
    # measured on the second.
    set heads [dict create]
    dict for {name entry} $early {
        dict set heads $name [delay_branch $kind $name [lindex $entry 1]]
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set first [dict create]
    dict for {name entry} $early {
        set pins [lindex $entry 1]
        set mean [branch_mean $arrivals $pins]
        if {$mean < $target - $tolerance} {
            dict set first $name $mean
            dict set heads $name [delay_branch $kind [dict get $heads $name]]
        }
    }
    if {![dict size $first]} {
        return
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    dict for {name before} $first {
        set after [branch_mean $arrivals [lindex [dict get $early $name] 1]]
        set step [expr {max(0.02, $after - $before)}]
        set more [expr {round(($target - $after) / $step)}]
        set head [dict get $heads $name]
        for {set i 0} {$i < $more} {incr i} {
            set head [delay_branch $kind $head]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

set balance_target [balance_target]
balance_branches gate $balance_target $balance_tolerance
balance_branches leaf $balance_target $leaf_tolerance
balance_branches leaf $balance_target $leaf_tolerance
set arrivals [register_arrivals]
set times [dict values $arrivals]
puts [format "cts: %d balance buffers, register arrivals at slow %.3f to %.3f ns" $balance_count \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# The tap of an SRAM's clock is the ungated net nearest above its capture
# registers: the clock input of their clock gate, or the net above their leaf
# buffer. A chain of clock buffers from the tap then brings the SRAM pin to the
# registers' mean arrival at the slow corner. The chain is sized from the delay
# of its first two buffers, because each parasitic estimate takes seconds.
set sram_buffer sg13g2_buf_4
set sram_tolerance 0.05

proc is_balance {inst} {
    return [string match *clkbuf_balance* [$inst getName]]
}

# A tap above a clock gate is taken ahead of the gate's balance chain, whose
# small buffers are sized for the gate alone.
proc above_balance {net} {
    while {[driver $net] ne "NULL" && [is_balance [[driver $net] getInst]]} {
        set net [input_clock_net [[driver $net] getInst]]
    }
    return $net
}

proc tap_net {captures} {
    set net [[[lindex $captures 0] findITerm CLK] getNet]
    set leaf_parent ""
    while {1} {
        set source [driver $net]
        if {$source eq "NULL"} {
            return [expr {$leaf_parent ne "" ? $leaf_parent : $net}]
        }
        set inst [$source getInst]
        set above [input_clock_net $inst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            return [above_balance $above]
        }
        if {$leaf_parent eq "" && ![is_balance $inst]} {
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

# The SRAM chains add loads to the nets they tap.
split_clock_fanout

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
