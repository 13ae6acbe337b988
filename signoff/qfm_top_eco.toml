# =============================================================================
# qfm_top_eco.toml : sign-off of the frozen top with the ECO partition
# =============================================================================

include = "signoff/qfm_top.limits.toml"
design  = "designs/qfm_top_eco.json"
patience = 4

# Build folder, which -D build=FOLDER points at another copy
[vars]
build = "build"

# The top is not rebuilt: its netlist and database are the frozen ones, and
# its GDS is the frozen DEF streamed with the ECO merge partition's layout.
[files]
synth = "$build/qfm_top/1_synth.v"
odb   = "$build/qfm_top/6_final.odb"
gds   = "$build/eco/qfm_top/6_final.gds"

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

# Hardened partitions: the frozen bank and the ECO merge partition, each
# with the sign-off run that the levels check reads
[[macro]]
name   = "qfm_bank"
lef    = "$build/qfm_bank/qfm_bank.lef"
gds    = "$build/qfm_bank/6_final.gds"
lib    = { slow = "$build/qfm_bank/qfm_bank_slow.lib", typical = "$build/qfm_bank/qfm_bank_typical.lib", fast = "$build/qfm_bank/qfm_bank_fast.lib" }
report = "$build/signoff/qfm_bank/report.json"

[[macro]]
name   = "qfm_merge"
lef    = "$build/eco/qfm_merge/qfm_merge.lef"
gds    = "$build/eco/qfm_merge/6_final.gds"
lib    = { slow = "$build/eco/qfm_merge/qfm_merge_slow.lib", typical = "$build/eco/qfm_merge/qfm_merge_typical.lib", fast = "$build/eco/qfm_merge/qfm_merge_fast.lib" }
report = "$build/signoff/qfm_merge_eco/report.json"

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

