=====================================================================
r014: make signoff from a clean checkout in 3 h 13 min
=====================================================================

Run r013, ``make signoff NUM_CORES=12`` from a clean checkout, gave SIGNOFF OPEN with only the
signal-layer tool row open, and took 5 h 08 min, 8 minutes over the 5-hour aim for ``make
signoff`` (Kokum-CP run r013 record, section Time). Two steps of it were spent on work that
another order does without:

* The project's own checks ran after the sign-off command, 26 minutes, although all but two of
  them read only the final database and its netlist. Only ``check-clk-sys`` and
  ``check-close-loop`` read sign-off's extraction, and only the bad-input cases of ``ir-maps``
  and ``port-slacks`` read sign-off's folders.
* The macro-pin stage (``flow/eco_pins.tcl``) took 31 minutes, 27 of them to route the eight nets
  of the six buffers that it sized. A session on r013's routed database with the ECO's round 0
  extraction read back (``5_route.odb`` and ``5_4_eco_0.*.spef``) showed every one of those
  eleven buffer-driven pins at 0.462 to 0.488 ns already then: above the stage's threshold of
  0.45 ns, under the 0.5 ns from which the ECO's round sized macro-input drivers.

Commit ddca9f9 changed both:

* ``make signoff`` starts the checks of the layout and netlist with their bad-input cases
  (``make test-checks-layout``) in the background beside the command, keeps their output in
  ``build/checks/layout_checks.log`` and prints it when the command ends, and then runs
  ``check-clk-sys``, ``check-close-loop`` and the cases that read sign-off's results (``make
  test-checks-parasitics``). ``make test-checks`` runs both parts. The target still fails if the
  command or any check fails.
