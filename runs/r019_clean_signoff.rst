=================================================================================
r019: release 1.1's square core from a clean checkout, SIGNOFF OPEN in 1 h 38 min
=================================================================================

Run r019 is ``make signoff NUM_CORES=10`` in a fresh clone of commit 7837ae1 (the square core of
run r016, ``sg13g2_buf_4`` clock-tree leaves, the flow's stages with address-space randomization
off, and the ECO's buffering pass only where sizing leaves a miss), with ``build/`` a link to an
empty folder, from 17:43:46 to 19:21:49 on 2026-12-22: 1 h 38 min, under the 5-hour aim. Run
r018's ECO and sign-off shared the machine until 18:24 at a lower priority. The release run
followed it on the same build (section Release run).

Stages
------

.. list-table:: wall time of each stage (ten threads; the ORFS elapsed table and the logs' times)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 1.1 min
     - 58,321 cells synthesized, the outline of run r016
   * - global placement
     - 2.0 min
     -
   * - placement repair, detailed placement
     - 7.7 min
     -
   * - clock trees and their repair
     - 8.8 min
     -
   * - global route
     - 9.6 min
     - no overflow
   * - detailed route and antenna rounds
     - 23.0 min
     - 20,156 violations after the first iteration, 0 at the end; antenna rounds of 28, 3 and 0
       nets
   * - ECO, one round
     - 14 min
     - round 0 -0.010 ns, round 1 +0.064 ns setup on its extraction; no buffering pass
   * - macro-pin stage, final report, GDS, seal ring and fill
     - about 4 min
     - 0 buffers sized; ``6_final.gds`` at about 18:55, 1 h 11 min after the start
   * - sign-off command with the layout and netlist checks beside it, then the checks that read
       its extraction
     - 27 min
     - see below

Every stage up to the global route gave the same database as run r018's copy of run r017, built
at twelve threads (``make compare-builds``); detailed routing differed (22,848 of 69,208 nets
wired otherwise), as expected between ten and twelve threads. Two builds at one thread count have
not been compared past the global route with randomization off.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, antenna, coverage, crossings, grid,
         equiv, parasitics, electrical (37 of 37), corners, slack (78 of 78), macros, exceptions,
         constrained, clocks (26 of 26), sdc, gatesim, power, ir, mutants, rtl, drc (3 of 3),
         lvs (25 of 25), goals (4 of 4)
   OPEN  routing      5 of 6 items passed, 568 s   (top_layer: the 57 bond-pad nets, row starting tool:)
   figures: ... synth_cells=58321 die_area_um2=7.1076e+06 core_area_um2=3.6586e+06 cell_area_um2=1.1968e+06 wire_length_um=4.7806e+06 power_mw=121.43 period_ns=7.142 setup_slack_ns=0.23939 hold_slack_ns=0.067609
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
     - +0.239 ns
     - +2.710 ns
     - +4.122 ns
     - +0.225 ns
     - +0.143 ns
     - +0.068 ns
   * - shift, capture
     - +2.163 ns
     - +4.161 ns
     - +5.269 ns
     - +0.225 ns
     - +0.143 ns
     - +0.068 ns

Worst paths (``timing/func/*/sta.tsv``; names shortened):

.. code-block:: text

   setup, slow corner: slack, endpoint, startpoint
   0.239  u_policy_unit/winner_magnitude[13]/D         u_policy_unit/resolve_buffer
   0.265  u_policy_unit/winner_magnitude[114]/D        u_policy_unit/resolve_buffer
   0.284  u_policy_unit/winner_magnitude[22]/D         u_policy_unit/resolve_buffer
   0.287  u_policy_unit/winner_magnitude[49]/D         u_policy_unit/resolve_buffer
   0.301  u_policy_unit/winner_magnitude[18]/D         u_policy_unit/resolve_buffer
   hold, fast corner
   0.068  g_lane[1].u_lane/u_map/u_macro/A_BIST_ADDR[1]  g_map_row[0].u_mbist_stage/row_address[1]
   0.069  g_lane[0].u_lane/host_data_q[19]/SCD          g_lane[0].u_lane/u_map/read_register[51]
   0.077  g_lane[0].u_lane/host_data_q[23]/SCD          g_lane[0].u_lane/host_data_q[4]

Setup lost 0.169 ns against run r014 (+0.408 ns). The five worst endpoints are one path of the
policy unit, whose ``resolve_buffer`` controls its 128-entry magnitude store. The unit stands at
the spine in the scoring channel, and the spine that took the square core's added width (343.84
against 160 um) spreads the store further (design review case A3). Hold lost 0.018 ns against
r014 (+0.086 ns).

Port slacks (``scripts/port_slacks.py`` on the recorded sign-off folder, mode func):

.. code-block:: text

   group | worst setup slack (ns) | worst hold slack (ns) | hold corner
   rx0_data[15:0], rx0_valid | 9.053 | 0.225 | slow_1p08V_125C
   rx1_data[15:0], rx1_valid | 9.115 | 0.410 | slow_1p08V_125C
   pair_stall | 7.931 | 0.320 | fast_1p32V_m40C
   pair_data[15:0], pair_valid | 2.799 | 2.600 | fast_1p32V_m40C

Sign-off's IR check at the virus load (121.4 mW for the chip, 96.6 mW in the core's rails as the
``ir`` logs print it): VDD 8.01 mV (0.67%) and VSS 5.62 mV (0.47%) against 19.2 mV; scaled to
1.25 times the load, 10.01 and 7.03 mV (0.83% and 0.59%) against 24 mV. The grid is that of
release 1.0, drawn by the same script over the square core; the first-grid check and the maps
were not run on r019. DRC passed with the kit's Pad.fR markers noted as in r014;
``scripts/drc_macro_edges.py`` on the marker files found release 1.0's pattern, 516 NW.b1 on each
side of the R2/R3 joint west of the spine and 4 at each end of those two macros, inside the
macros' black boxes, and no M2.b.

Own checks
----------

``RESET4STATE PASS``, ``SCAN SHIFT PASS``, ``SCAN CAPTURE PASS``, ``MBIST PASS``, ``UTILIZATION
PASS`` (51.9%), ``MBIST DROP PASS``, ``SIGNAL LAYERS PASS``, ``CLOSE LOOP PASS``, and every
bad-input case failed as it should but one. Two items failed:

.. code-block:: text

   insertion delay 2.427 to 3.178 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.751 ns (limit 0.6 ns)
   latest:
     3.178 ns  u_core/u_receiver0/rx_data_sampled[3]$_DFF_P_/CLK
     2.814 ns  u_core/u_receiver1/rx_data_sampled[12]$_DFF_P_/CLK
   CLK_SYS FAIL

   check-scan passed on the first flop of chain 3 without scan enable

Both are run r018's, whose record gives the cause: the sampling register of ``rx0_data[3]``
stands beside its pad in the scoring channel's west end and gets ``clk_sys`` around R2 and R3,
0.36 ns after every other ``clk_sys`` register; the skew is listed as pending. The scan case was
made independent of chain order in commit 3a2d922, after r019's commit, and was seen to be
rejected on run r018's database; it has not been run on r019's.

Cell area
---------

.. list-table:: standard-cell area by class (make cell-area on each 6_final.odb; cells, um2)
   :header-rows: 1

   * - Class
     - r015 (release 1.0 rebuilt)
     - r019
     - Change (um2)
   * - synthesized logic
     - 52,550, 812,363
     - 52,550, 812,363
     - +0
   * - scan: flops grown to scan flops
     - 8,870, 128,750
     - 8,870, 128,750
     - +0
   * - scan: lock-up latches and their ties
     - 8, 232
     - 8, 232
     - +0
   * - scan: scan-enable buffers
     - 1,269, 18,420
     - 1,269, 18,420
     - +0
   * - tie cells
     - 2,107, 15,292
     - 2,119, 15,379
     - +87
   * - clock tree: tree builder buffers
     - 2,506, 113,672
     - 2,496, 67,722
     - -45,950
   * - clock tree: dummy loads
     - 1,103, 14,348
     - 1,138, 13,258
     - -1,090
   * - clock tree: clk_sys trunk, branches, delays
     - 9, 269
     - 14, 325
     - +56
   * - clock tree: slew buffers
     - 36, 849
     - 11, 259
     - -590
   * - clock tree: memory and clock gate feeds
     - 16, 377
     - 16, 377
     - +0
   * - reset trees
     - 229, 5,489
     - 229, 5,489
     - +0
   * - hold buffers: post-tree repair
     - 445, 7,267
     - 499, 8,148
     - +882
   * - hold buffers: global-route repair
     - 139, 2,270
     - 248, 4,050
     - +1,780
   * - hold buffers: ECO
     - 4, 65
     - 27, 441
     - +376
   * - repair buffers: placement
     - 8,894, 93,168
     - 8,947, 94,450
     - +1,283
   * - repair buffers: post-tree
     - 12, 122
     - 40, 392
     - +270
   * - repair buffers: global route
     - 186, 3,259
     - 242, 3,917
     - +659
   * - sizing: placement repair
     - 755, 2,255
     - 803, 2,504
     - +249
   * - sizing: post-tree repair
     - 149, 722
     - 239, 1,573
     - +851
   * - sizing: global-route repair
     - 174, 479
     - 197, 1,018
     - +539
   * - ECO: clock sink buffers
     - 0, 0
     - 1, 24
     - +24
   * - ECO: macro pin buffers
     - 103, 934
     - 107, 971
     - +36
   * - ECO: repair buffers
     - 1, 24
     - 0, 0
     - -24
   * - ECO: sizing
     - 164, 1,047
     - 185, 1,232
     - +185
   * - macro-pin stage: sizing
     - 0, 0
     - 0, 0
     - +0
   * - antenna diodes: memory pins
     - 2,592, 14,109
     - 2,592, 14,109
     - +0
   * - antenna diodes: antenna repair
     - 280, 1,524
     - 263, 1,432
     - -93
   * - total
     - 72,489, 1,237,305
     - 72,816, 1,196,834
     - -40,470

Run r015's first build took release 1.0's flow to its final database (1,237,305 um\ :sup:`2`;
run r014 itself held 1,237,276 um\ :sup:`2`). The square core saves 40,470 um\ :sup:`2` (3.3%),
45,950 um\ :sup:`2` of it in the clock tree's leaves. Hold buffers grew by 3,040 um\ :sup:`2` and
repair buffers by 2,190 um\ :sup:`2`, where the longer spine and the tree's new arrivals asked for
them. The synthesized logic, scan, tie cells and memory antenna diodes are those of release 1.0.
No class was found without a reason; the dummy loads (13,258 um\ :sup:`2`) balance the tree's
leaves and were left.

.. list-table:: run r014 against run r019
   :header-rows: 1

   * - Figure
     - r014 (release 1.0 outline)
     - r019 (release 1.1 outline)
   * - die, core
     - 2,800 um (7,840,000 um\ :sup:`2`); 1,729 x 2,045 um
     - 2,666 um (7,107,556 um\ :sup:`2`); 1,912.80 x 1,912.68 um
   * - utilization (check-utilization)
     - 54.8%
     - 51.9%
   * - standard cells, area
     - 72,488, 1,237,276 um\ :sup:`2`
     - 72,816, 1,196,834 um\ :sup:`2`
   * - wire length, Metal2 / 3 / 4 / 5
     - 4.79 m; 1.10 / 1.63 / 1.32 / 0.74 m
     - 4.78 m; 1.09 / 1.67 / 1.23 / 0.78 m
   * - power at the virus load (estimate)
     - 145.5 mW
     - 121.4 mW (clock tree 39.2 mW)
   * - setup, slow corner, func and mbist / shift and capture
     - +0.408 / +2.265 ns
     - +0.239 / +2.163 ns
   * - hold, fast corner
     - +0.086 ns
     - +0.068 ns
   * - IR, VDD / VSS at the virus load
     - 10.86 / 8.14 mV
     - 8.01 / 5.62 mV
   * - ``clk_sys`` insertion, skew
     - 2.230 to 2.605 ns, 0.375 ns
     - 2.427 to 3.178 ns, 0.751 ns (fails 0.6 ns)
   * - DRC, LVS, raw macro-edge markers
     - clean, clean, 516 + 8 NW.b1 each side
     - clean, clean, 516 + 8 NW.b1 each side
   * - ``make signoff`` from a clean checkout
     - 3 h 13 min, twelve threads, 2.0 GHz machine
     - 1 h 38 min, ten threads, shared for 40 min with run r018

.. image:: placement_r019.png

.. image:: routing_r019.png

Release run
-----------

After the recorded run, the recorded sign-off folder was kept as ``build/signoff/recorded`` and
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` ran on the same build and checkout, from
19:27:01 to 19:52:56 (26 minutes), with the views, a CI run and the layout pictures beside it:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 582 s
   PASS  drc          3 of 3 items passed, 1359 s
   PASS  lvs          25 of 25 items passed, 1459 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kokum_cp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The verdict of release 1.0's release run: every check passes and every recorded figure repeats,
and the release fails on the signal-layer item alone, whose row starts ``tool:`` (a release
allows nothing open). The own checks after it failed as in the recorded run (``check-clk-sys``
and the scan bad-input case of r019's commit). Release 1.1 is therefore not signed off.
