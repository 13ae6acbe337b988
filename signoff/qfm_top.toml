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

# Power: the chip's bumps on M9, 50 um apart for each rail, with the VSS grid
# staggered from the VDD grid by 25 um both ways and three rows of each rail
# over the die. Each 16 um bump pad feeds the M9 strap of its rail under it
# at three points, 6 um apart.
[power]
sources.VDD = [
  ["M9", 16.24, 23.05], ["M9", 16.24, 29.05], ["M9", 16.24, 35.05],
  ["M9", 66.24, 23.05], ["M9", 66.24, 29.05], ["M9", 66.24, 35.05],
  ["M9", 116.24, 23.05], ["M9", 116.24, 29.05], ["M9", 116.24, 35.05],
  ["M9", 166.24, 23.05], ["M9", 166.24, 29.05], ["M9", 166.24, 35.05],
  ["M9", 216.24, 23.05], ["M9", 216.24, 29.05], ["M9", 216.24, 35.05],
  ["M9", 266.24, 23.05], ["M9", 266.24, 29.05], ["M9", 266.24, 35.05],
  ["M9", 316.24, 23.05], ["M9", 316.24, 29.05], ["M9", 316.24, 35.05],
  ["M9", 366.24, 23.05], ["M9", 366.24, 29.05], ["M9", 366.24, 35.05],
  ["M9", 416.24, 23.05], ["M9", 416.24, 29.05], ["M9", 416.24, 35.05],
  ["M9", 466.24, 23.05], ["M9", 466.24, 29.05], ["M9", 466.24, 35.05],
  ["M9", 516.24, 23.05], ["M9", 516.24, 29.05], ["M9", 516.24, 35.05],
  ["M9", 16.24, 73.05], ["M9", 16.24, 79.05], ["M9", 16.24, 85.05],
  ["M9", 66.24, 73.05], ["M9", 66.24, 79.05], ["M9", 66.24, 85.05],
  ["M9", 116.24, 73.05], ["M9", 116.24, 79.05], ["M9", 116.24, 85.05],
  ["M9", 166.24, 73.05], ["M9", 166.24, 79.05], ["M9", 166.24, 85.05],
  ["M9", 216.24, 73.05], ["M9", 216.24, 79.05], ["M9", 216.24, 85.05],
  ["M9", 266.24, 73.05], ["M9", 266.24, 79.05], ["M9", 266.24, 85.05],
  ["M9", 316.24, 73.05], ["M9", 316.24, 79.05], ["M9", 316.24, 85.05],
  ["M9", 366.24, 73.05], ["M9", 366.24, 79.05], ["M9", 366.24, 85.05],
  ["M9", 416.24, 73.05], ["M9", 416.24, 79.05], ["M9", 416.24, 85.05],
  ["M9", 466.24, 73.05], ["M9", 466.24, 79.05], ["M9", 466.24, 85.05],
  ["M9", 516.24, 73.05], ["M9", 516.24, 79.05], ["M9", 516.24, 85.05],
  ["M9", 16.24, 123.05], ["M9", 16.24, 129.05],
  ["M9", 66.24, 123.05], ["M9", 66.24, 129.05],
  ["M9", 116.24, 123.05], ["M9", 116.24, 129.05],
  ["M9", 166.24, 123.05], ["M9", 166.24, 129.05],
  ["M9", 216.24, 123.05], ["M9", 216.24, 129.05],
  ["M9", 266.24, 123.05], ["M9", 266.24, 129.05],
  ["M9", 316.24, 123.05], ["M9", 316.24, 129.05],
  ["M9", 366.24, 123.05], ["M9", 366.24, 129.05],
  ["M9", 416.24, 123.05], ["M9", 416.24, 129.05],
  ["M9", 466.24, 123.05], ["M9", 466.24, 129.05],
  ["M9", 516.24, 123.05], ["M9", 516.24, 129.05]
]
sources.VSS = [
  ["M9", 38.04, 4.05], ["M9", 38.04, 10.05],
  ["M9", 88.04, 4.05], ["M9", 88.04, 10.05],
  ["M9", 138.04, 4.05], ["M9", 138.04, 10.05],
  ["M9", 188.04, 4.05], ["M9", 188.04, 10.05],
  ["M9", 238.04, 4.05], ["M9", 238.04, 10.05],
  ["M9", 288.04, 4.05], ["M9", 288.04, 10.05],
  ["M9", 338.04, 4.05], ["M9", 338.04, 10.05],
  ["M9", 388.04, 4.05], ["M9", 388.04, 10.05],
  ["M9", 438.04, 4.05], ["M9", 438.04, 10.05],
  ["M9", 488.04, 4.05], ["M9", 488.04, 10.05],
  ["M9", 38.04, 48.05], ["M9", 38.04, 54.05], ["M9", 38.04, 60.05],
  ["M9", 88.04, 48.05], ["M9", 88.04, 54.05], ["M9", 88.04, 60.05],
  ["M9", 138.04, 48.05], ["M9", 138.04, 54.05], ["M9", 138.04, 60.05],
  ["M9", 188.04, 48.05], ["M9", 188.04, 54.05], ["M9", 188.04, 60.05],
  ["M9", 238.04, 48.05], ["M9", 238.04, 54.05], ["M9", 238.04, 60.05],
  ["M9", 288.04, 48.05], ["M9", 288.04, 54.05], ["M9", 288.04, 60.05],
  ["M9", 338.04, 48.05], ["M9", 338.04, 54.05], ["M9", 338.04, 60.05],
  ["M9", 388.04, 48.05], ["M9", 388.04, 54.05], ["M9", 388.04, 60.05],
  ["M9", 438.04, 48.05], ["M9", 438.04, 54.05], ["M9", 438.04, 60.05],
  ["M9", 488.04, 48.05], ["M9", 488.04, 54.05], ["M9", 488.04, 60.05],
  ["M9", 38.04, 98.05], ["M9", 38.04, 104.05], ["M9", 38.04, 110.05],
  ["M9", 88.04, 98.05], ["M9", 88.04, 104.05], ["M9", 88.04, 110.05],
  ["M9", 138.04, 98.05], ["M9", 138.04, 104.05], ["M9", 138.04, 110.05],
  ["M9", 188.04, 98.05], ["M9", 188.04, 104.05], ["M9", 188.04, 110.05],
  ["M9", 238.04, 98.05], ["M9", 238.04, 104.05], ["M9", 238.04, 110.05],
  ["M9", 288.04, 98.05], ["M9", 288.04, 104.05], ["M9", 288.04, 110.05],
  ["M9", 338.04, 98.05], ["M9", 338.04, 104.05], ["M9", 338.04, 110.05],
  ["M9", 388.04, 98.05], ["M9", 388.04, 104.05], ["M9", 388.04, 110.05],
  ["M9", 438.04, 98.05], ["M9", 438.04, 104.05], ["M9", 438.04, 110.05],
  ["M9", 488.04, 98.05], ["M9", 488.04, 104.05], ["M9", 488.04, 110.05]
]
