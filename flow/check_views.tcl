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
# Every line of the setup check fails it, in every mode.
with_output_to_variable setup {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks
}
# The spare flops' clock pins are tied low, so the setup check lists them as unclocked. Those lines are dropped
# when every pin that the count names is such a spare.
set listed [regexp -all -line {^\s+spare_\S+/CLK$} $setup]
set problems {}
foreach line [split $setup "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s+spare_\S+/CLK$} $line]} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count] && $count == $listed} continue
    lappend problems $line
}

# CLOCKED REGISTERS
# The setup check passes a register whose clock pin sees its clock, but never the edge that triggers it, and lists
# only the endpoints that such a register launches. One of the kit's clock gates with ENA or SE held at 1 does that
# to every register behind it. So each register clock pin, SRAM clock pins too, must see a clock at the edge of its
# clock-to-output arc.
proc active_edges {pin} {
    set edges {}
    foreach arcs [[[$pin instance] liberty_cell] timing_arc_sets] {
        if {[$arcs role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        if {[[$arcs from] name] ne [get_property $pin lib_pin_name]} continue
        foreach arc [$arcs timing_arcs] {
            lappend edges [$arc from_edge_name]
        }
    }
    return [lsort -unique $edges]
}

proc clock_edge_arrives {pin edge} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    set found 0
    while {!$found && [$paths has_next]} {
        set found [string match "*(clock *" [[$paths next] tag]]
    }
    $paths finish
    return $found
}

sta::find_timing
# Spare flops have their clock pins tied low, and are left out.
set registers {}
foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
        lappend registers $pin
    }
}
set unclocked {}
foreach pin $registers {
    set edges [active_edges $pin]
    if {![llength $edges]} {
        lappend problems "[get_full_name $pin]: no clock-to-output arc"
        continue
    }
    set clocked 0
    foreach edge $edges {
        if {[clock_edge_arrives $pin $edge]} {
            set clocked 1
        }
    }
    if {!$clocked} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    set count "[llength $unclocked] of [llength $registers]"
    lappend problems "$count register clock pins see no clock at their active edge:"
    foreach name [lrange [lsort $unclocked] 0 19] {
        lappend problems "  $name"
    }
}
if {[llength $problems]} {
    puts [join $problems "\n"]
    puts "VIEW FAIL: timing setup of $::env(VIEW_SDC) is not clean"
    exit 1
}
puts "[llength $registers] register clock pins, each clocked at its active edge"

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
