========================================================================================
r011: tie cells merged, late clk_sys chains moved up, make signoff from a clean checkout
========================================================================================

Run r010 left two of the project's own checks failing (Kokum-CP run r010 record, section
Sign-off):

.. code-block:: text

   insertion delay 2.202 to 2.842 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.640 ns (limit 0.6 ns)
   CLK_SYS FAIL
   core 3535689 um2, 78848 standard cells 1284788 um2, macros 701752 um2
   core utilization 56.2%, target 53% +- 3
   UTILIZATION FAIL

Causes, read on r010's databases:

* Utilization. The cell list of r010's final database held 8,344 ``sg13g2_tiehi`` cells,
  60,557 um2 or 4.7% of the standard-cell area. Every flop of the kit has a reset pin, so each
  register without a reset has its ``RESET_B`` tied high, and the flow's ``repair_tie_fanout``
  gives every tied pin a tie cell of its own. Those cells alone put the core 1.7 points higher.
* ``clk_sys`` skew. Port 0's ``rx_data_sampled[0]`` hung at the end of a chain of four slew
  buffers (``clock_slew_0`` to ``clock_slew_1``, ``clock_slew_2`` and ``clock_slew_23``) that the
  tree's slew repair in ``flow/cts_finish.tcl`` had laid from ``clknet_3_0_1_clk_sys_west`` in
  300 um steps and a later round, while every other register of the branch sat two tree levels
  below that net. It was clocked 0.25 ns after the next latest register; without it the skew was
  0.386 ns.

Fixes (commit 05a5dc5):

* ``flow/tie_merge.tcl``, sourced at the end of scan stitching once global placement has placed
  the loads: the tied pins of standard cells are gathered in groups of up to eight (the kit's
  fanout limit) within 40 um of the group's first pin, and each group keeps one tie cell at its
  centre. Tie nets that reach a macro, a pad or a port keep their cells, since the ECO sizes the
  drive of the macros' constant pins.
* ``flow/cts_finish.tcl``, a step after the balancing of the ``clk_sys`` branches: while a
  register at the end of a slew-buffer chain arrives more than ``CLK_SYS_LATE_LIMIT`` (0.2 ns)
  after the median ``clk_sys`` flop on the tree's estimate, the chain's head moves up one level of
  the tree, if the net above has fewer than eight loads.

Run r011 is ``make signoff NUM_CORES=8`` from a clean checkout of commit 41c70ad (the flow's files
as at 05a5dc5; the two later commits change only a document and a comment), with ``build/`` a link
to an empty folder, on a new machine of the same kind (15 cores, 47 GB). A first attempt of this
run on the previous machine reached the GDS in the same stage times and figures as below and was
lost with that machine during its sign-off run; it is not counted.

Stages
------

