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

**Release 1.3** is commit f32fa87, and it is the signed-off release. Release
run 6 built every level of that design and of the ECO in one build folder
of a fresh clone (an empty HOME, the locked limits beside the clone, 4
threads). The machine of release 1.2 was replaced and the bank's RTL
changed, so nothing was taken from an earlier build. The run took a start
of the flow and three starts of `make signoff`, each reusing the stage
databases whose inputs' content was unchanged. The last, on commit
f32fa87, ended with exit code 0 after 174 minutes, and every level of the
frozen design and of the ECO read SIGNOFF PASS in `signoff run --release`. The figures below come from that run unless
another run is named (`runs/release.rst`, section 7). Later commits change
documents, run records and one comment in the floorplan check's self-test
only.

Release 1.3 changes the bank's RTL and the routed repair of the bank and
the top, and adds checks. The merge partition and its ECO read the figures
of release 1.2.

- A drain pulse that met an eviction operation in B1 or B2 skipped that
  operation's set, because its move-on, judged with the previous stamp
  mask, counted as one of the drain's 64. The evictor now leaves that
  move-on out of the count (specification, section 5.2). Two bank bench
  cases and a restart in every bank in the top bench's `idle` run fail on
  the earlier RTL and pass now. W11, `runs/drain_restart.rst`.
- The bank repairs hold and slew on its routed database in a stage of its
  own (`make eco-bank`, 10 ps hold margin): after the detailed route its
  first sign-off read -4.1 ps of hold at FF on two scan hops. The stage
  added 50 delay cells and rerouted 155 nets to zero router markers. The
  top's routed repair stage now repairs hold 8 ps clear as well: its first
  sign-off read -3.1 ps at FF on `rast_valid` to `accepted`, where the
  flow's two-corner session read +0.2 ps. It added 4 hold buffers.
- `make signoff` runs the four-state Icarus simulation on the frozen and on
  the patched ECO sources (`make xcheck`, `xcheck-eco`), and CI runs it with
  a self-test that must fail. The floorplan check holds utilization to 55%
  (bank) and 52% (merge) within one point on the scan-stitched database,
  with a self-test in CI on a bank core 4% taller.
- The bank's synthesized netlist grew by 401 cells. The outline derived at
  RTL freeze is kept, at 54.95% after scan (specification, section 14.1).

| Level | Verdict, `--release` | Setup, func SS | Hold, func FF | Hold, func SS | IR drop VDD / VSS | Power, workload | Cells synthesized / placed |
|---|---|---|---|---|---|---|---|
| `qfm_bank` | SIGNOFF PASS, 28 checks | +11.1 ps | +9.9 ps | +29.5 ps | 1.20% / 1.19% | 34.3 mW | 22,333 / 23,718 |
| `qfm_merge` | SIGNOFF PASS, 28 checks | +13.8 ps | +5.4 ps | +22.1 ps | 0.62% / 0.63% | 13.6 mW | 24,049 / 30,045 |
| `qfm_top` | SIGNOFF PASS, 30 checks | +172.8 ps | +7.7 ps | +30.7 ps | 0.94% / 0.92% | 154.5 mW | 3,674 / 8,438 |
| `qfm_merge_eco` | SIGNOFF PASS, 30 checks | +12.9 ps | +5.4 ps | +20.9 ps | 0.62% / 0.63% | 13.6 mW | 23,815 / 30,047 |
| `qfm_top_eco` | SIGNOFF PASS, 31 checks | +172.8 ps | +7.7 ps | +30.7 ps | 0.94% / 0.92% | 154.5 mW | 3,674 / 8,438 |

Own checks of the same run: the four-state simulation passed on the frozen
and on the patched ECO sources. Every view of every level and corner, the
ECO partition's too, passed the view limit check (512, 1,618 and 518
ports). The scan shift simulation passed through every chain of the final
databases of all three levels, and its protocol check failed as intended on
a 1250 ps clock. The chip-level scan simulation passed on the frozen and the
ECO design with all 23 outputs held, and failed chain 5 alone on a broken
link. The floorplan checks passed (merge partition 52.8%, plan 51 to 53%).
Every own target check passed (utilization 54.95% and 52.83% after scan,
SLVT 15.60%, 3.58% and 7.68%, widest channel 10.014 um, the flat clk
insertion 454.2 ps and skew 60.3 ps at SS, IR drop in sum 2.140% VDD and
2.105% VSS). Flat timing passed all 16 items, frozen and ECO (func SS setup
+11.1 ps inside u_bank0, func FF hold +5.4 ps). `make handoff` checked the
limits of every copied view (12 views) and wrote every folder (budget
tables of 17, 34, 27 and 34 rows). The release record is
`runs/release.rst`, section 7.

