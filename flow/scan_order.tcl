# -----------------------------------------------------------------------------
# scan_order.tcl  Scan chains restitched in clock tree order
# -----------------------------------------------------------------------------

# Links between flops far apart in the tree carry the clock pessimism of
# their unshared paths and need hold buffers. Once the tree exists, each
# domain is walked depth first through the tree, later branches first by the
# early arrival (the fast corner's, with both corners loaded), and cut into
# the same chains as at placement.

# ORFS sources hooks inside a procedure, so the tables that the procedures
# below share are declared global
global scan_tree_paths scan_children scan_leaf_flops scan_mean sums counts

set block [ord::get_db_block]
set chain_clocks $::env(FXT_SCAN_CLOCKS)
set max_length   1000

# =============================================================================
# Clock tree above each flop
# =============================================================================

# Tree cells from the root down to the cell that drives the flop's clock pin
proc scan_tree_path {net} {
  global scan_tree_paths
  set name [$net getName]
  if {[info exists scan_tree_paths($name)]} {
    return $scan_tree_paths($name)
  }
  set path {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set above [[$inst findITerm $input] getNet]
    if {$above ne "NULL"} {
      set path [scan_tree_path $above]
    }
    lappend path [$inst getName]
  }
  set scan_tree_paths($name) $path
  return $path
}

proc scan_add_arrival {key arrival} {
  global sums counts
  if {![info exists sums($key)]} {
    set sums($key)   0.0
    set counts($key) 0
  }
  set sums($key) [expr {$sums($key) + $arrival}]
  incr counts($key)
}

proc scan_is_first_stage {inst} {
  regexp {(^|[./])stage1([^0-9A-Za-z]|$)} [$inst getName]
}

# Items below a tree node, later arrival first, flops of one leaf by location
proc scan_walk {node x y} {
  global scan_children scan_leaf_flops scan_mean
  set order {}
  set items {}
  foreach child [lsort -unique $scan_children($node)] {
    lappend items [list $scan_mean($child) node $child]
  }
  if {[info exists scan_leaf_flops($node)] && [llength $scan_leaf_flops($node)]} {
    lappend items [list $scan_mean(flops:$node) flops $node]
  }
  foreach item [lsort -real -decreasing -index 0 $items] {
    lassign $item mean kind name
    if {$kind eq "node"} {
      lassign [scan_walk $name $x $y] sub x y
      lappend order {*}$sub
      continue
    }
    set left $scan_leaf_flops($name)
    while {[llength $left]} {
      set best 0
      set best_dist inf
      set index 0
      foreach entry $left {
        set dist [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$dist < $best_dist} {
          set best $index
          set best_dist $dist
        }
        incr index
      }
      lassign [lindex $left $best] inst x y
      lappend order $inst
      set left [lreplace $left $best $best]
    }
  }
  return [list $order $x $y]
}

# =============================================================================
# Order of each domain
# =============================================================================

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %-50s %s" chain clock flops first last]

set restitched 0
set between_leaves 0
foreach clock [lsort -unique $chain_clocks] {
  array unset scan_children
  array unset scan_leaf_flops
  array unset scan_mean
  array unset sums
  array unset counts
  set scan_children(root) {}

  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      utl::error FLW 941 "no clock arrival at [$inst getName]/CLK"
    }
    set path [scan_tree_path [$clock_pin getNet]]
    set parent root
    foreach node $path {
      if {![info exists scan_children($node)]} { set scan_children($node) {} }
      lappend scan_children($parent) $node
      set parent $node
      scan_add_arrival $node $arrival
    }
    lassign [$inst getLocation] x y
    lappend scan_leaf_flops($parent) [list $inst $x $y]
    scan_add_arrival flops:$parent $arrival
  }
  foreach key [array names sums] {
    set scan_mean($key) [expr {$sums($key) / $counts($key)}]
  }

  lassign [scan_walk root 0 0] order
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 942 "$clock: tree walk gave [llength $order] of [llength $flops] scan flops"
  }

  # Chains of equal length, none ending on a synchronizer's first stage
  set ports  [lsearch -all $chain_clocks $clock]
  set chains [llength $ports]
  set length [expr {([llength $order] + $chains - 1) / $chains}]
  if {$length > $max_length} {
    utl::error FLW 943 "$clock needs chains of $length flops, over $max_length"
  }

  for {set piece 0} {$piece < $chains} {incr piece} {
    set chain [lrange $order [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [scan_is_first_stage [lindex $chain $last]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 944 "a $clock chain holds synchronizer first stages only"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    set port [lindex $ports $piece]

    # Port buffers stay, and the chain is wired between them
    set in_buffer  [[[[$block findBTerm "scan_in\[$port\]"] getNet] getITerms] getInst]
    set previous   [[$in_buffer findITerm Y] getNet]
    set out_sink   [[[[$block findBTerm "scan_out\[$port\]"] getNet] getFirstOutput] getInst]
    set previous_leaf ""
    foreach flop $chain {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr between_leaves
      }
      set previous_leaf $leaf
      set si [$flop findITerm SI]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
        incr restitched
      }
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    # The placement stitch moved its last flop's output, functional loads
    # included, onto a new net named after the port, and left the flop's
    # own net name on the port. The names go back, so that checks which
    # name a register by its net see the functional name.
    set out_pin  [$out_sink findITerm A]
    set inner    [$block findNet scan_out_${port}_buffered]
    set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    if {$inner ne "NULL" && $inner ne $port_net && ![llength [$inner getBTerms]]} {
      set inner_name [$inner getName]
      set port_name  [$port_net getName]
      $inner rename ${inner_name}_swap
      $port_net rename $inner_name
      $inner rename $port_name
    }
    $out_pin disconnect
    $out_pin connect $previous

    puts $report [format "%-6d %-10s %7d  %-50s %s" $port $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
close $report

# =============================================================================
# Buffers left without loads
# =============================================================================

# Placement's repair may have buffered an old link, and that buffer now
# drives nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { continue }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}

utl::info FLW 945 "scan order: $restitched SI pins restitched in tree order, $between_leaves links between leaf nets, $removed unloaded buffers removed"
