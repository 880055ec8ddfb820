# -----------------------------------------------------------------------------
# align.tcl  Clock groups aligned by delay buffers after the tree
# -----------------------------------------------------------------------------
#
# A group is a set of clock sinks that share one driver: the registers and
# macro clock pins on one net of the tree, or everything below a clock gate.
# Each group is measured at the slow corner and brought to the latest one by
# a chain of buffers ahead of it. A gate whose output reaches a hardened
# partition counts the partition's own latency (FXT_BLOCK_LATENCY, ps) after
# its output pin.

proc align_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[string match {*DF*} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Clock sinks below a net, through buffers and gates
proc align_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set out_net [[[$iterm getInst] findITerm Y] getNet]
        if {$out_net ne "NULL"} { lappend queue $out_net }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out_net [[[$iterm getInst] findITerm GCLK] getNet]
        if {$out_net ne "NULL"} { lappend queue $out_net }
      } elseif {[align_is_sink $iterm]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc align_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# =============================================================================
# Groups
# =============================================================================

# Groups below a root net. A group is {name, kind, iterms that the buffers
# drive, sink pin names, offset, buffers from the root down to its net}.
proc align_groups {root_net block_latency} {
  set groups {}
  set queue [list [list $root_net {}]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net above
    set queue [lrange $queue 1 end]
    set leaf_iterms {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} {
          lappend queue [list $out_net [concat $above [list [$inst getName]]]]
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {[[$inst findITerm GCLK] getNet] eq "NULL"} { continue }
        set below [align_sinks [[$inst findITerm GCLK] getNet]]
        if {![llength $below]} { continue }
        set offset 0.0
        set blocks [lmap sink $below {expr {[[[$sink getInst] getMaster] getName] eq "fxt_member"}}]
        if {1 in $blocks} {
          set offset $block_latency
        }
        lappend groups [list [$inst getName] gate [list $iterm] \
                          [lmap sink $below {align_pin_name $sink}] $offset $above]
      } elseif {[align_is_sink $iterm]} {
        lappend leaf_iterms $iterm
      }
    }
    if {[llength $leaf_iterms]} {
      lappend groups [list [$net getName] registers $leaf_iterms \
                        [lmap iterm $leaf_iterms {align_pin_name $iterm}] 0.0 $above]
    }
  }
  return $groups
}

proc align_mean {pin_names offset} {
  set total 0.0
  foreach name $pin_names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      utl::error FLW 971 "no clock arrival at $name"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pin_names] + $offset}]
}

# =============================================================================
# Wide leaves
# =============================================================================

# The tree builder can leave a few registers of a small gated group tens of
# microns from their leaf buffer (a gated leaf of the partition spanned 76 um,
# with 91 ps of clock slew at TT against 60 ps). A leaf whose registers span more
# than 40 um is split at its median along the wider side, and the far half
# gets a buffer of its own, beside the first for a tree buffer and after the
# gate for a clock gate.
proc align_leaf_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc align_split_leaves {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set split_index 0
  for {set round 0} {$round < 3} {incr round} {
    set splits 0
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set driver_master [[[$driver getInst] getMaster] getName]
      if {![string match BUF* $driver_master] && ![string match ICG* $driver_master]} { continue }
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] < 2} { continue }
      lassign [align_leaf_span $sinks] width height
      if {max($width, $height) <= 40000} { continue }

      # Far half: the sinks beyond the median, away from the driver
      set axis [expr {$width >= $height ? 1 : 2}]
      lassign [$driver getAvgXY] found driver_x driver_y
      set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
      set ordered [lsort -real -index 1 [lmap iterm $sinks {
        list $iterm [lindex [$iterm getAvgXY] $axis]
      }]]
      set half [expr {[llength $ordered] / 2}]
      set low  [lrange $ordered 0 [expr {$half - 1}]]
      set high [lrange $ordered $half end]
      set low_mean  [expr {[tcl::mathop::+ {*}[lmap entry $low  {lindex $entry 1}]] / double([llength $low])}]
      set high_mean [expr {[tcl::mathop::+ {*}[lmap entry $high {lindex $entry 1}]] / double([llength $high])}]
      set far [expr {abs($high_mean - $driver_position) > abs($low_mean - $driver_position) ? $high : $low}]
      set far [lmap entry $far {lindex $entry 0}]

      set x 0.0
      set y 0.0
      foreach iterm $far {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $far])}]
        set y [expr {$y + $pin_y / double([llength $far])}]
      }
      set name clkbuf_split_[incr split_index]
      set buffer [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block clknet_split_$split_index]
      $new_net setSigType CLOCK
      if {[string match BUF* $driver_master]} {
        [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      } else {
        [$buffer findITerm A] connect $net
      }
      [$buffer findITerm Y] connect $new_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $new_net
      }
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      utl::info FLW 980 [format "%s split: %d of %d registers over %.1f um to %s" [$net getName] \
        [llength $far] [llength $sinks] [expr {max($width, $height) / 1000.0}] $name]
      incr splits
    }
    if {!$splits} { break }
  }
  utl::info FLW 981 "$split_index wide leaves split"
}