# Power: the chip's bump pads are 16 um squares on M9, 50 um apart for each
# rail, with the VSS lattice offset from the VDD lattice by 25 um both ways.
# The lattice is centred on the 530.28 x 132.57 um die: VDD pads at
# x = 265.14 + 50k and y = 41.285 or 91.285, VSS pads at x = 290.14 + 50k and
# y = 16.285, 66.285 or 116.285. Each pad feeds every M9 strap of its rail
# that lies wholly under it, at the pad's centre and 6 um above and below it,
# so the list follows the M9 straps of top_grid and must be derived again when
# the outline or the M9 pitch changes.
[power]
sources.VDD = [
  ["M9", 10.54, 35.285], ["M9", 10.54, 41.285], ["M9", 10.54, 47.285], ["M9", 16.54, 35.285], ["M9", 16.54, 41.285], ["M9", 16.54, 47.285],
  ["M9", 58.54, 35.285], ["M9", 58.54, 41.285], ["M9", 58.54, 47.285], ["M9", 64.54, 35.285], ["M9", 64.54, 41.285], ["M9", 64.54, 47.285], ["M9", 70.54, 35.285], ["M9", 70.54, 41.285], ["M9", 70.54, 47.285],
  ["M9", 112.54, 35.285], ["M9", 112.54, 41.285], ["M9", 112.54, 47.285], ["M9", 118.54, 35.285], ["M9", 118.54, 41.285], ["M9", 118.54, 47.285],
  ["M9", 160.54, 35.285], ["M9", 160.54, 41.285], ["M9", 160.54, 47.285], ["M9", 166.54, 35.285], ["M9", 166.54, 41.285], ["M9", 166.54, 47.285],
  ["M9", 208.54, 35.285], ["M9", 208.54, 41.285], ["M9", 208.54, 47.285], ["M9", 214.54, 35.285], ["M9", 214.54, 41.285], ["M9", 214.54, 47.285], ["M9", 220.54, 35.285], ["M9", 220.54, 41.285], ["M9", 220.54, 47.285],
  ["M9", 262.54, 35.285], ["M9", 262.54, 41.285], ["M9", 262.54, 47.285], ["M9", 268.54, 35.285], ["M9", 268.54, 41.285], ["M9", 268.54, 47.285],
  ["M9", 310.54, 35.285], ["M9", 310.54, 41.285], ["M9", 310.54, 47.285], ["M9", 316.54, 35.285], ["M9", 316.54, 41.285], ["M9", 316.54, 47.285],
  ["M9", 358.54, 35.285], ["M9", 358.54, 41.285], ["M9", 358.54, 47.285], ["M9", 364.54, 35.285], ["M9", 364.54, 41.285], ["M9", 364.54, 47.285], ["M9", 370.54, 35.285], ["M9", 370.54, 41.285], ["M9", 370.54, 47.285],
  ["M9", 412.54, 35.285], ["M9", 412.54, 41.285], ["M9", 412.54, 47.285], ["M9", 418.54, 35.285], ["M9", 418.54, 41.285], ["M9", 418.54, 47.285],
  ["M9", 460.54, 35.285], ["M9", 460.54, 41.285], ["M9", 460.54, 47.285], ["M9", 466.54, 35.285], ["M9", 466.54, 41.285], ["M9", 466.54, 47.285],
  ["M9", 508.54, 35.285], ["M9", 508.54, 41.285], ["M9", 508.54, 47.285], ["M9", 514.54, 35.285], ["M9", 514.54, 41.285], ["M9", 514.54, 47.285], ["M9", 520.54, 35.285], ["M9", 520.54, 41.285], ["M9", 520.54, 47.285],
  ["M9", 10.54, 85.285], ["M9", 10.54, 91.285], ["M9", 10.54, 97.285], ["M9", 16.54, 85.285], ["M9", 16.54, 91.285], ["M9", 16.54, 97.285],
  ["M9", 58.54, 85.285], ["M9", 58.54, 91.285], ["M9", 58.54, 97.285], ["M9", 64.54, 85.285], ["M9", 64.54, 91.285], ["M9", 64.54, 97.285], ["M9", 70.54, 85.285], ["M9", 70.54, 91.285], ["M9", 70.54, 97.285],
  ["M9", 112.54, 85.285], ["M9", 112.54, 91.285], ["M9", 112.54, 97.285], ["M9", 118.54, 85.285], ["M9", 118.54, 91.285], ["M9", 118.54, 97.285],
  ["M9", 160.54, 85.285], ["M9", 160.54, 91.285], ["M9", 160.54, 97.285], ["M9", 166.54, 85.285], ["M9", 166.54, 91.285], ["M9", 166.54, 97.285],
  ["M9", 208.54, 85.285], ["M9", 208.54, 91.285], ["M9", 208.54, 97.285], ["M9", 214.54, 85.285], ["M9", 214.54, 91.285], ["M9", 214.54, 97.285], ["M9", 220.54, 85.285], ["M9", 220.54, 91.285], ["M9", 220.54, 97.285],
  ["M9", 262.54, 85.285], ["M9", 262.54, 91.285], ["M9", 262.54, 97.285], ["M9", 268.54, 85.285], ["M9", 268.54, 91.285], ["M9", 268.54, 97.285],
  ["M9", 310.54, 85.285], ["M9", 310.54, 91.285], ["M9", 310.54, 97.285], ["M9", 316.54, 85.285], ["M9", 316.54, 91.285], ["M9", 316.54, 97.285],
  ["M9", 358.54, 85.285], ["M9", 358.54, 91.285], ["M9", 358.54, 97.285], ["M9", 364.54, 85.285], ["M9", 364.54, 91.285], ["M9", 364.54, 97.285], ["M9", 370.54, 85.285], ["M9", 370.54, 91.285], ["M9", 370.54, 97.285],
  ["M9", 412.54, 85.285], ["M9", 412.54, 91.285], ["M9", 412.54, 97.285], ["M9", 418.54, 85.285], ["M9", 418.54, 91.285], ["M9", 418.54, 97.285],
  ["M9", 460.54, 85.285], ["M9", 460.54, 91.285], ["M9", 460.54, 97.285], ["M9", 466.54, 85.285], ["M9", 466.54, 91.285], ["M9", 466.54, 97.285],
  ["M9", 508.54, 85.285], ["M9", 508.54, 91.285], ["M9", 508.54, 97.285], ["M9", 514.54, 85.285], ["M9", 514.54, 91.285], ["M9", 514.54, 97.285], ["M9", 520.54, 85.285], ["M9", 520.54, 91.285], ["M9", 520.54, 97.285]
]
sources.VSS = [
  ["M9", 37.54, 10.285], ["M9", 37.54, 16.285], ["M9", 37.54, 22.285], ["M9", 43.54, 10.285], ["M9", 43.54, 16.285], ["M9", 43.54, 22.285],
  ["M9", 85.54, 10.285], ["M9", 85.54, 16.285], ["M9", 85.54, 22.285], ["M9", 91.54, 10.285], ["M9", 91.54, 16.285], ["M9", 91.54, 22.285],
  ["M9", 133.54, 10.285], ["M9", 133.54, 16.285], ["M9", 133.54, 22.285], ["M9", 139.54, 10.285], ["M9", 139.54, 16.285], ["M9", 139.54, 22.285], ["M9", 145.54, 10.285], ["M9", 145.54, 16.285], ["M9", 145.54, 22.285],
  ["M9", 187.54, 10.285], ["M9", 187.54, 16.285], ["M9", 187.54, 22.285], ["M9", 193.54, 10.285], ["M9", 193.54, 16.285], ["M9", 193.54, 22.285],
  ["M9", 235.54, 10.285], ["M9", 235.54, 16.285], ["M9", 235.54, 22.285], ["M9", 241.54, 10.285], ["M9", 241.54, 16.285], ["M9", 241.54, 22.285],
  ["M9", 283.54, 10.285], ["M9", 283.54, 16.285], ["M9", 283.54, 22.285], ["M9", 289.54, 10.285], ["M9", 289.54, 16.285], ["M9", 289.54, 22.285], ["M9", 295.54, 10.285], ["M9", 295.54, 16.285], ["M9", 295.54, 22.285],
  ["M9", 337.54, 10.285], ["M9", 337.54, 16.285], ["M9", 337.54, 22.285], ["M9", 343.54, 10.285], ["M9", 343.54, 16.285], ["M9", 343.54, 22.285],
  ["M9", 385.54, 10.285], ["M9", 385.54, 16.285], ["M9", 385.54, 22.285], ["M9", 391.54, 10.285], ["M9", 391.54, 16.285], ["M9", 391.54, 22.285],
  ["M9", 433.54, 10.285], ["M9", 433.54, 16.285], ["M9", 433.54, 22.285], ["M9", 439.54, 10.285], ["M9", 439.54, 16.285], ["M9", 439.54, 22.285], ["M9", 445.54, 10.285], ["M9", 445.54, 16.285], ["M9", 445.54, 22.285],
  ["M9", 487.54, 10.285], ["M9", 487.54, 16.285], ["M9", 487.54, 22.285], ["M9", 493.54, 10.285], ["M9", 493.54, 16.285], ["M9", 493.54, 22.285],
  ["M9", 37.54, 60.285], ["M9", 37.54, 66.285], ["M9", 37.54, 72.285], ["M9", 43.54, 60.285], ["M9", 43.54, 66.285], ["M9", 43.54, 72.285],
  ["M9", 85.54, 60.285], ["M9", 85.54, 66.285], ["M9", 85.54, 72.285], ["M9", 91.54, 60.285], ["M9", 91.54, 66.285], ["M9", 91.54, 72.285],
  ["M9", 133.54, 60.285], ["M9", 133.54, 66.285], ["M9", 133.54, 72.285], ["M9", 139.54, 60.285], ["M9", 139.54, 66.285], ["M9", 139.54, 72.285], ["M9", 145.54, 60.285], ["M9", 145.54, 66.285], ["M9", 145.54, 72.285],
  ["M9", 187.54, 60.285], ["M9", 187.54, 66.285], ["M9", 187.54, 72.285], ["M9", 193.54, 60.285], ["M9", 193.54, 66.285], ["M9", 193.54, 72.285],
  ["M9", 235.54, 60.285], ["M9", 235.54, 66.285], ["M9", 235.54, 72.285], ["M9", 241.54, 60.285], ["M9", 241.54, 66.285], ["M9", 241.54, 72.285],
  ["M9", 283.54, 60.285], ["M9", 283.54, 66.285], ["M9", 283.54, 72.285], ["M9", 289.54, 60.285], ["M9", 289.54, 66.285], ["M9", 289.54, 72.285], ["M9", 295.54, 60.285], ["M9", 295.54, 66.285], ["M9", 295.54, 72.285],
  ["M9", 337.54, 60.285], ["M9", 337.54, 66.285], ["M9", 337.54, 72.285], ["M9", 343.54, 60.285], ["M9", 343.54, 66.285], ["M9", 343.54, 72.285],
  ["M9", 385.54, 60.285], ["M9", 385.54, 66.285], ["M9", 385.54, 72.285], ["M9", 391.54, 60.285], ["M9", 391.54, 66.285], ["M9", 391.54, 72.285],
  ["M9", 433.54, 60.285], ["M9", 433.54, 66.285], ["M9", 433.54, 72.285], ["M9", 439.54, 60.285], ["M9", 439.54, 66.285], ["M9", 439.54, 72.285], ["M9", 445.54, 60.285], ["M9", 445.54, 66.285], ["M9", 445.54, 72.285],
  ["M9", 487.54, 60.285], ["M9", 487.54, 66.285], ["M9", 487.54, 72.285], ["M9", 493.54, 60.285], ["M9", 493.54, 66.285], ["M9", 493.54, 72.285],
  ["M9", 37.54, 110.285], ["M9", 37.54, 116.285], ["M9", 37.54, 122.285], ["M9", 43.54, 110.285], ["M9", 43.54, 116.285], ["M9", 43.54, 122.285],
  ["M9", 85.54, 110.285], ["M9", 85.54, 116.285], ["M9", 85.54, 122.285], ["M9", 91.54, 110.285], ["M9", 91.54, 116.285], ["M9", 91.54, 122.285],
  ["M9", 133.54, 110.285], ["M9", 133.54, 116.285], ["M9", 133.54, 122.285], ["M9", 139.54, 110.285], ["M9", 139.54, 116.285], ["M9", 139.54, 122.285], ["M9", 145.54, 110.285], ["M9", 145.54, 116.285], ["M9", 145.54, 122.285],
  ["M9", 187.54, 110.285], ["M9", 187.54, 116.285], ["M9", 187.54, 122.285], ["M9", 193.54, 110.285], ["M9", 193.54, 116.285], ["M9", 193.54, 122.285],
  ["M9", 235.54, 110.285], ["M9", 235.54, 116.285], ["M9", 235.54, 122.285], ["M9", 241.54, 110.285], ["M9", 241.54, 116.285], ["M9", 241.54, 122.285],
  ["M9", 283.54, 110.285], ["M9", 283.54, 116.285], ["M9", 283.54, 122.285], ["M9", 289.54, 110.285], ["M9", 289.54, 116.285], ["M9", 289.54, 122.285], ["M9", 295.54, 110.285], ["M9", 295.54, 116.285], ["M9", 295.54, 122.285],
  ["M9", 337.54, 110.285], ["M9", 337.54, 116.285], ["M9", 337.54, 122.285], ["M9", 343.54, 110.285], ["M9", 343.54, 116.285], ["M9", 343.54, 122.285],
  ["M9", 385.54, 110.285], ["M9", 385.54, 116.285], ["M9", 385.54, 122.285], ["M9", 391.54, 110.285], ["M9", 391.54, 116.285], ["M9", 391.54, 122.285],
  ["M9", 433.54, 110.285], ["M9", 433.54, 116.285], ["M9", 433.54, 122.285], ["M9", 439.54, 110.285], ["M9", 439.54, 116.285], ["M9", 439.54, 122.285], ["M9", 445.54, 110.285], ["M9", 445.54, 116.285], ["M9", 445.54, 122.285],
  ["M9", 487.54, 110.285], ["M9", 487.54, 116.285], ["M9", 487.54, 122.285], ["M9", 493.54, 110.285], ["M9", 493.54, 116.285], ["M9", 493.54, 122.285]
]

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# The top takes the ECO without a change of its own, so every kind of
# comparison holds against the frozen top. The final layout is the frozen
# database itself, so the start is the DEF that its finish stage wrote.
[frozen]
start  = "$build/qfm_top/stream/6_final.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO changes the merge partition alone, and the top's database is not rebuilt"
