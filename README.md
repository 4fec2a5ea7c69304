# Kokum-CP

Kokum-CP is the coincidence processor of a whole-body PET scanner, built in IHP SG13G2. Two
half-ring concentrators send it singles on two 16-bit ports at 50 MHz. The chip corrects each
single with a per-half-module calibration, merges the two streams in time order, gathers
coincidence windows, scores every candidate pair on three lanes against a module-pair map,
resolves multiple coincidences by a programmed policy and sends 48-bit pair records on a third
16-bit port. The core runs at 140 MHz. The chip has 73 pads, eight SRAM macros, MBIST and full
scan, and is implemented flat as the level `kokum_cp`.

![placement by unit, run r032](runs/placement_r032.png)

Release 1.5 is a new layout of the whole RTL on release 1.1's square core of 1,912.80 x 1,912.68
um in a die of 2,666 um (7.11 mm2). Its sorting queues each show the merge a floor, the earliest
corrected time that their port can still send, and the merge sends the other port's head once it
is at or before that floor, so both ports at line rate lose no single whatever offsets the table
holds within the settings rules (Kokum-CP Specification, sections Sorting queues and Merge and
window former). The registers and the identifier 0x4B435032 are release 1.4's. The design is
**not signed off**. Run r032, `make signoff NUM_CORES=12` from a clean checkout of commit
208bb30, gave **SIGNOFF OPEN** with 28 checks passed and open only the signal-layer limit, a row
starting `tool:` because the command counts the bond pads, which the kit draws on TopMetal2;
`check-signal-layers` stands in for it and passes. Every one of the project's own checks passes,
and each fails on its bad input. `make signoff` took 2 h 34 min. Record:
`runs/r032_clean_signoff.rst`. Every figure that the specification states is kept but one: the
lone burst bound of Kokum-CP Interface is **missed**, since a single of the other port within the
bound can be merged behind later singles of the burst (design review case P6). The bench case of
that fault, written after the release, fails on its RTL.

The RTL after release 1.5 mends the fault: while SORT_TIMEOUT is nonzero, the merge no longer sends
a head alone while the other port's sorting queue holds an earlier single (Kokum-CP Specification,
section After release 1.5). Its bench passes, the lone bursts of twelve included (sign-off's bench
16 of 16, coverage and mutants passed in run r039). Its latest layout, run r039, `make signoff
NUM_CORES=12` from a clean checkout with the flow of commit 9fb74aa, gives **SIGNOFF OPEN** with 28
checks passed, open only on the tool row below: setup +0.155 ns at the slow corner, hold +0.0598 ns
at the fast corner, no open net, LVS and DRC clean, and every own check passed. The clone was
made at commit 6d07c3a and fast-forwarded to 9fb74aa once detailed routing had ended, since
9fb74aa changes only the macro-pin stage (its script, its recipe and one setting in the ECO's
section of the flow settings); the input stamps kept the earlier stages, and the ECO onward ran on 9fb74aa's files. A clean
checkout of this commit builds the same stages, but detailed routing does not repeat on every
machine (see below), so its sign-off may differ. No release run was made, so this RTL is in no
release, and the last release, 1.5, is run r032 of commit 208bb30. Record:
`runs/r039_signoff.rst`.

