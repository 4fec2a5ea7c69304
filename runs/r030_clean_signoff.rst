==================================================================================================
r030: release 1.4, the merge repaired for waiting packets and Q, SIGNOFF OPEN only on the tool row
==================================================================================================

Run r030 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 507ab9b, with ``build/`` a
link to an empty folder, from 07:35:45 to 09:37:11 on 2026-12-24: 2 h 01 min 26 s, exit status 0.
It lays out the RTL with the arrival stamps, the backup behind a waiting packet and the merge's
old-head rule (Kokum-CP Specification, sections Front end, Sorting queues and Merge and window
former; design review, section Release 1.4 merge repair). Floorplan, grid, clock trees and
constraints are release 1.1's. A second run (the trial of the macro-pin fix below, three threads)
and run r029's sign-off shared the machine for parts of it.

The command gave **SIGNOFF OPEN** with 28 checks passed and open only ``routing:top_layer``, the
row starting ``tool:``. Every own check passes, and each fails on its bad input.

Cause and fix
-------------

Release 1.3's sorting queue was backed up only by a full queue, so a single waiting behind a
configuration packet that waited for room in the pair FIFO did not hold off the timeout release of
the singles already queued, and one of them could leave ahead of it (case N1). After a single of
the other port had passed, the merge made a backlog wait MERGE_HOLDOFF again, and the backlog's
last single waited a whole SORT_TIMEOUT after it entered its queue, so records came after Q
(case M5, N2). A single behind a waiting packet now backs its port up, every receive FIFO word is
stamped when it becomes visible and a late single's deadline counts from that stamp, and a head
whose wait the other side restarted may go alone once it is old and the other port holds no
single.

Run r029 (commit 3132518, the RTL and the first three bench cases) built the same layout through
the ECO and failed sign-off on two items. ``mutants`` caught 25 of 30 (bar 26): two changes of the
new logic survived, and two bench cases were added for them (Kokum-CP Verification, section
Release 1.4). ``electrical`` failed on two pins behind ``sg13g2_dlygate4sd3_1`` cells of the
ECO's hold repair:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_ring_bank1/u_macro/A_BIST_ADDR[4] 0.6626 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_policy_unit/hold19896/X 310.8 fF (at most 300)

Delay cells have one drive strength, so the macro-pin stage now gives each delay cell whose
output is above 0.45 ns an ``sg13g2_buf_4`` that takes over its loads (commit 507ab9b). On a copy
of run r029's build that stage, the final report and ``signoff --only electrical,slack`` gave
electrical 37 of 37 and setup +0.132 ns. This run's ECO gave the same extraction figures as
run r029's, and its macro-pin stage then did the same:

.. code-block:: text

   [INFO FLW-0954] round 0 extracted: setup -0.404 ns (TNS -13.11 ns), hold 0.031 ns, 471 slew, 18 capacitance, 0 fanout violations
   [INFO FLW-0954] round 1 extracted: setup -0.006 ns (TNS -0.01 ns), hold 0.051 ns, 69 slew, 18 capacitance, 0 fanout violations
   [INFO FLW-0992] 0 weak buffers sized up for 4 macro inputs above 0.45 ns
   [INFO FLW-0995] u_core/u_ring_bank1/hold19595 (sg13g2_dlygate4sd3_1) at 0.501 ns into 2 loads
   [INFO FLW-0995] u_core/u_policy_unit/hold19896 (sg13g2_dlygate4sd3_1) at 1.968 ns into 3 loads
   [INFO FLW-0996] 6 delay cells above 0.45 ns given a buffer
   [INFO FLW-0993] 6 cells new or resized, 12 nets routed again

Synthesis gives 62,069 cells against release 1.3's 59,157. The flow's setup estimate after
placement repair was -0.203 ns (release 1.3: -0.040 ns) and after the global route's repair
+0.132 ns (release 1.3: +0.199 ns).

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  crossings    11 of 11 items passed, 167 s
   PASS  electrical   37 of 37 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  slack        78 of 78 items passed, 191 s
   PASS  clocks       26 of 26 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 489 s
   OPEN  routing      5 of 6 items passed, 543 s
   PASS  ir           2 of 2 items passed, 662 s
   SIGNOFF OPEN kokum_cp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The crossing check passed with the release 1.3 list; the calibration's reads of the receive FIFO's
packet flags are words of the qualified FIFO storage. ``routing:top_layer`` found the same 57
bond-pad nets on TopMetal2 as every run since r007, and ``check-signal-layers`` passes.

Figures
-------

