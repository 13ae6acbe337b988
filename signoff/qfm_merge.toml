# =============================================================================
# qfm_merge.toml : sign-off configuration of the merge partition
# =============================================================================

include = "signoff/qfm_merge.limits.toml"
design  = "designs/qfm_merge.json"
patience = 3

# Build folder, which -D build=FOLDER points at another copy
[vars]
build = "build"

[files]
synth = "$build/qfm_merge/1_synth.v"
odb   = "$build/qfm_merge/6_final.odb"
gds   = "$build/qfm_merge/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qfm_merge.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qfm_merge.shift.sdc"]

# Port budgets of the partition, from the specification's timing budgets
[[timing.port]]
name      = "disp_*"
modes     = ["func"]
input_ns  = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "disp_*"
modes     = ["shift"]
input_ns  = [0.0, 2.06]
output_ns = [0.0, 2.06]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.8125]
output_ns = [0.0, 0.8125]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The bench runs the whole block, so the banks' memories need their models
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
