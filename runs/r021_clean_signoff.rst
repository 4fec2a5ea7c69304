==================================================================================
r021: release 1.1 from a clean checkout, SIGNOFF OPEN with every own check passing
==================================================================================

Run r021 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 84cba0a, with ``build/`` a
link to an empty folder, from 20:57:30 to 22:33:07 on 2026-12-22: 1 h 36 min, under the 5-hour
aim. Commit 84cba0a is run r019's commit 7837ae1 with the scan bad-input case of commit 3a2d922
and the move of ``clk_sys`` flops out from under the middle rows (run r020). A second build of
the same commit at twelve threads (section Repeatability) shared the machine from 22:06. The
release run followed on the same build (section Release run).

Stages
------

.. list-table:: wall time of each stage (twelve threads; the ORFS elapsed table and the logs' times)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 1.7 min
     - 58,321 cells synthesized, the outline of run r016
   * - global placement
     - 1.4 min
     - four port 0 sampling flops moved north (FLW-0935)
   * - placement repair, detailed placement
     - 7.9 min
     -
   * - clock trees and their repair
     - 7.5 min
     - ``clk_sys`` flops 2.373 to 2.669 ns on the tree's estimate
   * - global route
     - 9.1 min
     - no overflow; setup +0.161 ns, hold +0.080 ns after its repair, as in run r020
   * - detailed route and antenna rounds
     - 21.0 min
     - 19,399 violations after the first iteration, 0 at the end; antenna rounds of 22, 1 and 0
       nets
   * - ECO, one round
     - 14 min
     - round 0 -0.143 ns, round 1 +0.033 ns setup on its extraction; no buffering pass
   * - macro-pin stage, final report, GDS, seal ring and fill
     - about 4 min
     - 0 buffers sized; ``6_final.gds`` at 22:04, 1 h 07 min after the start
   * - sign-off command with the layout and netlist checks beside it, then the checks that read
       its extraction
     - 29 min
     - see below

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, antenna, coverage, crossings, grid,
         equiv, parasitics, electrical (37 of 37), corners, slack (78 of 78), macros, clocks
         (26 of 26), constrained, exceptions, sdc, gatesim, power, mutants, ir, rtl, drc (3 of 3),
         lvs (25 of 25), goals (4 of 4)
   OPEN  routing      5 of 6 items passed, 631 s   (top_layer: the 57 bond-pad nets, row starting tool:)
   figures: ... synth_cells=58321 die_area_um2=7.1076e+06 core_area_um2=3.6586e+06 cell_area_um2=1.1958e+06 wire_length_um=4.7531e+06 power_mw=121.42 period_ns=7.142 setup_slack_ns=0.1546 hold_slack_ns=0.063879
   SIGNOFF OPEN kokum_cp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: worst slack of each mode and corner, sign-off's extraction (TNS 0 everywhere)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func, mbist
     - +0.155 ns
     - +2.707 ns
     - +4.100 ns
     - +0.206 ns
     - +0.127 ns
     - +0.064 ns
   * - shift, capture
     - +2.049 ns
     - +4.092 ns
     - +5.211 ns
     - +0.206 ns
     - +0.127 ns
     - +0.064 ns

Worst paths (``timing/func/*/sta.tsv``; names shortened):

.. code-block:: text

   setup, slow corner: slack, endpoint, startpoint
   0.155  u_policy_unit/winner_magnitude[61]/D    u_policy_unit/resolve_buffer
   0.165  u_reorder0/slot_single[66]/D            u_reorder0/slot_valid[7]
   0.169  u_reorder0/slot_single[65]/D            u_reorder0/slot_valid[7]
   0.181  u_reorder0/slot_single[2]/D             u_reorder0/slot_valid[7]
   hold, fast corner
   0.064  g_lane[1].u_lane/u_map/bist_fail_flag/D          g_lane[1].u_lane/u_map/bist_read_register
   0.071  u_record_builder/small_crystal_b[108]/SCD       u_record_builder/small_crystal_b[43]
   0.075  u_pair_fifo/storage[3][1]/SCD                   u_pair_fifo/storage[4][1]

Setup at the slow corner is 0.084 ns below run r019's and 0.253 ns below run r014's (+0.408 ns).
The worst path is the one that set r019's margin: the policy unit's ``resolve_buffer`` selects
its 128-entry magnitude store at the spine (design review case A3), through an
``sg13g2_o21ai_1`` at 0.58 ns of slew and an ``sg13g2_nor4_2`` at 0.63 ns that each drive a long
wire. The next paths are port 0's sorting queue, 1,514 of whose cells global placement spreads
into the scoring channel's west end (design review case O1). The four moved flops lie on
neither path. Moving them changed the global placement, and every stage after it, so the
change in margin is a rebuild's spread rather than an effect of the move. Hold lost 0.004 ns
against r019.

Port slacks (``make port-slacks`` on the recorded sign-off folder, mode func):

.. code-block:: text

   group | worst setup slack (ns) | worst hold slack (ns) | hold corner
   rx0_data[15:0], rx0_valid | 9.164 | 0.347 | slow_1p08V_125C
   rx1_data[15:0], rx1_valid | 8.899 | 0.440 | slow_1p08V_125C
   pair_stall | 8.246 | 0.218 | fast_1p32V_m40C
   pair_data[15:0], pair_valid | 3.059 | 2.476 | fast_1p32V_m40C

Port 0's hold rose from 0.225 to 0.347 ns, since four of its data nets now run from the pad to the
window channel.

Sign-off's IR check at the virus load (121.4 mW for the chip, 96.5 mW in the core's rails as the
``ir`` logs print it): VDD 7.52 mV (0.63%) and VSS 5.40 mV (0.45%) against 19.2 mV, each worst at
a ``clk_core`` tree buffer in the window channel's south-west; scaled to 1.25 times the load, 9.40
and 6.75 mV (0.78% and 0.56%) against 24 mV. DRC passed with the kit's Pad.fR markers inside the
pad cells noted as in r019; ``scripts/drc_macro_edges.py`` on the marker files found release 1.0's
pattern, 516 NW.b1 on each side of the R2/R3 joint west of the spine and 4 at each end of those
two macros, and no M2.b.

Own checks
----------

.. code-block:: text

   RESET4STATE PASS, SCAN SHIFT PASS, SCAN CAPTURE PASS (8 chains), MBIST PASS,
   UTILIZATION PASS (51.9%), MBIST DROP PASS, SIGNAL LAYERS PASS
   insertion delay 2.096 to 2.411 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.315 ns (limit 0.6 ns)
   CLK_SYS PASS
   close loop: 8 endpoints, worst setup slack 3.400 ns at the slow corner (clock tree built)
   CLOSE LOOP PASS
   the layout and netlist checks failed on their bad inputs
   the checks that read sign-off's results failed on their bad inputs

``check-clk-sys`` passes for the first time on the square core: 2.096 to 2.411 ns and a skew of
0.315 ns, against 2.427 to 3.178 ns and 0.751 ns in run r019. The latest sinks are port 1's
sampling flops below the north spine gap (2.411 ns), and the moved port 0 flops no longer stand
out. No ``clk_sys`` tree buffer stands in the scoring channel (three in run r019). The scan case
of commit 3a2d922 cut the scan enable of ``rx_data_sampled[1]``, the first flop of chain 3 whose
data comes from another source, and ``check-scan`` rejected it with 138 mismatches in chain 3.

``check-antenna-strict`` is not part of ``make signoff``. Run from commit 1173b31 on this run's
GDS (section Antennas below), it is recorded with the release run.

Cell area
---------

.. list-table:: standard-cell area by class where it moved (make cell-area on each 6_final.odb; cells, um2)
   :header-rows: 1

   * - Class
     - r019
     - r021
     - Change (um2)
   * - tie cells
     - 2,119, 15,379
     - 2,116, 15,357
     - -22
   * - clock tree: tree builder buffers
     - 2,496, 67,722
     - 2,503, 67,516
     - -207
   * - clock tree: dummy loads
     - 1,138, 13,258
     - 1,183, 13,991
     - +733
   * - clock tree: clk_sys trunk, branches, delays
     - 14, 325
     - 9, 274
     - -51
   * - clock tree: slew buffers
     - 11, 259
     - 7, 165
     - -94
   * - hold buffers, all stages
     - 774, 12,639
     - 731, 11,937
     - -702
   * - repair buffers, all stages
     - 9,229, 98,760
     - 9,224, 98,535
     - -225
   * - sizing, all stages
     - 1,424, 6,327
     - 1,355, 5,893
     - -434
   * - ECO: macro pin buffers
     - 107, 971
     - 106, 962
     - -9
   * - antenna diodes: antenna repair
     - 263, 1,432
     - 267, 1,453
     - +22
   * - total
     - 72,816, 1,196,834
     - 72,811, 1,195,846
     - -989

Every other class (synthesized logic 812,363, scan 147,402, reset trees 5,489, memory antenna
diodes 14,109 um\ :sup:`2`, the tree's memory and clock-gate feeds, the ECO's clock sink buffer) is
r019's. Against release 1.0 rebuilt to its final database (run r015, 1,237,305 um\ :sup:`2`) the
standard cells are 41,459 um\ :sup:`2` (3.4%) smaller; the whole table by class is in run r019's
record.

.. list-table:: run r014 against run r021
   :header-rows: 1

   * - Figure
     - r014 (release 1.0 outline)
     - r021 (release 1.1 outline)
   * - die, core
     - 2,800 um (7,840,000 um\ :sup:`2`); 1,729 x 2,045 um
     - 2,666 um (7,107,556 um\ :sup:`2`); 1,912.80 x 1,912.68 um
   * - utilization (check-utilization)
     - 54.8%
     - 51.9%
   * - standard cells, area
     - 72,488, 1,237,276 um\ :sup:`2`
     - 72,811, 1,195,846 um\ :sup:`2`
   * - wire length, Metal2 / 3 / 4 / 5
     - 4.79 m; 1.10 / 1.63 / 1.32 / 0.74 m
     - 4.75 m; 1.09 / 1.66 / 1.23 / 0.77 m
   * - power at the virus load (estimate)
     - 145.5 mW
     - 121.4 mW (clock tree 39.3 mW)
   * - setup, slow corner, func and mbist / shift and capture
     - +0.408 / +2.265 ns
     - +0.155 / +2.049 ns
   * - hold, fast corner
     - +0.086 ns
     - +0.064 ns
   * - IR, VDD / VSS at the virus load
     - 10.86 / 8.14 mV
     - 7.52 / 5.40 mV
   * - ``clk_sys`` insertion, skew
     - 2.230 to 2.605 ns, 0.375 ns
     - 2.096 to 2.411 ns, 0.315 ns
   * - window-close loop, slow corner
     - +3.160 ns
     - +3.400 ns
   * - DRC, LVS, raw macro-edge markers
     - clean, clean, 516 + 8 NW.b1 each side
     - clean, clean, 516 + 8 NW.b1 each side
   * - ``make signoff`` from a clean checkout
     - 3 h 13 min, twelve threads, 2.0 GHz machine
     - 1 h 36 min, twelve threads, shared for its last 27 min

.. image:: placement_r021.png

.. image:: routing_r021.png

Repeatability
-------------

A second build of commit 84cba0a, ``make final NUM_CORES=12`` in another fresh clone with an
empty ``build/``, ran from 22:06 to 23:27 beside this run's sign-off and release run. ``make
compare-builds`` found every stage the same through the global route, and detailed routing
different (21,333 of 69,163 nets wired otherwise; 47 cells placed otherwise and 48 and 45
antenna diodes or fillers in one build only), with
address-space randomization off in both. The checkouts' paths differed in length (``/work/r021``
and ``/work/r021b``). A third checkout with a path of the second one's length (``/work/r021c``)
routed the second build's global route again in 22 minutes, and its detailed route, antenna
rounds and routed database were the same as the second build's:

.. code-block:: text

   5_1_grt: same
   5_2_route: same
   5_route: same
   BUILDS SAME at 3 stages

Detailed routing therefore follows the memory layout, which with randomization off still moves
with the length of the paths that the run holds. Two builds repeat exactly from checkouts whose
paths have the same length; this was not tried with other differences of environment.

The second build's final database, through sign-off's extraction, timing, power and IR checks
(``--only parasitics,slack,power,ir,placement``) and the own clock and loop checks, against this
run:

.. list-table:: spread between two builds of one commit at twelve threads
   :header-rows: 1

   * - Figure
     - Run r021
     - Second build
   * - setup, slow corner, func / shift
     - +0.155 / +2.049 ns
     - +0.119 / +2.140 ns
   * - hold, fast corner / slow corner
     - +0.0639 / +0.206 ns
     - +0.0640 / +0.201 ns
   * - standard cells
     - 72,811, 1,195,846 um\ :sup:`2`
     - 72,818, 1,195,922 um\ :sup:`2`
   * - power at the virus load
     - 121.42 mW
     - 121.38 mW
   * - IR, VDD / VSS
     - 7.52 / 5.40 mV
     - 7.51 / 5.39 mV
   * - ``clk_sys`` insertion, skew
     - 2.096 to 2.411 ns, 0.315 ns
     - 2.094 to 2.409 ns, 0.315 ns
   * - window-close loop
     - +3.400 ns
     - +3.430 ns
   * - ECO round 1, its own extraction
     - +0.033 ns
     - -0.007 ns (TNS -0.01 ns)

IR maps and views
-----------------

``make first-grid-ir ir-maps IR_AFTER=build/signoff/recorded`` put the first grid (run r007's,
``flow/pdn_first_grid.tcl``) in place of the final one on a copy of the final database, ran
sign-off's IR check on it (5 min 29 s), and drew both grids at the same power:

.. code-block:: text

   VDD first grid: 1.00 x virus load, 96.5 mW of which macros 10.4 mW: worst drop 11.49 mV (0.958% of 1.2 V)
   VDD first grid: 1.25 x virus load, 120.7 mW of which macros 13.1 mW: worst drop 14.37 mV (1.197% of 1.2 V)
   VDD final grid: 1.00 x virus load, 96.5 mW of which macros 10.4 mW: worst drop 7.52 mV (0.627% of 1.2 V)
   VDD final grid: 1.25 x virus load, 120.7 mW of which macros 13.1 mW: worst drop 9.40 mV (0.784% of 1.2 V)
   VSS first grid: 1.00 x virus load, 96.5 mW of which macros 10.4 mW: worst drop 7.38 mV (0.615% of 1.2 V)
   VSS first grid: 1.25 x virus load, 120.7 mW of which macros 13.1 mW: worst drop 9.23 mV (0.769% of 1.2 V)
   VSS final grid: 1.00 x virus load, 96.5 mW of which macros 10.4 mW: worst drop 5.40 mV (0.450% of 1.2 V)
   VSS final grid: 1.25 x virus load, 120.7 mW of which macros 13.1 mW: worst drop 6.75 mV (0.563% of 1.2 V)
   IR MAPS PASS

The power is that of the core's rails; the pads' own 24.9 mW is left out, as sign-off leaves it
out. On the square core the final grid takes 3.97 mV off VDD and 1.98 mV off VSS against the first
grid, and leaves 14.6 mV (VDD) and 17.3 mV (VSS) of margin against 24 mV at 1.25 times the load.
The worst VDD point of the first grid lies at (1767, 1266) um, in the window channel's east half
above R3, and that of the final grid at (908, 1190) um, just above R3 west of the spine, where the
``clk_core`` tree's buffers gather; the worst VSS points are at (1492, 824) and (680, 1187) um.
The maps at the virus load, one colour scale per rail, are images 0 and 2 of
``build/checks/ir/ir_*.svg``:

.. image:: ir_vdd_first_grid_r021.png
.. image:: ir_vdd_final_grid_r021.png
.. image:: ir_vss_first_grid_r021.png
.. image:: ir_vss_final_grid_r021.png

They rest in part on the SRAMs' typical-only power model and are estimates in that sense.

``make views NUM_CORES=3 VIEWS_PARASITICS=build/signoff/recorded/parasitics`` wrote the hand-off
views in 1 min 29 s: GDS 188.3 MB, LEF 21.7 kB, Liberty 40 kB a corner, netlists 16.2 and 18.4
MB, SPEF 80.5 MB a corner. Each Liberty view was written in a session of its own corner; the
rise delay of ``pair_valid`` into the smallest load reads 5.362 ns in the slow view, 3.265 ns in
the typical and 2.245 ns in the fast one.

Release run
-----------

After the recorded run, the recorded sign-off folder was kept as ``build/signoff/recorded`` and
``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--release`` ran on the same build and checkout, from
22:37:32 to 23:09:29 (32 minutes), beside the second build:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 713 s
   PASS  drc          3 of 3 items passed, 1680 s
   PASS  lvs          25 of 25 items passed, 1808 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kokum_cp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Every check passes and every recorded figure repeats; the release fails on the signal-layer
item alone, whose row starts ``tool:``, as releases 1.0 and run r019's did. Every own check
passed again after it, and every bad-input case failed. Release 1.1 is therefore not signed off.

Antennas
--------

``make check-antenna-strict`` from commit 1173b31, with ``ANTENNA_GDS`` set to this run's
``6_final.gds``, ran the kit's antenna deck with no credit for diodes joined only from above in
44 min on one core:

.. code-block:: text

   2 gates with markers (limit 220)
     ratio   200.13 at 1031.785,548.82 um, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
     ratio   200.13 at 1030.9,550.55 um, ...
   ANTENNA PASS

Both gates belong to one ``sg13g2_mux2_1`` of lane 0 (``g_lane[0].u_lane/_1248_``) whose select
net also carried run r019's marked mux. No gate behind a macro edge was marked.
