source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set database $::env(FCC_PIN_ORDER_DB)
set output $::env(FCC_PIN_ORDER_FILE)

proc fail {message} {
    puts "pin_order: FAIL, $message"
    exit 1
}

if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# shapes
# One row for each pin shape. Signal pins must touch exactly one die edge. The
# supply pins are straps over the core, with the edge given as "core".
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edges {}
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            if {[llength $edges] == 1} {
                set edge [lindex $edges 0]
            } elseif {![llength $edges] && $use in {POWER GROUND}} {
                set edge core
            } else {
                fail "$name has a shape on the edges '$edges'"
            }
            set x [expr {([$box xMin] + [$box xMax] - 2 * [$die xMin]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax] - 2 * [$die yMin]) / 2.0}]
            set position [expr {$edge in {west east} ? $y : $x}]
            lappend rows [list $edge $position $name [string tolower [$bterm getIoType]] [string tolower $use] \
                [[$box getTechLayer] getName] [microns $x] [microns $y] \
                [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
        }
    }
}
if {![llength $rows]} {
    fail "$database has no pins"
}

# order along each edge
# Each edge in increasing x or y, ties by layer and port name, so that the file
# only changes when a pin does.
set file [open $output w]
puts $file "edge,order,port,direction,use,layer,x_um,y_um,width_um,height_um"
set counts {}
foreach edge {south east north west core} {
    set order 0
    set shapes [lsearch -all -inline -index 0 -exact $rows $edge]
    foreach row [lsort -real -index 1 [lsort -index 5 [lsort -index 2 $shapes]]] {
        lassign $row edge position name direction use layer x y width height
        incr order
        puts $file [format "%s,%d,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" \
            $edge $order $name $direction $use $layer $x $y $width $height]
    }
    lappend counts "$order $edge"
}
close $file

puts "pin_order: [join $counts {, }] shapes of [llength [$block getBTerms]] ports in $output"
exit 0
