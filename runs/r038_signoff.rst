=====================================================================================
r038: the ECO's open net routed and its last misses repaired; SIGNOFF FAIL on setup
=====================================================================================

Runs r035 to r038 lay out the RTL after release 1.5 (the same RTL as run r034) with the flow
changes of commits 50038e4 and 689ff31. ``make signoff`` of commit b0eb4ef from a clean checkout
had failed on one open net of the register file, setup -0.343 ns at the slow corner and hold
-0.062 ns at the fast corner. Run r038 mends the open net and hold and leaves setup **missed by
0.0104 ns**, so this RTL is still in no release, and the last finished layout that passes every
check but the tool row is still run r032 of commit 208bb30 (release 1.5).

How the runs were made
----------------------

* r035: ``make signoff NUM_CORES=12`` in a fresh clone of commit b0eb4ef, with ``build/`` a link
  to an empty folder, from 17:55:03 on 2026-12-26. Before the ECO stage began (at 20:08), the
  clone's ``flow/eco.tcl`` was replaced by the file committed as 50038e4; every stage before the
  ECO ran b0eb4ef's flow unchanged. The ECO ran from 20:08 to 20:34. Its macro-pin stage and
  sign-off then ran twice with uncommitted versions of ``flow/eco_pins.tcl`` (below).
* r036 and r037: copies of r035's build folder, each in a fresh clone with an uncommitted
  macro-pin stage; ``make signoff NUM_CORES=12`` kept every stage up to the ECO by its input
  stamps and ran the macro-pin stage, the finishing stage and sign-off.
* r038: the same, in a fresh clone of commit 50038e4 whose ``flow/eco_pins.tcl`` was the file
  committed as 689ff31 (commits 98ca4c6 and 572661f change only its comments), from 21:47:32 to 23:10:01 (exit 2, 1 h 22 min).

So no run made every stage from a clean checkout of one commit. By the input stamps, a clean
checkout of this record's commit builds the same stages as r035 up to detailed routing, and the
ECO and macro-pin stage as r038; whether it repeats r038's figures depends on detailed routing
repeating on that machine (README, paragraph after the targets table).

The open net
------------

