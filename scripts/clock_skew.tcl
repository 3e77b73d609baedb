source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set database [expr {[info exists ::env(FCC_CHECK_DB)] ? $::env(FCC_CHECK_DB) : "$build/cts.odb"}]
set corner [expr {[info exists ::env(FCC_SKEW_CORNER)] ? $::env(FCC_SKEW_CORNER) : "slow"}]
set report_dir [expr {[info exists ::env(FCC_SKEW_DIR)] ? $::env(FCC_SKEW_DIR) : "build/checks/clock_skew"}]
set spef [expr {[info exists ::env(FCC_SKEW_SPEF)] ? $::env(FCC_SKEW_SPEF) : ""}]
set fault [expr {[info exists ::env(FCC_SKEW_FAULT)] ? $::env(FCC_SKEW_FAULT) : ""}]
# "global_route" reads a globally routed database with the parasitics of its
# global route, with the platform's layer values and each corner's capacitance
# scale, as the flow judges a tree before detailed routing.
set parasitics [expr {[info exists ::env(FCC_SKEW_PARASITICS)] ? $::env(FCC_SKEW_PARASITICS) : ""}]

# limits
# The core-to-control bound is the 0.10 ns pin-to-pin allowance that the func SDC
# already adds to the uncertainty between the two clocks, so the registers of the
# two domains are held as close as the chip is asked to hold the two pins.
set crossing_bound 0.10
# Sign-off holds registers on port paths within a share of the period or a fixed
# time of the clock's mean arrival, whichever is larger. Blocks with macros get
# the wider pair.
set port_share_plain 0.02
set port_floor_plain 0.30
set port_share_macros 0.03
set port_floor_macros 0.50
# Register clock arrivals within each domain stay within this spread at the slow
# corner, so that no path loses more than this to the tree.
set spread_bound 0.25
set spread_corner slow
# The kit's Liberty fanout limit, which the tree keeps as well.
set tree_fanout_limit 8

set port_groups {dens_ shot_in_ shot_out_ defl_ axi_}
set clocks {core_clk ctrl_clk}

set problems {}
set lines {}

proc fail {message} {
    lappend ::problems $message
    say "FAIL: $message"
}

proc say {line} {
    lappend ::lines $line
    puts "clock_skew $::corner: $line"
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# libraries
proc read_corner_libraries {corner} {
    switch $corner {
        slow {
            set cells sg13g2_stdcell_slow_1p08V_125C
            set macros slow_1p08V_125C
        }
        typ {
            set cells sg13g2_stdcell_typ_1p20V_25C
            set macros typ_1p20V_25C
        }
        fast {
            set cells sg13g2_stdcell_fast_1p32V_m40C
            set macros fast_1p32V_m55C
        }
        default {
            error "unknown corner '$corner', use slow, typ or fast"
        }
    }
    read_liberty $::platform_dir/lib/$cells.lib
    foreach macro $::sram_macros {
        read_liberty $::sram_views/lib/${macro}_$macros.lib
    }
}

# tree structure
# The clock network is followed from each clock port through buffers, inverters
# and clock gates down to the register and macro clock pins.
proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp* $master]} {
        return gate
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master]} {
        return buffer
    }
    return ""
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# {buffers gates sinks levels widest_net widest_fanout}
proc tree_shape {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set buffers 0
    set gates 0
    set sinks 0
    set levels 0
    set widest ""
    set widest_fanout 0
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            set kind [tree_cell $inst]
            if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
                set kind ""
            }
            switch $kind {
                buffer {
                    incr buffers
                    lappend pending [list [clock_output $inst] [expr {$depth + 1}]]
                }
                gate {
                    incr gates
                    lappend pending [list [clock_output $inst] [expr {$depth + 1}]]
                }
                default {
                    incr sinks
                    set levels [expr {max($levels, $depth)}]
                }
            }
        }
        if {$fanout > $widest_fanout} {
            set widest_fanout $fanout
            set widest [$net getName]
        }
    }
    return [list $buffers $gates $sinks $levels $widest $widest_fanout]
}

