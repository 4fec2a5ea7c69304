=====================================================================================
r025: release 1.2 from a clean checkout, the ECO's sign-off OPEN only on the tool row
=====================================================================================

Run r025 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 7b00746, with ``build/`` a
link to an empty folder, from 14:26:41 to 16:27:34 on 2026-12-23: 2 h 00 min 52 s, under the
5-hour aim, exit status 0. It built release 1.1, signed it off with every own check, ran the
functional ECO of release 1.2 on its final database, and signed off the ECO (``kokum_cp-eco1``)
with every own check on the ECO's database, netlist and sign-off folder. CI (``.ci/run``, four
threads in the flow step) shared the machine twice: from 14:27 to 14:33 (commit 7b00746, its
flow step stopped on a missing kit root, which commit f68fb5b mends) and from 14:55 to 15:07
(commit f68fb5b, 10 of 10 steps passed), during release 1.1's global and detailed routes. The release run followed on the same build (section Release run).

``kokum_cp-eco1`` gave **SIGNOFF OPEN** with 29 checks passed and open only the signal-layer
item, whose row starts ``tool:``; ``frozen`` and ``equiv`` pass, and so does every own check.

Stages
------

.. list-table:: wall time of each stage (twelve threads; file times of the stage results)
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - release 1.1 to global route
     - 14:52
     - as in run r021
   * - release 1.1's detailed route, ECO, final report, GDS
     - 15:27
     - ``6_final.def`` sha256 b773e6f9..., not run r021's 9c699d79... (section Release 1.1 in
       this build)
   * - release 1.1's sign-off (beside the ECO) and own checks
     - 15:56
     - SIGNOFF OPEN, 28 passed, open only the tool row; every own check passes
   * - reference synthesis of the patched RTL
     - 15:28
     - 58,681 cells
   * - ECO stage (``eco/functional_eco.tcl``)
     - 15:43
     - section The ECO stage
   * - repair round on sign-off's extraction (``eco/repair_round.tcl``)
     - 15:46
     - nothing to repair
   * - final report, GDS, seal ring and fill of the ECO
     - 15:49
     -
   * - sign-off of ``kokum_cp-eco1`` and its own checks
     - 16:27
     - section Sign-off of kokum_cp-eco1

The ECO stage
-------------

From ``6_0_eco.log`` and ``6_1_repair.log`` of the ECO variant (lines shortened):

