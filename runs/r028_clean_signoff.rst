==========================================================================================
r028: release 1.3, a new layout with the repaired merge, SIGNOFF OPEN only on the tool row
==========================================================================================

Run r028 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 9414ac4, with ``build/`` a
link to an empty folder, from 01:16:48 to 02:46:09 on 2026-12-24: 1 h 29 min 21 s, exit status 0.
It is the first whole layout of the RTL that holds release 1.2's logic (ORDER_ERRORS, ID
0x4B435032) and the repaired sorting queues and merge (Kokum-CP Specification, sections Sorting
queues and Merge and window former; design review, section Release 1.3 merge repair). The flow,
floorplan, grid and constraints are release 1.1's. CI (``.ci/run`` under ``env -i`` with an empty
HOME, four threads in its flow step) ran beside it from 01:18 to 01:26 and passed 7 of 7 steps.

The command gave **SIGNOFF OPEN** with 28 checks passed and open only ``routing:top_layer``, the
row starting ``tool:``. Every own check passes, and each fails on its bad input.

Cause and fix
-------------

Release 1.2's sorting queue released a head once any held single had waited SORT_TIMEOUT cycles,
counted from its entry into the queue. When the merge held a port, the queue filled and the port
backed up into its receive FIFO, so the held singles' timeouts passed while later singles of the
port, with earlier corrected times, still waited upstream (case M1). The merge restarted a lone
wait after three cycles without a head, so a backlog waited MERGE_HOLDOFF again whenever the queue
ran dry while the calibration refilled it (case M2). The queue now holds its timeout off while the
port is backed up and marks the singles that enter meanwhile, and the merge keeps the lone wait
for such a backlog. Two drafts were stopped before this one: run r026 (83ab884) also backed a port
up on a pop blocked by a packet, which starved a queued single (case M3), and run r027 (06b3b21)
kept the lone wait for every single a port held, which made steady one-port traffic one endless
lone burst (case M4).

Stages
------

.. list-table:: wall time of each stage (twelve threads; file times of the stage results)
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 01:17
     - 59,157 cells (release 1.1 with release 1.2's patch: 58,681)
   * - floorplan, scan, placement
     - 01:28
     - 8,950 scan flops in 8 chains
   * - clock trees
     - 01:35
     -
   * - global route
     - 01:41
     - no overflow; flow estimate setup -0.01 ns, hold +0.08 ns
   * - detailed route
     - 02:04
     - 0 violations
   * - ECO on the routed database, macro-pin stage
     - 02:18
     - extracted setup 0.000 to 0.165 ns, hold 0.036 to 0.028 ns
   * - final report, GDS, seal ring and fill
     - 02:20
     -
   * - sign-off command and own checks
     - 02:46
     - SIGNOFF OPEN, 28 passed

From ``5_4_eco.log`` and ``5_5_eco_pins.log``:

.. code-block:: text

   [INFO FLW-0954] round 0 extracted: setup 0.000 ns (TNS 0.00 ns), hold 0.036 ns, 387 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0956] macro pins above 0.45 ns behind weak buffers, above 0.5 ns or on tie cells: 64 buffers sized up, 101 pins given a buffer of their own
   [INFO FLW-0951] 296 cells new or resized
   [INFO FLW-0952] 510 nets routed again
   [INFO FLW-0954] round 1 extracted: setup 0.165 ns (TNS 0.00 ns), hold 0.028 ns, 54 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0992] 0 weak buffers sized up for 5 macro inputs above 0.45 ns

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 33 s
   PASS  crossings    11 of 11 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  slack        78 of 78 items passed, 179 s
   PASS  clocks       26 of 26 items passed, 210 s
   PASS  ir           2 of 2 items passed, 551 s
   OPEN  routing      5 of 6 items passed, 585 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN kokum_cp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The crossing list names the top bit of each FIFO's binary count and the two flush levels, and the
