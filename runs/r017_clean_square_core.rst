=======================================================================
r017: the square core from a clean checkout, stopped by the ECO's setup
=======================================================================

Run r017 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 24752a1 (the square core of
run r016 with the named leaf buffers, the locked limits and the flow's stages run with
address-space randomization off), with ``build/`` a link to an empty folder, from 16:25:22 on
2026-12-22. An earlier start on commit d26c64b was stopped after 22 minutes, because that commit
still carried release 1.0's limits file, so its sign-off would have failed the lock.

Stages
------

.. list-table:: wall time of each stage (twelve threads; the ORFS elapsed table and the logs' times)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 1.6 min
     - the outline of run r016
   * - global placement
     - 1.4 min
     - as run r016
   * - placement repair, detailed placement
     - 7.5 min
     -
   * - clock trees and their repair
     - 7.5 min
     - as run r016's trial with ``sg13g2_buf_4`` leaves
   * - global route
     - 10.4 min
     - 6,200,762 um, no overflow, +0.155 ns setup, +0.080 ns hold (flow estimate)
   * - detailed route and antenna rounds
     - 23.2 min
     - 20,203 violations after the first iteration, 0 at the end; 4,776,679 um (Metal2 1.09,
       Metal3 1.65, Metal4 1.24, Metal5 0.80 m); antenna rounds of 4 and 0 nets after the first
   * - ECO, one round
     - 14 min
     - see below
   * - macro-pin stage, final report, GDS, seal ring and fill
     - about 8 min
     - ``6_final.gds`` at about 17:40, 1 h 15 min after the start

The global route equals run r016's trial on the same placement to the unit of wire length and
the digit of slack, although that trial ran at eight threads with randomization on.
``make compare-builds`` between the two gave the same database up to the clock tree, and at the
global route the same layout with 13 antenna diodes numbered in another order.

ECO
---

.. code-block:: text

   [INFO FLW-0954] round 0 extracted: setup 0.008 ns (TNS 0.00 ns), hold 0.005 ns, 390 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0956] macro pins above 0.45 ns behind weak buffers, above 0.5 ns or on tie cells: 62 buffers sized up, 108 pins given a buffer of their own
   [INFO FLW-0957] 47 buffers above 0.3 ns of slew on paths within the setup margin sized up
   ...  repair_timing (sizing):    final | 0 removed | 73 resized | 0 inserted | WNS 0.239
   ...  repair_timing (buffering): final | 0 removed |  3 resized | 24 inserted | WNS 0.249
   [INFO FLW-0951] 360 cells new or resized
   [INFO FLW-0952] 618 nets routed again
   [INFO FLW-0954] round 1 extracted: setup -0.397 ns (TNS -1.96 ns), hold 0.036 ns, 51 slew, 17 capacitance, 0 fanout violations

The routed database met setup before the ECO (+0.008 ns on the extraction that sign-off makes),
and the ECO left it at -0.397 ns. The worst path after the ECO:

.. code-block:: text

   Startpoint: u_core/u_policy_unit/resolve_buffer$_DFFE_PN0P_
   Endpoint: u_core/u_policy_unit/winner_pair[24]$_DFFE_PP_
    ...  u_core/u_policy_unit/_08088_/Y (sg13g2_nor2_2)        6.506
         u_core/u_policy_unit/rebuffer18900/X (sg13g2_buf_1)   6.738
         ... 19 more rebuffers of sg13g2_buf_1 in series ...
         u_core/u_policy_unit/rebuffer18881/X (sg13g2_buf_1)   8.938
         u_core/u_policy_unit/rebuffer18462/X (sg13g2_buf_1)   9.094
         u_core/u_policy_unit/fanout11294/X (sg13g2_buf_1)     9.505
    ...  data arrival 10.161, required 9.764          -0.397   slack (VIOLATED)

The ECO's second setup pass, the one that may insert buffers, strung 21 rebuffers of
``sg13g2_buf_1`` in series on this path, 2.4 ns of delay, while it reported the worst slack at
+0.249 ns on its own estimate. The first pass, which only sizes, had already reached +0.239 ns.
This is the chain that the clock-tree step removes after its own repair (FLW-0925), and the ECO
cannot remove buffers, because joining two nets of a routed database in the incremental global
route fails (GRT-0703).

The run was stopped three minutes into the sign-off command, since the sign-off extraction is
the ECO's, and its slack check would fail. Commit 7837ae1 runs the buffering pass only where the
sizing pass leaves a miss.

Not run
-------

The sign-off command and the own checks did not complete on this run. The ECO's fix was taken
over r017's routed database in run r018, and the whole chip was built again from a clean checkout
in run r019.
