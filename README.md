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

The picture is the top's final layout of release 1.5, written by `make
picture-final-ilu_top` on run D3's layout (commit b97d1ef), whose final DEF
the release run W52 to W54 rebuilt byte for byte.

## Targets and results

Every figure below comes from the release run W52 to W54 of release 1.5:
`make -j2 handoff SIGNOFF_FLAGS=--release` in a clean clone of commit
5ffd20a in the project's folder, from an empty build folder, which runs
`make signoff` (the `signoff` command at every level, then the own checks,
the coupling check among them) and then builds the hand-off set with its
SDC files. It exited 0 after 54 minutes. Its excerpts are in
`runs/signoff_<level>.txt`, `runs/flat_timing.txt`,
`runs/coupling_check.txt`, `runs/scan_shift.txt`, `runs/floorplan_check.txt`,
`runs/metal_rules.txt` and `runs/handoff.txt`, and its account in the run
record Release 1.5, except where a row names another run. `runs/drc_top_seed11.txt`
holds run D3's draw of the top's windows with `--seed 11`. Figures marked (est.) are estimates: the SRAMs have
typical views only, derated 10% each way for SS and FF, which every timing
figure that touches an SRAM rests on, and the top's own timing, drop and
power figures rest on the partitions' abstracts and Liberty views. "Under
the model" is the layout tool's model of a sign-off with coupling between
neighbouring wires (the checks notes, Coupling check).

| target (requirements and plan) | measured in run W52 to W54 | check |
|---|---|---|
| every level and the flat run pass sign-off | `ilu_lane`, `ilu_dispatch` and `ilu_top` SIGNOFF PASS with `--release` | `signoff run`, each level |
| every own check passes | every one | `make signoff`, `make handoff` |
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | setup slack lane +88.5 ps, dispatch +63.0 ps, top +149.3 ps (est.) | sign-off, each level |
| hold with 8 ps uncertainty, also at FF, in every mode | lane +4.0 ps, dispatch +10.4 ps, top +13.6 ps at FF (est.), the same in capture | sign-off, each level |
| flat timing across the levels, func, shift and capture, SS and FF | func setup +140.5 ps at SS, hold +10.4 ps at FF; shift and capture setup +4,808.0 ps at SS, hold +10.4 ps (est.) | `make flat-timing` |
| every level and the flat run at 0 ps or more under the coupling model, every scene | worst setup / hold: lane +24.7 / +7.2 ps, dispatch +34.7 / +4.8 ps, top +62.5 / +6.3 ps, flat +26.3 / +4.7 ps | `make coupling-check` |
| no clock, reset, PLL or handshake net that neighbours throw | none at any level; no other thrown net either | `make coupling-check` |
| forwarded clocks within 62 ps of their stream registers | north 11.6 ps, south 16.9 ps at SS (est.) | `make flat-timing` |
| scan shift at 100 MHz, 16 chains | all 16 chains shift on the final netlists; core clock runs after test mode | `make scan-shift` |
| sustained workload, 1.5 updates a cycle with MERGE_WIDTH 1 | 1.585 | sign-off goal, bench `+test=workload` |
| pivot fetch, first entry within 9 cycles, any lane to any bank | 8 cycles | sign-off goal, bench `+test=fetch_latency` |
| the carried a(i,j) forwarded to every holder | every case of the lane testbench passes at both merge widths, and each of the seven forwards, removed, fails its cases | `make lane-bench lane-bench-forwards` |
| static IR drop 0.5% in a partition | lane 0.25%, dispatch 0.35% | sign-off, each partition |
| static IR drop 1.5% at the top, PLL rail too | VDD 0.65%, VSS 0.66%, PLL pair 0.88% (est.) | sign-off, top |
| clock pin slew 60 ps at TT | lane 30.9 ps, dispatch 34.4 ps, top 32.5 ps (est.) | sign-off, each level |
| DRC and LVS | clean at every level: the kit's deck on sign-off's draw of windows (lane 36 of 154, dispatch 36 of 98, top 186 of 928; at the top the draw of `--seed 11` too, run D3), and LVS | sign-off, each level |
| the design rule manual's width rule W.3 on M4 to M7, and its spacing at short edges on M1 to M3 (S.1 to S.6), over the whole die | no marker at any level; smallest gaps M3.S.2 29.0 nm (25), M3.S.6 22.5 nm (20), M2.S.4 31.0 nm (31) at every level (dispatch M3.S.6 23.8 nm) | `make check-metal-rules` |
| bench, coverage 90%, mutants 85% of 30 and 70% of 20 in control logic | pass; mutants caught 28, 28 and 27 of 30 and 19, 18 and 18 of 20 (lane, dispatch, top) | sign-off, each level |
| SLVT at most 25% of cells per level | lane 6.9%, dispatch 5.6%, top 11.1% | `make design-figures` |
| 22 SRAMs | 22 | `make design-figures` |
| plain channels at most 12 um | 10.8 um | `make design-figures` |
| 52% starting utilization | 51.5% dispatch and 51.9% lane at the floorplan; at first placement lane 54.1% and dispatch 54.3%, within 52% within 3 points (the design figures and the floorplan check agree) | `make design-figures`, `make check-floorplan` |
| die area of the RTL-freeze ceilings (um2) | lane 14,153.6 (17,640), dispatch 8,599.6 (8,650), top 86,368.0 (102,020) | sign-off goals |
| about 4:1, held to 3.8:1 to 4.2:1 | 573.264 x 150.66 um, 3.805:1 | `make design-figures` |
| no metal over the PLL, no top-level signal wire in its halo but its own | none | `make design-figures` |
| lane at most 24,000 cells placed (the aim) | 25,386 (18,277 synthesized): missed by 1,386, the cost of closing under the coupling model | `make cell-counts` |
| block cells placed, about 114,000 first planned | 152,216 (lane 25,386 each, dispatch 22,226, top 28,446), within the planned size, corrected to release 1.4's 152,624 | `make cell-counts`, `make design-figures` |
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
  the metal rules over every level's whole die, the hand-off SDC files and
  the views of the hand-off set).
  `signoff/pending` is empty. Release 1.4's width faults at the PLL's
  supply wiring and its 21 nm gaps at the rail stacks' M3 pads are mended,
  and the metal rules check finds no marker over any level's whole die (the
  run record Release 1.5).
- Over its aim: the lane places 25,386 cells against 24,000, and the block
  152,216 against release 1.2's 140,000. The specification's planned size is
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
- Weaknesses:
  - The flat run under the model holds FF hold by 4.7 ps inside dispatch's
    reciprocal, and dispatch alone by 4.8 ps.
  - The lane holds FF hold by 4.0 ps at sign-off, on the broadcast input
    `bcast_data[90]` against its budget, under the layout's repair margin
    of 5 ps.
  - Sign-off's DRC reads a draw of windows of each die. Over the whole die
    only the width rule W.3 on M4 to M7 and the spacing at short edges on M1
    to M3 are checked (`make check-metal-rules`); every other rule of the
    kit's deck is judged in the drawn windows alone, and the tip-to-tip rules
    on M4 to M7 (S.3 to S.5), which the router's technology file does not
    hold, nowhere.
  - Dispatch's stream inputs repair hold against inputs 30 ps before their
    budget, because the views' cause of the difference on those inputs
    against flat timing is not found.
  - Release 1.3's flat run under the model read 16.9 ps more library hold at
    a ring register than the top's own session did; a 20 ps hold margin on
    the ring covers it, with no cause found.
  - The survivors of the mutant draws rest on reading (the run record Survivors
    of the whole runs).
  - A loss of lock shorter than about nine reference cycles is simulated
    only in the ring bench, whose core clock keeps running through it, since
    the PLL model drops lock only after a PLL write.
  - The hold on the dropped flag covers a skew of `rst_n` between dispatch
    and the core registers that RTL simulation doesn't have, so the bench
    can't show it; it was seen to matter only in a scratch copy with
    dispatch's reset delayed by two flip-flops.
  - The top-level testbench's failure report calls `$error`, which stops a
    run at its first failure, so a failing run shows only its first miss.
  - ASAP7 has one set of extraction rules, so the SPEF files of the three
    corners are one extraction.
  - The flat timing's worst paths in shift and capture are the same checks,
    since the flip-flops' scan pins are timed whatever `scan_en` holds.
  - The aspect ratio is 3.805:1, 0.005 above the floor of its band.
  - The lane testbench's owner model serves fetches in order from one queue,
    and some forwards are caught by few of its variants.
  - The top's cell count moved with small changes to its inputs in release
    1.2 (runs L19 to L23), which was not measured again with the cures on.
  - The bump positions are a model (the integration notes, section
    Supplies), which the chip's bumps must match or the drop analysis must
    be run again.
  - Dispatch's first placement is 0.7 points inside its band, so a change
    that adds placement repairs there can fail the floorplan check again.

## Releases

| release | commit | release run | run record | what sets it apart |
|---|---|---|---|---|
| 1.5 | 5ffd20a | W52 to W54 | Release 1.5 | the current design; every figure above |
| 1.4 | bf4051e | W46 to W48 | Release 1.4 | M4.W.3 and M5.W.3 at the PLL's supply wiring, outside sign-off's drawn windows, and signal wires 21 nm from the rail stacks' M3 pads (M3.S.2), which the kit's deck does not mark; both mended in 1.5 |
| 1.3 | 2f9d2f3 | W43 to W45 | Release 1.3 | the ring's hang after a short core reset and DROPPED's loss of a beat at a core reset's first edge, both mended in 1.4 |
| 1.2 | 208dc23 | W37 to W39 | Release 1.2 | timed without coupling, the top's noise cures off |
| 1.1 | b1f219b | W25 to W27 | Release 1.1 | outline 638.928 x 159.30 um |
| 1.0 | dda3341 | W17 to W19 | Release run W17 to W19 | outline 800.496 x 127.44 um |

Each release builds from its commit. Each run record gives the release's
changes, its runs (failed ones included) and its figures against the
release before.

## Building and testing

The project needs the machine's synthesis, layout, simulation and equivalence
tools (listed with the commands each step uses in `tools/README.rst`),
Verilator, OpenROAD, KLayout and Yosys, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage at every level, the four-state reset simulation, the ring bench, the lane testbench with its forwards check, the metal rules check on its cases, the lane through global placement with its stage, floorplan and equivalence checks, and the early sign-off of every level |
| `make synth`, `make place`, `make route` | synthesis, placement, or layout to GDS of every level |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command at each level and the own checks, the coupling check among them |
| `make handoff` | `make signoff`, then the hand-off SDC files (`make handoff-sdc`) and the hand-off set in `build/handoff/` |
| `make ring-cut-bench` | the register ring, the core and PLL registers and their reset synchronizers across 729 short losses of lock |
| `make lane-bench`, `make lane-bench-forwards` | the lane testbench at both merge widths, and each tagged forward removed in turn |
| `make port-figures` | the workload with the lane's read-port probe, summed by row class |
| `make cell-counts` | cells per level, unit and layout-added kind |
| `make check-metal-rules` | the design rule manual's W.3 on M4 to M7 and its spacing at short edges on M1 to M3 over every level's whole die; `make check-metal-rules-cases` shows it failing on a layout that breaks each rule |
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