# =============================================================================
# Alignment
# =============================================================================

# A chain of count buffers ahead of the given pins, placed at their centre.
# Each buffer takes the pins from the net that drives them now, so that the
# chain stands in front of them alone.
proc align_chain {iterms count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $iterms])}]
    set y [expr {$y + $pin_y / double([llength $iterms])}]
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set index  [incr ::align_index]
    set buffer [odb::dbInst_create $block $master clkbuf_align_$index]
    set net    [odb::dbNet_create $block clknet_align_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
}

# A subtree whose latest group is early by more than a few stages gets one
# chain ahead of its highest buffer, rather than one chain for each of its
# groups. The buffers above it serve a later group as well.
proc align_subtrees {groups means target tolerance} {
  set block [ord::get_db_block]
  set latest {}
  set parent {}
  foreach group $groups mean $means {
    set previous ""
    foreach name [lindex $group 5] {
      if {![dict exists $latest $name] || [dict get $latest $name] < $mean} {
        dict set latest $name $mean
      }
      dict set parent $name $previous
      set previous $name
    }
  }
  set threshold [expr {2 * 22.0 + $tolerance}]
  set added 0
  dict for {name mean} $latest {
    set early [expr {$target - $mean}]
    if {$early < $threshold} { continue }
    set up [dict get $parent $name]
    if {$up ne "" && $target - [dict get $latest $up] >= $threshold} { continue }
    set count [expr {int(($early - $tolerance) / 22.0)}]
    align_chain [list [[$block findInst $name] findITerm A]] $count
    utl::info FLW 977 [format "subtree below %s: %.1f ps early, %d buffers ahead" $name $early $count]
    incr added $count
  }
  return $added
}

# Buffers for each group from a delay of about 22 ps a stage at SS ahead of
# one pin and 30 ps ahead of a group, rounded down. The next pass adds what
# that estimate left out.
proc align_clock {root_net {block_latency 0.0} {subtrees 0} {tolerance 10.0}} {
  estimate_parasitics -placement
  set groups [align_groups $root_net $block_latency]
  if {![llength $groups]} {
    utl::error FLW 972 "no clock groups below [$root_net getName]"
  }

  set means  [lmap group $groups {align_mean [lindex $group 3] [lindex $group 4]}]
  set target [tcl::mathfunc::max {*}$means]

  # The latest groups set the target
  set ranked [lsort -real -decreasing -index 1 [lmap group $groups mean $means {
    list [lindex $group 0] $mean [lindex $group 1] [llength [lindex $group 3]]
  }]]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry name mean kind count
    utl::info FLW 979 [format "latest: %s %s of %d sinks at %.1f ps" $kind $name $count $mean]
  }
  if {$subtrees} {
    set added [align_subtrees $groups $means $target $tolerance]
    utl::info FLW 978 "[$root_net getName]: $added buffers ahead of early subtrees"
    estimate_parasitics -placement
  }

  for {set pass 0} {$pass < 3} {incr pass} {
    set means [lmap group $groups {align_mean [lindex $group 3] [lindex $group 4]}]
    utl::info FLW 973 [format "%s pass %d: %d groups, means %.1f to %.1f ps, target %.1f ps" \
      [$root_net getName] $pass [llength $groups] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]

    set added 0
    foreach group $groups mean $means {
      lassign $group name kind iterms sinks offset
      if {$mean >= $target - $tolerance} { continue }
      set stage_delay [expr {$kind eq "gate" ? 22.0 : 30.0}]
      set count [expr {max(1, int(($target - $mean) / $stage_delay))}]
      if {$count > 16} {
        utl::error FLW 974 [format "%s needs %.1f ps of delay" $name [expr {$target - $mean}]]
      }

      align_chain $iterms $count
      incr added $count
    }

    estimate_parasitics -placement
    utl::info FLW 975 "[$root_net getName] pass $pass: $added alignment buffers"
    if {!$added} { break }
  }

  set means [lmap group $groups {align_mean [lindex $group 3] [lindex $group 4]}]
  utl::info FLW 976 [format "%s aligned: %d groups, means %.1f to %.1f ps" [$root_net getName] \
    [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# The regional gates' clock pins must stand within 30 ps of each other, and
# the alignment above reaches each region's registers to about one stage.
# Each gate that lags the latest by more than half a stage gets the stages
# that it lacks ahead of its clock pin.
proc align_gate_pins {gate_names} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals [lmap name $gate_names {get_property [get_pins $name/CLK] arrival_max_rise}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added 0
  foreach name $gate_names arrival $arrivals {
    set count [expr {int(($latest - $arrival) / 22.0 + 0.5)}]
    if {!$count} { continue }
    align_chain [list [[$block findInst $name] findITerm CLK]] $count
    incr added $count
  }
  estimate_parasitics -placement
  set arrivals [lmap name $gate_names {get_property [get_pins $name/CLK] arrival_max_rise}]
  utl::info FLW 982 [format "regional gates: %d buffers ahead, clock pins %.1f to %.1f ps" $added \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

if {![info exists ::align_index]} {
  set ::align_index 0
}
