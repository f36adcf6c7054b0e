# lzmf_engine, one of the four hardened partitions

export DESIGN_NAME = lzmf_engine
export DESIGN_NICKNAME = lzmf_engine
export VERILOG_FILES = $(ENGINE_VERILOG_FILES)
export SDC_FILE = $(LZMF_ROOT)/constraints/lzmf_engine.sdc
export LZMF_SDC = $(SDC_FILE)
export SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

include $(LZMF_ROOT)/flow/common.mk

# Scan
export SCAN_CHAINS = 7

# Floorplan
# Outline and the arithmetic behind it: flow/lzmf_engine/outline.mk
include $(LZMF_ROOT)/flow/lzmf_engine/outline.mk
export DIE_AREA = 0 0 $(ENGINE_WIDTH) $(ENGINE_HEIGHT)
export CORE_AREA = $(ENGINE_CORE_X) $(ENGINE_CORE_Y) $(ENGINE_CORE_X2) $(ENGINE_CORE_Y2)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lzmf_engine/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/lzmf_engine/pins.tcl
export PDN_TCL = $(FLOW_DIR)/lzmf_engine/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# Placement
# Signal pins at least six Metal4 tracks apart, so that they fill the open end of the north edge and the top
# can take each checker net straight up on TopMetal1 (doc/floorplan.rst, Top routing budget)
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/lzmf_engine/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2.88

# Clock tree, routing and repair: flow/lzmf_engine/backend.mk
include $(LZMF_ROOT)/flow/lzmf_engine/backend.mk
