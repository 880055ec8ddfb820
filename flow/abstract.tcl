# -----------------------------------------------------------------------------
# abstract.tcl  Partition LEF and one timing view per corner
# -----------------------------------------------------------------------------

set corner $::env(FXT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FXT_ODB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# =============================================================================
# Constraints and parasitics
# =============================================================================

# No driving cell, or write_timing_model folds it into every arc
set ::fxt_no_driver 1

# A routed database is extracted before the SDC is read, because the port
# budgets are set from the tree's mean arrival as timed at that moment
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::clock_tree_built 1
  read_sdc $::env(FXT_SDC_DIR)/flow.sdc
} else {
  read_sdc $::env(FXT_SDC_DIR)/flow.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name fxt_member_$corner $::env(FXT_VIEWS)/fxt_member_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FXT_VIEWS)/fxt_member.lef
}
