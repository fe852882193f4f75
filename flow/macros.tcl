# MACRO PLACEMENT
# Every SRAM has all its pins on one edge (left in R0). Positions count from the core's lower left corner.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set halo $::env(MACRO_HALO)

proc macros_of {master} {
    set found {}
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# The halo box is in the master's frame and turns with the instance, so a pin halo goes on the master's left
# side, which is the pin edge in every orientation.
proc put_macro {inst x y orientation {pin_halo ""} {back_halo ""}} {
    place_macro -macro_name [$inst getName] -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] \
        -orientation $orientation
    set halo_dbu [ord::microns_to_dbu $::halo]
    set pin_dbu [expr {$pin_halo eq "" ? $halo_dbu : [ord::microns_to_dbu $pin_halo]}]
    set back_dbu [expr {$back_halo eq "" ? $halo_dbu : [ord::microns_to_dbu $back_halo]}]
    odb::dbBox_create $inst $pin_dbu $halo_dbu $back_dbu $halo_dbu
    puts [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

set weight_banks [macros_of fakeram7_64x256]
set history_banks [macros_of fakeram_256x64]
set template_store [macros_of fakeram7_128x64]
if {[llength $weight_banks] != 2 || [llength $history_banks] != 2 || [llength $template_store] != 1} {
    fail "expected two weight banks, two history banks and one template store"
}

# Weight banks, stacked against the south and north core edges and flush with the west one. Both pin edges
# face east, and their read windows (the lowest 12.3 um of the pin edge in R0) face each other across mid-height.
# With a band of rows west of them, the placer spread lanes there, and the weight word and activations then
# crossed the banks on M6, the only horizontal layer above their obstructions.
set weight_x 0.0
lassign [size_of [lindex $weight_banks 0]] bank_width bank_height
# Their pin edges carry 520 pins on 46.8 um, and the wires of the read windows turn round the banks' inner corners,
# so the halo on that edge is WEIGHT_PIN_HALO.
put_macro [lindex $weight_banks 0] $weight_x 0.0 R180 $::env(WEIGHT_PIN_HALO)
# The north bank sits one track pitch below the core edge, since placement moves it onto the M4 tracks.
put_macro [lindex $weight_banks 1] $weight_x [expr {$core_height - $bank_height - 0.096}] MY $::env(WEIGHT_PIN_HALO)

# The space between the banks is kept from global placement, because logic packed there crowded its mouth, where
# the read windows' wires leave. Repair and legalization may still put buffers into it.
set channel_bottom [expr {$core_y + $bank_height + $halo}]
set channel_top [expr {$core_y + $core_height - $bank_height - 0.096 - $halo}]
set channel [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$core_x + $weight_x}]] \
    [ord::microns_to_dbu $channel_bottom] [ord::microns_to_dbu [expr {$core_x + $weight_x + $bank_width}]] \
    [ord::microns_to_dbu $channel_top]]
$channel setSoft

# History banks side by side on the south edge of the detection band, pin edges facing each other across
# the fitter. The east one is flush with the core edge, so no short rows remain beside it.
set fitter_gap 26.0
lassign [size_of [lindex $history_banks 0]] history_width history_height
set history_east_x [expr {$core_width - $history_width}]
set history_west_x [expr {$history_east_x - $fitter_gap - $history_width}]
# The even history bank and the template store stand in a wall 16.7 um wide whose only horizontal layer is M6, and
# the template store's read words to the register block (u_fitter.tp_rdata) go round its north-west corner. Both
# macros keep WALL_HALO on the wall's west face, so that wires rising to M6 there have room.
put_macro [lindex $history_banks 0] $history_west_x 0.0 MY "" $::env(WALL_HALO)
put_macro [lindex $history_banks 1] $history_east_x 0.0 R0

# Template store on the west history bank, facing the fitter too. Its pin edge is the densest, 140 pins on
# 21.6 um, and the mouth in front of it was the tightest spot of global routing, so its halo there is wider.
put_macro [lindex $template_store 0] $history_west_x [expr {$history_height + 2 * $halo}] MY $::env(TEMPLATE_PIN_HALO) \
    $::env(WALL_HALO)
