# -----------------------------------------------------------------------------
# common.tcl  fxt_member clocks, port budgets and exceptions
# -----------------------------------------------------------------------------
#
# Port budgets (ps) are derived from the top's budgets and its wiring.
#
# The member inputs (rx_*) reach the west pins from the top's port through one
# buffer in the 5 um west margin and no register. The partition therefore sees
# the top's 500 plus about 30 of buffer and wire at SS, rounded up to 540.
# The top counts its 500 from the register nearest its mean arrival, which
# stands up to 23 ps after the partition's own mean, so the top's buffers on
# these inputs are SLVT (flat timing, run r26).
#
# Every east-side path runs from a register at the partition's east edge to a
# register in the top strip, or back, with no register in the channel. The
# top's share is clock to Q (50), the 10 um channel, up to 60 um across the
# strip and up to 130 um of vertical run to the outermost partition row
# (about 250 at SS with repeaters), plus the 4:1 merge select (100) on the
# returned word. The partition keeps 350 to 400 of each 1000 ps cycle.
#
#   Inputs from top registers (core_clk)      600
#   Word and present bit to the merge          650
#   Read-side status (core_clk)                600
#   Write-side status and snapshot (rx_clk)    600
#   Scan ports                                 300
#
# Raw resets get 500 from the pin to the reset synchronizers, leaving 500 of
# the top's 1000 for the run from its own pin.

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

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period $rx_period   [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks rx_clk]
set_clock_uncertainty -hold  10 [get_clocks {core_clk rx_clk}]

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
  # Both raw resets are held inactive while the chains shift
  set_case_analysis 1 [get_ports {core_rst_n rx_rst_n}]
}

# =============================================================================
# Environment
# =============================================================================

set_load 3 [all_outputs]

# Timing views are written without a driver, because write_timing_model
# would fold the driving cell into every arc of the partition.
if {![info exists ::fxt_no_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file ships a typical view only, so it takes 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# =============================================================================
# Member input (west edge, rx_clk)
# =============================================================================

source /opt/signoff/sdc.tcl

set rx_outside   [at_mean_arrival rx_clk]
set core_outside [at_mean_arrival core_clk]

# The latest member input counts from the registers' mean arrival, as the
# top's budget does in the flat hierarchy. The earliest counts from rx_clk at
# the pin, so that the partition delays its inputs itself for hold, because
# the top's abstract shows no register behind the pin and the top's west
# margin has no room for three or four delay cells on each of 2,116 inputs.
# OpenSTA keeps one reference for both bounds of a port, so both count from
# the pin and the latest adds the mean arrival. With both corners loaded
# (the flow), the slow one's mean is taken, since it binds setup.
set rx_mean [mean_clock_arrival rx_clk [lindex [sta::scenes] 0]]
set member_inputs [get_ports {rx_valid rx_data[*]}]
set_input_delay -clock rx_clk -max [expr {540 + $rx_mean}] $member_inputs
set_input_delay -clock rx_clk -min 0 $member_inputs

# Raw resets carry no budget of their own, the bound below holds them
set_input_delay {*}$rx_outside   0 [get_ports rx_rst_n]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]

# =============================================================================
# Read request and word (east edge, core_clk)
# =============================================================================

set read_inputs [get_ports {rd_run rd_req cfg_start_level[*] cfg_alarm_level[*]}]
set_input_delay {*}$core_outside -max 600 $read_inputs
set_input_delay {*}$core_outside -min 0   $read_inputs

set read_word [get_ports {rd_present rd_data[*] rd_tag[*]}]
set_output_delay {*}$core_outside -max 650 $read_word
set_output_delay {*}$core_outside -min 0   $read_word

set read_status [get_ports {sts_level[*] sts_alarm sts_empty_count[*]}]
set_output_delay {*}$core_outside -max 600 $read_status
set_output_delay {*}$core_outside -min 0   $read_status

# =============================================================================
# Commit and snapshot handshakes (east edge)
# =============================================================================

# The handshake inputs reach recovered-clock registers alone, under the
# crossing bound below, which ignores clock latency. They count from core_clk
# at the pin, because a reference to the core_clk registers' mean would add
# that tree's latency (about 270 ps at SS) to the bound.
set handshake_inputs [get_ports {cfg_req cfg_slot_map[*] cfg_reps[*] cnt_req}]
set_input_delay -clock core_clk -max 600 $handshake_inputs
set_input_delay -clock core_clk -min 0   $handshake_inputs

set write_status [get_ports {cfg_ack cnt_ack cnt_data[*] sts_ready sts_clk_toggle
                             sts_oh_lock[*] sts_mf_lock[*] sts_cal[*]
                             sts_crc_gray[*] sts_ovf_gray[*]}]
set_output_delay {*}$rx_outside -max 600 $write_status
set_output_delay {*}$rx_outside -min 0   $write_status

# =============================================================================
# Scan (east edge)
# =============================================================================

# The stitch order decides which clock each chain runs on, so every scan
# port is timed against both clocks. The scan inputs count from the clock at
# the pin, like the member inputs, so that the partition holds them itself.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  -clock core_clk -max 300 $scan_inputs
set_input_delay  -clock core_clk -min 0   $scan_inputs
set_input_delay  -clock rx_clk   -max 300 $scan_inputs  -add_delay
set_input_delay  -clock rx_clk   -min 0   $scan_inputs  -add_delay
set_output_delay {*}$core_outside -max 300 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs
set_output_delay {*}$rx_outside   -max 300 $scan_outputs -add_delay
set_output_delay {*}$rx_outside   -min 0   $scan_outputs -add_delay

# Shift paths in functional mode
if {$fxt_mode eq "func"} {
  # Disable the SI checks, because each SDFH view also gives SI a check with
  # no condition, and OpenSTA keeps it when scan_en at 0 turns off the two
  # conditioned on SE. With SE low the next state depends on D alone, which
  # proves the chain links false inside their own clock.
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

  # Cut the chain ends, because only the tester reads them, and only while
  # shifting. In the top they drive nothing but its scan_out ports.
  set_false_path -to $scan_outputs
}

# scan_en changes only between shift and capture, so the flow gives it the
# whole cycle of both clocks
if {$fxt_mode eq "flow"} {
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
  set_input_delay {*}$rx_outside   0 [get_ports scan_en] -add_delay
}

# =============================================================================
# Clock crossings and raw resets
# =============================================================================

set crossing_bound [expr {min($core_period, $rx_period)}]

# Commit and snapshot toggles enter two-flop synchronizers, and the slot map, repetitions and read pointer are held or Gray coded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Write pointer (Gray), ready level and rx reset enter two-flop synchronizers on the read side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Raw resets assert asynchronously at the reset synchronizers, which release them on their own clock
set_max_delay 500 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