.. code-block:: text

   [INFO FLW-1001] 70283 cells of the start database kept in place
   [INFO FLW-1002] 191189 metal fill shapes removed
   [INFO FLW-1011] 58 registers and 322 cells of the reference's cones created
   [INFO FLW-1027] response bit 0 set: 2 pins forced, 0.388 ns of setup slack expected
   [INFO FLW-1027] response bit 0 clear: 2 pins forced, 2.023 ns of setup slack expected
   [INFO FLW-1027] response bit 1 set: 2 pins forced, 2.698 ns of setup slack expected
   ... (bits 2 to 31: 0.303 to 2.729 ns expected)
   [INFO FLW-1028] 42 pins forced for the read of 0x1A and the identifier
   [INFO FLW-1037] u_core/u_time_merge: 188 cells of 2945 um2 in the window (910.0 1130.0) to (1010.0 1230.0) um, 76 um from its home, 6186 um2 free
   [INFO FLW-1037] u_core/u_config_regs: 192 cells of 3331 um2 in the window (1180.0 1080.0) to (1280.0 1180.0) um, 237 um from its home, 6780 um2 free
   [INFO FLW-1013] 80 start nets tapped, 30 of them through a buffer, 1 scan loads moved behind one
   [INFO FLW-1038] 496 cells of the cones, taps and reads placed, no start cell moved
   [INFO FLW-1031] u_core/u_time_merge: clknet_8_25_0_clk_core_in_regs has no room for 8 leaves, eco1_clock_u_core_u_time_merge added beside its driver from clknet_7_12_0_clk_core_in_regs
   [INFO FLW-1031] u_core/u_config_regs: clknet_8_52_0_clk_core_in_regs has no room for 8 leaves, eco1_clock_u_core_u_config_regs added beside its driver from clknet_7_26_0_clk_core_in_regs
   [INFO FLW-1020] RESET_B: the nets above the leaves have room for 0 clusters, 2 levels added from reset_tree_u_core_core_logic_reset_n_root_out
   [INFO FLW-1020] SCE: the nets above the leaves have room for 3 clusters, 1 levels added from scan_enable_2_17
   ... (32 FLW-1016 lines: 16 clock clusters of 3 or 4 registers, 8 reset and 8 scan-enable clusters of 6 to 8)
   [INFO FLW-1017] 26 registers of u_core/u_time_merge chained from u_core/u_reorder1/held_single\[11\]$_DFFE_PP_ to u_core/u_reorder1/held_single\[12\]$_DFFE_PP_
   [INFO FLW-1017] 32 registers of u_core/u_config_regs chained from u_core/u_reorder1/slot_single\[166\]$_DFFE_PP_ to u_core/u_reorder1/slot_single\[86\]$_DFFE_PP_
   [INFO FLW-1019] 533 new cells placed, 37 of them for the clock, reset and scan-enable trees, no start cell moved
   [INFO FLW-1039] eco1_clock_leaf_0: 4 loads over 49.0 x 22.0 um
   ... (15 FLW-1039 lines more: 3 or 4 loads each, the widest 70.0 x 37.0, 59.0 x 63.0 and 33.0 x 78.0 um)
   [INFO FLW-1022] 554 cells added after the repair
   [INFO FLW-1023] 6_0_eco: 637 nets to route, 83 of them routed before
   [INFO FLW-1024] 6_0_eco: antenna round 1: 4 nets break the rule
   [INFO FLW-1024] 6_0_eco: antenna round 2: 0 nets break the rule
   [INFO FLW-1035] 83 nets of the start database routed again
   [INFO FLW-1105] sign-off's extraction of the functional ECO: worst setup 0.022 ns and hold 0.061 ns through 637 pins that the ECO added or tapped (whole design: setup -0.048 ns at the slow corner, hold 0.042 ns at the fast one)
   [INFO FLW-1106] nothing to repair: the database passes unchanged
   [INFO FLW-1109] 0 nets of release 1.1 routed again in the repair round

FLW-1105 is the flow's OpenROAD session on sign-off's SPEF of the filled database; on the same
SPEF sign-off reads the whole design at +0.078 ns where that session reads -0.048 ns, which is
why the round's setup margin is 0 (commit 603ed65).

Sign-off of kokum_cp-eco1
-------------------------

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), placement, structure, antenna, grid, crossings,
         equiv (6 of 6), parasitics, electrical (37 of 37), corners, slack (78 of 78), macros,
         constrained, clocks (26 of 26), sdc, gatesim, exceptions, coverage, frozen (4 of 4),
         power, mutants, ir, rtl, drc (3 of 3), lvs (25 of 25), goals (6 of 6)
   OPEN  routing      5 of 6 items passed, 707 s
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1373.000 105.000 um, ...
   frozen  ports, pins, outline, placement: 0 changes each
   goals   cells_moved 0 (at most 0), cells_added 554 (at most 720), throughput 33.33, lost 0,
           two-single latency 9 cycles, die 7.1076e+06 um2
   figures: cells_added=554 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1011
            synth_cells=58681 cell_area_um2=1.2042e+06 power_mw=122.1 setup_slack_ns=0.078247
            hold_slack_ns=0.062328 timed_endpoints=81954 clock_slew_ps=77.119
   SIGNOFF OPEN kokum_cp-eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Mutants on the patched design: 86.7% killed (control 90.0%); coverage: lines 99.5%, branches
