# -----------------------------------------------------------------------------
# hold_buffers.tcl  Hold buffers of either level by path group
# -----------------------------------------------------------------------------

proc hold_fail {message} {
  puts stderr "hold buffers: $message"
  exit 2
}

proc hold_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    hold_fail "$name is not set"
  }
  return $::env($name)
}

# A failed run must not leave an earlier report behind as if it were its own
set report_path [file normalize [hold_setting HOLD_OUT]]
file delete -force $report_path

set databases  [hold_setting HOLD_ODB]
set members    {u_member0 u_member1 u_member2 u_member3}

foreach path $databases {
  if {![file isfile $path]} {
    hold_fail "missing database $path"
  }
}

# =============================================================================
# Levels
# =============================================================================

# The block name sets the level. Classes are listed in their order of
# precedence, which decides the class of a chain that serves several. Each
# chain is also counted by region: its partition at the top, and the clock
# that captures its path in the partition.
set levels {
  gimli_fxt {
    classes   {scan_links into_partitions out_of_partitions ports inside_strip}
    regions   {u_member0 u_member1 u_member2 u_member3 top}
    columns   {into_partitions out_of_partitions scan_links}
    label     Partition
    origins   {port partition top}
    from      {"From ports" "From partitions" "From top logic"}
  }
  fxt_member {
    classes   {scan_links member_inputs east_inputs outputs macro_pins
               crossings core_clk_inside rx_clk_inside}
    regions   {core_clk rx_clk none}
    columns   {scan_links member_inputs east_inputs outputs macro_pins
               crossings core_clk_inside rx_clk_inside}
    label     Clock
    origins   {port macro logic}
    from      {"From ports" "From macros" "From logic"}
  }
}
set level ""

# =============================================================================
# Netlist tracing
# =============================================================================

# Buffers are known by the kit's names (BUF*, HB*) and one signal pin each
# way. The resizer names its hold buffers hold<N>, and keeps the name when it
# later resizes or swaps the cell.
proc buffer_pins {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![dict exists $::buffer_masters $name]} {
    set inputs  {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      switch [$mterm getIoType] {
        INPUT  { lappend inputs  [$mterm getName] }
        OUTPUT { lappend outputs [$mterm getName] }
      }
    }
    set pins {}
    if {[regexp {^(BUF|HB)} $name] && [llength $inputs] == 1 && [llength $outputs] == 1} {
      set pins [list [lindex $inputs 0] [lindex $outputs 0]]
    }
    dict set ::buffer_masters $name $pins
  }
  return [dict get $::buffer_masters $name]
}

proc is_hold_buffer {inst} {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    return 0
  }
  if {![llength [buffer_pins $inst]]} {
    hold_fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  return 1
}

proc buffer_net {inst side} {
  set pin [lindex [buffer_pins $inst] [expr {$side eq "input" ? 0 : 1}]]
  return [[$inst findITerm $pin] getNet]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port behind a clock pin, through the tree's buffers, inverters and
# clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    hold_fail "[[$iterm getInst] getName] has no clock net"
  }
  set visited {}
  while {![dict exists $::clock_sources [$net getName]]} {
    lappend visited [$net getName]
    set driver [net_driver $net]
    if {![llength $driver]} {
      hold_fail "clock net [$net getName] has no driver"
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      dict set ::clock_sources [$net getName] [$object getName]
      break
    }
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [buffer_pins $inst]]} {
      set net [buffer_net $inst input]
    } elseif {[string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      hold_fail "clock net [$net getName] is driven by [$inst getName], a $master"
    }
    if {$net eq "NULL" || [llength $visited] > 100} {
      hold_fail "no clock port behind [[$iterm getInst] getName]"
    }
  }
  set source [dict get $::clock_sources [$net getName]]
  foreach name $visited {
    dict set ::clock_sources $name $source
  }
  return $source
}

