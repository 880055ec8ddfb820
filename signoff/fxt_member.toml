# -----------------------------------------------------------------------------
# fxt_member.toml  Sign-off configuration of the member partition
# -----------------------------------------------------------------------------

include = "signoff/fxt_member.limits.toml"
design  = "designs/fxt_member.json"

[files]
synth = "build/flow/results/asap7/fxt_member/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/fxt_member/base/6_final.odb"
gds   = "build/flow/results/asap7/fxt_member/base/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fxt_member/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fxt_member/shift.sdc"]

# =============================================================================
# Macros and simulation models
# =============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The bench runs the partition inside the top, whose schedule RAMs need a model
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[sim]
models = ["tb/models/ICGx2_ASAP7_75t_R.v"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# =============================================================================
# Port budgets
# =============================================================================

# The partition's budgets follow from the top's and from the channel wiring,
# as the partition constraints derive them.

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name     = ["rx_data*", "rx_valid"]
input_ns = [0.0, 0.54]
against  = "pin"

[[timing.port]]
name     = ["rd_run", "rd_req", "cfg_start_level*", "cfg_alarm_level*"]
input_ns = [0.0, 0.6]

# The handshake inputs reach only recovered-clock registers, under a crossing
# bound that ignores clock latency
[[timing.port]]
name     = ["cfg_req", "cfg_slot_map*", "cfg_reps*", "cnt_req"]
input_ns = [0.0, 0.6]
against  = "pin"

[[timing.port]]
name      = ["rd_present", "rd_data*", "rd_tag*"]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["sts_*", "cfg_ack", "cnt_ack", "cnt_data*"]
output_ns = [0.0, 0.6]

[[timing.port]]
name     = ["scan_in*"]
input_ns = [0.0, 0.3]
against  = "pin"

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 0.3]

# =============================================================================
# Clock domain crossings
# =============================================================================

# Handshake toggles from the top
[[crossing]]
scheme = "synchroniser"
from   = ["cfg_req", "cnt_req"]
reason = "commit and snapshot request toggles, each taken into rx_clk by its own two-flop synchronizer"

# Elastic buffer
[[crossing]]
scheme = "synchroniser"
from   = ["u_eb_write.write_pointer_gray", "u_eb_read.read_pointer_gray"]
reason = "buffer pointers cross in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_eb_write.ready"]
reason = "write side ready level, which holds the read side in FLUSH until it is seen"

# Held configuration
[[crossing]]
scheme = "qualified"
from   = ["cfg_slot_map", "cfg_reps"]
reason = "held copy stays still while the commit toggles differ, and is loaded only on the synchronized toggle"

# Raw resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n"]
modes  = ["func"]
reason = "both resets assert the reset synchronizers asynchronously and are released on each region's own clock"

# The shift mode holds both resets inactive by case analysis and has no live
# reset path.
[[crossing]]
scheme = "static"
from   = ["core_rst_n", "rx_rst_n"]
modes  = ["shift"]
reason = "raw resets are held inactive while the chains shift"
