==================================================================================
r034: the lone burst hold laid out, SIGNOFF FAIL on setup, hold and one open net
==================================================================================

Run r034 lays out the RTL after release 1.5, which holds a lone head behind an earlier single in
the other sorting queue (Kokum-CP Specification, section Merge and window former; design review
case P6). ``make final NUM_CORES=12`` ran in a fresh clone of commit 5b42d8a, with ``build/`` a link
to an empty folder, from 19:30:54 to 21:50:06 on 2026-12-25, and stopped in the macro-pin stage.
The clone was then brought to commit 948de68, which changes only the ECO, the macro-pin stage,
the bench and documents, and ``make signoff NUM_CORES=12`` ran in it from 21:57:57. The stages
up to detailed routing were kept by their input stamps, and the ECO and every stage after it ran
again. Sign-off failed, so this RTL is not a release, and the last finished layout that passes
every check but the tool row is still run r032 of commit 208bb30 (release 1.5).

Cause and fix
-------------

Release 1.5's floor let the burst singles at or before the other port's floor leave during the
hold-off, and the lone rule then passed the rest of the burst at the hold-off's end while the
other port's single still waited in its sorting queue. A single within the lone burst bound of
Kokum-CP Interface was then merged behind later burst singles. The merge now refuses the lone rule
while SORT_TIMEOUT is nonzero and the other queue holds a single earlier than the head (commits
0ce852f and f6972b1). A rule that held every head later than the floor was tried first and
dropped, because it would also hold a head behind a later queued single past its hold-off, against
the window rule of Interface, section Settings.

The bench's lone bursts of twelve (Kokum-CP Verification, section Lone burst bound at large
SORT_TIMEOUT) fail on release 1.5's RTL and pass on this one. Scratch probe runs outside the bench
(not kept) sent bursts of 7 and 12 at line rate on either port with the other port's single at the
bound for every n up to nine, at SORT_TIMEOUT 40 and 12, eight trials a point: release 1.5's RTL
misordered 144 of 480 trials and this RTL none. At SORT_SPAN 30 and MERGE_HOLDOFF 120 the single
stayed in order up to SORT_TIMEOUT + 1.4 to 3.4 cycles past the bound and was first misordered
SORT_TIMEOUT + 3.0 to 4.2 cycles past it.

Trial r033 (commit f6972b1, ``make final`` at twelve threads) read setup -0.34 ns after the
clock-tree repair, where trial r031 of release 1.5 had read +0.04 ns. An OpenROAD session on its
clock-tree database put the worst ``clk_core`` path through the merge's compare of the hold-off
count with MERGE_HOLDOFF into port 0's sorting-queue slot shift. The compare is now registered on
the next count (commit 5b42d8a), with the same bench results, and r033 was stopped in global
routing. On this run the clock-tree estimate read -0.46 ns, on the path from the register file's
``packet_state[1]`` to lane 0's clock-gate enable, run r030's worst path.

Layout
------

The global route reached no overflow after 69 of its 100 extra iterations (run r032: about 52),
so the margin that commit 208bb30 gave is down to 31 iterations. Detailed routing ended with no
violation. The ECO's first extraction read worse setup and hold than run r032's, and in the first
pass the buffering step of the setup repair strung about 50 ``sg13g2_buf_1`` rebuffers along
the pair FIFO's ``write_full_flag`` path:

.. code-block:: text

   [INFO FLW-0954] round 0 extracted: setup -0.516 ns (TNS -15.21 ns), hold -0.265 ns, 425 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0954] round 1 extracted: setup -2.590 ns (TNS -16.76 ns), hold -0.135 ns, 56 slew, 17 capacitance, 0 fanout violations

The macro-pin stage then stopped with EST-0104 (inconsistent parasitics state), because it sized
one weak buffer with ``replace_cell`` before it inserted the first delay-cell buffer. Commit
948de68 removes every new rebuffer of the ECO's buffering pass that drives or is driven by
another new one and repairs those paths by sizing alone, and makes the macro-pin stage insert its
buffers before it sizes. In the second pass:

.. code-block:: text

   [INFO FLW-0949] 76 new chained rebuffers removed
   [INFO FLW-0954] round 1 extracted: setup -0.454 ns (TNS -8.40 ns), hold -0.094 ns, 56 slew, 17 capacitance, 0 fanout violations
   [INFO FLW-0996] 9 delay cells above 0.45 ns given a buffer
   [INFO FLW-0992] 1 weak buffers sized up for 6 macro inputs above 0.45 ns
   [INFO FLW-0993] 10 cells new or resized, 20 nets routed again

