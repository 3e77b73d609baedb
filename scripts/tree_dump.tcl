# Clock tree cells, clock gates and registers of a routed database with their
# clock arrival at the slow corner on the extracted slow parasitics, and each
# tree cell's driver, for scripts/tree_picture.py.
#   TREE_DB    routed database
#   TREE_SPEF  its slow-corner SPEF
#   TREE_CSV   output
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
    read_liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_dir/fcc_func.sdc
read_spef $::env(TREE_SPEF)
sta::worst_slack_cmd max

# the arrival of the rising clock edge at a pin, midway between early and late
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\(clock prop\)} [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set out [open $::env(TREE_CSV) w]
set die [$block getDieArea]
puts $out "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $out "macro,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
        continue
    }
    set name [$master getName]
    if {[string match *fill* $name] || [string match *tap* $name]} continue
    set kind ""
    if {[string match sg13g2_*gcp* $name]} {
        set kind gate
        set input CLK
    } elseif {[string match clkbuf_tree_* [$inst getName]]} {
        set kind tree
        set input A
    }
    lassign [centre $inst] x y
    if {$kind eq ""} {
        puts $out "cell,$x,$y"
        continue
    }
    set pin [get_pins [$inst getName]/$input]
    set time [arrival $pin]
    if {$time eq ""} {
        error "tree_dump: no clock arrives at [$inst getName]/$input"
    }
    set source [[[$inst findITerm $input] getNet] getFirstOutput]
    set parent [expr {$source eq "NULL" ? "" : [join [centre [$source getInst]] ,]}]
    if {$parent eq ""} {
        set parent "$x,$y"
    }
    puts $out [format "%s,%d,%d,%.4f,%s" $kind $x $y $time $parent]
    incr count
}
close $out
puts "tree_dump: $count tree cells and clock gates written to $::env(TREE_CSV)"
