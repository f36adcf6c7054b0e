#!/usr/bin/env python3
"""Writes designs/lzmf_top.json and designs/lzmf_engine.json from the RTL file lists below."""

import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

SHARED = [
    "rtl/lzmf_pkg.sv",
    "rtl/lzmf_sync.sv",
    "rtl/lzmf_reset_sync.sv",
    "rtl/lzmf_clock_gate.sv",
    "rtl/lzmf_test_clock_mux.sv",
    "rtl/lzmf_sram_2p_512x32.sv",
    "rtl/lzmf_sram_2p_512x16.sv",
    "rtl/lzmf_sram_1p_512x64.sv",
    "rtl/lzmf_mbist.sv",
]

ENGINE = [
    "rtl/lzmf_history_parity.sv",
    "rtl/lzmf_lookahead.sv",
    "rtl/lzmf_hash_insert.sv",
    "rtl/lzmf_chain_walk.sv",
    "rtl/lzmf_match_select.sv",
    "rtl/lzmf_compare.sv",
    "rtl/lzmf_token_out.sv",
    "rtl/lzmf_engine.sv",
]

TOP = sorted(
    str(path.relative_to(ROOT))
    for path in (ROOT / "rtl").glob("*.sv")
    if str(path.relative_to(ROOT)) not in SHARED + ENGINE
)

MACROS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]

# The revision's tie cells are the library's own; the bench has a model of each
MODELS = [f"tb/models/{name}.v" for name in MACROS] + ["tb/models/sg13g2_tie.v"]

# The memory models and the bench include tb/models/lzmf_fault.svh
BENCH_INCLUDE = ["tb/models"]

RUNS = [
    "+test=workload",
    "+test=random_backpressure",
    "+test=inject_token",
    "+test=inject_parity",
    "+test=reset_core",
    "+test=reset_reg",
    "+test=reset_tap",
    "+test=reset_all",
    "+test=registers",
    "+test=mbist",
    "+test=mbist_fault +faults=tb/mbist_faults.txt",
    "+test=directed",
]

BENCH = sorted(
    str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*.sv") if path.name != "lzmf_tb.sv"
) + ["tb/lzmf_tb.sv"]

CLOCKS = [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0},
]

COMMON = {
    "inc": [],
    "spec": "doc/specification.rst",
    "model": "model/lzmf_model.py",
    "macros": MACROS,
    "platform": "ihp-sg13g2",
    "goal": {"figure": "bench_cycles_per_byte", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

top = {
    "top": "lzmf_top",
    "files": SHARED + ENGINE + TOP,
    "clocks": CLOCKS,
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "reg_rst_n", "active": "low", "sync": False},
        {"port": "trst_n", "active": "low", "sync": False},
    ],
    "bench": {
        "top": "lzmf_tb",
        "files": MODELS + BENCH,
        "inc": BENCH_INCLUDE,
        "data": ["tests/cases/*.hex", "tests/cases/cases.txt", "tb/mbist_faults.txt"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": RUNS,
    },
    "flow": {"config": "flow/lzmf_top/config.mk", "sdc": ["constraints/lzmf_top.sdc"]},
    **COMMON,
}
top["macros"] = MACROS + ["lzmf_engine"]

engine = {
    "top": "lzmf_engine",
    "files": SHARED + ENGINE,
    "clocks": [CLOCKS[0]],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {
        "top": "lzmf_tb",
        "files": TOP + MODELS + BENCH,
        "inc": BENCH_INCLUDE,
        "data": ["tests/cases/*.hex", "tests/cases/cases.txt", "tb/mbist_faults.txt"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "instance": "dut.u_ch0_primary",
        "plusargs": RUNS,
    },
    "flow": {"config": "flow/lzmf_engine/config.mk", "sdc": ["constraints/lzmf_engine.sdc"]},
    **COMMON,
}
engine["macros"] = MACROS[:2]

for name, table in (("lzmf_top", top), ("lzmf_engine", engine)):
    text = json.dumps(table, indent=2) + "\n"
    (ROOT / "designs" / f"{name}.json").write_text(text)
