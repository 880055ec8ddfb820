# -----------------------------------------------------------------------------
# gimli_fxt.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/gimli_fxt.limits.toml"
design  = "designs/gimli_fxt.json"

[files]
synth = "build/flow/results/asap7/gimli_fxt/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/gimli_fxt/base/6_final.odb"
gds   = "build/flow/results/asap7/gimli_fxt/base/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/gimli_fxt/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gimli_fxt/shift.sdc"]

# =============================================================================
# Macros and simulation models
# =============================================================================

[[macro]]
name = "fxt_member"
lef  = "build/flow/abstract/fxt_member.lef"
gds  = "build/flow/results/asap7/fxt_member/base/6_final.gds"
lib  = { slow = "build/flow/abstract/fxt_member_slow.lib", typical = "build/flow/abstract/fxt_member_typical.lib", fast = "build/flow/abstract/fxt_member_fast.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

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
# Port budgets the specification leaves to the project
# =============================================================================

# Shift mode keeps the functional budgets, and the scan ports get 300 ps of
# the 10 ns shift cycle on both sides.

[[timing.port]]
name     = ["rx_data*", "rx_valid*"]
modes    = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["line_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
