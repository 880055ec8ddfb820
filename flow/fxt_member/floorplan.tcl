# -----------------------------------------------------------------------------
# floorplan.tcl  fxt_member pins, west and east edges
# -----------------------------------------------------------------------------

source $::env(FXT_ROOT)/flow/pins.tcl

# =============================================================================
# West edge, member input
# =============================================================================

# The recovered clock and reset sit mid-edge, between the halves of the word
set west {}
for {set bit 0} {$bit < 264} {incr bit} { lappend west "rx_data\[$bit\]" }
lappend west rx_clk rx_rst_n rx_valid
for {set bit 264} {$bit < 528} {incr bit} { lappend west "rx_data\[$bit\]" }

# The top's router lands its wires and vias on the pins beside the
# partition's full-layer obstruction, so the pins reach twice the usual
# 0.192 um into the die
place_edge_pins west $west {M4} "" "" 0.384

# =============================================================================
# East edge, read port, handshakes, status and scan
# =============================================================================

# South to north. core_clk lands mid-edge, where the regional gate stands.
set east {}
foreach pattern {scan_in* scan_out* scan_en sts_* cfg_* cnt_*} {
  lappend east {*}[bus_pins $pattern]
}
for {set bit 0} {$bit < 264} {incr bit} { lappend east "rd_data\[$bit\]" }
lappend east core_clk core_rst_n rd_run rd_req rd_present
for {set bit 264} {$bit < 528} {incr bit} { lappend east "rd_data\[$bit\]" }
lappend east {*}[bus_pins rd_tag*]

place_edge_pins east $east {M4 M6} "" "" 0.384
