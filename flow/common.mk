# ORFS settings shared by lzmf_engine and lzmf_top, by stage

export PLATFORM = ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_DIR = $(LZMF_ROOT)/flow

# Views. Synthesis maps against the slow corner, which sets the clock.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                        $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                        $(BLOCK_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
# Cells named here are read as black boxes by the HDL front end
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) $(BLOCK_SLOW_LIBS)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(BLOCK_GDS)

# Synthesis
# The area script of ABC maps for delay on this kit; its buffers are removed at the floorplan
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# Tracks on the cells' own grid (0.48 um across, 0.42 um along the rows) up to Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Scan: flops are replaced in the floorplan hooks, before the grid. The chains are stitched in
# placement order by SCAN_STITCH_TCL once the pins are placed and the global placement is done,
# because that placement starts afresh and would scatter chains stitched before it. The level's
# spare cells (SPARES_TCL) follow the stitch.
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SPARES_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/spares.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# Repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Clock tree: IHP's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Clock tree, routing and finishing
include $(FLOW_DIR)/backend.mk
