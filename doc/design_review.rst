======================
Kokum-CP Design Review
======================

The specification was reviewed before design work, in a review apart from its writing that had only
the requirements and the specification. The review worked concrete cases through it and recomputed
its budgets. Each fault below was shown by a failing case, and the design now contains the fix. The
runs named are testbench runs, runs of the flow or the project's own check scripts, all described
in Kokum-CP Verification. Every testbench run named here passes on the RTL at commit 76ec7f2. The
flow has run through detailed placement (runs r001 to r003). The clock tree, routing, the layout
checks of the sign-off command and the check scripts on the final netlist have not been run yet.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port 0 sends a single at raw time 1000 with offset +40, then one at 1030 with offset -40.
       Corrected, they arrive as 1040 then 990. A merge that compares heads only emits 1040 before
       990, the second single falls out of its window and its true pair is lost.
     - high
     - Each port passes an eight-entry sorting queue after calibration that releases singles in
       corrected-time order once the port's raw time has moved past them by SORT_SPAN. It keeps
       order at line rate for offsets up to 210 ns.
     - reorder (the review's case and the offset phases)
   * - R2
     - An eight-single window closes and a two-single window closes two cycles later. The pair
       waits for lane slots and behind four split records and reaches the output buffer after 15
       to 18 cycles, against a limit of 12. The limit had also been stated only for windows with
       no earlier window being scored, a condition the requirement does not have.
     - high
     - A two-single window takes the next lane slot ahead of a larger window, bypasses the policy,
       and its record is written ahead of queued records. The bound holds for every two-single
       window whose record is not dropped at a full pair FIFO.
     - latency, workload (9 cycles measured)
   * - R3
     - Records took crystal numbers from the operand set by pair index, but a set freed by its
       last issue was reloaded by the next window before the earlier window's records were
       written, so records carried another window's crystals.
     - high
     - The loader sends each window's crystal numbers to the record builder under a window tag,
       and an operand set is released when its last pair is issued.
     - policies, workload
   * - R4
     - The virus load fills the pair port exactly. Each configuration response adds a record that
       never drains, and back-pressure through the ring ends in lost singles.
     - medium
     - The pair FIFO never stalls the pipeline. Records that find it full are dropped and
       counted, and responses go first and wait for room.
     - policies (``pair_stall`` phase), workload
   * - R5
     - A map write that follows a single on port 0 takes effect before that single's window is
       scored, so a pair from before the write is judged by the new map.
     - medium
     - The order of a configuration access against singles in flight is free, and the interface
       gives a quiet interval after which a change applies exactly.
     - config
   * - R6
     - At line rate ``valid`` never falls. A soft reset released on beat 2 shifts every later
       word, and one word in 512 has a zero energy field and acts as a packet with a random
       address.
     - high
     - Beat counters are reset only by ``rst_n``, receivers switch between accepting and
       discarding only at single boundaries, framing after ``rst_n`` starts after a cycle with
       ``valid`` low, a gap inside a single drops it and counts it, and the transmitter finishes
       its record before a sys reset.
     - framing, reset_hard, reset_core, reset_sys
   * - R7
     - Uncorrelated singles make one-single windows, which are dropped and never loaded. After
       1,024 singles the ring writer stalls for good.
     - high
     - Ring entries are freed when their window is loaded, dropped or rejected.
     - policies (long runs of one-single windows and nine-single groups)
   * - R8
     - A core soft reset zeroed the port 0 FIFO read pointer while the write pointer stayed at 4.
       The core read four entries again, the reset packet among them, and reset itself again. A
       sys reset made a Gray pointer jump by two.
     - high
     - Soft resets are self-clearing pulses inside a flush handshake, and a reset of either
       domain empties both sides of every crossing FIFO while neither side uses it.
     - reset_core, reset_sys with the FIFOs part full
   * - R9
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) was in no timing mode, so the reset bypass
       and the forced clock gates were untimed. Scan pads were timed on ``clk_sys`` while most
       chains are on ``clk_core``.
     - medium
     - A fourth mode, capture, at 20 MHz with one clock pulsed at a time. Scan pads are timed
       against the clock of their chain, and a chain crosses clocks at most once, through a
       lock-up latch.
     - sign-off timing in capture, scan shift simulation on the final netlist, test_mode (reset
       bypass). Run r003 stitched every chain from ``clk_sys`` through one lock-up latch to
       ``clk_core``.
   * - R10
     - Every net between the window and scoring channels must pass the 160 um R2/R3 gap: about
       280 operand wires plus 110 to 150 others, against about 400 usable tracks.
     - high
     - Operands cross four a cycle (128 wires) into operand sets in the scoring channel, the
       policy unit sits at the spine, and the specification keeps a table of every net group that
       crosses, 329 wires in all.
     - trial global route of run r002 (no overflow), checked against the crossing table
   * - R11
     - The east side needs 2,400 um with no filler and left 15 um between pad ring and core for
       the core ring and I/O routes. The kit's supply pads fail DRC where they abut.
     - medium
     - The die is never below 2,480 um, with fillers between supply pads and a band of 55 um for
       the core ring and routes. It is now sized from the core at 53% utilization, 2,800 um in run
       r003.
     - run r003 floorplan, DRC of the pad ring
   * - R12
     - If the first synthesis sets five or six lanes, the floorplan has no row for map copies 4
       and 5.
     - medium
     - A row R2' for them, back to back with R2 and facing a second scoring channel, is drawn
       before the first placement. The lane count stays the sizing parameter. The first synthesis
       set three lanes, so R2' is not needed and R2 holds map copy 2 alone.
     - first synthesis cell count (run r001), floorplan check for the chosen count

