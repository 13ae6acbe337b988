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
commit 84f769a. Figures below come from the runs of commit COMMIT_FIGS
(partitions at 84f769a with the same flow), named in the table.

| Level | Verdict | Setup, func SS | Hold, FF | Cells placed |
|---|---|---|---|---|
| qfm_bank | SIGNOFF PASS | +23.7 ps | +7.2 ps | 25,775 (21,932 synthesized) |
| qfm_merge | MERGE_VERDICT | MERGE_SETUP | MERGE_HOLD | MERGE_CELLS |
| qfm_top | TOP_VERDICT | TOP_SETUP | TOP_HOLD | TOP_CELLS |

The design is not signed off. Closed:

- Specification, interface, review table, reference model and two Murphi
  models (`make model`, both pass in about 30 s).
- RTL of all three levels at full size, with EVQ_DEPTH 4, frozen.
- Testbench of 12 runs: `signoff` bench, coverage (100% of lines, over 99%
  of branches) and mutants pass at every level. Every survivor is listed in
  `doc/design_review.rst` with the check that now catches it or the reason
  that no port shows it.
- Scan shift simulation (`make scan-shift`): every chain returns its pattern,
  and the bench checks the scan enable protocol, seen failing once
  (`make scan-protocol-selftest`).
- Both partitions to GDS with their own clock trees; the bank passes every
  check of `signoff`.
- The top's clock trees, routing to M7, fill and GDS with the partitions
  merged, and its full `signoff` run.
- Own checks of the targets that `signoff` does not judge (`make targets`,
  each seen failing on a bad input with `make targets-selftest`) and flat
  timing across the levels (`make flat-timing`).
- `make signoff` rebuilds every level from a clean checkout and runs the
  command and the own checks; `make handoff` collects the views.

Open:

OPEN_LIST

## Targets and results

The targets of the specification are listed below with the measured
results. Timing is at SS for setup and FF for hold, with extracted
parasitics and 5% OCV, from `signoff` unless the row names another check.
Figures near the memories rest on their typical-only views and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.25 ns | bank +23.7 ps, merge MERGE_SETUP, top TOP_SETUP | `signoff` slack |
| Ring clock | 5.0 ns | TOP_RING | top `signoff` slack |
| Hold | 0 | bank +7.2 ps, merge MERGE_HOLD, top TOP_HOLD at FF | `signoff` slack |
| Flat timing | 0 | FLAT_RESULT | `make flat-timing` |
| Input rate | at least 99% | 100.00% | bench run `workload` |
| Owner lookup | at most 6 cycles | 5 cycles | bench run `workload` |
| Cells, whole block | about 114,000 | ALL_CELLS | `signoff` placement |
| SLVT share | at most 25% | SLVT_RESULT | `make targets` |
| Utilization after scan | 55% bank, 52% merge | 54.38%, 53.02% (merge outside the 1-point band) | `make targets` |
| Die aspect | 4.00 | 532.44 by 133.11 um, 4.000 | top `signoff` goals |
| Channels | at most 12 um | CHANNELS | `make targets` |
| Routing layers | M6 partitions, M7 top, M8 and M9 power | as planned | `signoff` routing |
| Clock skew, insertion | 100 ps; 350 ps partition, 600 ps top | SKEW_RESULT | `make targets` |
| Static IR drop | 1.5% per level, 3% in sum | bank 1.21%, merge MERGE_IR, top TOP_IR | `signoff` ir, `make targets` |
| DRC, LVS | clean | DRC_RESULT | `signoff` drc, lvs |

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
