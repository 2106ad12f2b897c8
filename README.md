# Hobartin-ILU

Hobartin-ILU is the incomplete-LU factorization engine of a sparse-solver
accelerator. It factors one diagonal block of a sparse matrix at a time by
zero-fill ILU in row order (FP32 values, up to 1,024 rows, 128 entries a row),
with four lanes that factor rows in parallel, a dispatch partition that feeds
them and streams out the factors, a pivot hub between the lanes, a register
ring and a PLL. It is built in ASAP7 for 800 MHz as a top level `ilu_top` with
four copies of the lane partition `ilu_lane` and one dispatch partition
`ilu_dispatch`.

![Top-level layout](doc/layout_ilu_top.png)

The picture is the top's final layout of the release run W25 to W27 (commit
b1f219b), written by `make picture-final-ilu_top`.

## Targets and results

Every figure below comes from the release run W25 to W27: `make -j2 handoff
SIGNOFF_FLAGS=--release` in a clean clone of commit b1f219b in the project's
folder, which runs `make signoff` (the `signoff` command at every level, then
the own checks) and builds the hand-off set with its SDC files. Its excerpts
are in `runs/signoff_<level>.txt`, `runs/flat_timing.txt` and
`runs/scan_shift.txt`, and its record in `runs/release_1_1.rst`. Figures
marked (est.) are estimates: the SRAMs have typical views only, derated 10%
each way for SS and FF, which every timing figure that touches an SRAM rests
on, and the top's own timing, drop and power figures rest on the partitions'
abstracts and Liberty views.

| target (requirements) | measured in run W25 to W27, commit b1f219b | check |
|---|---|---|
| every level and the flat run pass sign-off | `ilu_lane`, `ilu_dispatch` and `ilu_top` SIGNOFF PASS with `--release` | `signoff run`, each level |
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | setup slack lane +53.6 ps, dispatch +60.1 ps, top +171.0 ps (est.) | sign-off, each level |
| hold with 8 ps uncertainty, also at FF, in every mode | lane +16.2 ps, dispatch +10.2 ps, top +10.7 ps (est.); capture at FF +16.2, +10.2 and +12.9 ps | sign-off, each level |
| flat timing across the levels, func, shift and capture, SS and FF | func setup +52.6 ps, hold +10.2 ps at FF; shift and capture setup +4,773.7 ps, hold +10.2 ps (est.) | `make flat-timing` |
| forwarded clocks within 62 ps of their stream registers | north 15.4 ps, south -0.8 ps at SS (est.) | `make flat-timing` |
| scan shift at 100 MHz, 16 chains | all 16 chains shift on the final netlists; core clock runs after test mode | `make scan-shift` |
| sustained workload, 1.5 updates a cycle with MERGE_WIDTH 1 | 1.622 | sign-off goal, bench `+test=workload` |
| pivot fetch, first entry within 9 cycles, any lane to any bank | 8 cycles | sign-off goal, bench `+test=fetch_latency` |
| static IR drop 0.5% in a partition | lane 0.25%, dispatch 0.16% | sign-off, each partition |
| static IR drop 1.5% at the top, PLL rail too | VDD 0.78%, VSS 0.75%, PLL pair 0.86% (est.) | sign-off, top |
| clock pin slew 60 ps at TT | lane 32.8 ps, dispatch 32.9 ps, top 26.6 ps (est.) | sign-off, each level |
| DRC and LVS | clean at every level | sign-off, each level |
| bench, coverage 90%, mutants 85% of 30 and 70% of 20 in control logic | pass; mutants caught 29, 28 and 26 of 30 and 18, 18 and 17 of 20 (lane, dispatch, top) | sign-off, each level |
| SLVT at most 25% of cells per level | lane 1.0%, dispatch 2.5%, top 3.6% | `make design-figures` |
| 22 SRAMs | 22 | `make design-figures` |
| plain channels at most 12 um | 10.8 um | `make design-figures` |
| 52% starting utilization | lane 53.4%, dispatch 54.1% at first placement | `make design-figures` |
| die area of the RTL-freeze ceilings (um2) | lane 17,639.7 (17,640), dispatch 8,629.5 (8,650), top 101,781 (102,020) | sign-off goals |
| about 4:1 | 638.928 x 159.30 um, 4.01:1 | `make design-figures` |
| no metal over the PLL, no top-level signal wire in its halo but its own | none | `make design-figures` |
| about 114,000 cells as placed | 191,265 (lane 37,143 each, dispatch 21,266, top 21,427); see the specification's Planned size | `make design-figures` |
| hand-off SDC files that stand alone | every level and mode written with reference pins, port slacks equal to the committed constraints' at SS and FF | `make handoff-sdc` |

## Closed and open

- Closed: every level passes sign-off at the release bars, and every own
  check passes (flat timing in the functional, shift and capture modes at SS
  and FF, scan shift through all 16 chains, the four-state reset simulation,
  the design figures with the aspect ratio and the PLL halo, the floorplan
  check of every level, the bump feed points, and the hand-off SDC files
  with their port-slack comparison). `signoff/pending` is empty.
