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

**Status: the lane and dispatch are signed off (SIGNOFF PASS); the top
passes every check but one goal that the pending list holds as misstated.**
In the whole runs W8 to W10 of `make signoff` at commit a4fa0e2, started
from an empty build folder, `ilu_lane` and `ilu_dispatch` passed all 28
checks each and `ilu_top` passed 29, levels and record included. Its goal
of 2.0 updates a cycle stays open in `signoff/pending`, since the
requirements ask 1.5 with MERGE_WIDTH 1, which this design uses; the top's
verdict is therefore OPEN, not PASS. About 114,000 planned cells against
192,560 placed is also listed there.

Targets against measured results. "Lane", "dispatch" and "top" figures come
from the whole sign-off runs W8 to W10 of `make signoff` at commit a4fa0e2
(excerpts in `runs/signoff_<level>.txt`; the earlier runs W5 to W7 at commit
9158a83 gave the same figures); flat timing, scan shift and design figures
from the same `make signoff` (`runs/flat_timing.txt`, `runs/scan_shift.txt`);
bench figures from the workload and fetch-latency runs of the RTL of commit
ec2cc81.

| target (requirements) | measured | run |
|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | lane +61 ps, dispatch +45 ps, top +44 ps setup slack | whole sign-off, each level |
| hold with 8 ps uncertainty, also at FF | lane +12.5 ps, dispatch +8.5 ps, top +13.9 ps | whole sign-off, each level |
| flat timing across the levels, both modes, SS and FF | setup +44.0 ps, hold +11.9 ps (FF); shift clean | `make flat-timing` in `make signoff` |
| forwarded clocks within 62 ps of their stream registers | north 47.3 ps, south 29.9 ps at SS | `make flat-timing` in `make signoff` |
| scan shift 100 MHz, 16 chains | 16 chains shift at 10 ns on the final netlists | `make scan-shift` in `make signoff` |
| sustained workload, 1.5 updates a cycle with MERGE_WIDTH 1 (2.0 with 2) | 1.62 with MERGE_WIDTH 1 (1.63 with 2) | bench `+test=workload` |
| pivot fetch, first entry within 9 cycles, any lane to any bank | 8 cycles on all 16 pairs | bench `+test=fetch_latency` |
| static IR drop 0.5% in a partition (2% shared with the top's 1.5%) | lane 0.31%, dispatch 0.42% | whole sign-off, each partition |
| static IR drop 1.5% at the top, PLL rail too | VDD 0.65%, VSS 0.64%, VDD_PLL and VSS_PLL 0.86%, fed at the bumps' points | whole sign-off, top |
| clock pin slew 60 ps at TT | lane 39.1 ps, dispatch 33.6 ps, top 31.7 ps | whole sign-off, each level |
| DRC and LVS | every level passes | whole sign-off, each level |
| bench, coverage (90% of lines and branches), mutants (85% of 30 over all modules, 70% of 20 in control logic) | pass at every level; mutants caught 29, 28 and 26 of 30 and 18, 18 and 17 of 20 (lane, dispatch, top) | partial runs M5 to M7 of the bench of commit 6f87a93 (`runs/survivors.rst`) |
| SLVT at most 25% of cells per level | lane 4.7%, dispatch 1.7%, top 6.1% | design figures |
| 22 SRAMs | 22 | design figures |
| plain channels at most 12 um | 10.8 um | design figures |
| 52% starting utilization | lane 53.4%, dispatch 53.9% at first placement | design figures |
| about 114,000 cells as placed | 192,560 standard cells over the block (lane 36,560 each, dispatch 21,129, top 25,191) | design figures |
| every level passes sign-off | lane and dispatch SIGNOFF PASS; top OPEN on the misstated throughput goal | `signoff/pending` |

A clean checkout of commit 9158a83 rebuilt every level with `make gds views`
in 31 minutes on this machine, to the same DEF, netlists, LEF and Liberty
views, byte for byte, and to GDS whose layout KLayout's LayoutDiff found
identical (the files differ in their time stamps). The `make -j2 signoff`
of W8 to W10 started from an empty build folder; its first attempt, at
commit fffcc56, synthesized the top before the partitions' views existed and
was stopped, and commit a4fa0e2 makes the top's synthesis wait for them.
The restarted run kept the partitions' layouts of the first attempt, made
from the same files, and took about 70 minutes after the layouts. A
`make signoff` in a fresh clone of commit 7d504c9 then ran in 96 minutes from
the first synthesis to the last check (runs W11 to W13), with the same
verdicts, and wrote the same DEF, netlists and views, byte for byte, and the
same flat timing and design figures. Its lock check was not applicable there,
because a clone outside the project's folder has no locked copy to compare
with; W8 to W10 ran it and passed.

## RTL freeze and outline

The RTL is frozen at commit ec2cc81. The outlines below come from the measured
cell and SRAM areas at 52% starting utilization, with the partition height
set by the top's 125 um core less its two port-buffer strips.

| level | die (um) | core (um) | die area (um2) |
|---|---|---|---|
| `ilu_lane` | 153.36 x 115.02 | 152.28 x 113.94 | 17,639 |
| `ilu_dispatch` | 75.168 x 115.02 | 74.088 x 113.94 | 8,646 |
| `ilu_top` | 800.496 x 127.44 | 798.336 x 125.28 | 102,015 |

The block is about 6.3:1 rather than the plan's 4:1, because each lane needs
153 um at 52%; the long edges still face the matrix loader and the
triangular-solve engine.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the engine's design: levels, partition protocols, lane and dispatch, clocks and modes |
| `doc/interface.rst` | ports, formats, registers, errors and resets, for verification |
| `doc/floorplan.rst` | floorplan, power grid, scan chains, clock tree, routing and views |
| `doc/constraints.rst` | timing budgets of every level and mode |
| `doc/design_review.rst` | the review table: failing cases, fixes and what covers them |
| `doc/protocol_model.rst` | the Murphi models of the pivot-ready protocol and the crossbar |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `runs/README.rst` | the table of runs and the records of those that decided something |

## Building and testing

The tools and the commands that each step uses are listed in `tools/README.rst`.
The project needs the machine's synthesis, layout, simulation and equivalence
tools, Verilator, OpenROAD and KLayout, Python 3 with NumPy, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage at every level, the four-state reset simulation, the lane through global placement with its stage, floorplan and equivalence checks, and the early sign-off of every level |
| `make synth` | synthesis of every level (the top after the partitions' views, which it reads) |
| `make place`, `make route` | layout of every level through placement, or to GDS |
| `make views` | the partitions' LEF abstracts and Liberty views at each corner |
| `make signoff` | every level from a clean checkout to GDS, then the `signoff` command at each level and the project's own checks |
| `make handoff` | after `make signoff`, the hand-off set of every level in `build/handoff` (GDS, netlist, DEF, SPEF from sign-off's extraction, SDC by mode, the partitions' LEF and Liberty, the PLL's views) |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every generated file and is never committed.