The machine of this run was slower than that of runs r009 and r010: its stages took about twice
as long (the first attempt's clock-tree step took 9.4 minutes, this one 17), and continuous
integration of the same commit shared it from 11:50 to 12:12, during global placement and
placement repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (8 threads)
     - Result
   * - synthesis
     - 2 min
     - 8,870 flip-flops, as run r010
   * - floorplan, scan insertion, pads, macros, grid
     - 0.7 min
     - the frozen outline, as run r010
   * - global placement, scan stitching, tie merge, register and clock-gate placement
     - 6 min
     - tie cells merged in groups of up to 8 within 40 um: 8,376 before, 2,107 after; 680
       registers placed at their macro pins, 8 lock-up latches and 8 clock gates placed
   * - placement repair and legalization
     - 18.5 min
     -
   * - clock trees, reset trees and their repair
     - 17 min
     - two late slew-buffer chains fed one level higher (``rx_data_sampled[2]`` at 2.885 ns and
       ``rx_data_sampled[0]`` at 2.924 ns, median 2.657 ns); ``clk_sys`` flip-flops 2.466 to
       2.883 ns, lock-up latches 2.603 to 2.883 ns on the tree's estimate (run r009: 2.456 to
       3.026 ns); worst register clock-pin slew 0.109 ns after repair; setup +0.03 ns, hold
       +0.08 ns; 445 hold buffers
   * - global route, antenna diodes and repair
     - 18.5 min
     - no overflow, 6,198,494 um; setup +0.151 ns with the 0.2 ns margin, hold +0.080 ns;
       139 hold buffers
   * - detailed route with antenna rounds
     - 91 min
     - 19,970 violations after the first iteration, 0 at the end; antenna rounds to 0 nets;
       4.79 m of wire (Metal2 1.10, Metal3 1.63, Metal4 1.31, Metal5 0.74 m)
   * - ECO on the routed database, one round
     - 79 min
     - 56 weak drivers of macro inputs sized up and 103 macro pins given a buffer; 42 weak
       buffers sized up; 259 cells new or resized, 478 nets routed again; antenna rounds of 5, 1
       and 1 nets (the third round's repair was routed, and not checked again by the stage)
   * - final report, seal ring, GDS and fill
     - 4 min
     - ``6_final.gds`` written at 15:45, 3 h 57 min after the start

ECO on the routed database
--------------------------

.. code-block:: text

   [INFO FLW-0954] round 0 extracted: setup -0.186 ns (TNS -0.98 ns), hold 0.024 ns, 406 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0955] 677 antenna diodes out of their nets during the repair
   [INFO FLW-0956] macro pins above 0.5 ns or on tie cells: 56 drivers sized up, 103 pins given a buffer of their own
   [INFO FLW-0957] 42 buffers above 0.3 ns of slew on paths within the setup margin sized up
   [INFO FLW-0951] 259 cells new or resized
   [INFO FLW-0952] 478 nets routed again
   [INFO FLW-0953] antenna round 1: 5 nets break the rule
   [INFO FLW-0953] antenna round 2: 1 nets break the rule
   [INFO FLW-0953] antenna round 3: 1 nets break the rule
   [INFO FLW-0954] round 1 extracted: setup 0.172 ns (TNS 0.00 ns), hold 0.050 ns, 54 slew, 17 capacitance, 0 fanout violations

The slew and capacitance counts after the round are the pair port's pads and ports, which carry
the board's 10 pF and which sign-off judges against the pads' tables. The first attempt of this
run on the previous machine read -0.178 ns (TNS -0.81 ns) before and +0.195 ns after the round,
with 102 pins buffered and 39 buffers sized. The tree's and the global route's figures of the two
attempts agree to the last digit that the logs print, but the extraction before the ECO already
differs, so the two machines' routed databases differ from the same commit and thread count; at
which step they part was not looked for.

A second ECO round
------------------

The ECO repairs once (``ECO_ROUNDS = 1``), because a second round in the same OpenROAD session
stopped with ``[ERROR EST-0104] inconsistent parasitics state`` (Kokum-CP run r009 record). A
trial on the previous machine ran each round in an OpenROAD session of its own, the second loading
the first round's database and a fresh extraction of it, on r010's routed database. Round 0
repeated r010's ECO exactly; the second session stopped again with EST-0104 in ``repair_design``,
after the weak-buffer step (FLW-0957). A fresh session therefore does not avoid it, its cause was
not found, and the trial was not merged; its worktree was lost with that machine. The trial also
showed that a stop test for more rounds must leave out the pad pins: after one round every slew and
capacitance count that the flow reports lies on the pair port's pads and ports, which carry the
board load and which sign-off judges under its macro-pin entries.

The signal-layer item, tried again
----------------------------------

The pending row ``kokum_cp:routing:top_layer`` has a reason that starts ``tool:``. It was run
again with ``signoff`` 1.6d on r010's final database (``signoff run --only routing`` with an
output folder of its own, 390 s) and in this run's whole sign-off. Both found the same 57 nets,
each on TopMetal2 only at its bond pad, which the kit draws on TopMetal2, so the row stays with its
reason. ``make check-signal-layers`` stands in for the item (see Own checks).

Sign-off
--------

``make signoff`` ran the whole command with ``-j 8`` and ``--record`` from 15:45, beside the
first grid's IR check (``-j 3``) until 15:57 and, from 15:55, the macro-pin stage of run r012 in
a second checkout:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, antenna, crossings, coverage, grid, equiv,
         parasitics, macros, slack (78 of 78), corners, gatesim, exceptions, constrained,
         clocks (26 of 26), sdc, power, mutants, ir, rtl, lvs (25 of 25), drc (3 of 3), goals
   FAIL  electrical   33 of 37 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/u_scoring_array/g_lane[0].u_lane/u_map/u_macro/A_BIST_DIN[41] 0.6119 ns (at most 0.5952), u_core/u_scoring_array/g_lane[0].u_lane/u_map/u_macro/A_BIST_DIN[51] 0.6116 ns (at most 0.5952)
         (the same three pins in mbist, shift and capture)
   OPEN  routing      5 of 6 items passed
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1440.000 105.000 um, ... [open: tool: ...]
   figures: ... cell_area_um2=1.2372e+06 wire_length_um=4.7929e+06 power_mw=145.46 period_ns=7.142 setup_slack_ns=0.32165 hold_slack_ns=0.087583 ...
   SIGNOFF FAIL kokum_cp (not signed off): 27 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The command took 58 minutes (15:45 to about 16:43); LVS ended at 2,838 s and DRC at 3,307 s.
