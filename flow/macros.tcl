# MACRO PLACEMENT
# Every SRAM has all its pins on one edge (left in R0). MACRO_PLACES gives each SRAM by instance pattern: its lower
# left corner from the core's lower left corner, its orientation, and its halos on the pin edge and the back edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set halo $::env(MACRO_HALO)

# The halo box is in the master's frame and turns with the instance, so a pin halo goes on the master's left
# side, which is the pin edge in every orientation.
proc put_macro {inst x y orientation pin_halo back_halo} {
    place_macro -macro_name [$inst getName] -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] \
        -orientation $orientation
    set halo_dbu [ord::microns_to_dbu $::halo]
    odb::dbBox_create $inst [ord::microns_to_dbu $pin_halo] $halo_dbu [ord::microns_to_dbu $back_halo] $halo_dbu
    puts [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

set unplaced [macro_insts]
foreach {pattern x y orientation pin_halo back_halo} $::env(MACRO_PLACES) {
    set found {}
    foreach inst $unplaced {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "macro pattern $pattern matches [llength $found] unplaced SRAMs"
    }
    put_macro [lindex $found 0] $x $y $orientation $pin_halo $back_halo
    set unplaced [lsearch -all -inline -exact -not $unplaced [lindex $found 0]]
}
if {[llength $unplaced]} {
    fail "no place for [llength $unplaced] SRAMs"
}

# SOFT BLOCKAGES
# Areas kept from global placement, each as a box from the core's lower left corner. Repair and legalization may
# still put buffers into them.
foreach {left bottom right top} $::env(SOFT_BLOCKAGES) {
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$core_x + $left}]] [ord::microns_to_dbu [expr {$core_y + $bottom}]] \
        [ord::microns_to_dbu [expr {$core_x + $right}]] [ord::microns_to_dbu [expr {$core_y + $top}]]]
    $blockage setSoft
}
