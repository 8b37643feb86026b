source [file join [file dirname [info script]] layout.tcl]
read_db $::env(VIEWS_DB)
kit_resistances $::env(VIEWS_TECH_LEF)

# one set of rules, so the corners are made from this nominal extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