DRC counted no marker (the kit's extra rules are left out above 10,000 cells, and the 835 Pad.fR
markers where each bond pad meets its I/O cell lie inside black boxes and are noted, not counted).
``scripts/drc_macro_edges.py`` on this run's marker files (``front``, ``back`` and ``wells``)
found the same raw markers along the macro edges as on run r010's: 516 NW.b1 on each side of the
R2/R3 joint west of the spine and 4 at each end of those two macros, inside the macros' black
boxes, and none along any other macro edge; no M2.b marker is left (run r007: 1,288 M2.b and 258
NW.b1 on each side of the joint).
Mutants: 26 of 30 caught over all modules (86.7%, at least 85%), 2 others proved equivalent;
control 18 of 20 (90%).

The three pins are BIST data inputs of lane 0's map, on one net of 0.072 pF driven by
``fanout15824`` (``sg13g2_buf_1``), which an ``sg13g2_buf_2`` (``fanout15827``) feeds over 0.144 pF
of wire at 0.468 ns. The flow's own extraction of the ECO's database read them at 0.632 ns. The
ECO's macro-pin step had left them: it acts on pins above 0.5 ns in the round's extraction, and a
second round, which would have found them, stops with EST-0104. Run r012 adds a stage after the
ECO that sizes such buffers without a new net.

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
     - +0.322 ns
     - +2.866 ns
     - +4.267 ns
     - +0.160 ns
     - +0.150 ns
     - +0.088 ns
   * - shift, capture
     - +2.315 ns
     - +4.206 ns
     - +5.255 ns
     - +0.160 ns
     - +0.150 ns
     - +0.088 ns

IR drop before and after the grid fix
-------------------------------------

