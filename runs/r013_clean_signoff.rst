=====================================================================
r013: make signoff from a clean checkout with the macro-pin stage
=====================================================================

Run r011 was the last ``make signoff`` from a clean checkout. It failed sign-off's
``electrical`` check on three BIST data inputs of lane 0's map (0.612 ns against 0.595 ns,
slow corner), and it took 5 h 19 min on eight threads. Run r012 closed that miss with a stage
after the ECO (``flow/eco_pins.tcl``, commit 91211ec), but ran that stage and every later step on
a copy of r011's build, so it was not a run from a clean checkout (Kokum-CP run r012 record).

Run r013 is ``make signoff NUM_CORES=12`` from a fresh clone of commit ad99124 (the flow's files
as at 91211ec; the later commits change only records and documents), with ``build/`` a link to
an empty folder, on the machine of runs r011 and r012 (15 cores of 2.0 GHz, 47 GB). Twelve
threads were chosen so that the run and the hand-off steps beside it fit the 15 cores; the thread
count was pinned for the whole run.

Stages
------

Nothing else ran on the machine until the GDS, except a sign-off run of the routing group alone
on r012's database (two threads, 19:20 to about 20:00; see The signal-layer item, tried again).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (12 threads)
     - Result
   * - synthesis
     - 2.5 min
     - 8,870 flip-flops, as runs r010 to r012
   * - floorplan, scan insertion, pads, macros, grid
     - 0.6 min
     - the frozen outline
   * - global placement, scan stitching, tie merge, register and clock-gate placement
     - 5 min
     -
   * - placement repair and legalization
     - 19.4 min
     - repair 14.4 min, detailed placement 5 min
   * - clock trees, reset trees and their repair
     - 20.2 min
     - the same figures as run r011 to the last printed digit: two late slew-buffer chains fed
       one level higher, ``clk_sys`` flip-flops 2.466 to 2.883 ns on the tree's estimate,
       worst register clock-pin slew 0.109 ns after repair
   * - global route, antenna diodes and repair
     - 16 min
     - no overflow, 6,198,494 um, as run r011
   * - detailed route with antenna rounds
     - 70 min
     - 20,117 violations after the first iteration, 0 at the end; antenna rounds of 24, 1 and
       0 nets; 4.79 m of wire (Metal2 1.10, Metal3 1.63, Metal4 1.31, Metal5 0.74 m)
   * - ECO on the routed database, one round
     - 49.5 min
     - see below
   * - macro-pin stage
     - 31.3 min
     - 6 weak buffers sized up for 16 macro inputs, 8 nets routed again, antenna rounds of 1
       and 0 nets
   * - final report, seal ring, GDS and fill
     - 6 min
     - ``6_final.gds`` written at 23:01:37, 3 h 41 min after the start

Detailed routing at twelve threads gave a different routed database from r011's at eight (20,117
against 19,970 violations after the first iteration), as expected: the router's result depends on
its thread count. The stages before it repeated r011's figures.

ECO and macro-pin stage
-----------------------

.. code-block:: text

   [INFO FLW-0954] round 0 extracted: setup -0.181 ns (TNS -1.14 ns), hold 0.036 ns, 398 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0955] 678 antenna diodes out of their nets during the repair
   [INFO FLW-0956] macro pins above 0.5 ns or on tie cells: 56 drivers sized up, 102 pins given a buffer of their own
   [INFO FLW-0957] 43 buffers above 0.3 ns of slew on paths within the setup margin sized up
   [INFO FLW-0951] 257 cells new or resized
   [INFO FLW-0952] 468 nets routed again
   [INFO FLW-0953] antenna round 1: 7 nets break the rule
   [INFO FLW-0953] antenna round 2: 0 nets break the rule
   [INFO FLW-0954] round 1 extracted: setup 0.235 ns (TNS 0.00 ns), hold 0.054 ns, 51 slew, 17 capacitance, 0 fanout violations
   ...
   [INFO FLW-0991] u_core/u_scoring_array/g_lane[0].u_lane/u_map/u_macro/A_BIST_DIN[41] at 0.577 ns, driven by u_core/u_scoring_array/g_lane[0].u_lane/u_map/fanout15824 (sg13g2_buf_1)
   ...
   [INFO FLW-0992] 6 weak buffers sized up for 16 macro inputs above 0.45 ns
   [INFO FLW-0993] 6 cells resized, 8 nets routed again
   [INFO FLW-0994] antenna round 1: 1 nets break the rule
   [INFO FLW-0994] antenna round 2: 0 nets break the rule

