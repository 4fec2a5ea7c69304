=============================================================================
r012: weak buffers before slow macro inputs sized up in a stage after the ECO
=============================================================================

Run r011's sign-off failed one item (Kokum-CP run r011 record, section Sign-off):

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/u_scoring_array/g_lane[0].u_lane/u_map/u_macro/A_BIST_DIN[41] 0.6119 ns (at most 0.5952), u_core/u_scoring_array/g_lane[0].u_lane/u_map/u_macro/A_BIST_DIN[51] 0.6116 ns (at most 0.5952)

Cause, read on r011's final database with sign-off's slow extraction: the three pins share one
net (0.072 pF, eight loads) driven by ``fanout15824``, an ``sg13g2_buf_1`` left by placement, which
an ``sg13g2_buf_2`` (``fanout15827``) feeds over 0.144 pF of wire at 0.468 ns. The ECO sizes the
drivers of macro inputs above 0.5 ns in its round's extraction and then repairs once; the flow's
extraction after that round read these pins at 0.632 ns, but a second round, which would take
them, stops with EST-0104 (inconsistent parasitics state).

Fix (commit 91211ec): a stage after the ECO, ``flow/eco_pins.tcl``, which only sizes cells. On a
fresh extraction of the ECO's database, made as the ECO makes it, every ``sg13g2_buf_1`` or
``sg13g2_buf_2`` that drives a macro input above 0.45 ns at the slow corner becomes an
``sg13g2_buf_4``, and so does each weak buffer before it whose output is above 0.3 ns. The
resized cells are legalized with every other cell locked, their nets are routed again with
antenna rounds until none is left, and the fillers and metal fill are laid again. The ECO's
database is now kept as ``5_4_eco.odb`` for the stage, whose output is ``6_1_fill.odb`` as before.

Run
---

Run r012 is ``make signoff NUM_CORES=8`` in a second checkout at commit 91211ec whose build
folder was a copy of run r011's, with the ECO's ``6_1_fill.odb`` and ``.sdc`` renamed to
``5_4_eco``, as the ECO stage of that commit names them. The stages' input stamps hash content,
so only the new stage, the final report, the GDS, sign-off and the own checks ran; every earlier
result is run r011's, which came from a clean checkout. It is therefore not itself a run from a
clean checkout. The stage ran first, alone (``make ecopins NUM_CORES=8``), beside r011's sign-off
and own checks:

.. code-block:: text

   [INFO FLW-0990] 177148 metal fill shapes removed
   [INFO FLW-0991] u_core/u_ring_bank2/u_macro/A_BIST_DIN[63] at 0.526 ns, driven by u_core/fanout17273 (sg13g2_buf_1)
   [INFO FLW-0991] u_core/u_scoring_array/g_lane[0].u_lane/u_map/u_macro/A_BIST_DIN[41] at 0.632 ns, driven by u_core/u_scoring_array/g_lane[0].u_lane/u_map/fanout15824 (sg13g2_buf_1)
   [INFO FLW-0991] u_core/u_scoring_array/g_lane[1].u_lane/u_map/u_macro/A_BIST_DIN[9] at 0.484 ns, driven by u_core/u_scoring_array/g_lane[1].u_lane/u_map/fanout15829 (sg13g2_buf_1)
   ...
   [INFO FLW-0992] 6 weak buffers sized up for 16 macro inputs above 0.45 ns
   [INFO FLW-0993] 6 cells resized, 8 nets routed again
   [INFO FLW-0994] antenna round 1: 1 nets break the rule
   [INFO FLW-0994] antenna round 2: 0 nets break the rule

Of the sixteen pins above 0.45 ns, eleven sit behind the three weak buffers named above, and five
(four map data inputs of lane 1 and one address bit of the calibration table) are driven straight
by flip-flops at 0.452 to 0.480 ns, which the stage leaves, since it sizes buffers only. A comparison of
the cell masters of ``5_4_eco.odb`` and ``6_final.odb`` shows the six resized cells:
``fanout17273``, ``fanout15824`` and ``fanout15829`` (``sg13g2_buf_1``), and the ``sg13g2_buf_2``
before each (``fanout17274``, ``fanout15827`` and ``fanout15840``), all now ``sg13g2_buf_4``;
of the cells in both, no other changed its master but fillers. The incremental route went from 127 violations to 0,
and the one antenna round's repair was routed clean. The stage took 39 minutes (15:55 to 16:34) and
the final report 2.4 minutes; the GDS was written at 16:42.

Sign-off
--------

``make signoff`` then ran the whole command with ``-j 8`` and ``--record`` from 16:42, beside
r011's own checks until 17:07 and continuous integration of main from 17:10:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, antenna, coverage, crossings, equiv, grid,
         macros, parasitics, electrical (37 of 37), slack (78 of 78), corners, gatesim, clocks (26 of 26),
         exceptions, sdc, constrained, power, mutants, ir, rtl, lvs (25 of 25), drc (3 of 3), goals
   OPEN  routing      5 of 6 items passed
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1440.000 105.000 um, ... [open: tool: ...]
   figures: ... cell_area_um2=1.2373e+06 wire_length_um=4.7929e+06 power_mw=145.46 period_ns=7.142 setup_slack_ns=0.32281 hold_slack_ns=0.086726 ...
   SIGNOFF OPEN kokum_cp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The command took 55 minutes; LVS ended at 2,802 s and DRC at 3,261 s. The only open item is the
