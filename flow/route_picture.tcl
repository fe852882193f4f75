set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls act only in the viewer, so the picture is drawn from inside it.
# PICTURE_NETS chooses what is drawn over the cells: clock, signal or nothing. Supplies and fillers are left out.
proc draw {} {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set nets [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : ""}]
    if {$nets eq "clock"} {
        gui::set_display_controls "Nets/Clock" visible true
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
        gui::set_display_controls "Instances/StdCells/Sequential" visible true
    } elseif {$nets eq "signal"} {
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    } else {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
    save_image -resolution $resolution $::env(PICTURE)
}
gui::show draw false
