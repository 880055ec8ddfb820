# -----------------------------------------------------------------------------
# trunk_plan.tcl  Reader of the core_clk trunk plan
# -----------------------------------------------------------------------------

# Fills ::trunk_nodes, ::trunk_gates and ::trunk_taps with one dict a line,
# in the plan's order
set ::trunk_nodes {}
set ::trunk_gates {}
set ::trunk_taps  {}

set plan_file [open $::env(FXT_TRUNK_PLAN)]
set line_number 0
while {[gets $plan_file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }

  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    node - tap {
      if {[llength $fields] != 6} {
        utl::error FLW 950 "trunk plan line $line_number: $line"
      }
      lassign $fields kind name cell x y driver
      set entry [dict create name $name cell $cell x $x y $y driver $driver]
      if {$kind eq "node"} { lappend ::trunk_nodes $entry } else { lappend ::trunk_taps $entry }
    }
    gate {
      if {[llength $fields] != 6} {
        utl::error FLW 950 "trunk plan line $line_number: $line"
      }
      lassign $fields kind name cell x y driver
      lappend ::trunk_gates [dict create name $name cell $cell x $x y $y driver $driver]
    }
    block {
      if {[llength $fields] != 5} {
        utl::error FLW 950 "trunk plan line $line_number: $line"
      }
      set ::trunk_block_latency [lindex $fields 3]
    }
    window {
      if {[llength $fields] != 10} {
        utl::error FLW 950 "trunk plan line $line_number: $line"
      }
    }
    default {
      utl::error FLW 950 "trunk plan line $line_number: $line"
    }
  }
}
close $plan_file

# The latency measured on the routed partition replaces the plan's figure
if {[info exists ::env(FXT_BLOCK_LATENCY)] && [file exists $::env(FXT_BLOCK_LATENCY)]} {
  set latency_file [open $::env(FXT_BLOCK_LATENCY)]
  set fields [regexp -all -inline {\S+} [gets $latency_file]]
  close $latency_file
  if {[llength $fields] != 5 || [lindex $fields 0] ne "block" || ![string is double -strict [lindex $fields 3]]} {
    utl::error FLW 964 "partition latency file $::env(FXT_BLOCK_LATENCY): $fields"
  }
  set ::trunk_block_latency [lindex $fields 3]
  utl::info FLW 965 "partition core_clk latency [lindex $fields 3] ps at SS, measured"
}

# =============================================================================
# Sites by query
# =============================================================================

# Sites are given from the built floorplan: "strip" is the top strip's west
# edge, "clkN" the core_clk pin of partition N, "mid01" and "mid23" the
# midpoints between two such pins, "port" the core_clk port, each with an
# optional offset in um.
proc trunk_anchors {} {
  set block [ord::get_db_block]
  set anchors [dict create strip $::env(FXT_STRIP_X)]
  for {set member 0} {$member < 4} {incr member} {
    set inst [$block findInst u_member$member]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      utl::error FLW 957 "trunk plan: u_member$member is not placed"
    }
    lassign [[$inst findITerm core_clk] getAvgXY] found x y
    dict set anchors clk$member [ord::dbu_to_microns $y]
  }
  dict set anchors mid01 [expr {([dict get $anchors clk0] + [dict get $anchors clk1]) / 2.0}]
  dict set anchors mid23 [expr {([dict get $anchors clk2] + [dict get $anchors clk3]) / 2.0}]
  set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  dict set anchors port [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return $anchors
}

proc trunk_resolve {anchors value} {
  if {[string is double -strict $value]} {
    return $value
  }
  if {![regexp {^([a-z]+[0-9]*)([-+][0-9.]+)?$} $value -> anchor offset] || ![dict exists $anchors $anchor]} {
    utl::error FLW 958 "trunk plan: unknown site $value"
  }
  return [expr {[dict get $anchors $anchor] + ($offset eq "" ? 0.0 : $offset)}]
}

set trunk_anchors [trunk_anchors]
foreach list_name {::trunk_nodes ::trunk_gates ::trunk_taps} {
  set resolved {}
  foreach entry [set $list_name] {
    dict set entry x [trunk_resolve $trunk_anchors [dict get $entry x]]
    dict set entry y [trunk_resolve $trunk_anchors [dict get $entry y]]
    lappend resolved $entry
  }
  set $list_name $resolved
}

# Lower left corner on the nearest free site of a row, searched outward along
# the row and then in the rows above and below
proc trunk_site {block master x_um y_um} {
  set x [ord::microns_to_dbu $x_um]
  set y [ord::microns_to_dbu $y_um]
  set width [$master getWidth]
  set height [$master getHeight]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y + 5 * $height && [$box yMax] >= $y - 5 * $height} {
      lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
  }

  set blocked {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    if {[$box xMax] < $x - 20000 || [$box xMin] > $x + 20000} { continue }
    if {[$box yMax] < $y - 20000 || [$box yMin] > $y + 20000} { continue }
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set row_y [$box yMin]
    set index [expr {round(double($x - [$box xMin]) / $pitch)}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
        set site_x [expr {[$box xMin] + $candidate * $pitch}]
        if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} { continue }
        set free 1
        foreach other $blocked {
          lassign $other x0 y0 x1 y1
          if {$site_x < $x1 && $site_x + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $site_x $row_y [$row getOrient]]
        }
      }
    }
  }
  utl::error FLW 951 "no free site near $x_um $y_um for [$master getName]"
}
