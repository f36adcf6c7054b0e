# Scan shift and TAP-started memory test on the final netlists, included by the top Makefile

ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
ENGINE_CHAIN_FILE ?= $(ENGINE_CHAINS)
TOP_CHAIN_FILE ?= $(TOP_CHAINS)

# GATE_FAULT=1 runs the same benches on planted faults, and every run must then fail
GATE_FAULT ?= 0
GATE_BUILD = build/gate
GATE_WORK = $(GATE_BUILD)/$(if $(filter 1,$(GATE_FAULT)),fault,$(if $(filter 1,$(GATE_DUMP)),dump,pass))
GATE_THREADS = 2

# Cells come from the Liberty functions, with our own clock gates in place of the state tables
# that the reader skips. The cells have no delays. Verilator settles every clock net of a time
# step before any flop takes its new value, so the clock tree causes no race.
GATE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_CELLS = $(GATE_BUILD)/cells.v scripts/gate/clock_gates.v
GATE_MEMORIES_2P = tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v
GATE_MEMORIES = $(GATE_MEMORIES_2P) tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
GATE_INCLUDES = scripts/gate/lzmf_top_dut.svh tb/models/lzmf_fault.svh

# Flops and memories start from random values, so that nothing rests on an all-zero start
GATE_SEED ?= 1
GATE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -j $(GATE_THREADS) -Iscripts/gate -Itb/models
GATE_RANDOM = +verilator+rand+reset+2 +verilator+seed+$(GATE_SEED)

# The chain files and netlists come from the flow. They are checked here rather than named as
# prerequisites, so that no gate target ever starts the flow.
define gate_inputs
	@for file in $(1); do \
		test -s $$file || { echo "$@: $$file is missing (run the flow and make scan-chains first)"; exit 1; }; \
	done
endef

# Runs a bench and passes only on its own pass line. $(1): binary and arguments, $(2): log,
# $(3): pass line
define gate_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); $(1) > $(2) 2>&1; status=$$?; \
	grep -v '^- ' $(2); echo "$(notdir $(2)): $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && tail -n 20 $(2) | grep -q '^$(3)'
endef

.PHONY: acceptance scan-shift scan-shift-engine scan-shift-top scan-shift-top-engines scan-breaks \
	mbist-gate mbist-svf mbist-faults gate-netlist

# Netlist of any database, for a level that has no final netlist yet. The database is no
# prerequisite, so that this never starts the flow.
#   make gate-netlist GATE_ODB=X.odb GATE_NETLIST=build/gate/netlists/X.v
gate-netlist:
	@test -n "$(GATE_ODB)" -a -n "$(GATE_NETLIST)" || { echo "gate-netlist: set GATE_ODB and GATE_NETLIST"; exit 1; }
	@mkdir -p $(dir $(GATE_NETLIST))
	GATE_ODB=$(GATE_ODB) GATE_NETLIST=$(GATE_NETLIST) openroad -no_splash -exit -log $(GATE_NETLIST:.v=.log) \
		scripts/gate/write_netlist.tcl > /dev/null

$(GATE_BUILD)/cells.v: $(GATE_LIBERTY) flow/gate.mk
	@mkdir -p $(@D)
	yosys -q -l $(GATE_BUILD)/cells.log -p "read_liberty -ignore_miss_func $(GATE_LIBERTY); write_verilog -noattr $@"

# Planted faults: one flop skipped on every chain of each level's netlist, and read faults on
# port A of the macros of the first memory-fault run
ifeq ($(GATE_FAULT),1)
GATE_ENGINE_SCAN_NETLIST = $(GATE_WORK)/lzmf_engine_fault.v
GATE_TOP_SCAN_NETLIST = $(GATE_WORK)/lzmf_top_fault.v
GATE_MBIST_FAULTS = $(firstword $(shell tclsh scripts/gate/mbist_faults.tcl 0))

$(GATE_WORK)/lzmf_engine_fault.v: $(ENGINE_NETLIST) scripts/gate/plant_fault.tcl
	$(call gate_inputs,$(ENGINE_CHAIN_FILE))
	@mkdir -p $(@D)
	tclsh scripts/gate/plant_fault.tcl $(ENGINE_NETLIST) $(ENGINE_CHAIN_FILE) $@ > $(@:.v=.plant) || { cat $(@:.v=.plant); exit 1; }
	@cat $(@:.v=.plant)

$(GATE_WORK)/lzmf_top_fault.v: $(TOP_NETLIST) scripts/gate/plant_fault.tcl
	$(call gate_inputs,$(TOP_CHAIN_FILE))
	@mkdir -p $(@D)
	tclsh scripts/gate/plant_fault.tcl $(TOP_NETLIST) $(TOP_CHAIN_FILE) $@ > $(@:.v=.plant) || { cat $(@:.v=.plant); exit 1; }
	@cat $(@:.v=.plant)
else
GATE_ENGINE_SCAN_NETLIST = $(ENGINE_NETLIST)
GATE_TOP_SCAN_NETLIST = $(TOP_NETLIST)
GATE_MBIST_FAULTS =
endif