check found exactly these among its 37 synchronizer crossings in the functional mode: bit 3 of
``write_binary`` and ``read_binary`` of both receive FIFOs, bit 4 of both counts of the pair FIFO,
``flush_request_register`` and ``flush_sys_reset``, beside the Gray bits, the side-ready flags,
the drop toggles and the acknowledge. ``routing:top_layer`` found the same 57 bond-pad nets on
TopMetal2 as every run since r007, and ``check-signal-layers`` passes.

Figures
-------

.. list-table:: release 1.1 (run r021), release 1.2 (run r025, ECO) and release 1.3 (this run), sign-off's figures and the own checks
   :header-rows: 1

   * - Figure
     - r021
     - r025
     - r028
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.155 / +2.707 / +4.100
     - +0.078 / +2.624 / +4.074
     - +0.313 / +2.837 / +4.200
   * - setup, shift and capture, slow / typical / fast (ns)
     - +2.049 / +4.092 / +5.211
     - +2.141 / +4.145 / +5.237
     - +1.112 / +3.555 / +4.905
   * - hold, every mode, slow / typical / fast (ns)
     - +0.206 / +0.127 / +0.064
     - +0.202 / +0.119 / +0.0623
     - +0.249 / +0.164 / +0.0528
   * - worst setup path
     - policy unit, resolve_buffer to winner_magnitude
     - the same
     - port 0's sorting queue, ``order_shifted`` to ``slot_single``
   * - clock slew at register pins, typical (ps)
     - passed
     - 77.1
     - 74.8
   * - ``clk_sys`` insertion and skew from its pad, slow (ns)
     - 2.096 to 2.411, 0.315
     - 2.096 to 2.420, 0.324
     - 2.151 to 2.417, 0.267
   * - window-close loop, slow (ns)
     - +3.400
     - +3.084
     - +2.408
   * - static IR drop at the virus load, VDD / VSS (mV)
     - 7.52 / 5.40
     - 7.57 / 5.44
     - 7.41 / 5.10 (0.617% / 0.425%)
   * - power at the virus load (mW)
     - 121.4
     - 122.1
     - 122.4
   * - standard cells (um2), utilization
     - 1,195,846, 51.9%
     - release 1.1's and 554 cells, 52.1%
     - 1,206,774, 52.2%
   * - scan chains (flops)
     - 1,108 to 1,109
     - 1,108 to 1,166
     - 1,118 to 1,119
   * - bench: throughput, lost singles, two-single latency
     - 33.33, 0, 9
     - 33.33, 0, 9
     - 33.33, 0, 9
   * - coverage, lines / branches; mutants, all / control
     - passed
     - 99.5% / 97.3%; 26 of 30 / 18 of 20
     - 99.52% / 97.31%; 26 of 30 / 18 of 20

Setup at the slow corner is 0.158 ns better than release 1.1's. The worst path is now inside port
0's sorting queue, whose cells again spread into the scoring channel and south of the middle row
(design review case O1), and the policy unit's store is no longer first. Shift and capture setup
dropped by 0.94 ns to +1.112 ns, still met. Its worst path is capture's 7.142 ns maximum delay from
the pair FIFO's storage (``storage[15][4]``) to the transmitter's ``record[4]``, 3.5 ns of it in
two strings of eight wire buffers across the east of the core. The fast-corner
hold margin is 11 ps smaller than release 1.1's. The power and IR figures rest in part on the
SRAMs' typical-only power model and are estimates; the IR drop at 1.25 times the virus load,
scaled, is 9.26 mV (0.772%) on VDD and 6.37 mV (0.531%) on VSS against 24 mV.

Own checks
----------

``make signoff`` ran every own check with its bad-input case: RESET4STATE PASS, SCAN SHIFT PASS
and SCAN CAPTURE PASS (eight chains, 1,118 to 1,119 flops, 0.1% apart), MBIST PASS (ID reads
4b435032, done 20,532 core cycles after the start), UTILIZATION PASS (52.2%), MBIST DROP PASS,
SIGNAL LAYERS PASS, CLK_SYS PASS and CLOSE LOOP PASS, and every case failed as it must.