* The ECO's round sizes a weak buffer (``sg13g2_buf_1`` or ``sg13g2_buf_2``) before a macro
  input from 0.45 ns, with each weak buffer before it whose output is above 0.3 ns, as the
  macro-pin stage does. Pin buffers are still inserted only from 0.5 ns, and the tie-cell rule is
  unchanged. The macro-pin stage stays, to catch what the ECO's own changes leave slow. A session
  that ran the changed block of ``flow/eco.tcl`` on r013's round 0 extraction sized 68 buffers
  (r013's ECO: 56), among them the three of the stage's six in r013 that the session looked up.

Run r014 is ``make signoff NUM_CORES=12`` in a fresh clone of ddca9f9 with ``build/`` a link to
an empty folder, on the machine of runs r011 to r013 (15 cores of 2.0 GHz, 47 GB), from 01:55:06
to 05:08:36 on 2026-12-22. Twelve threads, as r013. Near its start, the end of an OpenROAD
session on r013's build (two threads, to about 01:56) and a 47-second run of ``make
test-checks-parasitics`` on r013's folders ran beside it; nothing else ran until the GDS, and
after it only the layout picture (4 seconds) and the marker report below.

Stages
------

.. list-table:: wall time from the start to the end of each stage's log (12 threads)
   :header-rows: 1

   * - Stage
     - Run r013
     - Run r014
     - Result of r014
   * - synthesis, floorplan, scan insertion, pads, macros, grid
     - 3.0 min
     - 3.2 min
     - 8,870 flip-flops, the frozen outline
   * - global placement with scan stitching, tie merge and register placement
     - 5.1 min
     - 4.7 min
     -
   * - placement repair, detailed placement
     - 19.5 min
     - 14.1 min
     -
   * - clock trees, reset trees and their repair
     - 20.2 min
     - 13.5 min
     -
   * - global route, antenna diodes and repair
     - 16.0 min
     - 13.2 min
     - 6,198,494 um, no overflow, as r013
   * - detailed route with antenna rounds
     - 70.2 min
     - 42.3 min
     - 20,012 violations after the first iteration, 0 at the end; antenna rounds of 20 and 0
       nets; Metal2 1.10, Metal3 1.63, Metal4 1.32, Metal5 0.74 m
   * - ECO on the routed database, one round
     - 49.4 min
     - 34.2 min
     - see below
   * - macro-pin stage
     - 31.4 min
     - 11.5 min
     - 1 buffer sized, 2 nets routed again
   * - final report, seal ring, GDS and fill
     - 6.4 min
     - 3.8 min
     - ``6_final.gds`` at 04:15:41, 2 h 20 min 35 s after the start

Every stage before the ECO ran the same files and settings as r013 at the same thread count, and
global routing gave r013's wire length to the unit; yet those stages took 25 to 40% less time
than in r013. r013 shared its first 40 minutes with a two-thread sign-off run, which does not
account for the 28 minutes less of detailed routing; the cause of the rest was not found. The
saving that comes from commit ddca9f9 is therefore only part of the difference in the table:
about 20 minutes in the macro-pin stage and about 23 minutes of own checks (see Time).

Detailed routing at twelve threads did not repeat r013's result from the same global route:
20,012 violations after the first iteration against r013's 20,117, and 4,789,489 um of wire
against 4,788,899 um. The router's result depends on more than its thread count.

ECO and macro-pin stage
-----------------------

.. code-block:: text

   [INFO FLW-0954] round 0 extracted: setup -0.127 ns (TNS -0.68 ns), hold 0.029 ns, 429 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0955] 678 antenna diodes out of their nets during the repair
   [INFO FLW-0950] 0 clock sinks given a buffer of their own
   [INFO FLW-0956] macro pins above 0.45 ns behind weak buffers, above 0.5 ns or on tie cells: 68 buffers sized up, 102 pins given a buffer of their own
   [INFO FLW-0957] 45 buffers above 0.3 ns of slew on paths within the setup margin sized up
   [INFO FLW-0951] 270 cells new or resized
   [INFO FLW-0952] 483 nets routed again
   [INFO FLW-0953] antenna round 1: 3 nets break the rule
   [INFO FLW-0953] antenna round 2: 1 nets break the rule
   [INFO FLW-0953] antenna round 3: 0 nets break the rule
   [INFO FLW-0954] round 1 extracted: setup 0.245 ns (TNS 0.00 ns), hold 0.052 ns, 51 slew, 17 capacitance, 0 fanout violations
   ...
   [INFO FLW-0991] u_core/u_calibration/u_table/u_macro/A_ADDR[7] at 0.463 ns, driven by u_core/u_calibration/request_address[7]$_DFFE_PP_ (sg13g2_sdfrbpq_1)
   [INFO FLW-0991] u_core/u_calibration/u_table/u_macro/A_ADDR[6] at 0.476 ns, driven by u_core/u_calibration/request_address[6]$_DFFE_PP_ (sg13g2_sdfrbpq_1)
   [INFO FLW-0991] u_core/u_scoring_array/g_lane[1].u_lane/u_map/u_macro/A_DIN[53] at 0.486 ns, driven by u_core/u_scoring_array/g_lane[1].u_lane/host_data_q[21]$_DFFE_PP_ (sg13g2_sdfrbpq_2)
   [INFO FLW-0991] u_core/u_scoring_array/g_lane[1].u_lane/u_map/u_macro/A_DIN[44] at 0.466 ns, driven by u_core/u_scoring_array/g_lane[1].u_lane/host_data_q[12]$_DFFE_PP_ (sg13g2_sdfrbpq_2)
   [INFO FLW-0991] u_core/u_scoring_array/g_lane[1].u_lane/u_map/u_macro/A_DIN[37] at 0.486 ns, driven by u_core/u_scoring_array/g_lane[1].u_lane/host_data_q[5]$_DFFE_PP_ (sg13g2_sdfrbpq_2)
   [INFO FLW-0991] u_core/u_scoring_array/g_lane[1].u_lane/u_map/u_macro/A_DIN[35] at 0.484 ns, driven by u_core/u_scoring_array/g_lane[1].u_lane/host_data_q[3]$_DFFE_PP_ (sg13g2_sdfrbpq_2)
   [INFO FLW-0991] u_core/u_scoring_array/g_lane[2].u_lane/u_map/u_macro/A_BIST_DIN[17] at 0.453 ns, driven by u_core/u_scoring_array/g_lane[2].u_lane/u_map/fanout15800 (sg13g2_buf_1)
   [INFO FLW-0991] u_core/u_scoring_array/g_lane[2].u_lane/u_map/u_macro/A_BIST_DIN[8] at 0.453 ns, driven by u_core/u_scoring_array/g_lane[2].u_lane/u_map/fanout15800 (sg13g2_buf_1)
   [INFO FLW-0992] 1 weak buffers sized up for 8 macro inputs above 0.45 ns
   [INFO FLW-0993] 1 cells resized, 2 nets routed again
   [INFO FLW-0994] antenna round 1: 0 nets break the rule

