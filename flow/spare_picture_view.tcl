# View of spare_picture.tcl, run inside the layout viewer

gui::fit
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible false
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {Metal1 Metal2}}]
foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        gui::highlight_inst $name [expr {$used ? 3 : 0}]
    } elseif {[string match u_revision.* $name]} {
        gui::highlight_inst $name 1
    } elseif {[string match antenna_* $name]} {
        gui::highlight_inst $name 2
    }
}
# Nets of a metal-only change, such as the fault output's
if {[info exists ::env(PICTURE_NETS)]} {
    foreach name $::env(PICTURE_NETS) {
        gui::highlight_net $name 4
    }
}
set area [expr {[info exists ::env(PICTURE_AREA)] ? [list -area $::env(PICTURE_AREA)] : {}}]
save_image {*}$area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
