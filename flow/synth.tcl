# -----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis with inferred clock gates
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# A hardened block is instantiated by name alone, because the netlist reader
# of the later steps takes no parameters on a macro
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# =============================================================================
# Coarse
# =============================================================================

# Synchronous resets stay in the data path (-nosdff) so that an enabled
# register keeps a plain enable, which is what the clock gate takes over.
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt -nosdff
wreduce
peepopt
opt_clean
alumacc
share
opt -nosdff
memory -nomap
opt_clean

# =============================================================================
# Fine
# =============================================================================

opt -fast -full -nosdff
memory_map
opt -full -nosdff
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -nosdff

# =============================================================================
# Clock gates
# =============================================================================

# Registers sharing an enable, eight or more, get one ICG. Its test enable
# is tied low here and joined to scan_en by the scan insertion script.
clockgate -pos $::env(FXT_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size 8

synth -top $::env(DESIGN_NAME) -run check
chformal -remove
delete t:\$print
renames -wire
opt -purge

# =============================================================================
# Mapping
# =============================================================================

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# =============================================================================
# Reports and netlist
# =============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
