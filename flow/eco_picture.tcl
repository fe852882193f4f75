set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The touched nets are drawn alone over the cells, the new nets in a colour of their own, the used spares
# highlighted, and the view framed around the spares with a margin.
proc read_names {path} {
    set names {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lappend names [lindex $line 0]
    }
    close $file
    return $names
}

proc draw {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [read_names $::env(PICTURE_TOUCHED)] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    set cells {}
    foreach name [read_names $::env(PICTURE_CELLS)] {
        lappend cells [$block findInst $name]
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set margin [ord::microns_to_dbu $::env(PICTURE_MARGIN)]
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::clear_highlights -1
    foreach net $nets {
        gui::highlight_net [$net getName] [expr {[string match $::env(PICTURE_NEW_NETS) [$net getName]] ? 2 : 1}]
    }
    foreach inst $cells {
        gui::highlight_inst [$inst getName] 0
    }
    gui::set_display_controls "Instances/StdCells/*" visible true
    set dbu [ord::microns_to_dbu 1]
    gui::zoom_to [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
        [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]
    save_image -resolution $::env(PICTURE_RESOLUTION) -area [list [expr {($x0 - $margin) / double($dbu)}] \
        [expr {($y0 - $margin) / double($dbu)}] [expr {($x1 + $margin) / double($dbu)}] \
        [expr {($y1 + $margin) / double($dbu)}]] $::env(PICTURE)
}
gui::show draw false
