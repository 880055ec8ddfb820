# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_clocks $::env(FXT_SCAN_CLOCKS)
set max_length   1000
set band_height  [expr {[ord::microns_to_dbu 5.4]}]

# =============================================================================
# Scan flops per clock
# =============================================================================

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}

set found 0
foreach clock [lsort -unique $chain_clocks] {
  set members($clock) {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    # Serpentine order, east-going on even bands and west-going on odd ones
    set along [expr {$band % 2 ? -$x : $x}]
    lappend members($clock) [list $band $along $inst]
  }
  set members($clock) [lsort -integer -index 1 $members($clock)]
  set members($clock) [lsort -integer -index 0 $members($clock)]
  incr found [llength $members($clock)]
}

if {$found != $scan_total} {
  utl::error FLW 930 "$found of $scan_total scan flops belong to the chain clocks $chain_clocks"
}

# =============================================================================
# Port nets
# =============================================================================

# Net behind an input port, past the port buffer if there is one
proc scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Load that the RTL's constant scan output drives, freed from its tie cell
proc scan_output_sink {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set sink $bterm
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] && [$iterm isOutputSignal]} {
      set sink [$driver findITerm A]
      set net [$sink getNet]
      break
    }
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      $sink disconnect
      if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
      return $sink
    }
  }
  utl::error FLW 931 "$name is not driven by a tie cell"
}

# Port buffer between a scan port and the logic. The flow buffers ports before
# global placement, when scan_in has no load and scan_out is tied, so those
# ports are buffered here once the chains are wired. The port keeps its own
# net, since a netlist merges an inner net that bears the port's name with it.
proc scan_port_buffer {block name} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set iterms [$port_net getITerms]
  set first [lindex $iterms 0]
  if {[llength $iterms] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    return
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_port_buf_[regsub -all {[][]} $name _]"]
  set inner_net [odb::dbNet_create $block "[regsub -all {[][]} $name _]buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  # Beside the pin; detailed placement legalizes it, global_connect adds supplies
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 935 "port buffer [$buffer getName] on $name"
}

# =============================================================================
# Chains
# =============================================================================

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %-50s %s" chain clock flops first last]

set chain 0
foreach clock [lsort -unique $chain_clocks] {
  set chains [llength [lsearch -all $chain_clocks $clock]]
  set flops  [llength $members($clock)]
  set length [expr {($flops + $chains - 1) / $chains}]
  if {$length > $max_length} {
    utl::error FLW 932 "$clock needs chains of $length flops, over $max_length"
  }

  for {set piece 0} {$piece < $chains} {incr piece} {
    set order {}
    foreach entry [lrange $members($clock) [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]] {
      lappend order [lindex $entry 2]
    }

    # A chain must never end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [regexp {(^|[./])stage1([^0-9A-Za-z]|$)} [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 933 "chain $chain holds synchronizer first stages only"
    }
    set tail [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]

    # Wire the chain, position by position
    set chain_index [lsearch -all $chain_clocks $clock]
    set port [lindex $chain_index $piece]
    set previous [scan_input_net $block "scan_in\[$port\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    [scan_output_sink $block "scan_out\[$port\]"] connect $previous
    scan_port_buffer $block "scan_in\[$port\]"
    scan_port_buffer $block "scan_out\[$port\]"

    puts $report [format "%-6d %-10s %7d  %-50s %s" $port $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}

close $report
utl::info FLW 934 "scan stitch: $found flops in $chain chains, see scan_chains.txt"
