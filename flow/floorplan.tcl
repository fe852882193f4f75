source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(NETLIST)
link_design $design_top
read_constraints $::env(SDC_FILE)

# CORE OUTLINE
# The core holds the cells as scan flops, with room for the clock tree, hold buffers and repair (growth), and
# the macros, at the planned utilization and a 2:1 aspect. A frozen outline is given as CORE_SIZE instead.
set block [ord::get_db_block]
set db [ord::get_db]
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set tallest_macro 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set tallest_macro [expr {max($tallest_macro, [ord::dbu_to_microns [$master getHeight]])}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive flavour]} {
        set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
        set scan_area [expr {$scan_area + [master_area $scan_master] - $area}]
    }
}
set site_width 0.054
set row_height 0.270
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
} else {
    set core_area [expr {(($cell_area + $scan_area) * $::env(CELL_GROWTH) + $macro_area) / $::env(CORE_UTILIZATION)}]
    set core_height [expr {sqrt($core_area / 2.0)}]
    # The two weight banks stack in the core's height with their halos and a few rows between them.
    set least_height [expr {2 * $tallest_macro + 4 * $::env(MACRO_HALO) + 20 * $row_height}]
    if {$core_height < $least_height} {
        puts "core height raised from [format %.3f $core_height] um to hold the weight bank stack"
        set core_height $least_height
    }
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set core_width [expr {ceil(2.0 * $core_height / $site_width) * $site_width}]
}
puts [format "cells %.1f um2, scan flops %.1f um2 more, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $scan_area $macro_area $core_width $core_height]

# The margin between die and core leaves room for the pins' wires.
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
source $::env(FLOW_DIR)/macros.tcl
check_macros

# TAPS
# Taps also stand at both ends of every row piece, so short rows beside a macro keep their wells tied.
set halo $::env(MACRO_HALO)
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

save_checkpoint 2_floorplan
