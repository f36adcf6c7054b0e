# Scan shift and TAP-started memory test on the final netlists, included by the top Makefile

ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
ENGINE_CHAIN_FILE ?= $(ENGINE_CHAINS)
TOP_CHAIN_FILE ?= $(TOP_CHAINS)

# GATE_FAULT=1 runs the same benches on planted faults, and every run must then fail
GATE_FAULT ?= 0
GATE_BUILD = build/gate
GATE_WORK = $(GATE_BUILD)/$(if $(filter 1,$(GATE_FAULT)),fault,$(if $(filter 1,$(GATE_DUMP)),dump,pass))
GATE_THREADS = 3

# Cells come from the Liberty functions, with our own clock gates in place of the state tables
# that the reader skips. The cells have no delays. Verilator settles every clock net of a time
# step before any flop takes its new value, so the clock tree causes no race.
GATE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_CELLS = $(GATE_BUILD)/cells.v scripts/gate/clock_gates.v
GATE_MEMORIES_2P = tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v
GATE_MEMORIES = $(GATE_MEMORIES_2P) tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
GATE_MEMORY_INCLUDE = tb/models/lzmf_fault.svh

# Flops and memories start from random values, so that nothing rests on an all-zero start
GATE_SEED ?= 1
GATE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -j $(GATE_THREADS) -I$(dir $(GATE_MEMORY_INCLUDE))
GATE_RANDOM = +verilator+rand+reset+2 +verilator+seed+$(GATE_SEED)

# Runs a bench and passes only on its own pass line. $(1): binary and arguments, $(2): log,
# $(3): pass line
define gate_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); $(1) > $(2) 2>&1; status=$$?; \
	grep -v '^- ' $(2); echo "$(notdir $(2)): $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && tail -n 20 $(2) | grep -q '^$(3)'
endef

.PHONY: scan-shift scan-shift-engine scan-shift-top mbist-gate gate-netlist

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

# Planted faults: a flop skipped on engine chain 3 and on top chain 29, and bit 5 of the heads
# macros' port A read data stuck at 1
ifeq ($(GATE_FAULT),1)
GATE_ENGINE_SCAN_NETLIST = $(GATE_WORK)/lzmf_engine_fault.v
GATE_TOP_SCAN_NETLIST = $(GATE_WORK)/lzmf_top_fault.v
GATE_HEADS_MODEL = $(GATE_WORK)/RM_IHPSG13_2P_512x16_c2_bm_bist.v

$(GATE_WORK)/lzmf_engine_fault.v: $(ENGINE_NETLIST) $(ENGINE_CHAIN_FILE) scripts/gate/plant_fault.tcl
	@mkdir -p $(@D)
	tclsh scripts/gate/plant_fault.tcl $(ENGINE_NETLIST) $(ENGINE_CHAIN_FILE) 3 $@

$(GATE_WORK)/lzmf_top_fault.v: $(TOP_NETLIST) $(TOP_CHAIN_FILE) scripts/gate/plant_fault.tcl
	@mkdir -p $(@D)
	tclsh scripts/gate/plant_fault.tcl $(TOP_NETLIST) $(TOP_CHAIN_FILE) 29 $@

$(GATE_HEADS_MODEL): tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v
	@mkdir -p $(@D)
	sed 's/assign A_DOUT = a_dout;/assign A_DOUT = a_dout | 16'"'"'h0020;/' $< > $@
	grep -q "a_dout | 16'h0020" $@
else
GATE_ENGINE_SCAN_NETLIST = $(ENGINE_NETLIST)
GATE_TOP_SCAN_NETLIST = $(TOP_NETLIST)
GATE_HEADS_MODEL = tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v
endif

# Scan shift of the engine alone, then of the top with all four engines
GATE_SCAN_ENGINE_SOURCES = $(GATE_CELLS) $(GATE_MEMORIES_2P) $(GATE_ENGINE_SCAN_NETLIST) \
	scripts/gate/scan_shift.sv scripts/gate/scan_engine_tb.sv
