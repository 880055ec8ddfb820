# -----------------------------------------------------------------------------
# common.tcl  gimli_fxt clocks, port budgets and exceptions
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

if {$fxt_mode eq "shift"} {
  set core_period 10000
  set rx_period   10000
} else {
  set core_period 1000
  set rx_period   1279.8
}

set rx_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach clock $rx_clocks {
  create_clock -name $clock -period $rx_period [get_ports $clock]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks $rx_clocks]
set_clock_uncertainty -hold  10 [get_clocks [concat core_clk $rx_clocks]]

# =============================================================================
# Mode
# =============================================================================

if {$fxt_mode eq "func"} {
  # Scan enable is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

if {$fxt_mode eq "shift"} {
  # Scan enable is high throughout shift
  set_case_analysis 1 [get_ports scan_en]
  # All raw resets are held inactive while the chains shift
  set_case_analysis 1 [get_ports {core_rst_n rx_rst_n*}]
}

# =============================================================================
# Environment
# =============================================================================

set_load 3 [all_outputs]

# Timing views are written without a driver, because write_timing_model
# would fold the driving cell into every arc of the block.
if {![info exists ::fxt_no_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The schedule RAM ships a typical view only, so it takes 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]

# =============================================================================
# Member inputs (west edge, rx_clk0 to rx_clk3)
# =============================================================================

set member 0
foreach clock $rx_clocks {
  set outside($clock) [at_mean_arrival $clock]
  set member_inputs [get_ports "rx_valid$member rx_data$member\[*\]"]
  set_input_delay {*}$outside($clock) -max 500 $member_inputs
  set_input_delay {*}$outside($clock) -min 0   $member_inputs
  set_input_delay {*}$outside($clock) 0 [get_ports rx_rst_n$member]
  incr member
}

# =============================================================================
# Line output, pull and count words (east edge, core_clk)
# =============================================================================

set_input_delay {*}$core_outside 0 [get_ports core_rst_n]

set_input_delay {*}$core_outside -max 450 [get_ports line_pull]
set_input_delay {*}$core_outside -min 0   [get_ports line_pull]

set line_outputs [get_ports {line_valid line_data[*] line_tag[*] line_count_*}]
set_output_delay {*}$core_outside -max 450 $line_outputs
set_output_delay {*}$core_outside -min 0   $line_outputs

# =============================================================================
# Configuration stream (north edge, core_clk)
# =============================================================================

set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set_input_delay {*}$core_outside -max 500 $config_inputs
set_input_delay {*}$core_outside -min 0   $config_inputs

set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_output_delay {*}$core_outside -max 500 $config_outputs
set_output_delay {*}$core_outside -min 0   $config_outputs

# =============================================================================
# Scan (south edge)
# =============================================================================

# The top's own chains come first and run on core_clk. Each member then has
# eight ports, timed against its recovered clock and core_clk because its
# stitch order decides which chain runs on which clock. The flow times each
# port on its chain's clock alone (the partition's seven rx_clk chains, then
# its core_clk chain), because a core_clk launch into an rx_clk chain is
# bounded as a crossing, which shift never exercises, and would stand as the
# worst setup path of every session.
set member_chains 8
set member_chain_clocks {rx rx rx rx rx rx rx core}
set top_chains [expr {[llength [get_ports {scan_in[*]}]] - 4 * $member_chains}]

for {set chain 0} {$chain < $top_chains} {incr chain} {
  set_input_delay  {*}$core_outside -max 300 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$core_outside -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max 300 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0   [get_ports "scan_out\[$chain\]"]
}

set member 0
foreach clock $rx_clocks {
  set first [expr {$top_chains + $member * $member_chains}]
  set scan_inputs  {}
  set scan_outputs {}
  for {set chain $first} {$chain < $first + $member_chains} {incr chain} {
    lappend scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_outputs {*}[get_ports "scan_out\[$chain\]"]
  }
  if {$fxt_mode eq "flow"} {
    foreach input $scan_inputs output $scan_outputs chain_clock $member_chain_clocks {
      set reference [expr {$chain_clock eq "rx" ? $outside($clock) : $core_outside}]
      set_input_delay  {*}$reference -max 300 $input
      set_input_delay  {*}$reference -min 0   $input
      set_output_delay {*}$reference -max 300 $output
      set_output_delay {*}$reference -min 0   $output
    }
  } else {
    set_input_delay  {*}$core_outside     -max 300 $scan_inputs
    set_input_delay  {*}$core_outside     -min 0   $scan_inputs
    set_input_delay  {*}$outside($clock) -max 300 $scan_inputs  -add_delay
    set_input_delay  {*}$outside($clock) -min 0   $scan_inputs  -add_delay
    set_output_delay {*}$core_outside     -max 300 $scan_outputs
    set_output_delay {*}$core_outside     -min 0   $scan_outputs
    set_output_delay {*}$outside($clock) -max 300 $scan_outputs -add_delay
    set_output_delay {*}$outside($clock) -min 0   $scan_outputs -add_delay
  }
  incr member
}

# Shift paths in functional mode
if {$fxt_mode eq "func"} {
  # Disable the SI checks, because each SDFH view also gives SI a check with
  # no condition, and OpenSTA keeps it when scan_en at 0 turns off the two
  # conditioned on SE. With SE low the next state depends on D alone, which
  # proves the chain links false inside their own clock.
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

  # Disable the scan_in checks of the partition abstracts too, because they
  # are written with scan_en free and carry no condition at all. The flat
  # hierarchy reads no abstract, and its chain heads are SDFH cells.
  set member_views [get_lib_cells -quiet */fxt_member]
  if {[llength $member_views]} {
    set_disable_timing -to scan_in $member_views
  }

  # Cut the chain ends, because only the tester reads them, and only while
  # shifting. The partitions' scan_out pins drive nothing but these ports.
  set_false_path -to [get_ports {scan_out[*]}]
}

# Scan ports carry data only while the chains shift at 100 MHz, and with
# scan_en low no flop reads SI. The flow gives these paths seven cycles (at
# most 9 ns on either clock, within the 10 ns shift period) and keeps hold at
# the launch edge. scan_en itself changes only between shift and capture,
# with the clocks at the shift rate, so its paths into every domain get 7 ns
# in place of a cycle or the crossing bound. Timed at the functional rate, a
# port into the far partition would stand as the flow's worst setup path.
if {$fxt_mode eq "flow"} {
  set_multicycle_path -setup 7 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold  6 -from [get_ports {scan_in[*]}]
  set_multicycle_path -setup 7 -to   [get_ports {scan_out[*]}]
  set_multicycle_path -hold  6 -to   [get_ports {scan_out[*]}]
  set_max_delay 7000 -from [get_ports scan_en]
}

# scan_en enters at the core clock's mean arrival
if {$fxt_mode eq "flow"} {
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
}

# =============================================================================
# Clock crossings and raw resets
# =============================================================================

set crossing_bound [expr {min($core_period, $rx_period)}]

# Commit and snapshot toggles enter the members' synchronizers, and the slot maps, repetitions and read pointers are held or Gray coded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $rx_clocks]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $rx_clocks]

# Acknowledge toggles, status levels and Gray counts enter two-flop synchronizers, and snapshots are captured only once acknowledged
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $rx_clocks] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks $rx_clocks] -to [get_clocks core_clk]

# Raw resets assert asynchronously at the reset synchronizers, which release them on their own clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n*}]
