run,date,commit,stage,clk_core_wns_ns,clk_core_tns_ns,hold_wns_ns,overflow,drc,core_um,utilization_pct,cells,note
r001,2026-12-20,14792fa,synthesis,,,,,,,,61245,four lanes; all cells with pads and buffers; lane count set to three
r002,2026-12-20,15a4c5b,detailed placement,-7.99,-11535,,0,,1729x1758,58.3,69578,first real placement; WNS -12.18 on scan-in paths; die too small for 53%
r003,2026-12-20,1b5d727,detailed placement,0.001,0,-0.107,,,1729x2045,50.5,70423,die 2800 um; scan chains restitched; hold misses only at SRAM inputs before the tree
r004,2026-12-20,5d15db2,global route,-0.20 after tree; only 8 scan steps after global route,,-0.047,0,,1729x2045,,,clock tree and global route on the 08:36 placement; kit Liberty in one-corner sessions; detailed route not completed
r005,2026-12-20,see git log,detailed placement,-0.110,-1.50,,,,1729x2045,50.5,,flow repairs with the kit's Liberty; WNS read with the kit's Liberty and func.sdc
r006,2026-12-20,334de22,detailed route,-0.738,-35.6,0.058,0,0,1729x2045,54.4,,utilization after the tree; first routed database; rebuffer chains removed after the tree; antenna rounds 18-1-1-0; figures from a sign-off timing run on 5_route; ECO not yet run
r007,2026-12-20,8364af0,ECO and sign-off,-1.720,-88.17,-0.023,0,47,1729x2045,55.2,78123,first whole sign-off run in all four modes: SIGNOFF FAIL; ECO timed its new nets without wires; IR VDD 1.27% VSS 0.76%; LVS clean; DRC 45 density and 2 NW.b1; power 142.6 mW; make signoff 6 h 14 min