GATE_SCAN_TOP_SOURCES = $(GATE_CELLS) $(GATE_MEMORIES) $(ENGINE_NETLIST) $(GATE_TOP_SCAN_NETLIST) \
	scripts/gate/scan_shift.sv scripts/gate/scan_top_tb.sv
GATE_MBIST_SOURCES = $(GATE_CELLS) $(filter-out tb/models/RM_IHPSG13_2P_512x16%,$(GATE_MEMORIES)) $(GATE_HEADS_MODEL) \
	$(ENGINE_NETLIST) $(TOP_NETLIST) scripts/gate/mbist_tb.sv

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
GATE_MBIST_PASS = MBIST PASS
endif

$(GATE_WORK)/scan_engine/sources.hash: FORCE $(GATE_SCAN_ENGINE_SOURCES) $(GATE_MEMORY_INCLUDE)
	$(call update_stamp,$(GATE_SCAN_ENGINE_SOURCES) $(GATE_MEMORY_INCLUDE),$(GATE_SCAN_ENGINE_SOURCES) $(GATE_VERILATOR))

$(GATE_WORK)/scan_engine/scan: $(GATE_WORK)/scan_engine/sources.hash
	@mkdir -p $(@D)
	$(GATE_VERILATOR) --top-module scan_engine_tb --Mdir $(@D) -o scan $(GATE_SCAN_ENGINE_SOURCES) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

$(GATE_WORK)/scan_top/sources.hash: FORCE $(GATE_SCAN_TOP_SOURCES) $(GATE_MEMORY_INCLUDE)
	$(call update_stamp,$(GATE_SCAN_TOP_SOURCES) $(GATE_MEMORY_INCLUDE),$(GATE_SCAN_TOP_SOURCES) $(GATE_VERILATOR))

$(GATE_WORK)/scan_top/scan: $(GATE_WORK)/scan_top/sources.hash
	@mkdir -p $(@D)
	$(GATE_VERILATOR) --top-module scan_top_tb --Mdir $(@D) -o scan $(GATE_SCAN_TOP_SOURCES) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

$(GATE_WORK)/mbist/sources.hash: FORCE $(GATE_MBIST_SOURCES) $(GATE_MEMORY_INCLUDE)
	$(call update_stamp,$(GATE_MBIST_SOURCES) $(GATE_MEMORY_INCLUDE),$(GATE_MBIST_SOURCES) $(GATE_VERILATOR) $(GATE_MBIST_TRACE))

$(GATE_WORK)/mbist/mbist: $(GATE_WORK)/mbist/sources.hash
	@mkdir -p $(@D)
	$(GATE_VERILATOR) $(GATE_MBIST_TRACE) --top-module $(GATE_MBIST_TOP) --Mdir $(@D) -o mbist $(GATE_MBIST_SOURCES) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(GATE_WORK)/scan_engine/scan $(ENGINE_CHAIN_FILE)
	@echo "scan shift of $(GATE_ENGINE_SCAN_NETLIST) against $(ENGINE_CHAIN_FILE)"
	$(call gate_run,$< $(GATE_RANDOM) +chains=$(ENGINE_CHAIN_FILE),$(GATE_WORK)/scan_engine.log,SCAN PASS)

scan-shift-top: $(GATE_WORK)/scan_top/scan $(TOP_CHAIN_FILE)
	@echo "scan shift of $(GATE_TOP_SCAN_NETLIST) with $(ENGINE_NETLIST) against $(TOP_CHAIN_FILE)"
	$(call gate_run,$< $(GATE_RANDOM) +chains=$(TOP_CHAIN_FILE),$(GATE_WORK)/scan_top.log,SCAN PASS)

mbist-gate: $(GATE_WORK)/mbist/mbist
	@echo "memory test of $(TOP_NETLIST) with $(ENGINE_NETLIST), heads model $(GATE_HEADS_MODEL)"
	$(call gate_run,$< $(GATE_RANDOM) $(GATE_MBIST_ARGS),$(GATE_WORK)/mbist.log,$(GATE_MBIST_PASS))
