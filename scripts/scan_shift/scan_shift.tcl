source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]

set database [expr {[info exists ::env(FCC_CHECK_DB)] ? $::env(FCC_CHECK_DB) : "$build/place.odb"}]
set out_dir [expr {[info exists ::env(FCC_SCAN_SHIFT_DIR)] ? $::env(FCC_SCAN_SHIFT_DIR) : "build/checks/scan_shift"}]
set fault [expr {[info exists ::env(FCC_SCAN_SHIFT_FAULT)] ? $::env(FCC_SCAN_SHIFT_FAULT) : ""}]

proc fail {message} {
    puts "scan_shift: FAIL, $message"
    exit 1
}

# chain tracing
# Buffers and delay cells pass a bit unchanged and inverters invert it. Any other
# cell between a flop's Q and the next SCD pin breaks the chain.
proc link_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
        return inverter
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return buffer
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every scan input or scan output reached from a net, as {flop inst inverted}
# or {port name inverted}.
proc next_links {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inverted]
                continue
            }
            switch [link_cell $inst] {
                buffer {lappend pending [list [output_net $inst] $inverted]}
                inverter {lappend pending [list [output_net $inst] [expr {!$inverted}]]}
            }
        }
    }
    return $found
}

# The database escapes brackets in instance names and the netlist does not.
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}

# Each chain is a list of {flop inverted}, where inverted is the parity of the
# inverters from scan_in up to that flop, and ends with the parity at scan_out.
set chains {}
set on_chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is not connected in $database"
    }
    set members {}
    set parity 0
    set links [next_links [$scan_in getNet]]
    while {1} {
        if {[llength $links] != 1} {
            set after [expr {[llength $members] ? "flop [plain_name [lindex $members end 0]]" : "scan_in\[$chain\]"}]
            fail "chain $chain has [llength $links] successors after $after ([llength $members] flops) in $database"
        }
        lassign [lindex $links 0] kind object inverted
        set parity [expr {$parity ^ $inverted}]
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on $object in $database"
            }
            break
        }
        lappend members [list $object $parity]
        if {[llength $members] > $scan_flops} {
            fail "chain $chain loops in $database"
        }
        set links [next_links [[$object findITerm Q] getNet]]
    }
    incr on_chains [llength $members]
    lappend chains [list $members $parity]
    puts "scan_shift: chain $chain has [llength $members] flops in $database"
}
if {$on_chains != $scan_flops} {
    fail "$on_chains of $scan_flops scan flops are on the chains in $database"
}

file mkdir $out_dir