The ECO sized 68 buffers before macro inputs (r013: 56) and its antenna loop reached 0 nets in
its third, checked round. None of the eleven buffer-driven pins that the macro-pin stage sized
in r013 was above 0.45 ns after this ECO. The stage found one buffer of lane 2's map at 0.453 ns, 3 ps over
its threshold and under the limit of 0.595 ns, and so still routed two nets (11.5 minutes, of
which about 8 in the router). Six macro inputs at 0.463 to 0.486 ns are driven straight by
flip-flops, which neither the ECO's round nor the stage sizes (r013: five, 0.465 to 0.494 ns).

Sign-off
--------

The command, ``-j 12 --record``, ran from 04:15:41 to 05:05:43 (50 minutes; LVS ended at 2,543 s
and DRC at 2,997 s; r013: 3,138 and 3,677 s), with the layout and netlist checks beside it:

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, antenna, grid, parasitics,
         electrical (37 of 37), coverage, slack (78 of 78), equiv, macros, corners, crossings,
         clocks (26 of 26), constrained, exceptions, sdc, gatesim, mutants, power, ir, rtl,
         lvs (25 of 25), drc (3 of 3), goals
   OPEN  routing      5 of 6 items passed, 1192 s
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1440.000 105.000 um, clk_sys on TopMetal2 at 1350.000 105.000 um, ... [open: tool: ...]
   figures: ... synth_cells=58321 die_area_um2=7.84e+06 core_area_um2=3.5357e+06 cell_area_um2=1.2373e+06 wire_length_um=4.7938e+06 power_mw=145.48 period_ns=7.142 setup_slack_ns=0.4078 hold_slack_ns=0.085692 ...
   SIGNOFF OPEN kokum_cp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The verdict of r013 again: every check passes except the signal-layer item, whose pending row
starts ``tool:``; the command judged that item on this run's database again, with the same 57
bond-pad nets. DRC counted no marker and noted the kit's 835 Pad.fR markers where each bond pad
meets its I/O cell. ``scripts/drc_macro_edges.py`` on this run's marker files gave r013's table
line for line: 516 NW.b1 on each side of the R2/R3 joint west of the spine and 4 at each end of
those two macros, inside the macros' black boxes, and no M2.b. Mutants 26 of 30 over all modules
(86.7%, 2 others proved equivalent), control 18 of 20.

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
     - +0.408 ns
     - +2.861 ns
     - +4.238 ns
     - +0.166 ns
     - +0.150 ns
     - +0.086 ns
   * - shift, capture
     - +2.265 ns
     - +4.171 ns
     - +5.234 ns
     - +0.166 ns
     - +0.150 ns
     - +0.086 ns

