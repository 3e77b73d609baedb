source [file join [file dirname [info script]] common.tcl]

set view $::env(FCC_VIEW)
set views $::env(FCC_VIEWS)
file mkdir $views
load_stage final

# abstract
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/fcc.lef
    exit
}

# libraries of the one corner
# Each model is written in a session of its own. With several corners loaded,
# the fast model takes the slow corner's clock-to-output.
set libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
# The kit characterises its SRAMs at -55 C for the fast corner, not at -40 C.
set sram_libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $libraries $view]} {
    error "views: unknown view '$view'"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $libraries $view].lib
foreach macro $sram_macros {
    read_liberty $sram_views/lib/${macro}_[dict get $sram_libraries $view].lib
}
read_spef $build/final_$view.spef

# constraints without the driving cell
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports' insertion delay too, and set_drive does not remove
# it. The model is therefore written from a copy of the func SDC without
# set_driving_cell, so that the chip's own drivers are counted once.
set input [open $flow_dir/fcc_func.sdc]
set text [read $input]
close $input
set removed [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $text {} text]
if {$removed != 1} {
    error "views: expected one set_driving_cell in fcc_func.sdc, found $removed"
}
set model_sdc $build/views_func.sdc
set output [open $model_sdc w]
puts -nonewline $output $text
close $output

# sta::with_output_to_variable runs its body in a scope of its own and drops
# any error, so the messages are caught here instead.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $model_sdc} result]
set messages [sta::redirect_string_end]
if {$failed || [string match *STA-* $messages]} {
    error "views: the model SDC does not read cleanly:\n$messages$result"
}
if {[llength [all_clocks]] != 2} {
    error "views: the model SDC gives [llength [all_clocks]] clocks, not core_clk and ctrl_clk"
}

# timing model
set model $views/fcc_$view.lib
write_timing_model -library_name fcc_$view -cell_name fcc $model

# The model's area is that of the cells and macros inside, written without
# the closing semicolon that strict Liberty readers need. The block takes its
# whole die, so the area is set to the die's.
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
set input [open $model]
set text [read $input]
close $input
if {[regsub -line {^([ \t]*)area : [0-9.]+[ \t]*;?[ \t]*$} $text "\\1area : $area ;" text] != 1} {
    error "views: no cell area in $model"
}
set output [open $model w]
puts -nonewline $output $text
close $output
