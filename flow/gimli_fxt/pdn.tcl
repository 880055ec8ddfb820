# -----------------------------------------------------------------------------
# pdn.tcl  gimli_fxt grid, M7 straps over the partitions
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard cell grid
# =============================================================================

# Supply pins are on M7, where the chip's M8 straps land
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# Each partition's current enters its M6 pins and runs along them to the
# nearest M7 strap. At a pitch of 10.8 um that run gave 4.35% of drop, so
# the straps stand at 5.4 um. The drop analysis draws a partition's whole
# current at its centre, on the M6 pins either side of it, and with the
# nearest VDD strap 1.43 um away that gave 2.21% (r17). The offset, which
# pdngen counts from the core edge to the first strap's centre, puts one VSS
# and VDD pair on the partitions' centre line, 0.336 um either side.
set member_box  [[[ord::get_db_block] findInst u_member0] getBBox]
set member_mid  [ord::dbu_to_microns [expr {([$member_box xMin] + [$member_box xMax]) / 2}]]
set core_west   [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set pair_offset [expr {fmod($member_mid - 0.336 - $core_west, 5.4)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset $pair_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 cuts stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# =============================================================================
# Partitions
# =============================================================================

# The partitions bring their own grid up to M6 pins, and the M7 straps land on them
define_pdn_grid -name member -voltage_domains CORE -macro -cells fxt_member -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid member -layers {M6 M7} -cut_pitch {0.34 0.08}

# =============================================================================
# Schedule RAMs
# =============================================================================

define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ram -layers {M4 M5}
