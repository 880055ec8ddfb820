# -----------------------------------------------------------------------------
# report_trunk.tcl  Top clock arrivals by region at one corner
# -----------------------------------------------------------------------------

set corner $::env(FXT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FXT_ODB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
set ::clock_tree_built 1
read_sdc $::env(FXT_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
if {!$routed} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# =============================================================================
# Arrivals
# =============================================================================

proc arrival_ps {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 970 "no arrival at [get_full_name $pin]"
  }
  return $value
}

proc region_line {out name pins} {
  set times {}
  foreach pin $pins { lappend times [arrival_ps $pin] }
  if {![llength $times]} {
    utl::error FLW 971 "region $name has no clock pins"
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $times] \
    $low $mean $high [expr {$high - $low}]]
}

set out [open $::env(REPORTS_DIR)/fxt_trunk_$corner.txt w]
puts $out "corner $corner, [expr {$routed ? "extracted" : "placement"}] parasitics"
puts $out [format "%-16s %6s %9s %9s %9s %9s" region pins min_ps mean_ps max_ps spread_ps]

set gate_pins [get_pins {u_member_gate*.u_icg/CLK u_merge_gate.u_icg/CLK}]
region_line $out gates $gate_pins
region_line $out member_pins [get_pins u_member*/core_clk]

# Sinks below the merge gate, through the tree's buffers
set merge_names {}
set queue [list [[[$block findInst u_merge_gate.u_icg] findITerm GCLK] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      # The tree builder's dummy loads drive nothing
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net ne "NULL"} { lappend queue $out_net }
    } else {
      lappend merge_names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set top_pins {}
set merge_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref in {fxt_member fakeram7_256x32}} { continue }
  lappend top_pins $pin
  if {[get_full_name $pin] in $merge_names} { lappend merge_pins $pin }
}
region_line $out top_registers $top_pins
if {[llength $merge_pins]} {
  region_line $out merge_registers $merge_pins
}
region_line $out schedule_rams [get_pins -of_objects [get_cells -filter "ref_name==fakeram7_256x32"] -filter "name==clk"]

close $out
puts [exec cat $::env(REPORTS_DIR)/fxt_trunk_$corner.txt]
