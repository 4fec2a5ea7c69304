========================================================================================================
r032: release 1.5, the merge's floor rule for both ports at line rate, SIGNOFF OPEN only on the tool row
========================================================================================================

Run r032 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 208bb30, with ``build/`` a
link to an empty folder, from 19:08:42 to 21:43:05 on 2026-12-24: 2 h 34 min 23 s, exit status 0.
It lays out the RTL with the sorting queues' floors and the merge rule that uses them (Kokum-CP
Specification, sections Sorting queues and Merge and window former; design review, section
Release 1.5 merge repair). Floorplan, grid, clock trees and constraints are release 1.1's. The
trial run r031 shared the machine for its first 30 minutes.

The command gave **SIGNOFF OPEN** with 28 checks passed and open only ``routing:top_layer``, the
row starting ``tool:``. Every own check passes, and each fails on its bad input.

Cause and fix
-------------

With both ports at line rate and offsets of opposite sign on the two ports, a head reached the
merge while the other port's sorting queue still held singles that its SORT_SPAN rule had not
released. The merge sent a head only against the other port's released head or after the lone
wait, so the head waited until that queue released its own head, although that port's release
limit had already passed the waiting head. The waiting port's output register stayed full, its
queue filled to eight and its receive FIFO overflowed. The bench case written for the fault
(Kokum-CP Verification, section Receive FIFOs at line rate) gave, on release 1.4's RTL:

.. list-table::
   :header-rows: 1

   * - Trial
     - DROPS0 / DROPS1
     - SINGLES0 / SINGLES1
     - records missing / unexpected
   * - A = 150, blocks of six
     - 37 / 41
     - 263 / 259
     - 69 / 2
   * - A = 200, blocks of six
     - 62 / 68
     - 238 / 232
     - 96 / 7
   * - A = 200, blocks of seven
     - 90 / 93
     - 210 / 207
     - 144 / 12

ORDER_ERRORS read 0 in each. The third trial's figures come from a copy of the bench with its
limit of 25 errors lifted. Each sorting queue now shows a registered floor, the earlier of its
head and its release limit, while it holds a single, and the merge sends the other port's head
once it is at or before that floor, port 1's only when strictly before (commit a5bf0ce). On that
RTL the three trials read 300 and 300 singles, no drop, no order error and every record as the
model predicts, and all 16 bench items pass.

Probe runs outside the bench used a scratch copy of it with a test of its own and the settings of
A = 200. Both ports ran at line rate with offsets of +200, -200 or 0, or uniform in -200 to +200,
drawn per half-module: 3,000 singles a port with seeds 1 to 3 on this RTL, and 6,000 with seed 5 on
both RTLs. Both ports also paused for 1 to 20 ``clk_sys`` cycles before 10% of their singles (seed
7) or for 1 to 30 before 20% (seed 8), on both RTLs. Release 1.4's RTL lost 3 and 1, and 2 and 1,
singles in the runs with pauses and none in the line-rate runs. This RTL lost none in any of them.
Runs in which only port 1 paused, for up to 60 ``clk_sys`` cycles, break the lone burst rules of
Kokum-CP Interface and fail on both RTLs. The probe copy is not kept.

Trial run r031 (commit a5bf0ce, ``make final`` at eight threads) stopped in global routing with
GRT-0116: 14 overflows after the flow's 30 extra iterations, ten of them in the core ring's
gcells at the east end of ring bank 1. That macro ends at the core's east edge beside the pair
port's pads, and the pair FIFO lies on both sides of it (picture below), so nets between its two
parts and the pair transmitter cross the macro row there or by the spine. Run r030 had needed 27
of the 30 iterations on the same floorplan. The same placement reached no overflow after about 52
of 100 iterations, so the global route now allows 100 (commit 208bb30). Here it ended with none:

.. code-block:: text

   Total          3127757        713422           22.81%             0 /  0 /  0

