# Parasitics of a final database at the slow, typical and fast corners

read_db $::env(HANDOFF_ODB)
set output $::env(HANDOFF_DIR)/$::env(HANDOFF_LEVEL)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef ${output}_typ.spef

# Corner scaling as in sign-off: every capacitance times 1.12 at slow and 0.88 at fast, resistance
# as extracted. Each adjust_rc call scales the extracted values, not those of the call before.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef ${output}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef ${output}_fast.spef
