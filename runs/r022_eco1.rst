===========================================================================================
r022: release 1.2's ECO on release 1.1's rebuilt database, equivalent but not timing-closed
===========================================================================================

Run r022 built release 1.1 in a fresh clone with ``build/`` linked to an empty folder and then ran
the ECO of release 1.2 (ORDER_ERRORS at 0x1A and the identifier 0x4B435032) on its final
database, at twelve threads. The ECO's database is equivalent to the patched RTL, no cell of
release 1.1 moved, and DRC, LVS, IR drop and every functional check pass. Its sign-off fails on
setup at the slow corner (-0.865 ns on the counter's carry chain) and on clock slew at 24 of the
new registers' clock pins (up to 322 ps against 150 ps), so release 1.2 is not released.

How it ran
----------

The run did not go as one ``make signoff``:

* The clone of commit 40423ec ran ``make gds NUM_CORES=12`` from 00:36 to 01:44 (68 min). Its
  ``6_final.def`` has the same hash as run r021's, so the database is release 1.1's exactly; the
  clone's path has the length of run r021's.
* The clone was then moved to commit 38fd114, whose changes touch no input of release 1.1's
  stages, and ``make signoff NUM_CORES=12`` ran from 03:44. Release 1.1's final stage ran again
  (``flow/signoff.mk`` had changed), and its sign-off gave SIGNOFF OPEN with 28 passed and
  figures equal to run r021's (setup +0.155 ns, hold +0.064 ns, 121.42 mW, VDD 7.52 mV).
* The ECO stage ran beside it from 03:49. At 03:54 a ``pkill`` aimed at a trial in another
  checkout also ended this run's make process for the stage; its OpenROAD session went on and
  finished at 04:48 with its databases written (its log is ``build/eco1/build.log``).
  ``make signoff`` meanwhile found the stage failed and started it again at 04:24, and that
  second session was stopped at 04:31. The stage's stamp was then touched by hand, and
  ``make signoff-eco1 NUM_CORES=12`` ran from 04:50 on commit bc9bd60, which fixes the ECO's
  final stage (it copied a ``5_route.sdc`` that the ECO variant does not have).
* The own checks that failed for reasons of the checks themselves (below) were fixed in commit
  747e415 and run again on the same ECO database.

A trial of the same script on a copy of run r021's database, in the main checkout, gave the same
stage lines (the same -3.489 ns before the repair on the extraction and the same 46 cells of
that repair) before it was stopped.

The ECO stage
-------------

.. code-block:: text

   [INFO FLW-1001] 70284 cells of the start database kept in place
   [INFO FLW-1002] 190925 metal fill shapes removed
   [INFO FLW-1011] 58 registers and 322 cells of the reference's cones created
   [INFO FLW-1028] 42 pins forced for the read of 0x1A and the identifier
   [INFO FLW-1013] 80 start nets tapped, 30 of them through a buffer, 1 scan loads moved behind one
   [INFO FLW-1031] u_core/u_time_merge: clknet_8_25_0_clk_core_in_regs has no room for 4 leaves, eco1_clock_u_core_u_time_merge added beside its driver from clknet_7_12_0_clk_core_in_regs
   [INFO FLW-1031] u_core/u_config_regs: clknet_8_52_0_clk_core_in_regs has no room for 4 leaves, eco1_clock_u_core_u_config_regs added beside its driver from clknet_7_26_0_clk_core_in_regs
   [INFO FLW-1020] RESET_B: the nets above the leaves have room for 0 clusters, 2 levels added from reset_tree_u_core_core_logic_reset_n_root_out
   [INFO FLW-1020] SCE: the nets above the leaves have room for 3 clusters, 1 levels added from scan_enable_2_17
   [INFO FLW-1017] 26 registers of u_core/u_time_merge chained from u_core/u_reorder1/held_valid$_DFFE_PN0P_ to u_core/u_time_merge/merged_valid$_DFFE_PN0P_
   [INFO FLW-1017] 32 registers of u_core/u_config_regs chained from u_core/u_config_regs/pairs_count\[2\]$_DFF_PN0_ to u_core/u_config_regs/pairs_count\[0\]$_DFF_PN0_
   [INFO FLW-1019] 525 new cells placed, no start cell moved
   [INFO FLW-1022] 555 cells added after the repair
   [INFO FLW-1023] 6_0_eco: 638 nets to route, 83 of them routed before
   [INFO FLW-1024] 6_0_eco: antenna round 1: 6 nets break the rule
   [INFO FLW-1024] 6_0_eco: antenna round 2: 0 nets break the rule
   [INFO FLW-1033] routed and extracted: setup -3.489 ns, hold 0.040 ns
   [INFO FLW-1034] 46 cells new or resized by the repair on the extraction
   [INFO FLW-1023] 6_0_eco_repair: 123 nets to route, 111 of them routed before
   [INFO FLW-1024] 6_0_eco_repair: antenna round 1: 1 nets break the rule
   [INFO FLW-1035] 83 nets of the start database routed again

Sign-off of kokum_cp-eco1
-------------------------

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, antenna, grid, equiv, parasitics,
         electrical (37 of 37), crossings, corners, macros, constrained, sdc, exceptions,
         gatesim, frozen (4 of 4), coverage, mutants, power, ir, rtl, drc (3 of 3), lvs (25 of 25),
         goals (6 of 6)
   FAIL  slack   76 of 78: setup/func and setup/mbist at slow_1p08V_125C -0.86547 ns,
         order_errors_count[2]/Q to order_errors_count[31]/D; 6 of 19081 endpoints miss, by 2.619 ns in all
   FAIL  clocks  22 of 26: slew at typ_1p20V_25C 322.25 ps (at most 150) at order_errors_count[4]/CLK;
         24 of 8936 pins over, in every mode
   FAIL  routing 5 of 6: top_layer, the 57 bond-pad nets of release 1.1 (the tool row was listed
         only for kokum_cp when this ran; it is listed for kokum_cp-eco1 since)
   figures: synth_cells=58681 cell_area_um2=1.2045e+06 power_mw=122.17 setup_slack_ns=-0.86547 hold_slack_ns=0.065221
   SIGNOFF FAIL kokum_cp-eco1 (not signed off): 27 passed; failed: routing, slack, clocks

.. list-table:: release 1.1 (run r021, and its rebuild in this run) and the ECO, sign-off's extraction
   :header-rows: 1

   * - Figure
     - Run r021
     - ECO, run r022
   * - setup func and mbist, slow / typical / fast
     - +0.155 / +2.707 / +4.100 ns
     - -0.865 / +2.339 / +4.083 ns (TNS -2.619 ns at slow, 6 endpoints)
   * - setup shift and capture, slow / typical / fast
     - +2.049 / +4.092 / +5.211 ns
     - the same
   * - hold, every mode, slow / typical / fast
     - +0.206 / +0.127 / +0.064 ns
     - +0.206 / +0.127 / +0.065 ns
   * - slack at the loads of the merge output ``merged_single``
     - +5.159 ns
     - +0.472 ns (the new subtraction)
   * - slack at the loads of ``merged_ready``
     - +0.500 ns
     - +0.129 ns
   * - slack at the response-data D pins
     - +0.175 ns
     - -0.002 ns
   * - cells added / removed / resized / moved (frozen)
     -
     - 567 / 0 / 0 / 0 (goal at most 720)
   * - nets rerouted (frozen; the ECO destroyed the wires of 83 start nets)
     -
     - 1,438
   * - standard-cell area, cells
     - 1,195,846 um2, 72,811
     - 1,204,495 um2, 73,385
   * - utilization (check-utilization)
     - 51.9%
     - 52.1%
   * - power at the virus load
     - 121.4 mW
     - 122.2 mW
   * - IR drop VDD / VSS at the virus load
     - 7.52 / 5.40 mV
     - 7.59 / 5.45 mV (0.63 / 0.45%); 9.49 / 6.81 mV at 1.25 times, scaled
   * - scan chains (check-scan)
     - 1,108 to 1,109 flops
     - 1,108 to 1,140 flops (chains 3 and 4 took 26 and 32), 2.9% apart
   * - ``clk_sys`` insertion / skew (check-clk-sys)
     - 2.096 to 2.411 ns / 0.315 ns
     - 2.097 to 2.411 ns / 0.314 ns
   * - window-close loop (check-close-loop)
     - +3.400 ns
     - +2.984 ns: the ECO reads the idle close at ``window_open``'s D net, which is in the loop
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0

The tapped nets' slacks come from a session that read each database with its sign-off SPEF at
the slow corner and the func constraints.

Cause of the misses
-------------------

The counter's next-state cone, copied from the reference netlist, is a carry chain twenty gates
deep that synthesis sized for short wires. Legalization spread the 32 counter flops and their
cone over about 200 x 280 um of the configuration registers' area, so the chain's nets are long
(the last gate drives 91 fF) and it ends 0.865 ns late. The clusters of eight registers that
share a new leaf buffer were formed before legalization, which spread them too, and the worst
leaf drives 260 fF at 0.42 ns of slew at the slow corner. The repair on the ECO's own extraction
read the changed nets on the placement estimate and stopped at +0.030 ns there.

Not done in this run: a repair round that reads its own changes from a new extraction, leaf
clusters formed after legalization, a counter cone resynthesized for delay, or a placement
region that keeps the counter together.

Own checks on the ECO's database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO
   * - ``check-reset4state`` (patched RTL)
     - RESET4STATE PASS
   * - ``check-scan``
     - SCAN SHIFT PASS and SCAN CAPTURE PASS, 8 chains
   * - ``check-mbist-netlist``
     - failed first on its own expected ID, 0x4B435031; the netlist read 4b435032. With the
       expected ID as a setting (commit 747e415): MBIST PASS
   * - ``check-utilization``
     - UTILIZATION PASS, 52.1%
   * - ``check-mbist-drop``
     - MBIST DROP PASS
   * - ``check-signal-layers``
     - SIGNAL LAYERS PASS
   * - ``check-clk-sys``
     - CLK_SYS PASS
   * - ``check-close-loop``
     - CLOSE LOOP PASS
   * - ``ir-maps`` (release 1.1 beside the ECO)
     - IR MAPS PASS
   * - floorplan and scan settings (``check-floorplan --stage final``)
     - failed: its clock trace stopped at the ``clk_sys`` tree's delay cells, which release 1.1
       has too (the check had only run at global placement). Fixed in commit 747e415, and then
       passed on this database
   * - ``eco-check-clock``
     - crashed (OpenROAD segmentation fault) in the report of the insertion; not fixed
   * - bad-input cases
     - the reset case first failed for a reason of its own (the ECO's RTL list kept a second
       pair transmitter); fixed in commit 747e415, and its run again is below. The ECO clock
       case did not reach its message because of the crash

Checks run again after commit 747e415
-------------------------------------

``make check-mbist-netlist eco-check-floorplan test-checks-layout`` with the ECO's settings on the
same database: MBIST PASS (ID reads 4b435032), and the layout cases failed as they must
(RESET4STATE FAIL on the X source; scan chain 3 with 134 mismatches), and the floorplan and scan
settings check passed ("utilization 52.1% measured ... floorplan checks passed"). The rest of the
bad-input cases of that target had not finished when this record was written.

Picture
-------

``runs/eco_cells_r022.png``: the cells that the ECO added, by unit, over release 1.1's cells in
grey around the window channel (``make pictures PICTURE_KINDS=eco ODB=... PICTURES_START=...`` with release 1.1's final database as the start).

Release run
-----------

Not run: the recorded run failed, so no release of 1.2 was made.