Second review
=============

A second review of the revised specification worked cases through the sorting queues, the host
accesses to the macros, the soft resets, the two-single path and the receivers after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At low count rates the next single on a port can be far away, so a sorting queue that
       releases a single only when the port's raw time has moved on holds it. Meanwhile the merge
       hold-off expires and later singles of the other port pass it, and true coincidences are
       lost.
     - high
     - A single leaves its queue about SORT_TIMEOUT + 2 cycles after it arrives at the latest, and
       MERGE_HOLDOFF must exceed SORT_TIMEOUT plus the port skew, so the merge waits for it. The
       lone head waits once for each burst, so a backlog on one port is not held once a single.
       The testbench later showed that each single of a lone burst ahead costs two more cycles,
       and the rule now includes that term (Kokum-CP Interface, section Settings).
     - reorder (low-rate, sort timeout, lone burst and late single phases)
   * - S2
     - A host map access meets lane lookups on the single-port map macros. A lookup in the same
       cycle reads a wrong word, or the write is lost, and lanes can judge the same cycle with
       different maps.
     - high
     - The access is taken in a cycle in which no lane input holds a pair, so no pair is at L1
       with it, and the sequencer stops issuing while it is pending. A host table access goes
       ahead of calibration lookups, which wait.
     - config
   * - S3
     - A soft reset of one domain cleared asynchronously FIFO state that running logic in the
       other domain was reading.
     - high
     - The flush handshake: the request is synchronized into the other domain, the receivers
       stop at a single boundary, the transmitter finishes its record, both FIFO sides are
       cleared synchronously while idle, and only then is the domain reset.
     - reset_core, reset_sys
   * - S4
     - A two-single window could wait for a free operand set behind larger windows and miss the
       12-cycle limit.
     - high
     - Two-single windows have their own descriptor queue, which the loader serves first, their
       own three-entry operand store, and their pair goes to lane 0 ahead of a larger window. The
       worst case, recomputed with a bank conflict, a pending host map access and a configuration
       response ahead, is 12 cycles, and 10 without configuration traffic.
     - latency (9 cycles measured)
   * - S5
     - After ``rst_n`` under line-rate traffic ``valid`` never falls, so a receiver waiting for a
       cycle with ``valid`` low never starts.
     - high
     - Interface rule: each concentrator holds ``valid`` low at the first four ``clk_sys`` edges
       after ``rst_n`` rises, which is at least one cycle after the receivers leave reset at the
       second or third edge.
     - reset_hard

Review of the register stages
=============================

