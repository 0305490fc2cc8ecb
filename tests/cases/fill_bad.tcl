# Parasitics with the fill left as fill

# Extract as the final stage would without grounding the fill
read_db $::env(CHECK_FILL_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(CHECK_FILL_SPEF)
puts "case: [llength [[ord::get_db_block] getFills]] fill shapes left as fill in $::env(CHECK_FILL_SPEF)"
