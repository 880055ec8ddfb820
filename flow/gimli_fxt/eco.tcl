# -----------------------------------------------------------------------------
# eco.tcl  Threshold-swap timing ECO on the routed top
# -----------------------------------------------------------------------------
#
# The kit's three threshold flavours of a cell share one footprint and one
# set of pin shapes, so a swap between them changes no wire. Setup misses
# take faster flavours on their paths, hold misses slower ones, and a clock
# pin over the slew limit takes a faster flavour of its driving buffer.
# Incremental detailed routing of a few new buffers reran the router over
# the whole die at this size, so the ECO adds and moves no cell.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]

# =============================================================================
# Parasitics
# =============================================================================

# The final stage's extraction serves both corners, since the kit's rules
# have one. Extracting in this session would reorder the wires that the
# database then keeps, and their DEF lost short M2 segments in the GDS and
# broke corner spacing on M2 to M5.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}

# Both levels read their constraints afresh once the wires are annotated,
# so that the port budgets count from the register nearest the routed tree's
# mean arrival, as sign-off's do. The SDC that the flow wrote still names the
# register nearest the mean of the tree step (_36306_ at the top in r18,
# where sign-off took _35257_ at FF).
if {[info exists ::env(FXT_ECO_FRESH_SDC)]} {
  set ::clock_tree_built 1
  source $::env(FXT_SDC_DIR)/flow.sdc
}

proc eco_summary {label} {
  foreach side {max min} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 1
    set line "$label [string trim [sta::redirect_string_end]] ($side, both corners)"
    puts $line
    puts $::report $line
  }
}

# =============================================================================
# Swaps
# =============================================================================

# Flavour of a master by its suffix, and the same cell in another flavour
proc eco_flavour {master} {
  regexp {_(L|R|SL)$} $master -> flavour
  return $flavour
}

proc eco_swap {inst flavour} {
  set master [[$inst getMaster] getName]
  set other  [regsub {_(L|R|SL)$} $master _$flavour]
  if {$other eq $master} {
    return 0
  }
  set target [[ord::get_db] findMaster $other]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  puts $::report "  [$inst getName] $master -> $other"
  return 1
}

# Data cells of a path: combinational cells only. Flops are swapped only
# where no data cell is left to slow, and clock gates keep the flavour that
# their simulation models name.
proc eco_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} { continue }
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DLL|fake|fxt_member|TAP|FILL|DECAP)} $master]} { continue }
    lappend cells $inst
  }
  return $cells
}

eco_summary before

# Clock pins: the typical corner's 60 ps limit, scaled by the slower SS cells
set clock_limit 70.0
set swapped 0
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
  if {[get_property $pin slew_max_rise] <= $clock_limit} { continue }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [eco_flavour [[$inst getMaster] getName]] ne "SL"} {
    incr swapped [eco_swap $inst SL]
  }
}
puts $report "clock buffers swapped to SLVT: $swapped"

# Port registers: sign-off holds each register at a port within 50 ps of the
# port registers' mean clock arrival at SS. Wide leaves can leave a few far
# registers just over, so the leaf buffer of any port register more than
# 45 ps after the mean takes its SLVT flavour. Arrivals here carry the 5%
# late derate, as the mean does. Scan ports are left out, as in sign-off's
# functional mode.
set functional_inputs  {}
set functional_outputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match {scan_*} [get_name $port]]} { lappend functional_inputs $port }
}
foreach port [all_outputs] {
  if {![string match {scan_*} [get_name $port]]} { lappend functional_outputs $port }
}
set port_registers {}
foreach cell [concat [get_fanout -from $functional_inputs -endpoints_only -only_cells] \
                     [get_fanin -to $functional_outputs -startpoints_only -only_cells]] {
  if {[string match SDFH* [get_property $cell ref_name]] && [lsearch -exact $port_registers $cell] < 0} {
    lappend port_registers $cell
  }
}
set arrivals {}
foreach cell $port_registers {
  lappend arrivals [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
}
set swapped 0
if {[llength $arrivals]} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach cell $port_registers arrival $arrivals {
    if {$arrival - $mean <= 45.0} { continue }
    set driver [[[sta::sta_to_db_pin [get_pins -of_objects $cell -filter "name == CLK"]] getNet] getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [eco_flavour [[$inst getMaster] getName]] ne "SL"} {
      incr swapped [eco_swap $inst SL]
    }
  }
  puts $report [format "port registers: %d, mean clock arrival %.1f ps" [llength $port_registers] $mean]
}
puts $report "port register leaf buffers swapped to SLVT: $swapped"

# Member-input buffers: the partition counts 40 ps for the top's buffer and
# wire on each member input, but the top counts its 500 ps from the register
# nearest its mean arrival, which stands up to 23 ps after the partition's
# own mean. Flat timing found these inputs 3.8 ps late with LVT buffers (run
# r25), so each member input's port buffer takes its SLVT flavour.
if {[info exists ::env(FXT_ECO_MEMBER_INPUT_SLVT)]} {
  set swapped 0
  foreach bterm [$block getBTerms] {
    if {![string match {rx_valid*} [$bterm getName]] && ![string match {rx_data*} [$bterm getName]]} { continue }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        incr swapped [eco_swap $inst SL]
      }
    }
  }
  puts $report "member-input buffers swapped to SLVT: $swapped"
}

