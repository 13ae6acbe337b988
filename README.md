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

The design has had its first full pass: every level is routed to GDS and
run through every check of `signoff` in both modes. The RTL is frozen at
commit 84f769a. Figures below come from the runs of commit 7589465
(partitions at 84f769a with the same flow), named in the table.

| Level | Verdict | Setup, func SS | Hold, FF | Cells placed |
|---|---|---|---|---|
| qfm_bank | SIGNOFF PASS | +23.7 ps | +7.2 ps | 25,775 (21,932 synthesized) |
| qfm_merge | SIGNOFF PASS | +21.9 ps | +3.9 ps | 37,034 (24,049 synthesized) |
| qfm_top | SIGNOFF FAIL | +39.0 ps (-81.8 ps on two scan outputs) | +7.6 ps | 9,078 (3,661 synthesized) |

The design is not signed off. Closed:

- Specification, interface, review table, reference model and two Murphi
  models (`make model`, both pass in about 30 s).
- RTL of all three levels at full size, with EVQ_DEPTH 4, frozen.
- Testbench of 12 runs: `signoff` bench, coverage (100% of lines, over 99%
  of branches) and mutants pass at every level. Every survivor is listed in
  `doc/design_review.rst` with the check that now catches it or the reason
  that no port shows it.
- Scan shift simulation (`make scan-shift`): every chain returns its pattern
  on the placed databases before the RTL freeze, and the bench checks the
  scan enable protocol, seen failing once (`make scan-protocol-selftest`).
  It has not been run on the final databases.
- Both partitions to GDS with their own clock trees; the bank passes every
  check of `signoff`.
- The top's clock trees, routing to M7, fill and GDS with the partitions
  merged, and its full `signoff` run.
- Own checks of the targets that `signoff` does not judge (`make targets`,
  each seen failing on a bad input with `make targets-selftest`) and flat
  timing across the levels (`make flat-timing`).
- `make signoff` (every level from a clean checkout to GDS, the command, the
  scan shift, the own checks and flat timing) and `make handoff` (the
  views) exist. Neither has run whole yet: their parts were run one by one
  for the figures here.

Open:

- The top fails `signoff` on slack, electrical, routing, lvs, ir and drc,
  and each miss stands in `signoff/pending` with its figure and cause:
  - setup in func on u_bank3's scan chain ends to `scan_out[18]`, -81.8 ps,
    over 550 um of wire to the west end against the 500 ps budget;
  - slew on 9 long-wire buffers in the channels, worst 421.9 ps (320 ps);
  - one M6 short between two candidate bus nets at u_bank0's edge, left by
    the router, which lvs sees too;
  - static IR drop of 4.06% (VDD) and 3.56% (VSS) against 1.5%: the top's
    M7 to M9 mesh is too sparse for the 151.5 mW of the strip, and no grid
    change has been tried;
  - 18,837 V6 spacing markers in the top grid's via arrays from the M2
    rails to the M7 straps, which have no cut pitch.
- The merge partition places at 53.02% after scan stitching, 0.02 points
  outside the project's one-point band around 52%. The outline is the one
  fixed before RTL freeze; the frozen RTL's own outline is 0.5% smaller.
- The bank's clock slew at TT is 59.98 ps against 60 ps.
- Known weakness W2 of the review table: with the age evictor on and
  sustained input to one bank, a 4-bit age stamp can alias. Issue case 3 of
  the second review (a requester that breaks the shared-reset rule of the
  export port) has no block-side guard.
- No ECO has been run; the late change to the merge partition is not taken.

## Targets and results

The targets of the specification are listed below with the measured
results. Timing is at SS for setup and FF for hold, with extracted
parasitics and 5% OCV, from `signoff` unless the row names another check.
Figures near the memories rest on their typical-only views and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.25 ns | bank +23.7 ps, merge +21.9 ps, top +39.0 ps (-81.8 ps on two scan outputs) | `signoff` slack |
| Ring clock | 5.0 ns | within the top's setup slack above | top `signoff` slack |
| Hold | 0 | bank +7.2 ps, merge +3.9 ps, top +7.6 ps at FF | `signoff` slack |
| Flat timing | 0 | func SS setup -79.0 ps (the scan output path above), hold +16.1 ps at SS and +3.9 ps at FF; shift setup +1.030 ns and hold +3.9 ps at FF | `make flat-timing` on the runs of 7589465 |
| Input rate | at least 99% | 100.00% | bench run `workload` |
| Owner lookup | at most 6 cycles | 5 cycles | bench run `workload` |
| Cells, whole block | about 114,000 | 115,438 synthesized (4 x 21,932 + 24,049 + 3,661), 149,212 placed with fill and repair | `signoff` placement |
| SLVT share | at most 25% | bank 15.34%, merge 2.82%, top 13.43% | `make targets` |
| Utilization after scan | 55% bank, 52% merge | 54.38%, 53.02% (merge outside the 1-point band) | `make targets` |
| Die aspect | 4.00 | 532.44 by 133.11 um, 4.000 | top `signoff` goals |
| Channels | at most 12 um | 10.02 um widest | `make targets` |
| Routing layers | M6 partitions, M7 top, M8 and M9 power | as planned | `signoff` routing |
| Clock skew, insertion | 100 ps; 350 ps partition, 600 ps top | skew 54.8, 47.3 and 75.5 ps (top flat over the block); insertion 247.3, 249.3 and 461.1 ps | `make targets` |
| Static IR drop | 1.5% per level, 3% in sum | bank 1.21%, merge 0.63%, top 4.06%; sum 5.27% (fails) | `signoff` ir, `make targets` |
| DRC, LVS | clean | partitions clean; top 18,837 V6 spacing markers in the grid vias and one M6 short | `signoff` drc, lvs |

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
| `make xcheck` | the four-state Icarus simulation after reset |
| `make model` | both Murphi models (outside CI) |
| `make model-check` | the reference model's self-test |
| `make synth-bank`, `synth-merge`, `synth-top` | ORFS synthesis of one level |
| `make place-bank`, `place-merge`, `place-top` | floorplan, power grid, scan and placement |
| `make gds-bank`, `gds-merge`, `gds-top` | clock tree, routing, fill and GDS of a level |
| `make scan-shift` | shift simulation through every scan chain |
| `make outline` | outline of every level from the synthesised netlists |
| `make targets`, `targets-selftest` | own checks of the targets, and their failure on bad inputs |
| `make flat-timing` | flat timing of the whole block in `sta`, from the levels' sign-off runs |
| `make signoff` | every level to GDS, `signoff` on each, scan shift, own checks, flat timing |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of each level in `build/handoff` |
| `make pictures` | routed layout pictures in `doc/images` |

`build/` is made by the build and is never committed.

## Documents

- `doc/specification.rst`: the specification, with formats, pipelines, ports,
  registers, resets and the floorplan.
- `doc/design_review.rst`: review findings and the test or run of each.
- `doc/models.rst`: the reference model and the Murphi models.
- `runs/`: the table of runs and a record of each run that decided something.
