source $::env(FLOW_DIR)/common.tcl
load_checkpoint 4_pins
read_constraints $::env(SDC_FILE)

# SCAN FLOP SWAP
# Each DFFHQNxN becomes the SDFHxN of its threshold flavour under the same name, with SE on scan_en.
# SI stays open until the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops to scan flops"

# Every flop must now have a scan twin.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        fail "flop [$inst getName] ($master_name) has no scan twin"
    }
}

global_connect
check_supplies

save_checkpoint 5_scan_swap
