# The route repair once more, on the antenna stage's database. In the first
# closing run of the rebuilt tree, the antenna stage's diode round left one SRAM
# data pin over its slew limit (1.06 ns at slow against 0.60 ns) and a hold miss
# of 0.013 ns at fast into another, which sign-off failed, and six register
# clock pins over the clock-pin slew.
set repair_from antenna
set repair_to final_repair
set repair_prefix final_
source [file join [file dirname [info script]] route_repair.tcl]
