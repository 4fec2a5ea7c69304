# Kokum-CP

Kokum-CP is the coincidence processor of a whole-body PET scanner, built in IHP SG13G2. Two
half-ring concentrators send it singles on two 16-bit ports at 50 MHz. The chip corrects each
single with a per-half-module calibration, merges the two streams in time order, gathers
coincidence windows, scores every candidate pair on three lanes against a module-pair map,
resolves multiple coincidences by a programmed policy and sends 48-bit pair records on a third
16-bit port. The core runs at 140 MHz. The chip has 73 pads, eight SRAM macros, MBIST and full
scan, and is implemented flat as the level `kokum_cp`.

![routed chip, run r014](runs/routing_r014.png)

The design is **not signed off**, and only the command's own limit stands in the way: run r014,
`make signoff NUM_CORES=12` from a clean checkout of commit ddca9f9, gave **SIGNOFF OPEN** with 28
checks passed and open only the signal-layer limit, a row starting `tool:` because the command
counts the bond pads, which the kit draws on TopMetal2, and so cannot judge a chip with bond pads
on this item; the project's own check `check-signal-layers` stands in for it and passes. Every one
of the project's own checks passes on r014's final database. `make signoff` took 3 h 13 min on
twelve threads of this machine, under the 5-hour aim. The release run fails on the tool row
alone (see Release).

