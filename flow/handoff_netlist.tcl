source $::env(FLOW_DIR)/common.tcl
load_checkpoint final

# Fill and well-tap cells have no timing view, so a timer would take each for a black box.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_FILE)