The changes after commit 4ccdf4c were reviewed in the same way, up to commit 72290c9. They remove
constant and unread register bits from the record builder and the policy unit, remove the
window former's compare against the single ahead (``join_last``), register the host map access in
each lane beside its map copy with a new take rule for review case S2, and register the MBIST bus
once a macro row, with one more drain cycle in the engine. The cases were worked by hand through
the RTL. The evidence is the testbench at 72290c9 (``signoff run`` of design and bench: 14 of 14
and 15 of 15 passed, 33.33 M singles/s, no single lost, two-single latency 9 cycles),
``check-reset4state`` (passed), a synthesis of this RTL (``make synth``) and simulations outside
the repository. These add monitors to a copy of the RTL and the testbench and change the design
only where a row says so. No flow stage beyond synthesis was run for this review, so the setup
timing that the changes were made for, the slack of the close loop, coverage, mutants and the RTL
comparison without the retimed list are not checked here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The bad-input case of ``check-close-loop`` edits the ``joined`` register, which the removal
       of ``join_last`` took out of the RTL. On the netlist of ``make synth`` from this RTL,
       building ``build/checks/cases/close_loop_pipelined.v`` stops with "close_loop_pipelined.sed
       no longer changes", so ``make test-checks`` fails and the check of the one-cycle window-close
       loop is no longer seen to fail. On the netlist of the reference build, made from the RTL
       before the removal, the same step inserts ``pipeline_joined``. The check itself still runs
       and passes with a warning that ``joined*`` matches nothing. Kokum-CP Verification and the
       sign-off pending list still name mutant 30 (``joined`` inverted) as a survivor.
     - medium
     - The check and its bad input follow ``window_open`` since commit f4d0bdb of the main
       branch. On the netlist of this RTL that case inserts ``pipeline_window_open`` and the
       netlist part of the check reports CLOSE LOOP FAIL, as it must. The survivor lists are
       open.
     - ``make test-checks``. Only the case build and the netlist part were run here.
   * - T2
     - The former stops whenever a queue is full and a single is at the decision, not only when a
       window could close, and the stop removes the free cycle that the merge leaves. Width 10,
       four windows of three singles, then singles at 5000 and 5001 (12, 13), A at 6000 and B at
       6005, the merge sending one single every two cycles, the descriptor queue not read. The
       queue fills at the decision of 12, and the former stops with 13 at the decision, a free
       cycle at the compare and A at arrival, while the merge loads B. When the queue is read, 13
       is decided, A moves to the compare and B is taken in the same edge. In the next cycle A is
       decided and opens a window, while B is compared with the window of 12 and 13. B lies outside
       it, so its decision closes A's window with one single, which is dropped, and the pair A-B is
       lost. With the queue read at once, or on the RTL of 4ccdf4c with the queue held, the former
       gives the two-single window that starts at A.
     - low
     - Fixed: the former takes a single only when its arrival stage is empty, so two singles are
       never in adjacent stages after a stop. This costs a cycle only after a stop, because the
       merge leaves a free cycle after every single. The case needs a full queue. No testbench
       run fills either queue (at most one entry in every run) or stops the former. With three
       lanes an eight-single window takes 10 issue cycles, or 20 during a MAP_FILL, against 16 at
       the merge's fastest rate and 33.6 at line rate, so scoring falls behind only in a burst
       during a MAP_FILL, which the interface excludes.
     - No testbench run reaches the case. A simulation of the window former and merge alone,
       outside the repository, showed it before the fix. After the fix every bench run passes
       (not a test of the case).
   * - T3
     - Host map access against pairs, by the cycle t in which the access is pending. With no pair
       entering, the access is taken in cycle t, and in cycle t+1 ``host_select_q`` enables the
       macros while no lane has ``valid_l0``. With a pair entering in cycle t, the access waits.
       The pair is at L0 in cycle t+1, when its macro is enabled for it, and the access is taken
       in that cycle while issue is held, so the macros are enabled for it in cycle t+2 with L0
       empty. With a pair at L0 in cycle t, issue is held and the access is taken in cycle t. A
       pair at L1 or later has already been latched by its macro. ``host_select_q`` and
       ``valid_l0`` come from the same cycle's ``map_ready`` and ``lane_issue``, which exclude
       each other, so they are never set together.
     - none
     - None needed. The case holds.
     - No testbench run. In all eleven runs every access was taken in the cycle in which it was
       presented, with no pair in any lane stage. In a copy of run workload with a MAP_FILL, a
       MAP_DATA write and a read in mid-traffic, 204 accesses waited for a pair and 184 issue cycles
       for an access, each at most one cycle, with no cycle in which any lane had both. With the
       take rule set back to ``map_valid & ~stage_valid[0]``, lane 0 had both in 204 cycles, and
       that copy and runs config, workload and policies still passed, because the map was
       all-accept.
   * - T4
     - MAP_FILL at line rate. The fill presents its next write in the cycle after each write is
       taken. A write that meets an issue cycle waits one cycle, and the issue cycle after it
       waits for the write, so at most accesses and issue cycles alternate. The fill then takes
       at most 1,024 cycles instead of 512, and an eight-single window at most 20 issue cycles
       instead of 10, against 33.6 cycles of arrivals.
     - none
     - None needed. The case holds.
     - No testbench run. The copy of run workload in T3 measured 33.06 M singles/s with no single
       lost and passed.
   * - T5
     - A MAP_DATA read taken in cycle t is registered in each lane at edge t+1, read by copy 0 at
       t+2, and its word is registered beside the macro at t+3, when ``map_read_valid`` is set and
       ``host_half_l3`` selects the half. A lane 0 lookup latched at t+3 changes the macro output
       only after that edge. The register file waits for ``map_read_valid``, so only the response
       moves, by one core cycle.
     - none
     - None needed. The case holds.
     - config (reads of both halves with the pointer wrapping), without traffic at the read.
   * - T6
     - Two-single latency. A pending access holds a two-single pair only in a cycle with a pair at
       L0, and the next cycle has none, so the cost stays one cycle and the worst case 12, as
       given in the specification.
     - none
     - None needed. The case holds.
     - latency (9 cycles). The one-cycle cost of an access never occurs in any run, so the worst
       case rests on the analysis.
   * - T7
     - Window-close decision after the removal. ``joins`` is now ``window_open`` and two
       registered compare bits, so the loop is ``window_open`` and ``open_count`` through one
       choice.
     - none
     - None needed. The case holds.
     - The netlist part of ``check-close-loop`` on the netlist of this RTL (each of
       ``window_open`` and ``open_count[3:0]`` closes on itself in one stage). Slack not run.
   * - T8
     - MBIST through the row stages. A read issued at engine cycle s is on the bus at edge s+1,
       at the row stage at s+2, taken by the macro at s+3, registered at s+4 and compared into
       the flag at s+5. The expected value and the read strobe are delayed in the wrapper by the
       same two edges. After the last read the engine drains five cycles, and done is set at
       s+6. From the registered start this is 20,486 cycles.
     - none
     - None needed. The case holds.
     - mbist (passing macros only, with a length check of 15,000 to 32,000 cycles). In a copy
       with the last read of one macro failing, done came 20,486 cycles after the registered start
       and one edge after the flag, and for each of the eight macros only its own bit was read
       back (fail bits 001 to 080).
   * - T9
     - MBIST_SELECT and the row stages. ``A_BIST_EN`` follows the select one edge later. The next
       table or map access comes with the next packet, at least three ``clk_sys`` cycles (8.4 core
       cycles) later.
     - none
     - None needed. The case holds.
     - mbist (table and map written again after the test, then traffic).
   * - T10
     - Resets alone in mid-traffic. A core soft reset cannot meet a host access in flight, because
       packets are executed one at a time and the flush takes a round trip to ``clk_sys`` after
       the reset packet, while an access reaches the macros two edges after it is taken.
       ``host_select_q`` and the row stage controls are reset, so every macro leaves reset in
       functional mode and idle. A ``clk_sys`` reset touches none of the new registers.
     - none
     - None needed. The case holds.
     - reset_hard, reset_core, reset_sys (no overlap in any lane), ``check-reset4state``.
   * - T11
     - Records and split rounds after the bit removal. Records are rebuilt with bit 47 at 0 and
       size 1 for a two-single record, as before. The free count is kept in pairs of singles,
       and for three to eight singles split takes at most 1, 2, 2, 3, 3 and 4 rounds, as before.
     - none
     - None needed. The case holds.
     - policies, workload, latency. The RTL comparison without the retimed list has not run.

