# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(LZMF_SDC)
# A level may aim this repair higher than the later ones (CTS_SETUP_SLACK_MARGIN)
if {[info exists ::env(CTS_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
}
repair_timing_helper
detailed_placement
