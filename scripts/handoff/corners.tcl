# Cell, memory and engine Liberty of the corners in handoff_corners, one scene each

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(HANDOFF_VIEWS)

# The memories are characterized at -55 C for the fast corner, the cells at -40 C
set suffixes {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}}
set memories [dict get {
    lzmf_engine {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
    lzmf_top {RM_IHPSG13_1P_512x64_c2_bm_bist}
} $::env(HANDOFF_LEVEL)]

define_corners {*}$handoff_corners
foreach corner $handoff_corners {
    lassign [dict get $suffixes $corner] cell_suffix sram_suffix
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_$cell_suffix.lib
    foreach memory $memories {
        read_liberty -corner $corner $sram/lib/${memory}_${corner}_$sram_suffix.lib
    }
    if {$::env(HANDOFF_LEVEL) eq "lzmf_top"} {
        read_liberty -corner $corner $views/lzmf_engine_$corner.lib
    }
}
