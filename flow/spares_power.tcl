# TYPICAL VIEWS
# The typical corner's files are the flow's slow-corner files with SS changed to TT. The SRAMs have one view.
suppress_msg 1212
foreach lib [concat [string map {_SS_ _TT_} $::env(LIB_FILES)] $::env(MACRO_LIB_FILES)] {
    if {![file exists $lib]} {
        puts "SPARES POWER FAIL: no $lib"
        exit 1
    }
    read_liberty $lib
}
unsuppress_msg 1212
read_verilog $::env(SPARES_NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

# LEAKAGE
# The tie cells hold every spare input low, so each spare cell leaks in that one state. The timer takes no
# constant from a tie cell's function, so the tie outputs are given no activity and a duty of 0.
set spares [get_cells spare_*]
if {![llength $spares]} {
    puts "SPARES POWER FAIL: no spare cells in $::env(SPARES_NETLIST)"
    exit 1
}
set_power_activity -pins [get_pins -of_objects [get_cells spare_*_tie*] -filter "direction == output"] \
    -activity 0 -duty 0
report_power -instances $spares -digits 6

set spare_leakage 0.0
foreach cell $spares {
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
    set spare_leakage [expr {$spare_leakage + $leakage}]
}
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage
set design_leakage $leakage
report_power -digits 6

puts [format "SPARES LEAKAGE %d spare cells %.4f uW, design %.4f uW (%.3f%%)" [llength $spares] \
    [expr {$spare_leakage * 1e6}] [expr {$design_leakage * 1e6}] [expr {100.0 * $spare_leakage / $design_leakage}]]
