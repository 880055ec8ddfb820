# -----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire model and register file clock pins
# -----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um. The tree is routed on M4 to
# M6, so it is estimated with M5 (19 ohm/um) to avoid an oversized tree.
set_wire_rc -clock -layer M5

# =============================================================================
# Register file clock pins
# =============================================================================

# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops. The register files' rclk and wclk are taken off their nets here and
# joined to the flop tree after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::fxt_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend ::fxt_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Detached [llength $::fxt_macro_clocks] register file clock pins"
