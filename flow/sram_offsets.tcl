# SRAM CLOCK OFFSETS
# Each SRAM's offset is the mean clk arrival at the registers less the arrival at its clock pin, both midway
# between early and late, at each corner. SRAM_OFFSET_WINDOWS gives, for each pattern, the least and most offset
# in ps at SS and at FF. The first pattern that matches an SRAM binds it.
proc sram_window {name} {
    foreach {pattern ss_least ss_most ff_least ff_most} $::env(SRAM_OFFSET_WINDOWS) {
        if {[string match $pattern $name]} {
            return [list slow [list $ss_least $ss_most] fast [list $ff_least $ff_most]]
        }
    }
    return ""
}

proc sram_clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        fail "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Writes one line per SRAM and corner to the report and returns the offsets that leave their window.
proc sram_offsets_outside {report_file} {
    if {[llength $::env(SRAM_OFFSET_WINDOWS)] % 5 != 0} {
        fail "SRAM_OFFSET_WINDOWS takes a pattern and four bounds in ps per entry"
    }
    set names [lsort [lmap inst [macro_insts] {$inst getName}]]
    foreach {pattern ss_least ss_most ff_least ff_most} $::env(SRAM_OFFSET_WINDOWS) {
        if {![llength [lsearch -all -inline -glob $names $pattern]]} {
            fail "SRAM_OFFSET_WINDOWS names $pattern, which matches no SRAM"
        }
    }

    set outside {}
    set report [open $report_file w]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival clk $corner]
        foreach name $names {
            set window [sram_window $name]
            if {$window eq ""} {
                close $report
                fail "SRAM_OFFSET_WINDOWS gives no window for $name"
            }
            lassign [dict get $window $corner] least most
            set arrival [sram_clock_arrival [get_pins $name/clk] $corner]
            set offset [expr {$mean - $arrival}]
            set inside [expr {$offset >= $least && $offset <= $most}]
            puts $report [format "%s %s: offset %.1f ps (clk mean %.1f, SRAM clock %.1f), window %s to %s ps, %s" \
                $name $corner $offset $mean $arrival $least $most [expr {$inside ? "inside" : "outside"}]]
            if {!$inside} {
                lappend outside [format "%s is %.1f ps ahead of the clk mean at %s, outside %s to %s ps" \
                    $name $offset $corner $least $most]
            }
        }
    }
    close $report
    return $outside
}