- The planned size of 114,000 cells was an estimate. The specification
  gives the placed cells per level and unit.
- Weaknesses: the top's mutant draw is one mutant above its limit (26 of
  30 against 85%), and the survivors of the draws rest on reading
  (`runs/survivors.rst`); ASAP7 has one set of extraction rules, so the SPEF
  files of the three corners are one extraction; the flat timing's worst
  paths in shift and capture are the same scan-input checks, since the
  flip-flops' scan pins are timed whatever `scan_en` holds; placement puts
  the five reset synchronizers and most of the ring's registers in the
  channel between lanes 0 and 1 rather than beside the PLL, and some hub
  cells in the plain channels, where nothing holds them; the lane's ECO clearing
  looks only east of each register file, so it moves nothing in front of
  register file 0, which faces west in release 1.1; the bump positions are a
  model (the integration notes, section Supplies), which the chip's bumps
  must match or the drop analysis must be run again.

## Release 1.1

Release 1.1 is the same RTL at about 4:1. The block is 638.928 x 159.30 um
(4.01:1) against release 1.0's 800.496 x 127.44 um (6.28:1), with the
partitions 146.88 um high, the lane's macros in two columns, dispatch's
stream pins spread over its edges, and the top's strips, hub columns and west
end narrowed. Capture mode is timed at every level, the hand-off SDC files
are written by the timer with each port budget on its reference register's
clock pin, and no top-level signal wire enters the PLL halo but the PLL's
own. The floorplan notes derive the outline, and the design review gives the
cases R14 to R17 and C1 to C3.

Tag v1.0 still rebuilds release 1.0's 127.44 um outline, for a chip that
holds the old height. Release 1.0 (commit dda3341) was signed off at every
level with `--release` in its run W17 to W19 (`runs/release.rst`), with the
aspect ratio open. Release 1.1 is tag v1.1, and its release run W25 to W27
signs off every level and passes every own check.

| figure | release 1.0 (W17 to W19, dda3341) | release 1.1 (W25 to W27, b1f219b) |
|---|---|---|
| outline (um) | 800.496 x 127.44 | 638.928 x 159.30 |
| aspect ratio | 6.28:1 | 4.01:1 |
| die area, lane / dispatch / top (um2) | 17,639 / 8,646 / 102,015 | 17,640 / 8,629.5 / 101,781 |
| setup slack at SS, lane / dispatch / top (ps) | +61 / +45 / +44 | +54 / +60 / +171 |
| hold slack, lane / dispatch / top (ps) | +12.5 / +8.5 / +13.9 | +16.2 / +10.2 / +10.7 |
| flat timing, func setup at SS / hold at FF (ps) | +44.0 / +11.9 | +52.6 / +10.2 |
| flat timing, capture setup / hold (ps) | not timed | +4,773.7 / +10.2 |
| worst path through a partition's pin, func setup at SS / hold at FF (ps) | +100.8 / +17.8 | +165.5 / +12.6 |
| pivot fetch latency (cycles) | 8 | 8 |
| forwarded clocks' skew at SS, north / south (ps) | 47.3 / 29.9 | 15.4 / -0.8 |
| IR drop, lane / dispatch / top VDD / PLL pair | 0.31% / 0.42% / 0.65% / 0.86% | 0.25% / 0.16% / 0.78% / 0.86% |
| wire length, lane / dispatch / top (um) | 322,090 / 128,170 / 568,520 | 297,420 / 131,020 / 489,320 |
| power at TT on the workload, lane / dispatch / top (mW) | 35.4 / 13.7 / 162.9 | 35.3 / 13.7 / 162.0 |
| placed standard cells | 192,560 | 191,265 |

Release 1.0's figures are those of its README at tag v1.0, with the paths
through the partitions' pins from its hand-off record (`runs/handoff.rst`).
The top's core grid has 23 bumps on the shorter die against 30 before
(the integration notes, section Supplies).

## Building and testing

The project needs the machine's synthesis, layout, simulation and equivalence
tools (listed with the commands each step uses in `tools/README.rst`),
Verilator, OpenROAD and KLayout, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage at every level, the four-state reset simulation, the lane through global placement with its stage, floorplan and equivalence checks, and the early sign-off of every level |
| `make synth`, `make place`, `make route` | synthesis, placement, or layout to GDS of every level |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at each level and the own checks |
| `make handoff` | `make signoff`, then the hand-off SDC files (`make handoff-sdc`) and the hand-off set in `build/handoff/` |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the engine's design: levels, protocols, lane and dispatch, clocks and modes, planned size |
| `doc/interface.rst` | ports, formats, registers, errors and resets, for verification |
| `doc/floorplan.rst` | floorplan, power grid, scan chains, clock tree, routing and views |
| `doc/constraints.rst` | timing budgets of every level and mode, capture and the hand-off constraints |
| `doc/integration.rst` | notes for chip integration and the hand-off set |
| `doc/design_review.rst` | the review cases, their fixes and what covers them |
| `doc/protocol_model.rst` | the Murphi models of the pivot-ready protocol and the crossbar |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `runs/README.rst` | the table of runs and the records of those that decided something |
