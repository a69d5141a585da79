# Timing repair after the clock tree

# Hang the detached macro clock pins on their registers' leaves
foreach {iterm register} $::detached_macro_clocks {
  $iterm connect [$register getNet]
}

# Read the constraints again with the clock propagated
# The flow drops SDC_FILE before this step, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