This time the ECO's antenna loop reached 0 nets within its checked rounds. The macro-pin stage
found the sixteen pins of run r012 (the three pins that failed r011, now at 0.576 to 0.577 ns on
the flow's extraction, among them) and sized the same six buffers. Five further macro inputs at
0.465 to 0.494 ns are driven straight by flip-flops (the calibration table's ``A_ADDR[6]`` and
four data inputs of lane 1's map) and are left, since the stage sizes only buffers; sign-off
passes them against 0.595 ns.

Sign-off
--------

``make signoff`` ran the whole command with ``-j 12`` and ``--record`` from 23:01:37 to 00:03:00
(61 minutes; LVS ended at 3,138 s and DRC at 3,677 s):

.. code-block:: text

   PASS  lock, design, size, bench, placement, coverage, structure, antenna, grid, macros,
         parasitics, electrical (37 of 37), equiv, slack (78 of 78), corners, crossings,
         exceptions, gatesim, constrained, clocks (26 of 26), sdc, mutants, power, ir, rtl,
         lvs (25 of 25), drc (3 of 3), goals
   OPEN  routing      5 of 6 items passed, 1475 s
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1440.000 105.000 um, clk_sys on TopMetal2 at 1350.000 105.000 um, ... [open: tool: ...]
   figures: ... synth_cells=58321 die_area_um2=7.84e+06 core_area_um2=3.5357e+06 cell_area_um2=1.2372e+06 wire_length_um=4.7928e+06 power_mw=145.46 period_ns=7.142 setup_slack_ns=0.37886 hold_slack_ns=0.085091 ...
   SIGNOFF OPEN kokum_cp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

This is the verdict that the closure work aims at from a clean checkout: every check passes except the
signal-layer item, whose pending row starts ``tool:``. DRC counted no marker; the kit's 835 Pad.fR
markers where each bond pad meets its I/O cell are noted by the command, not counted.
``scripts/drc_macro_edges.py`` on this run's marker files found the raw markers of runs r010 and
r011 along the macro edges and nothing else: 516 NW.b1 on each side of the R2/R3 joint west of the
spine (north edge of lane 2's map, south edge of ring bank 0) and 4 at each end of those two
macros, inside the macros' black boxes; no M2.b (run r007: 1,288 M2.b and 258 NW.b1 on each side
of the joint). Mutants: 26 of 30 caught over all modules (86.7%), 2 others proved equivalent;
control 18 of 20.

.. list-table:: worst slack of each mode and corner, sign-off's extraction (``timing/*/*/sta.tsv``; TNS 0 everywhere)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func, mbist
     - +0.379 ns
     - +2.841 ns
     - +4.227 ns
     - +0.168 ns
     - +0.145 ns
     - +0.085 ns
   * - shift, capture
     - +2.319 ns
     - +4.209 ns
     - +5.247 ns
     - +0.168 ns
     - +0.145 ns
     - +0.085 ns

Worst paths (the five worst endpoints of sign-off's ``timing/func/*/sta.tsv``; mbist gives the
same):

.. code-block:: text

   setup, slow corner: slack, endpoint, startpoint
   0.379  g_lane[1].u_lane/u_clock_gate/u_cell/GATE        u_config_regs/packet_address[5]  (clock-gating check)
   0.394  u_record_builder/large_record[38]/D              u_config_regs/flush_state[1]
   0.408  g_lane[2].u_lane/operand_b[29]/D                 u_scoring_array/issue_slot_b[6]
   0.414  u_reorder1/slot_single[237]/D                    u_reorder1/order_shifted
   0.417  u_policy_unit/sign_store[5]/D                    u_scoring_array/stage_valid[3]
   hold, fast corner
   0.085  u_scoring_array/issue_lanes[1]/SCD               u_scoring_array/sequence_first[1]  (scan data input)
   0.089  u_rx_fifo0/storage[1][47]/SCD                    u_receiver0/word[47]
   0.092  u_policy_unit/record_size[1]/SCD                 u_scoring_array/stage_last[2]
   0.094  u_window_former/compare_valid/SCD                u_scoring_array/set1_operand[3][23]
   0.094  g_lane[1].u_lane/u_map/bist_read_register/SCD    g_lane[0].u_lane/bit_select_l2[2]

(Instance names shortened: ``u_core/`` and the ``$_DFF*`` suffixes left out.) Every worst hold
path is a scan shift path into a flop's scan data input, which is also timed in func and mbist.

Port slacks (``make port-slacks`` at commit a1737a8 on this run's sign-off folder, mode func):

.. code-block:: text

   group | worst setup slack (ns) | worst hold slack (ns) | hold corner
   rx0_data[15:0], rx0_valid | 8.952 | 0.168 | slow_1p08V_125C
   rx1_data[15:0], rx1_valid | 9.084 | 0.253 | slow_1p08V_125C
   pair_stall | 8.246 | 0.190 | fast_1p32V_m40C
   pair_data[15:0], pair_valid | 2.937 | 2.498 | fast_1p32V_m40C

Sign-off's IR check at the virus load (145.5 mW in all, 120.6 mW in the core): VDD 10.85 mV
(0.904%) at (1050, 865.6) um, VSS 8.13 mV (0.677%) at (1044.7, 869.0) um, both in the west half
of the scoring channel; r011 read the same to the printed digit.

Own checks
----------

``make signoff`` then ran the project's own checks on r013's final database and netlist and
their bad-input tests, from 00:03 to 00:28:57, beside the release run below:

.. code-block:: text

   RESET4STATE PASS
   chain 0: length 1108, 256 bits compared after 1108 shifts, 0 mismatches
   ... (chains 1 to 7 alike, 1,108 or 1,109 flops each)
   SCAN SHIFT PASS
   capture 0 on clk_core, chain 0: 1076 bits compared, 0 mismatches
   ... (each chain, on clk_core and on clk_sys)
   SCAN CAPTURE PASS
   MBIST start answered with 00020000
   MBIST register 00010000 after 282 polls, done seen 20532 core cycles after the start (146.6 us)
   MBIST PASS
   insertion delay 2.225 to 2.607 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.382 ns (limit 0.6 ns)
   CLK_SYS PASS
   core 3535689 um2, 72496 standard cells 1237248 um2, macros 701752 um2
   core utilization 54.8%, target 53% +- 3
   UTILIZATION PASS
   close loop: 9 endpoints, worst setup slack 3.164 ns at the slow corner (clock tree built)
   CLOSE LOOP PASS
   MBIST DROP PASS
   SIGNAL LAYERS PASS
   RESET4STATE FAIL: 2 signals unknown after reset
   ...
   MBIST FAIL: fail bits 08
   CLK_SYS FAIL
   UTILIZATION FAIL
   CLOSE LOOP FAIL
   SIGNAL LAYERS FAIL: 1 shapes on 1 net above Metal5 outside the pad cells
   every check failed on its bad input

``make signoff`` ended with status 0 (the command's verdict OPEN and every check passed):

.. code-block:: text

   Command being timed: "make signoff NUM_CORES=12"
   Elapsed (wall clock) time (h:mm:ss or m:ss): 5:08:20
   Maximum resident set size (kbytes): 16015908
   Exit status: 0

5 h 08 min in all: 3 h 41 min to the GDS, 61 minutes of sign-off and 26 minutes of own checks
(those beside the release run). The 5-hour aim for ``make signoff`` is missed by 8 minutes on
this machine; see Time below.

Time
----

.. list-table:: ``make signoff`` from a clean checkout
   :header-rows: 1

   * - Run
     - Threads, machine
     - To the GDS
     - Sign-off command
     - Own checks
     - In all
   * - r007
     - 12, a faster machine
     - not recorded apart
     - with the kit's extra DRC rules (2 h 39 min of it)
     -
     - 6 h 14 min
   * - r011
     - 8, this machine
     - 3 h 57 min (detailed route 91, ECO 79 min)
     - 58 min
     - 24 min
     - 5 h 19 min
   * - r013
     - 12, this machine
     - 3 h 41 min (detailed route 70, ECO 49.5, macro-pin stage 31 min)
     - 61 min
     - 26 min
     - 5 h 08 min

Twelve threads took 21 minutes out of detailed routing and 30 out of the ECO, and the macro-pin
stage, new since r011, put 31 back. The sign-off command did not get faster with more threads: its
DRC ended at 3,677 s and its LVS at 3,138 s, and the other checks end within 33 minutes. What was not tried: running the own checks beside the sign-off
command instead of after it (they need only the final database, except ``check-clk-sys``, which
reads sign-off's extraction), which would take about 20 minutes off; and folding the macro-pin
stage into the ECO's session, which would save one load, extraction and fill (about 10 minutes).
The same commit reached the GDS in 1 h 45 min on the faster machine of runs r009 and r010.

IR drop before and after the grid fix
-------------------------------------

``make first-grid-ir CHECK_THREADS=3`` put the first grid (run r007's script) in place of the
final grid on a copy of r013's final database and ran sign-off's IR check on it (618 s, beside
the release run). The final grid's figures are sign-off's IR check of this run. ``make ir-maps``
read both:

.. code-block:: text

   VDD first grid (build/signoff/first_grid): 1.00 x virus load, 120.6 mW of which macros 10.4 mW: worst drop 14.64 mV (1.220% of 1.2 V)
   VDD first grid (build/signoff/first_grid): 1.25 x virus load, 150.7 mW of which macros 13.1 mW: worst drop 18.30 mV (1.525% of 1.2 V)
   VDD final grid (build/signoff/kokum_cp): 1.00 x virus load, 120.6 mW of which macros 10.4 mW: worst drop 10.85 mV (0.904% of 1.2 V)
   VDD final grid (build/signoff/kokum_cp): 1.25 x virus load, 150.7 mW of which macros 13.1 mW: worst drop 13.56 mV (1.130% of 1.2 V)
   VSS first grid (build/signoff/first_grid): 1.00 x virus load, 120.6 mW of which macros 10.4 mW: worst drop 10.44 mV (0.870% of 1.2 V)
   VSS first grid (build/signoff/first_grid): 1.25 x virus load, 150.7 mW of which macros 13.1 mW: worst drop 13.05 mV (1.087% of 1.2 V)
   VSS final grid (build/signoff/kokum_cp): 1.00 x virus load, 120.6 mW of which macros 10.4 mW: worst drop 8.13 mV (0.677% of 1.2 V)
   VSS final grid (build/signoff/kokum_cp): 1.25 x virus load, 150.7 mW of which macros 13.1 mW: worst drop 10.16 mV (0.847% of 1.2 V)
   IR MAPS PASS

The column at 1.25 times is the drop scaled by 1.25, since static drop is linear in the load. The
worst VDD point of the final grid is at (1050, 865.6) um, in the west half of the scoring
channel, and that of the first grid at (1797.4, 1318.7) um, in the east half of the window
channel; the worst VSS points are at (1044.7, 869.0) and (1077.8, 869.8) um. The grid fix (a wider
ring, wider TopMetal2 straps, no Metal5 over the scoring channel; Kokum-CP Specification, section
Power grid) took 3.79 mV off VDD and 2.31 mV off VSS; at 1.25 times the virus load the final grid
leaves 10.44 mV (VDD) and 13.84 mV (VSS) of margin against 24 mV. The maps, one colour scale per
rail, are ``runs/ir_vdd_first_grid_r013.png``, ``runs/ir_vdd_final_grid_r013.png`` and the two
VSS maps (images 0 and 2 of ``build/checks/ir/ir_*.svg``). They rest in part on the SRAMs'
typical-only power model and are estimates in that sense.

.. image:: ir_vdd_first_grid_r013.png
.. image:: ir_vdd_final_grid_r013.png

The signal-layer item, tried again
----------------------------------

``signoff run signoff/kokum_cp.toml --only routing`` (signoff 1.6d, two threads, an output
folder of its own) ran on run r012's final database from 19:20 to about 20:00, and the whole
sign-off of this run judged the item on r013's: both found the same 57 nets, each on TopMetal2
only at its bond pad. The row keeps its reason; ``check-signal-layers`` stands in and passes.

Release run
-----------

``signoff run signoff/kokum_cp.toml --release -j 8 --out build/signoff/release`` ran in r013's
checkout once the recorded run had written ``runs/signoff.csv``, from 00:03:05 to 00:56:04
(53 minutes), beside the own checks, the first grid's IR check and the views:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, antenna, coverage, crossings, equiv,
         grid, parasitics, electrical (37 of 37), macros, slack (78 of 78), corners, constrained,
         clocks (26 of 26), exceptions, sdc, gatesim, power, ir, mutants, rtl, lvs (25 of 25),
         drc (3 of 3), goals
   FAIL  routing      5 of 6 items passed, 1209 s
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1440.000 105.000 um, ... [open: tool: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kokum_cp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars are met except one: the signal-layer item, whose pending row starts ``tool:``
and which fails a release because a release allows nothing open. Every recorded figure of the
recorded run repeated (record 21 of 21).

Hand-off from this run
----------------------

``make views NUM_CORES=3`` built every view from r013's final database and sign-off folder
from 00:40:38 to 00:43:24 (166 s, beside the release run): ``kokum_cp.gds`` (193.6 MB),
``kokum_cp.lef`` (23 kB), one Liberty view a corner, each written in an OpenROAD session of its
own (40 kB each), ``kokum_cp.v`` and ``kokum_cp_supplies.v`` (16.2 and 18.4 MB), the SPEF of each
extraction corner (80.6 MB each) and the four modes' SDC (3.1 to 3.3 kB). The views are build
outputs and are not committed; ``make views`` rebuilds them after ``make signoff``.

Scan and MBIST on the final netlist are the own checks above: the shift through all eight chains
with every bit compared, lock-up latches included, one capture on each clock with a known
response, and MBIST over all eight macros with the fail bits read through the configuration port;
each failed on its bad input (a cut chain, scan enable tied high, a stuck read bit of ring bank 2).

Before and after
----------------

.. list-table:: runs r007 (first sign-off), r011 (last clean run before) and r013
   :header-rows: 1

   * - Class
     - Run r007
     - Run r011
     - Run r013
   * - verdict
     - SIGNOFF FAIL (slack, electrical, clocks, drc, routing, rtl)
     - SIGNOFF FAIL (electrical), open routing (tool row)
     - SIGNOFF OPEN, open only routing (tool row)
   * - setup, func and mbist, slow corner
     - -1.720 ns, 137 endpoints, TNS -88.2 ns
     - +0.322 ns, TNS 0
     - +0.379 ns, TNS 0
   * - setup and recovery, shift and capture
     - -0.083 ns and -0.281 ns
     - +2.315 ns
     - +2.319 ns
   * - hold, fast corner
     - -0.023 ns, 2 endpoints
     - +0.088 ns
     - +0.085 ns
   * - slew, capacitance
     - 47 and 10 pins over
     - 3 macro pins over in slew by 17 ps
     - none (electrical 37 of 37)
   * - clock-pin slew, typical corner
     - 204.5 ps at 2 pins
     - passed (clocks 26 of 26)
     - passed (clocks 26 of 26)
   * - rtl
     - 16 pair-FIFO bits
     - passed
     - passed
   * - drc, lvs
     - 47 (density 45, NW.b1 2); clean
     - clean; clean
     - clean; clean
   * - ``clk_sys`` insertion and skew (check-clk-sys)
     - 2.429 to 3.058 ns, 0.628 ns
     - 2.236 to 2.625 ns, 0.390 ns
     - 2.225 to 2.607 ns, 0.382 ns
   * - core utilization (check-utilization)
     - 55.2%
     - 54.8%
     - 54.8%
   * - IR drop at the virus load, VDD / VSS
     - 15.3 / 9.2 mV, first grid
     - 10.85 / 8.13 mV
     - 10.85 / 8.13 mV
   * - mutants, all modules / control
     - 25 of 30 / 16 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - ``make signoff`` from a clean checkout
     - 6 h 14 min, twelve threads
     - 5 h 19 min, eight threads
     - 5 h 08 min, twelve threads

Layout
------

.. image:: routing_r013.png

``runs/routing_r013.png`` is ``make image ODB=build/flow/results/ihp-sg13g2/kokum_cp/base/6_final.odb``
of r013's final database (instances only), reduced to 480 pixels.