# chain table for the testbench
proc verilog_name {inst} {
    set name [plain_name $inst]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

set longest 0
foreach entry $chains {
    set longest [expr {max($longest, [llength [lindex $entry 0]])}]
}
set sizes [open $out_dir/chain_sizes.vh w]
puts $sizes "`define SCAN_CHAINS $scan_chain_count"
puts $sizes "`define SCAN_LONGEST $longest"
close $sizes

set table [open $out_dir/chain_tasks.vh w]
puts $table "task load_chains;"
puts $table "    begin"
set chain 0
foreach entry $chains {
    lassign $entry members parity
    puts $table "        chain_length\[$chain\] = [llength $members];"
    puts $table "        out_inverted\[$chain\] = $parity;"
    incr chain
}
puts $table "    end"
puts $table "endtask"
puts $table ""
puts $table "task check_flops;"
puts $table "    input integer shifts;"
puts $table "    begin"
set chain 0
foreach entry $chains {
    set position 0
    foreach member [lindex $entry 0] {
        lassign $member inst parity
        puts $table "        check_flop($chain, $position, $parity, shifts, dut.[verilog_name $inst].Q);"
        incr position
    }
    incr chain
}
puts $table "    end"
puts $table "endtask"
close $table

# bad inputs
# For the check's own test only: "cut" leaves one SCD pin of chain 3 open, "skip"
# takes one flop of chain 1 out of its chain, and "swap" exchanges two neighbouring
# flops of chain 5. The database file is not changed, and the chain table above
# still describes the intact database.
proc scd_net {member} {
    return [[[lindex $member 0] findITerm SCD] getNet]
}

proc reconnect {member net} {
    set iterm [[lindex $member 0] findITerm SCD]
    $iterm disconnect
    $iterm connect $net
}

switch $fault {
    "" {}
    cut {
        set members [lindex $chains 3 0]
        set victim [lindex $members [expr {[llength $members] / 2}] 0]
        [$victim findITerm SCD] disconnect
        puts "scan_shift: bad input, SCD of [plain_name $victim] (chain 3) left open"
    }
    skip {
        set members [lindex $chains 1 0]
        set position [expr {[llength $members] / 2}]
        lassign [lrange $members $position [expr {$position + 1}]] skipped next
        reconnect $next [scd_net $skipped]
        puts "scan_shift: bad input, [plain_name [lindex $skipped 0]] (chain 1) left out of its chain"
    }
    swap {
        set members [lindex $chains 5 0]
        set position [expr {[llength $members] / 2}]
        lassign [lrange $members $position [expr {$position + 2}]] first second third
        set first_net [scd_net $first]
        set second_net [scd_net $second]
        set third_net [scd_net $third]
        reconnect $second $first_net
        reconnect $first $third_net
        reconnect $third $second_net
        puts "scan_shift: bad input, [plain_name [lindex $first 0]] and [plain_name [lindex $second 0]] (chain 5) swapped"
    }
    default {
        fail "unknown fault '$fault'"
    }
}

# netlist
# Icarus runs the kit's cells with zero delay, so a flop behind a deeper branch of
# the clock tree would see its neighbour's new Q in the same time step. Every flop
# and latch therefore sits in a wrapper that delays its outputs by 1 ns.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set sequential {}
set physical {}
dict for {name master} $masters {
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {![llength $signals]} {
        lappend physical $name
    }
    if {[string match sg13g2_*df* $name] || [string match sg13g2_dl\[hl\]* $name]} {
        dict set sequential $name $master
    }
}

set wrappers [open $out_dir/wrappers.v w]
puts $wrappers "`timescale 1ns/1ps"
dict for {name master} $sequential {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        } else {
            lappend inputs [$mterm getName]
        }
    }
    puts $wrappers ""
    puts $wrappers "module scan_shift_$name ([join [concat $outputs $inputs] {, }]);"
    puts $wrappers "    output [join $outputs {, }];"
    puts $wrappers "    input [join $inputs {, }];"
    foreach pin $outputs {
        puts $wrappers "    wire cell_$pin;"
    }
    set connections [concat [lmap pin $outputs {format ".%s(cell_%s)" $pin $pin}] [lmap pin $inputs {format ".%s(%s)" $pin $pin}]]
    puts $wrappers "    $name wrapped ([join $connections {, }]);"
    foreach pin $outputs {
        puts $wrappers "    buf #1 ($pin, cell_$pin);"
    }
    puts $wrappers "endmodule"
}
close $wrappers

# Fill and decap cells have no signal pins and stay out of the netlist.
write_verilog -remove_cells [lsort -unique $physical] $out_dir/netlist_raw.v

set raw [open $out_dir/netlist_raw.v]
set text [read $raw]
close $raw
if {![dict size $sequential]} {
    fail "no flop in $database"
}
set pattern "^(\\s*)([join [dict keys $sequential] |])(\\s)"
set renamed [regsub -all -line $pattern $text {\1scan_shift_\2\3} text]
set netlist [open $out_dir/netlist.v w]
puts -nonewline $netlist $text
close $netlist
file delete $out_dir/netlist_raw.v
puts "scan_shift: [llength $chains] chains, longest $longest, $renamed flops and latches wrapped, netlist in $out_dir"
exit 0
