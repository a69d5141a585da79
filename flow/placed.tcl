# Placed layout as DEF

# Write DEF beside the database for the viewer and the early sign-off run, which cannot read it
write_def $::env(RESULTS_DIR)/3_place.def