The clock-tree estimate was +0.04 ns of setup in run r031 against +0.05 ns in run r030. After the
global route's repair this run read +0.199 ns (run r030: +0.132 ns). The ECO's first extraction
read -0.902 ns and its second -0.040 ns with hold -0.014 ns, where run r030 read -0.404 and
-0.006 ns with hold +0.051 ns, and sign-off, after the macro-pin stage, met both:

.. code-block:: text

   [INFO FLW-0954] round 0 extracted: setup -0.902 ns (TNS -5.41 ns), hold -0.156 ns, 471 slew, 18 capacitance, 0 fanout violations
   [INFO FLW-0954] round 1 extracted: setup -0.040 ns (TNS -0.06 ns), hold -0.014 ns, 64 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0996] 11 delay cells above 0.45 ns given a buffer
   [INFO FLW-0993] 11 cells new or resized, 22 nets routed again

Synthesis gives 62,241 cells against release 1.4's 62,069. Global routing took 45 min 13 s,
34 min of it in the repair after the route, detailed routing 24 min 18 s.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  electrical   37 of 37 items passed, 220 s
   PASS  slack        78 of 78 items passed, 246 s
   PASS  clocks       26 of 26 items passed, 345 s
   PASS  mutants      2 of 2 items passed, 581 s
   PASS  ir           2 of 2 items passed, 672 s
   OPEN  routing      5 of 6 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1731 s
   PASS  lvs          25 of 25 items passed, 1972 s
   SIGNOFF OPEN kokum_cp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``routing:top_layer`` found the same 57 bond-pad nets on TopMetal2 as every run since r007, and
``check-signal-layers`` passes.

Figures
-------

.. list-table:: release 1.4 (run r030) and release 1.5 (this run), sign-off's figures and the own checks
   :header-rows: 1

   * - Figure
     - r030
     - r032
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.132 / +2.591 / +3.985
     - +0.043 / +2.452 / +3.880
   * - setup, shift and capture, slow / typical / fast (ns)
     - +0.538 / +3.168 / +4.610
     - +0.521 / +3.115 / +4.563
   * - hold, every mode, slow / typical / fast (ns)
     - +0.278 / +0.156 / +0.0539
     - +0.231 / +0.163 / +0.0214
   * - worst setup path
     - ``packet_state[1]`` of the register file to lane 0's clock-gate enable
     - the pair FIFO's read-pointer synchronizer ``stage2[5]`` to the record builder's
       ``large_record[37]``
   * - worst hold path, fast corner
     -
     - the record builder's ``large_crystal[203]`` to ``large_record[25]``
   * - clock slew at register pins, typical (ps)
     - 84.4
     - 77.8
   * - ``clk_sys`` insertion and skew from its pad, slow (ns)
     - 2.099 to 2.388, 0.289
     - 2.148 to 2.454, 0.307
   * - window-close loop, slow (ns)
     - +2.556
     - +2.322
   * - static IR drop at the virus load, VDD / VSS (mV)
     - 7.73 / 5.21 (0.644% / 0.434%)
     - 7.57 / 5.36 (0.631% / 0.447%)
   * - power at the virus load (mW)
     - 125.2
     - 125.6
   * - standard cells, area (um2), utilization
     - 77,739, 1,274,879, 54.0%
     - 77,903, 1,280,034, 54.2%
   * - scan chains (flops)
     - 1,163 to 1,164 (9,306)
     - 1,169 to 1,170 (9,358)
   * - bench: throughput, lost singles, two-single latency
     - 33.33, 0, 9
     - 33.33, 0, 9
   * - coverage, lines / branches; mutants, all / control
     - 99.54% / 97.39%; 26 of 30 / 16 of 20
     - 99.54% / 97.41%; 26 of 30 / 18 of 20

Setup at the slow corner is 0.089 ns smaller than release 1.4's and met, and hold at the fast
corner 0.033 ns smaller and met. Both worst paths run into the record builder beside the pair
FIFO, east of the scoring channel, and neither crosses the sorting queues or the merge. Scaled
to 1.25 times the virus load the IR drop is 9.46 mV (0.789%) on VDD and 6.70 mV (0.558%) on VSS
against 24 mV (derived from the figures above, not run). The power and IR figures rest in part
on the SRAMs' typical-only power model and are estimates.

