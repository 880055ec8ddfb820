# -----------------------------------------------------------------------------
# macros.tcl  Buffer register files in the east part
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Register files in word-bit order (macro k holds bits 64k to 64k+63)
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend regfiles [list [$inst getName] $inst]
  }
}
set regfiles [lsort -dictionary -index 0 $regfiles]
if {[llength $regfiles] != 9} {
  utl::error FLW 910 "expected 9 register files, found [llength $regfiles]"
}

# Two rows of columns, filled from the east. R0 puts every pin on the west
# edge, so each column faces a logic channel of its own. The east band keeps
# room for the read-side output registers next to the east pins.
set macro_width  8.36
set macro_height 28.0
set channel      6.0
set east_band    12.0
set halo         1.08

set index 0
foreach entry $regfiles {
  set inst   [lindex $entry 1]
  set column [expr {$index / 2}]
  set row    [expr {$index % 2}]
  set x [expr {$core_x1 - $east_band - ($column + 1) * $macro_width - $column * $channel}]
  if {$row == 0} {
    set y [expr {$core_y0 + $halo}]
  } else {
    set y [expr {$core_y1 - $halo - $macro_height}]
  }
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.270) * 0.270}]
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation R0
  incr index
}