| target (specification) | limit | run r028 (release 1.3, clean checkout of 9414ac4) | run r030 (release 1.4, clean checkout of 507ab9b) | run r032 (release 1.5, clean checkout of 208bb30) |
| --- | --- | --- | --- | --- |
| throughput, both ports at line rate (virus load) | at least 33.0 singles/us | 33.33 | 33.33 | 33.33 |
| singles lost under the virus load | 0 | 0 | 0 | 0 |
| two-single window, close to pair FIFO | at most 12 core cycles | 9; 12 derived worst case | 9; 12 derived worst case | 9; 12 derived worst case |
| merge order at line rate, offsets up to 210 ns (Interface, Settings) | in order | in order (bench: 600 singles a port at +-200 ns, ORDER_ERRORS 0) | in order (bench, as release 1.3); a single behind a waiting packet in order (bench: 22 reads, stalls of 400 and 1,500 cycles) | in order (bench, as release 1.4, and the line-rate offset blocks below, ORDER_ERRORS 0) |
| both ports at line rate, offsets up to 210 ns, no single lost (Interface, Settings) | 0 lost | not tested | **missed**: 37/41, 62/68 and 90/93 of 300 singles lost on ports 0/1 (bench case added after the release, run on its RTL) | 0 lost (bench: offsets of +-150 and +-200 swapped between the ports in blocks of six and seven, 300 singles a port) |
| lone burst bound (Interface, Lone bursts) | in order at the bound | passed (bench, at the bound and 9 cycles past it) | passed (bench, at the bound and 9 cycles past it) | **missed**: a single at the bound merged behind later burst singles (bench case added after the release, run on its RTL: lone bursts of twelve, out of order for n = 4 to 9 at SORT_TIMEOUT 40 and n = 4 at SORT_TIMEOUT 12) |
| quiet interval (Interface, Quiet interval) | Q = SORT_TIMEOUT + MERGE_HOLDOFF + IDLE_TIMEOUT + 80 | **missed** when a port backs up while the other sends: 1,595 cycles against Q = 1,280 (new bound Q' 1,809); met without a backup (bench: sixteen singles held by MERGE_HOLDOFF 400) | met, also after a backup: 867 cycles against Q = 1,280 and 855 against 941 (bench) | met, also after a backup (bench, as release 1.4) |
| RTL coverage and mutants | the specification's bars | passed (lines 99.52%, branches 97.31%; mutants 26 of 30, control 18 of 20) | passed (lines 99.54%, branches 97.39%; mutants 26 of 30, control 16 of 20) | passed (lines 99.54%, branches 97.41%; mutants 26 of 30, control 18 of 20) |
| setup, func and mbist, slow corner | met | +0.313 ns, TNS 0 (typical +2.837, fast +4.200) | +0.132 ns, TNS 0 (typical +2.591, fast +3.985) | +0.043 ns, TNS 0 (typical +2.452, fast +3.880) |
| setup and recovery, shift and capture, slow corner | met | +1.112 ns | +0.538 ns | +0.521 ns |
| hold, every mode, fast corner | met | +0.0528 ns (slow +0.249, typical +0.164) | +0.0539 ns (slow +0.278, typical +0.156) | +0.0214 ns (slow +0.231, typical +0.163) |
| slew, capacitance and fanout limits | met | passed (electrical 37 of 37) | passed (electrical 37 of 37) | passed (electrical 37 of 37) |
| clock slew at register pins, typical corner | at most 150 ps | passed (clocks 26 of 26; 74.8 ps) | passed (clocks 26 of 26; 84.4 ps) | passed (clocks 26 of 26; 77.8 ps) |
| clk_sys insertion / skew from its pad, slow corner | 3.5 ns / 0.6 ns | 2.151 to 2.417 ns / 0.267 ns (check-clk-sys) | 2.099 to 2.388 ns / 0.289 ns (check-clk-sys) | 2.148 to 2.454 ns / 0.307 ns (check-clk-sys) |
| window-close decision in one core cycle | met | +2.408 ns | +2.556 ns | +2.322 ns |
| core utilization | 53% +- 3 | 52.2% (check-utilization) | 54.0% (check-utilization) | 54.2% (check-utilization) |
| static IR drop per rail at the virus load | 1.6% (19.2 mV) | VDD 7.41 mV (0.617%), VSS 5.10 mV (0.425%) | VDD 7.73 mV (0.644%), VSS 5.21 mV (0.434%) | VDD 7.57 mV (0.631%), VSS 5.36 mV (0.447%) |
| static IR drop per rail at 1.25 times the virus load | 2% (24 mV) | VDD 9.26 mV (0.772%), VSS 6.37 mV (0.531%), scaled | VDD 9.66 mV (0.805%), VSS 6.51 mV (0.543%), scaled | VDD 9.46 mV (0.789%), VSS 6.70 mV (0.558%), scaled |
| power at the virus load (estimate) |  | 122.4 mW | 125.2 mW | 125.6 mW |
| scan shift and capture on the final netlist | every chain passes | SCAN SHIFT PASS, SCAN CAPTURE PASS (8 chains, 1,118 to 1,119 flops) | SCAN SHIFT PASS, SCAN CAPTURE PASS (8 chains, 1,163 to 1,164 flops) | SCAN SHIFT PASS, SCAN CAPTURE PASS (8 chains, 1,169 to 1,170 flops) |
| MBIST of every macro on the final netlist | done, no fail bit | MBIST PASS (ID 4b435032) | MBIST PASS (ID 4b435032) | MBIST PASS (ID 4b435032) |
| DRC | clean | clean (3 of 3) | clean (3 of 3) | clean (3 of 3) |
| LVS | clean | clean | clean | clean (25 of 25) |
| routing: antennas, detailed-route violations | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| signal layers | Metal1 to Metal5 | the same 57 (tool row); check-signal-layers passes | the same 57 (tool row); check-signal-layers passes | the same 57 (tool row); check-signal-layers passes |
| die area | at most 7,108,000 um2 (release 1.1) | 7,107,556 um2 (goals passed) | 7,107,556 um2 (goals passed) | 7,107,556 um2 (goals passed) |
| `make signoff` from a clean checkout | under 5 hours | 1 h 29 min (12 threads; CI beside it for 8 min) | 2 h 01 min (12 threads; a second sign-off and a trial beside it for part of the time) | 2 h 34 min (12 threads; a trial run beside it for its first 30 min) |

The power and IR figures rest in part on the SRAMs' typical-only power model and are estimates.
`runs/runs.csv` lists every run, and the records of runs r021, r025 and earlier keep the figures
of releases 1.0 to 1.2. The worst setup path of run r032 runs from the pair FIFO's read-pointer
synchronizer to the record builder, and its worst hold path at the fast corner (+0.0214 ns) lies
inside the record builder; port 0's sorting queue still spreads into the scoring channel (design
review case O1). The worst shift and capture path is capture's maximum delay from the pair FIFO's
storage to the transmitter. The IR drop at 1.25 times the virus load is scaled from the sign-off
figures, not run.