``make first-grid-ir CHECK_THREADS=3`` put the first grid (run r007's script) in place of the
final grid on a copy of r011's final database and ran sign-off's IR check on it (593 s). The
final grid's figures are sign-off's IR check of this run. ``make ir-maps`` read both:

.. code-block:: text

   VDD first grid (build/signoff/first_grid): 1.00 x virus load, 120.6 mW of which macros 10.4 mW: worst drop 14.64 mV (1.220% of 1.2 V)
   VDD first grid (build/signoff/first_grid): 1.25 x virus load, 150.7 mW of which macros 13.1 mW: worst drop 18.30 mV (1.525% of 1.2 V)
   VDD final grid (build/signoff/kokum_cp): 1.00 x virus load, 120.6 mW of which macros 10.4 mW: worst drop 10.85 mV (0.904% of 1.2 V)
   VDD final grid (build/signoff/kokum_cp): 1.25 x virus load, 150.7 mW of which macros 13.1 mW: worst drop 13.56 mV (1.130% of 1.2 V)
   VSS first grid (build/signoff/first_grid): 1.00 x virus load, 120.6 mW of which macros 10.4 mW: worst drop 10.44 mV (0.870% of 1.2 V)
   VSS first grid (build/signoff/first_grid): 1.25 x virus load, 150.7 mW of which macros 13.1 mW: worst drop 13.06 mV (1.088% of 1.2 V)
   VSS final grid (build/signoff/kokum_cp): 1.00 x virus load, 120.6 mW of which macros 10.4 mW: worst drop 8.13 mV (0.678% of 1.2 V)
   VSS final grid (build/signoff/kokum_cp): 1.25 x virus load, 150.7 mW of which macros 13.1 mW: worst drop 10.17 mV (0.847% of 1.2 V)
   IR MAPS PASS

The column at 1.25 times is the drop scaled by 1.25, since static drop is linear in the load. The
worst VDD point of the final grid is at (1050, 866) um, in the west half of the scoring channel,
and that of the first grid at (1802, 1319) um, in the east half of the window channel; the worst
VSS point is at (1035, 869) and (1059, 869) um. The maps (one colour scale per rail) are
``runs/ir_vdd_first_grid_r011.png``, ``runs/ir_vdd_final_grid_r011.png`` and the two VSS maps.
They rest in part on the SRAMs' typical-only power model and are estimates in that sense.

.. image:: ir_vdd_first_grid_r011.png
.. image:: ir_vdd_final_grid_r011.png

Hand-off views
--------------

``make views NUM_CORES=4`` built every view from r011's final database and sign-off folder in
186 s, beside the sign-off run's last checks: ``kokum_cp.gds`` (194 MB), ``kokum_cp.lef`` (23 kB),
one Liberty view a corner, each written in an OpenROAD session of its own (40 kB each),
``kokum_cp.v`` and ``kokum_cp_supplies.v`` (16.2 and 18.4 MB), the SPEF of each extraction corner
(80.6 MB each) and the four modes' SDC (3 kB each). They carry run r011's electrical miss.

Layout
------

.. image:: routing_r011.png

``runs/routing_r011.png`` is ``make image`` of r011's final database (instances only), reduced
to 480 pixels.

Before and after
----------------

.. list-table:: runs r007 (first sign-off), r010 and r011
   :header-rows: 1

   * - Class
     - Run r007
     - Run r010
     - Run r011
   * - setup, func and mbist, slow corner
     - -1.720 ns, 137 endpoints, TNS -88.2 ns
     - +0.256 ns, TNS 0
     - +0.322 ns, TNS 0
   * - setup and recovery, shift and capture
     - -0.083 ns and -0.281 ns
     - +2.303 ns
     - +2.315 ns
   * - hold, fast corner
     - -0.023 ns, 2 endpoints
     - +0.067 ns
     - +0.088 ns
   * - slew, capacitance
     - 47 and 10 pins over
     - none (electrical 37 of 37)
     - 3 macro pins over in slew by 17 ps (electrical 33 of 37)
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
     - 2.202 to 2.842 ns, 0.640 ns, fails
     - 2.236 to 2.625 ns, 0.390 ns, passes
   * - core utilization (check-utilization)
     - 55.2%
     - 56.2%, fails
     - 54.8%, passes
   * - IR drop at the virus load, VDD / VSS
     - 15.3 / 9.2 mV, first grid
     - 10.7 / 8.2 mV
     - 10.9 / 8.1 mV
   * - mutants, all modules / control
     - 25 of 30 / 16 of 20
     - passed
     - 26 of 30 (86.7%) / 18 of 20
   * - ``make signoff`` from a clean checkout
     - 6 h 14 min, twelve threads
     - not measured in one run
     - 5 h 19 min, eight threads, a slower machine (GDS at 3 h 57 min)

Own checks
----------

``make signoff`` then ran the project's own checks on r011's final database and netlist, and
their bad-input tests (``make -k`` of each check, then ``make test-checks``), from about 16:43 to
17:07:

.. code-block:: text

   RESET4STATE PASS
   SCAN SHIFT PASS
   SCAN CAPTURE PASS
   MBIST PASS
   clk_sys at the slow corner, 1064 register clock pins
   insertion delay 2.236 to 2.625 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.390 ns (limit 0.6 ns)
   CLK_SYS PASS
   core 3535689 um2, 72492 standard cells 1237210 um2, macros 701752 um2
   core utilization 54.8%, target 53% +- 3
   UTILIZATION PASS
   CLOSE LOOP PASS
   MBIST DROP PASS
   69091 signal and clock nets, limit Metal5
   57 shapes on 57 nets above Metal5 inside pad cells
   SIGNAL LAYERS PASS
   ...
   every check failed on its bad input

The latest ``clk_sys`` sinks are port 0 receiver flip-flops and two scan lock-up latches at 2.618
to 2.625 ns; ``rx_data_sampled[0]``, 0.25 ns behind the others in run r010, is at 2.587 ns. Since
the check passes on this database, its bad-input test (the ``clk_sys`` source 4 ns late) now shows
a failure that the real database does not have.

``make signoff`` ended at 17:07 with status 2, because the command's verdict was FAIL, after
19,156 s (5 h 19 min): 3 h 57 min to the GDS, 58 minutes of sign-off and 24 minutes of own checks.
This machine's 2.0 GHz cores took about twice as long for every stage as the machine of runs r009
and r010, on which the lost first attempt of this run had reached the GDS in 1 h 45 min; on this
machine ``make signoff`` misses its 5-hour aim.
