# Hawksbill-QFM

Hawksbill-QFM is the quad fragment merging unit of a desktop GPU's pixel front
end. It takes one partial quad per cycle from a raster engine, finds partial
quads of adjacent triangles at the same quad position, merges those that
cover disjoint samples on nearly one depth plane, and sends fuller quads to
shader dispatch at 800 MHz on ASAP7. It is built as a top (`qfm_top`), a bank
partition placed four times (`qfm_bank`) and a merge partition
(`qfm_merge`), with 17 SRAM macros.

![routed top level](doc/images/qfm_top_routed.png)

## Status

**Release 1.1** is commit 3c9d25c, and it is the signed-off release. In one
clean `make signoff` of that commit (release run 4, 282 minutes, an empty
build folder, an empty HOME and the locked limits beside the clone), every
level of the frozen design and of the ECO read SIGNOFF PASS in `signoff run
--release`, and the scan shift, the chip-level scan simulation, the own
target checks, flat timing of both designs and `make handoff` passed. The
figures below come from that run unless another run is named. Later commits
change only documents and run records.

Release 1.1 changes the top from release 1.0.1 (commit 3eb9762). The bank
and merge partitions, their databases and the merge ECO do not change:
their layouts read every figure of release run 3.

- The top's own scan chains (20 to 22) run out along one half of their
  flops and back along the other, so both ends lie at the west end, and
  end in an AND with `test_mode`, so every scan output is 0 in func without
  a timing exception (W5, `runs/top_chains.rst`). The worst func setup path
  of the block is now functional: +82.1 ps in flat timing (inside
  `u_bank0`'s B2 stage) and +179.5 ps in the top's sign-off (`disp_ready`
  into `u_merge`), against +40.5 and +38.3 ps on the chain 20 scan path in
  release 1.0.1.
- `AGE` resets to limit 2, shift 2, inside the region where the
  programming rule rules out the stamp alias under sustained input; a
  resident expires 1,024 to 2,048 cycles after its insert (W4,
  specification 5.2, `runs/age_reset.rst`). The workload bench reads 100%
  input rate and 5 cycles of owner lookup, as before.
- The partitions' views carry no slew limit, so the top's sign-off of
  1.0.1 did not hold their pins (`u_bank0/scan_in[1]` read 370.8 ps at SS).
  The top's func and shift constraints and its routed repair stage now set
  320 ps on the design (W6, `runs/top_slew_correlation.rst`). The repair
  buffered two bank scan inputs, and sign-off passed with the worst pin at
  275.0 ps.
- `make chip-scan`, `chip-scan-eco` and `chip-scan-fault` shift all 23
  chains at gate level through the top's final netlist with the netlists of
  the four banks and the merge partition (or the ECO partition), check that
  every scan output stays 0 while `test_mode` is 0, and must fail on a
  broken link. In release run 4 both passed and the fault run failed chain
  5 alone, each in about 7 minutes of simulation at 0.55 GB (W7,
  `runs/chip_scan.rst`).
- The floorplan check follows chains through the test mode gates, and runs
  on the merge partition and the top in `make signoff`.
- runs/signoff.csv holds the top's moved figures, recorded with
  `--record` from work run top-3.

| Level | Verdict, `--release` | Setup, func SS | Hold, func FF | Hold, func SS | IR drop VDD / VSS | Power, workload | Cells synthesized / placed |
|---|---|---|---|---|---|---|---|
| `qfm_bank` | SIGNOFF PASS, 28 checks | +20.0 ps | +6.1 ps | +27.0 ps | 1.20% / 1.19% | 34.3 mW | 21,932 / 23,406 |
| `qfm_merge` | SIGNOFF PASS, 28 checks | +13.8 ps | +5.4 ps | +22.1 ps | 0.62% / 0.63% | 13.6 mW | 24,049 / 30,045 |
| `qfm_top` | SIGNOFF PASS, 30 checks | +179.5 ps | +6.3 ps | +29.2 ps | 0.92% / 0.76% | 154.3 mW | 3,674 / 7,914 |
| `qfm_merge_eco` | SIGNOFF PASS, 30 checks | +12.9 ps | +5.4 ps | +20.9 ps | 0.62% / 0.63% | 13.6 mW | 23,815 / 30,047 |
| `qfm_top_eco` | SIGNOFF PASS, 31 checks | +179.4 ps | +6.3 ps | +29.2 ps | 0.92% / 0.76% | 154.3 mW | 3,674 / 7,914 |

Own checks of the same run, which `make signoff` ended with exit code 0:
the scan shift simulation passed through every chain of the final databases
of all three levels, and its protocol check failed as intended on a 1250 ps
clock. The chip-level scan simulation passed on the frozen and the ECO
design with all 23 outputs held. Every own target check passed (utilization
54.42% and 52.83% after scan, SLVT 16.50%, 3.58% and 8.15%, channels, clock
trees, IR drop in sum 2.116% VDD and 1.949% VSS). Flat timing passed all 16
items, frozen and ECO (setup +82.1 ps func SS and hold +5.4 ps func FF in
both). The release record is `runs/release.rst`, section 5.

Closed in the closure pass:

- Every level at the outline that `make outline` gives for the frozen
  netlists: bank 95.688 x 104.49 um, merge 106.002 x 104.49 um, die 530.28 x
  132.57 um (70,299 um2, four times as long as tall), with the merge
  partition at 52.83% after scan stitching (`runs/closure_partitions.rst`).
- The merge partition's growth: scan chains stay on one gated clock, which
  took its hold cells from 9,685 to 2,682 and its placed cells from 37,034
  to 30,045 (`runs/partition_growth.rst`). The bank's clock slew is 34.04 ps
  at TT against 60 ps.
- The top's power grid (M8 and M9 mostly metal, M7 at the partitions' pitch
  over them, cut pitch on every via array, feed points under the bump pads)
  and its DRC (`runs/top_power_grid.rst`).