A rebuild does not repeat every figure. Two builds of release 1.1's commit 84cba0a at twelve
threads (run r021 and a second build beside it) gave the same database through the global route
and moved setup from +0.155 to +0.119 ns and the other figures by as little. Detailed routing is
the first stage that differs, because its result follows the memory layout. The flow's stages run
with address-space randomization off, and with it two builds repeat exactly from checkouts whose
paths have the same length (run r021 record, section Repeatability), though not always: of five
fresh clones of the same length, runs r021, r022 and r024 gave release 1.1's `6_final.def` with
sha256 9c699d79... and runs r023 and r025 gave b773e6f9..., with setup +0.078 ns. The cause was
not found (run r025 record).

## What is closed and what is open

Closed since run r007, each by a fix at its cause:

* RTL: the host map access and the MBIST bus are registered beside the macro rows, the three
  registers that r007 listed as retimed are removed, the unreachable ``join_last`` path is removed
  after an assertion showed that it never fired, and the window former takes a single only into
  an empty arrival stage (design review case T2).
* Timing: wire parasitics fitted to sign-off's extraction, repair margins at every stage, an ECO
  on the routed database that sizes weak drivers of long routed nets and of macro inputs and
  repairs on a fresh extraction, and a stage after it that sizes the weak buffers before macro
  inputs still slow. Since commit 7837ae1 the ECO inserts new buffers for setup only where sizing
  leaves a miss, because in run r017 its buffering pass strung 21 rebuffers in series on one path
  and took setup from +0.008 to -0.397 ns.
* Clocks: clock gates and macro-pin registers placed by script, lock-up latches beside their
  launching flops, a clock-slew target of 120 ps, buffered test-mode reset trees, slew-buffer
  chains that end late on `clk_sys` fed higher in the tree, and `sg13g2_buf_4` leaf buffers in
  place of the `sg13g2_buf_16` that the tree builder took for every buffer (45,500 um2 less at the
  tree, run r016). On the square core port 0's four lowest sampling flops sat under R2 beside
  their pads, and their clock came round the middle rows through the spine; every `clk_sys` flop
  under a middle row now moves into the window channel after global placement, which took the
  `clk_sys` skew from 0.751 ns (run r019) to 0.315 ns (run r021).
