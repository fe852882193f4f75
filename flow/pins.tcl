source $::env(FLOW_DIR)/common.tcl
load_checkpoint 3_pdn
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_y [ord::dbu_to_microns [$core yMin]]
set die_y [ord::dbu_to_microns [$die yMin]]

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

# SOUTH EDGE
# The core clock enters at the middle of the south edge, under the root of the tree.
set middle [expr {$core_x + $core_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_y] -force_to_die_boundary

# Chains 0 to 14 are stitched by columns of the core registers from west to east, so each chain's pins
# stand under the middle of its column. Chain 15, the fabric registers, gets the west end of the edge.
set columns 15
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < $columns} {
        set x [expr {$core_x + ($chain + 0.5) * $core_width / $columns}]
    } else {
        set x [expr {$core_x + 4.0}]
    }
    if {abs($x - $middle) < 1.0} {
        set x [expr {$x - 3.0}]
    }
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 1.0}] $die_y] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 1.0}] $die_y] -force_to_die_boundary
}
set_io_pin_constraint -pin_names {rst_n scan_en} -region bottom:*

# WEST EDGE
# The sample bus enters at mid-height, where the ADC deserializer abuts the block.
set low [expr {$core_y + $core_height / 2.0 - 8.0}]
set high [expr {$core_y + $core_height / 2.0 + 8.0}]
set_io_pin_constraint -pin_names [port_names {s_valid s_data[*]}] -region left:$low-$high

# EAST EDGE
# Events leave above the history banks, which are flush with the east core edge.
set top_of_banks 0.0
foreach inst [macro_insts] {
    set box [$inst getBBox]
    if {[$box xMax] == [$core xMax]} {
        set top_of_banks [expr {max($top_of_banks, [ord::dbu_to_microns [$box yMax]])}]
    }
}
set low [expr {$top_of_banks + $::env(MACRO_HALO) + 2.0}]
set high [expr {$core_y + $core_height - 2.0}]
set_io_pin_constraint -pin_names [port_names {ev_valid[*] ev_data[*]}] -region right:$low-$high

# NORTH EDGE
set_io_pin_constraint -pin_names [port_names {hclk hresetn ahb_*}] -region top:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4.0 -min_distance 2 -min_distance_in_tracks

save_checkpoint 4_pins
