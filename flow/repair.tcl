# -----------------------------------------------------------------------------
# repair.tcl  Hold repair with its own margin on scan links
# -----------------------------------------------------------------------------

# A scan link has no logic, and once routed its hold slack in the flow equals
# sign-off's. Its margin only covers the parasitic estimate of the step
# (FXT_SCAN_HOLD_MARGIN), while every other endpoint keeps HOLD_SLACK_MARGIN.
# The links are held out of the first repair by a hold false path that is
# removed again before the second, so no written SDC carries it.

# SI pins and the top's partition scan_in pins. The scan_out ports keep the
# functional margin, because removing the false path would also remove the
# multicycle hold that the top's SDC sets on them.
proc scan_link_ends {} {
  set ends {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match SDFH* $master]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "SI"} {
          lappend ends $pin
        }
      }
    } elseif {$master eq "fxt_member"} {
      foreach pin [get_pins -of_objects $cell] {
        if {[string match {scan_in*} [get_property $pin lib_pin_name]]} {
          lappend ends $pin
        }
      }
    }
  }
  return $ends
}

if {[llength [info commands ::repair_timing_helper]] && ![llength [info commands ::orfs_repair_timing_helper]]} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}

proc ::repair_timing_helper {args} {
  set ends [scan_link_ends]

  set_false_path -hold -to $ends
  ::orfs_repair_timing_helper {*}$args
  unset_path_exceptions -hold -to $ends

  # The second repair keeps the first one's setup margin, so that it takes
  # no setup slack from functional paths that the first left under their
  # hold margin
  set setup_margin {}
  if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
    set setup_margin [list -setup_margin $::env(SETUP_SLACK_MARGIN)]
  }
  puts "Repair hold on [llength $ends] scan-link endpoints to $::env(FXT_SCAN_HOLD_MARGIN) ps"
  log_cmd repair_timing -hold -hold_margin $::env(FXT_SCAN_HOLD_MARGIN) {*}$setup_margin {*}$args -verbose
}
