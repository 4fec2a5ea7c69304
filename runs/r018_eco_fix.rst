=====================================================================
r018: the ECO's fix on run r017's routed database, and sign-off
=====================================================================

Run r017 built the square core from a clean checkout and met setup after detailed routing
(+0.008 ns on sign-off's extraction), and its ECO then left -0.397 ns behind a chain of 21
rebuffers (run r017 record). Commit 7837ae1 runs the ECO's buffering pass only where its sizing
pass leaves a miss. Run r018 is ``make signoff NUM_CORES=12`` in a fresh clone of 7837ae1 whose
``build/`` holds a copy of r017's build with the results of the ECO and every later stage
removed, from 17:41:16 to 18:24:24. The stage stamps follow content, so the stages up to
detailed routing were taken as r017 left them, and the ECO, the macro-pin stage, the final
report, the GDS and sign-off ran again. It is therefore not a run from a clean checkout. From
17:43 the clean run r019 shared the machine, and r018 ran at a lower priority from 17:56.

ECO
---

.. code-block:: text

   [INFO FLW-0954] round 0 extracted: setup 0.008 ns (TNS 0.00 ns), hold 0.005 ns, 390 slew, 17 capacitance, 0 fanout violations
   ...  repair_timing (sizing): final | 0 removed | 73 resized | 0 inserted | WNS 0.239
   [INFO FLW-0951] 333 cells new or resized
   [INFO FLW-0952] 584 nets routed again
   [INFO FLW-0953] antenna round 1: 1 nets break the rule
   [INFO FLW-0953] antenna round 2: 0 nets break the rule
   [INFO FLW-0954] round 1 extracted: setup 0.101 ns (TNS 0.00 ns), hold 0.035 ns, 51 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0992] 0 weak buffers sized up for 3 macro inputs above 0.45 ns

The buffering pass did not run, no rebuffer chain was made, and setup ended at +0.101 ns on the
ECO's extraction.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, antenna, coverage, crossings, grid,
         equiv, parasitics, electrical (37 of 37), corners, slack (78 of 78), macros, exceptions,
         constrained, clocks (26 of 26), sdc, gatesim, power, ir, mutants, rtl, drc (3 of 3),
         lvs (25 of 25), goals (4 of 4)
   OPEN  routing      5 of 6 items passed, 535 s   (top_layer: the 57 bond-pad nets, row starting tool:)
   figures: ... die_area_um2=7.1076e+06 core_area_um2=3.6586e+06 cell_area_um2=1.197e+06 wire_length_um=4.7804e+06 power_mw=121.43 setup_slack_ns=0.23742 hold_slack_ns=0.059799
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
     - +0.237 ns
     - +2.702 ns
     - +4.119 ns
     - +0.216 ns
     - +0.135 ns
     - +0.060 ns
   * - shift, capture
     - +2.179 ns
     - +4.169 ns
     - +5.273 ns
     - +0.216 ns
     - +0.135 ns
     - +0.060 ns

Setup at the slow corner lost 0.171 ns against run r014 (+0.408 ns), and every one of the five
worst endpoints is the same path in the policy unit, from ``resolve_buffer`` to the
``winner_magnitude`` store (+0.237, +0.243, +0.284, +0.299, +0.314 ns). ``resolve_buffer``
controls the 128-entry store of the policy unit, which sits at the spine in the scoring channel,
and the spine that took the added width (343.84 um against 160 um) spreads that store further;
at global route it was already the worst endpoint before repair (design review case A3). Hold
lost 0.026 ns against r014 (+0.086 ns); the worst hold endpoint is an MBIST address pin of lane
1's map, ``A_BIST_ADDR[1]``, from its row stage.

Sign-off's IR check at the virus load (121.4 mW for the chip, 96.6 mW in the core's rails as the
``ir`` logs print it): VDD 8.03 mV (0.67%), VSS 5.63 mV (0.47%), against 10.86 and 8.14 mV in
run r014; scaled to 1.25 times the load, 10.04 and 7.04 mV against 24 mV. The power fell from
145.5 mW (r014) to 121.4 mW, mostly in the clock tree (39.2 mW), whose leaves are now
``sg13g2_buf_4``.

Own checks
----------

``RESET4STATE PASS``, ``SCAN SHIFT PASS``, ``SCAN CAPTURE PASS``, ``MBIST PASS``, ``UTILIZATION
PASS`` (core utilization 51.9%), ``MBIST DROP PASS``, ``SIGNAL LAYERS PASS`` and ``CLOSE LOOP
PASS``. Two failed:

.. code-block:: text

   clk_sys at the slow corner, 1064 register clock pins
   insertion delay 2.425 to 3.174 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.749 ns (limit 0.6 ns)
   latest:
     3.174 ns  u_core/u_receiver0/rx_data_sampled[3]$_DFF_P_/CLK
     2.814 ns  u_core/u_receiver1/rx_data_sampled[12]$_DFF_P_/CLK
   CLK_SYS FAIL

   check-scan: the first flop of chain 3 without scan enable
   check-scan passed on the first flop of chain 3 without scan enable

Port 0's ``rx_data_sampled[3]`` samples ``rx0_data[3]``, whose pad stands beside the west end of
the scoring channel, and sits at (448.3, 808.9) um, inside that channel. Its clock comes from
the ``clk_sys`` west branch in the window channel through one slew buffer, around rows R2 and R3,
and arrives 0.36 ns after every other ``clk_sys`` register. The tree's late-chain step feeds such
a chain higher from 0.2 ns after the median, and on the tree's estimate the register stood 0.166
ns after it (3.061 against 2.895 ns), so the step left it. In a copy of the build with a limit of
0.1 ns the step moved its chain one level up, but that trial ended at the clock tree, and the
routed figure is unknown. The item is listed as pending (``check-clk-sys``); the clean run r019
carries the same tree.

The bad-input case of ``check-scan`` cuts the scan enable of chain 3's first flop. On this
layout that flop is ``rx_data_sampled[3]``, whose D samples the same pad as its scan input, so the
chain still shifted and the check passed the case. The case now takes the first flop of the
chain whose D comes from another source (commit 3a2d922); on r018's database that is
``rx_data_sampled[1]``, and ``check-scan`` rejected it with 138 mismatches in chain 3. The
other bad-input cases failed as they should.

Cell area by class (``make cell-area``) is in run r019's record beside release 1.0's.
