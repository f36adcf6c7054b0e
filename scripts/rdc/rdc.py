#!/usr/bin/env python3
# Reset-domain crossings in the top's RTL, judged against an allow list

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

BLACK_BOXES = ["lzmf_engine", "lzmf_sram_1p_512x64", "lzmf_clock_gate", "lzmf_test_clock_mux"]
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
          "RM_IHPSG13_2P_512x16_c2_bm_bist"]
FUNCTIONAL_ZERO = ["test_mode", "scan_en"]
RESET_SYNC_FILE = "lzmf_reset_sync.sv"

# Flop pins by role: shared by all bits, or one bit each
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
              "$sdff", "$sdffe", "$sdffce"}
ASYNC_SHARED = ["ARST", "ALOAD"]
ASYNC_BITWISE = ["SET", "CLR", "AD"]
DATA_SHARED = ["EN", "SRST"]
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}


def fail(message):
    print(f"RDC FAIL: {message}")
    sys.exit(1)


def run_yosys(design, out_dir):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    libs = [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    libs += [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in MACROS]
    for path in libs + design["files"]:
        if not Path(path).is_file():
            fail(f"missing file {path}")

    top = design["top"]
    netlist = out_dir / f"{top}.json"
    netlist.unlink(missing_ok=True)
    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    script = [f"read_liberty -lib {path}" for path in libs]
    script += [f"read_slang --top {top} {boxes} {' '.join(design['files'])}", f"hierarchy -top {top}"]

    # functional mode
    for port in FUNCTIONAL_ZERO:
        script += [f"delete -port {top}/{port}", f"connect -set {port} 1'b0"]

    # Flops stay whole, so that each keeps the name of its register. Logic goes to single gates.
    script += ["opt_expr", "opt_clean", "techmap t:$*ff* %n", "opt_expr", "opt_clean",
               f"write_json {netlist}"]
    (out_dir / "rdc.ys").write_text("\n".join(script) + "\n")

    with open(out_dir / "yosys.log", "w") as log:
        try:
            result = subprocess.run(["yosys", "-q", "-s", str(out_dir / "rdc.ys")], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            fail("yosys timed out")
    if result.returncode != 0 or not netlist.is_file():
        fail(f"yosys failed, see {out_dir / 'yosys.log'}")
    data = json.loads(netlist.read_text())
    if top not in data.get("modules", {}):
        fail(f"no module {top} in the yosys netlist")
    module = data["modules"][top]
    for port in FUNCTIONAL_ZERO:
        if port in module["ports"] or set(module["netnames"].get(port, {}).get("bits", ["0"])) != {"0"}:
            fail(f"{port} is not held at 0")
    return module


class Netlist:
    def __init__(self, module, clock_ports):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = defaultdict(list)
        self.flops = {}

        for name, cell in self.cells.items():
            kind = cell["type"]
            known = kind in GATES or kind in FLOP_TYPES or kind in BLACK_BOXES or kind.startswith("sg13g2_tie")
            if not known or "port_directions" not in cell:
                fail(f"unparsed cell {name} of type {kind}")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if cell["port_directions"][pin] == "output":
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

        # one node for each flop bit
        for name, cell in self.cells.items():
            if cell["type"] not in FLOP_TYPES:
                continue
            connections = cell["connections"]
            register = name.removeprefix("$driver$")
            source = Path(cell["attributes"].get("src", "").split(":")[0]).name
            for index, q in enumerate(connections["Q"]):
                shared = [b for pin in ASYNC_SHARED for b in connections.get(pin, [])]
                bitwise = [connections[pin][index] for pin in ASYNC_BITWISE if pin in connections]
                data = [b for pin in DATA_SHARED for b in connections.get(pin, [])]
                self.flops[(name, index)] = {
                    "register": register,
                    "q": q,
                    "async": shared + bitwise,
                    "data": data + [connections["D"][index]],
                    "clock": connections["CLK"][0],
                    "reset_sync": source == RESET_SYNC_FILE,
                }
        self.flop_of = {flop["q"]: key for key, flop in self.flops.items()}

        for key, flop in self.flops.items():
            flop["root"] = self.clock_root(flop["clock"], clock_ports)
            if flop["root"] is None:
                fail(f"clock of {flop['register']} reaches no clock port")

    def port_bits(self, port):
        if port not in self.ports:
            fail(f"port {port} not found")
        return self.ports[port]["bits"]

    def clock_root(self, bit, clock_ports):
        for _ in range(len(self.cells)):
            for port in clock_ports:
                if bit in self.port_bits(port):
                    return port
            if bit not in self.drivers:
                return None
            cell = self.cells[self.drivers[bit][0]]
            if cell["type"] == "lzmf_clock_gate":
                bit = cell["connections"]["clk"][0]
            elif cell["type"] == "lzmf_test_clock_mux":
                bit = cell["connections"]["func_clk"][0]
            elif cell["type"] == "$_BUF_":
                bit = cell["connections"]["A"][0]
            else:
                return None
        return None

    def gate_inputs(self, name):
        return [b for pin, bits in self.cells[name]["connections"].items()
                if self.cells[name]["port_directions"][pin] == "input" for b in bits]

    def gate_outputs(self, name):
        return [b for pin, bits in self.cells[name]["connections"].items()
                if self.cells[name]["port_directions"][pin] == "output" for b in bits]


# Flop bits whose asynchronous set or clear the port can assert, through logic and through the
# clears of other flops (reset synchronizers)
def reset_reach(netlist, port):
    seen = set(netlist.port_bits(port))
    stack = list(seen)
    cleared = set()
    async_pins = defaultdict(list)
    for key, flop in netlist.flops.items():
        for bit in flop["async"]:
            async_pins[bit].append(key)
    while stack:
        bit = stack.pop()
        outputs = []
        for name, _, _ in netlist.loads.get(bit, []):
            if netlist.cells[name]["type"] in GATES:
                outputs += netlist.gate_outputs(name)
        for key in async_pins.get(bit, []):
            cleared.add(key)
            outputs.append(netlist.flops[key]["q"])
        for out in outputs:
            if out not in seen:
                seen.add(out)
                stack.append(out)
    return cleared


# For every flop bit, the flop bits that reach its data or enable through logic
def flop_fanin(netlist):
    cone = {}

    def sources(bit):
        stack = [(bit, False)]
        open_bits = set()
        while stack:
            current, expanded = stack.pop()
            if current in cone:
                continue
            driver = netlist.drivers.get(current)
            if current in netlist.flop_of:
                cone[current] = frozenset([netlist.flop_of[current]])
            elif driver is None or netlist.cells[driver[0]]["type"] not in GATES:
                cone[current] = frozenset()
            elif expanded:
                cone[current] = frozenset().union(*(cone[b] for b in netlist.gate_inputs(driver[0])))
                open_bits.discard(current)
            elif current in open_bits:
                fail(f"combinational loop through {driver[0]}")
            else:
                open_bits.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in netlist.gate_inputs(driver[0]) if b not in cone)
        return cone[bit]

    fanin = {}
    for key, flop in netlist.flops.items():
        bits = list(flop["data"])

        # a clock gate's enable counts as an enable of every flop behind it
        clock = flop["clock"]
        while clock in netlist.drivers and netlist.cells[netlist.drivers[clock][0]]["type"] == "lzmf_clock_gate":
            gate = netlist.cells[netlist.drivers[clock][0]]
            bits += gate["connections"]["enable"]
            clock = gate["connections"]["clk"][0]

        fanin[key] = set().union(*(sources(b) for b in bits))
    return fanin


def pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


def load_allowed(path):
    if not path.is_file():
        fail(f"missing allow list {path}")
    entries = tomllib.loads(path.read_text()).get("allow", [])
    for entry in entries:
        if set(entry) != {"reset", "source", "destination", "reason"} or not entry["reason"].strip():
            fail(f"allow entry {entry} needs exactly reset, source, destination and a reason")
        entry["source_pattern"] = pattern(entry["source"])
        entry["destination_pattern"] = pattern(entry["destination"])
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/lzmf_top.json")
    parser.add_argument("--allowed", default="scripts/rdc/allowed.toml")
    parser.add_argument("--out", default="build/rdc")
    args = parser.parse_args()

    if not Path(args.design).is_file():
        fail(f"missing design description {args.design}")
    design = json.loads(Path(args.design).read_text())
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    clock_ports = [clock["port"] for clock in design["clocks"]]
    allowed = load_allowed(Path(args.allowed))
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(run_yosys(design, out_dir), clock_ports)
    if not netlist.flops:
        fail("no flops in the netlist")
    print(f"{len(netlist.flops)} flop bits in {design['top']}")

    # crossings by register
    fanin = flop_fanin(netlist)
    crossings = set()
    for reset in resets:
        cleared = reset_reach(netlist, reset)
        if not cleared:
            fail(f"{reset} clears no flop")
        print(f"{reset} clears {len(cleared)} flop bits")
        for destination, sources in fanin.items():
            if destination in cleared:
                continue
            to = netlist.flops[destination]
            for source in sources & cleared:
                origin = netlist.flops[source]
                if origin["root"] != to["root"] or (origin["reset_sync"] and to["reset_sync"]):
                    continue
                crossings.add((reset, to["root"], origin["register"], to["register"]))

    # judgement
    used = [0] * len(allowed)
    failures = []
    lines = []
    for reset, clock, source, destination in sorted(crossings):
        verdict = "FAIL"
        for index, entry in enumerate(allowed):
            if (entry["reset"] == reset and entry["source_pattern"].fullmatch(source)
                    and entry["destination_pattern"].fullmatch(destination)):
                verdict = f"allowed {index + 1}"
                used[index] += 1
                break
        line = f"{verdict:<11} {reset:<10} {clock:<8} {source} -> {destination}"
        lines.append(line)
        if verdict == "FAIL":
            failures.append(line)
    for index, entry in enumerate(allowed):
        print(f"allow entry {index + 1} ({entry['reset']} {entry['source']} -> {entry['destination']}): "
              f"{used[index]} crossings")
        if used[index] == 0:
            failures.append(f"FAIL        allow entry {index + 1} matches nothing")

    (out_dir / "crossings.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(failures))
    print(f"{len(crossings)} crossings, {len(failures)} failures, all listed in {out_dir / 'crossings.txt'}")
    if failures:
        print("RDC FAIL")
        sys.exit(1)
    print("RDC PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