| target (specification) | limit | run r007 (first sign-off) | run r014 (clean checkout, commit ddca9f9) |
|---|---|---|---|
| throughput, both ports at line rate (virus load) | at least 33.0 singles/us | 33.33 | 33.33 (sign-off bench) |
| singles lost under the virus load | 0 | 0 | 0 |
| two-single window, close to pair FIFO | at most 12 core cycles | 9 (worst seen) | 9; 12 derived worst case |
| RTL coverage and mutants | the specification's bars | passed coverage, mutants 25 of 30 | passed (coverage 3 of 3); mutants 26 of 30 (86.7%), control 18 of 20 |
| setup, func and mbist, slow corner | met | -1.720 ns, 137 endpoints (TNS -88.2 ns) | +0.408 ns, TNS 0 |
| setup and recovery, shift and capture, slow corner | met | setup -0.083 ns, recovery -0.281 ns | +2.265 ns |
| hold, every mode, fast corner | met | -0.023 ns, 2 endpoints | +0.086 ns |
| slew, capacitance and fanout limits | met | 47 pins over in slew, 10 in capacitance | passed (electrical 37 of 37) |
| clock slew at register pins, typical corner | at most 150 ps | 204.5 ps, 2 of 8,678 pins | passed (clocks 26 of 26) |
| clk_sys insertion / skew from its pad, slow corner | 3.5 ns / 0.6 ns | 2.429 to 3.058 ns / 0.628 ns | 2.230 to 2.605 ns / 0.375 ns (check-clk-sys) |
| core utilization | 53% +- 3 | 55.2% | 54.8% (check-utilization) |
| static IR drop per rail at the virus load | 1.6% (19.2 mV) | VDD 15.3 mV (1.27%), VSS 9.2 mV (0.76%) | VDD 10.86 mV (0.90%), VSS 8.14 mV (0.68%) |
| static IR drop per rail at 1.25 times the virus load | 2% (24 mV) | 19.1 mV (1.59%), scaled | VDD 13.57 mV (1.13%), VSS 10.17 mV (0.85%), scaled |
| scan shift and capture on the final netlist | every chain passes | shift passed | SCAN SHIFT PASS, SCAN CAPTURE PASS (8 chains) |
| MBIST of every macro on the final netlist | done, no fail bit | done, no fail bit | MBIST PASS; a stuck read bit of ring bank 2 is reported |
| DRC | clean | 47 (metal density 45, NW.b1 2) | clean (drc 3 of 3; the kit's 835 Pad.fR markers where each bond pad meets its I/O cell are noted, not counted) |
| LVS | clean | clean | clean (lvs 25 of 25) |
| routing: antennas, detailed-route violations | 0 / 0 | 0 / 0 | 0 / 0 |
| signal layers | Metal1 to Metal5 | 57 shapes above Metal5, all at bond pads | the same 57 bond pads (row starting `tool:`); check-signal-layers passes |
| die area | at most 7,840,000 um2 | 7,840,000 um2 | 7,840,000 um2 (goals) |
| `make signoff` from a clean checkout | under 5 hours | 6 h 14 min on twelve threads | 3 h 13 min on twelve threads of a 2.0 GHz machine (GDS at 2 h 21 min, command 50 min with the layout and netlist checks beside it, 3 min of checks after it); run r013 took 5 h 08 min |

The power figures rest in part on the SRAMs' typical-only power model and are estimates. The run
record is `runs/r014_clean_signoff.rst`; `runs/runs.csv` lists every run. The record of run r013
(the clean run before, 5 h 08 min) holds the IR maps of the first and final grid and the release
run of v1.0; the records of runs r011 and r012 tell how the last electrical
miss was closed.

## What is closed and what is open

Closed since run r007, each by a fix at its cause:

* RTL: the host map access and the MBIST bus are registered beside the macro rows, the three
  registers that r007 listed as retimed are removed, the unreachable ``join_last`` path is removed
  after an assertion showed that it never fired, and the window former takes a single only into
  an empty arrival stage (design review case T2). Sign-off's rtl check passes without a retimed
  listing (r009 to r014).
* Timing: wire parasitics fitted to sign-off's extraction, repair margins at every stage, an ECO
  on the routed database that sizes weak drivers of long routed nets and of macro inputs and
  repairs on a fresh extraction, and a stage after it that sizes the weak buffers before macro
  inputs still slow. Setup, hold, slew, capacitance and fanout are met in every mode at every
  corner (r012, and r013 and r014 from a clean checkout).
* Clocks: clock gates and macro-pin registers placed by script, lock-up latches beside their
  launching flops, a clock-slew target of 120 ps, buffered test-mode reset trees, and slew-buffer
  chains that end late on `clk_sys` fed higher in the tree. Sign-off's clocks check passes and the
  `clk_sys` skew is 0.375 ns (r014).
* Utilization: tied reset pins share one tie cell among up to eight nearby pins (8,376 tie cells
  to 2,107), which brought the core from 56.2% (r010) to 54.8% (r011, r013 and r014).
* Floorplan and DRC: the frozen outline, a 2.5 um well gap between rows R2 and R3, hard keep-outs
  on every macro edge, fill over the whole die inside the seal ring.
* Power grid: a wider ring, wider TopMetal2 straps and no Metal5 over the scoring channel. At the
  virus load the worst drop fell from 14.6 to 10.9 mV on VDD and from 10.4 to 8.1 mV on VSS
  against the first grid on the same cells (sign-off's IR check, r011 and r013).
* `make signoff` time: the own checks of the layout and netlist run beside the sign-off command,
  and the ECO sizes the weak buffers before slow macro inputs from the macro-pin stage's
  threshold, so the stage has little left to route (commit ddca9f9). From a clean checkout it
  took 3 h 13 min (r014) against 5 h 08 min (r013), 5 h 19 min (r011) and 6 h 14 min (r007).
* Verification: an MBIST fault run and a host-map collision phase in the bench, the lone-burst
  bound stated as a requirement on the concentrators, mutant proofs, the scan check with a capture
  cycle and the MBIST check reading its fail bit through the configuration port.

Open:

* The signal-layer limit, which the command cannot judge for a chip with bond pads (row starting
  `tool:` in `signoff/pending`); the own check `check-signal-layers` stands in and passes (r014).
  It was tried again with signoff 1.6d on r012's database on 2026-12-21 and in the whole sign-off
  of runs r013 and r014, with the same finding.
* The release: `signoff run --release` fails on the signal-layer row alone (open items fail a
  release); see Release.
* The ECO repairs once: a second round of repair stops with EST-0104 (inconsistent parasitics
  state), also in a session of its own, whose cause was not found; the macro-pin stage covers the
  case that a second round was needed for.
* Six macro inputs at 0.463 to 0.486 ns of slew on the flow's extraction (limit 0.595 ns) are
  driven straight by flip-flops, which neither the ECO nor the macro-pin stage sizes (r014; r013
  had five).
* The ECO's antenna loop would route a third repair without checking it again (r011: rounds of 5,
  1 and 1 nets); r013 and r014 reached 0 nets within the checked rounds, and sign-off's antenna
  check passed in every run. The macro-pin stage checks after each route.
* Detailed routing did not repeat itself: from the same global route at the same twelve threads,
  r013 and r014 differ after the first iteration (20,117 and 20,012 violations), although the
  global route before it gave r013's wire length to the unit.
* The stages that r014 left unchanged ran 25 to 40% faster than in r013 on the same machine and
  thread count, and why was not found; had they taken r013's time, r014 would have taken about
  4 h 25 min.

## Release

Releases are listed, each with its commit, the run that built it and the verdicts of its two
sign-off runs, in `doc/releases.rst` (Kokum-CP Releases); tags are not kept in the repository.
Release 1.0 is commit cccdb38, built by run r013: its recorded run gave **SIGNOFF OPEN** and its
release run **SIGNOFF FAIL** with 29 checks passed and all 21 recorded figures repeated, failed
only on the signal-layer item, whose row starts `tool:` (open items fail a release). It is
therefore not signed off. Release 1.1 is described under the table above.

## RTL freeze

The RTL was frozen at commit ed9ecee. Release 1.0 had a core of 1,729 x 2,045 um at (535.68,
378.0) um in a die of 2,800 um (7.84 mm2). Release 1.1 keeps the RTL and lays it out on a square
core of 1,912.80 x 1,912.68 um at (377.76, 378.0) um in a die of 2,666 um (7.11 mm2), 53% of
release 1.0's as-built cells and macros (Kokum-CP Specification, section Die and core);
`flow/config.mk` holds this outline whatever synthesis gives. Since the freeze the RTL has
changed only for the reports and the review named in each commit:

| commit | change | called for by |
|---|---|---|
| 50b9e09 | constant and unread register bits removed from the record builder and the policy unit | run r007, rtl check (16 pair-FIFO bits) |
| fdda2da, e451baa | the window former's `join_last` path shown never to fire over every bench run, then removed | review of the merge change; every cell must serve the function |
| d529330 | host map access registered in each lane beside its map copy | run r007, setup -1.720 ns to a map address pin |
| 48ae12f | MBIST bus registered once per macro row | run r007, slew 2.87 ns at a BIST address pin |
| 7583307 | the window former takes a single only into an empty arrival stage | design review case T2 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file; top `kokum_cp` (pad ring) and `kokum_core` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `constraints/` | SDC for the modes `func`, `mbist`, `shift` and `capture` |
| `flow/` | OpenROAD-flow-scripts settings and the Tcl hooks for floorplan, pads, macros, power grid, scan, clock tree and routing |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks: scan shift and capture, netlist MBIST with a fault read back through the configuration port, four-state reset, clk_sys insertion, utilization, window-close loop, signal layers, MBIST local drop, floorplan settings; the IR maps and the DRC marker report along the macro edges |
| `doc/` | specification, interface, design review and verification plan (reStructuredText) |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote in run r014 (generated; `make signoff` rewrites it) |
| `tests/cases/` | inputs the project's checks must reject |
| `tests/mutants/` | proofs that surviving mutants are equal to the design at their module's outputs (`make prove-mutants`) |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 kit in `$PDK_ROOT`. Only a `SIGNOFF PASS` of `signoff` counts as signed off.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `signoff`, the flow through
global placement with its own checks, `signoff --early` on the placed database, the floorplan and
scan settings check and the mutant proofs. It took 15 minutes (7 of 7 steps passed) on a clean clone of commit 2d67828 with an empty HOME,
beside run r014's release run.

    make signoff NUM_CORES=12

rebuilds the chip from a clean checkout to GDS (synthesis, floorplan, scan, placement, clock
trees, global and detailed routing, the ECO on the routed database, the macro-pin stage after it,
the final report, the seal ring, the GDS and its fill), runs the whole sign-off command with
`--record` and, beside it, the project's own checks of the layout and netlist with their
bad-input tests (`make test-checks-layout`; their output is kept in `build/checks/layout_checks.log`
and printed when the command ends), then the checks that read sign-off's extraction and folders
with theirs (`make test-checks-parasitics`; `make test-checks` runs both parts), and fails if the
command or any script failed. In run r007 it took 6 h 14 min on twelve threads, 2 h 39 min of it in the kit's
extra DRC rules, which are now left out. In run r011, on eight threads of a machine with 2.0 GHz
cores, the stages to the GDS took 3 h 57 min (detailed routing 91 min, the ECO 79 min), the
command 58 min and the own checks and their bad-input tests 24 min, 5 h 19 min in all; the same commit had reached the GDS in 1 h 45 min on
the machine before it, whose run was lost with it. In run r013, on twelve threads of the same
2.0 GHz machine and with the macro-pin stage, it took 5 h 08 min: 3 h 41 min to the GDS (detailed
routing 70 min, the ECO 49.5 min, the macro-pin stage 31 min), the command 61 min and the own
checks 26 min, with a peak of 16 GB of memory. In run r014, with the checks beside the command and
the ECO sizing the buffers before slow macro inputs (commit ddca9f9), it took 3 h 13 min on the
same twelve threads and machine: 2 h 21 min to the GDS (detailed routing 42 min, the ECO 34 min,
the macro-pin stage 11.5 min), the command 50 min and 3 minutes of checks after it, with a peak of
16 GB. Stages that r014 did not change also ran faster than in r013, for a reason not found (run
r014 record, section Stages). For a release, add the
release bars in a second run: `make signoff SIGNOFF_FLAGS=--release` compares its figures with the
record that the first run wrote. Each stage runs again only when the content of its inputs changes;
`build/` may be a link to a folder outside the checkout. Runs repeat exactly at a fixed thread
count on one machine up to detailed routing, which gave a slightly different routed database
in runs r013 and r014 from the same global route; two machines of the same kind differed too
(run r011 record).

    make views
    make first-grid-ir ir-maps

write the hand-off views from the database and sign-off folder that `make signoff` leaves, and the
static drop maps of the first and the final grid at 1.0 and 1.25 times the virus load's power.
`make first-grid-ir` puts the first grid (run r007's, `flow/pdn_first_grid.tcl`) in place of the
final one on a copy of the final database and runs sign-off's IR check on it, so that both maps
carry the same cells and power.

| view | file under `build/` | made by |
|---|---|---|
| GDS with seal ring and fill | `views/kokum_cp.gds` | `make views` (the flow's `6_final.gds` from `make gds`) |
| LEF abstract | `views/kokum_cp.lef` | `make views` (`flow/view_lef.tcl`) |
| Liberty at the slow, typical and fast corners | `views/kokum_cp_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` | `make views` (`flow/view_liberty.tcl`, one session a corner) |
| Verilog netlist, without and with supply pins | `views/kokum_cp.v`, `views/kokum_cp_supplies.v` | `make views` (`flow/view_netlist.tcl`) |
| SPEF at each extraction corner | `views/kokum_cp_<corner>.spef` | `make views` (sign-off's extraction) |
| SDC of each mode, as sign-off reads it | `views/kokum_cp_{func,mbist,shift,capture}.sdc` | `make views` |
| static drop maps | `checks/ir/ir_vdd.svg`, `checks/ir/ir_vss.svg` | `make ir-maps` |

The views were last built from run r014's final database and sign-off folder (`make views
NUM_CORES=3`, 152 s: GDS 193.6 MB, LEF 23 kB, Liberty 40 kB a corner, netlists 16.2 and 18.4 MB,
SPEF 80.6 MB a corner, SDC 3.1 to 3.3 kB a mode); they are build outputs and are not committed.