- Top routing: M7 keep-outs over the partitions' edge pins, band repeaters
  on the long partition links and on the partitions' scan output links, and
  a repair stage that reroutes the nets at any router marker
  (`runs/top_routing.rst`, `runs/release.rst`).
- Scan ports in func: the top holds both ends of the partition chains at 0
  outside test mode, so they carry no func path, without a timing exception
  (`runs/top_scan_outputs.rst`).
- The ECO "opposite facing never merges" on the routed merge partition: two
  cells added, a mending route to zero router markers, its own sign-off
  configurations for the partition and for the top (`runs/eco_merge.rst`).
- Hand-off views of every level and of the ECO partition (`make handoff`),
  and the integration notes (`doc/integration.rst`).

Open and known weaknesses:

- Weakness W2 stays open outside the programming region (specification,
  section 5.2): with the age evictor on, the 4-bit stamp can alias, so a
  resident can outlive its age limit and survive a drain. It cannot arise
  under sustained input to one bank when (16 - limit) x 2^(8 + shift) is at
  least 11,842 cycles, and a survivor then leaves within limit x 2^(8 +
  shift) + 11,844 cycles of the drain (+ 964 without input). In release
  1.1 the reset value of `AGE` (limit 2, shift 2) lies inside that region;
  release 1.0.1 reset it to limit 4, shift 0, outside. `make age-bench`
  shows the alias, the bounds and the rule's edge on the bank RTL, also at
  the reset value (`runs/age_alias.rst`, `runs/age_reset.rst`). Input that
  stops and starts, with drains, is not bounded.
- The surviving mutants are listed with their reasons in the design review
  (section 5): 2 of 30 at the top, 1 of 30 and 1 of 20 in the bank, 2 of 20
  in the merge partition and in the merge ECO.
- The top's DRC deck runs on a sample of its windows, as sign-off samples a
  die of this size. The memories have typical-only timing views, so paths
  through them are estimates. The static IR solver draws each partition's
  current at one point of every pin.
- The ECO's mending stage counts the nets whose wire shapes it changed
  (88 in the release run). It leaves out 17 clock nets whose pin segments
  lost their taper mark and 9 nets that gained a router patch, which the
  frozen check counts among its 148 rerouted nets (`runs/eco_merge.rst`,
  section 10).
- The partitions' own timing views carry no slew limit. The top's
  constraints hold the partition pins at 320 ps, but a chip that reads the
  views outside them must set the same limit.
- The top's detailed route meets markers beside the rail via stacks under
  the M7 straps of the north band: in release run 4 it held 22 after its
  fifth pass and ended clean at pass 14; release run 3 ended on two, which
  the repair stage rerouted. Each stack's 0.51 um M3 pad closes 16 M3
  tracks over dense band logic. A grid with single-cut stacks routed clean
  by pass 7 in work run top-4 and passed the top's sign-off checks that it
  ran there (drop 0.990% VDD, 0.964% VSS, against 0.915% and 0.761%), but
  it is not in release 1.1 and has had no clean release run
  (`runs/top_markers.rst`).
- The chip-level scan simulation has no delays, runs every Vt on RVT
  models and compares no capture: it shows shift alone.

## Targets and results

Timing is at SS for setup and FF for hold, with extracted parasitics and 5%
OCV, from `signoff` in release run 4 (commit 3c9d25c). Figures near the memories rest on
their typical-only views and are estimates.

