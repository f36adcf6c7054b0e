# Detailed routing after an ECO round: antenna repair, fill and the supply nets.
# Rerouted long nets can break antenna rules again, so repair and routing repeat. A metal-only
# change passes diodes 0, since a diode is a base-layer cell, and the repair then hops layers only.
proc eco_route {{diodes 1}} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
    detailed_route {*}$route_args

    set repair_args [expr {$diodes ? {} : {-jumper_only}}]
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas {*}$repair_args
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log
    filler_placement $::env(FILL_CELLS)
    global_connect
}
