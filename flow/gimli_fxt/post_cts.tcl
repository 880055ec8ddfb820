# -----------------------------------------------------------------------------
# post_cts.tcl  Top clock groups aligned by delay buffers
# -----------------------------------------------------------------------------

source [file dirname $::env(FXT_TRUNK_PLAN)]/trunk_plan.tcl

set block [ord::get_db_block]
set buffer_cell BUFx12_ASAP7_75t_L
set tolerance 12.0

# Register clock pins below a net, through the tree's buffers only
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} { lappend queue $out_net }
      } elseif {[string match {*DF*} $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pin_names {offset 0.0}} {
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pin_names] + $offset}]
}

# =============================================================================
# Groups
# =============================================================================

# The tree builder balances the clock pins of the top's gates with its
# ungated registers, and its delay buffers leave the gated groups spread over
# about 130 ps at SS. Each group is measured here and brought to the latest
# one by buffers ahead of it: ahead of a gate's clock pin, of the registers
# on one net of an ungated register tree, or of a regional gate, whose
# partition adds its own latency. A group is {name, kind, pins that the
# buffers drive, register clock pins, added latency}.
set groups {}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  if {[string match u_member_gate* [$inst getName]]} { continue }
  set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} { continue }
  lappend groups [list [$inst getName] gate [list [$inst getName]/CLK] $sinks 0.0]
}

foreach tap $::trunk_taps {
  set register_net [$block findNet clk_[dict get $tap name]_regs]
  if {$register_net eq "NULL"} {
    utl::error FLW 965 "no register tree below [dict get $tap name]"
  }
  foreach sink [tree_sinks $register_net] {
    set split [string last / $sink]
    set iterm [[$block findInst [string range $sink 0 [expr {$split - 1}]]] \
      findITerm [string range $sink [expr {$split + 1}] end]]
    dict lappend leaf_sinks [[$iterm getNet] getName] $sink
  }
}
dict for {net_name sinks} $leaf_sinks {
  lappend groups [list $net_name registers $sinks $sinks 0.0]
}

foreach gate $::trunk_gates {
  set name [dict get $gate name]
  if {![string match u_member_gate* $name]} { continue }
  set member [string map {u_member_gate u_member} [lindex [split $name .] 0]]
  lappend groups [list $member gate [list $name/CLK] [list $member/core_clk] $::trunk_block_latency]
}

# =============================================================================
# Alignment
# =============================================================================

for {set pass 0} {$pass < 3} {incr pass} {
  set means {}
  foreach group $groups {
    lassign $group name kind where sinks offset
    lappend means [mean_arrival $sinks $offset]
  }
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}$means]
  }
  utl::info FLW 966 [format "pass %d: %d groups, means %.1f to %.1f ps, target %.1f ps" $pass \
    [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
  foreach group $groups mean $means {
    if {abs($mean - $target) > $tolerance} {
      utl::warn FLW 969 [format "%s %s of %d pins at %.1f ps" [lindex $group 1] [lindex $group 0] \
        [llength [lindex $group 3]] $mean]
    }
  }

  # Buffers for each group from a delay of about 22 ps a stage at SS ahead of
  # one pin and 30 ps ahead of a group of registers, rounded down; the next
  # pass adds what that estimate left out
  set added 0
  foreach group $groups mean $means {
    lassign $group name kind where sinks offset
    if {$mean >= $target - $tolerance} { continue }
    set stage_delay [expr {$kind eq "gate" ? 22.0 : 30.0}]
    set count [expr {max(1, int(($target - $mean) / $stage_delay))}]
    if {$count > 16} {
      utl::error FLW 967 [format "%s needs %.1f ps of delay" $name [expr {$target - $mean}]]
    }

    set x 0.0
    set y 0.0
    set iterms {}
    foreach pin_name $where {
      set split [string last / $pin_name]
      set iterm [[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] \
        findITerm [string range $pin_name [expr {$split + 1}] end]]
      lappend iterms $iterm
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $where])}]
      set y [expr {$y + $pin_y / double([llength $where])}]
    }

    # Each buffer takes the group's pins from the net that drives them now,
    # so that the buffers form a chain in front of the group alone
    for {set stage 0} {$stage < $count} {incr stage} {
      set name clkbuf_align_[incr ::align_index]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
      set net [odb::dbNet_create $block clknet_align_$::align_index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }

  estimate_parasitics -placement
  utl::info FLW 968 "pass $pass: $added alignment buffers"
  if {!$added} { break }
}

source $::env(FXT_ROOT)/flow/post_cts.tcl