* Utilization and outline: tied reset pins share one tie cell among up to eight nearby pins; the
  square core of release 1.1 at 53% of release 1.0's as-built area, in a die of 2,666 um (7.11
  mm2, 9.3% smaller); CI's growth factor refitted to 1.29 on release 1.0's placement.
* Floorplan and DRC: a 2.5 um well gap between rows R2 and R3, hard keep-outs on every macro
  edge, fill over the whole die inside the seal ring, and a spine of 343.84 um that takes the
  added width, where release 1.0's global route was most crowded.
* Power grid: a wider ring, wider TopMetal2 straps and no Metal5 over the scoring channel.
* Repeatability: every stage up to the global route gives the same database in two builds at one
  thread count; detailed routing did not, because its result follows the addresses of its
  objects. The flow's stages now run with address-space randomization off, with which two
  builds from checkouts whose paths have the same length give the same routed database (runs
  r015 and r021), though not in every run (runs r023 and r025; see the paragraph after the targets table).
* Release 1.2's ECO: run r022 missed setup by 0.865 ns on the counter's copied carry chain and
  broke the clock slew limit at 24 new clock pins. The new cells are now placed by the global
  placer alone with release 1.1 locked, at a bin density of at most 0.65, with each module's
  clock, reset and scan-enable pins held together while it runs; clock leaves of at most five
  registers and reset and scan-enable buffers of at most eight are formed by place after
  legalization; and a repair round reads sign-off's own extraction of the ECO. In run r025 the
  chain has +0.517 ns, each leaf spans at most 70 um across and 78 um up, clock slew is 77 ps and nothing was
  left to repair. `eco-check-clock`, which crashed OpenROAD in run r022, passes and fails on its
  case, and `make signoff` ran release 1.1 and the ECO as one command from a clean checkout.
  Its scripts and patches stay in `eco/` and run at commit 508a550.
* Antenna loops of detailed routing and of the ECO check the route after their third repair too.
* Merge order (release 1.3): a sorting queue holds its timeout off while its port is backed up
  behind a full queue, so a timed-out head no longer leaves ahead of a later single of its port
  with an earlier corrected time (design review case M1), and a lone backlog waits
  MERGE_HOLDOFF once (case M2). The bench's four cases of these faults fail on release 1.2's RTL
  and pass on release 1.3's, as do the cases of the two drafts stopped in runs r026 and r027
  (cases M3 and M4).
* Merge order and quiet interval (release 1.4): a single of port 0 behind a configuration packet
  that waits for the register file backs its port up, so the singles queued ahead of it no
  longer leave on their timeout before it (design review case N1); a single that waited upstream
  keeps the deadline of its FIFO stamp, and a backlog no longer waits MERGE_HOLDOFF again after a
  single of the other port (cases M5, N2). The host packet rule and the bound Q' of release 1.3
  are withdrawn. The bench's three cases of these faults fail on release 1.3's RTL and pass on
  release 1.4's, and two more hold the new rules at their edges.
* Receive FIFOs at line rate (release 1.5): each sorting queue shows the merge a floor, and a
  head at or before the other port's floor no longer waits for that port's head, so both ports
  at line rate with offsets of opposite sign no longer overflow a receive FIFO (design review case
  P1). The bench case of the fault loses 37 to 93 singles a port on release 1.4's RTL and none on
  release 1.5's. The global route allows 100 extra iterations, since the pair FIFO's nets that
  cross ring bank 1's row left 14 overflows after the flow's 30 (run r031).
* Merge order at the lone burst bound, in the RTL after release 1.5 but in no release: while
  SORT_TIMEOUT is nonzero, a head is no longer sent alone while the other port's sorting queue
  holds an earlier single, so a single within the lone burst bound is merged in order again after
  release 1.5's floor rule (design review case P6). The bench's lone bursts of twelve, with the
  other port's single at the bound for n = 1 to 9, fail on release 1.5's RTL and pass on the new
  RTL. The hold-off compare with MERGE_HOLDOFF is registered, out of the path from the merge into
  the sorting queues.
* Delay cells of the ECO's hold repair that drove a macro input and a long net too slowly (run
  r029's electrical failure) get a buffer in the macro-pin stage.
