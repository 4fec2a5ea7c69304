run,date,commit,stage,clk_core_wns_ns,clk_core_tns_ns,hold_wns_ns,overflow,drc,core_um,utilization_pct,cells,note
r001,2026-12-20,14792fa,synthesis,,,,,,,,61245,four lanes; all cells with pads and buffers; lane count set to three
r002,2026-12-20,15a4c5b,detailed placement,-7.99,-11535,,0,,1729x1758,58.3,69578,first real placement; WNS -12.18 on scan-in paths; die too small for 53%
r003,2026-12-20,1b5d727,detailed placement,0.001,0,-0.107,,,1729x2045,50.5,70423,die 2800 um; scan chains restitched; hold misses only at SRAM inputs before the tree
r004,2026-12-20,5d15db2,global route,-0.20 after tree; only 8 scan steps after global route,,-0.047,0,,1729x2045,,,clock tree and global route on the 08:36 placement; kit Liberty in one-corner sessions; detailed route not completed
r005,2026-12-20,see git log,detailed placement,-0.110,-1.50,,,,1729x2045,50.5,,flow repairs with the kit's Liberty; WNS read with the kit's Liberty and func.sdc
r006,2026-12-20,334de22,detailed route,-0.738,-35.6,0.058,0,0,1729x2045,54.4,,utilization after the tree; first routed database; rebuffer chains removed after the tree; antenna rounds 18-1-1-0; figures from a sign-off timing run on 5_route; ECO not yet run
r007,2026-12-20,8364af0,ECO and sign-off,-1.720,-88.17,-0.023,0,47,1729x2045,55.2,78123,first whole sign-off run in all four modes: SIGNOFF FAIL; ECO timed its new nets without wires; IR VDD 1.27% VSS 0.76%; LVS clean; DRC 45 density and 2 NW.b1; power 142.6 mW; make signoff 6 h 14 min
r008,2026-12-21,f866a0d,detailed route,+0.203 at global route (flow estimate),,0.066,0,,1729x2045,56.1,78683,closure build from a clean build; ECO and sign-off started at f6da6da and lost with the machine; no sign-off figure
r009,2026-12-21,f6da6da (ECO as of 82aa68f),sign-off (killed after 21 checks),0.226,0,0.068,0,not run,1729x2045,56.2,78775,clean make signoff; 1 h 37 min to GDS on 8 threads; electrical 4-7 tie-driven macro pins over slew; command killed by out-of-memory during DRC and LVS; IR VDD 0.89% VSS 0.69% (first grid 1.21% / 0.88%); clk_sys skew 0.637 ns
r010,2026-12-21,9046d8f,sign-off,0.256,0,0.067,0,0,1729x2045,56.2,78848,ECO rebuilt on r009's routed database with tie-driven macro pins buffered; SIGNOFF OPEN (28 passed; open: routing top_layer tool row); DRC and LVS clean; IR VDD 0.89% VSS 0.69%; clk_sys skew 0.640 ns and utilization 56.2% fail (own checks); command 38 min
r011,2026-12-21,41c70ad (flow as 05a5dc5),sign-off,0.322,0,0.088,0,0,1729x2045,54.8,72492,"clean make signoff on 8 threads of a slower machine: GDS in 3 h 57 min; SIGNOFF FAIL (27 passed; failed: electrical, 3 BIST data pins of lane 0 map at 0.612 ns against 0.595; open: routing top_layer tool row); DRC and LVS clean; IR VDD 0.90% VSS 0.68% (first grid 1.22% / 0.87%); clk_sys skew 0.390 ns and utilization 54.8% pass; mutants 26 of 30; command 58 min"
r012,2026-12-21,91211ec,sign-off,0.323,0,0.087,0,0,1729x2045,54.8,72495,"macro-pin stage after the ECO (6 weak buffers sized for 16 macro inputs) then final report GDS sign-off and own checks on a copy of r011 build (not a clean-checkout run); SIGNOFF OPEN (28 passed; open only routing top_layer tool row); electrical 37 of 37; DRC and LVS clean; IR VDD 0.90% VSS 0.68%; command 55 min; release run SIGNOFF FAIL only on the tool row (29 passed, record 21 of 21)"
r013,2026-12-22,ad99124 (flow as 91211ec),sign-off,0.379,0,0.085,0,0,1729x2045,54.8,72496,"clean make signoff on 12 threads: 5 h 08 min (GDS 3 h 41 min; command 61 min; own checks 26 min); SIGNOFF OPEN (28 passed; open only routing top_layer tool row); electrical 37 of 37; DRC and LVS clean; IR VDD 0.90% VSS 0.68%; clk_sys skew 0.382 ns; every own check passes; macro-pin stage sized 6 buffers for 16 pins; release run SIGNOFF FAIL only on the tool row (29 passed, record 21 of 21)"
r014,2026-12-22,ddca9f9,sign-off,0.408,0,0.086,0,0,1729x2045,54.8,72488,"clean make signoff on 12 threads: 3 h 13 min (GDS 2 h 21 min; command 50 min with the layout and netlist checks beside it; 3 min of checks after it); ECO sizes macro-input buffers from 0.45 ns; SIGNOFF OPEN (28 passed; open only routing top_layer tool row); electrical 37 of 37; DRC and LVS clean; IR VDD 0.90% VSS 0.68%; clk_sys skew 0.375 ns; every own check passes; macro-pin stage sized 1 buffer for 2 pins at 0.453 ns; release run SIGNOFF FAIL only on the tool row (29 passed, record 21 of 21)"
r015,2026-12-22,15e954e,detailed route (two builds); ECO and final (first build),,,,0,,1729x2045,54.8,72489,"release 1.0 rebuilt twice at 6 threads: stages to global route the same in both (DEF compared); detailed routes differ from the first iteration (20015 and 20053 violations; 22095 of 68926 nets wired differently); two more detailed routes with address randomization off gave the same database after two iterations; growth factor refitted to 1.29 (956637 um2 unbuffered at global placement); first build taken to 6_final at 3 threads for the cell area by class (1237305 um2)"
r016,2026-12-22,31265ef and d26c64b,global route,0.183 (flow estimate),,0.081,0,,1913x1913,52.9 (judged at global placement),72548,"square core of release 1.1 at 8 threads; no overflow; wire 6193972 um; channel congestion as release 1.0 and the spine less crowded; pad bands beside R2/R3 more crowded; clock tree leaves on sg13g2_buf_4 tried on the same placement: tree buffers 113219 to 67723 um2 and global route +0.155 ns setup and +0.080 ns hold with no overflow"
r017,2026-12-22,24752a1,ECO (sign-off stopped),-0.397 (ECO extraction),-1.96,0.036,0,,1913x1913,,,"clean make signoff of the square core at 12 threads; routed database met setup (+0.008 ns) and the ECO's buffering pass strung 21 rebuffers on one policy-unit path (-0.397 ns); stopped at the start of sign-off"
r018,2026-12-22,7837ae1 (on r017's build from detailed route),sign-off,0.237,0,0.060,0,0,1913x1913,51.9,72830,"ECO with the buffering pass only where sizing leaves a miss, on a copy of r017's build (not a clean checkout); SIGNOFF OPEN (28 passed; open only routing top_layer tool row); check-clk-sys fails (skew 0.749 ns); scan bad-input case passed by check-scan (case fixed in 3a2d922)"
r019,2026-12-22,7837ae1,sign-off,0.239,0,0.068,0,0,1913x1913,51.9,72816,"clean make signoff of release 1.1 at 10 threads: 1 h 38 min (GDS 1 h 11 min); SIGNOFF OPEN (28 passed; open only routing top_layer tool row); DRC and LVS clean; IR VDD 0.67% VSS 0.47%; power 121.4 mW; check-clk-sys fails (skew 0.751 ns); cell area 1196834 um2 (release 1.0 rebuilt 1237305); release run SIGNOFF FAIL only on the tool row (29 passed, record 21 of 21)"
r020,2026-12-22,84cba0a (on a copy of r019's build from global placement),global route,0.161 (global-route estimate),0,0.080,0,,1913x1913,,,"port 0's four clk_sys sampling flops moved from under R2 into the window channel at 8 threads; clk_sys 2.430-2.711 ns on the global-route database (r019: 2.795-3.229); signal-layer tool row tried again on r019 (same 57 bond-pad nets); antenna deck without diode credit on r019's GDS: two cells at 200.6 and 201.6 (under 220)"
r021,2026-12-22,84cba0a,sign-off,0.155,0,0.064,0,0,1913x1913,51.9,72811,"clean make signoff of release 1.1 at 12 threads: 1 h 36 min (GDS 1 h 07 min); SIGNOFF OPEN (28 passed; open only routing top_layer tool row); every own check passes; check-clk-sys 2.096-2.411 ns skew 0.315 ns; IR VDD 0.63% VSS 0.45%; power 121.4 mW; cell area 1195846 um2"
r022,2026-12-23,40423ec (release 1.1 stages) and 747e415 (ECO),sign-off of release 1.2's ECO,-0.865,-2.619,0.065,0,0,1913x1913,52.1,73385,"release 1.1 rebuilt in a fresh clone at 12 threads (68 min to GDS; 6_final.def identical to r021's; its sign-off repeats r021's figures); ECO stage on its final database: 58 registers, 567 cells added, 0 moved or resized, 1,438 nets rerouted by the frozen count; kokum_cp-eco1 SIGNOFF FAIL (27 passed; failed slack: order_errors_count carry chain -0.865 ns at slow, clocks: 24 new CLK pins up to 322 ps of slew; routing top_layer: the tool row, not yet listed for eco1 when run); equiv, rtl, frozen, goals, bench, coverage, mutants, DRC, LVS, IR pass; not a release"
r023,2026-12-23,6bda036 (ECO gds and partial sign-off on 603ed65),sign-off of release 1.2's ECO (partial),0.078,0,0.062,0,,1913x1913,,,"clean make signoff at 12 threads with other jobs beside it: release 1.1's 6_final.def differed from r021's (cause not found), its sign-off SIGNOFF OPEN (28 passed; setup +0.078 ns, hold +0.0625 ns); the ECO stage placed and routed (ECO paths +0.022 ns setup, +0.061 ns hold in the flow's session) and its repair round stopped with RSZ-3006 in repair_design on a new net with a scan load of release 1.1; after 603ed65 (no repair_design) the ECO's GDS and sign-off's slack, clocks, electrical, frozen, equiv and antenna checks passed (setup +0.078 ns, hold +0.062 ns, clock slew 77 ps); not a release"
r024,2026-12-23,603ed65,sign-off of release 1.1 and the ECO,0.155,0,0.064,0,0,1913x1913,,,"clean make signoff at 12 threads: 1 h 51 min; release 1.1's 6_final.def equal to r021's, its sign-off repeated r021's figures; kokum_cp-eco1 SIGNOFF OPEN (29 passed; open only routing top_layer tool row), setup +0.155 ns, hold +0.0638 ns, power 122.11 mW; own checks on the ECO passed, but its IR maps compared the ECO with itself (fixed in 7b00746); the machine was replaced before its release run and records, so its build is lost and r025 repeats it"
r025,2026-12-23,7b00746,sign-off of release 1.1 and the ECO (release 1.2),0.078,0,0.062,0,0,1913x1913,52.1,73371,"clean make signoff at 12 threads: 2 h 01 min (CI beside it for 18 min), exit 0; release 1.1's 6_final.def b773e6f9 as in r023, not r021's (SIGNOFF OPEN, 28 passed, setup +0.078 ns); ECO: 554 cells added, 0 removed, resized or moved, 1,011 nets rerouted, nothing to repair; kokum_cp-eco1 SIGNOFF OPEN (29 passed; open only routing top_layer tool row), setup +0.078 ns, hold +0.062 ns, response-data D +0.181 ns, counter chain +0.517 ns; every own check passes (chains 1,108 to 1,166, clk_sys 2.096-2.420 ns skew 0.324 ns, IR VDD 0.631% VSS 0.453%, ECO clock skew 0.092/0.096 ns); release run SIGNOFF FAIL only on the tool row for both levels (record 21 of 21); release 1.2"
r026,2026-12-24,83ab884,synthesis (stopped),,,,,,1913x1913,,,"make signoff at 6 threads on the first merge repair (release 1.2's logic in rtl/, timeout hold-off also on a blocked pop, lone wait kept while a port holds any single); stopped in synthesis when the design review showed the blocked-pop backup starving a queued single (case M3); not a release"
r027,2026-12-24,06b3b21,global route (stopped in detailed routing),-0.05,,0.08,0,,1913x1913,,73108,"make signoff at 12 threads on 06b3b21 (blocked-pop term removed); global route with no overflow, flow-session estimate setup -0.05 ns and hold +0.08 ns after the route's repair; stopped in detailed routing because the lone wait kept for any held single turned steady one-port traffic into an endless lone burst (case M4, fixed in 35b7d60); not a release"
r028,2026-12-24,9414ac4,sign-off (release 1.3),0.313,0,0.0528,0,0,1913x1913,52.2,73561,"clean make signoff at 12 threads: 1 h 29 min, exit 0 (CI beside it for 8 min, 7 of 7 passed); new layout of release 1.2's logic with the repaired sorting queues and merge; SIGNOFF OPEN, 28 passed, open only routing top_layer (tool row); every own check passes (chains 1,118 to 1,119, clk_sys 2.151-2.417 ns skew 0.267 ns, close loop +2.408 ns, IR VDD 0.617% VSS 0.425%, 1.25x 0.772%/0.531%); crossing list narrowed to the bits that cross (11 of 11); release run SIGNOFF FAIL only on the tool row, record 21 of 21; release 1.3"
r029,2026-12-24,3132518,sign-off (not a release),0.128,0,0.061,0,0,1913x1913,,,"clean make signoff at 12 threads: 1 h 51 min, exit 2; first layout of the merge repair for waiting packets and Q (arrival stamps, backup behind a waiting packet, old heads); SIGNOFF FAIL, 26 passed: mutants 25 of 30 (bar 26; two bench cases added for the survivors of the new logic) and electrical (0.663 ns into A_BIST_ADDR[4] of ring bank 1 and 310.8 fF on a policy-unit net, both behind delay cells of the ECO's hold repair; the macro-pin stage now buffers slow delay cells, 507ab9b, tried on a copy of this build: electrical 37 of 37, setup +0.132 ns); routing top_layer open (tool row); every own check passed; not a release"
r030,2026-12-24,507ab9b,sign-off (release 1.4),0.132,0,0.0539,0,0,1913x1913,54.0,77739,"clean make signoff at 12 threads: 2 h 01 min, exit 0 (run r029's sign-off and a three-thread trial beside it for part of the time); SIGNOFF OPEN, 28 passed, open only routing top_layer (tool row); every own check passes (chains 1,163 to 1,164, clk_sys 2.099-2.388 ns skew 0.289 ns, close loop +2.556 ns, IR VDD 0.644% VSS 0.434%); bench: Q kept for backed-up ports (867 and 855 cycles against 1,280 and 941), single behind waiting packets in order; mutants 26 of 30 and 16 of 20; release 1.4"
r031,2026-12-24,a5bf0ce,global route (failed; trial),0.04,0,0.08,14,,1913x1913,,,"make final at 8 threads on a5bf0ce (sorting-queue floors and the merge rule that uses them); clock tree estimate setup +0.04 ns and hold +0.08 ns (run r030: +0.05 and +0.08); global route stopped with GRT-0116, 14 overflows after the flow's 30 extra iterations, ten in the core ring at the east end of ring bank 1 beside the pair port pads; the same placement reached no overflow after about 52 of 100 iterations (208bb30); stopped during the route's repair to free the cores for run r032; not a release"
r032,2026-12-24,208bb30,sign-off (release 1.5),0.043,0,0.0214,0,0,1913x1913,54.2,77903,"clean make signoff at 12 threads: 2 h 34 min, exit 0 (trial r031 beside it for its first 30 min); sorting-queue floors and the merge rule that uses them; global route with 100 extra iterations, no overflow; SIGNOFF OPEN, 28 passed, open only routing top_layer (tool row); every own check passes (chains 1,169 to 1,170, clk_sys 2.148-2.454 ns skew 0.307 ns, close loop +2.322 ns, IR VDD 0.631% VSS 0.447%); bench: line-rate offset blocks lose no single (release 1.4: 37 to 93 of 300); mutants 26 of 30 and 18 of 20; release 1.5"
r033,2026-12-25,f6972b1,clock tree (stopped; trial),-0.34,,0.08,,,1913x1913,,,"make final at 12 threads on f6972b1 (a lone head held behind an earlier single in the other sorting queue); after the clock-tree repair the flow's estimate read setup -0.34 ns (release 1.5's trial r031: +0.04); an STA session on its 4_cts.odb put the worst clk_core path through the merge's hold-off compare into port 0's sorting-queue slot shift, so the compare was registered (5b42d8a); stopped in global routing; a build of 0ce852f before it was stopped in placement when the hold was narrowed to earlier queued singles; not a release"
r034,2026-12-25,948de68,sign-off (failed; not a release),-0.310,,-0.0564,0,0,1913x1913,54.3,78179,"make final at 12 threads from a clean clone of 5b42d8a (RTL after release 1.5: lone head held behind an earlier single in the other sorting queue) stopped in the macro-pin stage with EST-0104 after the ECO's buffering pass had strung about 50 rebuffers on one pair-FIFO path (round 1 -2.590 ns); the clone brought to 948de68 (new chained rebuffers removed in the ECO, macro-pin stage inserts before it sizes) and make signoff at 12 threads redid the ECO on (1 h 06 min): round 1 -0.454 ns, hold -0.094 ns; global route no overflow after 69 of 100 extra iterations; SIGNOFF FAIL, 25 passed, failed slack (setup -0.310 ns flush_state to policy unit, hold -0.056 ns in the policy unit), parasitics, lvs and routing opens on one open net of config_regs, and routing top_layer (tool row); own checks pass; bench lone bursts of twelve pass; IR VDD 0.657% VSS 0.429%; mutants 26 of 30 and 18 of 20; not a release"
r035,2026-12-26,b0eb4ef,sign-off (failed; not a release),-0.259,,,0,,1913x1913,,,"make signoff at 12 threads in a fresh clone of b0eb4ef, its ECO script replaced before the ECO began by the one committed as 50038e4 (routed nets whose pins changed routed again: 97 of 1,683) and with uncommitted macro-pin stages; global route no overflow after 69 of 100 extra iterations; ECO round 1 -0.453 ns, hold -0.091 ns; a first macro-pin stage that removed delay cells stopped with GRT-0703; the next (six delay cells made buffers in one pass) gave SIGNOFF FAIL, 25 passed: setup -0.259 ns (record_second to large_record), hold met, and the register file net u_core/u_config_regs/net20595 with no guide and no wire (parasitics, routing opens, lvs); not a release"
r036,2026-12-26,b0eb4ef,sign-off (stopped; not a release),-0.151,,,0,,1913x1913,,,"make signoff at 12 threads on a copy of r035's build in a clone of b0eb4ef with the ECO script of 50038e4 and an uncommitted macro-pin stage with delay-cell passes guarded by hold slack and the unrouted net made again: net20595 routed, parasitics and routing opens pass; setup -0.151 ns (write_full_flag to pair FIFO storage[9][6]), hold met; the sign-off process was killed by the kernel's OOM killer during lvs and drc with three other jobs on the machine, so no verdict; not a release"
r037,2026-12-26,50038e4,sign-off (stopped; not a release),-0.063,,,0,,1913x1913,,,"on a copy of r035's build in a clone of 50038e4 with an uncommitted macro-pin stage: as r036 plus every buffer above 0.3 ns of slew on a path within 0.3 ns made an sg13g2_buf_16: setup -0.063 ns on 8 endpoints, hold met, routing opens pass; stopped in drc and lvs to free memory for r038; not a release"
r038,2026-12-26,689ff31,sign-off (failed; not a release),-0.0104,0,0.0605,0,0,1913x1913,54.4,,"make signoff at 12 threads on a copy of r035's build in a clone of 50038e4 whose macro-pin stage was the file committed as 689ff31 (slow buffers sized up by size class, delay-cell passes, net20595 made again): 75 buffers sized up, no delay cell changed, net20595 routed; 1 h 22 min; SIGNOFF FAIL, 27 passed, failed slack (setup -0.0104 ns on 2 endpoints, write_full_flag to pair FIFO storage, its clock 1.57 ns later than theirs), open routing top_layer (tool row); hold +0.0605 ns fast; parasitics, routing opens, LVS and DRC pass; own checks pass (chains 1,170-1,171, clk_sys 2.050-2.432 ns skew 0.382 ns, close loop +2.717 ns, utilization 54.4%); IR VDD 7.87 mV VSS 5.14 mV; 125.7 mW; bench 16 of 16; not a release"
r039,2026-12-27,9fb74aa,sign-off (open on the tool row; not a release),0.155,0,0.0598,0,0,1913x1913,54.4,,"make signoff at 12 threads in a fresh clone of 6d07c3a, stopped after detailed routing, fast-forwarded to 9fb74aa and started again (stages to detailed routing kept by their stamps, as r035's: 69 of 100 extra global-route iterations); ECO as r035's; macro-pin pass 1 from -0.453 ns (15 gates buffered, net20595 made again), pass 2 from -0.015 ns on the flow's extraction; SIGNOFF OPEN, 28 passed, open routing top_layer (tool row); setup +0.155 / +2.461 / +3.827 ns, shift and capture +1.233 ns, hold +0.286 / +0.162 / +0.0598 ns; parasitics, routing opens, LVS and DRC pass; own checks pass (chains 1,170-1,171, clk_sys 2.050-2.432 ns skew 0.382 ns, close loop +2.717 ns, utilization 54.4%); IR VDD 7.88 mV VSS 5.14 mV; 125.8 mW; bench 16 of 16; 5 h 02 min in all; not a release"
r040,2026-12-27,9fb74aa,sign-off trial (not a release),0.150,0,0.060,0,0,1913x1913,,,"trial: the macro-pin stage of 9fb74aa as a second pass alone at 3 threads on a copy of r038's build: its extraction read -0.120 ns; 4 gates given a buffer, 54 cells new or resized, 113 nets routed again; signoff run without --record on the result: SIGNOFF FAIL, 28 passed, open routing top_layer (tool row), failed record (excepted_endpoints 7,716 against release 1.5's recorded 7,696); setup +0.150 ns, hold +0.060 ns; LVS and DRC pass; not a release"
