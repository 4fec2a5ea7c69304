======================
Kokum-CP Design Review
======================

The specification was reviewed before design work by reviewers who had no part in it and had only
the requirements and the specification. They worked concrete cases through it and recomputed its
budgets. Each fault below was shown by a failing case, and the design now contains the fix. The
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