Worst paths (the five worst endpoints of sign-off's ``timing/func/*/sta.tsv``):

.. code-block:: text

   setup, slow corner: slack, endpoint, startpoint
   0.408  u_record_builder/large_record[38]/D              u_config_regs/flush_state[1]
   0.412  g_lane[1].u_lane/operand_b[25]/D                 u_scoring_array/issue_slot_b[3]
   0.417  g_lane[1].u_lane/u_clock_gate/u_cell/GATE        u_config_regs/packet_address[5]  (clock-gating check)
   0.423  u_record_builder/large_record[21]/D              u_config_regs/flush_state[1]
   0.425  u_reorder1/slot_single[237]/D                    u_reorder1/order_shifted
   hold, fast corner
   0.086  u_scoring_array/issue_lanes[1]/SCD               u_scoring_array/sequence_first[1]  (scan data input)
   0.086  u_rx_fifo0/storage[1][47]/SCD                    u_receiver0/word[47]
   0.088  u_config_regs/pairs_count[14]/SCD                u_config_regs/response_data[15]
   0.090  u_reorder1/release_limit[2]/D                    u_config_regs/sort_span_register[2]
   0.091  u_policy_unit/record_size[1]/SCD                 u_scoring_array/stage_last[2]

(Instance names shortened: ``u_core/`` and the ``$_DFF*`` suffixes left out.)

Port slacks (``make port-slacks`` on this run's sign-off folder, mode func):

.. code-block:: text

   group | worst setup slack (ns) | worst hold slack (ns) | hold corner
   rx0_data[15:0], rx0_valid | 8.954 | 0.166 | slow_1p08V_125C
   rx1_data[15:0], rx1_valid | 9.091 | 0.250 | slow_1p08V_125C
   pair_stall | 8.294 | 0.175 | fast_1p32V_m40C
   pair_data[15:0], pair_valid | 2.913 | 2.500 | fast_1p32V_m40C

Sign-off's IR check at the virus load (145.5 mW in all; 121 mW in the core, as the ``ir`` logs
print it): VDD 10.86 mV (0.905%) at (1050.0, 865.6) um and VSS 8.14 mV (0.678%) at
(1034.6, 869.4) um, read from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``; scaled to 1.25
times the load, 13.57 and 10.17 mV against 24 mV. The first-grid IR check and the IR maps were
not run on r014; the grid is that of r013, whose maps are committed with its record.

Own checks
----------

Beside the command, from 04:15:41 to 04:36:27 (21 minutes, ``build/checks/layout_checks.log``):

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
   core 3535689 um2, 72488 standard cells 1237276 um2, macros 701752 um2
   core utilization 54.8%, target 53% +- 3
   UTILIZATION PASS
   MBIST DROP PASS
   SIGNAL LAYERS PASS
   check-reset4state: pair transmitter output register reset to x
   RESET4STATE FAIL: 2 signals unknown after reset
   check-scan: the first flop of chain 3 without scan enable
   chain 3: length 1109, 256 bits compared after 1109 shifts, 122 mismatches
   check-scan: 32 window former flops with scan enable tied high
   capture 0 on clk_core, chain 3: 1045 bits compared, 1 mismatches
   check-mbist-netlist: ring bank 2 with a read data bit stuck at 1
   MBIST FAIL: fail bits 08
   check-utilization: a target of 70%
   UTILIZATION FAIL
   check-signal-layers: a TopMetal1 wire on the pair_valid net
   SIGNAL LAYERS FAIL: 1 shapes on 1 net above Metal5 outside the pad cells
   check-mbist-drop: no supply shapes over ring bank 2
   [WARNING PSM-0039] Unconnected instance u_core/u_ring_bank2/u_macro/VDD! at location (927.920um, 2325.964um).
   the layout and netlist checks failed on their bad inputs

After the command, from 05:05:43 to 05:08:36:

.. code-block:: text

   insertion delay 2.230 to 2.605 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.375 ns (limit 0.6 ns)
   CLK_SYS PASS
   close loop: 9 endpoints, worst setup slack 3.160 ns at the slow corner (clock tree built)
   CLOSE LOOP PASS
   CLK_SYS FAIL
   CLOSE LOOP FAIL
   ... cannot read ...
   PORT SLACKS FAIL: no max slack for pair_stall at slow_1p08V_125C in tests/cases/port_slacks_no_stall/timing/func/slow_1p08V_125C/sta.tsv
   the checks that read sign-off's results failed on their bad inputs

``make signoff`` ended with status 0:

.. code-block:: text

   Command being timed: "make signoff NUM_CORES=12"
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:13:29
   Maximum resident set size (kbytes): 16168056
   Exit status: 0

Time
----

.. list-table:: ``make signoff`` from a clean checkout
   :header-rows: 1

   * - Run
     - Threads, machine
     - To the GDS
     - Sign-off command
     - Own checks after the command
     - In all
   * - r007
     - 12, a faster machine
     - not recorded apart
     - with the kit's extra DRC rules (2 h 39 min of it)
     -
     - 6 h 14 min
   * - r011
     - 8, this machine
     - 3 h 57 min
     - 58 min
     - 24 min
     - 5 h 19 min
   * - r013
     - 12, this machine
     - 3 h 41 min
     - 61 min
     - 26 min
     - 5 h 08 min
   * - r014
     - 12, this machine
     - 2 h 21 min
     - 50 min
     - 3 min (21 min beside the command)
     - 3 h 13 min

``make signoff`` from a clean checkout took 3 h 13 min 29 s, under the 5-hour aim. Of the 1 h 55
min less than r013, the order of the checks gave 23 minutes and the ECO's sizing about 20 minutes
of the macro-pin stage; the rest came from the same stages running faster than in r013 on the
same machine, which this run does not explain. Had every unchanged stage taken r013's time, the
run would have taken about 4 h 25 min. The command itself was 11 minutes shorter (its DRC ended at
2,997 s against 3,677 s) with the checks running beside it.

Release run
-----------

``signoff run signoff/kokum_cp.toml --release -j 8 --out build/signoff/release`` ran in r014's
checkout once the recorded run had written ``runs/signoff.csv``, from 05:09:34 to 05:53:32
(44 minutes), beside ``make views NUM_CORES=3`` (152 s) and, from 05:30, ``.ci/run`` on a clean
clone of commit 2d67828:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, antenna, coverage, crossings, equiv,
         grid, macros, parasitics, electrical, corners, slack, gatesim, power, clocks,
         constrained, exceptions, sdc, ir, mutants, rtl, lvs, drc, goals
   FAIL  routing      5 of 6 items passed, 1054 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kokum_cp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

As for r013: every release bar is met except the signal-layer item, whose pending row starts
``tool:`` and which fails a release because a release allows nothing open, and every recorded
figure repeated. ``.ci/run`` passed beside it (7 of 7 steps, 14 min 43 s).

Before and after
----------------

.. list-table:: runs r007 (first sign-off), r013 and r014
   :header-rows: 1

   * - Class
     - Run r007
     - Run r013
     - Run r014
   * - verdict
     - SIGNOFF FAIL (slack, electrical, clocks, drc, routing, rtl)
     - SIGNOFF OPEN, open only routing (tool row)
     - SIGNOFF OPEN, open only routing (tool row)
   * - setup, func and mbist, slow corner
     - -1.720 ns, 137 endpoints, TNS -88.2 ns
     - +0.379 ns, TNS 0
     - +0.408 ns, TNS 0
   * - setup and recovery, shift and capture
     - -0.083 ns and -0.281 ns
     - +2.319 ns
     - +2.265 ns
   * - hold, fast corner
     - -0.023 ns, 2 endpoints
     - +0.085 ns
     - +0.086 ns
   * - slew, capacitance
     - 47 and 10 pins over
     - none (electrical 37 of 37)
     - none (electrical 37 of 37)
   * - clock-pin slew, typical corner
     - 204.5 ps at 2 pins
     - passed (clocks 26 of 26)
     - passed (clocks 26 of 26)
   * - drc, lvs
     - 47 (density 45, NW.b1 2); clean
     - clean; clean
     - clean; clean
   * - ``clk_sys`` insertion and skew (check-clk-sys)
     - 2.429 to 3.058 ns, 0.628 ns
     - 2.225 to 2.607 ns, 0.382 ns
     - 2.230 to 2.605 ns, 0.375 ns
   * - core utilization (check-utilization)
     - 55.2%
     - 54.8%
     - 54.8%
   * - IR drop at the virus load, VDD / VSS
     - 15.3 / 9.2 mV, first grid
     - 10.85 / 8.13 mV
     - 10.86 / 8.14 mV
   * - mutants, all modules / control
     - 25 of 30 / 16 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - ``make signoff`` from a clean checkout
     - 6 h 14 min, twelve threads
     - 5 h 08 min, twelve threads
     - 3 h 13 min, twelve threads

Layout
------

.. image:: routing_r014.png

``runs/routing_r014.png`` is ``make image ODB=build/flow/results/ihp-sg13g2/kokum_cp/base/6_final.odb``
on this run's final database, reduced to 480 pixels and 16 colours.
