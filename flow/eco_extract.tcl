# Parasitics of the routed database for the repair stage, in a session of its own because
# extraction leaves the router's patch wires in a form that detailed_route cannot read back.
# Sign-off extracts with the kit's nominal rules and times the slow corner with 1.12 times their
# capacitance, so the repair sees that too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_SPEF)