97.3% (sign-off's figures).

Release 1.1 in this build
-------------------------

Release 1.1's ``6_final.def`` in this run is not run r021's: its sha256 starts b773e6f9, the
same as run r023's, where runs r021, r022 and r024 gave 9c699d79, all in clones whose paths
have the same length, at twelve threads. The global routes were not compared. Release 1.1's
sign-off in this run gave SIGNOFF OPEN with 28 passed, setup +0.078 ns (run r021 +0.155 ns),
hold +0.0625 ns (+0.0639), 121.41 mW, and every own check passed. The ECO is built on this
build's database, as ``make`` does from any checkout, and the frozen check compares with it. A
cause was not found. One that was not tested: the process environment (its size moves the main
thread's stack, which address-space randomization off does not fix), which differed between the
runs' shells.

Before and after
----------------

.. list-table:: run r021 (release 1.1 as released), release 1.1 rebuilt in this run, and the ECO; sign-off's extraction
   :header-rows: 1

   * - Figure
     - Run r021
     - Release 1.1, run r025
     - ECO, run r025
   * - setup func and mbist, slow / typical / fast
     - +0.155 / +2.707 / +4.100 ns
     - +0.078 / +2.624 / +4.073 ns
     - +0.078 / +2.624 / +4.074 ns
   * - setup shift and capture, slow / typical / fast
     - +2.049 / +4.092 / +5.211 ns
     - +2.141 / +4.145 / +5.237 ns
     - +2.141 / +4.145 / +5.237 ns
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - hold, every mode, slow / typical / fast
     - +0.206 / +0.127 / +0.064 ns
     - +0.202 / +0.119 / +0.0625 ns
     - +0.202 / +0.119 / +0.0623 ns
   * - worst setup path (func, slow)
     - policy unit, ``resolve_buffer`` to ``winner_magnitude``
     - the same, to ``winner_magnitude[61]``
     - the same, +0.0782 ns
   * - worst setup through the ECO's cells (func, slow, sign-off's ``sta.tsv``)
     -
     -
     - +0.181 ns at ``response_data[17]/D`` from ``packet_address[5]``; ``previous_time[12]/D``
       +0.383 ns; the counter's carry chain ``order_errors_count[0]`` to ``[31]`` +0.517 ns
       (run r022: -0.865 ns)
   * - worst hold at the new registers (fast)
     -
     -
     - +0.085 ns at ``previous_time[10]/SCD`` (scan link from ``u_reorder1/held_single[11]``)
   * - response-data D pins, worst setup (sign-off's ``sta.tsv``)
     -
     - +0.290 ns
     - +0.181 ns
   * - tapped nets, worst setup at their loads (``make eco-tapped-slacks``: OpenROAD session on
       each sign-off SPEF, slow, func): merge output ``merged_single`` / ``merged_ready`` /
       packet address / packet state / ``window_open`` D / response-data D
     - +5.159 / +0.500 / - / - / - / +0.175 ns (run r022's session)
     - +5.153 / +0.560 / +0.239 / +0.130 / +3.425 / +0.130 ns
     - +3.455 / +0.246 / +0.058 / +0.022 / +0.832 / +0.022 ns
   * - cells added / removed / resized / moved (frozen)
     -
     -
     - 554 / 0 / 0 / 0 (goal at most 720), and 9 antenna diodes and 445 filler cells
   * - nets rerouted (frozen; the ECO destroyed the wires of 83 start nets)
     -
     -
     - 1,011 (run r022: 1,438)
   * - standard-cell area, placed cells
     - 1,195,846 um2, 72,811
     - 1,195,786 um2, 72,808
     - 1,204,203 um2, 73,371
   * - utilization (check-utilization)
     - 51.9%
     - 51.9%
     - 52.1%
   * - power at the virus load
     - 121.42 mW
     - 121.41 mW
     - 122.10 mW
   * - IR drop VDD / VSS at the virus load (ir-maps)
     - 7.52 / 5.40 mV
     - 7.51 / 5.40 mV
     - 7.57 / 5.44 mV (0.631 / 0.453%)
   * - IR drop VDD / VSS at 1.25 times, scaled (ir-maps)
     - 9.40 / 6.75 mV
     - 9.38 / 6.75 mV
     - 9.46 / 6.80 mV (0.789 / 0.567%)
   * - clock slew at register pins, typical
     - at most 150 ps met
     - 77.1 ps
     - 77.1 ps
   * - scan chains (check-scan)
     - 1,108 to 1,109 flops
     - 1,108 to 1,109 flops
     - 1,108 to 1,166 flops (chain 4 took all 58), 5.0% apart (limit 10%)
   * - ``clk_sys`` insertion / skew (check-clk-sys)
     - 2.096 to 2.411 ns / 0.315 ns
     - 2.096 to 2.412 ns / 0.316 ns
     - 2.096 to 2.420 ns / 0.324 ns
   * - window-close loop (check-close-loop)
     - +3.400 ns
     - +3.425 ns
     - +3.084 ns
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
     - clean, clean, 0

The tapped nets lose setup because the ECO adds loads to them and reads the response register's
D pins through new forcing gates. Packet state and the response-data D pins keep +0.022 ns in
the OpenROAD session, which reads 0.11 to 0.16 ns below sign-off on the same SPEF (sign-off:
+0.181 ns at the response-data D pins).

Own checks on the ECO's database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO (run r025)
   * - ``check-reset4state`` (patched RTL)
     - RESET4STATE PASS
   * - ``check-scan``
     - SCAN SHIFT PASS and SCAN CAPTURE PASS, 8 chains, 8,928 of 8,928 scan flops on chains
   * - ``check-mbist-netlist``
     - MBIST PASS, ID 4b435032; every macro passes
   * - ``check-utilization``
     - UTILIZATION PASS, 52.1%
   * - ``check-mbist-drop``
     - MBIST DROP PASS, at most 0.009% at a macro
   * - ``check-signal-layers``
     - SIGNAL LAYERS PASS
   * - floorplan and scan settings (``eco-check-floorplan``, stage final)
     - passed: utilization 52.1%, chains 1,108 to 1,166 (5.0%)
   * - ``check-clk-sys``
     - CLK_SYS PASS, 2.096 to 2.420 ns, skew 0.324 ns
   * - ``check-close-loop``
     - CLOSE LOOP PASS, +3.084 ns
   * - ``ir-maps`` (release 1.1 of this build beside the ECO)
     - IR MAPS PASS
   * - ``eco-check-clock``
     - ECO CLOCK PASS: the 26 new registers of the time merge at 3.000 to 3.030 ns beside 29
       registers of release 1.1 on the neighbouring leaves at 3.017 to 3.092 ns, skew 0.092 ns;
       the 32 of the configuration registers at 2.997 to 3.015 ns beside 25 at 2.919 to 2.939
       ns, skew 0.096 ns (slow corner); the clock path that it prints for a register of each
       module comes from ``clknet_7_12_0`` and ``clknet_7_26_0`` of the ungated ``clk_core`` tree,
       and the check fails any new register behind the configuration clock gate
   * - bad-input cases
     - each failed as it must: RESET4STATE FAIL, scan chain 3 with 134 mismatches, MBIST FAIL,
       UTILIZATION FAIL, SIGNAL LAYERS FAIL, MBIST DROP on a macro without supply, CLK_SYS FAIL,
       CLOSE LOOP FAIL, the unreadable IR row, PORT SLACKS FAIL, and ECO CLOCK FAIL on the
       response-data register behind the configuration clock gate

Picture
-------

``runs/eco_cells_r025.png``: the cells that the ECO added, by unit, over release 1.1's cells in
grey (``make pictures PICTURE_KINDS=eco ODB=build/flow/results/ihp-sg13g2/kokum_cp/eco1/6_final.odb
PICTURES_START=build/flow/results/ihp-sg13g2/kokum_cp/base/6_final.odb`` on this run's build).
Its count of 563 is every cell that release 1.1's database lacks, fillers aside: the 554 that the
frozen check counts and 9 antenna diodes (a count of the two databases' instances by master).

.. image:: eco_cells_r025.png
   :width: 600

Runs before it
--------------

Run r023 (clean clone of commit 6bda036, ``make signoff NUM_CORES=12``, with development jobs of
the ECO beside it) built release 1.1 again, but its ``6_final.def`` differed from run r021's
(the cause was not found; the global route was not compared). Its sign-off gave SIGNOFF OPEN with
28 passed, setup +0.078 ns and hold +0.0625 ns. The ECO stage placed and routed the new cells
(paths through them +0.022 ns of setup and +0.061 ns of hold in the flow's session), and the
repair round then stopped with RSZ-3006 in ``repair_design`` on the new net
``order_errors_count[0]``, whose load ``u_reorder1/slot_single[86]``'s SCD pin is a scan link of
release 1.1 and dont_touch. Commit 603ed65 leaves ``repair_design`` out of the round (its slew,
capacitance and fanout were met before it) and sets the round's setup margin to 0, since the
flow's session read 0.11 to 0.13 ns worse than sign-off on the same SPEF. On run r023's
databases after that commit, the ECO's GDS and sign-off's slack, clocks, electrical, frozen,
equiv and antenna checks passed: setup +0.078 ns, hold +0.062 ns, clock slew at most 77 ps.

Run r024 (clean clone of commit 603ed65, ``make signoff NUM_CORES=12``, 1 h 51 min, nothing else
running) built release 1.1 to the same ``6_final.def`` as run r021 and repeated its sign-off
figures, and ``kokum_cp-eco1`` gave SIGNOFF OPEN with 29 checks passed and open only the
signal-layer tool row (setup +0.1546 ns, hold +0.0638 ns, 122.11 mW). Every own check passed on
the ECO's database, but its IR maps compared the ECO's sign-off folder with itself: the check's
sub-make took ``SIGNOFF_OUT`` from the ECO's settings, so the side labelled release 1.1 read the
ECO's drop. Commit 7b00746 names release 1.1's folder apart. The machine was replaced before
run r024's release run and records, its build went with it, and run r025 repeats it.

Release run
-----------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` on the same build and clone, from 16:32:28
to 17:31:09 (58 min 41 s; every stage up to date, so only the two sign-offs and the own checks
ran again). ``runs/signoff.csv`` is the record that the recorded run wrote for both levels, which
this run compared:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kokum_cp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
   ...
   FAIL  routing      5 of 6 items passed, 655 s
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1373.000 105.000 um, ...
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kokum_cp-eco1 (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

Every own check passed again on both levels, with every bad-input case failing as it must
(IR MAPS PASS and ECO CLOCK PASS on the ECO), and make stopped with status 2 because the command
failed the release on the signal-layer item. A release allows no open item, so this is the
verdict of release 1.2: not signed off, for the tool row alone.

Tool row
--------

The signal-layer item (``routing:top_layer``) was judged again by signoff 1.6d, the version on
this machine, in both sign-offs and both release runs of this run, and alone on run r022's
release 1.1 database before it (438 s): the same 57 bond-pad nets each time, so the rows starting
``tool:`` in ``tb/pending`` stay, and ``check-signal-layers`` stands in.

Hand-off views
--------------

``make views-eco1`` on this run's build after the release run (1 min 40 s) wrote the GDS (189.0
MB), LEF, the netlist with and without supplies, the SDC of each mode, the SPEF of each corner
(81.4 MB) and a Liberty view of each corner, each in a session of its own corner, into
``build/views_eco1``. Its LEF is byte for byte the LEF that ``make views`` writes from release
1.1's database of the same build: nothing changes at the pins.
