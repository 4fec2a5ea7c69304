======================================================================================
r039: the RTL after release 1.5 from a clean checkout, with a two-pass macro-pin stage
======================================================================================

Run r039 lays out the RTL after release 1.5 (the RTL of runs r034 to r038) with the flow of
commit 9fb74aa, whose macro-pin stage runs twice and puts a buffer beside slow gates on failing
setup paths. ``make signoff`` of commit b0eb4ef from a clean checkout had failed on one open net
of the register file, setup -0.343 ns at the slow corner and hold -0.062 ns at the fast corner;
run r038 (commit 689ff31) mended the open net and hold and missed setup by 0.0104 ns.
Run r039 gives **SIGNOFF OPEN** with 28 checks passed; the one open item is ``routing:top_layer``,
the ``tool:`` row of ``tb/pending``. Setup is met by +0.155 ns at the slow corner and hold by
+0.0598 ns at the fast corner, no net is open, LVS and DRC pass, and ``make signoff`` exited 0
with every own check passed. No release run followed, and this RTL is in no release.

How the run was made
--------------------

* ``make signoff NUM_CORES=12`` in a fresh clone of commit 6d07c3a at ``/work/r039``, with
  ``build/`` a link to an empty folder, from 23:48:26 on 2026-12-26. Commit 9fb74aa changes only
  ``Makefile``, ``flow/config.mk`` (a new setting in the section of the ECO) and
  ``flow/eco_pins.tcl``, so every stage up to detailed routing is the same for both commits.
* When detailed routing had ended (``route.done`` at 02:35:14), a script stopped that ``make``
  before the ECO had done any work (02:35:25), fast-forwarded the clone to 9fb74aa and started
  ``make signoff NUM_CORES=12`` again at 02:35:26. That ``make`` kept synthesis to detailed
  routing by their input stamps and ran the ECO (its stamp changed with ``flow/config.mk``), the
  macro-pin stage's two passes, the finishing stage, the GDS and sign-off. The restart was needed
  because a running ``make`` keeps the recipes that it read at its start.
* The second ``make`` ended at 04:50:11 with exit 0 (2 h 14 min 46 s); the whole run took
  5 h 02 min.

So every stage was made from a clean checkout, and every stage from the ECO on by commit
9fb74aa's files. The stages up to detailed routing repeated run r035's: global route without
overflow after 69 of its 100 extra iterations, and detailed routing and its antenna rounds with
the same violation counts in every iteration. The ECO repeated r035's too (178 buffers sized up,
76 chained rebuffers removed, 845 cells new or resized, 1,683 nets routed again, 97 of them with
pins changed on unchanged cells) and its first macro-pin pass read r038's extraction (setup
-0.453 ns, hold -0.091 ns).

Elapsed times: synthesis 2 min 11 s, global placement 2 min 50 s, placement repair 10 min 45 s,
clock trees 14 min 53 s, global route 1 h 27 min (13 min 18 s of it in the route), detailed
routing 45 min 36 s, ECO 38 min, macro-pin passes 22 min 41 s and 13 min, finishing 2 min, then the GDS, the sign-off
command and the own checks 59 min. Trial r040 (below)
and the CI run of 9fb74aa shared the machine with it for part of the time.

Trial r040: a second pass on run r038's database
-------------------------------------------------

Before r039, the new stage ran as a second pass alone, at three threads, on a copy of run r038's
build (its ``6_1_fill.odb`` as the first pass's result):

.. code-block:: text

   [INFO FLW-0984] extracted: setup -0.120 ns (TNS -0.84 ns), hold 0.024 ns
   [INFO FLW-0998] u_core/u_record_builder/_05606_ (sg13g2_a22oi_1) at 0.553 ns of slew on a setup path of -0.120 ns, hold slack 1.120 ns, is chosen for an sg13g2_buf_4
   [INFO FLW-0999] 4 gates with slow outputs given a buffer
   [INFO FLW-0993] 54 cells new or resized, 113 nets routed again, 0 of them with pins changed on unchanged cells

Sign-off on its final database, ``signoff run --only timing`` (8 groups, all passed): setup
+0.150 ns, hold +0.060 ns. The whole command on the same database, without ``--record``: SIGNOFF
FAIL, 28 passed, open only ``routing:top_layer`` (the tool row) and failed only ``record``,
which compares with the committed ``runs/signoff.csv`` of release 1.5's run r032
(``excepted_endpoints`` 7,716 against 7,696; this RTL has more excepted endpoints). LVS 25 of 25,
DRC, parasitics, electrical and slack passed. A first version of the pass, which put the buffers
in before the setup repair, read -0.417 ns on the estimate after the repair and was stopped: the
gate's net kept its extracted wire and the buffer's new net was estimated over the same length.
The flow's extraction read the same database 0.11 ns worse than sign-off at setup (-0.120 ns
against -0.0104 ns), a difference that was not traced.

The macro-pin stage
-------------------

Pass 1, on the ECO's database:

.. code-block:: text

   [INFO FLW-0984] extracted: setup -0.453 ns (TNS -7.47 ns), hold -0.091 ns
   [INFO FLW-0989] ... 75 buffers sized up
   [INFO FLW-0998] ... 15 gates chosen, one kept its net (u_core/u_config_regs/_3864_, hold slack 0.075 ns)
   [INFO FLW-0986] 0 delay cells made buffers; after the repair, on the estimate for changed nets: setup 0.015 ns, hold 0.051 ns
   [INFO FLW-0996] 9 delay cells above 0.45 ns given a buffer
   [INFO FLW-0999] 15 gates with slow outputs given a buffer
   [INFO FLW-0992] 1 weak buffers sized up for 5 macro inputs above 0.45 ns
   [INFO FLW-0993] 207 cells new or resized, 488 nets routed again, 90 of them with pins changed on unchanged cells
   [INFO FLW-0987] u_core/u_config_regs/net20595 had no route and is made again with its 4 pins

