# -----------------------------------------------------------------------------
# floorplan.tcl  gimli_fxt pins on all four edges
# -----------------------------------------------------------------------------

source $::env(FXT_ROOT)/flow/pins.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

set member_height [ord::dbu_to_microns [[[ord::get_db] findMaster fxt_member] getHeight]]
set strip_x $::env(FXT_STRIP_X)

# =============================================================================
# West edge, one quarter per member
# =============================================================================

# Each member's pins span its partition's west edge, in the partition's own
# order, so that the margin wiring runs straight.
set member 0
foreach member_y $::env(FXT_MEMBER_Y) {
  set west {}
  for {set bit 0} {$bit < 264} {incr bit} { lappend west "rx_data$member\[$bit\]" }
  lappend west rx_clk$member rx_rst_n$member rx_valid$member
  for {set bit 264} {$bit < 528} {incr bit} { lappend west "rx_data$member\[$bit\]" }
  place_edge_pins west $west {M4} $member_y [expr {$member_y + $member_height}]
  incr member
}

# =============================================================================
# East edge, line output and pull
# =============================================================================

# South to north, with the core clock, reset and pull mid-edge
set east {}
for {set bit 0} {$bit < 528} {incr bit} { lappend east "line_data\[$bit\]" }
for {set bit 0} {$bit < 43} {incr bit} { lappend east "line_tag\[$bit\]" }
lappend east {*}[bus_pins line_count_*]
lappend east core_clk core_rst_n line_pull line_valid
for {set bit 528} {$bit < 1056} {incr bit} { lappend east "line_data\[$bit\]" }
for {set bit 43} {$bit < 86} {incr bit} { lappend east "line_tag\[$bit\]" }

place_edge_pins east $east {M4 M6}

# =============================================================================
# North edge, configuration stream
# =============================================================================

place_edge_pins north [bus_pins cfg_*] {M5 M7} $strip_x $die_x1

# =============================================================================
# South edge, scan
# =============================================================================

set scan [concat scan_en [bus_pins scan_in*] [bus_pins scan_out*]]
place_edge_pins south $scan {M5 M7} $strip_x $die_x1
