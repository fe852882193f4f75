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

# PORT NETS
# The tree stage drives each scan_out port from a buffer on a net of another name, which the writer would join to
# the port by an assign statement. Such a net takes its port's name here, in this session's copy only, and the
# hand-off parasitics rename it alike.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    if {[llength [$net getBTerms]] != 1} {
        fail "net [$net getName] joins [llength [$net getBTerms]] ports, which only an assign statement can write"
    }
    if {[$block findNet $name] ne "NULL"} {
        fail "port $name is on net [$net getName], and another net already has its name"
    }
    puts "port net: [$net getName] -> $name"
    $net rename $name
    incr renamed
}
puts "$renamed port nets take their port's name"

write_verilog -remove_cells $physical $::env(VIEW_FILE)
