# -----------------------------------------------------------------------------
# pins.tcl  Pin rows along a die edge
# -----------------------------------------------------------------------------

# Track origin and pitch (um) from the platform's make_tracks
set ::pin_tracks {
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
  M7 {0.016 0.064 0.032}
}

# Block ports matching a glob, in bus order
proc bus_pins {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the pins evenly along one edge, between start and end (um along
# the edge), cycling through the layers so that each layer gets every n-th pin.
# Each pin reaches depth um into the die.
proc place_edge_pins {edge names layers {start ""} {end ""} {depth 0.192}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x0 [ord::dbu_to_microns [$die xMin]]
  set die_y0 [ord::dbu_to_microns [$die yMin]]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]

  set vertical_edge [expr {$edge in {west east}}]
  if {$start eq ""} { set start [expr {$vertical_edge ? $die_y0 : $die_x0}] }
  if {$end eq ""}   { set end   [expr {$vertical_edge ? $die_y1 : $die_x1}] }

  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  set layer_count [llength $layers]

  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 901 "pin $name not found"
    }
    set layer [lindex $layers [expr {$index % $layer_count}]]
    lassign [dict get $::pin_tracks $layer] origin pitch width
    if {$step * $layer_count < $pitch} {
      utl::error FLW 902 "$count pins do not fit on the $edge edge"
    }
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list $die_x0 $along]; set size [list $depth $width] }
      east  { set location [list $die_x1 $along]; set size [list $depth $width] }
      south { set location [list $along $die_y0]; set size [list $width $depth] }
      north { set location [list $along $die_y1]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