The setup repair resized 77 cells and swapped pins on 59; the hold repair inserted 19 delay
cells. Among the gates given a buffer was the record builder's ``_05606_``, the
``sg13g2_a22oi_1`` of r038's failing path (0.501 ns of slew).

Pass 2, on pass 1's database:

.. code-block:: text

   [INFO FLW-0984] extracted: setup -0.015 ns (TNS -0.02 ns), hold 0.024 ns
   [INFO FLW-0986] 0 delay cells made buffers; after the repair, on the estimate for changed nets: setup 0.185 ns, hold 0.022 ns
   [INFO FLW-0996] 1 delay cells above 0.45 ns given a buffer
   [INFO FLW-0999] 0 gates with slow outputs given a buffer
   [INFO FLW-0993] 39 cells new or resized, 84 nets routed again, 0 of them with pins changed on unchanged cells
   [INFO FLW-0988] 0 signal nets without a route made again

It sized 12 buffers up before the repair, and the setup repair resized 29 cells and swapped pins
on 29.
Its detailed route ended with no violation and its antenna check found no net breaking the
rule.

Sign-off
--------

From the command's output in the run's log:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   OPEN  routing      5 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   figures: ... power_mw=125.76 period_ns=7.142 setup_slack_ns=0.15537 hold_slack_ns=0.059765 timed_endpoints=85676 exceptions=48 excepted_endpoints=7716
   SIGNOFF OPEN kokum_cp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``routing:top_layer`` found the same 57 bond-pad nets as every run since r007. Every other group
passed: bench 16 of 16, coverage, mutants, gate-level simulation, IR and power among them. Every
own check passed beside and after the command (RESET4STATE, SCAN SHIFT, SCAN CAPTURE, MBIST,
UTILIZATION, MBIST DROP, SIGNAL LAYERS, CLK_SYS, CLOSE LOOP), and each failed on its bad input.
The recorded run wrote its figures to ``runs/signoff.csv`` in the build's checkout; the committed
file stays run r032's, which release 1.5's release run compared.

The worst setup endpoint at the slow corner is ``u_core/u_policy_unit/record_first[1]``, from the
register file's ``flush_state[1]`` (+0.155 ns); one endpoint is below 0.2 ns and three below
0.3 ns. The pair FIFO's storage paths from ``write_full_flag``, r038's misses, are no longer
among the worst. At the fast corner, 80 hold endpoints are below 0.1 ns, the worst
``u_core/u_scoring_array/stage_valid[0]`` (+0.0598 ns).

Figures
-------

.. list-table:: run r038 (commit 689ff31) and run r039 (commit 9fb74aa), the same RTL
   :header-rows: 1

   * - Figure
     - r038
     - r039
   * - setup, func and mbist, slow / typical / fast (ns)
     - -0.0104 / +2.391 / +3.792
     - +0.155 / +2.461 / +3.827
   * - setup, shift and capture, slow (ns)
     - +1.235
     - +1.233
   * - hold, every mode, slow / typical / fast (ns)
     - +0.286 / +0.163 / +0.0605
     - +0.286 / +0.162 / +0.0598
   * - ``clk_sys`` insertion and skew from its pad, slow (ns)
     - 2.050 to 2.432, 0.382
     - 2.050 to 2.432, 0.382
   * - window-close loop, slow (ns)
     - +2.717
     - +2.717
   * - static IR drop at the virus load, VDD / VSS (mV)
     - 7.87 / 5.14
     - 7.88 / 5.14
   * - power at the virus load (mW)
     - 125.7
     - 125.8
   * - synthesis cells; utilization
     - 62,494; 54.4%
     - 62,494; 54.4%
   * - scan chains (flops)
     - 1,170 to 1,171
     - 1,170 to 1,171
   * - open nets; DRC; LVS
     - 0; clean; clean (25 of 25)
     - 0; clean; clean (25 of 25)

The r039 timing figures are the worst slacks in sign-off's ``sta.tsv`` per mode and corner; its
other figures are from sign-off's IR logs, the figures line of the command and the own checks'
output.

Pictures
--------

.. image:: routing_r039.png

``runs/routing_r039.png`` shows the signal wires of r039's final database by layer (``make
pictures PICTURE_KINDS=routing``). The picture script still refuses the final database by unit,
since the ECO makes the same top-level ``clone18835`` as in runs r034 and r035.

Not done or not checked
-----------------------

* No release run was made, so the RTL after release 1.5 is in no release, and
  ``runs/signoff.csv`` stays run r032's.
* The clock tree that puts ``write_full_flag``'s clock about 1.57 ns after the pair FIFO
  storage's was not changed; the paths between them now meet setup through the buffers.
* The ECO itself still loses ``net20595``; the macro-pin stage makes it again.
* The difference of about 0.11 ns at setup between the flow's extraction and sign-off's was not
  traced.
* r039 repeated r035's stages on this machine at 12 threads; on another machine detailed routing
  may differ (README), and then so may the ECO and the macro-pin passes.
* The views, the first-grid IR maps and the strict antenna deck were not run on this build.
