# View of clock_picture.tcl, run inside the layout viewer

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Flywires only" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Nets of clk: from the port through every cell whose output is a clock net
set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    gui::highlight_net [$net getName] 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK" && $next ni $nets} {
                lappend nets $next
            }
        }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
