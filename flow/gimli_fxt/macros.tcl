# -----------------------------------------------------------------------------
# macros.tcl  Member partitions and schedule RAMs
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# =============================================================================
# Partitions
# =============================================================================

# Member k sits in row k from the south, against the west margin
set members [instances_of $block fxt_member]
if {[llength $members] != 4} {
  utl::error FLW 940 "expected 4 member partitions, found [llength $members]"
}
foreach name $members member_y $::env(FXT_MEMBER_Y) {
  place_macro -macro_name $name -location [list $::env(FXT_MEMBER_X) $member_y] -orientation R0
}

# =============================================================================
# Schedule RAMs
# =============================================================================

# Active and standby tables stack either side of mid-height, beside the pull
# register. R0 turns their pins west, toward the strip logic, and the gap to
# the east edge leaves the line pins a way past them.
set rams [instances_of $block fakeram7_256x32]
set ram_width  8.36
set ram_height 42.0
set east_gap   12.0
set mid_gap    6.0

set ram_x [expr {round(($core_x1 - $east_gap - $ram_width) / 0.054) * 0.054}]
set middle [expr {($core_y0 + $core_y1) / 2}]
set ram_y [list [expr {$middle - $mid_gap / 2 - $ram_height}] [expr {$middle + $mid_gap / 2}]]

foreach name $rams y $ram_y {
  set y [expr {round($y / 0.270) * 0.270}]
  place_macro -macro_name $name -location [list $ram_x $y] -orientation R0
}
