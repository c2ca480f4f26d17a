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

# ----------------------------------------------------------------------------
# Port budgets that the specification leaves to the block
# ----------------------------------------------------------------------------

# North edge reset and scan ports take the budget of the command ports.
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_R"

# Shift mode keeps the functional budgets of the edge ports.
[[timing.port]]
name      = "cmd*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "chan*"
modes     = ["shift"]
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rsp*"
modes     = ["shift"]
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
