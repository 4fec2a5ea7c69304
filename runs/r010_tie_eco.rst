=====================================================================
r010: constant macro inputs in the ECO, and the release run
=====================================================================

Sign-off's electrical check on run r009 found four to seven macro pins over their slew limit in
every mode:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core/u_ring_bank2/u_macro/A_DIN[54] 1.022 ns (at most 0.5952), u_core/u_ring_bank1/u_macro/A_DIN[56] 0.6862 ns (at most 0.5952)
   fail slew/func/fast_1p32V_m40C: 7 pins over; worst u_core/u_ring_bank2/u_macro/A_DIN[54] 0.8105 ns (at most 0.38), u_core/u_ring_bank1/u_macro/A_DIN[56] 0.5432 ns (at most 0.38)

Each is a constant data bit of a ring bank, on a tie cell's net that reaches several macros
(``net30``: one ``sg13g2_tielo``, three macro pins, one buffer and four antenna diodes). The ECO
had given a buffer only to the pins above 0.5 ns at the slow corner. The net was then routed
again for that buffer and grew longer for the pins left on it, and behind a tie cell the fast
corner's slew is about 0.8 times the slow one, against a limit of 0.38 ns. The ECO now collects
every tie net with a macro pin above 0.3 ns and gives each macro pin on it a buffer beside the
pin. A trial on r009's routed database buffered 104 pins on 24 tie nets, and the only slew
violations left were the pair port's pad pins, which sign-off judges against the board load.

Run r010 rebuilt the ECO and the stages after it from r009's routed database (commit 9046d8f,
``make gds NUM_CORES=8`` in a second checkout with r009's build copied), then ran the whole
command with the release bars and the project's own checks.

The ECO ran from 07:31 to 08:04, slower than r009's because r009's sign-off and checks shared the
machine, and the GDS was written at 08:09:

.. code-block:: text

   [INFO FLW-0956] macro pins above 0.5 ns or on tie cells: 58 drivers sized up, 104 pins given a buffer of their own
   [INFO FLW-0957] 90 buffers above 0.3 ns of slew on paths within the setup margin sized up
   [INFO FLW-0951] 297 cells new or resized
   [INFO FLW-0952] 512 nets routed again
   [INFO FLW-0954] round 1 extracted: setup 0.093 ns (TNS 0.00 ns), hold 0.048 ns, 58 slew, 17 capacitance, 0 fanout violations

The incremental route went from 4,270 violations to 0 in five iterations, and two antenna rounds
(7 nets, then none) left no violation.

Sign-off
--------

The command ran alone on the machine from 08:11 with ``-j 8`` and ``--record``:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, antenna, equiv, coverage, crossings,
         grid, parasitics, electrical (37 of 37), corners, slack (78 of 78), gatesim, power,
         clocks (26 of 26), constrained, sdc, exceptions, ir, mutants, rtl, drc (3 of 3),
         lvs (25 of 25), goals
   OPEN  routing      5 of 6 items passed
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1440.000 105.000 um, ... [open: tool: ...]
   figures: ... power_mw=145.18 period_ns=7.142 setup_slack_ns=0.25648 hold_slack_ns=0.067309 ...
   SIGNOFF OPEN kokum_cp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The run took 38 minutes (08:11 to 08:49); DRC ended at 1,877 s and LVS at 2,290 s.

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
     - +0.256 ns
     - +2.837 ns
     - +4.260 ns
     - +0.219 ns
     - +0.138 ns
     - +0.067 ns
   * - shift, capture
     - +2.303 ns
     - +4.185 ns
     - +5.229 ns
     - +0.219 ns
     - +0.138 ns
     - +0.067 ns

.. list-table:: run r007 (first sign-off) against run r010
   :header-rows: 1

   * - Class
     - Run r007
     - Run r010
   * - setup, func and mbist, slow corner
     - -1.720 ns, 137 endpoints, TNS -88.2 ns
     - +0.256 ns, TNS 0
   * - setup and recovery, shift and capture
     - -0.083 ns and -0.281 ns
     - +2.303 ns
   * - hold, fast corner
     - -0.023 ns, 2 endpoints
     - +0.067 ns
   * - slew, capacitance
     - 47 and 10 pins over
     - none (electrical 37 of 37)
   * - clock-pin slew, typical corner
     - 204.5 ps at 2 pins
     - passed (clocks 26 of 26)
   * - rtl
     - 16 pair-FIFO bits
     - passed, no retimed listing
   * - drc
     - 47 (density 45, NW.b1 2)
     - clean (3 of 3 items)
   * - lvs
     - clean
     - clean (25 of 25 items)
   * - ``clk_sys`` skew (check-clk-sys)
     - 0.628 ns
     - 0.640 ns, fails
   * - core utilization (check-utilization)
     - 55.2%
     - 56.2%, fails
   * - IR drop at the virus load, VDD / VSS
     - 15.3 / 9.2 mV, first grid
     - 10.7 / 8.2 mV

DRC markers along the macro edges
---------------------------------

``scripts/drc_macro_edges.py`` counted the raw markers of sign-off's own marker files
(``front.lyrdb``, ``back.lyrdb`` and ``wells.lyrdb``) within 5 um of each macro edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Run r007
     - Run r010
   * - R2/R3 joint, west of the spine (lane 2 map, north edge, and ring bank 0, south edge)
     - 1,288 M2.b and 258 NW.b1 on each side
     - 516 NW.b1 on each side, no M2.b
   * - west and east ends of those two macros
     - not counted
     - 4 NW.b1 at each end of each
   * - every other macro edge
     - none
     - none

