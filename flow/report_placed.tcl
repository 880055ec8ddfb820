# -----------------------------------------------------------------------------
# report_placed.tcl  Placed timing at SS and cell figures
# -----------------------------------------------------------------------------

# One corner (SS) is loaded, as sign-off reads it, with the functional SDC
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FXT_ODB)

read_sdc $::env(FXT_SDC_DIR)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/fxt_placed.txt w]

# =============================================================================
# Worst slack per clock
# =============================================================================

puts $out [format "%-10s %10s %10s %10s %8s" clock period_ps setup_ps hold_ps endpoints]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set slack {}
  foreach side {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $side -group_path_count 1]
    lappend slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  }
  set ends [llength [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts $out [format "%-10s %10.1f %10s %10s %8d" $name $period {*}$slack $ends]
}

# =============================================================================
# Cells and area
# =============================================================================

set counts [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macro
    continue
  }
  if {[string match TAPCELL* $name]} { dict incr counts tap; continue }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cell
  if {[string match SDFH* $name]} { dict incr counts scan_flop }
  if {[string match DFF* $name]} { dict incr counts other_flop }
  if {[string match ICG* $name]} { dict incr counts clock_gate }
  if {[string match BUFx* $name]} { dict incr counts buffer }
  if {[string match INVx* $name]} { dict incr counts inverter }
  if {[string match TIE* $name]} { dict incr counts tie }
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

puts $out ""
puts $out [format "%-24s %.3f x %.3f um" die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $out [format "%-24s %.3f x %.3f um" core $core_width $core_height]
dict for {key value} $counts {
  puts $out [format "%-24s %d" $key $value]
}
puts $out [format "%-24s %.1f um2" cell_area $cell_area]
puts $out [format "%-24s %.1f um2" macro_area $macro_area]
puts $out [format "%-24s %.1f %%" utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

foreach clock [get_clocks *] {
  puts $out [format "%-24s %d" "flops [get_name $clock]" [llength [all_registers -clock $clock -cells]]]
}

close $out
puts [exec cat $::env(REPORTS_DIR)/fxt_placed.txt]

# =============================================================================
# Worst paths
# =============================================================================

foreach clock [get_clocks *] {
  report_checks -path_group [get_name $clock] -path_delay max -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded > $::env(REPORTS_DIR)/fxt_worst_[get_name $clock].txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/fxt_electrical.txt
check_setup -verbose > $::env(REPORTS_DIR)/fxt_check_setup.txt
