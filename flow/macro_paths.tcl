# SESSION
# One corner's cell views, the final netlist with that corner's parasitics and the functional SDC.
suppress_msg 1212
foreach lib [concat $::env(PATH_LIBS) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
unsuppress_msg 1212
read_verilog $::env(PATH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)

# SRAM PATHS
# For each SRAM: the worst setup and hold out of its read port, the worst setup and hold into its inputs and into
# the enable of its clock gate, and its clock arrival and offset against the mean arrival at the registers.
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    set path [lindex $paths 0]
    return [format "%.1f %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

proc arrival {pin} {
    set total 0.0
    set count 0
    foreach edge {rise} {
        foreach min_max {min max} {
            set value [get_property [get_pins $pin] arrival_${min_max}_${edge}]
            set total [expr {$total + $value}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Registers that take each SRAM's read word
set read_registers {
    u_engine.u_wbank0.u_macro u_engine.weight_near*
    u_engine.u_wbank1.u_macro u_engine.weight_near*
    u_fitter.u_template.u_macro u_fitter.operand_b_q*
    u_history.u_hist_even.u_macro u_history.rd_even_data*
    u_history.u_hist_odd.u_macro u_history.rd_odd_data*
}

set out [open $::env(PATH_REPORT) w]
puts $out "corner $::env(PATH_CORNER)"
set mean [mean_clock_arrival clk]
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $cell]
    puts $out "$name read port setup: [worst -from [get_pins $name/clk] -path_delay max]"
    puts $out "$name read port hold: [worst -from [get_pins $name/clk] -path_delay min]"
    if {[dict exists $read_registers $name]} {
        set registers [get_cells [dict get $read_registers $name]]
        puts $out "$name read word setup: [worst -from [get_pins $name/clk] -to $registers -path_delay max]"
    }
    puts $out "$name inputs setup: [worst -to [get_cells $name] -path_delay max]"
    puts $out "$name inputs hold: [worst -to [get_cells $name] -path_delay min]"
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] \
        -filter "direction == output"]]
    puts $out "$name gate enable setup: [worst -to [get_pins [get_full_name $gate]/ENA] -path_delay max]"
    puts $out "$name gate enable hold: [worst -to [get_pins [get_full_name $gate]/ENA] -path_delay min]"
    set arrival [arrival $name/clk]
    puts $out [format "%s clock arrival: %.1f ps, offset %.1f ps from the clk mean of %.1f ps" $name $arrival \
        [expr {$mean - $arrival}] $mean]
}
close $out
