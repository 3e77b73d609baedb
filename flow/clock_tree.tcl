# clock tree builder
# Every register of both clocks sits at the same depth below its clock port:
#
#   port - trunk repeaters - root - branch repeaters - top buffer
#        - clock gate (or a head buffer for ungated registers) - gate driver
#        - middle buffer - leaf buffer - register
#
# so that each path has the same cells in the same order, and the two clocks
# track each other across corners. Leaves take at most seven sinks, so that each
# leaf keeps one place under the kit's fanout limit of eight for a register that
# a later change adds. A middle buffer drives at most eight leaves of one gated
# clock, and a gate driver beside each gate drives that gate's middle buffers,
# so that the size-1 gate drives one short net. Sinks are grouped by recursive
# bisection along the longer side of their box, into groups of equal count.
# Ungated registers and the SRAM clock pins are split into groups of at most
# 56 sinks, each behind a head buffer that stands where a gate would.
#
# The procedures here build the tree on the placed database; flow/cts.tcl calls
# them and balances the result.

set tree_leaf_size 7
# A leaf's sinks lie within this width plus height. Leaves that the count alone
# would make wider, with a far sink at a group's edge, were up to 0.08 ns later
# than the rest at their largest size. A span of 60 um gave 2,153 leaves, 120
# um 1,344, 250 um 912 and none 814.
set tree_leaf_span 250.0
set tree_fanout 8
set tree_group_size [expr {$tree_leaf_size * $tree_fanout}]
# Both clocks get the same count of repeaters on each branch from the root to
# the top buffers, and on the trunk from the port to the root, so that their
# paths have the same cells.
set tree_branch_repeaters 1
set tree_trunk_repeaters 1
set tree_cells [dict create leaf sg13g2_buf_4 middle sg13g2_buf_8 drive sg13g2_buf_16 head sg13g2_buf_2 \
    top sg13g2_buf_16 branch sg13g2_buf_16 root sg13g2_buf_16 trunk sg13g2_buf_16]
set tree_count 0

proc tree_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tree cell of one kind, centred at x y (dbu) inside the core, with its
# output net.
proc tree_cell {kind x y {clock ""}} {
    incr ::tree_count
    set master [[ord::get_db] findMaster [dict get $::tree_cells $kind]]
    set name [expr {$clock eq "" ? "clkbuf_tree_${kind}_$::tree_count" : "clkbuf_tree_${clock}_${kind}_$::tree_count"}]
    set inst [odb::dbInst_create $::block $master $name]
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block [string map {clkbuf_ clknet_} $name]]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc tree_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "clock tree: [$inst getName] has no clock input"
}

proc tree_attach {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# points: {handle x y}; k groups of equal count, each split along the longer
# side of the box. The first part takes ceil(n k1 / k) points, which keeps every
# group within ceil(n / k).
proc tree_bisect {points k} {
    if {$k <= 1} {
        return [list $points]
    }
    set n [llength $points]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr {3 - $axis}] $points]]
    set k1 [expr {$k / 2}]
    set n1 [expr {int(ceil($n * $k1 / double($k)))}]
    return [concat [tree_bisect [lrange $sorted 0 [expr {$n1 - 1}]] $k1] \
        [tree_bisect [lrange $sorted $n1 end] [expr {$k - $k1}]]]
}

proc tree_centroid {points} {
    set n [llength $points]
    return [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($n))}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($n))}]]
}

