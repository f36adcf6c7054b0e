# The floorplan's dead-logic removal and tie repair run before its other hooks, and would delete
# the unused cell of each revision tie pair and move the used one to its load
source $::env(FLOW_DIR)/lzmf_top/revision.tcl
revision::hold true
