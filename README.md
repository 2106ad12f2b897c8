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

The picture is the top's final layout of the release run W19 (commit
dda3341), written by `make picture-final-ilu_top`.

## Targets and results

Every figure below comes from the release run W17 to W19: `make handoff
SIGNOFF_FLAGS=--release` in a clean clone of commit dda3341, which runs
`make signoff` (the `signoff` command at every level, then the own checks)
and builds the hand-off set. Its excerpts are in `runs/signoff_<level>.txt`,
`runs/flat_timing.txt` and `runs/scan_shift.txt`, and its record in
`runs/release.rst`. Figures marked (est.) are estimates: the SRAMs have
typical views only, derated 10% each way for SS and FF, which every timing
figure that touches an SRAM rests on, and the top's own timing, drop and
power figures rest on the partitions' abstracts and Liberty views.

| target (requirements) | measured in run W17 to W19, commit dda3341 | check |
|---|---|---|
| every level and the flat run pass sign-off | `ilu_lane`, `ilu_dispatch` and `ilu_top` SIGNOFF PASS with `--release` | `signoff run`, each level |
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | setup slack lane +61 ps, dispatch +45 ps, top +44 ps (est.) | sign-off, each level |
| hold with 8 ps uncertainty, also at FF | lane +12.5 ps, dispatch +8.5 ps, top +13.9 ps (est.) | sign-off, each level |
| flat timing across the levels, both modes, SS and FF | func setup +44.0 ps, hold +11.9 ps at FF; shift setup +4,587 ps, hold +11.9 ps (est.) | `make flat-timing` |
| forwarded clocks within 62 ps of their stream registers | north 47.3 ps, south 29.9 ps at SS (est.) | `make flat-timing` |
| scan shift at 100 MHz, 16 chains | all 16 chains shift on the final netlists; core clock runs after test mode | `make scan-shift` |
| sustained workload, 1.5 updates a cycle with MERGE_WIDTH 1 | 1.622 | sign-off goal, bench `+test=workload` |
| pivot fetch, first entry within 9 cycles, any lane to any bank | 8 cycles on all 16 pairs | sign-off goal, bench `+test=fetch_latency` |
| static IR drop 0.5% in a partition | lane 0.31%, dispatch 0.42% | sign-off, each partition |
| static IR drop 1.5% at the top, PLL rail too | VDD 0.65%, VSS 0.64%, PLL pair 0.86% (est.) | sign-off, top |
| clock pin slew 60 ps at TT | lane 39.1 ps, dispatch 33.6 ps, top 31.7 ps (est.) | sign-off, each level |
| DRC and LVS | clean at every level | sign-off, each level |
| bench, coverage 90%, mutants 85% of 30 and 70% of 20 in control logic | pass; mutants caught 29, 28 and 26 of 30 and 18, 18 and 17 of 20 (lane, dispatch, top) | sign-off, each level |
| SLVT at most 25% of cells per level | lane 4.7%, dispatch 1.7%, top 6.1% | `make design-figures` |
| 22 SRAMs | 22 | `make design-figures` |
| plain channels at most 12 um | 10.8 um | `make design-figures` |
| 52% starting utilization | lane 53.4%, dispatch 53.9% at first placement | `make design-figures` |
| die area of the RTL-freeze outline (um2) | lane 17,639 (17,640), dispatch 8,646 (8,650), top 102,015 (102,020) | sign-off goals |
| about 114,000 cells as placed | 192,560 (lane 36,560 each, dispatch 21,129, top 25,191); see the specification's Planned size | `make design-figures`, `make cell-counts` |
| about 4:1 | 800.496 x 127.44 um, 6.28:1 | `make design-figures` |

## Closed and open

- Closed: every level passes sign-off at the release bars, and every own
  check passes (flat timing in both modes at SS and FF, scan shift through
  all 16 chains, the four-state reset simulation, the design figures, the
  floorplan check of every level, the bump feed points).
- Open, in `signoff/pending`: the aspect ratio, 6.28:1 against about 4:1,
  because the height is what the neighbours leave and four lanes need
  153 um each at 52%.
- The planned size of 114,000 cells was an estimate. The specification now
  gives 192,560 placed cells, per level and unit.
- Weaknesses: the top's mutant draw is one mutant above its limit; the
  survivors left rest on reading (`runs/survivors.rst`); capture mode
  (`scan_mode` 1, `scan_en` 0) is not timed, since the constraints have the
  functional and shift modes only; the SDC files read the sign-off command's
  helper for the registers' mean clock arrival, so a chip flow without it
  must use the plain delays of the port budgets; ASAP7 has one set of
  extraction rules, so the SPEF files of the three corners are one
  extraction.

## Release 1.0

Release 1.0 is commit dda3341. `ilu_lane`, `ilu_dispatch` and `ilu_top` are
signed off with `signoff run --release`, and the flat timing, scan shift,
reset simulation, design figures and floorplan checks pass on the same
layouts. The aspect ratio stays open as above. `make handoff` rebuilds the
hand-off set in `build/handoff/` from a clean checkout: GDS, netlist, DEF,
SPEF by corner, SDC by mode, LEF and Liberty at SS, TT and FF of every level
(the top's included), the PLL's views, the port budgets, the flat timing
reports and a manifest of every file with its commit and command.
`make handoff-set` assembles it again from an existing build.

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
| `make handoff` | `make signoff`, then the hand-off set in `build/handoff/` |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the engine's design: levels, protocols, lane and dispatch, clocks and modes, planned size |
| `doc/interface.rst` | ports, formats, registers, errors and resets, for verification |
| `doc/floorplan.rst` | floorplan, power grid, scan chains, clock tree, routing and views |
| `doc/constraints.rst` | timing budgets of every level and mode |
| `doc/integration.rst` | notes for chip integration and the hand-off set |
| `doc/design_review.rst` | the review cases, their fixes and what covers them |
| `doc/protocol_model.rst` | the Murphi models of the pivot-ready protocol and the crossbar |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `runs/README.rst` | the table of runs and the records of those that decided something |