Release 1.1 outline
===================

Release 1.1 lays the chip out again on a square core (see Kokum-CP Specification, sections Die
and core and Floorplan). Before the outline moved, the plan for it was reviewed for budgets and
limits that break at the new outline (cases A1 to A4). After the change was made, it was checked
against the requirements in a review apart from the change, working from the requirements, the
plan and the commit, with the figures of the first placement and global route of the new
outline (cases O1 to O4).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - 53% of run r014's 1,939,028 um\ :sup:`2` of cells and macros needs 3,985 sites by 506 rows
       (1,912.80 x 1,912.68 um). With the core on the row and site grids and the die on the 1 um
       I/O site, the die is 2,666 um, 7,107,556 um\ :sup:`2`, above the 7,100,000 um\ :sup:`2`
       first planned.
     - high
     - The goal is 7,108,000 um\ :sup:`2`, a die of 2,666 um. The core stands at (377.76, 378.0)
       um, on the site grid in x and the row grid in y, 375.44 and 375.32 um from the die's east
       and north edges.
     - goals check of the sign-off of runs r018, r019 and r021 (``die_area_um2`` 7,107,556
       um\ :sup:`2`, passed)
   * - A2
     - CI judges utilization at global placement from the placed cells times 1.18. On release 1.0
       that read 51.8% where the final database stood at 54.8%, and on the new core it would read
       50.0%, at the band's floor, so any cell-area recovery would fail CI while the final core
       sits near 53%.
     - high
     - The factor is 1.29, release 1.0's growth from global placement (956,637 um\ :sup:`2`
       unbuffered, run r015) to its final standard cells (1,237,276 um\ :sup:`2`, run r014). It
       judges 54.8% on release 1.0's placement and 52.9% on the new core.
     - ``check-floorplan`` on the global placement of runs r015 and r016, and in CI
   * - A3
     - The job asked for release 1.0's setup and hold margins (+0.408 and +0.086 ns) or better,
       where the requirement asks that they are met. The wider spine moves lane 1 about 90 um
       further from the sequencer on the second-worst path.
     - medium
     - Setup and hold are met at every corner in every mode, and the margins are reported beside
       r014's, with any margin lost explained by its path.
     - sign-off of runs r018, r019 and r021, worst paths in their records: the worst setup
       endpoints are one policy-unit path at the spine, and setup at the slow corner lost 0.171
       ns against r014 in run r018 and 0.253 ns in run r021, where port 0's sorting queue
       follows it (case O1)
   * - A4
     - Six port 0 pads and seven pair-port pads sit beside macro rows. In release 1.0 their routes
       had bands of 215 um on the west and east; in release 1.1 the band is 55 um, of which the
       core ring takes 50 um on the top metals.
     - medium
     - The pad nets' routes and the band's congestion are checked at global route, before
       detailed routing.
     - ``make congestion`` on run r016's global route (pad bands beside R1, R2 and R3, R4);
       detailed routes of runs r017 and r019 with no violation left, and DRC of runs r018 and
       r019
   * - O1
     - Port 0's sorting queue and receiver spill into the empty west end of the scoring channel
       (1,514 of ``u_reorder0``'s 4,861 cells at global placement of run r016, 1,508 in release
       1.0). 48 of their nets then pass R2 and R3 through the west pad band instead of the spine,
       against the plan's rule that nothing crosses a macro row except through the spine. In
       release 1.0 the band was 215 um wide; at 57.76 um its Metal2 has 87% of its global-route
       cells at 80% or more of their capacity (27% in release 1.0), with no overflow.
     - medium
     - Not fixed in release 1.1. A region that holds the two units to the window channel stops
       global placement (GPL-0301, 134% utilization), because the placer keeps every other cell
       out of a region. Holding every window-channel unit there would also move the scoring
       array, 10,131 of whose 11,900 cells global placement puts in the window channel in both
       releases, into the scoring channel, a placement change that needs a trial of its own.
     - run r016's global route (no overflow); detailed routes of runs r017 and r019 and DRC of
       runs r018 and r019
   * - O2
     - ``clk_sys`` sinks go to the nearest branch buffer. On the wider core, 225 of port 1's FIFO
       flops fall to the west branch (84 in release 1.0), which grows to 750 sinks, and at the
       clock tree ``clk_sys`` reads 2.726 to 3.172 ns against 2.466 to 2.883 ns on release 1.0
       rebuilt, 0.33 ns less margin to the 3.5 ns limit.
     - low, as reviewed
     - The branches are kept. On the routed chip the skew exceeded its limit, 0.751 ns in run
       r019, set by port 0's ``rx_data_sampled[3]``, which sampled its pad under R2 and got its
       clock round the middle rows through the spine. Every ``clk_sys`` flop under a macro of the
       middle rows is now moved into the window channel after global placement (commit
       84cba0a), and the west branch's tree came out 0.34 ns earlier.
     - ``check-clk-sys`` on runs r018 and r019 (failed) and r021 (2.096 to 2.411 ns, skew 0.315
       ns, passed)
   * - O3
     - The congestion report fell back silently to the die edge when it found no pad cells and
       to the core width when it found no spine, and its pad-band rows cover a 57.76 um band in
       release 1.1 against 215.68 um in release 1.0.
     - low
     - The report stops with an error in both cases (FLW-0979, FLW-0969) and prints the band
       widths it used (FLW-0978).
     - ``make congestion`` on runs r015 and r016
   * - O4
     - The stage-by-stage build comparison had no make target and was never seen to fail.
     - low
     - ``make compare-builds`` runs it, and ``make test-compare-builds`` shows it failing on a
       placement with one cell moved by one site.
     - ``make test-compare-builds``

