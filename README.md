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

The picture is the top's final layout of release 1.2, written by `make
picture-final-ilu_top` (commit 8a7447b) on the layout that the release run
W37 to W39 rebuilt byte for byte.

## Targets and results

Every figure below comes from the release run W37 to W39 of release 1.2:
`make -j2 handoff SIGNOFF_FLAGS=--release` in a clean clone of commit
208dc23 in the project's folder, from an empty build folder, which runs
`make signoff` (the `signoff` command at every level, then the own checks)
and builds the hand-off set with its SDC files. Its excerpts are in
`runs/signoff_<level>.txt`, `runs/flat_timing.txt` and `runs/scan_shift.txt`,
and its record in `runs/release_1_2.rst`. Figures marked (est.) are
estimates: the SRAMs have typical views only, derated 10% each way for SS and
FF, which every timing figure that touches an SRAM rests on, and the top's
own timing, drop and power figures rest on the partitions' abstracts and
Liberty views.

| target (requirements and plan) | measured in run W37 to W39 | check |
|---|---|---|
| every level and the flat run pass sign-off | `ilu_lane`, `ilu_dispatch` and `ilu_top` SIGNOFF PASS with `--release` | `signoff run`, each level |
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | setup slack lane +60.0 ps, dispatch +53.2 ps, top +124.5 ps (est.) | sign-off, each level |
| hold with 8 ps uncertainty, also at FF, in every mode | lane +18.1 ps, dispatch +10.7 ps, top +19.6 ps at FF (est.), the same in capture | sign-off, each level |
| flat timing across the levels, func, shift and capture, SS and FF | func setup +49.6 ps, hold +10.7 ps at FF; shift and capture setup +4,842.5 ps, hold +10.7 ps (est.) | `make flat-timing` |
| forwarded clocks within 62 ps of their stream registers | north 22.1 ps, south 3.7 ps at SS (est.) | `make flat-timing` |
| scan shift at 100 MHz, 16 chains | all 16 chains shift on the final netlists; core clock runs after test mode | `make scan-shift` |
| sustained workload, 1.5 updates a cycle with MERGE_WIDTH 1 | 1.585 | sign-off goal, bench `+test=workload` |
| pivot fetch, first entry within 9 cycles, any lane to any bank | 8 cycles | sign-off goal, bench `+test=fetch_latency` |
| the carried a(i,j) forwarded to every holder | every case of the lane testbench passes at both merge widths, and each of the seven forwards, removed, fails its cases | `make lane-bench lane-bench-forwards` |
| static IR drop 0.5% in a partition | lane 0.25%, dispatch 0.41% | sign-off, each partition |
| static IR drop 1.5% at the top, PLL rail too | VDD 0.65%, VSS 0.69%, PLL pair 0.86% (est.) | sign-off, top |
| clock pin slew 60 ps at TT | lane 30.3 ps, dispatch 31.5 ps, top 30.2 ps (est.) | sign-off, each level |
| DRC and LVS | clean at every level | sign-off, each level |
| bench, coverage 90%, mutants 85% of 30 and 70% of 20 in control logic | pass; mutants caught 27, 28 and 27 of 30 and 19, 18 and 17 of 20 (lane, dispatch, top) | sign-off, each level |
| SLVT at most 25% of cells per level | lane 2.1%, dispatch 1.7%, top 0.4% | `make design-figures` |
| 22 SRAMs | 22 | `make design-figures` |
| plain channels at most 12 um | 10.8 um | `make design-figures` |
| 52% starting utilization | lane 53.4%, dispatch 54.3% at first placement | `make design-figures` |
| die area of the RTL-freeze ceilings (um2) | lane 14,153.6 (17,640), dispatch 8,599.6 (8,650), top 86,368.0 (102,020) | sign-off goals |
| about 4:1, held to 3.8:1 to 4.2:1 | 573.264 x 150.66 um, 3.805:1 | `make design-figures` |
| no metal over the PLL, no top-level signal wire in its halo but its own | none | `make design-figures` |
| lane at most 24,000 cells placed | 22,788 (18,277 synthesized) | `make cell-counts` |
| block at most 140,000 cells placed (about 114,000 planned) | 130,570 (lane 22,788 each, dispatch 21,183, top 18,235) | `make cell-counts`, `make design-figures` |
| the shift and capture false path from the ring's core-reset control: the core reset is `rst_n` while `scan_mode` is 1 | proved on the top's final netlist at its seven loads; the copy with `scan_mode` tied to 0 fails as it must | `make check-core-reset` |
| hand-off SDC files that stand alone | every level and mode written with reference pins, port slacks equal to the committed constraints' at SS and FF | `make handoff-sdc` |

## Closed and open

- Closed: every level passes sign-off at the release bars, and every own
  check passes (flat timing in the functional, shift and capture modes at SS
  and FF, scan shift through all 16 chains, the four-state reset simulation,
  the lane testbench and its forwards check, the proof of the core reset in
  the test modes, the design figures with the aspect ratio and the PLL halo,
  the floorplan check of every level, the bump feed points, and the hand-off
  SDC files with their port-slack comparison). The block places 130,570
  cells against its target of 140,000. `signoff/pending` is empty.
- Not analysed: coupling between neighbouring wires. Sign-off times every
  level without it, and the top's repairs no longer buffer nets over the
  partitions against it, which no limit asks for and which raised the top from
  18,235 placed cells (W39, commit 208dc23) to 30,318 (W33, commit a1f993d;
  the floorplan notes, Routing). The layout tool's own coupling estimate
  (`make coupling-estimate`, a report with no bar, run on the layouts of W37
  to W39) puts the worst setup and hold of every level below zero, with or
  without that buffering (top -487.2 / -146.6 ps, lane -196.4 / -44.5 ps,
  dispatch -148.7 / -2.0 ps; W33's top with the buffering, rebuilt byte for
  byte as run L22, -385.5 / -6.4 ps; the checks notes, Coupling estimate). The chip's crosstalk analysis must
  judge the hand-off layouts.
- Weaknesses: the survivors of the mutant draws rest on reading
  (`runs/survivors.rst`), and a survivor of the new lane gets no new test
  while the bench is locked; ASAP7 has one set of extraction rules, so the
  SPEF files of the three corners are one extraction; the flat timing's
  worst paths in shift and capture are the same checks, since the
  flip-flops' scan pins are timed whatever `scan_en` holds; flat hold at FF
  is +10.7 ps inside dispatch, and the top repairs to a 20 ps hold margin
  because the partitions' views gave the stream inputs into dispatch about
  15 ps more than the flat timing; the aspect ratio is 3.805:1, 0.005 above
  the floor of its band, because at 4:1 the lane's pin channel round its
  second macro column did not clear global routing with room; the lane
  testbench's owner model serves fetches in order from one queue, and some
  forwards are caught by few of its variants; the top's cell count still
  moves with small changes to its inputs, though less than with the noise
  buffering on (runs L19 and L20, 5,000 cells): on a dispatch whose SRAMs
  stand 1.188 um further west it places 16,757 cells against W39's 18,235,
  the repeaters within 200 and the hold buffers 1,473 against 2,794 (run L23,
  flow of commit 435d9b1); the
  bump positions are a model (the integration notes, section Supplies),
  which the chip's bumps must match or the drop analysis must be run again.

## Release 1.2

Release 1.2 takes the flip-flop copy of each working row's columns out of the
lane. The merge streams the factoring row from its register file, one entry
a cycle, through a queue whose first entries are the compare window, and
keeps the entries after each pivot's own so that the next pivot starts
without waiting for the port. Every register that carries a(i,j) to the
subtractor takes the result stage's value of its slot, and the landing read
also the write-back register. The scheduler reads its lower entries two
slots ahead through the port, and hints sit in bit 49 of the entry. The
outline was derived again from the synthesized areas, the scan chains are
ordered by clock leaf, the lane's ECO clears both register files' pin sides,
and the top has placement regions for its west-end logic and hub. The top's
repairs buffer for the slew, load, fanout and timing limits alone, without
the router's buffering against coupling noise. The design review gives the
cases R18 to R21, the specification the lane and the planned size, and the
floorplan notes the outline and the routing.

The release commit is 208dc23. An earlier release run, W31 to W33 at commit
a1f993d, signed off every level with the noise buffering on and placed
142,653 cells; the runs record (`runs/release_1_2.rst`) keeps it beside
W34 to W36 (commit 8a7447b), which failed only the top's floorplan check,
whose chain trace did not look through clock inverters.

Release 1.1 (commit b1f219b, 638.928 x 159.30 um) and release 1.0 (commit
dda3341, 800.496 x 127.44 um) still build from those commits, for a chip that
holds their outlines. Release 1.1 was signed off in its run W25 to W27 and
release 1.0 in W17 to W19 (`runs/release_1_1.rst`, `runs/release.rst`).

| figure | release 1.1 (W25 to W27, b1f219b) | release 1.2 (W37 to W39, 208dc23) |
|---|---|---|
| placed cells, lane / dispatch / top | 37,143 / 21,266 / 21,427 | 22,788 / 21,183 / 18,235 |
| synthesized cells, lane / dispatch / top | 31,126 / 17,678 / 9,212 | 18,277 / 17,678 / 9,102 |
| placed cells, block | 191,265 | 130,570 |
| die area, lane / dispatch / top (um2) | 17,639.7 / 8,629.5 / 101,781 | 14,153.6 / 8,599.6 / 86,368.0 |
| outline (um) and ratio | 638.928 x 159.30, 4.01:1 | 573.264 x 150.66, 3.81:1 |
| setup slack at SS, lane / dispatch / top (ps) | +53.6 / +60.1 / +171.0 | +60.0 / +53.2 / +124.5 |
| hold slack, lane / dispatch / top (ps) | +16.2 / +10.2 / +10.7 | +18.1 / +10.7 / +19.6 |
| flat timing, func setup at SS / hold at FF (ps) | +52.6 / +10.2 | +49.6 / +10.7 |
| flat timing, capture setup / hold (ps) | +4,773.7 / +10.2 | +4,842.5 / +10.7 |
| worst path through a partition's pin, func setup at SS / hold at FF (ps) | +165.5 / +12.6 | +154.8 / +14.7 |
| workload (updates a cycle) | 1.622 | 1.585 |
| pivot fetch latency (cycles) | 8 | 8 |
| forwarded clocks' skew at SS, north / south (ps) | 15.4 / -0.8 | 22.1 / 3.7 |
| IR drop, lane / dispatch / top VDD / PLL pair | 0.25% / 0.16% / 0.78% / 0.86% | 0.25% / 0.41% / 0.65% / 0.86% |
| power at TT on the workload, lane / dispatch / top (mW) | 35.3 / 13.7 / 162.0 | 32.3 / 13.7 / 149.7 |
| wire length, lane / dispatch / top (um) | 297,420 / 131,020 / 489,320 | 187,300 / 126,000 / 495,930 |

## Building and testing

The project needs the machine's synthesis, layout, simulation and equivalence
tools (listed with the commands each step uses in `tools/README.rst`),
Verilator, OpenROAD, KLayout and Yosys, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage at every level, the four-state reset simulation, the lane testbench with its forwards check, the lane through global placement with its stage, floorplan and equivalence checks, and the early sign-off of every level |
| `make synth`, `make place`, `make route` | synthesis, placement, or layout to GDS of every level |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at each level and the own checks |
| `make handoff` | `make signoff`, then the hand-off SDC files (`make handoff-sdc`) and the hand-off set in `build/handoff/` |
| `make lane-bench`, `make lane-bench-forwards` | the lane testbench at both merge widths, and each tagged forward removed in turn |
| `make port-figures` | the workload with the lane's read-port probe, summed by row class |
| `make cell-counts` | cells per level, unit and layout-added kind |
| `make check-core-reset` | the proof that the core reset is `rst_n` while `scan_mode` is 1, on the top's final netlist, and its bad input |
| `make coupling-estimate` | the layout tool's coupling estimate of every level, a report with no bar (`tools/README.rst`) |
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
