# -----------------------------------------------------------------------------
# trunk.tcl  core_clk trunk, gates and taps before clock tree synthesis
# -----------------------------------------------------------------------------

source [file dirname $::env(FXT_TRUNK_PLAN)]/trunk_plan.tcl

# Clock wires are estimated on M5, as the trunk and trees are routed on M4
# to M7 (the platform's 51 ohm/um oversizes the trees)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

# =============================================================================
# Sinks of the port
# =============================================================================

set gate_names {}
foreach gate $::trunk_gates { lappend gate_names [dict get $gate name] }

set sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  if {[[$iterm getInst] getName] in $gate_names} { continue }
  lappend sinks $iterm
}
utl::info FLW 960 "core_clk port drives [llength $sinks] sinks besides the gates"

# =============================================================================
# Trunk buffers
# =============================================================================

# Trunk buffers are marked as timing buffers of the tree builder's own list,
# so that it leaves their nets alone and grows trees only below the taps and
# the merge gate. Its latency balancer may still add delay buffers ahead of
# a tap, so the trunk is not set dont_touch.
set ::trunk_net(core_clk) $port_net

proc trunk_buffer {block entry source_type} {
  set master [[ord::get_db] findMaster [dict get $entry cell]]
  if {$master eq "NULL"} {
    utl::error FLW 961 "no cell [dict get $entry cell]"
  }
  set name [dict get $entry name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setSourceType $source_type
  lassign [trunk_site $block $master [dict get $entry x] [dict get $entry y]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $::trunk_net([dict get $entry driver])
  [$inst findITerm Y] connect $net
  set ::trunk_net($name) $net
  return $inst
}

foreach entry $::trunk_nodes {
  trunk_buffer $block $entry TIMING
}

# =============================================================================
# Gates
# =============================================================================

foreach gate $::trunk_gates {
  set clock_pin [[$block findInst [dict get $gate name]] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $::trunk_net([dict get $gate driver])
}

# =============================================================================
# Taps
# =============================================================================

set tap_insts {}
foreach entry $::trunk_taps {
  lappend tap_insts [trunk_buffer $block $entry NETLIST]
}

# Every other sink goes to the nearest tap. The schedule RAMs' clock pins are
# detached here and hung on the register tree of their tap afterwards
# (post_cts.tcl), because the tree builder clocks macros well ahead of flops.
set ::fxt_macro_clocks {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach tap $tap_insts {
    lassign [[$tap findITerm A] getAvgXY] found tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  set tap_net [[$best findITerm Y] getNet]
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::fxt_macro_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$tap_net getName]]
  } else {
    $iterm connect $tap_net
  }
}

foreach tap $tap_insts {
  set tap_net [[$tap findITerm Y] getNet]
  utl::info FLW 962 "[$tap getName] drives [llength [$tap_net getITerms]] pins"
}
puts "Detached [llength $::fxt_macro_clocks] macro clock pins"
