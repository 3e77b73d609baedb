read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(LAYOUT_CSV) w]
puts $out "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    set name [$inst getName]
    set unit [lindex [split $name "/"] 0]
    if {[string match "*fill*" [$master getName]]} {
        continue
    }
    puts $out "$kind,[$box xMin],[$box yMin],[$box xMax],[$box yMax],$unit"
}
close $out
