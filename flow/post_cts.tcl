# SRAM clock pins take their antenna diodes before the tree is timed (flow/clock_diodes.tcl)
source $::env(LZMF_ROOT)/flow/clock_diodes.tcl

# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(LZMF_SDC)
# A level may aim this repair higher than the later ones (CTS_SETUP_SLACK_MARGIN)
if {[info exists ::env(CTS_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
}
repair_timing_helper
detailed_placement
check_placement

# The tree is balanced and legal: its cells are locked, so that no later legalisation (the repair
# at global routing, the routed repair rounds, the diode, hold and sizing stages) moves a cell that
# drives a clock net, or a diode on one. Runs R46 and R47 left them free in the diode stages, and
# flat timing's skew grew from R44's 0.506 ns to 0.587 ns. The top's clock trim may still take
# pad buffers out (flow/lzmf_top/clock_trim.tcl).
set clock_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[$iterm isOutputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      $inst setPlacementStatus LOCKED
      incr clock_cells
    }
  }
}
utl::info FLW 1004 "$clock_cells clock network cells locked."
