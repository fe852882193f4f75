source $::env(FLOW_DIR)/common.tcl
load_checkpoint 3_pdn
read_constraints $::env(SDC_FILE)

# PINS
# Every signal pin stands where release 1.0 put it, so that a later release drops into the chip's top unchanged.
# Release 1.0 chose them by edge: the clock at the middle of the south edge under the root of the tree, each scan
# chain's pair under its column of registers with rst_n and scan_en between them, the sample bus at mid-height of
# the west edge, the events on the east edge above the history banks and the AHB-Lite port on the north edge.
source $::env(PIN_FILE)

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    fail "no position for [llength $unplaced] pins: [lrange $unplaced 0 9]"
}

save_checkpoint 4_pins
