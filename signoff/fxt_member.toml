# -----------------------------------------------------------------------------
# fxt_member.toml  Sign-off configuration of the member partition
# -----------------------------------------------------------------------------

include = "signoff/fxt_member.limits.toml"
design  = "designs/fxt_member.json"

[files]
synth = "build/flow/results/asap7/fxt_member/base/1_synth.v"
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
