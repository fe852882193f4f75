# SESSION
# The hand-off netlist with its parasitics under one corner's shift SDC, as the chip team would time it
set corner $::env(VIEW_CORNER)
set kit [expr {$corner eq "ss" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
suppress_msg 1212
foreach lib [concat $kit $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_verilog $::env(HANDOFF)/$::env(TOP).v
link_design $::env(TOP)
read_spef $::env(HANDOFF)/$::env(TOP).spef
read_sdc $::env(VIEW_SDC)

# CLOCKED REGISTERS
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
set unclocked 0
foreach pin $registers {
    set clocked 0
    foreach edge [active_edges $pin] {
        if {[clock_edge_arrives $pin $edge]} {
            set clocked 1
        }
    }
    if {!$clocked} {
        incr unclocked
    }
}

# FIGURES
with_output_to_variable setup {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup -> unconstrained
with_output_to_variable disabled {
    report_disabled_edges
}
# A gate whose unconditional CLK to GCLK arc the constant disables passes no rising edge.
set gates [dict create]
foreach line [split $disabled "\n"] {
    # The spare gates' inputs are tied low and are not counted.
    if {[regexp {^(\S+)\s+CLK\s+GCLK\s+constant} $line -> gate] && ![string match spare_* $gate]} {
        dict set gates $gate 1
    }
}
set gates [dict size $gates]
puts [format "SHIFT FIGURES %s %s: %d of %d register clock pins without their active edge, %d unconstrained endpoints, %d clock gates with their CLK to GCLK arc disabled by a constant, worst setup %.1f ps, worst hold %.1f ps" \
    $corner $::env(VIEW_HOLD) $unclocked [llength $registers] $unconstrained $gates \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