Closed in the closure pass:

- Every level at the outline that `make outline` gives for the frozen
  netlists: bank 95.688 x 104.49 um, merge 106.002 x 104.49 um, die 530.28 x
  132.57 um (70,299 um2, four times as long as tall), with the merge
  partition at 52.83% after scan stitching (`runs/closure_partitions.rst`).
- The merge partition's growth: scan chains stay on one gated clock, which
  took its hold cells from 9,685 to 2,682 and its placed cells from 37,034
  to 30,045 (`runs/partition_growth.rst`).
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
- No electromigration check runs on any level: the kit gives no current
  limit for its vias or wires. The top's most loaded single-cut rail stack
  carries 66.8 uA (VSS) at the workload in release run 6
  (`scripts/rail_stacks.py`; method in `runs/top_power_grid.rst`, section 6).
- The views' limits are the first cell pins' own (320 ps on every input);
  they carry no fanout limit, and a chip that wants tighter partition edges
  must set them.
- The routed repair stage's retry after a DRT-1231 was seen only on work
  run top-5, whose route then ended on 97 markers on its new nets. In
  release run 6 the bank's and the top's repair stages routed 155 and 11
  nets without a DRT-1231, so no release has used the retry (W9).
- The bank's clock slew at TT is 54.05 ps against the 60 ps limit (34.04 ps
  in release 1.2), at `u_queue.entries[0].word[114]` on a leaf of queue
  entry 0's gated clock, the branch whose late arrival gave the hold miss
  that the bank's repair stage mends.
- The drain tests cover a restart by the idle drain at the top and by
  `ord_drain` at the bank; a restart by the hash-change drain is not tested
  at the top (`runs/drain_restart.rst`, section 4). The pipeline model does
  not check the design's own B2 writes (W12).
- On a drain restart, the eviction operation left out of the drain's count
  judges with the restarted drain's stamp mask, so it can evict, as a
  single, a resident inserted with the new drain epoch in the first two
  cycles after the pulse. Nothing is lost, doubled or reordered; the
  resident only misses a merge. Specification, section 5.2, and W11 state
  the case; no bench case checks it.
- `make outline` on the current netlists gives a bank 0.43 um wider and
  0.27 um taller and a die 1.08 by 0.27 um larger than the outline derived
  at RTL freeze, which the layout keeps (specification, section 14.1).
- The power breakdown rests on the memories' typical views and on the
  specification's stated 4 and 3 mW for each memory (38% of the block's
  power), and leaves out glitch power (`runs/power_breakdown.rst`).
- The comment above `epoch_tick` in `rtl/qfm_order.sv` says the epoch
  timer is stopped while the age evictor is off; the timer counts on and
  only its advance is masked (specification, section 5.2). It is left for
  the next RTL change, since editing it moves the frozen sources.
- The chip-level scan simulation has no delays, runs every Vt on RVT
  models and compares no capture: it shows shift alone.

## Targets and results

Timing is at SS for setup and FF for hold, with extracted parasitics and 5%
OCV, from `signoff` in release run 6 (commit f32fa87). Figures near the memories rest on
their typical-only views and are estimates.

