# -----------------------------------------------------------------------------
# post_cts.tcl  Port budgets against the built tree, then repair
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the new tree, so the SDC is
# read again once the tree exists. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FXT_SDC_DIR)/flow.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
