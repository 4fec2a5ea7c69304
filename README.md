# Kokum-CP

Kokum-CP is the coincidence processor of a whole-body PET scanner, built in IHP SG13G2. Two
half-ring concentrators send it singles on two 16-bit ports at 50 MHz. The chip corrects each
single with a per-half-module calibration, merges the two streams in time order, gathers
coincidence windows, scores every candidate pair on three lanes against a module-pair map,
resolves multiple coincidences by a programmed policy and sends 48-bit pair records on a third
16-bit port. The core runs at 140 MHz. The chip has 73 pads, eight SRAM macros, MBIST and full
scan, and is implemented flat as the level `kokum_cp`.

![placed design, run r005](runs/placement_r005.png)

The design is **not signed off**. The figures below come from the runs named in the last
column; the run records are in `runs/`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, both ports at line rate (virus load) | at least 33.0 singles/us | 33.33 | bench `workload`, commit 15a4c5b |
| singles lost under the virus load | 0 | 0 | bench `workload`, commit 15a4c5b |
| two-single window, close to pair FIFO | at most 12 core cycles | 9 (worst seen); 12 derived worst case | bench `latency`, commit 15a4c5b |
| RTL line and branch coverage | at least 90% | passed | sign-off coverage, commit 15a4c5b |
| mutants caught, all modules / control | 85% / 70% | 83.3% (25 of 30) / 80% (16 of 20) | sign-off mutants, commit 1b5d727 |
| clk_core setup at the slow corner after placement | WNS at least -0.36 ns | -0.110 ns (TNS -1.50 ns), kit's Liberty | r005 |
| clk_sys setup at the slow corner after placement | met | +4.92 ns | r003 |
| core utilization | 53% | 50.5% after placement, 52.9% projected after the tree | r003 |
| scan chains | 8, balanced within 10% | 8 x 1,083-1,084 flops | r003 |
| setup and hold at the slow and fast corners | met | after global route: 8 scan steps at -1.15 ns (constraint fixed since), hold -0.047 ns; not routed | r004 |
| global route overflow / antenna violations | 0 / 0 | 0 / 0 | r004 |
| static IR drop per rail at the virus load | 1.6% (2% at 1.25 times the load) | not yet run | |
| clk_sys insertion / skew from its pad | 3.5 ns / 0.6 ns | 2.12-2.57 ns / 0.44 ns at global route, estimated parasitics | r004 |
| DRC and LVS | clean | not yet run | |

## What is closed and what is open

Closed: the RTL of every unit, the testbench and reference model (eleven runs, all passing on
the RTL), coverage, the floorplan and power grid of the plan, scan insertion and stitching,
placement with clk_core met after placement, clock trees and global routing without overflow.
Open: the mutant bar (25 of 30 caught, listed in `signoff/pending`), detailed routing, fill,
the GDS with its seal ring, the whole sign-off run in every mode, static IR drop, DRC and LVS,
and the project's checks that need the final database. The clock trees and global route of r004 were made before the
flow moved to the kit's Liberty (r005) and have not been rerun. The RTL is not frozen.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file; top `kokum_cp` (pad ring) and `kokum_core` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `constraints/` | SDC for the modes `func`, `mbist`, `shift` and `capture` |
| `flow/` | OpenROAD-flow-scripts settings and the Tcl hooks for floorplan, pads, macros, power grid, scan, clock tree and routing |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks: scan shift, netlist MBIST, four-state reset, clk_sys insertion, utilization, window-close loop, IR map, MBIST local drop, floorplan settings |
| `doc/` | specification, interface, design review and verification plan (reStructuredText) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs the project's checks must reject |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`. Only a `SIGNOFF PASS` of `signoff` counts as signed off.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `signoff`, the flow through
global placement with its own checks, `signoff --early` on the placed database and the
floorplan and scan settings check. `make signoff` rebuilds the chip from a clean checkout to GDS
and runs the whole sign-off and the project's own checks; it takes hours.
