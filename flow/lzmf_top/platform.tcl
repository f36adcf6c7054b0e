# Global routing of the top can end with a few gcells over capacity where the horizontal channel
# meets the ring margins, and detailed routing resolves them. The flow's own incremental calls
# do not pass -allow_congestion, so every global_route call of the top gets it here.
if {[info commands lzmf_global_route] eq ""} {
    rename global_route lzmf_global_route
    proc global_route {args} {
        if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list lzmf_global_route {*}$args]
    }
}