Release 1.2 ECO
===============

The plan for ORDER_ERRORS and the identifier 0x4B435032 by a functional ECO (Kokum-CP
Specification, section Release 1.2) was reviewed before the work, with the requirements and the
release 1.1 project. The cases below were found, and the plan and the ECO contain the fixes. Where a cell below names a run, see that run's record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A freeze at ed9ecee, the first one, differs from release 1.1 (84cba0a) in nine RTL files. A
       reference netlist from ed9ecee plus the patch fails equivalence against 1.1's database and
       brings the window former's T2 fault back, and a patch cut against 84cba0a does not apply
       to ed9ecee.
     - high
     - Both patches are cut against 84cba0a. ``make`` compares ``rtl/`` and ``tb/`` with
       ``eco/base.sha256`` before it applies them, and ``make test-eco-base`` shows the check
       failing on a changed ``config_regs.v``.
     - ``make eco-sources`` and ``make test-eco-base`` in CI and in runs r022 and r025; equiv in
       runs r022 and r025 (passed)
   * - E2
     - 0x4B435031 to 0x4B435032 clears bit 0 and sets bit 1. An OR at the response-data D pins
       under the 0x00 decode reads 0x4B435033.
     - high
     - Bit 0 is forced to 0 and bit 1 to 1 while 0x00 is captured; the OR-like forcing serves
       only 0x1A, which reads 0 on release 1.1.
     - the ID read in every bench run of the patched bench; equiv and gatesim in runs r022 and
       r025; the netlist MBIST check, which read 4b435032 from the ECO's netlist in both
   * - E3
     - Traffic stops for MBIST or a table fill and the next single comes 0x900000 ticks later.
       Read as signed 24-bit the step is negative, so ORDER_ERRORS counts one on about every
       second restart.
     - medium
     - The kept time is discarded while MBIST_SELECT is set and when a window closes by
       IDLE_TIMEOUT.
     - bench: the policies run's pause of IDLE_TIMEOUT + 20 cycles with an upper-half step, and
       the mbist run's restart, both expecting no count
   * - E4
     - The nearest ``clk_core`` leaf to the counter can be a ``packet_clock`` leaf behind the
       configuration clock gate. The counter then advances only during packets, and equivalence
       fails on a gate that the reference lacks.
     - medium
     - The ECO gives the new registers leaf buffers of their own on the ungated ``clk_core``
       tree, fed one level above the leaves, and never uses a ``packet_clock`` net.
     - equiv in runs r022 and r025 (passed); the bench's counts with no packet in flight;
       ``eco-check-clock`` in run r025: every new register on a leaf of its own fed from the
       ungated ``clk_core`` tree (``clknet_7_12_0``, ``clknet_7_26_0``), skew 0.092 and 0.096 ns
       to the neighbouring registers of release 1.1, and its case, the response-data register
       behind the configuration clock gate, failed as it must
   * - E5
     - A goal on the window-close loop slack names a figure that the command does not measure, so
       the goals check cannot run and fails the ECO's sign-off.
     - medium
     - Goals only on the command's figures (``cells_moved``, ``cells_added`` and the locked
       bench goals); the loop, ``clk_sys``, utilization, scan and MBIST stay own checks, run on
       the ECO's database, netlist and sign-off folder.
     - goals (6 of 6) and the own checks of ``make signoff``, run on the ECO's database, in runs
       r022 and r025

