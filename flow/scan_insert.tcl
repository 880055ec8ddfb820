# -----------------------------------------------------------------------------
# scan_insert.tcl  Swap flops for scan flops, join clock gates
# -----------------------------------------------------------------------------

# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt here as the SDFH
# of the same drive and threshold. SI stays open until the chains are stitched
# after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# =============================================================================
# Scan flops
# =============================================================================

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    if {[regexp {^DFF[HL]Q} $master_name]} {
      utl::error FLW 920 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# =============================================================================
# Clock gates from synthesis
# =============================================================================

# Yosys ties the test enable of the gates it infers low. In shift those gates
# must pass the clock too, so SE moves to scan_en and the tie goes.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue

  set tie ""
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
  }
  if {$tie eq ""} continue

  $test_enable disconnect
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  $test_enable connect $scan_enable
  incr joined
}

utl::info FLW 921 "scan insertion: $swapped flops swapped, $joined clock gates joined to scan_en"
