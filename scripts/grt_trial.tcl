# Global routing trial on a top clock-tree database, as the flow's global routing stage runs it

# TRIAL_ODB: the 4_cts.odb to route (its .sdc beside it), TRIAL_VIEWS: the engine's views,
# TRIAL_REPORT: congestion report file. TRIAL_PADS moves the clock delay cells that lie beside the
# primaries' clock pins (x 1,500 to 1,560 um, y 1,350 to 1,400 um): "remove" takes them out and joins
# their nets, "shift:DY" moves them DY um, "at:Y" moves their row to Y um.
define_corners slow fast
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
foreach {corner stdcell macro} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$stdcell.lib
    read_liberty -corner $corner ${sram}_$macro.lib
    read_liberty -corner $corner $::env(TRIAL_VIEWS)/lzmf_engine_$corner.lib
}
read_db $::env(TRIAL_ODB)
read_sdc [file rootname $::env(TRIAL_ODB)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Delay cells beside the primaries' clock pins
set edit [expr {[info exists ::env(TRIAL_PADS)] ? $::env(TRIAL_PADS) : ""}]
set moved 0
foreach inst [$block getInsts] {
    if {$edit eq "" || ![string match clk_pad_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < 1500000 || $x > 1560000 || $y < 1350000 || $y > 1400000} {
        continue
    }
    lassign [split $edit :] action value
    switch $action {
        remove {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                } elseif {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        shift {
            $inst setLocation $x [expr {$y + round($value * 1000)}]
        }
        at {
            $inst setLocation $x [expr {round($value * 1000) + $y - 1368360}]
        }
    }
    incr moved
}
utl::info FLW 960 "$moved delay cells changed ($edit)."

source $::env(LZMF_ROOT)/flow/lzmf_top/antennas.tcl
pin_access
set failed [catch {global_route -congestion_report_file $::env(TRIAL_REPORT) -congestion_iterations 50 \
    -congestion_report_iter_step 10 -verbose} message]

set nets 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "TopMetal1"} {
            incr nets
            break
        }
    }
}
utl::info FLW 961 "Global routing [expr {$failed ? "failed: $message" : "passed"}], $nets nets with TopMetal1 guides."
