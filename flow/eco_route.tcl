# The changed nets are routed in a session of their own, read from the connect stage's DEF, in which every other
# signal net holds its wires as special wires. The router takes those as fixed, so no other wire moves.
source $::env(FLOW_DIR)/common.tcl
read_def $build_dir/1_connect.def
set block [ord::get_db_block]
set reports $build_dir/reports

set touched [dict create]
set file [open $build_dir/touched_nets.txt]
while {[gets $file line] >= 0} {
    lassign $line name kind
    dict set touched $name $kind
}
close $file

# HELD NETS
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held: $held nets with $shapes shapes made special"

# ROUTE
set routed {}
foreach name [dict keys $touched] {
    if {[dict get $touched $name] eq "removed"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "touched net $name is missing"
    }
    lappend routed $net
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_routing_adjustments
global_route -allow_congestion -congestion_report_file $reports/2_route_congestion.rpt -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/2_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
set violations 0
set file [open $reports/2_route_drc.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^violation type:} $line]} {
        incr violations
    }
}
close $file
if {$violations > 0} {
    fail "detailed routing of the touched nets left $violations violations ($reports/2_route_drc.rpt)"
}
foreach net $routed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "net [$net getName] has no wires after detailed routing"
    }
}
puts "eco route: [llength $routed] nets routed, every other wire held"
write_def $build_dir/2_route_scratch.def
