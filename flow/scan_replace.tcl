source [file join [file dirname [info script]] common.tcl]

load_stage pins
read_slow_libraries
set block [ord::get_db_block]

# scan flops
# scan_replace crashes on this kit once the power grid is built, so every flop is
# swapped for its scan twin here. The chains are stitched after global placement.
set_dft_config -max_chains $scan_chain_count -clock_mixing no_mix
scan_replace

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master_name]} {
        [$inst findITerm SCE] connect $scan_enable
        incr scan_flops
    } elseif {[string match sg13g2_df* $master_name]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    error "scan_replace: [llength $plain_flops] flops have no scan twin, such as [lindex $plain_flops 0]"
}
puts "scan_replace: $scan_flops scan flops on scan_en"

save_stage scan_replace
