# -----------------------------------------------------------------------------
# eco.tcl  Slew and hold repair on the routed database
# -----------------------------------------------------------------------------

# FXT_ECO_SOURCE names the routed variant's results folder, relative to
# this variant's own
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design $::env(FXT_ECO_SOURCE)/6_final.odb $::env(FXT_ECO_SOURCE)/6_final.sdc

set block [ord::get_db_block]

# =============================================================================
# Extracted parasitics and constraints
# =============================================================================

# The router's wires are extracted once and read for both corners, so that
# repair sees the slews and hold slack that sign-off will time
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_before.spef
write_spef $spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}

set ::clock_tree_built 1
source $::env(FXT_SDC_DIR)/flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# =============================================================================
# Repair
# =============================================================================

remove_fillers
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  lappend before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before [dict create {*}$before]

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(FXT_ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins were added, moved or resized lose their wires
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
utl::info FLW 980 "$touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# =============================================================================
# Result
# =============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(FXT_ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