| Target | Limit | Frozen design | ECO | Check |
|---|---|---|---|---|
| Core clock | 1.25 ns | bank +20.0 ps, merge +13.8 ps, top +179.5 ps; flat +82.1 ps | merge +12.9 ps, top +179.4 ps; flat +82.1 ps | `signoff` slack, func SS |
| Hold | 0 | bank +6.1 ps, merge +5.4 ps, top +6.3 ps; flat +5.4 ps | merge +5.4 ps, top +6.3 ps; flat +5.4 ps | `signoff` slack, func FF |
| Input rate | at least 99% | 100% | 100% | bench run `workload` |
| Owner lookup | at most 6 cycles | 5 cycles | 5 cycles | bench run `workload` |
| Die area | 69,600 to 71,000 um2 | 70,299 um2 (530.28 x 132.57 um) | same outline | `signoff` placement, goals |
| Utilization after scan | 55% bank, 52% merge, within 1 point | 54.42%, 52.83% | outline and cells kept | `make targets` |
| Clock slew | 60 ps | bank 34.04 ps, merge 41.68 ps, top 21.49 ps | merge 41.68 ps | `signoff` clocks, TT |
| Static IR drop | 1.5% per level, 3% in sum | bank 1.20%, merge 0.62%, top 0.92% (VDD); top and bank 2.12% (VDD), 1.95% (VSS) | merge 0.62%, top 0.91% | `signoff` ir, `make targets` |
| ECO share | under 3% of instances | | 2 cells added of 30,045 (0.0067%) | `signoff` goals |
| DRC, LVS, routing | clean | clean at every level | clean | `signoff` drc, lvs, routing |
| Routing layers | partitions to M6, top to M7, M8 and M9 power only | 0 nets above M6 in the partitions, 0 above M7 at the top, 0 signal nets on M8 and M9 | same | `signoff` routing |
| SLVT share | at most 25% of cells at every level | bank 16.50%, merge 3.58%, top 8.15% | not measured on the ECO database (2 cells added) | `make targets` |
| Channels between partitions | at most 12 um | widest 10.014 um (u_merge to u_bank2) | same placement | `make targets` |
| Scan shift clock | 10 ns (100 MHz) | setup +3082.5 ps bank, +3076.2 ps merge, +1022.8 ps top at SS; hold +6.1, +5.4, +6.3 ps at FF | merge +3075.4 ps, +5.4 ps | `signoff` slack, shift mode |
| Ring clock | 5 ns (200 MHz), asynchronous | hold +6.3 ps at FF, the top's worst hold (`ring_cfg_word[29]` to `ring_status_word[2]`, a scan hop); setup on ring_clk alone was not read out of release run 4 (+2361.4 ps in release run 3) | same | `signoff` slack, top |
| Port budgets | rast 500 ps, disp 560 ps, exp 680 ps, ring 2.0 ns; 2.0 ns in shift | every input and output delay holds at SS, TT and FF in both modes at every level; worst port path +179.5 ps (`disp_ready` into `u_merge`, top) | sdc and slack pass in both ECO runs | `signoff` sdc, slack |

## Use

The project needs the `signoff` command (version 1.6d), its sign-off, in which
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13 and Python 3.11. `make model` also needs the
Debian package `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

Other targets are listed below.

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator, with the figures |
| `make age-bench` | bank testbench of the age stamp alias bound, with its two intended failures |
| `make xcheck` | the four-state Icarus simulation after reset |
| `make model` | both Murphi models (outside CI) |
| `make model-check` | the reference model's self-test |
| `make synth-bank`, `synth-merge`, `synth-top` | ORFS synthesis of one level |
| `make place-bank`, `place-merge`, `place-top` | floorplan, power grid, scan and placement |
| `make gds-bank`, `gds-merge`, `gds-top` | clock tree, routing, fill and GDS of a level |
| `make scan-shift` | shift simulation through every scan chain of each level |
| `make chip-scan`, `chip-scan-eco`, `chip-scan-fault` | gate-level shift of the whole block from the top's ports, held outputs in func, and the failing run on a broken link |
| `make outline` | outline of every level from the synthesised netlists |
| `make targets`, `targets-selftest` | own checks of the targets, and their failure on bad inputs |
| `make flat-timing` | flat timing of the whole block in `sta`, from the levels' sign-off runs |
| `make signoff` | every level and the ECO to GDS, `signoff --release` on each, scan shift, own checks, flat timing |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, constraints and budgets of each level in `build/handoff`, and in `build/handoff/eco` the ECO partition's views, its routed database (ODB, DEF) and the top GDS with it |
| `make eco-merge`, `eco-signoff` | the ECO of the merge partition on its frozen routed database, and its sign-off |
| `make eco-top-gds` | the top's GDS with the ECO partition merged |
| `make eco-patch-fault` | the ECO patch stage with one added cell inverted, which must stop on its final proof (FLW-0205) |
| `make eco-bench`, `eco-bench-frozen` | the ECO bench on the patched RTL, and its facing run failing on the frozen RTL |
| `make pictures` | routed layout pictures in `doc/images` |

`build/` is made by the build and is never committed.

## Documents

- `doc/specification.rst`: the specification, with formats, pipelines, ports,
  registers, resets and the floorplan.
- `doc/design_review.rst`: review findings and the test or run of each.
- `doc/interface.rst`: ports, registers and conflicts, with the ECO variant.
- `doc/integration.rst`: integration notes for the chip team.
- `doc/models.rst`: the reference model and the Murphi models.
- `runs/`: the table of runs and a record of each run that decided something.
