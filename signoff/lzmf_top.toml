# lzmf_top over four lzmf_engine partitions
include = "signoff/lzmf_top.limits.toml"
design = "designs/lzmf_top.json"
patience = 6

[files]
synth = "build/flow/lzmf_top/results/ihp-sg13g2/lzmf_top/base/1_2_yosys.v"
odb = "build/flow/lzmf_top/results/ihp-sg13g2/lzmf_top/base/6_final.odb"
gds = "build/flow/lzmf_top/results/ihp-sg13g2/lzmf_top/base/6_final.gds"

# TopMetal2 space beside a wide line (TM2.bR), which the kit's deck as installed does not mark
# between two wide lines (signoff/rules/tm2_wide_space.drc, make topmetal2-probe)
[decks]
own = ["signoff/rules/tm2_wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "lzmf_engine"
lef = "build/flow/views/lzmf_engine.lef"
gds = "build/flow/lzmf_engine/results/ihp-sg13g2/lzmf_engine/base/6_final.gds"
lib = { slow = "build/flow/views/lzmf_engine_slow.lib", typical = "build/flow/views/lzmf_engine_typ.lib", fast = "build/flow/views/lzmf_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lzmf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzmf_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lzmf_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lzmf_top/bist.sdc"]

# A checker held in its sweep (design review S2). No port can stop a sweep and
# the bench may not reach inside the design, so the fault is planted in a copy
# of the top. The workload run fails when channel 1's first block is committed
# stored after two aborts, the outcome of the specification's replay rules.
[[fault]]
name = "stuck_checker_sweep"
patch = "tests/faults/stuck_checker_sweep.patch"
fails = "bench:run/test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain crosses from an engine or a clock branch into the top's flops"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is eight bits (INJECT_TOKEN), and the register map ignores bits 31:8 of every write"

# Clock and reset crossings (specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done", "u_mbist_ctrl.running", "u_mbist_ctrl.u_request_sync.q", "u_regs.done", "u_regs.handed", "u_regs.u_core_up_sync.q", "u_tap.mbist_request"]
reason = "memory-test status and acknowledge into tck, the TAP's start request into clk, the register request and the core reset state from reg_clk into clk, and the access's completion back into reg_clk, each through lzmf_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_clock_reset_sync.release_n", "u_reg_clock_reset_sync.stage"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through lzmf_reset_sync in reg_clk; the clk side of the handshake follows the withdrawn request and is not reset by it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.release_n", "u_core_reset_sync.stage", "u_core_seen_sync.release_n", "u_core_seen_sync.stage"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through lzmf_reset_sync in clk, and caught by a second lzmf_reset_sync in reg_clk whose output the register port synchronizes again"

[[crossing]]
scheme = "qualified"
from = ["u_regs.field_addr", "u_regs.field_wdata", "u_regs.field_write"]
reason = "taken on reg_clk with the request and held until the next request is taken, and used in clk only under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail"]
to = ["u_tap.dr_shift"]
reason = "the fail bits are held with done and captured only under the synchronised done"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset, asserted and released directly, with tms held high across the release so the TAP stays in Test-Logic-Reset"

[[crossing]]
scheme = "other"
from = ["reg_rst_n", "rst_n", "trst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronisers and runs the reg_clk registers on clk; the tester holds these inputs static in capture"

# Runs for mutants that the main bench leaves alive: a memory test right
# after traffic, parity on a literal skipped by a walk started ahead, and the
# register port in test mode
[[extra_bench]]
top = "lzmf_extra_tb"
files = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/models/sg13g2_tie.v", "tb/lzmf_tb_model.sv", "tests/bench/lzmf_extra_tb.sv"]
inc = ["tb/models"]
timescale = "1ns/1ps"
plusargs = ["+test=mbist_after_traffic", "+test=parity_skipped", "+test=test_mode_registers"]

# Release 1.3: power on the sustained workload at the typical corner, 176.32 mW in release 1.2
[[goal]]
figure = "power_mw"
max = 150