The mutant draw left the same six survivors as run r030's, with the same numbers (0, 2, 8 and 29
of all logic; 100 and 105 of the control logic). Control mutants 97 and 103 of the sorting
queues, which survived run r030, are caught by the reorder cases added after release 1.4.

Own checks
----------

``make signoff`` ran every own check with its bad-input case: RESET4STATE PASS, SCAN SHIFT PASS
and SCAN CAPTURE PASS (eight chains, 1,169 to 1,170 flops, 0.1% apart), MBIST PASS (ID reads
4b435032, done 20,532 core cycles after the start), UTILIZATION PASS (54.2%, target 53% +- 3),
MBIST DROP PASS, SIGNAL LAYERS PASS, CLK_SYS PASS and CLOSE LOOP PASS, and every case failed as it
must.

Pictures
--------

.. image:: placement_r032.png

``runs/placement_r032.png`` (cells by unit) and ``runs/routing_r032.png`` (signal wires by layer),
from the final database (``make pictures``). The pair FIFO's cells lie on both sides of ring
bank 1, the cause of the global route's overflow in run r031.

Release run
-----------

The recorded sign-off folder and own-check folder were copied aside, and ``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=12`` ran on the same build from 21:46:34 to 22:20:48 (34 min
14 s). It rebuilt nothing, and gave:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kokum_cp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The only failure is the signal-layer item, since a release allows no open item. Release 1.5 is
therefore not signed off, for the same single tool row as releases 1.0 to 1.4. The own checks
beside and after the release run's command passed again and every bad-input case failed as it
must, so ``make`` exited 2 on the command's verdict alone.

Checks after the record
-----------------------

These ran on the same build and sign-off folder after the release run, from the checkout of
commit 208bb30, each with its own output folder.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make first-grid-ir ir-maps`` (four threads)
     - 7 min 38 s
     - IR MAPS PASS, figures below
   * - ``make views NUM_CORES=4``
     - 1 min 47 s
     - every view of Kokum-CP Integration, section Hand-off views, one OpenROAD session per corner;
       the slow and fast Liberty views carry different delays
   * - ``make check-antenna-strict`` (beside the release run)
     - 47 min 31 s
     - ANTENNA PASS, no gate with a marker (limit 220)

.. list-table::
   :header-rows: 1

   * - Grid, load
     - VDD worst drop
     - VSS worst drop
   * - first grid, virus load (100.8 mW)
     - 11.89 mV (0.991%)
     - 7.86 mV (0.655%)
   * - first grid, 1.25 x
     - 14.87 mV (1.239%)
     - 9.82 mV (0.818%)
   * - final grid, virus load (100.8 mW)
     - 7.57 mV (0.631%)
     - 5.36 mV (0.447%)
   * - final grid, 1.25 x
     - 9.46 mV (0.789%)
     - 6.70 mV (0.558%)

The 1.25 x rows are the 1.00 x drop multiplied by 1.25 (``scripts/ir_map.py --load 1.25``),
since static drop is linear in the load current; no separate analysis was run at that load. The
powers in the table are the loads that the IR analysis placed on the core grid, 10.4 mW of them in
the macros.

Not done or not checked
-----------------------

* The signal-layer item was not tried alone again; the whole sign-off of this run found the same
  57 bond-pad nets.
* The probe runs of section Cause and fix are not kept and are not part of the bench. The case
  in which one port's lone single waits out its timeout while the other port runs at line rate
  (design review case P5) has no bench case.
* The worst hold path at the fast corner has +0.0214 ns, against +0.0539 ns in run r030, and
  setup at the slow corner +0.043 ns; neither was widened by a further ECO.
* The pair FIFO still lies on both sides of ring bank 1, and the global route needed about 52
  iterations for it. A placement region that would keep it on one side was not tried.
