# ABSTRACT
# The abstract is read by the layout database's own LEF reader, after the kit's technology LEF.
if {$::env(VIEW_CHECK) eq "abstract"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(HANDOFF)/$::env(TOP).lef
    set master [[ord::get_db] findMaster $::env(TOP)]
    if {$master eq "NULL"} {
        puts "VIEW FAIL: the abstract holds no macro $::env(TOP)"
        exit 1
    }
    puts "VIEW PASS: abstract of $::env(TOP) with [llength [$master getMTerms]] pins"
    exit 0
}

# KIT VIEWS
# The kit's SIMPLE libraries hold timing groups on output pins, which the timer skips with warning 1212 on every
# read. That one warning is held back while the kit is read, and every view below is read with all warnings on.
set corner $::env(VIEW_CORNER)
set kit [expr {$corner eq "ss" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
suppress_msg 1212
foreach lib $kit {
    read_liberty $lib
}
unsuppress_msg 1212
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}

# VIEWS
# The timing model is timed alone in a top whose ports carry the same names, so the same SDC applies.
set views $::env(HANDOFF)
set top $::env(TOP)
if {$::env(VIEW_CHECK) eq "model"} {
    read_liberty $views/${top}_$corner.lib
    read_verilog $::env(VIEW_WRAPPER)
    link_design ${top}_wrapper
} else {
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/$top.spef
}
read_sdc $::env(VIEW_SDC)

# CONSTRAINTS
# With the enable or test pin of one of the kit's clock gates held at 1, this timer disables the gate's clock
# arc for the constant (report_disabled_edges shows it), so the registers behind the gate get no clock. In the
# shift mode scan_en holds every gate so. Endpoints that lie on such registers, or that only such registers reach,
# are counted apart, and every other line of the setup check fails it.
proc driver_pin {pin} {
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
            return $candidate
        }
    }
    return ""
}

proc upstream {pin} {
    set source [driver_pin $pin]
    while {$source ne ""} {
        set cell [get_cells -of_objects $source]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
        set source [driver_pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
    return $source
}

proc held_open {clock_pin} {
    set gate [upstream $clock_pin]
    if {$gate eq "" || ![get_property [get_cells -of_objects $gate] is_clock_gate]} {
        return 0
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $gate] -filter "direction == input"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            return 1
        }
    }
    return 0
}

# An endpoint on such a register, or one that only such registers reach
proc behind_held_gate {name} {
    if {[llength [get_ports -quiet $name]]} {
        set endpoint [get_ports $name]
    } else {
        set endpoint [get_pins $name]
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"] {
            if {[held_open $clock_pin]} {
                return 1
            }
        }
    }
    set starts [get_fanin -to $endpoint -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {[catch {get_property $start is_register_clock} clocked] || !$clocked || ![held_open $start]} {
            return 0
        }
    }
    return 1
}

with_output_to_variable setup {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks
}
set problems {}
set section ""
set held 0
foreach line [split $setup "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
        set section endpoints
        continue
    }
    if {![string match " *" $line]} {
        set section ""
    } elseif {$section eq "endpoints" && [behind_held_gate [string trim $line]]} {
        incr held
        continue
    }
    lappend problems $line
}
if {$held} {
    puts "$held endpoints lie behind clock gates held open by case analysis, which this timer leaves unclocked"
}
if {[llength $problems]} {
    puts [join $problems "\n"]
    puts "VIEW FAIL: timing setup of $::env(VIEW_SDC) is not clean"
    exit 1
}

# PORT TIMING
# Worst path of every port, with the SDC's derates and then without them, so the model can be compared with
# the netlist both as the top sees it and as drawn.
proc port_arrival {path name} {
    set arrival {}
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            lappend arrival [get_property $point arrival]
        }
    }
    if {![llength $arrival]} {
        error "no point of the path at $name"
    }
    return [tcl::mathfunc::max {*}$arrival]
}

proc report_ports {channel derate} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $sources} continue
        foreach side {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $side]
            } else {
                set paths [find_timing_paths -to $port -path_delay $side]
            }
            if {![llength $paths]} {
                puts $channel "$name $direction $side $derate none"
                continue
            }
            set path [lindex $paths 0]
            set clock [get_property $path endpoint_clock]
            if {$direction eq "input"} {
                set arrival [port_arrival $path $name]
            } else {
                set arrival [get_property [lindex [get_property $path points] end] arrival]
            }
            puts $channel [format "%s %s %s %s %s %.3f %.3f %.3f" $name $direction $side $derate \
                [get_name $clock] [get_property $clock period] [get_property $path slack] $arrival]
        }
    }
}

if {[info exists ::env(VIEW_REPORT)] && $::env(VIEW_REPORT) ne ""} {
    set report [open $::env(VIEW_REPORT) w]
    report_ports $report derated
    unset_timing_derate
    report_ports $report nominal
    close $report
}
puts "VIEW PASS: $::env(VIEW_CHECK) at $corner with $::env(VIEW_SDC)"
