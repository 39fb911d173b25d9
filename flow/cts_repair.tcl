# ============================================================================
# cts_repair.tcl
# Constraints against the built tree, then repair
# ============================================================================

# The port budgets count from the mean arrival at the registers, which the
# constraints only find once the tree exists. The flow has dropped
# SDC_FILE by this step, so the path comes under a name of its own.
set ::clock_tree_built 1
source $::env(CLOCK_SDC)

# Scan links follow the clock leaves, which exist only now
source $::env(FLOW_DIR)/scan_restitch.tcl

estimate_parasitics -placement
report_clock_latency -digits 1

# ----------------------------------------------------------------------------
# Setup and hold at both corners
# ----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