Release 1.3 merge repair
========================

The repair of the sorting queues and the merge (Kokum-CP Specification, sections Sorting queues
and Merge and window former) was reviewed on its first RTL, with the requirements and the changed
plan, by working cases cycle by cycle and in a small simulation of the calibration, both sorting
queues and the merge. M1 and M2 are the faults that called for the repair. The plan and the RTL
contain the fixes of M1 to M4 and M6. The testbench cases named are in the reorder run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Both ports at line rate, offsets of +200, -200 or 0, SORT_SPAN 200, SORT_TIMEOUT 69. The
       merge holds port 0 while port 1's head waits in its queue, port 0's queue fills and the
       port backs up into its receive FIFO, and the held singles' timeouts pass. Once the merge
       takes again, the timed-out heads leave every two cycles while the calibration refills the
       queue, and a later single with an earlier corrected time leaves behind them.
     - high
     - The timeout release is held off while the port is backed up, from a single waiting in the
       FIFO behind a full queue until neither the FIFO nor the calibration stage holds one.
     - bench cases line-rate offsets (600 singles a port, ORDER_ERRORS 0) and lone backlog
       (first split record {A j6, B j3}); both fail on release 1.2's RTL
   * - M2
     - Port 1 silent, MERGE_HOLDOFF 400. Sixteen singles on port 0 at line rate are held, and
       after the hold the nine in the queue leave every two cycles, the queue runs dry while the
       calibration refills it, and the rest wait MERGE_HOLDOFF again. Records come up to 1,559
       cycles after the last single against Q = 1,292, and a window of eight splits.
     - high
     - The lone wait is kept while the port is backed up or its queue holds a single that
       entered during the backup.
     - bench cases eight windows of two (every record within Q, TIME_LIMIT 0 written at Q) and
       one window of eight; both fail on release 1.2's RTL
   * - M3
     - The first draft also backed a port up while the calibration could not pop its FIFO head.
       A MAP_FILL followed by two packets leaves the third packet at port 0's FIFO head, and a
       single already in port 0's queue can then neither time out nor be released by a later
       single. Port 1's later single overtakes it, and the pair is lost.
     - high
     - A port is backed up only while a single of it waits upstream: behind a full queue or,
       from release 1.4, behind a waiting packet (section Release 1.4 merge repair, N1). A packet
       with no single behind it backs nothing up.
     - bench case packet behind a fill (one record, ORDER_ERRORS 0); it fails on the first
       draft's RTL
   * - M4
     - The first draft kept the lone wait while the port held any single. Port 0 alone at one
       single every 20 cycles with SORT_SPAN 200 always holds a single waiting for the SORT_SPAN
       rule, so the wait never restarted, the stream became one endless lone burst, and a single
       of port 1 sent with zero skew left the merge behind port 0's next single.
     - medium
     - The wait is kept for a backlog only, and otherwise restarts after three cycles without a
       head, as in release 1.2.
     - a scratch run of this traffic: in order on the RTL of release 1.3 and of release 1.2,
       out of order on the first draft's (not kept in the bench, because the traffic breaks the
       lone burst bound)
   * - M5
     - Port 0 backs up in a lone burst of seventeen singles while port 1 sends one single.
       The single's head restarts port 0's wait, so the backlog waits MERGE_HOLDOFF again, and
       the backlog's last single then waits its own SORT_TIMEOUT after it enters. With
       SORT_TIMEOUT 399, MERGE_HOLDOFF 400 and IDLE_TIMEOUT 401 the last record comes about
       1,595 cycles after the last single against Q = 1,280. Release 1.2 misses Q in the same
       way.
     - medium
     - Release 1.3 left it in the RTL, since the restart on the other port's head keeps order in
       two-port traffic. Release 1.4 mends it with stamp deadlines and old heads (section
       Release 1.4 merge repair, N2 and N3).
     - bench cases backlog with a single of the other port, and a single of the other port
       behind the backlog (records within Q)
   * - M6
     - The calibration pops a port's next single only after the queue has inserted the last
       one, seven cycles apart and not five. The throughput table gave the calibration 60% of
       the line-rate budget.
     - low
     - Specification corrected (seven cycles, 83%). Line rate holds, since 7 is less than 8.4.
     - the workload run, 33.33 singles per microsecond
   * - M7
     - Holding the timeout off whenever a single of the port waits upstream, and not only during
       a backup, would hold the single on the other port of a lone burst past SORT_TIMEOUT + 2
       cycles in its queue when a second single of that port follows it within a few cycles,
       which the lone burst bound assumes it does not (worked on paper, not simulated).
     - medium
     - The hold-off applies to a backed-up port only, so the bound stands as stated.
     - bench lone burst phase, at the bound and SORT_TIMEOUT + 11 cycles past it, for bursts of
       three and nine