# Clock of a flop or clock gate, none for any other cell
proc cell_clock {inst} {
  if {![regexp {^(SDF|DFF|ASYNC|ICG)} [[$inst getMaster] getName]]} {
    return none
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    hold_fail "[$inst getName] has no CLK pin"
  }
  return [clock_source $clock_pin]
}

# Clocks of the flops and clock gates that the logic behind a net reaches,
# with port and macro for the outputs and register files that it reaches
proc net_cone {net} {
  set name [$net getName]
  if {[dict exists $::cones $name]} {
    return [dict get $::cones $name]
  }
  dict set ::cones $name {}
  set reached {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend reached port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend reached macro
    } elseif {[set clock [cell_clock $inst]] ne "none"} {
      lappend reached $clock
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reached {*}[net_cone [$output getNet]]
        }
      }
    }
  }
  set reached [lsort -unique $reached]
  dict set ::cones $name $reached
  return $reached
}

# Endpoint as {name place region scan group clock}
proc endpoint {kind object} {
  if {$kind eq "port"} {
    set name [$object getName]
    regsub {\[[0-9]+\]$} $name {} group
    set region [expr {$::level eq "gimli_fxt" ? "top" : "none"}]
    return [list $name port $region [regexp {^scan_(in|out)\y} $name] "port $group" none]
  }
  set inst     [$object getInst]
  set pin_name [[$object getMTerm] getName]
  set name     [$inst getName]/$pin_name
  regsub {\[[0-9]+\]$} $pin_name {} bus
  regsub {_ASAP7_.*$} [[$inst getMaster] getName] {} cell
  if {$::level eq "gimli_fxt"} {
    if {[$inst getName] in $::members} {
      set scan [regexp {^scan_(in|out)\y} $pin_name]
      return [list $name partition [$inst getName] $scan "partition $bus" none]
    }
    return [list $name top top [expr {$pin_name eq "SI"}] "$cell $bus" none]
  }
  if {[[$inst getMaster] isBlock]} {
    return [list $name macro none 0 "$cell $bus" none]
  }
  set clock [cell_clock $inst]
  set place logic

  # A gate input takes the clock, port or macro that its logic reaches
  if {$clock eq "none" && [$object isInputSignal]} {
    set reached {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend reached {*}[net_cone [$output getNet]]
      }
    }
    set clocks [lsearch -all -inline -not -regexp [lsort -unique $reached] {^(port|macro)$}]
    if {[llength $clocks] == 1} {
      set clock [lindex $clocks 0]
    } elseif {[llength $clocks] > 1} {
      set clock mixed
    } elseif {"port" in $reached} {
      set place port
    } elseif {"macro" in $reached} {
      set place macro
    }
  }
  return [list $name $place $clock [expr {$pin_name eq "SI"}] "$cell $bus" $clock]
}

# Plain buffers (port buffers, repair buffers) are looked through to reach
# the pin or port where the path really starts. Hold buffers of other chains
# met on the way are counted, as they add to the same path.
proc trace_origin {net} {
  set driver_name ""
  set upstream 0
  for {set step 0} {$step < 1000} {incr step} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      hold_fail "net [$net getName] has no driver"
    }
    lassign $driver kind object
    if {$driver_name eq ""} {
      set driver_name [lindex [endpoint $kind $object] 0]
    }
    if {$kind eq "pin" && [llength [buffer_pins [$object getInst]]]} {
      if {[is_hold_buffer [$object getInst]]} {
        incr upstream
      }
      set net [buffer_net [$object getInst] input]
      if {$net eq "NULL"} {
        hold_fail "[[$object getInst] getName] has no input net"
      }
      continue
    }
    return [list $driver_name [endpoint $kind $object] $upstream]
  }
  hold_fail "no start found behind net [$net getName]"
}

