# ============================================================================
# kauri_qm.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/kauri_qm.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/kauri_qm.v"
odb   = "build/flow/final/kauri_qm.odb"
gds   = "build/flow/final/kauri_qm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kauri_qm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kauri_qm_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains after global placement"