# Scan shift of the engine alone, of the top with all four engines, and in fault runs of the
# intact top with the broken engines
GATE_SCAN_ENGINE_SOURCES = $(GATE_CELLS) $(GATE_MEMORIES_2P) $(GATE_ENGINE_SCAN_NETLIST) \
	scripts/gate/scan_shift.sv scripts/gate/scan_engine_tb.sv
GATE_SCAN_TOP_SOURCES = $(GATE_CELLS) $(GATE_MEMORIES) $(ENGINE_NETLIST) $(GATE_TOP_SCAN_NETLIST) \
	scripts/gate/scan_shift.sv scripts/gate/scan_top_tb.sv
GATE_SCAN_TOP_ENGINES_SOURCES = $(GATE_CELLS) $(GATE_MEMORIES) $(GATE_ENGINE_SCAN_NETLIST) $(TOP_NETLIST) \
	scripts/gate/scan_shift.sv scripts/gate/scan_top_tb.sv
GATE_MBIST_SOURCES = $(GATE_CELLS) $(GATE_MEMORIES) $(ENGINE_NETLIST) $(TOP_NETLIST) rtl/lzmf_pkg.sv scripts/gate/mbist_tb.sv

# GATE_DUMP=1 writes a VCD of GATE_DUMP_CYCLES clk cycles from cycle GATE_DUMP_START for the
# IR-drop load. The test runs from about cycle 1,500 to 12,000, so the default window lies in its
# middle. That run ends with the window and so does not judge the test.
GATE_DUMP ?= 0
GATE_DUMP_START ?= 5000
GATE_DUMP_CYCLES ?= 2000
GATE_DUMP_VCD ?= $(GATE_BUILD)/dump/mbist.vcd
ifeq ($(GATE_DUMP),1)
GATE_MBIST_SOURCES += scripts/ir/mbist_dump.sv
GATE_MBIST_TOP = mbist_dump
GATE_MBIST_TRACE = --trace --trace-underscore
GATE_MBIST_ARGS = +dump_file=$(GATE_DUMP_VCD) +dump_start=$(GATE_DUMP_START) +dump_cycles=$(GATE_DUMP_CYCLES)
GATE_MBIST_PASS = MBIST DUMP
else
GATE_MBIST_TOP = mbist_tb
GATE_MBIST_ARGS = $(GATE_MBIST_FAULTS)
GATE_MBIST_PASS = MBIST PASS
endif

# Bench binaries. $(1): work folder, $(2): top module, $(3): binary, $(4): sources, $(5): options
define gate_binary
$(GATE_WORK)/$(1)/sources.hash: FORCE $(4) $(GATE_INCLUDES)
	$$(call update_stamp,$(4) $(GATE_INCLUDES),$(4) $$(GATE_VERILATOR) $(5))

$(GATE_WORK)/$(1)/$(3): $(GATE_WORK)/$(1)/sources.hash
	@mkdir -p $$(@D)
	$$(GATE_VERILATOR) $(5) --top-module $(2) --Mdir $$(@D) -o $(3) $(4) > $$(@D)/build.log 2>&1 \
		|| { tail -20 $$(@D)/build.log; exit 1; }
endef

$(eval $(call gate_binary,scan_engine,scan_engine_tb,scan,$(GATE_SCAN_ENGINE_SOURCES)))
$(eval $(call gate_binary,scan_top,scan_top_tb,scan,$(GATE_SCAN_TOP_SOURCES)))
$(eval $(call gate_binary,scan_top_engines,scan_top_tb,scan,$(GATE_SCAN_TOP_ENGINES_SOURCES)))
$(eval $(call gate_binary,mbist,$(GATE_MBIST_TOP),mbist,$(GATE_MBIST_SOURCES),$(GATE_MBIST_TRACE)))

scan-shift: scan-shift-engine scan-shift-top $(if $(filter 1,$(GATE_FAULT)),scan-shift-top-engines)

scan-shift-engine: $(GATE_WORK)/scan_engine/scan
	$(call gate_inputs,$(ENGINE_CHAIN_FILE))
	@echo "scan shift of $(GATE_ENGINE_SCAN_NETLIST) against $(ENGINE_CHAIN_FILE)"
	$(call gate_run,$< $(GATE_RANDOM) +chains=$(ENGINE_CHAIN_FILE),$(GATE_WORK)/scan_engine.log,SCAN PASS)

scan-shift-top: $(GATE_WORK)/scan_top/scan
	$(call gate_inputs,$(TOP_CHAIN_FILE))
	@echo "scan shift of $(GATE_TOP_SCAN_NETLIST) with $(ENGINE_NETLIST) against $(TOP_CHAIN_FILE)"
	$(call gate_run,$< $(GATE_RANDOM) +chains=$(TOP_CHAIN_FILE),$(GATE_WORK)/scan_top.log,SCAN PASS)