# Cells of the failing paths, collected before any swap, since a swap
# leaves the paths found before it unreadable
proc eco_failing_cells {side {slack_max 0}} {
  set cells {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 200 -slack_max $slack_max] {
    set path_cells [eco_path_cells $path]

    # A hold miss with no cell between its flops slows the launching flop
    if {$side eq "min" && ![llength $path_cells]} {
      set start [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
      if {$start ne "NULL" && [string match SDF* [[$start getMaster] getName]]} {
        lappend path_cells $start
      }
    }
    foreach inst $path_cells {
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Data slew: the driver of each pin over its limit goes to the fastest
# flavour, flops included
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set swapped 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} { continue }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { continue }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { continue }
  set inst [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { continue }
  if {[eco_flavour [[$inst getMaster] getName]] ne "SL"} {
    incr swapped [eco_swap $inst SL]
  }
}
puts $report "slew drivers swapped to SLVT: $swapped"

# Setup: each cell on a failing path goes one flavour faster
for {set round 0} {$round < 4} {incr round} {
  set swapped 0
  foreach inst [eco_failing_cells max] {
    set flavour [eco_flavour [[$inst getMaster] getName]]
    if {$flavour eq "R"} {
      incr swapped [eco_swap $inst L]
    } elseif {$flavour eq "L"} {
      incr swapped [eco_swap $inst SL]
    }
  }
  puts $report "setup round $round: $swapped cells swapped faster"
  if {!$swapped} { break }
}

# Worst setup slack at the outputs of a cell; an unknown pin counts as a miss
proc eco_setup_at {inst} {
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} { return -1e30 }
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# Capture flops of the hold misses under the target
proc eco_capture_flops {side slack_max} {
  set cells {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 200 -slack_max $slack_max] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Hold: each cell on a path under the target goes one flavour slower, and is
# set back if that costs setup anywhere, or takes its outputs under the
# setup guard
proc eco_hold_rounds {hold_target setup_guard {collect eco_failing_cells}} {
  for {set round 0} {$round < 4} {incr round} {
    set swapped 0
    foreach inst [$collect min $hold_target] {
      set master [[$inst getMaster] getName]
      set flavour [eco_flavour $master]
      set slower [dict get {SL L L R R R} $flavour]
      if {$slower eq $flavour} { continue }
      set setup_before [sta::worst_slack_cmd max]
      set local_before [eco_setup_at $inst]
      if {![eco_swap $inst $slower]} { continue }
      if {[sta::worst_slack_cmd max] < min(0.0, $setup_before)
          || [eco_setup_at $inst] < min($setup_guard, $local_before)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        puts $::report "  [$inst getName] back to $master for setup"
        continue
      }
      incr swapped
    }
    puts $::report "hold round $round (target $hold_target ps, $collect): $swapped cells swapped slower"
    if {!$swapped} { break }
  }
}

# A miss still left takes a faster flavour of the leaf buffer that clocks its
# capture flop, which moves the capture edge earlier. It is set back if setup
# gets worse anywhere below zero, or if the worst hold does not improve,
# since the leaf's other flops launch earlier too.
proc eco_hold_leaf_rounds {hold_target} {
  for {set round 0} {$round < 4} {incr round} {
    set leaves {}
    foreach inst [eco_capture_flops min $hold_target] {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set leaf [$driver getInst]
      if {[string match BUF* [[$leaf getMaster] getName]] && [lsearch -exact $leaves $leaf] < 0} {
        lappend leaves $leaf
      }
    }
    set swapped 0
    foreach leaf $leaves {
      set master [[$leaf getMaster] getName]
      set faster [dict get {R L L SL SL SL} [eco_flavour $master]]
      if {$faster eq [eco_flavour $master]} { continue }
      set setup_before [sta::worst_slack_cmd max]
      set hold_before  [sta::worst_slack_cmd min]
      if {![eco_swap $leaf $faster]} { continue }
      if {[sta::worst_slack_cmd max] < min(0.0, $setup_before) || [sta::worst_slack_cmd min] <= $hold_before} {
        $leaf swapMaster [[ord::get_db] findMaster $master]
        puts $::report "  [$leaf getName] back to $master"
        continue
      }
      incr swapped
    }
    puts $::report "hold leaf round $round (target $hold_target ps): $swapped clock leaves swapped faster"
    if {!$swapped} { break }
  }
}

# The top asks for a margin (FXT_ECO_HOLD_MARGIN, ps), because sign-off times
# each corner alone and references its port budgets to another register than
# this two-corner session does. Its worst hold came 6.4 ps under this
# session's, on a port path (r18). Scan links have no logic and time here as
# in sign-off, so they only keep FXT_ECO_SCAN_HOLD_MARGIN, which covers the
# port budgets' reference, and are held out of the first rounds.
set hold_target 0.0
set setup_guard 0.0
if {[info exists ::env(FXT_ECO_HOLD_MARGIN)]} {
  set hold_target $::env(FXT_ECO_HOLD_MARGIN)
  set setup_guard $::env(FXT_ECO_HOLD_MARGIN)
}
source $::env(FXT_ROOT)/flow/repair.tcl
set scan_ends [scan_link_ends]
set_false_path -hold -to $scan_ends
eco_hold_rounds $hold_target $setup_guard
unset_path_exceptions -hold -to $scan_ends
eco_hold_rounds $::env(FXT_ECO_SCAN_HOLD_MARGIN) $setup_guard

# A miss whose data cells have no slower flavour left takes the slower
# flavour of its capture flop, whose hold time is then shorter. On the
# partition's member inputs an LVT flop behind RVT hold buffers missed by
# 2.5 ps (r27); its RVT flavour gained 1.6 ps and the SLVT flavour of its
# leaf buffer 2.2 ps more.
eco_hold_rounds $hold_target $setup_guard eco_capture_flops
eco_hold_leaf_rounds $hold_target

eco_summary after
close $report

# =============================================================================
# Result
# =============================================================================

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
