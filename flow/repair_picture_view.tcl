# View of repair_picture.tcl, run inside the layout viewer. The hold stage's buffers are told from
# the rounds' by the instance list that PICTURE_BEFORE names, the database before that stage.

gui::fit
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible false
# Cells only, so that the highlighted ones show against the rows
set before [dict create]
set stream [open $::env(PICTURE_BEFORE)]
foreach name [split [read $stream] \n] {
    dict set before $name 1
}
close $stream
set counts [dict create hold 0 delay 0 drive 0]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco_drive_* $name]} {
        gui::highlight_inst $name 0
        dict incr counts drive
    } elseif {[string match eco_hold_delay_* $name]} {
        gui::highlight_inst $name 1
        dict incr counts delay
    } elseif {[string match hold* $name] && ![dict exists $before $name]} {
        gui::highlight_inst $name 2
        dict incr counts hold
    }
}
puts "highlighted: [dict get $counts drive] drive buffers, [dict get $counts delay] delay cells, [dict get $counts hold] hold buffers of the hold stage"
set area [expr {[info exists ::env(PICTURE_AREA)] ? [list -area $::env(PICTURE_AREA)] : {}}]
save_image {*}$area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