Release 1.4 merge repair
========================

Release 1.4 mends the two faults that release 1.3 left in the sorting queues and the merge (M3
with a single behind the packet, and M5). The changes were worked through on the failing cases,
on the bench and on a scratch stress run (Kokum-CP Verification, section Release 1.4). The items
below are the faults and the hazards of the change itself.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Case
     - Severity
     - Fix or handling
     - Covered by
   * - N1
     - Port 1 silent. Port 0 sends A, 22 reads and B back to back with the pair port stalled. A
       read waits at the FIFO head for room in the pair FIFO with B behind it, the queue is not
       full, and A leaves on its timeout ahead of B, whose corrected time is 340 ticks earlier.
     - high
     - The calibration reads the packet flags of the words in port 0's FIFO. A single behind a
       packet that waits for the register file backs the port up.
     - bench case single behind waiting packets (stalls of 400 and 1,500 cycles)
   * - N2
     - Case M5. After the other port's single has passed, the backlog waits MERGE_HOLDOFF again,
       and its last single enters its queue late and waits a whole SORT_TIMEOUT there.
     - medium
     - Every FIFO word is stamped when it becomes visible. A single that reached its queue more
       than 16 cycles after its stamp gets the deadline SORT_TIMEOUT + 16 cycles after the stamp,
       and a head whose wait the other side restarted may go alone once it is old and the other
       port holds no single.
     - bench cases backlog with a single of the other port, and a single of the other port
       behind the backlog
   * - N3
     - Keeping a backlog's wait whenever the other side shows a head would let a young backlog
       single go alone at line rate while the other port's next single, earlier, is still in its
       queue or on its way to the FIFO.
     - high
     - A head goes alone on the new rule only when it is old (at least MERGE_HOLDOFF + 19 cycles
       after its last beat) and the other port holds no single from its FIFO to its output
       register. A single that the lone burst bound keeps ahead of the head is then in its FIFO
       at least 11 cycles earlier (Kokum-CP Specification, section Merge and window former).
     - bench case line-rate offsets, and the scratch stress run (ORDER_ERRORS 0 in every trial)
   * - N4
     - The stamp deadline needs 16 cycles to cover the longest free path from the FIFO to the
       queue. With less, a single that only waited its turn would get an early deadline while
       nothing backs its port up.
     - medium
     - The free path is at most 13 cycles by construction (Kokum-CP Specification, section
       Front end). Every single of the bench that arrived while its port was not backed up
       reached its queue 5 or 6 cycles after its stamp (instrumented copy of the RTL, workload,
       latency and reorder runs).
     - derivation and the instrumented runs
   * - N5
     - A single that waits behind a packet now holds port 1 as well, since neither port is passed
       alone while the other is backed up. With the pair port stalled long enough, port 1 fills
       and drops singles (DROPS1) where release 1.3 merged them out of order.
     - low
     - Stated in Kokum-CP Interface, sections Cases and Quiet interval.
     - not covered by a bench case
   * - N6
     - Stamps and deadlines are 16-bit cycle counts. A single that waits upstream more than
       65,535 cycles gets the deadline of a fresh single, and a head held more than 32,767 cycles
       past its deadline is not seen as old.
     - low
     - Both errors delay a single and cannot reorder it. Left as they are.
     - reasoning only
   * - N7
     - A table fill or a host table access also stops the calibration's pops, but does not back
       the port up, so a timed-out head can still leave ahead of a single that waits behind a
       table fill.
     - low
     - Left as it is: fills are made with singles stopped (Kokum-CP Interface, section Cases).
     - not covered