# One level: the points are grouped by size, and each group gets a cell of
# the kind at its centroid, which then drives the group's handles (iterms, or
# cells whose input is taken). Returns the new cells as points.
proc tree_span {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups wider than a span (width plus height) are halved until they fit.
proc tree_narrow {groups span} {
    set narrow {}
    while {[llength $groups]} {
        set group [lindex $groups 0]
        set groups [lrange $groups 1 end]
        if {[llength $group] > 1 && [tree_span $group] > $span} {
            set groups [concat [tree_bisect $group 2] $groups]
        } else {
            lappend narrow $group
        }
    }
    return $narrow
}

proc tree_level {points size kind clock {span 0}} {
    set groups [tree_bisect $points [expr {int(ceil([llength $points] / double($size)))}]]
    if {$span > 0} {
        set groups [tree_narrow $groups $span]
    }
    set level {}
    foreach group $groups {
        lassign [tree_centroid $group] x y
        set cell [tree_cell $kind $x $y $clock]
        foreach point $group {
            set handle [lindex $point 0]
            if {[string match *dbITerm* $handle]} {
                tree_attach $handle [tree_output $cell]
            } else {
                tree_attach [tree_input $handle] [tree_output $cell]
            }
        }
        lappend level [list $cell $x $y]
    }
    return $level
}

# A group below its head (a clock gate or a head buffer): leaves, one level of
# middle buffers, and the gate driver beside the head.
proc tree_group {head sinks clock} {
    # A group whose narrow leaves would need more than one level of middle
    # buffers takes a wider span.
    set span [dbu $::tree_leaf_span]
    set most [expr {$::tree_fanout * $::tree_fanout}]
    while {[llength [tree_narrow [tree_bisect $sinks [expr {int(ceil([llength $sinks] / double($::tree_leaf_size)))}]] $span]] > $most} {
        set span [expr {$span * 5 / 4}]
    }
    set leaves [tree_level $sinks $::tree_leaf_size leaf $clock $span]
    set middles [tree_level $leaves $::tree_fanout middle $clock]
    if {[llength $middles] > $::tree_fanout} {
        error "clock tree: [$head getName] has [llength $middles] middle buffers, more than $::tree_fanout"
    }
    lassign [tree_centre [tree_input $head]] x y
    set drive [tree_cell drive $x $y $clock]
    foreach point $middles {
        tree_attach [tree_input [lindex $point 0]] [tree_output $drive]
    }
    tree_attach [tree_input $drive] [tree_output $head]
    return [list [llength $leaves] [llength $middles]]
}

# A chain of repeaters on the straight line from a driver at x0 y0 to a load,
# spaced evenly.
proc tree_chain {net_driver_xy load count kind clock} {
    lassign $net_driver_xy source_net x0 y0
    lassign [tree_centre [tree_input $load]] x1 y1
    set net $source_net
    for {set i 1} {$i <= $count} {incr i} {
        set fraction [expr {double($i) / ($count + 1)}]
        set cell [tree_cell $kind [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $clock]
        tree_attach [tree_input $cell] $net
        set net [tree_output $cell]
    }
    tree_attach [tree_input $load] $net
}

proc tree_distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# The whole tree of one clock port. SRAM clock pins on the port's net join the
# ungated registers. Returns a summary line.
proc build_clock_tree {clock} {
    set port_net [[$::block findBTerm $clock] getNet]
    set ungated {}
    set heads {}
    set gates 0
    set leaves 0
    set middles 0
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [tree_centre $iterm] x y
        if {[string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
            incr gates
            set sinks {}
            foreach load [[tree_output $inst] getITerms] {
                if {[$load isInputSignal]} {
                    lappend sinks [concat $load [tree_centre $load]]
                }
            }
            lassign [tree_group $inst $sinks $clock] leaf_count middle_count
            incr leaves $leaf_count
            incr middles $middle_count
            lappend heads [list $inst $x $y]
        } else {
            lappend ungated [list $iterm $x $y]
        }
    }
    set head_count 0
    if {[llength $ungated]} {
        foreach group [tree_bisect $ungated [expr {int(ceil([llength $ungated] / double($::tree_group_size)))}]] {
            lassign [tree_centroid $group] x y
            set head [tree_cell head $x $y $clock]
            lassign [tree_group $head $group $clock] leaf_count middle_count
            incr leaves $leaf_count
            incr middles $middle_count
            incr head_count
            lappend heads [list $head $x $y]
        }
    }

    # top buffers over the heads, and the root at their centroid
    set tops [tree_level $heads $::tree_fanout top $clock]
    if {[llength $tops] > $::tree_fanout} {
        error "clock tree: $clock has [llength $tops] top buffers, more than $::tree_fanout"
    }
    lassign [tree_centroid $tops] root_x root_y
    set root [tree_cell root $root_x $root_y $clock]
    set branch_repeaters $::tree_branch_repeaters
    set longest 0
    foreach point $tops {
        set longest [expr {max($longest, [tree_distance $root_x $root_y {*}[lrange $point 1 2]])}]
    }
    foreach point $tops {
        tree_chain [list [tree_output $root] $root_x $root_y] [lindex $point 0] $branch_repeaters branch $clock
    }

    # trunk from the port to the root
    set port_box [[lindex [[$::block findBTerm $clock] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set trunk $::tree_trunk_repeaters
    set trunk_length [tree_distance $port_x $port_y $root_x $root_y]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    tree_chain [list $port_net $port_x $port_y] $root $trunk trunk $clock
    return [format "%s: %d gates, %d head buffers, %d gate drivers, %d middle buffers, %d leaves, %d top buffers, %d branch repeaters each (longest branch %.0f um), %d trunk repeaters (trunk %.0f um)" \
        $clock $gates $head_count [llength $heads] $middles $leaves [llength $tops] $branch_repeaters \
        [microns $longest] $trunk [microns $trunk_length]]
}

# balance
# The tree is built to one latency from the leaves up, by the choice of cell
# alone. On each level, each cell in turn is read with each cell of its level's
# list (its two nets estimated again, the timing updated), for its latency from
# its input to the mean arrival of its registers. The level's target is then
# the latest of the cells' fastest latencies (for leaves, the 98th percentile),
# so that each cell can reach it, and each cell in turn takes the cell whose
# latency is nearest the target, read again with its neighbours as they now
# stand. A cell's choice changes the load of the level above, which is chosen
# next. Gate drivers are chosen on the latency from the clock pin of their
# gate, or from the input of their head buffer, so that every gate is a sink of
# one latency to the level above. The size-1 gate was faster with a smaller
# driver, so latency is not monotonic in size, and drivers of small groups also
# have the kit's delay cells to choose from. The trunk level brings the two
# clocks to one mean. Last, the middle buffers and then the leaves take the
# cell that brings the mean arrival of their registers nearest the mean of all
# registers of both clocks.
set tree_levels {leaf middle drive top branch root trunk}
set tree_choices [dict create \
    leaf {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    middle {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    drive {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16} \
    top {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    branch {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    root {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    trunk {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set tree_quantile [dict create leaf 0.98 middle 1.0 drive 1.0 top 1.0 branch 1.0 root 1.0 trunk 1.0]
set tree_trim {drive middle leaf}

proc tree_kind {inst} {
    if {[regexp {^clkbuf_tree_(?:core_clk|ctrl_clk)_([a-z]+)_\d+$} [$inst getName] -> kind]} {
        return $kind
    }
    return ""
}

proc tree_pin_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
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
        error "clock tree: no clock arrives at [get_full_name $pin]"
    }
    return $arrival
}

# The tree cells above each register clock pin: a dict from tree cell to the
# register pins below it.
proc tree_subtrees {} {
    set below [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set source NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source [$iterm getInst]
                }
            }
            if {$source eq "NULL"} break
            if {[tree_kind $source] ne ""} {
                dict lappend below $source $pin
            }
            set net [[tree_input $source] getNet]
        }
    }
    return $below
}

proc tree_estimate {} {
    estimate_parasitics -$::tree_parasitics
    sta::worst_slack_cmd max
}

proc tree_arrivals {corner} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set arrivals $pin [tree_pin_arrival $pin $corner]
    }
    return $arrivals
}

# The pin that a cell's latency counts from.
proc tree_reference {inst} {
    if {[tree_kind $inst] eq "drive"} {
        set net [[tree_input $inst] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set head [$iterm getInst]
                return [get_pins [$head getName]/[[[tree_input $head] getMTerm] getName]]
            }
        }
    }
    return [get_pins [$inst getName]/A]
}

# A cell swapped for another, with the parasitics of its two nets estimated
# again from the current source.
proc tree_swap {inst master} {
    if {[[$inst getMaster] getName] eq $master} {
        return
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach pin {A X} {
        est::estimate_parasitic_net [get_nets -of_objects [get_pins [$inst getName]/$pin]]
    }
}

# A cell's mean register arrival, less its reference arrival when relative.
# Offsets per register pin, added to its arrival: the difference between its
# global-route and placement arrival (see tree_route_offsets).
set tree_offsets [dict create]

proc tree_offset_arrival {pin corner} {
    set arrival [tree_pin_arrival $pin $corner]
    if {[dict exists $::tree_offsets $pin]} {
        set arrival [expr {$arrival + [dict get $::tree_offsets $pin]}]
    }
    return $arrival
}

proc tree_reading {inst pins corner relative} {
    sta::worst_slack_cmd max
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {tree_offset_arrival $pin $corner}]] / [llength $pins]}]
    if {$relative} {
        set mean [expr {$mean - [tree_pin_arrival [tree_reference $inst] $corner]}]
    }
    return $mean
}

# Each cell takes the choice nearest the target, read with its neighbours as
# they stand. Returns the readings of the chosen cells.
proc tree_choose {below cells corner relative target} {
    set readings [dict create]
    foreach inst $cells {
        set pins [dict get $below $inst]
        set best ""
        foreach master [tree_masters $inst] {
            tree_swap $inst $master
            set reading [tree_reading $inst $pins $corner $relative]
            if {$best eq "" || abs($reading - $target) < abs($best_reading - $target)} {
                set best $master
                set best_reading $reading
            }
        }
        tree_swap $inst $best
        dict set readings $inst $best_reading
    }
    return $readings
}

# The choices of a cell whose output slew at the slow corner stays within
# tree_slew_limit, or the one of least slew if none does. The cell is left
# as it was. In the first clean rebuild of release 1.1 a gate driver chosen as
# buf_2 drove two middle buffers 400 um apart; routed, its net took 290 fF,
# its slew at slow was 0.92 ns, and its registers came 0.57 ns after the
# mean, over the port budget. A cell this weak for its net also moves most
# between estimate and route.
set tree_slew_limit 0.25

proc tree_masters {inst} {
    set start [[$inst getMaster] getName]
    set output [get_pins [$inst getName]/X]
    set allowed {}
    set least ""
    foreach master [dict get $::tree_choices [tree_kind $inst]] {
        tree_swap $inst $master
        sta::worst_slack_cmd max
        set slew [get_property $output slew_max]
        if {$slew eq ""} {
            error "clock tree: no slew at [$inst getName]/X"
        }
        if {$slew <= $::tree_slew_limit} {
            lappend allowed $master
        }
        if {$least eq "" || $slew < $least_slew} {
            set least $master
            set least_slew $slew
        }
    }
    tree_swap $inst $start
    if {[llength $allowed] == 0} {
        return [list $least]
    }
    return $allowed
}

# Cells in the order of their names. The order of database handles follows
# memory addresses, which differ from run to run, and each choice changes the
# readings of the cells after it: in that order the tree stage did not repeat
# its own layout.
proc tree_by_name {insts} {
    return [lmap entry [lsort -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $entry 1}]
}

proc tree_summary {label kind target readings} {
    set values [lsort -real [dict values $readings]]
    set off [llength [lmap value $values {expr {abs($value - $target) > 0.02 ? 1 : [continue]}}]]
    set chosen [dict create]
    foreach inst [dict keys $readings] {
        dict incr chosen [string map {sg13g2_ {}} [[$inst getMaster] getName]]
    }
    puts [format "clock tree: %s %-6s %4d cells, target %.3f ns, %.3f to %.3f ns, %d off by more than 0.02 ns; %s" \
        $label $kind [dict size $readings] $target [lindex $values 0] [lindex $values end] $off \
        [join [lmap {master count} $chosen {string cat $master " " $count}] ", "]]
}

# While the tree is balanced, the registers' own timing arcs are disabled, so
# that a change in the tree updates the clock network alone: a reading then
# takes about 10 ms rather than over 100.
proc tree_registers {} {
    return [get_cells [lmap cell [all_registers -cells] {
        expr {[string match sg13g2_*gcp* [get_property $cell ref_name]] ? [continue] : $cell}
    }]]
}

proc tree_balance {corner} {
    set below [tree_subtrees]
    set registers [tree_registers]
    set_disable_timing $registers
    foreach kind $::tree_levels {
        set cells [tree_by_name [lmap inst [dict keys $below] {expr {[tree_kind $inst] eq $kind ? $inst : [continue]}}]]
        set fastest {}
        foreach inst $cells {
            set start [[$inst getMaster] getName]
            set pins [dict get $below $inst]
            set readings {}
            foreach master [tree_masters $inst] {
                tree_swap $inst $master
                lappend readings [tree_reading $inst $pins $corner 1]
            }
            tree_swap $inst $start
            lappend fastest [tcl::mathfunc::min {*}$readings]
        }
        set fastest [lsort -real $fastest]
        set target [lindex $fastest [expr {int(ceil([dict get $::tree_quantile $kind] * [llength $fastest])) - 1}]]
        tree_summary latency $kind $target [tree_choose $below $cells $corner 1 $target]
    }
    unset_disable_timing $registers
    tree_trim $corner
}

# The trim levels take the cell that brings the mean arrival of their
# registers, with offsets, nearest the mean of all registers of both clocks.
proc tree_trim {corner} {
    set below [tree_subtrees]
    set registers [tree_registers]
    set_disable_timing $registers
    sta::worst_slack_cmd max
    set all [lmap pin [all_registers -clock_pins] {tree_offset_arrival $pin $corner}]
    set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach kind $::tree_trim {
        set cells [tree_by_name [lmap inst [dict keys $below] {expr {[tree_kind $inst] eq $kind ? $inst : [continue]}}]]
        tree_summary arrival $kind $target [tree_choose $below $cells $corner 0 $target]
    }
    unset_disable_timing $registers
    detailed_placement
    tree_estimate
}

# Each register's global-route arrival less its placement arrival, less the
# mean of that difference, as its offset for the trim on placement parasitics.
# The difference comes from the routes of the tree's nets, which a change of
# cell leaves as they are. Needs a global route.
proc tree_route_offsets {corner} {
    set ::tree_offsets [dict create]
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    set routed [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set routed $pin [tree_pin_arrival $pin $corner]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set differences [dict create]
    dict for {pin arrival} $routed {
        dict set differences $pin [expr {$arrival - [tree_pin_arrival $pin $corner]}]
    }
    set values [lsort -real [dict values $differences]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {pin difference} $differences {
        dict set ::tree_offsets $pin [expr {$difference - $mean}]
    }
    set deviation [expr {sqrt([tcl::mathop::+ {*}[lmap value $values {expr {($value - $mean) ** 2}}]] / [llength $values])}]
    puts [format "clock tree: global route against placement at %s, mean %+.3f ns, standard deviation %.3f ns, %+.3f to %+.3f ns" \
        $corner $mean $deviation [expr {[lindex $values 0] - $mean}] [expr {[lindex $values end] - $mean}]]
}

# min, mean and max register arrival of each clock, and the count of each
# kind and size
proc tree_report {label corner} {
    sta::worst_slack_cmd max
    foreach clock {core_clk ctrl_clk} {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend times [tree_pin_arrival $pin $corner]
        }
        puts [format "clock tree: %s, %s at %s: %d sinks, %.3f / %.3f / %.3f ns, spread %.3f ns" $label $clock $corner \
            [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    set sizes [dict create]
    foreach inst [$::block getInsts] {
        set kind [tree_kind $inst]
        if {$kind ne ""} {
            dict incr sizes "$kind [string map {sg13g2_ {}} [[$inst getMaster] getName]]"
        }
    }
    puts "clock tree: $label, [join [lmap key [lsort [dict keys $sizes]] {string cat $key " " [dict get $sizes $key]}] {, }]"
}