The worst setup path starts at the register file's ``flush_state[1]``, passes a hold delay cell
(0.654 ns) in the pair FIFO and the record builder, and ends in the policy unit, whose clock
arrives 0.42 ns earlier than the register file's. One net of the register file is open in the
final database. The removal of buffers ahead of the incremental route is a likely cause, since
the ECO's comment already names joined nets as a hazard there, but it was not traced.

Sign-off
--------

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
   FAIL  slack        72 of 78 items passed
   FAIL  routing      4 of 6 items passed

``signoff run --only parasitics,slack,routing -v`` on the same build gave:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 74713 loaded nets have no or partial parasitics (unrouted or open?): u_core/u_config_regs/net20595
   fail setup/func/slow_1p08V_125C: -0.31027 ns (at least 0), u_core/u_config_regs/flush_state[1]$_DFFE_PN0P_/Q to u_core/u_policy_unit/record_second[1]$_DFFE_PP_/D; 26 of 19951 endpoints miss, by 3.491 ns in all
   fail hold/func/fast_1p32V_m40C: -0.05643 ns (at least 0), u_core/u_policy_unit/magnitude_store[291]$_DFFE_PP_/Q to u_core/u_policy_unit/winner_magnitude[96]$_DFFE_PP_/D; 3 of 19901 endpoints miss, by 0.1243 ns in all
   fail opens: 1 of 74770 signal nets open: u_core/u_config_regs/net20595 (u_core/u_config_regs/_3122_/C on Metal1 at 1368.480 1132.318 um does not reach u_core/u_config_regs/_3085_/B)

The setup and hold misses are the same in every mode. ``routing:top_layer`` found the same 57
bond-pad nets as every run since r007.

The whole command gave SIGNOFF FAIL with 25 checks passed, failed on ``routing``, ``lvs``,
``parasitics`` and ``slack``. ``lvs`` failed only on the same open net (in four pieces), and
``drc`` passed. ``make signoff`` took 1 h 06 min from 21:57:57, the ECO and the stages after it
included, and exited 2 on the command's verdict. Every own check passed beside and after it, and
each failed on its bad input. The recorded run wrote its figures to ``runs/signoff.csv`` in the
build's checkout; the committed file stays run r032's, which release 1.5's release run compared.

Figures
-------

.. list-table:: release 1.5 (run r032) and the RTL after it (this run)
   :header-rows: 1

   * - Figure
     - r032
     - r034
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.043 / +2.452 / +3.880
     - -0.310 / +2.230 / +3.697
   * - setup, shift and capture, slow (ns)
     - +0.521
     - +1.234
   * - hold, every mode, slow / typical / fast (ns)
     - +0.231 / +0.163 / +0.0214
     - +0.288 / +0.066 / -0.056
   * - clock slew at register pins (ps)
     - 77.8
     - 98.7
   * - ``clk_sys`` insertion and skew from its pad, slow (ns)
     - 2.148 to 2.454, 0.307
     - 2.047 to 2.431, 0.384
   * - window-close loop, slow (ns)
     - +2.322
     - +2.718
   * - static IR drop at the virus load, VDD / VSS (mV)
     - 7.57 / 5.36
     - 7.88 / 5.14 (0.657% / 0.429%)
   * - power at the virus load (mW)
     - 125.6
     - 125.7
   * - synthesis cells; placed cells; utilization
     - 62,241; 77,903; 54.2%
     - 62,494; 78,179; 54.3%
   * - scan chains (flops)
     - 1,169 to 1,170
     - 1,170 to 1,171
   * - bench: throughput, lost singles, two-single latency
     - 33.33, 0, 9
     - 33.33, 0, 9
   * - coverage, lines / branches; mutants, all / control
     - 99.54% / 97.41%; 26 of 30 / 18 of 20
     - 99.54% / 97.43%; 26 of 30 / 18 of 20
   * - global route extra iterations; detailed-route violations
     - about 52; 0
     - 69; 0

Pictures
--------

.. image:: placement_r034.png

``runs/placement_r034.png`` shows the cells by unit on the placed database (``3_place.odb``),
because the picture script refuses the final database: a cell that the ECO's gate cloning put at
the top level (``clone18835``) belongs to no unit it knows (PICTURES FAIL). ``runs/routing_r034.png``
shows the signal wires of the final database by layer. The worst setup path runs from the
register file (purple, south of the scoring channel) through the pair FIFO and the record builder
(brown and yellow, east) across the row of ring banks 0 and 1 into the policy unit (orange, below
that row).

Not done or not checked
-----------------------

* No release run, since the recorded run failed.
* The open net was not traced back to a removed rebuffer, and the incremental route after
  ``remove_buffers`` was not changed. The ECO's buffering pass and its chains remain the first
  thing to fix, together with the clock arrival of the policy unit against the register file
  and the pair FIFO.
* The views, the first-grid IR maps and the strict antenna deck were not run on this build.