The 2.5 um well gap removed every M2.b marker. The NW.b1 markers along the joint lie inside the
macros' black boxes, which hold no drawn SRAM, and sign-off did not count them. A trial of the
kit's deck on two streamed macros gave 56 M2.b markers along the joint when they abut and none at
the 2.5 um gap (Kokum-CP Verification, section Not covered). The 835 Pad.fR markers where each
bond pad meets its I/O cell are the kit's and are left, as sign-off notes. Sign-off counted no
marker, and density passed on every layer with a density rule.

The project's own checks on r010's final database and netlist (``make -k`` of each check, then
``make test-checks``):

.. code-block:: text

   RESET4STATE PASS
   SCAN SHIFT PASS
   SCAN CAPTURE PASS
   MBIST PASS
   insertion delay 2.202 to 2.842 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.640 ns (limit 0.6 ns)
   CLK_SYS FAIL
   core 3535689 um2, 78848 standard cells 1284788 um2, macros 701752 um2
   core utilization 56.2%, target 53% +- 3
   UTILIZATION FAIL
   CLOSE LOOP PASS
   MBIST DROP PASS
   SIGNAL LAYERS PASS

The ``clk_sys`` skew is that of r009 with one more picosecond: port 0's ``rx_data_sampled[0]`` at
2.842 ns, the next latest sinks at 2.588 ns, the earliest at 2.202 ns.

IR drop before and after the grid fix
-------------------------------------

``make first-grid-ir`` put the first grid (run r007's script) in place of the final grid on a
copy of run r009's final database and ran sign-off's IR check on it. The final grid's figures are
sign-off's IR check of r010. Both analyses draw 120.3 mW from the core supply at the virus load,
of which 10.4 mW is the eight SRAMs, and the map at 1.25 times scales that power. Every figure
rests in part on the SRAMs' typical-only power model and is an estimate in that sense. r009's and
r010's cells differ only by the ECO's 104 buffers, whose power is small against the total.

.. list-table::
   :header-rows: 1

   * - Rail, grid
     - 1.0 times (120.3 mW)
     - 1.25 times (150.4 mW), scaled
     - worst point
   * - VDD, first grid
     - 14.49 mV (1.21%)
     - 18.12 mV (1.51%)
     - (1815, 1493) um
   * - VDD, final grid
     - 10.71 mV (0.89%)
     - 13.38 mV (1.12%)
     - (1815, 1493) um
   * - VSS, first grid
     - 10.53 mV (0.88%)
     - 13.16 mV (1.10%)
     - (1068, 869) um
   * - VSS, final grid
     - 8.23 mV (0.69%)
     - 10.28 mV (0.86%)
     - (1029, 869) um

The worst VDD point lies in the east half of the window channel, the worst VSS point in the west
half of the scoring channel, the same places in both grids. The wider ring and TopMetal2 straps
took 26% off the VDD drop and 22% off the VSS drop, although the final grid has no Metal5 over the
scoring channel. At 1.25 times the power the final grid leaves 10.6 mV (VDD) and 13.7 mV (VSS) of
margin against 2% (24.0 mV). The maps (``make ir-maps``, one colour scale per rail) are
``runs/ir_vdd_first_grid_r010.png``, ``runs/ir_vdd_final_grid_r010.png`` and the two VSS maps.

.. image:: ir_vdd_first_grid_r010.png
.. image:: ir_vdd_final_grid_r010.png

Hand-off views
--------------

``make views NUM_CORES=4`` built every view from r010's final database and sign-off folder in
2 minutes:

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views``
     - Size
   * - GDS with seal ring and fill
     - ``kokum_cp.gds``
     - 194 MB
   * - LEF abstract
     - ``kokum_cp.lef``
     - 23 kB
   * - Liberty, slow, typical and fast (one session each)
     - ``kokum_cp_slow_1p08V_125C.lib`` and the two others
     - 40 kB each
   * - Verilog netlist, without and with supply pins
     - ``kokum_cp.v``, ``kokum_cp_supplies.v``
     - 16.8 MB, 19.2 MB
   * - SPEF at the slow, typical and fast extraction corners
     - ``kokum_cp_<corner>.spef``
     - 81.6 MB each
   * - SDC of the four modes as sign-off read them
     - ``kokum_cp_{func,mbist,shift,capture}.sdc``
     - 3 kB each

Release run
-----------

``signoff run signoff/kokum_cp.toml --release`` compares its figures with the record that the
first run writes, so it cannot share that run. It was started at 08:33 from r010's checkout with
``-j 4``, beside the recorded run's last checks. The release allows no open item, so the
signal-layer row (reason starting ``tool:``) alone fails it. By 09:25, 52 minutes in, every check
but LVS had ended, and LVS was still extracting when the session had to end:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 796 s
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1440.000 105.000 um, ...
   PASS  lock, design, size, structure, placement, antenna, crossings, equiv, bench, grid, macros,
         parasitics, electrical, corners, slack, power, coverage, ir, drc, gatesim, constrained,
         clocks, exceptions, sdc, rtl, mutants

The release run therefore has no verdict. With the routing item failing under the release bars,
its verdict can only be a failure, on that one item, unless LVS also differs from the recorded
run's clean result.