Release 1.5 merge repair
========================

Release 1.5 mends a fault that releases 1.2 to 1.4 share: with both ports at line rate and
offsets of opposite sign on the two ports, a head waited at the merge for the other port's head
and its receive FIFO overflowed. The change was worked through on the failing case, on the bench
and on scratch probe runs with random offsets and bursty traffic, by the engineers who wrote it,
without a separate review. Case P6 was found after release 1.5 and is mended in the RTL after it,
worked through in the same way. No release holds that mend yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Case
     - Severity
     - Fix or handling
     - Covered by
   * - P1
     - Both ports at line rate, every even half-module at +150 and every odd one at -150, the
       ports swapping in blocks of six in opposite phase. At each swap one port's head is 300
       ticks earlier than the other port's queued singles and waits until that port's head is
       released by the SORT_SPAN rule, although that port's release limit has already passed it.
       The waiting port's queue fills, and on release 1.4's RTL its FIFO dropped 37 to 93 of 300
       singles in the bench case.
     - high
     - Each sorting queue shows a floor, the earlier of its head and its release limit, while it
       holds a single. The other port's head goes once it is at or before the floor.
     - bench case line-rate offset blocks (A = 150 and 200, blocks of six and seven)
   * - P2
     - A floor taken from the release limit of a port that has been quiet for 2\ :sup:`23`
       ticks or more reads as later than any head across the 24-bit wrap, and would pass a lone
       burst at once, ahead of the lone burst bound.
     - high
     - The floor is shown only while the queue holds a single, whose raw time is recent by the
       SORT_TIMEOUT rule. A lone burst keeps its hold-off.
     - bench runs of the lone burst bound; reasoning for the wrap
   * - P3
     - A head of port 1 equal to port 0's floor could leave ahead of a later single of port 0 with
       the same time, where the merge's rule puts port 0 first.
     - low
     - Port 1's head needs a floor strictly later than its time.
     - bench case ties between the ports
   * - P4
     - The floor rests on every later single of its port having an offset of at least
       -SORT_SPAN, also while the port is backed up or a packet that changes the table waits in
       its FIFO.
     - medium
     - The settings rules hold at every moment, so a packet can change the table only within
       SORT_SPAN, and singles upstream are later in raw time than the newest one. A setting
       outside the rules can reorder, as it could before.
     - bench cases single behind waiting packets; reasoning
   * - P5
     - A lone single of one port waits up to SORT_TIMEOUT + 2 cycles in its queue, and the other
       port's head waits with it when it lies between that port's release limit and the single.
     - low
     - Left as it is, since that port can still send an earlier single within its timeout. In
       scratch probe runs with short random pauses on both ports no single was lost.
     - scratch probe runs only
   * - P6
     - A lone burst of twelve singles at line rate on port 0 and one single of port 1 within the
       lone burst bound (SORT_SPAN 30, SORT_TIMEOUT 40, MERGE_HOLDOFF 120, the single 95.2 cycles
       after the burst's first, bound 95.4 for n = 5). Its floor appears when it enters its
       sorting queue, so the five burst singles before it leave on the floor rule during the
       hold-off, and the lone rule then passes the next ones at the hold-off's end while it still
       waits in its queue. On release 1.5's RTL it is merged behind T + 420, and ORDER_ERRORS counts
       1. Releases 1.3 and 1.4 kept the case in order.
     - high
     - RTL after release 1.5: while SORT_TIMEOUT is nonzero, a head is not sent alone while the other queue
       holds an earlier single, and each queue hands the merge its head for the compare. Holding
       every head later than the floor instead would also hold a head behind a later queued single
       past its hold-off, against the window rule of Kokum-CP Interface, section Settings.
     - bench case lone bursts of twelve (n = 1 to 9 at SORT_TIMEOUT 40 and 12)
