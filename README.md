# Kokum-CP

Kokum-CP is the coincidence processor of a whole-body PET scanner, built in IHP SG13G2. Two
half-ring concentrators send it singles on two 16-bit ports at 50 MHz. The chip corrects each
single with a per-half-module calibration, merges the two streams in time order, gathers
coincidence windows, scores every candidate pair on three lanes against a module-pair map,
resolves multiple coincidences by a programmed policy and sends 48-bit pair records on a third
16-bit port. The core runs at 140 MHz. The chip has 73 pads, eight SRAM macros, MBIST and full
scan, and is implemented flat as the level `kokum_cp`.

![routed chip, run r007](runs/routing_r007.png)

The design is **not signed off**. The first whole sign-off run (r007, commit 8364af0) ended in
**SIGNOFF FAIL**: 22 checks passed; rtl, routing, drc, slack, clocks and electrical failed, and
mutants is open. The run started with only the mutant row in `signoff/pending`. Every miss it
found has been listed there since, with its figure, and the rtl miss has since been settled (see
below). The figures below come from the runs named in the last column; the run records are in
`runs/`.

The RTL is frozen at commit ed9ecee (see RTL freeze below).

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput, both ports at line rate (virus load) | at least 33.0 singles/us | 33.33 | r007 sign-off bench |
| singles lost under the virus load | 0 | 0 | r007 sign-off bench |
| two-single window, close to pair FIFO | at most 12 core cycles | 9 (worst seen); 12 derived worst case | r007 sign-off bench |
| RTL line and branch coverage | at least 90% | 99.3% / 96.7% | r007 sign-off coverage |
| mutants caught, all modules / control | 85% / 70% | 83.3% (25 of 30) / 85% (17 of 20) | r007 sign-off mutants |
| setup, func and mbist, slow corner | met | -1.720 ns, 137 of 18,575 endpoints (TNS -88.2 ns) | r007 sign-off slack |
| setup and recovery, shift and capture, slow corner | met | setup -0.083 ns (2 endpoints), recovery -0.281 ns (20 endpoints) | r007 sign-off slack |
| hold, every mode, fast corner | met | -0.023 ns, 2 endpoints | r007 sign-off slack |
| slew and capacitance limits | met | 47 pins over in slew (worst 2.87 ns at an SRAM BIST address pin), 10 over in capacitance (worst 410 fF against 300) | r007 sign-off electrical |
| clock slew at register pins, typical corner | at most 150 ps | 204.5 ps, 2 of 8,678 pins | r007 sign-off clocks |
| clk_sys insertion / skew from its pad, slow corner | 3.5 ns / 0.6 ns | 2.429 to 3.058 ns / 0.628 ns (missed; the latest sinks are scan lock-up latches, the flip-flops alone span 0.369 ns) | r007 check-clk-sys |
| core utilization | 53% | 55.2% (cells 1,250,751 um2 and macros 701,752 um2 over 3,535,689 um2), within the 3-point tolerance | r007 check-utilization |
| static IR drop per rail at the virus load | 1.6% (19.2 mV) | VDD 15.3 mV (1.27%), VSS 9.2 mV (0.76%) | r007 sign-off ir |
| scan chains | 8, balanced within 10% | 8 x 1,083-1,084 flops; shift simulation passed on all eight | r003; r007 check-scan |
| MBIST of every macro, final netlist | done, no fail bit | done after 150.9 us, no fail bit (all eight macros) | r007 check-mbist-netlist |
| DRC | clean | 47: metal density under the minimum on Metal2 to Metal5 (45), NW.b1 at two R4 macro corners (2) | r007 sign-off drc |
| LVS | clean | clean (25 of 25 items) | r007 sign-off lvs |
| routing: antennas, detailed-route violations | 0 / 0 | 0 / 0 | r007 |
| signal layers | Metal1 to Metal5 | 57 pad nets on TopMetal2 at their bond pads | r007 sign-off routing |
| `make signoff` from a clean checkout | one session | 6 h 14 min on twelve threads: 3 h 19 min to GDS, 2 h 39 min of the sign-off command (its DRC alone 2 h 39 min), 16 min of own scripts and their bad-input tests | r007 |

## What is closed and what is open

Closed: the RTL of every unit and its freeze, the testbench and reference model, coverage, the
floorplan and power grid of the plan, scan insertion and stitching, clock trees built as the plan
says, global and detailed routing with antenna repair, fill cells, metal fill, the seal ring and the GDS, a whole
sign-off run in all four modes at the slow and fast corners with the virus load as the power
workload, static IR drop on the first grid, LVS, and runs of the project's own checks on the final
database (all pass but the `clk_sys` skew).

Open, each with its figure in `signoff/pending`: setup, hold and recovery slack, slew and
capacitance, clock slew at two register pins, `clk_sys` skew, the mutant bar, and the
signal-layer limit at the bond pads, which the specification's limit states more strictly than
the requirement (see `signoff/pending`). The whole run also failed the RTL comparison on sixteen
pair-FIFO bits, through three registers that synthesis tied to a constant or removed; with those
listed as retimed in the sign-off configuration, the comparison alone passed on the same database
(run r007), and the whole run has not been repeated.
DRC fails on metal density, which the fill leaves under the minimum on Metal2 to Metal5, and on
NWell spacing at two macro corners. The deck's raw markers also hold 1,288 Metal2 spacing (M2.b)
and 258 NWell spacing (NW.b1) markers where the macros of the back-to-back rows R2 and R3 meet,
and 835 pad metal exit markers (Pad.fR, a recommended rule) where each bond pad meets its I/O
cell. The sign-off command reads macros and pads as black boxes and does not count them. The
project has not judged whether the R2/R3 markers are real errors of the merged layout.
The timing and electrical misses come from the ECO on the routed database, which timed the nets
that it created without their wires (run r007); the fix is described there and has not run yet.

## RTL freeze

The RTL is frozen at commit ed9ecee, the last commit that changed `rtl/`. The core is 1,729 x
2,045 um at (535.68, 378.0) um, the outline that a core utilization of 53% gives (Kokum-CP
Specification, section Die and core), and the die is 2,800 x 2,800 um (7.84 mm2). From here on an
RTL change needs a reason from a report, a review or a failing test, named in its commit.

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
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in run r007 (generated; `make signoff` rewrites it) |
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
floorplan and scan settings check. It took 16 minutes on a clean clone of commit 8364af0.

    make signoff NUM_CORES=12

rebuilds the chip from a clean checkout to GDS (synthesis, floorplan, scan, placement, clock
trees, global and detailed routing, the ECO on the routed database, the final report, the seal
ring, the GDS and its fill), runs the whole sign-off command with `--record`, then the project's
own check scripts and their bad-input tests (`make test-checks`), and fails if the command or any
script failed. In run r007 the build to GDS took 3 h 19 min on twelve threads, and the sign-off
command 2 h 39 min more, bound by its DRC, and the own scripts with their bad-input tests 16 min: 6 h 14 min in all (run r007). Each stage runs again only when the content of
its inputs changes; `build/` may be a link to a folder outside the checkout.