The bench's new cases gave, in the reorder run:

.. code-block:: text

   note: backlog with a single of the other port: last record 1595 clk_core after the last single, Q 1280, Q' 1809
   note: a single of the other port behind the backlog: last record 1029 clk_core after the last single, Q 941, Q' 1131

These are the miss of the quiet interval Q for traffic that backs a port up (case M5), stated with
the bound Q' in Kokum-CP Interface, section Quiet interval.

IR maps
-------

``make first-grid-ir ir-maps`` on the same build puts the first grid (run r007's) in place of the
final one on a copy of the final database and sets the two beside each other:

.. code-block:: text

   VDD first grid (build/signoff/first_grid): 1.00 x virus load, 97.6 mW of which macros 10.4 mW: worst drop 11.43 mV (0.952% of 1.2 V)
   VDD final grid (build/signoff/kokum_cp): 1.00 x virus load, 97.6 mW of which macros 10.4 mW: worst drop 7.41 mV (0.617% of 1.2 V)
   VDD final grid (build/signoff/kokum_cp): 1.25 x virus load, 121.9 mW of which macros 13.1 mW: worst drop 9.26 mV (0.772% of 1.2 V)
   VSS first grid (build/signoff/first_grid): 1.00 x virus load, 97.6 mW of which macros 10.4 mW: worst drop 7.55 mV (0.629% of 1.2 V)
   VSS final grid (build/signoff/kokum_cp): 1.00 x virus load, 97.6 mW of which macros 10.4 mW: worst drop 5.10 mV (0.425% of 1.2 V)
   VSS final grid (build/signoff/kokum_cp): 1.25 x virus load, 121.9 mW of which macros 13.1 mW: worst drop 6.37 mV (0.531% of 1.2 V)
   IR MAPS PASS

The maps at the virus load are images 0 and 2 of ``build/checks/ir/ir_*.svg``:

.. image:: ir_vdd_first_grid_r028.png
.. image:: ir_vdd_final_grid_r028.png
.. image:: ir_vss_first_grid_r028.png
.. image:: ir_vss_final_grid_r028.png

Release run
-----------

The recorded sign-off folder and own-check folder were copied aside, and ``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=12`` ran on the same build from 02:53 to 03:19 (26 min 21 s). It
rebuilt nothing, and gave:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   FAIL  routing      5 of 6 items passed, 604 s
   SIGNOFF FAIL kokum_cp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Every own check passed again and each failed on its bad input. The only failure is the
signal-layer item, since a release allows no open item. Release 1.3 is therefore not signed off,
for the same single tool row as releases 1.0 to 1.2.

Views
-----

``make views NUM_CORES=4`` wrote the hand-off views after the release run in 74 s: GDS 189.2 MB,
LEF 21.7 kB, Liberty 40 kB a corner, netlists 16.4 and 18.6 MB, SPEF 81.7 MB a corner. Each
Liberty view was written in a session of its own corner; the rise delay of ``pair_valid`` into
the smallest load reads 5.475 ns in the slow view, 3.344 ns in the typical and 2.303 ns in the fast
one.

Pictures
--------

.. image:: placement_r028.png

``runs/placement_r028.png`` (cells by unit) and ``runs/routing_r028.png`` (signal wires by layer),
from the final database.

Not done or not checked
-----------------------

* ``make check-antenna-strict`` (outside ``make signoff``) first crashed on this GDS after 40 min:
  the kit's deck opened the relative report path under the layout's folder, exited 0, and the
  target failed at its ``mv``. With the report named by its absolute path (commit 15fc228, copied
  into this build's checkout) it ran 41 min 35 s and gave ``0 gates with markers`` and ANTENNA
  PASS (limit 220).
* The hand-off views were written after the release run (section Views).
