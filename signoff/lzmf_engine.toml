# lzmf_engine, one of four identical partitions, tested where it stands by the top's bench
include = "signoff/lzmf_engine.limits.toml"
design = "designs/lzmf_engine.json"
patience = 4

[files]
synth = "build/flow/lzmf_engine/results/ihp-sg13g2/lzmf_engine/base/1_2_yosys.v"
odb = "build/flow/lzmf_engine/results/ihp-sg13g2/lzmf_engine/base/6_final.odb"
gds = "build/flow/lzmf_engine/results/ihp-sg13g2/lzmf_engine/base/6_final.gds"

# TopMetal2 space beside a wide line (TM2.bR), which the kit's deck as installed does not mark
# between two wide lines (signoff/rules/tm2_wide_space.drc, make topmetal2-probe)
[decks]
own = ["signoff/rules/tm2_wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lzmf_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzmf_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lzmf_engine/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lzmf_engine/bist.sdc"]

# Release 1.3: power on the sustained workload at the typical corner, 38.67 mW in release 1.2
[[goal]]
figure = "power_mw"
max = 33

# engine port budgets: 30% of the period on each side of the boundary (derivation in constraints/lzmf_engine/ports.sdc)
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The top's extra bench, with the engine where it stands in the top
[[extra_bench]]
top = "lzmf_extra_tb"
files = ["rtl/lzmf_block_buffer.sv", "rtl/lzmf_feeder.sv", "rtl/lzmf_mbist_ctrl.sv", "rtl/lzmf_regs.sv", "rtl/lzmf_replay.sv", "rtl/lzmf_revision.sv", "rtl/lzmf_stagger.sv", "rtl/lzmf_tap.sv", "rtl/lzmf_token_compare.sv", "rtl/lzmf_top.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/models/sg13g2_tie.v", "tb/lzmf_tb_model.sv", "tests/bench/lzmf_extra_tb.sv"]
inc = ["tb/models"]
timescale = "1ns/1ps"
plusargs = ["+test=mbist_after_traffic", "+test=parity_skipped", "+test=test_mode_registers"]
