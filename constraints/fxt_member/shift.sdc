# -----------------------------------------------------------------------------
# shift.sdc  fxt_member scan shift mode constraints
# -----------------------------------------------------------------------------

set fxt_mode shift

# ORFS reads a copy of this file from its results folder, so the flow names
# the constraints folder in FXT_SDC_DIR.
set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FXT_SDC_DIR)]} {
  set constraints_dir $::env(FXT_SDC_DIR)
}

source [file join $constraints_dir common.tcl]