# clock arrival
# Each register clock pin gets the arrival of the rising clock edge, midway
# between its early and late latency, so that the 5% derates of the SDC do not
# count as skew.
proc pin_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {(\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                dict lappend found $clock [$path arrival]
            }
        }
        $paths finish
    }
    if {[dict size $found] != 1} {
        return {}
    }
    set clock [lindex [dict keys $found] 0]
    set times [dict get $found $clock]
    return [list $clock [ns [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_of {pin} {
    return [get_full_name [$pin instance]]
}

if {[catch {
    if {![file exists $database]} {
        error "no database $database"
    }
    read_corner_libraries $corner
    read_db $database
    set block [ord::get_db_block]
    source $platform_dir/setRC.tcl

    # bad input
    # For the check's own test only: "delay_leaf" puts two delay cells in front of
    # the registers of one control-domain leaf net, in memory.
    if {$fault eq "delay_leaf"} {
        set leaf ""
        set pending [list [[$block findBTerm ctrl_clk] getNet]]
        while {[llength $pending] && $leaf eq ""} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[tree_cell $inst] ne ""} {
                    lappend pending [clock_output $inst]
                } elseif {[$net getFirstOutput] ne "NULL" && [tree_cell [[$net getFirstOutput] getInst]] eq "buffer"} {
                    set leaf $net
                }
            }
        }
        if {$leaf eq ""} {
            error "no buffered leaf net of ctrl_clk to delay"
        }
        set net_name [$leaf getName]
        insert_buffer -net $net_name -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name skew_fault_first
        insert_buffer -net $net_name -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name skew_fault_second
        say "bad input, two delay cells at the head of leaf net $net_name"
    } elseif {$fault ne ""} {
        error "unknown fault '$fault'"
    }

    set ::clock_tree_built 1
    read_sdc $flow_dir/fcc_func.sdc

    # parasitics
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$parasitics eq "global_route"} {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        set file [open $platform_dir/setRC.tcl]
        set text [read $file]
        close $file
        foreach line [split $text \n] {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0 && [lsearch -exact $arguments -via] < 0} {
                lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
            }
            $command {*}$arguments
        }
        if {[catch {estimate_parasitics -global_routing} message]} {
            error "no global route in $database: $message"
        }
        say "parasitics from the global route, capacitance x$scale"
    } elseif {$parasitics ne ""} {
        error "unknown parasitics '$parasitics', use global_route"
    } elseif {$spef ne ""} {
        read_spef $spef
        say "parasitics from $spef"
    } elseif {$routed} {
        file mkdir $report_dir
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $report_dir/clock_skew_$corner.spef
        read_spef $report_dir/clock_skew_$corner.spef
        say "parasitics extracted from the routing with the platform's nominal rules"
    } else {
        estimate_parasitics -placement
        say "parasitics estimated from placement"
    }
    sta::worst_slack_cmd max

    # trees
    set has_macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set has_macros 1
            break
        }
    }
    foreach clock $clocks {
        lassign [tree_shape $clock] buffers gates sinks levels widest widest_fanout
        say [format "%s tree: %d buffers, %d clock gates, %d sinks, %d levels, widest net %s with %d pins" \
            $clock $buffers $gates $sinks $levels $widest $widest_fanout]
        if {$buffers == 0} {
            fail "$clock has no clock tree: no buffer between its port and its $sinks sinks"
        } elseif {$widest_fanout > $tree_fanout_limit} {
            fail "$clock tree is not complete: net $widest drives $widest_fanout pins, more than $tree_fanout_limit"
        }
    }

    # arrivals by register
    set arrival [dict create]
    set domain [dict create]
    set macro_pins [dict create]
    set flops [dict create]
    set unclocked {}
    foreach pin [sta::all_registers -clock_pins] {
        set register [register_of $pin]
        set found [pin_arrival $pin]
        if {![llength $found]} {
            lappend unclocked $register
            continue
        }
        lassign $found clock time
        dict set arrival $register $time
        dict set domain $register $clock
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            dict lappend macro_pins $clock $time
        } else {
            dict lappend flops $clock $time
        }
    }

    if {[llength $unclocked]} {
        fail "[llength $unclocked] registers have no single propagated rising clock arrival, such as [lrange $unclocked 0 2]"
    }

    # A clock gate ends a crossing at its enable, checked against its own clock
    # pin, but it is no register on a port path.
    set gates [dict create]
    foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*gcp*" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ne "CLK"} continue
            set found [pin_arrival $pin]
            if {[llength $found]} {
                set gate [get_full_name $cell]
                dict set gates $gate 1
                dict set arrival $gate [lindex $found 1]
                dict set domain $gate [lindex $found 0]
            }
        }
    }

    # insertion delay
    set means [dict create]
    foreach clock $clocks {
        if {![dict exists $flops $clock]} {
            fail "no register is clocked by $clock"
            continue
        }
        set times [dict get $flops $clock]
        dict set means $clock [mean $times]
        say [format "%s insertion delay at %d registers: min %.3f ns, mean %.3f ns, max %.3f ns, spread %.3f ns" \
            $clock [llength $times] [tcl::mathfunc::min {*}$times] [dict get $means $clock] \
            [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        if {$corner eq $spread_corner && $spread > $spread_bound} {
            fail [format "%s register clock arrivals spread %.3f ns, bound %.2f ns" $clock $spread $spread_bound]
        }
        if {[dict exists $macro_pins $clock]} {
            set times [dict get $macro_pins $clock]
            say [format "%s insertion delay at %d macros: min %.3f ns, max %.3f ns" \
                $clock [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    if {[dict size $means] == 2} {
        say [format "mean insertion delay ctrl_clk - core_clk: %+.3f ns" \
            [expr {[dict get $means ctrl_clk] - [dict get $means core_clk]}]]
    }

    # crossing paths
    # Every path that leaves or enters a control register, or enters a control
    # clock gate, is followed to the registers at its other end. The skew of a
    # path is its capture arrival less its launch arrival.
    set members {}
    foreach pin [sta::all_registers -clock_pins] {
        lappend members [list [register_of $pin] [$pin instance]]
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*gcp*" *] {
        lappend members [list [get_full_name $cell] $cell]
    }
    set worst [dict create]
    set pairs 0
    foreach member $members {
        lassign $member register instance
        if {![dict exists $domain $register] || [dict get $domain $register] ne "ctrl_clk"} continue
        set links {}
        if {![dict exists $gates $register]} {
            set outputs [get_pins -of_objects $instance -filter "direction==output"]
            foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
                lappend links [list $register [register_of $endpoint]]
            }
        }
        set inputs [get_pins -of_objects $instance -filter "direction==input"]
        foreach startpoint [get_fanin -to $inputs -startpoints_only -flat] {
            if {[$startpoint instance] ne [sta::top_instance]} {
                lappend links [list [register_of $startpoint] $register]
            }
        }
        foreach link [lsort -unique $links] {
            lassign $link launch capture
            if {![dict exists $domain $launch] || ![dict exists $domain $capture]} continue
            set from [dict get $domain $launch]
            set to [dict get $domain $capture]
            if {$from eq $to} continue
            incr pairs
            set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
            set key [expr {[dict exists $gates $capture] ? "$from->$to gate" : "$from->$to"}]
            foreach side {max min} {
                if {![dict exists $worst $key $side] || ($side eq "max" ? $skew > [lindex [dict get $worst $key $side] 0] : $skew < [lindex [dict get $worst $key $side] 0])} {
                    dict set worst $key $side [list $skew $launch $capture]
                }
            }
        }
    }
    if {!$pairs} {
        fail "no register pair between core_clk and ctrl_clk was found"
    }

    # A clock gate's clock pin lies above the leaves, so its enable sees the skew
    # of a whole tree branch in either domain. Those paths are reported only, and
    # their gating checks are left to timing.
    dict for {key sides} $worst {
        foreach side {max min} {
            lassign [dict get $sides $side] skew launch capture
            say [format "%s skew %s %+.3f ns, from %s to %s" $key $side $skew $launch $capture]
            if {![string match "* gate" $key] && abs($skew) > $crossing_bound} {
                fail [format "%s skew %+.3f ns from %s to %s exceeds %.2f ns" $key $skew $launch $capture $crossing_bound]
            }
        }
    }
    say "$pairs crossing pairs, bound $crossing_bound ns between registers"

    # port registers
    # A port's registers are those that capture its inputs or launch its outputs,
    # held against the mean arrival of all registers of their clock.
    set share [expr {$has_macros ? $port_share_macros : $port_share_plain}]
    set floor [expr {$has_macros ? $port_floor_macros : $port_floor_plain}]
    foreach group $port_groups {
        set inputs [get_ports -quiet -filter "direction==input" $group*]
        set outputs [get_ports -quiet -filter "direction==output" $group*]
        set registers {}
        if {[llength $inputs]} {
            foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
                if {[$endpoint instance] ne [sta::top_instance]} {
                    lappend registers [register_of $endpoint]
                }
            }
        }
        if {[llength $outputs]} {
            foreach startpoint [get_fanin -to $outputs -startpoints_only -flat] {
                if {[$startpoint instance] ne [sta::top_instance]} {
                    lappend registers [register_of $startpoint]
                }
            }
        }
        set deviations [dict create]
        foreach register [lsort -unique $registers] {
            if {![dict exists $domain $register] || [dict exists $gates $register]} continue
            set clock [dict get $domain $register]
            if {![dict exists $means $clock]} continue
            dict lappend deviations $clock [list [expr {[dict get $arrival $register] - [dict get $means $clock]}] $register]
        }
        if {![dict size $deviations]} {
            fail "port group $group* reaches no clocked register"
            continue
        }
        dict for {clock entries} $deviations {
            set period [get_property [get_clocks $clock] period]
            set bound [expr {max($share * $period, $floor)}]
            set sorted [lsort -real -index 0 $entries]
            lassign [lindex $sorted 0] low low_register
            lassign [lindex $sorted end] high high_register
            set spread [expr {max(abs($low), abs($high))}]
            say [format "%s* on %s: %d registers from %+.3f to %+.3f ns of the mean, spread %.3f ns, bound %.3f ns" \
                $group $clock [llength $entries] $low $high $spread $bound]
            if {$spread > $bound} {
                set register [expr {abs($low) > abs($high) ? $low_register : $high_register}]
                fail [format "%s* register %s is %.3f ns from the %s mean, bound %.3f ns" $group $register $spread $clock $bound]
            }
        }
    }
} message]} {
    fail "the check could not run: $message"
}

file mkdir $report_dir
set report [open $report_dir/clock_skew_$corner.rpt w]
puts $report "database $database, corner $corner"
puts $report [join $lines \n]
close $report

if {[llength $problems]} {
    puts "clock_skew $corner: FAIL, [llength $problems] problems in $database"
    exit 1
}
puts "clock_skew $corner: PASS for $database"
exit 0
