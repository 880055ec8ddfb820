# -----------------------------------------------------------------------------
# post_cts.tcl  Register files onto the tree, port budgets, repair
# -----------------------------------------------------------------------------

# =============================================================================
# Register file clock pins
# =============================================================================

# Each pin detached before the tree gets a buffer of its own, driven from the
# net above the leaf buffer of the nearest flop on its original clock. That
# flop is reached through tree buffers alone, so gated branches are never
# used. The pin is then clocked a little ahead of the flops.
set block  [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0

foreach entry $::fxt_macro_clocks {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best_net  ""
  set best_dist inf
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} { continue }
      set inst   [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[string match {*DF*} $master] && [[$load getMTerm] getName] eq "CLK"} {
        lassign [$load getAvgXY] found x y
        set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$dist < $best_dist} {
          set best_dist $dist
          set best_net  $net
        }
      }
    }
  }
  if {$best_net eq ""} {
    utl::error FLW 920 "no flop leaf of $root_name for $inst_name/$pin_name"
  }

  # Net that feeds the leaf buffer, or the root itself for an unbuffered leaf
  set feed_net $best_net
  foreach driver [$best_net getITerms] {
    if {[$driver getIoType] eq "OUTPUT"} {
      set feed_net [[[$driver getInst] findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_regfile_$index]
  set net    [odb::dbNet_create $block clknet_regfile_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - 2700}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s buffered from %s" $inst_name $pin_name [$feed_net getName]]
  incr index
}

# =============================================================================
# Clock groups
# =============================================================================

# A top level adds its partitions' latency behind their regional gates, and
# delays whole early subtrees below its taps by one chain each. The plan's
# latency is nominal, and the arrivals here carry the 5% late derate.
source $::env(FXT_ROOT)/flow/align.tcl
align_split_leaves
if {[info exists ::trunk_block_latency]} {
  align_clock [[$block findBTerm core_clk] getNet] [expr {1.05 * $::trunk_block_latency}] 1
  set regional_gates {}
  foreach gate $::trunk_gates {
    if {[string match u_member_gate* [dict get $gate name]]} {
      lappend regional_gates [dict get $gate name]
    }
  }
  align_gate_pins $regional_gates
} else {
  align_clock [[$block findBTerm core_clk] getNet]
}
detailed_placement

# =============================================================================
# Port budgets and repair
# =============================================================================

# The port budgets count from the mean arrival of the new tree, so the SDC is
# read again once the tree exists. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FXT_SDC_DIR)/flow.sdc
estimate_parasitics -placement

source $::env(FXT_ROOT)/flow/scan_order.tcl
estimate_parasitics -placement

# Data delay stages and scan links are flop to flop, so several thousand
# endpoints need hold buffers. The kit's hold buffers (HB*) give more delay
# per cell than BUFx2 and are freed for this repair, and the buffer limit is
# raised from its default of 20% of the instances.
unset_dont_use [get_lib_cells HB*]
source $::env(FXT_ROOT)/flow/repair.tcl
set ::env(FXT_SCAN_HOLD_MARGIN) $::env(FXT_SCAN_HOLD_MARGIN_CTS)
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