.. list-table:: release 1.3 (run r028) and release 1.4 (this run), sign-off's figures and the own checks
   :header-rows: 1

   * - Figure
     - r028
     - r030
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.313 / +2.837 / +4.200
     - +0.132 / +2.591 / +3.985
   * - setup, shift and capture, slow / typical / fast (ns)
     - +1.112 / +3.555 / +4.905
     - +0.538 / +3.168 / +4.610
   * - hold, every mode, slow / typical / fast (ns)
     - +0.249 / +0.164 / +0.0528
     - +0.278 / +0.156 / +0.0539
   * - worst setup path
     - port 0's sorting queue, ``order_shifted`` to ``slot_single``
     - ``packet_state[1]`` of the register file to lane 0's clock-gate enable
   * - clock slew at register pins, typical (ps)
     - 74.8
     - 84.4
   * - ``clk_sys`` insertion and skew from its pad, slow (ns)
     - 2.151 to 2.417, 0.267
     - 2.099 to 2.388, 0.289
   * - window-close loop, slow (ns)
     - +2.408
     - +2.556
   * - static IR drop at the virus load, VDD / VSS (mV)
     - 7.41 / 5.10 (0.617% / 0.425%)
     - 7.73 / 5.21 (0.644% / 0.434%)
   * - power at the virus load (mW)
     - 122.4
     - 125.2
   * - standard cells, area (um2), utilization
     - 73,561, 1,206,774, 52.2%
     - 77,739, 1,274,879, 54.0%
   * - scan chains (flops)
     - 1,118 to 1,119 (8,950)
     - 1,163 to 1,164 (9,306)
   * - bench: throughput, lost singles, two-single latency
     - 33.33, 0, 9
     - 33.33, 0, 9
   * - coverage, lines / branches; mutants, all / control
     - 99.52% / 97.31%; 26 of 30 / 18 of 20
     - 99.54% / 97.39%; 26 of 30 / 16 of 20

Setup at the slow corner is 0.181 ns smaller than release 1.3's and met. The worst path starts
at the register file's packet state and ends at a lane's clock-gate enable; port 0's sorting
queue, which release 1.3's worst path crossed, is no longer first. Scaled to 1.25 times the
virus load the IR drop is 9.66 mV (0.805%) on VDD and 6.51 mV (0.543%) on VSS against 24 mV
(derived from the figures above, not run). The power and IR figures rest in part on the SRAMs'
typical-only power model and are estimates.

Own checks
----------

``make signoff`` ran every own check with its bad-input case: RESET4STATE PASS, SCAN SHIFT PASS
and SCAN CAPTURE PASS (eight chains, 1,163 to 1,164 flops, 0.1% apart), MBIST PASS (ID reads
4b435032, done 20,532 core cycles after the start), UTILIZATION PASS (54.0%, target 53% +- 3),
MBIST DROP PASS, SIGNAL LAYERS PASS, CLK_SYS PASS and CLOSE LOOP PASS, and every case failed as it
must.

The bench's cases of the repair gave, in the reorder run:

.. code-block:: text

   note: backlog with a single of the other port: last record 867 clk_core after the last single, Q 1280
   note: a single of the other port behind the backlog: last record 855 clk_core after the last single, Q 941
   note: ORDER_ERRORS 0, expected 0: none, B leaves the merge ahead of A (single behind waiting packets, stall 400)
   note: ORDER_ERRORS 0, expected 0: none, B leaves the merge ahead of A (single behind waiting packets, stall 1500)
   note: U 372.4 clk_core after S16 and 389.2 after S14, SORT_TIMEOUT 390, record 0890497a00a7
   note: held single of port 1: last record 556 clk_core after L, Q 941

Release run
-----------

The recorded sign-off folder and own-check folder were copied aside, and ``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=12`` ran on the same build from 10:29. It rebuilt nothing, and
gave:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kokum_cp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The only failure is the signal-layer item, since a release allows no open item. Release 1.4 is
therefore not signed off, for the same single tool row as releases 1.0 to 1.3. The own checks
beside and after the release run's command ended at 11:04 (35 min in all). Every one passed again
and every bad-input case failed as it must, so ``make`` exited 2 on the command's verdict alone.

Pictures
--------

.. image:: placement_r030.png

``runs/placement_r030.png`` (cells by unit) and ``runs/routing_r030.png`` (signal wires by layer),
from the final database.

Checks after the record
-----------------------

These ran later on the same build and sign-off folder, from a checkout of commit 507ab9b, each
with its own output folder.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``signoff run signoff/kokum_cp.toml --only routing -j 4`` (signoff 1.6d)
     - 5 min 39 s
     - routing OPEN, 5 of 6 items; top_layer finds the same 57 bond-pad nets, so the tool row
       stays
   * - ``make first-grid-ir ir-maps`` (four threads)
     - 7 min 35 s
     - IR MAPS PASS, figures below
   * - ``make views NUM_CORES=4``
     - 1 min 45 s
     - every view of Kokum-CP Integration, section Hand-off views, one OpenROAD session per corner
   * - ``make check-antenna-strict``
     - 43 min 47 s
     - ANTENNA PASS, no gate with a marker (limit 220)

.. list-table::
   :header-rows: 1

   * - Grid, load
     - VDD worst drop
     - VSS worst drop
   * - first grid, virus load (100.4 mW)
     - 12.24 mV (1.020%)
     - 7.85 mV (0.654%)
   * - first grid, 1.25 x
     - 15.30 mV (1.275%)
     - 9.81 mV (0.817%)
   * - final grid, virus load (100.3 mW)
     - 7.73 mV (0.644%)
     - 5.21 mV (0.434%)
   * - final grid, 1.25 x
     - 9.66 mV (0.805%)
     - 6.51 mV (0.542%)

The 1.25 x rows are the 1.00 x drop multiplied by 1.25 (``scripts/ir_map.py --load 1.25``),
since static drop is linear in the load current; no separate analysis was run at that load. The
powers in the table are the loads that the IR analysis placed on the core grid, 10.4 mW of them in
the macros.

Not done or not checked
-----------------------

* The own checks of the release run were not repeated after the checks above, which change no
  file that they read.
