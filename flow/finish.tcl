source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage final_repair
read_corner_setup 1

# final views
connect_supplies
save_stage final
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/final.v

# extract_parasitics drops the router's patches from the database that it runs
# on, so it runs in a session of its own on the saved database.
set ::env(FCC_EXTRACT_STAGE) final
exec openroad -no_init -threads $threads -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
dict for {corner scale} $corner_capacitance {
    read_spef -corner $corner $build/final_$corner.spef
}

report_corner_timing final

# clock arrival at the registers
# The spread of each clock's register arrivals, and the mean that the two trees
# share, at each corner.
proc register_arrivals {clock corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner} {
                lappend arrivals [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    return $arrivals
}

set file [open $build/reports/final_clocks.rpt w]
foreach corner {slow fast} {
    foreach clock {core_clk ctrl_clk} {
        set arrivals [register_arrivals $clock $corner]
        set line [format "final: %-8s %-4s %4d registers, arrival min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
            $clock $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
        puts $line
        puts $file $line
    }
}
close $file

report_check_types -max_fanout -max_slew -max_capacitance -violators
check_antennas -report_file $build/reports/final_antennas.rpt
report_design_area
report_cells final
