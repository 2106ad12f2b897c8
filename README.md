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

The picture is the top's final layout of release 1.4, written by `make
picture-final-ilu_top` (commit b3b0e60) on run J4's layout, which the release
run W46 to W48 rebuilt byte for byte.

## Targets and results

Every figure below comes from the release run W46 to W48 of release 1.4:
`make -j2 handoff SIGNOFF_FLAGS=--release` in a clean clone of commit
bf4051e in the project's folder, from an empty build folder, which runs
`make signoff` (the `signoff` command at every level, then the own checks,
the coupling check among them) and then builds the hand-off set with its
SDC files. It exited 0 after 45 minutes. Its excerpts are in
`runs/signoff_<level>.txt`, `runs/flat_timing.txt`,
`runs/coupling_check.txt`, `runs/scan_shift.txt`, `runs/floorplan_check.txt`
and `runs/handoff.txt`, and its record in `runs/release_1_4.rst`. Figures marked (est.) are estimates: the SRAMs have
typical views only, derated 10% each way for SS and FF, which every timing
figure that touches an SRAM rests on, and the top's own timing, drop and
power figures rest on the partitions' abstracts and Liberty views. "Under
the model" is the layout tool's model of a sign-off with coupling between
neighbouring wires (the checks notes, Coupling check).

| target (requirements and plan) | measured in run W46 to W48 | check |
|---|---|---|
| every level and the flat run pass sign-off | `ilu_lane`, `ilu_dispatch` and `ilu_top` SIGNOFF PASS with `--release` | `signoff run`, each level |
| every own check passes | every one | `make signoff`, `make handoff` |
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | setup slack lane +74.4 ps, dispatch +67.7 ps, top +46.2 ps (est.) | sign-off, each level |
| hold with 8 ps uncertainty, also at FF, in every mode | lane +11.3 ps, dispatch +11.1 ps, top +13.9 ps at FF (est.), the same in capture | sign-off, each level |
| flat timing across the levels, func, shift and capture, SS and FF | func setup +83.0 ps at SS, hold +11.1 ps at FF; shift and capture setup +4,691.7 ps at SS, hold +11.1 ps (est.) | `make flat-timing` |
| every level and the flat run at 0 ps or more under the coupling model, every scene | worst setup / hold: lane +50.1 / +6.8 ps, dispatch +35.2 / +5.6 ps, top +32.1 / +7.9 ps, flat +27.2 / +5.6 ps | `make coupling-check` |
| no clock, reset, PLL or handshake net that neighbours throw | none at any level; no other thrown net either | `make coupling-check` |
| forwarded clocks within 62 ps of their stream registers | north 38.9 ps, south 23.6 ps at SS (est.) | `make flat-timing` |
| scan shift at 100 MHz, 16 chains | all 16 chains shift on the final netlists; core clock runs after test mode | `make scan-shift` |
| sustained workload, 1.5 updates a cycle with MERGE_WIDTH 1 | 1.585 | sign-off goal, bench `+test=workload` |
| pivot fetch, first entry within 9 cycles, any lane to any bank | 8 cycles | sign-off goal, bench `+test=fetch_latency` |
| the carried a(i,j) forwarded to every holder | every case of the lane testbench passes at both merge widths, and each of the seven forwards, removed, fails its cases | `make lane-bench lane-bench-forwards` |
| static IR drop 0.5% in a partition | lane 0.25%, dispatch 0.33% | sign-off, each partition |
| static IR drop 1.5% at the top, PLL rail too | VDD 0.60%, VSS 0.67%, PLL pair 0.86% (est.) | sign-off, top |
| clock pin slew 60 ps at TT | lane 31.0 ps, dispatch 34.0 ps, top 32.5 ps (est.) | sign-off, each level |
| DRC and LVS | clean at every level | sign-off, each level |
| bench, coverage 90%, mutants 85% of 30 and 70% of 20 in control logic | pass; mutants caught 28, 28 and 27 of 30 and 19, 18 and 18 of 20 (lane, dispatch, top) | sign-off, each level |
| SLVT at most 25% of cells per level | lane 7.0%, dispatch 4.6%, top 9.3% | `make design-figures` |
| 22 SRAMs | 22 | `make design-figures` |
| plain channels at most 12 um | 10.8 um | `make design-figures` |
| 52% starting utilization | 51.5% dispatch and 51.9% lane at the floorplan; at first placement lane 54.7% and dispatch 54.5%, within 52% within 3 points (the design figures and the floorplan check agree) | `make design-figures`, `make check-floorplan` |
| die area of the RTL-freeze ceilings (um2) | lane 14,153.6 (17,640), dispatch 8,599.6 (8,650), top 86,368.0 (102,020) | sign-off goals |
| about 4:1, held to 3.8:1 to 4.2:1 | 573.264 x 150.66 um, 3.805:1 | `make design-figures` |
| no metal over the PLL, no top-level signal wire in its halo but its own | none | `make design-figures` |
| lane at most 24,000 cells placed (the aim) | 25,382 (18,277 synthesized): missed by 1,382, the cost of closing under the coupling model | `make cell-counts` |
| block cells placed, about 114,000 first planned | 152,624 (lane 25,382 each, dispatch 22,183, top 28,913); the planned size is corrected to it | `make cell-counts`, `make design-figures` |
| a ring request pending at a core reset of any width is answered, with status 2 unless it was carried out before the reset | every read answered at 153 short `rst_n` pulses, with status 0 only up to the fourth ring edge after `rst_n`; every access answered at 729 short losses of lock, none carried out after the loss | bench `+test=reset_all`, `make ring-cut-bench` |
| DROPPED counts every beat from a core reset's first edge to `tlast`, and none after `rst_n` | the beats taken at the first edge and in the cycle before it are counted; 0 after `rst_n` pulses of 0.5 to 14 ns that cut a beat | bench `+test=reset_core`, `+test=reset_all` |
| the core reset is `rst_n` while `scan_mode` is 1 | proved on the top's final netlist at its seven loads; the copy with `scan_mode` tied to 0 fails as it must | `make check-core-reset` |
| hand-off SDC files that stand alone | every port slack of the written files equals the committed constraints' within 0.1 ps at every level and mode (2,690, 3,798 and 1,332 ports); the numeric copy fails as it must | `make handoff-sdc` |

## Closed and open

- Closed: every level passes sign-off at the release bars, and every own
  check passes (flat timing in the functional, shift and capture modes at SS
  and FF, the coupling check at every level and flat with no thrown net of
  any class, scan shift through all 16 chains, the four-state reset
  simulation, the ring bench of short losses of lock, the lane testbench and
  its forwards check, the proof of the
  core reset in the test modes, the design figures with the aspect ratio and
  the PLL halo, the floorplan check of every level, the bump feed points,
  the hand-off SDC files and the views of the hand-off set).
  `signoff/pending` is empty.
- Release 1.4 mends the register ring's hang after a short core reset and
  DROPPED's loss of the beats at a core reset's first edge (below). Its
  interim runs J3 and J4 failed sign-off's crossings check on a synthesis
  form of the reset synchronizer's scan bypass and on two entries, and gate
  simulation on one bench criterion; each was mended before the release run
  (`runs/release_1_4.rst`).
- Over its aim: the lane places 25,382 cells against 24,000, and the block
  152,624 against release 1.2's 140,000. The specification's planned size is
  corrected to this (its section Planned size). Most of the cost is the
  top's noise cures on the nets over the partitions, then hold buffers under
  the model, and about 1,355 hold buffers for the ring registers' extra hold
  margin (run K11 against K5, the run record Release 1.3).
- Coupling: the coupling check reads the layout tool's model, not a sign-off
  with coupling. The tool's guide puts the model within about 1% of the
  period on plain logic and 3% on multipliers, which the repairs' 12.5 ps
  and 37.5 ps margins cover. The flat run reads one parasitics file a level,
  so coupling between a partition's wires and the top's wires over it is not
  seen. The chip's crosstalk analysis must judge the hand-off layouts (the
  integration notes, Known limits).
- Weaknesses: the flat run under the model holds FF hold by 5.6 ps inside
  dispatch's reciprocal, and dispatch's stream inputs still repair hold
  against inputs 30 ps before their budget, because in release 1.3 the
  views' cause of the difference on those inputs against flat timing was not
  found; release 1.3's flat run under the model read 16.9 ps more library
  hold at a ring register than the top's own session did, which a 20 ps hold
  margin on the ring covers without a found cause; the survivors of the
  mutant draws rest on reading (`runs/survivors.rst`); a loss of lock shorter
  than about nine reference cycles is simulated only in the ring bench,
  whose core clock keeps running through it, since the PLL model drops lock
  only after a PLL write; the hold on the dropped flag covers a skew of
  `rst_n` between dispatch and the core registers that RTL simulation
  doesn't have, so the bench can't show it, and it was seen to matter only
  in a scratch copy with dispatch's reset delayed by two flip-flops; the
  top-level testbench's failure report calls `$error`, which stops a run at
  its first failure, so a failing run shows only its first miss; ASAP7 has one set of extraction rules, so the SPEF
  files of the three corners are one extraction; the flat timing's worst
  paths in shift and capture are the same checks, since the flip-flops' scan
  pins are timed whatever `scan_en` holds; the aspect ratio is 3.805:1,
  0.005 above the floor of its band; the lane testbench's owner model serves
  fetches in order from one queue, and some forwards are caught by few of
  its variants; the top's count moved with small changes to its inputs in
  release 1.2 (runs L19 to L23), which was not measured again with the cures
  on; the bump positions are a model (the integration notes, section
  Supplies), which the chip's bumps must match or the drop analysis must be
  run again; dispatch's first placement is 0.5 points inside its band, so a
  change that adds placement repairs there can fail the floorplan check
  again.

## Release 1.4

Release 1.4 mends two faults of release 1.3 and keeps its layout methods.

- The register ring hung after a core reset shorter than about two ring
  cycles, because the core registers forgot a pending request that the ring,
  which never saw the reset, kept waiting on. A request that a reset of the
  receiving side cuts is now acknowledged as aborted and answered with status
  2. The ring catches every core reset, however short, at the reset inputs of
  two flip-flops, and after a core reset the core registers take a request
  only once the ring has seen that reset end, so that a request pending at
  the reset is never carried out after it. The PLL register's crossing had
  one hang of the same kind, which the aborted acknowledge also answers.
- DROPPED missed the beat taken at a core reset's first edge and, during a
  drop, the beat taken in the cycle before it. Dispatch's input status pulses
  now have no reset, and the beat at the first edge is counted one cycle
  later. The core registers hold their dropped flag in reset two core cycles
  longer than the rest, so that such a beat at the first edge of a short
  `rst_n`, which reaches dispatch up to two cycles late, is not counted after
  `rst_n` has cleared DROPPED.

The top-level testbench sweeps short `rst_n` pulses across pending reads,
pins CONTROL resets to a beat at their first edge, and checks DROPPED after
short `rst_n` pulses, all inside the existing twelve runs. `make
ring-cut-bench` sweeps short losses of lock in a bench of the ring and its
neighbours. The documents gained the rules and corrections that the design
already kept (interface, specification and integration notes). Dispatch and
the top were laid out again; the lane's inputs did not change, and its
sign-off figures equal release 1.3's. The
top's setup slack fell from +135.1 to +46.2 ps, on its feed-through from the
`m_axis_tready` pin to dispatch's, with its new layout. The run record
Release 1.4 gives the causes, the runs that failed and the tests' bad inputs.

Release 1.4 is commit bf4051e, signed off in its release run W46 to W48.
Release 1.3 (commit 2f9d2f3, W43 to W45) still builds from its commit. The
ring bench ran under Verilator in W46 to W48, and runs under the simulator
since commit 11da959, where it passes as well.

| figure | release 1.3 (W43 to W45, 2f9d2f3) | release 1.4 (W46 to W48, bf4051e) |
|---|---|---|
| placed cells, lane / dispatch / top | 25,382 / 22,267 / 28,186 | 25,382 / 22,183 / 28,913 |
| placed cells, block | 151,981 | 152,624 |
| synthesized cells, lane / dispatch / top | 18,277 / 17,678 / 9,134 | 18,277 / 17,732 / 9,032 |
| hold buffers, lane / dispatch / top | 3,583 / 1,922 / 4,887 | 3,583 / 1,877 / 5,628 |
| setup slack at SS, lane / dispatch / top (ps) | +74.4 / +79.1 / +135.1 | +74.4 / +67.7 / +46.2 |
| hold slack, lane / dispatch / top (ps) | +11.3 / +13.5 / +14.6 | +11.3 / +11.1 / +13.9 |
| under the coupling model, setup / hold, dispatch (ps) | +35.7 / +6.7 | +35.2 / +5.6 |
| under the coupling model, setup / hold, top (ps) | +53.1 / +8.6 | +32.1 / +7.9 |
| flat timing, func setup at SS / hold at FF (ps) | +162.4 / +11.4 | +83.0 / +11.1 |
| flat timing under the model, func setup at SS / hold at FF (ps) | +31.7 / +2.4 | +27.2 / +5.6 |
| forwarded clocks' skew at SS, north / south (ps) | 24.3 / 22.7 | 38.9 / 23.6 |
| IR drop, dispatch / top VDD / VSS / PLL pair | 0.37% / 0.64% / 0.67% / 0.86% | 0.33% / 0.60% / 0.67% / 0.86% |
| dispatch's first placement (floorplan check) | 54.6% | 54.5% |
| scan chains 12, 13, 14 and 15 (flops, output) | 2,075 inverted, 2,076, 1,083 and 1,083 inverted | 2,076, 2,076, 1,086 and 1,086, none inverted |
| a ring read pending at a short `rst_n` pulse (153 points) | 15 hangs, 12 carried out after the pulse | every one answered |
| short losses of lock in the ring bench (729 cases) | 150 fail, 55 with no response | every one passes |

Release 1.3's figures for the tests are from running the new tests on
b31bf0c's RTL (the run record Release 1.4, Tests).

## Release 1.3

Release 1.3 closes every level under the layout tool's model of a sign-off
with coupling between neighbouring wires, with its noise cures on, and
changes neither the RTL nor the bench. Every stage of every level sets the
model after its constraints, so that placement, the clock tree, the repairs
and routing see coupling; the repairs aim at 12.5 ps of setup under it and
37.5 ps on the arithmetic, and at 5 ps of hold. At the top, ten clock
buffers ahead of the ring's and the reference domain's test-mode clock
muxes bring those registers nearer the core's in shift and capture, and the
ring's registers repair hold with 20 ps more margin. The shift and capture
false path from the ring's core-reset control register went, because the
top's netlist no longer has that arc. `make coupling-check` judges every
level and the flat run under the model, and is part of `make signoff`; on
release 1.2's layouts it fails at every level. Dispatch's core is 0.432 um
wider on each side than the lane's margins give, to keep its first placement
within the starting utilization's band, and its stream inputs repair hold
against inputs 30 ps early, for the flat run under the model. The run record Release 1.3
gives the reading by class that chose these fixes, the runs that failed, and
the cells by cause; the design review adds the cases R22 to R26.

Release 1.3 is commit 2f9d2f3, signed off in its release run W43 to W45; its first release run W40 to W42 (commit 79d3250) failed dispatch's floorplan check. Release 1.2 (commit 208dc23, timed
without coupling, its top's noise cures off) still builds from its commit,
as do release 1.1 (commit b1f219b, 638.928 x 159.30 um) and release 1.0
(commit dda3341, 800.496 x 127.44 um), for a chip that holds their outlines
or their timing. Release 1.2 was signed off in its run W37 to W39, release
1.1 in W25 to W27 and release 1.0 in W17 to W19 (`runs/release_1_2.rst`,
`runs/release_1_1.rst`, `runs/release.rst`).

| figure | release 1.2 (W37 to W39, 208dc23) | release 1.3 (W43 to W45, 2f9d2f3) |
|---|---|---|
| placed cells, lane / dispatch / top | 22,788 / 21,183 / 18,235 | 25,382 / 22,267 / 28,186 |
| placed cells, block | 130,570 | 151,981 |
| hold buffers, lane / dispatch / top | 1,951 / 1,052 / 2,794 | 3,583 / 1,922 / 4,887 |
| limit repeaters, lane / dispatch / top | 278 / 195 / 844 | 839 / 553 / 8,596 |
| timing repeaters, lane / dispatch / top | 1,045 / 800 / 4,741 | 1,417 / 776 / 4,550 |
| synthesized cells, lane / dispatch / top | 18,277 / 17,678 / 9,102 | 18,277 / 17,678 / 9,134 |
| setup slack at SS, lane / dispatch / top (ps) | +60.0 / +53.2 / +124.5 | +74.4 / +79.1 / +135.1 |
| hold slack, lane / dispatch / top (ps) | +18.1 / +10.7 / +19.6 | +11.3 / +13.5 / +14.6 |
| under the coupling model, setup / hold, lane (ps) | -196.4 / -44.5 | +50.1 / +6.8 |
| under the coupling model, setup / hold, dispatch (ps) | -148.7 / -2.0 | +35.7 / +6.7 |
| under the coupling model, setup / hold, top (ps) | -487.2 / -146.6 | +53.1 / +8.6 |
| flat timing, func setup at SS / hold at FF (ps) | +49.6 / +10.7 | +162.4 / +11.4 |
| flat timing under the model, func setup at SS / hold at FF (ps) | -470.0 / -66.0 (read with release 1.3's check on W37 to W39's files) | +31.7 / +2.4 |
| flat timing, capture setup / hold (ps) | +4,842.5 / +10.7 | +4,860.5 / +11.4 |
| thrown nets by class, top: clock / reset / PLL / handshake / partition inputs / other | 0 / 0 (and one reset net that neighbours could flip) / 0 / 1 / 35 / 2,492 | 0 / 0 / 0 / 0 / 0 / 0 |
| thrown nets, lane and dispatch | none | none |
| die area, lane / dispatch / top (um2) | 14,153.6 / 8,599.6 / 86,368.0 | the same |
| outline (um) and ratio | 573.264 x 150.66, 3.81:1 | the same |
| dispatch core (um), utilization at first placement (floorplan check) | 61.128 x 137.16, 54.9% | 61.992 x 137.16, 54.6% |
| workload (updates a cycle) | 1.585 | 1.585 |
| pivot fetch latency (cycles) | 8 | 8 |
| forwarded clocks' skew at SS, north / south (ps) | 22.1 / 3.7 | 24.3 / 22.7 |
| IR drop, lane / dispatch / top VDD / VSS / PLL pair | 0.25% / 0.41% / 0.65% / 0.69% / 0.86% | 0.25% / 0.37% / 0.64% / 0.67% / 0.86% |
| power at TT on the workload, lane / dispatch / top (mW) | 32.3 / 13.7 / 149.7 | 32.5 / 13.8 / 151.0 |
| wire length, lane / dispatch / top (um) | 187,300 / 126,000 / 495,930 | 192,380 / 131,800 / 522,750 |

Release 1.2's figures under the model are run K2 of the run record Release
1.3 (the levels) and a run of `make flat-timing-model` on W37 to W39's
sign-off files (the flat run; its shift and capture modes are not comparable,
since release 1.3's constraints no longer cut the core-reset paths that
release 1.2's netlist has). Release 1.3's come from the release run.

## Building and testing

The project needs the machine's synthesis, layout, simulation and equivalence
tools (listed with the commands each step uses in `tools/README.rst`),
Verilator, OpenROAD, KLayout and Yosys, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage at every level, the four-state reset simulation, the ring bench, the lane testbench with its forwards check, the lane through global placement with its stage, floorplan and equivalence checks, and the early sign-off of every level |
| `make synth`, `make place`, `make route` | synthesis, placement, or layout to GDS of every level |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at each level and the own checks, the coupling check among them |
| `make handoff` | `make signoff`, then the hand-off SDC files (`make handoff-sdc`) and the hand-off set in `build/handoff/` |
| `make ring-cut-bench` | the register ring, the core and PLL registers and their reset synchronizers across 729 short losses of lock |
| `make lane-bench`, `make lane-bench-forwards` | the lane testbench at both merge widths, and each tagged forward removed in turn |
| `make port-figures` | the workload with the lane's read-port probe, summed by row class |
| `make cell-counts` | cells per level, unit and layout-added kind |
| `make check-core-reset` | the proof that the core reset is `rst_n` while `scan_mode` is 1, on the top's final netlist, and its bad input |
| `make coupling-check` | every level and the flat run under the layout tool's coupling model, and the nets that neighbours throw, with a bar of 0 (`tools/README.rst`) |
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