scan-shift-top-engines: $(GATE_WORK)/scan_top_engines/scan
	$(call gate_inputs,$(TOP_CHAIN_FILE))
	@echo "scan shift of $(TOP_NETLIST) with $(GATE_ENGINE_SCAN_NETLIST) against $(TOP_CHAIN_FILE)"
	$(call gate_run,$< $(GATE_RANDOM) +chains=$(TOP_CHAIN_FILE),$(GATE_WORK)/scan_top_engines.log,SCAN PASS)

mbist-gate: $(GATE_WORK)/mbist/mbist
	@echo "memory test of $(TOP_NETLIST) with $(ENGINE_NETLIST)$(if $(GATE_MBIST_FAULTS), and $(GATE_MBIST_FAULTS))"
	$(call gate_run,$< $(GATE_RANDOM) $(GATE_MBIST_ARGS),$(GATE_WORK)/mbist.log,$(GATE_MBIST_PASS))

# The hand-off SVF sequence played on the final netlists. With GATE_FAULT=1 its status read must
# mismatch.
GATE_SVF = $(GATE_WORK)/lzmf_top_mbist.svf

mbist-svf: $(GATE_WORK)/mbist/mbist
	@mkdir -p $(GATE_WORK)
	tclsh scripts/handoff/tap_sequence.tcl rtl/lzmf_tap.sv rtl/lzmf_pkg.sv $(GATE_SVF)
	$(call gate_run,$< $(GATE_RANDOM) $(GATE_MBIST_FAULTS) +svf=$(GATE_SVF),$(GATE_WORK)/mbist_svf.log,MBIST PASS)

# Every planted break must be seen. The three fault runs fail by design, so their exit status is
# ignored and their logs are judged instead: each broken chain must measure exactly one flop short
# for each break on it, and every other chain its full length. Old logs are removed first, so
# that a run that stopped early leaves no log to judge.
GATE_FAULT_WORK = $(GATE_BUILD)/fault

scan-breaks:
	$(call gate_inputs,$(ENGINE_CHAIN_FILE) $(TOP_CHAIN_FILE))
	rm -f $(GATE_FAULT_WORK)/scan_engine.log $(GATE_FAULT_WORK)/scan_top.log $(GATE_FAULT_WORK)/scan_top_engines.log
	-$(MAKE) --no-print-directory -k GATE_FAULT=1 scan-shift-engine scan-shift-top scan-shift-top-engines
	@status=0; \
	echo "== engine chains, engine alone"; \
	tclsh scripts/gate/breaks_seen.tcl $(ENGINE_CHAIN_FILE) $(GATE_FAULT_WORK)/scan_engine.log \
		$(GATE_FAULT_WORK)/lzmf_engine_fault.plant || status=1; \
	echo "== top chains, top broken"; \
	tclsh scripts/gate/breaks_seen.tcl $(TOP_CHAIN_FILE) $(GATE_FAULT_WORK)/scan_top.log \
		$(GATE_FAULT_WORK)/lzmf_top_fault.plant || status=1; \
	echo "== top chains, all four engines broken"; \
	tclsh scripts/gate/breaks_seen.tcl $(TOP_CHAIN_FILE) $(GATE_FAULT_WORK)/scan_top_engines.log \
		$(GATE_FAULT_WORK)/lzmf_engine_fault.plant || status=1; \
	exit $$status

# Each run plants read faults by plusargs in the clean binary and must read exactly the fail bits
# that mbist_faults.tcl gives it. Every planted fault must also have found its macro.
GATE_MBIST_RUNS = 0 1 2 3 4 5

mbist-faults: $(GATE_WORK)/mbist/mbist
	@test "$(GATE_FAULT)$(GATE_DUMP)" = "00" || { echo "mbist-faults: runs without GATE_FAULT and GATE_DUMP"; exit 1; }
	@mkdir -p $(GATE_BUILD)/mbist_faults
	@status=0; \
	for run in $(GATE_MBIST_RUNS); do \
		arguments=$$(tclsh scripts/gate/mbist_faults.tcl $$run) || exit 1; \
		log=$(GATE_BUILD)/mbist_faults/run$$run.log; \
		$< $(GATE_RANDOM) $$arguments > $$log 2>&1; \
		planted=$$(echo "$$arguments" | sed 's/ .*//' | tr ',' '\n' | wc -l); \
		found=$$(grep -c ': read fault ' $$log); \
		result=$$(grep -E '^MBIST (PASS|FAIL)' $$log | tail -n 1); \
		echo "run $$run: $$found of $$planted faults planted, $$result"; \
		if [ "$$found" -ne "$$planted" ] || ! echo "$$result" | grep -q '^MBIST PASS'; then \
			grep '^MBIST FAIL' $$log; status=1; \
		fi; \
	done; \
	exit $$status

# Acceptance on the final netlists: shift, memory test by the bench's steps and by the hand-off
# SVF, and every planted fault seen
acceptance: scan-shift mbist-gate mbist-svf scan-breaks mbist-faults
