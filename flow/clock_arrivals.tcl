# SESSION
# One corner's cell views (CLOCK_LIBS), the final netlist with that corner's parasitics and the functional SDC,
# as the sign-off times its main mode. The SDC's port helper sees no built tree here, which leaves the port delays
# plain, and the clock arrivals at the registers do not depend on them.
suppress_msg 1212
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
unsuppress_msg 1212
set cell_libraries [lmap library [get_libs *] {get_name $library}]
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
set macro_libraries [lmap library [get_libs *] {
    if {[get_name $library] in $cell_libraries} continue
    get_name $library
}]
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(TOP)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# REGISTER ARRIVALS
# One line per register clock pin: clock, pin and the arrival of the edge that triggers the register, less
# that edge's time at the source, midway between its early and late arrival (derated as the SDC says). SRAM
# clock pins and registers whose output is a clock are left out, as in the sign-off's figures. A register that
# no clock reaches at that edge gets a line of its own.
proc active_edges {pin} {
    set edges {}
    foreach arcs [[[$pin instance] liberty_cell] timing_arc_sets] {
        if {[$arcs role] ne "Reg Clk to Q" || [[$arcs from] name] ne [get_property $pin lib_pin_name]} continue
        foreach arc [$arcs timing_arcs] {
            lappend edges [$arc from_edge_name]
        }
    }
    return [lsort -unique $edges]
}

proc drives_clock {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

set out [open $::env(CLOCK_ARRIVALS) w]
set pattern {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)}
set skipped 0
set sram_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$pin instance]
    # Spare flops have their clock pins tied low.
    if {[string match spare_* [get_name $instance]]} {
        incr skipped
        continue
    }
    if {[get_name [[$instance liberty_cell] liberty_library]] in $macro_libraries} {
        lappend sram_pins $pin
        incr skipped
        continue
    }
    if {[drives_clock $instance]} {
        incr skipped
        continue
    }
    set edges [active_edges $pin]
    with_output_to_variable report [list report_arrival -digits 4 $pin]
    set found 0
    foreach line [split $report "\n"] {
        if {![regexp $pattern $line -> name source rise_early rise_late fall_early fall_late]} continue
        set clock [get_clocks $name]
        set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$source eq "^" ? 0 : 1}]]]
        foreach edge $edges {
            set early [set ${edge}_early]
            set late [set ${edge}_late]
            if {![string is double -strict $early] || ![string is double -strict $late]} continue
            puts $out [format "%s %s %.4f" $name [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge_time}]]
            incr found
        }
    }
    if {!$found} {
        puts $out "none [get_full_name $pin]"
    }
}

# SRAM CLOCK PINS
# One line per SRAM clock pin: sram, clock, pin and its rising arrival as above, since every SRAM takes that edge.
foreach pin $sram_pins {
    with_output_to_variable report [list report_arrival -digits 4 $pin]
    set found 0
    foreach line [split $report "\n"] {
        if {![regexp $pattern $line -> name source rise_early rise_late fall_early fall_late]} continue
        if {![string is double -strict $rise_early] || ![string is double -strict $rise_late]} continue
        set clock [get_clocks $name]
        set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$source eq "^" ? 0 : 1}]]]
        set arrival [expr {($rise_early + $rise_late) / 2.0 - $edge_time}]
        puts $out [format "sram %s %s %.4f" $name [get_full_name $pin] $arrival]
        incr found
    }
    if {!$found} {
        puts $out "none [get_full_name $pin]"
    }
}
puts $out "end $skipped skipped"
close $out