proc classify {origin sink} {
  if {$::level eq "fxt_member"} {
    return [classify_partition $origin $sink]
  }
  lassign $origin origin_name origin_place origin_member origin_scan
  lassign $sink   sink_name   sink_place   sink_member   sink_scan
  if {$origin_scan || $sink_scan} {
    if {$sink_place eq "partition"} {
      return [list scan_links $sink_member]
    }
    return [list scan_links $origin_member]
  }
  if {$sink_place eq "partition"} {
    return [list into_partitions $sink_member]
  }
  if {$origin_place eq "partition"} {
    return [list out_of_partitions $origin_member]
  }
  if {$origin_place eq "port" || $sink_place eq "port"} {
    return [list ports top]
  }
  return [list inside_strip top]
}

# A path is counted under the clock that captures it, or the one that
# launches it where a port, a macro or logic of both clocks captures it
proc classify_partition {origin sink} {
  lassign $origin origin_name origin_place origin_region origin_scan origin_group origin_clock
  lassign $sink   sink_name   sink_place   sink_region   sink_scan   sink_group   sink_clock
  set clocks {core_clk rx_clk}
  set clock [expr {$sink_clock in $clocks ? $sink_clock : $origin_clock}]
  if {$origin_scan || $sink_scan} {
    return [list scan_links $clock]
  }
  if {$origin_place eq "port"} {
    if {[regexp {^port rx_} $origin_group]} {
      return [list member_inputs $clock]
    }
    return [list east_inputs $clock]
  }
  if {$sink_place eq "port"} {
    return [list outputs $clock]
  }
  if {$origin_place eq "macro" || $sink_place eq "macro"} {
    return [list macro_pins $clock]
  }
  if {$origin_clock in $clocks && $sink_clock in $clocks && $origin_clock ne $sink_clock} {
    return [list crossings $clock]
  }
  switch $clock {
    core_clk { return [list core_clk_inside core_clk] }
    rx_clk   { return [list rx_clk_inside rx_clk] }
  }
  hold_fail "no class for the path from $origin_name to $sink_name"
}

set report_lines {}
set summary_lines {}
proc report {{line ""}} {
  lappend ::report_lines $line
  puts $line
}

proc title {text} {
  report [string repeat = 79]
  report $text
  report [string repeat = 79]
  report
}

# =============================================================================
# Stages
# =============================================================================

