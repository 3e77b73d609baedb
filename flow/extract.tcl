source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One extraction with the kit's rules, copied for each corner with the
# capacitance spread that sign-off applies. The typical copy keeps the nominal
# values.
set stage $::env(FCC_EXTRACT_STAGE)
load_stage $stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/$stage.spef

set input [open $build/$stage.spef]
set text [read $input]
close $input
file copy -force $build/$stage.spef $build/${stage}_typ.spef
dict for {corner scale} $corner_capacitance {
    set output [open $build/${stage}_$corner.spef w]
    puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $output
}
