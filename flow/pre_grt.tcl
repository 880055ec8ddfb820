# -----------------------------------------------------------------------------
# pre_grt.tcl  Setup margin for repair at global route
# -----------------------------------------------------------------------------

# The flow times both corners in one session and picks the port budgets'
# reference register for both at once, while sign-off times one corner at a
# time. The worst core_clk input path read +2 ps in the flow and -10 ps with
# SS alone, so repair at this stage keeps 25 ps of setup margin.
set ::env(SETUP_SLACK_MARGIN) 25

# The kit's hold buffers (HB*) stay usable for the hold repair at this
# stage. The stage sets the platform's don't-use list again after this hook,
# so the list is rewritten as the cells it names, less HB*. Without them the
# repair used BUFx2, which gives a third of the delay per cell.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {![string match HB* $name] && $name ni $dont_use} {
      lappend dont_use $name
    }
  }
}
set ::env(DONT_USE_CELLS) $dont_use
unset_dont_use [get_lib_cells HB*]

# Scan links keep the margin of routed parasitics over global routing's
source $::env(FXT_ROOT)/flow/repair.tcl
set ::env(FXT_SCAN_HOLD_MARGIN) $::env(FXT_SCAN_HOLD_MARGIN_GRT)
