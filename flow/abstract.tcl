# -----------------------------------------------------------------------------
# abstract.tcl  Partition LEF and one timing view per corner
# -----------------------------------------------------------------------------

set corner $::env(FXT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FXT_ODB)

# No driving cell, or write_timing_model folds it into every arc
set ::fxt_no_driver 1
read_sdc $::env(FXT_SDC_DIR)/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fxt_member_$corner $::env(FXT_VIEWS)/fxt_member_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FXT_VIEWS)/fxt_member.lef
}
