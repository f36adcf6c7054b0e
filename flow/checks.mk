# Checks outside sign-off: four-state reset simulation and flat timing, included by the top Makefile

.PHONY: four-state flat-timing

# Four-state reset simulation of the top's RTL in Icarus. The kit's cell models are read in
# place for the clock gate and the test clock mux.
#   make four-state FOUR_STATE_HOLD_OFF=rst_n
# leaves the core reset unasserted and must fail.
FOUR_STATE_DIR = build/four_state
FOUR_STATE_HOLD_OFF ?=
FOUR_STATE_ARGS ?=
STDCELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOUR_STATE_SOURCES = $(TOP_RTL) tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(STDCELL_VERILOG)/sg13g2_udp.v $(STDCELL_VERILOG)/sg13g2_stdcell.v \
	scripts/four_state/lzmf_four_state_tb.sv

four-state:
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	iverilog -g2012 -I tb/models -s lzmf_four_state_tb -o $(FOUR_STATE_DIR)/lzmf_four_state.vvp \
		$(FOUR_STATE_SOURCES) 2> $(FOUR_STATE_DIR)/compile.log || { cat $(FOUR_STATE_DIR)/compile.log; exit 1; }
	set -o pipefail; vvp -n $(FOUR_STATE_DIR)/lzmf_four_state.vvp +hold_off=$(FOUR_STATE_HOLD_OFF) \
		$(FOUR_STATE_ARGS) | tee $(FOUR_STATE_DIR)/simulation.log
	grep -q '^FOUR-STATE PASS$$' $(FOUR_STATE_DIR)/simulation.log

# Flat timing of the final netlists of both levels in OpenSTA, one session a corner. The netlists
# are written from the final databases with their antenna diodes, which the flow's 6_final.v
# leaves out although the SPEF names them.
#   make flat-timing FLAT_ENGINE_NETLIST=$(ENGINE_RESULTS)/6_final.v
# reads the flow's engine netlist instead and must fail on the SPEF lines that find no diode.
FLAT_DIR = build/flat_timing
FLAT_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
FLAT_ENGINE_ODB ?= $(ENGINE_RESULTS)/6_final.odb
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/lzmf_top.v
FLAT_ENGINE_NETLIST ?= $(FLAT_DIR)/lzmf_engine.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_ENGINE_SPEF ?= $(ENGINE_RESULTS)/6_final.spef
FLAT_CORNERS = slow fast
WRITE_NETLIST = openroad -no_init -exit -threads 1 scripts/flat_timing/write_netlist.tcl

flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/lzmf_top.v $(FLAT_DIR)/lzmf_engine.v $(FLAT_DIR)/*.log $(FLAT_DIR)/*.txt
	$(if $(filter $(FLAT_DIR)/lzmf_engine.v,$(FLAT_ENGINE_NETLIST)),FLAT_ODB=$(FLAT_ENGINE_ODB) FLAT_NETLIST=$(FLAT_ENGINE_NETLIST) \
		$(WRITE_NETLIST) > $(FLAT_DIR)/lzmf_engine_netlist.log 2>&1 || { cat $(FLAT_DIR)/lzmf_engine_netlist.log; exit 1; })
	$(if $(filter $(FLAT_DIR)/lzmf_top.v,$(FLAT_TOP_NETLIST)),FLAT_ODB=$(FLAT_TOP_ODB) FLAT_NETLIST=$(FLAT_TOP_NETLIST) \
		$(WRITE_NETLIST) > $(FLAT_DIR)/lzmf_top_netlist.log 2>&1 || { cat $(FLAT_DIR)/lzmf_top_netlist.log; exit 1; })
	status=0; \
	for corner in $(FLAT_CORNERS); do \
		FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_DIR)/report_$$corner.txt \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
		FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
		sta -no_init -exit scripts/flat_timing/flat_timing.tcl > $(FLAT_DIR)/sta_$$corner.log 2>&1 || status=1; \
		grep -qx "FLAT TIMING PASS ($$corner)" $(FLAT_DIR)/report_$$corner.txt || status=1; \
		cat $(FLAT_DIR)/report_$$corner.txt >> $(FLAT_DIR)/report.txt || tail -5 $(FLAT_DIR)/sta_$$corner.log; \
	done; \
	grep -h "^FLAT TIMING\|^MISS" $(FLAT_DIR)/report.txt; \
	exit $$status
