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

**Status: not signed off.** The open items and their figures are in
`signoff/pending`; the table below gives each target against its measured
figure and the run that made it.

Targets against measured results. "Lane" and "dispatch" figures come from
their whole sign-off runs on the RTL of commit ec2cc81 (reports in
`runs/signoff_ilu_lane.txt` and `runs/signoff_ilu_dispatch.txt`); bench
figures from the workload and fetch-latency runs of the same commit; block
figures from `make design-figures` on the final layouts of that commit.

| target (requirements) | measured | run |
|---|---|---|
| 800 MHz at SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | lane +79 ps, dispatch +46 ps setup slack | whole sign-off, each partition |
| hold with 8 ps uncertainty, also at FF | lane +5.6 ps, dispatch +12.1 ps | whole sign-off, each partition |
| scan shift 100 MHz, 16 chains | 16 chains shift at 10 ns; lane +409 ps, dispatch +547 ps setup in shift | `make scan-shift`; whole sign-off |
| sustained workload, 1.5 updates a cycle with MERGE_WIDTH 1 (2.0 with 2) | 1.62 with MERGE_WIDTH 1 (1.63 with 2) | bench `+test=workload` |
| pivot fetch, first entry within 9 cycles, any lane to any bank | 8 cycles on all 16 pairs | bench `+test=fetch_latency` |
| static IR drop 0.5% in a partition (2% shared with the top's 1.5%) | lane 0.36%, dispatch 0.32% | whole sign-off, each partition |
| SLVT at most 25% of cells per level | lane 5.0%, dispatch 1.2%, top 6.2% | design figures |
| 22 SRAMs | 22 | design figures |
| plain channels at most 12 um | 10.8 um | design figures |
| 52% starting utilization | lane 53.4%, dispatch 54.0% at first placement | design figures |
| about 114,000 cells as placed | 197,963 standard cells over the block (lane 36,760 each, dispatch 21,480, top 29,443) | design figures |
| DRC and LVS | lane and dispatch pass | whole sign-off, each partition |
| static IR drop 1.5% at the top | 2.84% VDD, 3.25% VSS | whole sign-off, top (`runs/signoff_ilu_top.txt`) |
| flat timing across the levels, both modes, SS and FF | setup +68.3 ps, hold +9.0 ps; south forwarded clock 69.8 ps against 62 | `make flat-timing` (`runs/flat_timing.txt`) |
| every level passes sign-off | dispatch SIGNOFF PASS; lane open (slew, clock slew); top open (IR drop, M6 width in the grid, levels) | `signoff/pending` |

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
| `make synth` | synthesis of every level |
| `make place`, `make route` | layout of every level through placement, or to GDS |
| `make views` | the hand-off views of every level (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, then the `signoff` command at each level and the project's own checks |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every generated file and is never committed.
