# -----------------------------------------------------------------------------
# clock_arrival.tcl  Clock arrivals at every sink and gate
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set gates  {u_member_gate0.u_icg u_member_gate1.u_icg u_member_gate2.u_icg
            u_member_gate3.u_icg u_merge_gate.u_icg}
set macros {fakeregfile_64x64 fakeram7_256x32}

# Untimed pins read as a huge slack
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return untimed
  }
  return [format %.2f $value]
}

# The arrival midway between early and late, which takes out the SDC's
# symmetric 5% derates and leaves the tree's own insertion delay.
proc nominal_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e20 || abs($late) > 1e20} {
    flat_fail "no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# =============================================================================
# Sinks
# =============================================================================

# Register clock pins carry a clock-to-output arc. A macro's write clock has
# only checks, so the macros' Liberty clock pins are added by name.
set sinks [get_pins -hierarchical -filter "is_register_clock==1" *]
foreach macro $macros {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name==$macro" *] {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property [$pin liberty_port] is_clock] && [get_property $pin is_register_clock] == 0} {
        lappend sinks $pin
      }
    }
  }
}

# =============================================================================
# Arrivals
# =============================================================================

set output [file join [file normalize $::env(FLAT_WORK)] arrivals_$flat_corner.txt]
set handle [open $output w]
puts $handle "session $flat_mode $flat_corner"

foreach gate $gates {
  set clock_pin  [get_pins -quiet $gate/CLK]
  set enable_pin [get_pins -quiet $gate/ENA]
  if {$clock_pin eq "" || $enable_pin eq ""} {
    flat_fail "clock gate $gate is missing from the linked design"
  }
  puts $handle [format "gate %s %.2f setup %s hold %s" $gate \
                  [nominal_arrival $clock_pin] \
                  [slack_text [get_property $enable_pin slack_max]] \
                  [slack_text [get_property $enable_pin slack_min]]]
}

set count 0
foreach pin $sinks {
  set arrival [nominal_arrival $pin]
  foreach clock [get_property $pin clocks] {
    puts $handle [format "sink %s %s %.2f" [get_name $clock] [get_full_name $pin] $arrival]
    incr count
  }
}

puts $handle "sinks $count"
close $handle
puts "clock arrivals $flat_mode $flat_corner: $count sinks, $output"