After the ECO, ``u_core/u_config_regs/net20595``, driven by the ECO's ``rebuffer20596`` into
``_3119_/B``, ``_3122_/C`` and ``_3085_/B``, had neither a global-route guide nor a wire
(OpenROAD session on r035's ``5_4_eco.odb``: 72,077 signal nets with guides, this one without).
The ECO's incremental global route had dropped it, and detailed routing skipped it. The net was
made by the ECO's buffering pass, which also removed 76 chained rebuffers; which edit lost it
was not traced. Sign-off read it as an open in four pieces, with the same pins as
``net20598`` of the clean build of b0eb4ef. In a test session on ``5_4_eco.odb``, an incremental
route did not route the net when one of its pins was disconnected and connected again (no guide
after it), and did when the net was made again under its name with the same pins (11 guides).
The macro-pin stage now makes every such net again before its incremental route ends:

.. code-block:: text

   [INFO FLW-0987] u_core/u_config_regs/net20595 had no route and is made again with its 4 pins
   [INFO FLW-0988] 1 signal nets without a route made again

While tracing it, the ECO was found to keep the wires of routed nets whose pins the repair had
changed without a new or resized cell on them (swapped gate inputs, joined nets of removed
rebuffers, diodes returned to another net). Commit 50038e4 routes those nets again: 97 of the
1,683 nets routed again in r035's ECO. That was not the cause of the open net.

Setup and hold
--------------

On r035's ECO database the macro-pin stage's extraction read setup -0.453 ns and hold -0.091 ns
(the ECO's own round 1). The worst setup path ran from the register file's ``flush_state[1]``
through ``u_core/u_pair_fifo/hold20621``, a delay cell (0.654 ns) that the ECO's hold repair had
put in series on it, into the policy unit; a record-builder path carried three delay cells of the
route stage's hold repair. The stage now, on its fresh extraction and before any repair command:

* sizes up buffers with more than 0.3 ns of output slew on paths within 0.3 ns
  (``sg13g2_buf_1`` and ``_2`` to ``_4``, ``_4`` and ``_8`` to ``_16``), because the repair times
  every net that it touches on the placement estimate and so misses long routed nets;
* in passes, makes a delay cell on the worst path of a setup endpoint below 0.02 ns an
  ``sg13g2_buf_2`` where its output keeps 0.35 ns of hold slack (a delay cell read 0.245 to
  0.259 ns at the fast corner); ``remove_buffers`` stopped with GRT-0703 in the first try;
* reads the extraction again, then repairs setup by sizing and hold by delay cells.

.. list-table:: the macro-pin stages tried, each on r035's ECO database
   :header-rows: 1

   * - Run
     - Stage
     - Sign-off setup, slow (ns)
     - Hold, parasitics, opens
   * - r035
     - six delay cells made buffers in one pass, no hold guard
     - -0.259 (``record_second[2]`` to ``large_record[28]``)
     - hold met; net20595 open
   * - r036
     - passes guarded by hold slack; unrouted nets made again
     - -0.151 (``write_full_flag`` to ``storage[9][6]``)
     - met; no verdict, the sign-off process was killed by the kernel's OOM killer in lvs and
       drc while three other jobs ran
   * - r037
     - as r036, and every slow buffer made an ``sg13g2_buf_16``
     - -0.063, 8 endpoints
     - met; stopped in drc and lvs to free memory
   * - r038
     - as r036, and slow buffers sized up by class (commit 689ff31)
     - -0.0104, 2 endpoints
     - hold met; parasitics, routing opens, LVS (25 of 25) and DRC pass

r038's macro-pin stage:

.. code-block:: text

   [INFO FLW-0984] extracted: setup -0.453 ns (TNS -7.47 ns), hold -0.091 ns
   [INFO FLW-0989] ... 75 lines: 68 buffers made sg13g2_buf_4 and 7 made sg13g2_buf_16
   [INFO FLW-0986] 0 delay cells made buffers; after the repair, on the estimate for changed nets: setup 0.015 ns, hold 0.051 ns
   [INFO FLW-0996] 9 delay cells above 0.45 ns given a buffer
   [INFO FLW-0992] 1 weak buffers sized up for 5 macro inputs above 0.45 ns
   [INFO FLW-0993] 192 cells new or resized, 462 nets routed again, 90 of them with pins changed on unchanged cells
   [INFO FLW-0987] u_core/u_config_regs/net20595 had no route and is made again with its 4 pins
   [INFO FLW-0988] 1 signal nets without a route made again

The remaining miss, from the sign-off report of the func mode at the slow corner:

.. code-block:: text

   Startpoint: u_core/u_pair_fifo/write_full_flag$_DFF_PN0_
   Endpoint: u_core/u_pair_fifo/storage[9][6]$_DFFE_PP_
        4.1899 ^ u_core/u_pair_fifo/write_full_flag$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        5.4264 ^ u_core/u_record_builder/_05406_/Y (sg13g2_nor2_2)
        6.5885 v u_core/u_record_builder/wire10484/X (sg13g2_buf_16)
        7.0520 ^ u_core/u_record_builder/_05606_/Y (sg13g2_a22oi_1)    slew 0.5466, 39.3 fF
        8.2896 ^ u_core/u_record_builder/wire19265/X (sg13g2_buf_16)    last of eight wire buffers
        9.4069 v u_core/u_pair_fifo/storage[9][6]$_DFFE_PP_/D
        9.7671 ^ u_core/u_pair_fifo/storage[9][6]$_DFFE_PP_/CLK (7.142 + 2.625)
                -0.2000 clock uncertainty, +0.1848 clock reconvergence pessimism, -0.3553 setup
       -0.0104   slack (VIOLATED)

``write_full_flag``'s clock leaf arrives at 4.19 ns and the storage's at 2.62 ns. The gate
``_05606_`` is an ``sg13g2_a22oi_1``, which the kit has in no larger size. The clock tree was not
changed.

Sign-off
--------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  slack        76 of 78 items passed
           fail setup/func/slow_1p08V_125C: -0.010353 ns (at least 0), u_core/u_pair_fifo/write_full_flag$_DFF_PN0_/Q to u_core/u_pair_fifo/storage[9][6]$_DFFE_PP_/D; 2 of 19951 endpoints miss, by 0.01049 ns in all
           fail setup/mbist/slow_1p08V_125C: -0.010353 ns (at least 0), (the same path); 2 of 19959 endpoints miss, by 0.01049 ns in all
   OPEN  routing      5 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   SIGNOFF FAIL kokum_cp (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``routing:top_layer`` found the same 57 bond-pad nets as every run since r007 (the ``tool:`` row).
Every other group passed, bench 16 of 16, coverage, mutants, gate-level simulation, IR and
power among them. ``make signoff`` exited 2 on the command's verdict. Every own check passed
beside and after it (RESET4STATE, SCAN SHIFT, SCAN CAPTURE, MBIST, UTILIZATION, MBIST DROP,
SIGNAL LAYERS, CLK_SYS, CLOSE LOOP), and each failed on its bad input. The recorded run wrote its
figures to ``runs/signoff.csv`` in the build's checkout; the committed file stays run r032's,
which release 1.5's release run compared. In r038 the delay-cell passes found no cell to change,
since the buffers sized up before them left no delay cell with the hold slack to spare; the gain
over r036 came from the 75 buffers sized up.

Figures
-------

.. list-table:: run r034 (commit 948de68) and run r038, the same RTL
   :header-rows: 1

   * - Figure
     - r034
     - r038
   * - setup, func and mbist, slow / typical / fast (ns)
     - -0.310 / +2.230 / +3.697
     - -0.0104 / +2.391 / +3.792
   * - setup, shift and capture, slow (ns)
     - +1.234
     - +1.235
   * - hold, every mode, slow / typical / fast (ns)
     - +0.288 / +0.066 / -0.056
     - +0.286 / +0.163 / +0.0605
   * - ``clk_sys`` insertion and skew from its pad, slow (ns)
     - 2.047 to 2.431, 0.384
     - 2.050 to 2.432, 0.382
   * - window-close loop, slow (ns)
     - +2.718
     - +2.717
   * - static IR drop at the virus load, VDD / VSS (mV)
     - 7.88 / 5.14
     - 7.87 / 5.14
   * - power at the virus load (mW)
     - 125.7
     - 125.7
   * - synthesis cells; utilization
     - 62,494; 54.3%
     - 62,494; 54.4%
   * - scan chains (flops)
     - 1,170 to 1,171
     - 1,170 to 1,171
   * - open nets; DRC; LVS
     - 1; clean; 1 open
     - 0; clean; clean (25 of 25)

The r038 timing figures are the worst slacks of sign-off's reports per mode and corner; its
other figures are from sign-off's IR and power logs, ``runs/signoff.csv`` of its checkout and
the own checks' output.

Pictures
--------

.. image:: routing_r038.png

``runs/routing_r038.png`` shows the signal wires of r038's final database by layer (``make
pictures PICTURE_KINDS=routing``). The placement picture of ``3_place.odb`` is byte for byte
``runs/placement_r034.png``, since the stages up to placement are run r034's. The picture
script refuses the final database by unit (``clone18835`` at the top level, made by the ECO;
tried on r036's final database).

Not done or not checked
-----------------------

* No run made every stage from one clean checkout of the final commit, and no release run
  followed, since the recorded run failed.
* The clock tree that puts ``write_full_flag``'s clock 1.57 ns after the storage's was not
  changed, and no other repair of the last 0.0104 ns was tried.
* r036 and r037 have no sign-off verdict; their LVS and DRC were not finished.
* The views, the first-grid IR maps and the strict antenna deck were not run on this build.