set stage_names {}
foreach path $databases {
  set path  [file normalize $path]
  set stage [file rootname [file tail $path]]
  if {$stage in $stage_names} {
    set stage [file tail [file dirname $path]]/$stage
  }
  lappend stage_names $stage
  set buffer_masters {}
  set clock_sources  {}
  set cones          {}

  # Database and level
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    hold_fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    hold_fail "$path holds no design"
  }
  set block [$chip getBlock]
  if {![dict exists $levels [$block getName]]} {
    hold_fail "$path holds [$block getName], which is neither level"
  }
  if {$level ne "" && [$block getName] ne $level} {
    hold_fail "$path holds [$block getName], while the earlier databases hold $level"
  }
  set level [$block getName]
  dict with levels $level {}
  if {$level eq "gimli_fxt"} {
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        hold_fail "$member is not a partition macro in $path"
      }
    }
  }

  # Hold buffers and chain heads
  set hold_count 0
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} { continue }
    incr hold_count
    set input_net [buffer_net $inst input]
    if {$input_net eq "NULL" || [buffer_net $inst output] eq "NULL"} {
      hold_fail "[$inst getName] is not connected on both sides"
    }
    set driver [net_driver $input_net]
    if {[lindex $driver 0] eq "pin" && [is_hold_buffer [[lindex $driver 1] getInst]]} {
      continue
    }
    lappend heads $inst
  }
  if {$hold_count == 0} {
    hold_fail "no hold buffers named hold<N> in $path"
  }

  # Chains
  set chains {}
  foreach head [lsort -dictionary -index 0 [lmap inst $heads {list [$inst getName] $inst}]] {
    lassign $head head_name head
    lassign [trace_origin [buffer_net $head input]] driver_name origin upstream
    set buffers 1
    set depth   1
    set sinks   {}
    set visited [dict create]
    set queue   [list [list [buffer_net $head output] 1 own]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net distance mode
      set queue [lrange $queue 1 end]
      if {[dict exists $visited [$net getName]]} { continue }
      dict set visited [$net getName] 1

      set ports {}
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [list [$bterm getName] $bterm]
        }
      }
      foreach port [lsort -dictionary -index 0 $ports] {
        lappend sinks [list $distance [endpoint port [lindex $port 1]]]
      }

      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
        }
      }
      foreach load [lsort -dictionary -index 0 $loads] {
        set iterm [lindex $load 1]
        set inst  [$iterm getInst]
        if {$mode eq "own" && [is_hold_buffer $inst]} {
          incr buffers
          set depth [expr {max($depth, $distance + 1)}]
          lappend queue [list [buffer_net $inst output] [expr {$distance + 1}] own]
        } elseif {[llength [buffer_pins $inst]]} {
          # A hold buffer behind a plain buffer heads a chain of its own, so
          # from here on it is only looked through
          set out_net [buffer_net $inst output]
          if {$out_net ne "NULL"} {
            lappend queue [list $out_net $distance through]
          }
        } else {
          lappend sinks [list $distance [endpoint pin $iterm]]
        }
      }
    }

    # Sinks nearest the head come first. At one depth the order of
    # precedence decides, so a scan link that also feeds logic stays a scan
    # link.
    set ranked {}
    foreach entry $sinks {
      lassign $entry distance sink
      lassign [classify $origin $sink] class region
      set order [lsearch $classes $class]
      lappend ranked [list $distance $order [lindex $sink 0] $sink $class $region]
    }
    set ranked [lsort -dictionary -index 2 $ranked]
    set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
    set sinks [lmap entry $ranked {lindex $entry 3}]
    if {[llength $ranked]} {
      lassign [lrange [lindex $ranked 0] 4 5] class region
    } else {
      set class  unloaded
      set region [lindex $regions end]
    }
    lappend chains [dict create head $head_name buffers $buffers \
      series [expr {$upstream + $depth}] driver $driver_name origin $origin sinks $sinks \
      class $class region $region mixture [lsort -unique [lmap entry $ranked {lindex $entry 4}]]]
  }
  odb::dbDatabase_destroy $db

  # Tallies
  set report_classes $classes
  if {"unloaded" in [lmap chain $chains {dict get $chain class}]} {
    lappend report_classes unloaded
  }
  set tally [dict create]
  foreach class $report_classes {
    foreach key [list buffers chains {*}$regions {*}[lmap place $origins {string cat from_ $place}]] {
      dict set tally "$class $key" 0
    }
  }
  set groups   [dict create]
  set mixtures [dict create]
  set chained  0
  foreach chain $chains {
    set class   [dict get $chain class]
    set buffers [dict get $chain buffers]
    incr chained $buffers
    dict incr tally "$class buffers" $buffers
    dict incr tally "$class chains"
    dict incr tally "$class [dict get $chain region]" $buffers
    dict incr tally "$class from_[lindex [dict get $chain origin] 1]" $buffers
    if {[llength [dict get $chain sinks]]} {
      dict incr groups [list $class [lindex [dict get $chain sinks] 0 4]] $buffers
    }
    if {[llength [dict get $chain mixture]] > 1} {
      dict lappend mixtures [list $class [join [dict get $chain mixture] +]] $buffers
    }
  }
  if {$chained != $hold_count} {
    hold_fail "$stage: the chains hold $chained of $hold_count hold buffers"
  }
  dict set stage_tally $stage $tally

  # Classes
  title "$stage  $path"
  set longest [tcl::mathfunc::max {*}[lmap chain $chains {dict get $chain series}]]
  report [format "%d hold buffers in %d chains, at most %d in series on one path" \
    $hold_count [llength $chains] $longest]
  report

  set header [format "%-19s %8s %7s" Class Buffers Chains]
  foreach heading $from {
    append header [format "  %s" $heading]
  }
  report $header
  foreach class $report_classes {
    set line [format "%-19s %8d %7d" $class \
      [dict get $tally "$class buffers"] [dict get $tally "$class chains"]]
    foreach place $origins heading $from {
      append line [format "  %*d" [string length $heading] [dict get $tally "$class from_$place"]]
    }
    report $line
  }
  report

  # Regions
  set header [format "%-10s" $label]
  foreach class $columns {
    append header [format " %*s" [expr {max(8, [string length $class] + 1)}] $class]
  }
  report $header
  foreach place $regions {
    set line [format "%-10s" $place]
    foreach class $columns {
      append line [format " %*d" [expr {max(8, [string length $class] + 1)}] \
        [dict get $tally "$class $place"]]
    }
    report $line
  }
  report

  # Largest first-sink groups
  report "Class               First sink                          Buffers"
  foreach class $report_classes {
    set ranked {}
    dict for {key buffers} $groups {
      if {[lindex $key 0] eq $class} {
        lappend ranked [list [lindex $key 1] $buffers]
      }
    }
    set ranked [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $ranked]]
    foreach entry [lrange $ranked 0 3] {
      report [format "%-19s %-35s %8d" $class {*}$entry]
    }
  }
  report

  # Mixed chains
  report "Chains that serve several classes"
  if {![dict size $mixtures]} {
    report "  none"
  }
  foreach key [lsort [dict keys $mixtures]] {
    set sizes [dict get $mixtures $key]
    report [format "  %-17s counted, serving %-40s %5d chains %6d buffers" {*}$key \
      [llength $sizes] [tcl::mathop::+ {*}$sizes]]
  }
  report

  # Largest chains
  report "Largest chains"
  set ranked [lsort -command {apply {{a b} {
    foreach key {buffers series} {
      set difference [expr {[dict get $b $key] - [dict get $a $key]}]
      if {$difference} { return $difference }
    }
    expr {[llength [dict get $b sinks]] - [llength [dict get $a sinks]]}
  }}} $chains]
  foreach chain [lrange $ranked 0 9] {
    set sinks [dict get $chain sinks]
    set shown [join [lmap sink [lrange $sinks 0 2] {lindex $sink 0}] ", "]
    if {[llength $sinks] > 3} {
      append shown ", ... ([llength $sinks] sinks)"
    }
    set source [lindex [dict get $chain origin] 0]
    if {[dict get $chain driver] ne $source} {
      append source " via [dict get $chain driver]"
    }
    report [format "  %-10s %2d buffers, %2d in series  %s" [dict get $chain head] \
      [dict get $chain buffers] [dict get $chain series] [dict get $chain class]]
    report "      from $source"
    report "      to   $shown"
  }
  report

  # Summary lines
  lappend summary_lines [format "hold_total stage=%s level=%s buffers=%d chains=%d" \
    $stage $level $hold_count [llength $chains]]
  foreach class $report_classes {
    set line [format "hold_class stage=%s class=%s buffers=%d chains=%d" $stage $class \
      [dict get $tally "$class buffers"] [dict get $tally "$class chains"]]
    foreach place $regions {
      append line " $place=[dict get $tally "$class $place"]"
    }
    lappend summary_lines $line
  }
}

# =============================================================================
# Summary
# =============================================================================

if {[llength $stage_names] > 1} {
  title "Buffers by stage"
  set width [expr {max(10, [tcl::mathfunc::max {*}[lmap stage $stage_names {string length $stage}]])}]
  set header [format "%-19s" Class]
  foreach stage $stage_names {
    append header [format " %*s" $width $stage]
  }
  report $header
  foreach class [concat $classes total] {
    set line [format "%-19s" $class]
    foreach stage $stage_names {
      if {$class eq "total"} {
        set count 0
        dict for {key value} [dict get $stage_tally $stage] {
          if {[lindex $key 1] eq "buffers"} {
            incr count $value
          }
        }
      } else {
        set count [dict get $stage_tally $stage "$class buffers"]
      }
      append line [format " %*d" $width $count]
    }
    report $line
  }
  report
}

foreach line $summary_lines {
  report $line
}

set handle [open $report_path w]
puts $handle [join $report_lines \n]
close $handle
