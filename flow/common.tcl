# KIT VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

set build_dir $::env(BUILD_DIR)
set design_top $::env(TOP)

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# CHECKPOINTS
proc load_checkpoint {name} {
    read_db $::build_dir/$name.odb
}

proc save_checkpoint {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# CONSTRAINTS
# Every object that the SDC names must exist, so the reader's messages are captured and a miss stops the stage.
proc read_constraints {sdc} {
    utl::redirectStringBegin
    read_sdc $sdc
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    foreach line [split $messages "\n"] {
        if {[regexp {not found|matches nothing|no objects} $line]} {
            fail "constraint names a missing object: $line"
        }
    }
    source $::platform/setRC.tcl
}

# Spare flops have their clock pins tied low, so the timer lists them as unclocked.
proc spare_clock_line {line} {
    expr {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line] ||
        [regexp {^\s+spare_\S+/CLK$} $line]}
}

# Before the chains are stitched, open SI pins are the only endpoints that may lack a constraint.
proc check_constrained {{scan_stitched 1}} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set report [utl::redirectStringEnd]
    set block [ord::get_db_block]
    set problems {}
    foreach line [split $report "\n"] {
        if {[string trim $line] eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
        if {[spare_clock_line $line]} continue
        if {!$scan_stitched && [regexp {^\s+(.*)/SI$} $line -> name]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} continue
        }
        lappend problems $line
    }
    if {[llength $problems]} {
        puts [join $problems "\n"]
        fail "timing setup is not clean"
    }
}

# ROUTING CAPACITY
proc set_routing_adjustments {} {
    foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# SUPPLIES
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        fail "$open supply pins are not on a supply net"
    }
}

# MACROS
proc macro_insts {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [macro_insts]
    foreach inst $macros {
        set name [$inst getName]
        if {![$inst isFixed]} {
            fail "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        if {[$inst getHalo] eq "NULL"} {
            fail "macro $name has no halo"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {$first eq $second} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
}

# PADDED CONES
# The logic between the registers that match a pattern and the next registers is given empty sites on both sides,
# so that the placer spreads a cone whose wires outnumber its cells' area (runs/congestion.rst, Release 3.0).
proc padded_cone_cells {patterns} {
    set block [ord::get_db_block]
    set cells {}
    set seen [dict create]
    set front {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend front [$iterm getNet]
                    }
                }
                break
            }
        }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] || [$inst isFixed]} continue
                lappend cells $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $cells
}

proc pad_cones {} {
    if {$::env(PADDED_CONES) eq ""} return
    set cells [padded_cone_cells $::env(PADDED_CONES)]
    if {![llength $cells]} {
        fail "PADDED_CONES ($::env(PADDED_CONES)) matches no logic"
    }
    set names [lmap inst $cells {$inst getName}]
    set_placement_padding -instances $names -left $::env(CONE_PADDING) -right $::env(CONE_PADDING)
    puts "padded cones: [llength $cells] cells, $::env(CONE_PADDING) sites each side"
}
