# Parasitics and timing model of one corner

# Load one corner alone, because a model written with several gets the slow corner's arcs
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB_FILE)

# Extract with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
puts "handoff: wrote $::env(SPEF_FILE) with [file tail $::env(RC_RULES)]"

# Read the constraints with the tree built
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# Read the parasitics again, since the constraints' port loads are timed wrongly until then
read_spef $::env(SPEF_FILE)

# Report the corner's slack
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIB_FILE)
puts "handoff: wrote $::env(LIB_FILE)"