* The ECO's last setup and hold misses and a register-file net that it left without a route (runs
  r034 to r038): the macro-pin stage makes every signal net without a wire or a guide again, and
  repairs in two passes, each on a fresh extraction, with a buffer beside each slow gate on a
  failing setup path (run r039: setup +0.155 ns, hold +0.0598 ns, no open net).
* Crossing list: the first two entries name the bits that cross (the top bit of each FIFO's
  binary count, the flush request and the sys reset select) instead of whole binary counts and
  every `flush_` register; the crossing check found exactly those in run r028.
* Verification: an MBIST fault run and a host-map collision phase in the bench, mutant proofs,
  the scan check with a capture cycle and the MBIST check reading its fail bit through the
  configuration port; reports of cell area by class and of two builds compared stage by stage,
  and layout pictures by unit and by layer, each seen to fail on a bad input.

Open:

* The picture script knows no unit for a cell that gate cloning puts at the top level
  (`clone18835`, made by the ECO of runs r034, r035 and r039), so `make pictures` refuses those
  final databases by unit; their routing pictures are made.
* Releases 1.2 to 1.5 all read the identifier 0x4B435032, so host software cannot tell them
  apart by ID; only the merge's rules differ (Kokum-CP Integration, sections Release 1.3 to
  Release 1.5).
* While a single of port 0 waits behind a packet whose response waits for room in the pair FIFO,
  port 1's singles wait too, so a long stall of the pair port can fill both receive FIFOs and drop
  singles (design review case N5, no bench case). A table fill still stops the calibration
  without backing a port up (case N7); fills are made with singles stopped.
* Two mutants of the control logic survive the bench (18 of 20 caught, bar 14, in run r032):
  the pair transmitter's beat count, proved equal to the design, and the calibration's
  `last_port`. The all-logic draw passes at its bar, 26 of 30, with the same survivors as run
  r030's (Kokum-CP Verification, section Not covered).
* Two hand-made mutants of release 1.2's logic survive the bench, because no legal pin
  sequence shows them: the discard on MBIST_SELECT removed (a close by IDLE_TIMEOUT always comes
  first) and the merge's ready ignored by the order check (Kokum-CP Verification, section
  Release 1.2).
* The signal-layer limit, which the command cannot judge for a chip with bond pads (the row
  starting `tool:` in `tb/pending`); the own check `check-signal-layers` stands in. A release
  allows no open item, so every release run fails on this row. It was tried again with signoff
  1.6d, the version on this machine, in runs r024, r025, r028, r029, r030, r032 and r034 to r039 and trial r040, alone on run r022's release
  1.1 database (438 s) and with the routing group alone on run r030's final database (339 s):
  the same 57 bond-pad nets each time.
* Release 1.1's release run (`make signoff SIGNOFF_FLAGS=--release` after run r021) gives
  SIGNOFF FAIL with 29 checks passed and all 21 recorded figures repeated, failed only on the
  signal-layer row, as release 1.0's did, and so do both release runs after run r025 (release 1.1
  rebuilt: 29 passed; release 1.2: 30 passed) and the release runs after runs r028, r030 and r032.
* The flow's ECO on the routed database repairs once. A second round stops with EST-0104 because the parasitics estimator, once
  started, stops at the first repair command after any sizing or diode move made outside a
  repair command, whatever the round; a round that starts with an insertion passes. Moving the
  ECO's own sizing and diode moves ahead of its reading of the extraction was tried in a session
  on release 1.0's databases and got past that point, but has not been through routing, so
  `ECO_ROUNDS` stays 1.
* Macro inputs of 0.45 to 0.5 ns of slew driven straight by flip-flops (limit 0.595 ns), which
  neither the ECO nor the macro-pin stage sizes: the calibration table's `A_ADDR[6:7]` behind the
  smallest scan flop, whose twin `sg13g2_sdfrbpq_2` brings them to 0.27 ns in a what-if, and lane
  1's map `A_DIN[32+i]`, because each `host_data_q` bit drives two map pins 430 um apart and
  placement repair buffered only one side. Neither fix has been through the flow.
