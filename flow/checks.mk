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
	iverilog -g2012 -s lzmf_four_state_tb -o $(FOUR_STATE_DIR)/lzmf_four_state.vvp \
		$(FOUR_STATE_SOURCES) 2> $(FOUR_STATE_DIR)/compile.log || { cat $(FOUR_STATE_DIR)/compile.log; exit 1; }
	set -o pipefail; vvp -n $(FOUR_STATE_DIR)/lzmf_four_state.vvp +hold_off=$(FOUR_STATE_HOLD_OFF) \
		$(FOUR_STATE_ARGS) | tee $(FOUR_STATE_DIR)/simulation.log
	grep -q '^FOUR-STATE PASS$$' $(FOUR_STATE_DIR)/simulation.log
