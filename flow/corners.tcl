# TIMING CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAMs have one view, which serves both corners.
# The common session file would read the slow views into every corner, so it is given no Liberty here.
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}
set ::env(LIB_FILES) {}
set ::env(MACRO_LIB_FILES) {}
source $::env(FLOW_DIR)/common.tcl

# Once the tree is built the port delays carry a reference pin, and the timer then lists an input that drives
# nothing (ahb_htrans[0], which the slave never reads) as an unconstrained endpoint. Such inputs are let through.
proc check_constrained_on_tree {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set report [utl::redirectStringEnd]
    set block [ord::get_db_block]
    set problems {}
    foreach line [split $report "\n"] {
        if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} continue
        if {[spare_clock_line $line]} continue
        set bterm [$block findBTerm [string trim $line]]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} continue
        lappend problems $line
    }
    if {[llength $problems]} {
        puts [join $problems "\n"]
        fail "timing setup is not clean"
    }
}