* Port 0's sorting queue and receiver spill into the west end of the scoring channel, and 48 of
  their nets pass R2 and R3 through the 57.76 um west pad band rather than the spine (design
  review case O1). A placement region for them stops global placement; holding every
  window-channel unit would also move the scoring array, which needs a trial.
* `clk_sys` sinks go to the nearest branch buffer, and on the wider core the west branch takes
  port 1's FIFO flops (749 sinks in run r021). The insertion margin that this was found to cost
  at the tree (design review case O2) is back: 2.417 ns at the latest sink against 3.5 ns (run
  r028).
* The kit's antenna deck with no credit for diodes that only a higher metal joins
  (`make check-antenna-strict`, 41 to 44 min on one core) is not part of `make signoff`. It found
  two cells at cumulative ratios of 200.6 and 201.6 on run r019's GDS and one at 200.1 on run
  r021's, under the 220 that may stand (records of runs r020 and r021), and no marker on runs
  r028's (41 min 35 s), r030's (43 min 47 s) and r032's (47 min 31 s, beside the release run).
* Detailed routing still differs between checkouts whose paths differ in length, since the
  memory layout follows them even with randomization off (run r021, where setup moved by 0.036
  ns), and in runs r023 and r025 it differed between checkouts whose paths have the same length
  (setup +0.078 ns against +0.155 ns). The flow does not yet run from a path of fixed length or
  with a fixed environment.

## Release

