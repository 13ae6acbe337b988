# =============================================================================
# qfm_top.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/qfm_top.limits.toml"
design  = "designs/qfm_top.json"
patience = 4

# Build folder, which -D build=FOLDER points at another copy
[vars]
build = "build"

[files]
synth = "$build/qfm_top/1_synth.v"
odb   = "$build/qfm_top/6_final.odb"
gds   = "$build/qfm_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qfm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qfm_top.shift.sdc"]

# Ports that the locked budgets leave open: scan, test and reset pins in func
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Hardened partitions
[[macro]]
name = "qfm_bank"
lef  = "$build/qfm_bank/qfm_bank.lef"
gds  = "$build/qfm_bank/6_final.gds"
lib  = { slow = "$build/qfm_bank/qfm_bank_slow.lib", typical = "$build/qfm_bank/qfm_bank_typical.lib", fast = "$build/qfm_bank/qfm_bank_fast.lib" }

[[macro]]
name = "qfm_merge"
lef  = "$build/qfm_merge/qfm_merge.lef"
gds  = "$build/qfm_merge/6_final.gds"
lib  = { slow = "$build/qfm_merge/qfm_merge_slow.lib", typical = "$build/qfm_merge/qfm_merge_typical.lib", fast = "$build/qfm_merge/qfm_merge_fast.lib" }

# Memories inside the partitions
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.cfg_req", "u_cfg_sync.status_ack", "u_cfg_sync.cfg_ack", "u_cfg_sync.cfg_need", "u_cfg_sync.status_req"]
reason = "request, acknowledge and need levels of the four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.cfg_hold", "u_cfg_sync.status_hold"]
reason = "held words, captured only after the synchronised request is seen"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins into two-flop synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