| Target | Limit | Frozen design | ECO | Check |
|---|---|---|---|---|
| Core clock | 1.25 ns | bank +11.1 ps, merge +13.8 ps, top +172.8 ps; flat +11.1 ps | merge +12.9 ps, top +172.8 ps; flat +11.1 ps | `signoff` slack, func SS |
| Hold | 0 | bank +9.9 ps, merge +5.4 ps, top +7.7 ps; flat +5.4 ps | merge +5.4 ps, top +7.7 ps; flat +5.4 ps | `signoff` slack, func FF |
| Input rate | at least 99% | 100% | 100% | bench run `workload` |
| Owner lookup | at most 6 cycles | 5 cycles | 5 cycles | bench run `workload` |
| Die area | 69,600 to 71,000 um2 | 70,299 um2 (530.28 x 132.57 um) | same outline | `signoff` placement, goals |
| Utilization after scan | 55% bank, 52% merge, within 1 point | 54.95%, 52.83% | outline and cells kept | `make targets` |
| Clock slew | 60 ps | bank 54.05 ps, merge 41.68 ps, top 22.74 ps | merge 41.68 ps | `signoff` clocks, TT |
| Static IR drop | 1.5% per level, 3% in sum | bank 1.20%, merge 0.62%, top 0.94% (VDD); top and bank 2.14% (VDD), 2.11% (VSS) | merge 0.62%, top 0.94% | `signoff` ir, `make targets` |
| ECO share | under 3% of instances | | 2 cells added of 30,045 (0.0067%) | `signoff` goals |
| DRC, LVS, routing | clean | clean at every level | clean | `signoff` drc, lvs, routing |
| Routing layers | partitions to M6, top to M7, M8 and M9 power only | 0 nets above M6 in the partitions, 0 above M7 at the top, 0 signal nets on M8 and M9 | same | `signoff` routing |
| SLVT share | at most 25% of cells at every level | bank 15.60%, merge 3.58%, top 7.68% | not measured on the ECO database (2 cells added) | `make targets` |
| Channels between partitions | at most 12 um | widest 10.014 um (u_merge to u_bank2) | same placement | `make targets` |
| Scan shift clock | 10 ns (100 MHz) | setup +3082.5 ps bank, +3076.2 ps merge, +1024.4 ps top at SS; hold +9.9, +5.4, +7.7 ps at FF | merge +3075.4 ps, +5.4 ps | `signoff` slack, shift mode |
| Ring clock | 5 ns (200 MHz), asynchronous | setup +2346.2 ps at SS (`ring_in_valid` to `ring_out_data[0]`), hold +9.1 ps at FF (`u_ring.packet[9]` to `ring_status_word[33]`), path group ring_clk of the top's sign-off (`scripts/group_slack.py`) | same | `signoff` slack, top |
| Port budgets | rast 500 ps, disp 560 ps, exp 680 ps, ring 2.0 ns; 2.0 ns in shift | every input and output delay holds at SS, TT and FF in both modes at every level; worst port path +172.8 ps (`exp_req_valid` to `own_req_valid`, top) | sdc and slack pass in both ECO runs | `signoff` sdc, slack |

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
| `make xcheck`, `xcheck-eco`, `xcheck-selftest` | the four-state Icarus simulation after reset on the frozen and on the patched ECO sources, and its failure on sources with a flop that never leaves X |
| `make model` | both Murphi models (outside CI) |
| `make model-check` | the reference model's self-test |
| `make synth-bank`, `synth-merge`, `synth-top` | ORFS synthesis of one level |
| `make place-bank`, `place-merge`, `place-top` | floorplan, power grid, scan and placement |
| `make gds-bank`, `gds-merge`, `gds-top` | clock tree, routing, fill and GDS of a level |
| `make eco-bank`, `eco-top` | hold and slew repair of the routed bank, slew repair of the routed top (`flow/pnr/routed_repair.tcl`) |
| `make check-floorplan-bank`, `check-floorplan-selftest` | the placed bank against the floorplan plan (utilization 55% within one point), and the check's failure on a bank with a core 4% taller |
| `make scan-shift` | shift simulation through every scan chain of each level |
| `make chip-scan`, `chip-scan-eco`, `chip-scan-fault` | gate-level shift of the whole block from the top's ports, held outputs in func, and the failing run on a broken link |
| `make outline` | outline of every level from the synthesised netlists |
| `make targets`, `targets-selftest` | own checks of the targets, and their failure on bad inputs |
| `make flat-timing` | flat timing of the whole block in `sta`, from the levels' sign-off runs |
| `make clock-tree-corners` | flat clock insertion and skew of `clk` at TT and FF, from the levels' sign-off runs |
| `make check-view-limits`, `view-limits-selftest` | every view's pin limits against the netlist, SPEF and Liberty, and the check's failure on a broken view |
| `make pin-limits-top` | the routed top's partition pins with the highest slew, each with its view's limit |
| `make power-breakdown` | each level's power by part and leakage by threshold voltage class, from its sign-off run |
| `make signoff` | every level and the ECO to GDS, `signoff --release` on each, the four-state simulation of the frozen and the ECO sources, scan shift, own checks, flat timing |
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