Releases are listed, each with its commit, the run that built it and the verdicts of its two
sign-off runs, in `doc/releases.rst` (Kokum-CP Releases); tags are not kept in the repository.
Release 1.0 is commit cccdb38, built by run r013: its recorded run gave **SIGNOFF OPEN** and its
release run **SIGNOFF FAIL** with 29 checks passed and all 21 recorded figures repeated, failed
only on the signal-layer item, whose row starts `tool:` (open items fail a release). It is
therefore not signed off. Release 1.1 is commit 84cba0a, built by run r021: its recorded run
gave **SIGNOFF OPEN** (28 passed, open only the tool row, every own check passing) and its
release run **SIGNOFF FAIL** with 29 passed and all 21 recorded figures repeated, failed only on
the signal-layer item (record of run r021, section Release run). Run r019 (commit 7837ae1) had
been recorded as release 1.1 first, with `check-clk-sys` failing; run r021 replaces it. Release
1.2 is commit 7b00746, built by run r025: the ECO's recorded run gave **SIGNOFF OPEN** (29
passed, open only the tool row, `frozen` and `equiv` passing, every own check passing on the
ECO's database) and its release run **SIGNOFF FAIL** with 30 passed and all 21 recorded figures
repeated, failed only on the signal-layer item (record of run r025, section Release run). Run
r022's ECO had failed on setup and clock slew, and run r024's build was lost before its release
run. Release 1.3 is commit 9414ac4, built by run r028: its recorded run gave **SIGNOFF OPEN** (28
passed, open only the tool row, every own check passing) and its release run **SIGNOFF FAIL** with
29 passed and all 21 recorded figures repeated, failed only on the signal-layer item (record of run
r028, section Release run). Release 1.4 is commit 507ab9b, built by run r030: its recorded run
gave **SIGNOFF OPEN** (28 passed, open only the tool row, every own check passing) and its release
run **SIGNOFF FAIL** with 29 passed and all 21 recorded figures repeated, failed only on the
signal-layer item (record of run r030, section Release run). Run r029 built the same RTL first
and failed on mutants and two electrical pins. Release 1.5 is commit 208bb30, built by run r032: its recorded
run gave **SIGNOFF OPEN** (28 passed, open only the tool row, every own check passing) and its
release run **SIGNOFF FAIL** with 29 passed and all 21 recorded figures repeated,
failed only on the signal-layer item (record of run r032, section Release run). Run r031 built the same RTL first and stopped in global routing
with 14 overflows.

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
| 83ab884 | release 1.2's ORDER_ERRORS and ID from `eco/rtl.patch` taken into `rtl/`; sorting queue timeout held off while the port is backed up; lone wait kept for a backlog | release 1.3; design review cases M1 and M2 |
| 06b3b21, 35b7d60 | backup on a full queue alone; lone wait kept for marked backlog singles only | design review cases M3 and M4 |
| 3132518 | receive FIFO words stamped, backup behind a waiting packet, old heads sent alone | release 1.4; design review cases N1 and N2 |
| a5bf0ce | sorting queues show a floor, and a head at or before the other port's floor is merged | release 1.5; design review case P1 |
| 0ce852f, f6972b1, 5b42d8a | a lone head is held behind an earlier single in the other sorting queue while SORT_TIMEOUT is nonzero; the hold-off compare registered | design review case P6 (after release 1.5, in no release yet); trial run r033 (setup estimate at the clock tree) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file; top `kokum_cp` (pad ring) and `kokum_core` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `constraints/` | SDC for the modes `func`, `mbist`, `shift` and `capture` |
| `flow/` | OpenROAD-flow-scripts settings and the Tcl hooks for floorplan, pads, macros, power grid, scan, clock tree and routing |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks: scan shift and capture, netlist MBIST with a fault read back through the configuration port, four-state reset, clk_sys insertion, utilization, window-close loop, signal layers, MBIST local drop, floorplan settings, antennas without diode credit (outside `make signoff`); the IR maps and the DRC marker report along the macro edges |
| `doc/` | specification, interface, design review and verification plan (reStructuredText) |
| `runs/` | the table of runs (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote for `kokum_cp` in run r032, which its release run compared (generated; `make signoff` rewrites it) |
| `eco/` | release 1.2's functional ECO: the RTL and bench patches against release 1.1, the ECO scripts and `eco/eco.mk`. They are outside `make signoff` and CI from release 1.3, whose RTL holds the change, and run at commit 508a550 (`make signoff` there builds release 1.1 and the ECO) |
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
scan settings check and the mutant proofs. It took 10 min 58 s (7 of 7 steps passed) on a clean
clone of commit ee933cd under `env -i` with only `PATH` and an empty HOME. `.ci/run` gives `PDK_ROOT` and `FLOW_HOME` the machine image's places when the
caller's environment lacks them.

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
r014 record, section Stages). In run r019, on the square core and ten threads of this machine, it took 1 h 38 min: 1 h 11 min
to the GDS (detailed routing 23 min, the ECO 14 min) and 27 min for the command and the checks.
In run r021, on twelve threads, it took 1 h 36 min: 1 h 07 min to the GDS (detailed routing
21 min, the ECO 14 min) and 29 min for the command and the checks. In run r028 (release 1.3), on
twelve threads, it took 1 h 29 min: 1 h 03 min to the GDS (detailed routing 23 min, the ECO and
the macro-pin stage 14 min) and 26 min for the command and the checks. In run r030 (release 1.4)
it took 2 h 01 min on twelve threads, with run r029's sign-off and a three-thread trial beside it
for part of the time. In run r032 (release 1.5) it took 2 h 34 min on twelve threads: 2 h 00 min
to the GDS (global routing 45 min, 34 of them in the repair after the route, detailed routing
24 min) and 35 min for the command and the checks, with the trial run r031 beside it for its
first 30 minutes. Run r039 took 5 h 02 min on twelve threads, with a three-thread trial, its
sign-off and a CI run beside it for much of the time: global routing 1 h 27 min, detailed routing
46 min, the ECO 38 min, the macro-pin stage's two passes 36 min, and 59 min for the GDS, the
command and the checks. At commit 508a550 the same
command also ran release 1.2's ECO and its sign-off (2 h 01 min in run r025).
For a release, add the
release bars in a second run: `make signoff SIGNOFF_FLAGS=--release` compares its figures with the
record that the first run wrote. Each stage runs again only when the content of its inputs changes;
`build/` may be a link to a folder outside the checkout. The stages up to the global route repeat exactly; detailed routing repeats only with
address-space randomization off, which the Makefile sets, and from a checkout whose path has the
same length (runs r015 and r021), and even then not in every run (runs r023 and r025).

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

The views were last built from run r032's final database and sign-off folder (`make views
NUM_CORES=4`, 1 min 47 s: GDS 194.2 MB, LEF 22 kB, Liberty 40 kB a corner, netlists 17.3 and
19.7 MB, SPEF 87.2 MB a corner, SDC 3.1 to 3.3 kB a mode);
they are build outputs and are not committed.