signal-layer limit, whose pending row starts ``tool:``: the 57 nets above Metal5 are each on
TopMetal2 only at its bond pad, as in every run since r007. Every slew, capacitance and fanout
limit holds in every mode at every corner. DRC counted no marker (the kit's extra rules are left
out above 10,000 cells; the 835 Pad.fR markers where each bond pad meets its I/O cell lie inside
black boxes and are noted, not counted).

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
     - +0.323 ns
     - +2.865 ns
     - +4.266 ns
     - +0.161 ns
     - +0.150 ns
     - +0.087 ns
   * - shift, capture
     - +2.315 ns
     - +4.206 ns
     - +5.255 ns
     - +0.161 ns
     - +0.150 ns
     - +0.087 ns

Static IR drop at the virus load (sign-off's ir check): VDD 10.9 mV (0.904%) at (1050, 866) um,
VSS 8.13 mV (0.678%) at (1045, 869) um, the same as run r011 to the printed digit; 13.6 and
10.2 mV scaled to 1.25 times the power, against 24.0 mV. Core utilization 54.8% (72,495 placed
cells of 1,237,265 um2), power 145.5 mW, mutants 26 of 30 (86.7%) and control 18 of 20, line
coverage 99.5% and branch coverage 97.3%.

Own checks
----------

``make signoff`` then ran the project's own checks on r012's final database and netlist, and
their bad-input tests, from 17:37:

.. code-block:: text

   RESET4STATE PASS
   SCAN SHIFT PASS
   SCAN CAPTURE PASS
   MBIST PASS
   clk_sys at the slow corner, 1064 register clock pins
   insertion delay 2.236 to 2.624 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.389 ns (limit 0.6 ns)
   CLK_SYS PASS
   core 3535689 um2, 72495 standard cells 1237265 um2, macros 701752 um2
   core utilization 54.8%, target 53% +- 3
   UTILIZATION PASS
   CLOSE LOOP PASS
   MBIST DROP PASS
   69091 signal and clock nets, limit Metal5
   57 shapes on 57 nets above Metal5 inside pad cells
   SIGNAL LAYERS PASS
   ...
   every check failed on its bad input

``make signoff`` ended at 18:08 with status 0, 5,257 s after it started: the final report and
GDS, 55 minutes of sign-off, then 31 minutes of own checks and their bad-input tests, beside the
release run below.

Before and after
----------------

.. list-table:: runs r007 (first sign-off), r011 and r012
   :header-rows: 1

   * - Class
     - Run r007
     - Run r011
     - Run r012
   * - verdict
     - SIGNOFF FAIL: slack, electrical, clocks, drc, routing, rtl
     - SIGNOFF FAIL: electrical; open: routing (tool row)
     - SIGNOFF OPEN: routing (tool row) only
   * - setup, func and mbist / shift and capture, slow corner
     - -1.720 ns (TNS -88.2 ns) / -0.083 ns, recovery -0.281 ns
     - +0.322 / +2.315 ns
     - +0.323 / +2.315 ns
   * - hold, fast corner
     - -0.023 ns
     - +0.088 ns
     - +0.087 ns
   * - slew, capacitance
     - 47 and 10 pins over
     - 3 macro pins over in slew (0.612 ns against 0.595 ns)
     - none (electrical 37 of 37)
   * - clock-pin slew, typical corner
     - 204.5 ps at 2 pins
     - passed
     - passed
   * - ``clk_sys`` insertion and skew
     - 2.429 to 3.058 ns, 0.628 ns
     - 2.236 to 2.625 ns, 0.390 ns
     - 2.236 to 2.624 ns, 0.389 ns
   * - core utilization
     - 55.2%
     - 54.8%
     - 54.8%
   * - IR drop at the virus load, VDD / VSS
     - 15.3 / 9.2 mV (first grid)
     - 10.9 / 8.1 mV
     - 10.9 / 8.1 mV
   * - drc, lvs
     - 47 markers; clean
     - clean; clean
     - clean; clean

The layout picture and the IR maps of run r011 (``runs/routing_r011.png``,
``runs/ir_*_r011.png``) stand for r012 as well: the two differ by six resized buffers, and their
IR figures agree to the printed digit.

Hand-off views
--------------

``make views NUM_CORES=4`` in r012's checkout rebuilt every view from r012's final database and
sign-off folder in 154 s, beside the release run: the GDS (194 MB), the LEF (23 kB), one Liberty
view a corner, each in an OpenROAD session of its own (40 kB each), the netlists without and with
supply pins (16.2 and 18.4 MB), the SPEF of each extraction corner (80.6 MB each) and the four
modes' SDC.

Release run
-----------

``signoff run signoff/kokum_cp.toml --release -j 8 --out build/signoff/release`` ran in r012's
checkout from 17:38 to 18:32 (3,225 s), beside r012's own checks, and compared its figures with
the record that r012's recorded run wrote:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1305 s
         fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1440.000 105.000 um, ...
   PASS  lock, design, size, bench, structure, placement, coverage, antenna, equiv, crossings, grid,
         parasitics, electrical, macros, slack, gatesim, corners, constrained, clocks, exceptions,
         power, sdc, ir, mutants, rtl, lvs, drc, goals
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL kokum_cp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open item fails, so the signal-layer row, whose reason starts
``tool:``, fails the release alone; every other check passed and every recorded figure repeated.
No v1.0 tag is set.
