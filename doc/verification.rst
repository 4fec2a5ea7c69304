=====================
Kokum-CP Verification
=====================

Kokum-CP is verified by a self-checking top-level testbench against a reference model, by the
installed sign-off command, and by a few scripts of the project that measure what the command does
not. The testbench and the model are written from Kokum-CP Specification and Kokum-CP Interface,
not from the RTL, and drive and observe only the pins of ``kokum_cp``. Every number they check is
stated once in those two documents.

Testbench
=========

The testbench (``tb/kokum_cp_tb.sv``) drives both singles ports and ``pair_stall`` once a
``clk_sys`` cycle and reads the pair port, with ``clk_core`` and ``clk_sys`` asynchronous to each
other. Each run is chosen with ``+test=NAME`` and a seed with ``+seed=N``. A run prints its figures
as ``FIGURE name value`` lines and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the error count.
A watchdog fails a run that hangs. Configuration is done only through packets on port 0, as the
host does it.

The SRAM macros are simulated with the project's models in ``tb/macros/``, which the sign-off
configuration names as the model of each macro, so that the RTL and every netlist use them. They
behave as the kit's functional model. With ``+sram_fault=NAME``, the instance whose hierarchical
name (``%m``) contains NAME reads data bit ``+sram_fault_bit`` of every word as 0, in functional
and in BIST reads. The name is found the same way in the RTL and in a flattened netlist
(``u_core.u_calibration.u_table.u_macro`` and ``u_u_core.u_calibration.u_table.u_macro``).

Reference model
---------------

The model (``tb/kokum_model.sv``) keeps the registers, the calibration table and the map as the
host has programmed them. For each burst of singles it computes the corrected times, the merged
order (corrected time, then port 0 on a tie, then order of sending on the port), the windows, the
accept bit of every pair in sequencer order and the records that the programmed policy sends.

Records are compared as they arrive at the pins:

* A pair record must match a predicted record by value, and each predicted record is consumed
  once. Order between windows is free, so it is not checked.
* Where singles may be lost (resets, full FIFOs) or a setting changes in mid-traffic, the records
  that can come under either case are optional. Each may come at most once, and a record that fits
  nothing fails the run. Singles sent more than a quiet interval before a configuration packet are
  judged by the old settings, those sent more than a quiet interval after its response by the new
  ones.
* Responses must come in packet order with the data given in Kokum-CP Interface, section
  Configuration. After a reset a group of packets may lose a prefix, never a packet in its middle.
* Counters are read through packets and compared with the range that the model allows.
* At the end of a run every required record must have come.

In the latency run every two-single record is also timed at the pins, from the last beat of the
single that closed its window, against a bound built from the stage delays and the 12-cycle
limit.

Runs
====

The testbench has twelve runs, the most that the sign-off command takes. Every one passes on the
RTL with the bench of commit b4c8685 (``signoff run --only design,bench,coverage``, 1.5 s of
simulation for all twelve), and again with that of commit 60a582b, which only rewrites the lone
burst bound in the form of Kokum-CP Interface. Every one also passes on the netlists of the
reference build for run r008, which has the same RTL, each from three random starts and from all
ones: on the synthesized netlist and that of the clock-tree database with the bench of commit
b4c8685 (``signoff run --only gatesim -D stage=4_cts``, 24 of 24 items), and on the synthesized
netlist and that of the routed database with the bench of commit 60a582b (``-D stage=5_route``,
24 of 24 items). That build stops at routing, so the runs have not been simulated on a final
netlist after the ECO. The throughput and latency figures below come from the bench run at
commit b4c8685, and the run at commit 60a582b gave the same.

The bench of commit b05dcac adds the host map phase to the config run. With it every run passes
on the RTL of commit 677e8d9 (1.6 s of simulation for all twelve, in the last mutant run below),
with the same throughput and latency figures. This bench has not been run on a netlist. The
reference build for run r008 was made from the RTL before the changes listed under Mutants, so
the testbench runs have not been simulated on a netlist of the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 11 37 34 18

   * - Run
     - What it drives
     - What it checks
     - Findings covered
   * - workload
     - the virus load: both ports at line rate, eight-single windows, an all-accept map, the
       split policy, no configuration traffic or stall in the measured interval
     - every record against the model, ``FIGURE throughput_msps`` (at least 33.0, measured
       33.33), ``FIGURE lost_singles`` (0, measured 0), the switching activity for power and IR
       drop
     - R3, R4 at line rate
   * - latency
     - two-single windows alone, then right after eight-single windows under each policy, with
       configuration reads meeting the records
     - ``FIGURE two_single_latency_cycles`` from ``PAIR_LATENCY_MAX`` (at most 12, measured 9),
       the clear of that register, the pin delay of every two-single record
     - R2, S4
   * - policies
     - each policy on windows of 1 to 12 singles, back-to-back windows under split, limits of
       width, time limit and energy bounds, ties between the ports, time stamps wrapping at
       2\ :sup:`24`, long runs of one-single windows and of groups of nine and more, a long
       ``pair_stall`` at the virus load, responses on a full pair port
     - records and counters against the model, ring entries freed, records beyond the pair FIFO
       dropped and counted, no response dropped
     - R3, R4, R7
   * - reorder
     - offsets that reorder a port, including the review's case (1000 with +40, 1030 with -40),
       port 1 arriving 15 ``clk_sys`` cycles late, and a low count rate where singles leave the
       sorting queue by SORT_TIMEOUT. Further phases cover a sort timeout while the merge holds a
       lone burst, with later singles inserted behind the timed-out one, and lone bursts of three
       and nine singles on port 0 with one port 1 single 5 ticks before the burst's last, sent at
       the lone burst bound of Kokum-CP Interface (41 and 46 ``clk_sys`` cycles after the burst's
       first single) and SORT_TIMEOUT + 11 core cycles past it (51 and 55). In the next phase a
       single reaches the merge after the other port's burst has left it, and a last phase sends a
       single 2\ :sup:`23` + 2 ticks after the opener of an open two-single window. Both ports
       also run at line rate with offsets that the ports swap in blocks (section Receive FIFOs at
       line rate), and lone bursts of twelve singles meet a single of the other port at the
       bound, on port 0 under SORT_TIMEOUT 40 and 12 and on port 1 under SORT_TIMEOUT 40 (section
       Lone burst bound at large SORT_TIMEOUT).
     - merged order and records against the model. At the bound the port 1 single opens the
       window that the burst's last single joins. Past the bound, and in the next phase, the
       port 1 single must join the open window by the signed rule, with a negative time
       difference in its records. The last phase's single reads as earlier than the opener under
       the signed rule, so it joins too, and the window's first pair leaves as a record of a
       three-single window.
     - R1, S1, the lone burst bound
   * - reset_hard
     - ``rst_n`` in mid-traffic with the FIFOs part full and a record being sent, ``valid`` low
       only at the first four edges after release
     - reset values of registers and outputs, framing, a packet and a single accepted in the
       first allowed cycle
     - R6, R8, S5
   * - reset_core
     - core soft reset in mid-traffic, FIFOs part full, a record being sent
     - the effects listed in Kokum-CP Interface, section Resets, accesses and singles from the
       first cycle after the flush, settings kept
     - R6, R8, S3
   * - reset_sys
     - sys soft reset, and both bits together, under the same conditions
     - as reset_core
     - R6, R8, S3
   * - framing
     - ``valid`` gaps after beat 0 and beat 1, a cut packet, zero-energy words on port 1, random
       ``pair_stall``, a table fill in line-rate traffic that fills the receive FIFOs
     - dropped singles and DROPS counters against the model, every single either taken or
       dropped
     - R6
   * - config
     - every register read and written with ones, a pattern and zeros, table and map through
       their pointers with wrap, counter clears, a map write and a table write in mid-traffic.
       In the last phase the map rejects some pairs of six modules, and rows of six other modules
       are all 0 or all 1. Port 0 then carries a MAP_DATA read or rewrite of those other rows
       after every item of 300 windows of two or three singles at line rate, with pointer
       writes and random delays of up to two beats, while port 1 idles as long.
     - responses, register values and records against the model, every lane refusing a pair
       taken out of the map. In the last phase the rewrites keep every value, so every record
       is required and must match exactly. A pair whose lookup met a host access in the map copies
       would read the host's row, and its accept bit would change.
     - R5, S2
   * - mbist
     - a start without MBIST_SELECT, then MBIST over all eight macros with singles arriving and
       packets answered, then the table and map written again
     - no start without the select, status, all fail bits 0, run length, singles discarded,
       records correct after the rewrite
     -
   * - mbist_fault
     - ``+sram_fault=u_table +sram_fault_bit=13 +mbist_fail=1``: traffic, then the MBIST procedure
       of Kokum-CP Interface with the calibration table's macro reading data bit 13 as 0, a second
       read of MBIST, a core soft reset
     - busy in the response to the start, fail bits exactly as ``+mbist_fail`` (bit 0, the
       calibration table), done, run length, the fail bits and done kept on the second read,
       MBIST reading 0 after the core soft reset
     - the fail path of MBIST
   * - test_mode
     - ``rst_n`` with ``test_mode`` = 1 and ``scan_en`` = 0, traffic under split, a core soft
       reset, more traffic
     - records against the model on the bits that reach the pins (``pair_data[7:0]`` carries scan
       outputs), counters kept across the soft reset, which only runs the flush
     - R9 (reset bypass)

The findings that no testbench run can show are covered by the flow and the check scripts:

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - R9, capture mode untimed
     - sign-off timing in the capture mode, scan shift simulation on the final netlist
   * - R10, nets through the R2/R3 gap
     - trial global route of run r002 (no overflow), against the crossing table in Kokum-CP
       Specification
   * - R11, east side and supply pad spacing
     - the floorplan of run r003 (die sized from the core, 2,800 um), DRC of the pad ring by the
       sign-off command
   * - R12, row for more map copies
     - the first synthesis (run r001, three lanes), the floorplan check for that count

Sign-off command
================

The installed ``signoff`` command, configured in ``signoff/``, runs the testbench on the RTL and on
the netlists, coverage and mutants, and checks equivalence, clock-domain crossings, setup and hold
in the func, mbist, shift and capture modes at the slow and fast corners with extracted parasitics
and 5% OCV, port budgets, slew, capacitance and fanout, placement, routing, antennas, the power
grid, static IR drop, DRC and LVS against the locked limits. The project writes no copy or test of
these checks.

Coverage
--------

The command measures line and branch coverage of the RTL over every testbench run. With the bench
of commit b4c8685 it read 99.5% of lines (1,205 of 1,211) and 96.9% of branches (563 of 581),
against the bar of 90% for each. On the RTL of commit 677e8d9 with the bench of commit b05dcac,
in the last mutant run below, it read 99.5% of lines (1,228 of 1,234) and 97.3% of branches (569
of 585). Coverage runs in CI on every commit.

Mutants
-------

The command seeds mutants into the RTL and runs the testbench against each. The draw depends on
the RTL alone. The first three runs below were made on the RTL of the freeze (commit ed9ecee).
The later changes to the RTL (the host map access registered in each lane, the MBIST row stages,
the window former without its ``join_last`` path) moved the draw, and the last two runs were
made on the RTL of commit 677e8d9, with mutant numbers that differ from those of the first
draw.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench of commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``make ci`` on a clean clone of commit 8364af0
     - 23ac0fc
     - 25 of 30 (83.3%)
     - 17 of 20 (85%)
   * - ``signoff run --only mutants`` at commit 4ccdf4c
     - 23ac0fc
     - 25 of 30, the same survivors
     - 17 of 20, the same survivors
   * - ``signoff run --only mutants`` at commit cd41938
     - b4c8685
     - 25 of 30, not met and listed as pending
     - 18 of 20, met
   * - ``signoff run --only design,bench,coverage,mutants -j 4`` at commit 677e8d9
     - 60a582b
     - 26 of 30 (86.7%), met
     - 17 of 20 (85%), met
   * - ``signoff run --only design,bench,coverage,mutants -j 3`` at commit 61a6f6b
     - b05dcac
     - 26 of 30 (86.7%), met
     - 18 of 20 (90%), met
   * - whole sign-off of run r030 (release 1.4, commit 507ab9b)
     - 7bb791d
     - 26 of 30 (86.7%), met
     - 16 of 20 (80%), met
   * - whole sign-off of run r032 (release 1.5, commit 208bb30)
     - 2ed08d8
     - 26 of 30 (86.7%), met
     - 18 of 20 (90%), met

In the draw on the RTL of commit 677e8d9 the command's own proof showed that mutants 19 and 27 of
the first set change no output, and replaced them. Control mutant 100 (``scoring_array.v:228``, a
host map access taken while a pair enters the lanes) survived the run at commit 677e8d9. The config
run has caught it since the bench of commit b05dcac, in the last run with three unexpected and eight
missing records. Release 1.4's RTL moved the draw again, so run r030's mutant numbers differ from
those above. Its survivors, which run r032's draw on release 1.5's RTL left again under the same
numbers:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 0
     - ``reset_synchronizer.v:28``, the ``test_mode`` bypass of the core logic reset
       (``u_reset_core_logic``) removed at its output
     - Neither caught nor proved. In ``test_mode`` the core logic then leaves reset two ``clk_core``
       edges after ``rst_n`` rises instead of at once. The FIFOs and the ``clk_sys`` logic take
       ``rst_n`` directly in ``test_mode``, and a single or packet needs three ``clk_sys`` beats at
       a receiver and two ``clk_core`` edges through a receive FIFO before the core logic can see
       it, so the core logic sees only empty FIFOs in those two edges. Its free-running cycle
       counters then run two counts behind, and only their differences are used. The mutant differs
       at the output of its reset synchronizer, so a proof must hold the whole core and both clocks,
       which was not attempted.
   * - 2
     - ``async_fifo.v:82``, ``write_side_up`` of the pair FIFO stuck at 1
     - Neither caught nor proved. ``rst_n`` is the only reset of either side of the pair FIFO, and a
       soft reset flushes both sides, in which ``write_side_up`` stays 1. The mutant differs only
       after ``rst_n``, in the one ``clk_core`` cycle in which the write side first sees the read
       side up and ``write_side_up`` is still 0, where it would take a write (``dprove`` on the FIFO
       with its two reset synchronizers finds it in 9 steps, a search that is not kept as a make
       target). A write needs a response or a record, so a packet or single read from a receive
       FIFO. The write side of that FIFO waits for its own read side to be seen up, which is after
       the pair FIFO's read side came up, and the word then crosses two more ``clk_core`` edges and
       passes the calibration, so no write can come in that cycle under any ratio of the clocks. A
       probe of the twelve runs on the RTL, outside the testbench and not kept, saw no write offered
       to any of the three FIFOs in such a cycle. A proof with both receive FIFOs and this rule for
       the writer stayed undecided after 4 minutes of ``dprove``.
   * - 8
     - ``window_loader.v:123``, bit 1 of ``~write_bank`` stuck at 1 in ``large_read``
     - Neither caught nor proved. A larger window then reads bank 1 in the cycle of a ring write to
       it, whose address the bank takes, and loads the macro's output as the operand and crystal of
       bank 1. Bank 1 stays pending as in the design, so the read is repeated in a later cycle,
       before the group is complete and before ``load_last`` marks the set ready, and it overwrites
       the same operand, size and crystal entries. The set is not issued before ``load_last``. A tag
       comes back four larger windows later, and the set and policy credits let that window be
       loaded only after the window that held the tag has finished in the policy unit. The record
       builder reads a record's crystals when it takes the record, and it takes the last record of
       that window within a few cycles, because it drops records on a full pair FIFO rather than
       wait, and only two-single records and responses go first. The argument rests on that margin,
       which no proof covers. A probe of the twelve runs on the RTL, outside the testbench and not
       kept, saw 47 such reads (27 in reorder, 12 in policies), so the runs reach the change and
       pass with it. The loader alone differs at ``load_valid``, so a proof must hold the loader,
       the scoring array's operand sets and the record builder together, which was not attempted.
   * - 29
     - ``reorder_queue.v:185``, ``head_stable`` of ``u_reorder1`` without reset
     - Proved equal to the design at the outputs of ``reorder_queue`` (``make prove-mutants``,
       ``tests/mutants/28.sed``, named by its number in the draw on commit 677e8d9's RTL).
   * - 100 (control)
     - ``pair_transmitter.v:50``, bit 1 of the beat count inverted on every load but the start
     - Proved equal to the design at the outputs of ``pair_transmitter`` (``make prove-mutants``,
       ``tests/mutants/98.sed``, named likewise). The beats count 0, 3, 2, and an idle
       transmitter holds 2.
   * - 105 (control)
     - ``calibration.v:130``, ``last_port`` inverted
     - Neither caught nor proved. The calibration then serves again the port it served last when
       both become ready in the same cycle. A port becomes ready again only once its single in
       flight has reached its sorting queue, or its packet has been taken, so the ports still
       alternate under load, and one of two singles that become ready together is served a cycle
       later. Kokum-CP Interface leaves the order of a packet and a port 1 single free, and singles
       of the two ports are merged by time stamp, so only a timing limit could show the change, and
       no run sends a single whose outcome turns on one ``clk_core`` cycle at the calibration. A
       probe of the twelve runs on the RTL, outside the testbench and not kept, saw both ports ready
       together in 5,557 cycles, and every run passes with the change.

The arguments and probes for mutants 0, 2, 8 and 105 were made on the RTL of an earlier release
and were not repeated on release 1.4's or 1.5's. Control mutants 97 and 103 of run r030's draw, in
the sorting queues, survived that run and are caught by two cases added after it (section Release
1.4), also in run r032. Control mutant 101 of the first draw (``mbist_engine.v:126``, the MBIST read strobe held
low) survived every run before the mbist_fault run and is caught by it.

Check scripts
=============

.. list-table::
   :header-rows: 1
   :widths: 30 30 22 18

   * - Check
     - Limit
     - Database
     - Where it runs
   * - floorplan and scan settings: utilization, keep-outs, pin sides, macro orientation, eight
       chains balanced within 10%, no chain ending on a synchronizer, one clock change at most
       through a lock-up latch, routing and strap layers
     - as Kokum-CP Specification
     - global placement in CI, placed design in sign-off
     - CI and ``make signoff``
   * - core utilization
     - 53%, within 3 points
     - placed design, its own script and part of the check above
     - CI (in the check above) and ``make signoff``
   * - scan shift simulation through every chain: a pattern in on ``rx0_data[i]`` and out on
       ``pair_data[i]`` after the chain length, then one capture on each clock with ``scan_en``
       low, unloaded and compared with each flop's D input computed from the database and the
       cells' Liberty functions
     - each chain passes the pattern, every known captured bit matches
     - final netlist
     - ``make signoff``
   * - MBIST simulation: the procedure of Kokum-CP Interface, section Memory BIST, through
       packets, and again with one read-data bit of ring bank 2 tied
     - done set, all fail bits 0; with the fault, ring bank 2's fail bit alone
     - final netlist
     - ``make signoff``
   * - four-state reset simulation (Icarus), no initial values
     - no control output unknown after reset (``pair_valid``, ``pair_data`` and the valid,
       ready, write and enable outputs of every unit)
     - RTL and final netlist
     - ``make signoff``
   * - ``clk_sys`` insertion delay and skew from its pad, slow corner
     - 3.5 ns and 0.6 ns
     - routed database with parasitics
     - ``make signoff``
   * - window-close loop: every path from the close state registers back to them passes no other
       register and meets setup
     - one core cycle
     - final netlist, slow corner
     - ``make signoff``
   * - IR maps at the virus load, from the workload run's activity, for the first grid and for
       the fixed grid
     - 1.6% per rail (19.2 mV)
     - routed database, both grids
     - ``make signoff``, maps kept with the run records
   * - drop local to the macro under MBIST, from the activity of one macro and the engine at
       140 MHz, over that macro's area
     - 1.6% per rail
     - routed database
     - ``make signoff``, an estimate

Two reports of the project serve the run records rather than a limit. ``make cell-area`` gives
the standard-cell area of a database by class (synthesized logic, scan, tie cells, clock tree,
reset trees, hold buffers, repair buffers and sizing of each stage, ECO and macro-pin stage,
antenna diodes), attributing each cell to the stage that added it and each change of size to the
stage that made it, and fails on a cell that no stage of the flow adds (``make test-cell-area``,
a buffer placed by hand). ``make compare-builds`` writes each stage's database of two builds as
DEF and compares them statement by statement, with the pins of a net as a set, and fails at the
first stage that differs (``make test-compare-builds``, a placement with one cell moved by one
site).

The proofs of surviving mutants (``make prove-mutants``, ``tests/mutants/``) build each mutant
from the RTL with a ``sed`` edit, join it and the original module in a miter and prove the miter
with ABC's ``dprove`` from a common start of zeros, with every input and the reset free. An edit
that matches nothing fails. ``make test-prove-mutants`` must see two visible edits rejected
(``tests/cases/mutant_98_bit0.sed``, ``tests/cases/mutant_28_stuck.sed``).

CI runs ``make ci``, which is what the CI job calls. It runs ``signoff run --only
lock,design,bench,coverage,mutants``, the flow through global placement with its checks (which fail
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), ``signoff run --early`` on the globally placed database, the floorplan and scan settings
check with its test on a bad settings file, and the mutant proofs with their test. It took 16
minutes on a clean clone of commit 8364af0, before the proofs were added (about 10 s). The CI job
holds a lock on ``build/ci.lock`` for the whole run. A second run in the same checkout would
empty ``build/ci/signoff`` and rebuild the bench binaries there while the first run's mutant
benches start them, which makes ``prlimit`` fail with "Text file busy".

``make signoff`` rebuilds the design from a clean checkout to GDS and runs the full command and the
other check scripts: scan shift, netlist MBIST, four-state reset, ``clk_sys`` insertion,
utilization, window-close loop, signal layers and the drop local to MBIST. ``make test-checks``
runs these scripts, the IR maps and the port-slack report on bad inputs, each of which they must
reject. A script that cannot run fails. The scripts that read only the final database and its
netlist run beside the sign-off command with their bad inputs (``make test-checks-layout``), and
those that read sign-off's extraction or folders after it (``make test-checks-parasitics``).

Release 1.2
===========

Release 1.2's cases were written as ``eco/tb.patch`` from Kokum-CP Interface, section Order errors
apart from the RTL patch, and from release 1.3 they are part of the checked-in bench. They add no
run: the new cases go into the command's twelve runs. The model counts a descent when a single
leaves the merge before the previous one by the signed 24-bit rule and drops the kept time at
``rst_n``, a core soft reset, MBIST_SELECT and a close by IDLE_TIMEOUT. Every counter check also
reads 0x1A against the model and prints it, so ORDER_ERRORS reads 0 in every run without a descent,
the workload at the virus load included.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Count expected
   * - every run
     - ID read
     - 0x4B435032
   * - reorder
     - lone bursts of 3 and 9 singles, a late single past the bound, two trials each
     - 1 each, behind the last burst single, 5 ticks later
   * - reorder
     - lone bursts of 12 singles with a single of the other port at the bound behind 1 to 9 of
       them, on port 0 at SORT_TIMEOUT 40 and 12 and on port 1 at SORT_TIMEOUT 40, two trials
       each
     - 0
   * - reorder
     - a late single at the bound; a late single of equal time, port 1 first
     - 0
   * - reorder
     - a late single behind bursts of 1 to 3; two ascending late singles
     - 1 each; 1 for the pair
   * - reorder
     - a single 2\ :sup:`23` + 2 ticks after the opener with a single between, and an IDLE_TIMEOUT
       sweep in which the late single is counted exactly when it joins the open window
     - 0; WINDOWS and ORDER_ERRORS 1 together
   * - policies
     - a single 2\ :sup:`23` + 2 ticks after the opener with nothing between, window open, two trials
     - 1 each
   * - policies
     - a pause of IDLE_TIMEOUT + 20 cycles, then a step in the upper half of the 24-bit range
     - 0
   * - mbist
     - traffic restarted after MBIST_SELECT was set and cleared, the first single 50,000 ticks
       before the last one before it
     - 0
   * - config
     - a write to 0x1A in the cycle of a descent, found by stepping MERGE_HOLDOFF one core cycle at a
       time between two table fills, and checked at descents of -1 to +2 cycles from the write
     - 1 (the event is kept)
   * - reset_hard, reset_core
     - a count of 1, then a reset in mid-traffic; the first single after it is earlier than every
       earlier single and lies in the upper half of the range
     - 0
   * - reset_sys
     - a count of 1, then a sys soft reset
     - 1 after the flush, then 2 once the next single is compared with the one before the reset
   * - test_mode
     - a count of 1, then a soft reset
     - 1

On the patched design the command's bench, coverage and mutant checks pass (lines 99.52%,
branches 97.30%, mutants 26 of 30 with 18 of 20 in control logic; throughput 33.33, no single
lost, two-single latency 9 cycles). The command's draw put no mutant in the new logic, so ten
were made by hand in a copy of the patched RTL and run on the bench: eight are caught. Two
survive and are left listed: the discard on MBIST_SELECT removed, since MBIST_SELECT may change
only after a quiet interval, which always holds a close by IDLE_TIMEOUT that already drops the
kept time, so the two cannot be told apart at the pins under legal use; and the merge's
``out_ready`` ignored in the order check, which shows only when a descending single waits at the
merge output behind a window-former stall that no pin sequence of the specification arranges.
A second draw (``--seed 2``) fails the mutant bar on release 1.1 logic only.

At commit 508a550 the ECO's database is judged by ``kokum_cp-eco1`` and by every check script of
``make signoff``, pointed at the ECO's database, netlist and sign-off folder in
``build/checks_eco1``, with their bad inputs. ``eco-check-clock`` reports the new registers' clock insertion beside release 1.1's
registers on the same parent net and fails when a new register is clocked behind the
configuration clock gate (its case names the response-data register); in run r025 it passed
and its case failed. ``test-eco-base`` shows the base check refusing a changed ``config_regs.v``.

Release 1.3
===========

The repair of the sorting queues and the merge added seven cases to the reorder run, written from
the failing cases of the design review (section Release 1.3 merge repair), apart from the RTL
change. Each of the first five fails on the RTL before the repair or on a draft of
it, as named, and every one passes on release 1.3's RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic and settings
     - Checks
   * - line-rate offsets (M1)
     - both ports at line rate, 600 singles each, offsets of +200, -200 or 0, SORT_SPAN 200,
       SORT_TIMEOUT 69, MERGE_HOLDOFF 129, WINDOW_WIDTH drawn from 20 to 150, map density 0.8
     - every record against the model, ORDER_ERRORS 0; fails on release 1.2's RTL
   * - lone backlog (M1)
     - eleven singles on port 0 alone, offsets +160 and -160 on two of them, SORT_SPAN 160
     - first split record {A j6, B j3, +10, size 7}; fails on release 1.2's RTL
   * - eight windows of two (M2)
     - sixteen singles on port 0 held by MERGE_HOLDOFF 400, SORT_SPAN 0, TIME_LIMIT 0 written at Q
     - all eight records within Q at the pins; fails on release 1.2's RTL
   * - one window of eight (M2)
     - as above with IDLE_TIMEOUT 402 and WINDOW_WIDTH 100, eight of the sixteen within the width
     - one window of eight, four records; fails on release 1.2's RTL
   * - packet behind a fill (M3)
     - a single in port 0's queue, a MAP_FILL and two packets behind it on port 0, and port 1's
       single 10 ticks later
     - one record {A S0, B S1, +10}, ORDER_ERRORS 0; fails on the draft 83ab884
   * - backlog with a single of the other port (M5)
     - seventeen singles on port 0 at line rate, one single of port 1, SORT_TIMEOUT 399,
       MERGE_HOLDOFF 400, IDLE_TIMEOUT 401
     - every record within Q at the pins, TIME_LIMIT 0 written at Q; prints the time of the last
       record; fails on release 1.3's RTL (section Release 1.4)
   * - a single of the other port behind the backlog (M5)
     - as above with SORT_TIMEOUT 60 and port 1's single after the backlog's last
     - as above; fails on release 1.3's RTL

The steady one-port traffic of case M4 was run once in a scratch copy of the bench and is not kept,
because it breaks the lone burst bound, so the order it should give is not a rule of Kokum-CP
Interface. The bench check took 33 s in the sign-off of run r028, and coverage and mutants passed
there at the figures of Release 1.2 above.

Release 1.4
===========

Release 1.4 adds three cases to the reorder run, and the two backed-up-port cases of release 1.3
(M5) are now judged against Q. The cases were written from the specification, apart from the RTL
change. The first three below fail on release 1.3's RTL, and every case passes on release 1.4's.
The next two hold the new rules at their edges and were added when the mutant check found two
changes of the new logic that the first three do not show (``late_by >= sort_timeout`` stuck at 1,
and bit 11 of the cycle count inverted in the age of the head). The last two were added for the
control mutants 97 and 103 of the sorting queues, which survived the mutant check of run r030.
They were not run on release 1.3's RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic and settings
     - Checks and results
   * - single behind waiting packets
     - port 0 sends A (offset +200), 22 reads of ID and B (raw 60 ticks after A, offset -200) back
       to back with ``pair_stall`` high, port 1 silent, SORT_TIMEOUT 250, MERGE_HOLDOFF 300,
       IDLE_TIMEOUT 700, WINDOW_WIDTH 400; the stall ends 400 core cycles after B's last beat, and
       in a second trial 1,500
     - one record {A B, B A, +340}, ORDER_ERRORS 0 and the 22 responses; release 1.3 gives
       {A A, B B, -340} with ORDER_ERRORS 1, and no record after the 1,500-cycle stall
   * - backlog with a single of the other port
     - as in section Release 1.3
     - last record 867 cycles after the last single against Q 1,280 (release 1.3: 1,595)
   * - a single of the other port behind the backlog
     - as in section Release 1.3
     - last record 855 cycles against Q 941 (release 1.3: 1,029)
   * - backlog's last single
     - port 1 silent, SORT_TIMEOUT 390, MERGE_HOLDOFF 400; nine singles held by the merge, a
       pause, eight more that wait in the receive FIFO, the last (S16) with offset +200, then U
       with offset -200, raw 60 ticks after S16 and 372 cycles after it at the pins
     - U leaves the merge ahead of S16 (ORDER_ERRORS 0, U's records against the model); S16 must
       keep its stamp deadline and not leave once the backup ends
   * - held single of the other port
     - the traffic of the case above it, offsets +200 on P and -200 on a single L sent 300 cycles
       after the backlog's last single, within the lone burst bound counted from P; four trials,
       with the backlog on each port and 2,100 cycles apart
     - L leaves the merge ahead of P in one window, records within Q of L (556 cycles against
       941), ORDER_ERRORS 0
   * - no limit under SORT_TIMEOUT 0
     - port 0 silent, SORT_TIMEOUT 0, SORT_SPAN 200, MERGE_HOLDOFF 100, IDLE_TIMEOUT 200; port 1
       sends seven singles 20 ticks apart, which fill slots 0 to 6 of its sorting queue, then
       nothing for 66,536 core cycles (a turn of the 16-bit cycle count and 1,000 more), then a
       single 100,000 ticks later
     - no record during the pause, because SORT_TIMEOUT 0 sets no limit (Kokum-CP Interface,
       section Registers), then the three records of the window of seven against the model, both
       met. Catches control mutant 97 (``reorder_queue.v:270``, ``slot_timed[4]``
       of ``u_reorder1`` stuck at 1), which lets the queue go when the count comes back to the
       arrival of the single in slot 4 and gives three unexpected records in the pause
   * - deadline in each slot
     - port 1 silent, SORT_SPAN 200, SORT_TIMEOUT 300, MERGE_HOLDOFF 700, IDLE_TIMEOUT 1,300;
       port 0 sends X (offset +200) and then k singles that sort ahead of it, the last ending about
       260 cycles after X, so X reaches its deadline in slot k; seven trials for k = 0 to 6, and for
       k = 0 a single P that sorts behind X
     - every record within Q + 2(n - 1) core cycles of X's last beat, for n singles in the window
       (X waits SORT_TIMEOUT at most and the singles ahead of it leave first, and the burst passes
       one single every two cycles after the hold), plus 8 ``clk_sys`` cycles at the pins and 3
       for each record ahead; last records 2,351 to 2,390 cycles after X against bounds of 2,404
       to 2,431. Catches control mutant 103 (``reorder_queue.v:214``, the deadline compare of
       slot 4 of ``u_reorder0`` stuck at 0) in trial k = 4, and the same change in any slot from 0
       to 6 in trial k, where X waits for P's deadline (k = 0, last record after 2,608 cycles) or
       for the next trial's singles

Every other case of the bench passes unchanged on release 1.4's RTL. Beside the bench, a scratch
copy of it drove both ports at line rate for 120 singles a port in 120 trials, with SORT_SPAN 200,
offsets of +200, -200 or 0, SORT_TIMEOUT drawn from 60 to 200, MERGE_HOLDOFF up to 250 cycles
above it and a port skew from -100 to +200 ticks. In 60 of the trials port 1 paused for up to 40
single intervals after runs of 3 to 20 singles. ORDER_ERRORS read 0 in every trial on release 1.4's RTL and on
release 1.3's. This stress traffic is not kept, because its pauses break the lone burst bound and
the model then expects other windows and counter values than the chip gives, in both releases
alike, so only ORDER_ERRORS was judged. The bench check took 36 s in the sign-off of run r030,
coverage reached 99.54% of lines and 97.39% of branches, and the mutant check caught 26 of 30
(bar 26) and 16 of 20 in control logic (bar 14).

The two cases for mutants 97 and 103 were checked on copies of the RTL with each change made by
hand, the compare removed in one slot of ``u_reorder0`` at a time for mutant 103, and with the
real RTL every run passes. The reorder run now simulates 194,617 core cycles (1.39 ms) instead of
90,856, which adds about 0.5 s of simulation, and its watchdog is 2 ms instead of 1 ms. The
changes in slots 0 to 2 also fail earlier cases of the reorder run (the reordered ports, the low
rate and the lone burst bound), so they were run as well on a copy of the bench that runs only the
two new cases, where each fails in its own trial.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, 12 runs (``signoff run --only bench -j 4``)
     - passed, 32 s, 2.6 s of simulation
   * - coverage
     - 99.54% of lines (1,285 of 1,291), 97.39% of branches (596 of 612)
   * - mutants, all modules (``--only design,bench,coverage,mutants -j 4``, 382 s)
     - 26 of 30 (bar 26), 2 more proved equivalent
   * - mutants, control logic
     - 18 of 20 (bar 14), mutants 97 and 103 caught by the reorder run

The survivors of that run are the known ones of section Mutants under this draw's numbers: 0
(the core logic reset's ``test_mode`` bypass), 2 (``write_side_up`` of the pair FIFO), 8
(``window_loader.v:123``), 29 (``head_stable`` of ``u_reorder1`` without reset, proved equal in
``tests/mutants/28.sed``), and in control logic 100 (``pair_transmitter.v:50``, proved equal in
``tests/mutants/98.sed``) and 105 (``calibration.v:130``, the value loaded into ``last_port``
inverted).

Receive FIFOs at line rate
==========================

Both ports must run at line rate together whatever offsets the table holds within the rules of
Kokum-CP Interface, section Settings. The reorder run holds such traffic to the counters of
sections Singles ports and Counters of that document. The case was written from the interface,
apart from the RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic and settings
     - Checks
   * - line-rate offset blocks
     - Both ports at line rate from the same ``clk_sys`` cycle, 300 singles a port, port 0's
       single k at raw time R + 60k and port 1's at R + 30 + 60k. The table gives +A to every
       even half-module and -A to every odd one, with energy windows 1 to 511. Port 0 sends from
       even half-modules for B singles and from odd ones for the next B, and port 1 in the
       opposite phase. WINDOW_WIDTH 50, TIME_LIMIT 8,191, split policy, map filled with
       0x77777777. Three trials: A = 150 and B = 6 (SORT_SPAN 150, SORT_TIMEOUT 55,
       MERGE_HOLDOFF 115, IDLE_TIMEOUT 370), then A = 200 with B = 6 and with B = 7 (SORT_SPAN
       200, SORT_TIMEOUT 69, MERGE_HOLDOFF 129, IDLE_TIMEOUT 398).
     - SINGLES0 and SINGLES1 must read 300 and DROPS0 and DROPS1 0, checked against these
       values and against the model. ORDER_ERRORS must read 0, and every record must match the
       model (222, 220 and 221 records).

The traffic meets every rule of the settings. Eight singles of a port span 420 ticks, more than
2 x SORT_SPAN, and two singles of a port less than 2 x SORT_SPAN apart end their last beats at
most 50.4 core cycles apart, under SORT_TIMEOUT. A single that sorts ahead of one sent before it on
the other port trails that single by 58.8 core cycles at most, and the lone burst bound is 99
cycles or more here. The map refuses every pair whose module B ends in binary 11, so the records
take about three quarters of the pair port's rate. An all-accept map would give 294 records in
the time of 300 with blocks of seven.

The case passes on release 1.5's RTL (reorder run, ``+verilator+seed+1``): every trial reads
SINGLES0 and SINGLES1 300, DROPS0 and DROPS1 0 and ORDER_ERRORS 0, and every record matches the
model. The reorder run then simulates 213,959 core cycles. On release 1.4's RTL the same case
lost 37 and 41, 62 and 68, and 90 and 93 singles on ports 0 and 1 in the three trials.

Lone burst bound at large SORT_TIMEOUT
======================================

The lone burst bound of Kokum-CP Interface, section Lone bursts, must hold at any SORT_TIMEOUT
that meets the rules of section Settings. A large SORT_TIMEOUT lowers the bound, and the other
port's single can then still wait in its sorting queue when the hold-off of the burst ends. The
reorder run holds the bound at two values of SORT_TIMEOUT. The case was written from the
interface, apart from the RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic and settings
     - Checks
   * - lone burst bound at large SORT_TIMEOUT
     - One port sends twelve singles back to back, single i at raw time T + 60i, and the other
       port sends one single at T + 60n - 30, between burst singles n - 1 and n. That single
       starts floor(bound x 7.142 / 20) ``clk_sys`` cycles after the burst's first single, with
       the bound taken for n and W = 12.4, which gives 31 to 36 cycles at SORT_TIMEOUT 40 and 41
       to 46 at SORT_TIMEOUT 12. The bursts are sent on port 0 at SORT_TIMEOUT 40 and 12, then on
       port 1 at SORT_TIMEOUT 40. WINDOW_WIDTH 10, TIME_LIMIT 8,191, SORT_SPAN 30, MERGE_HOLDOFF
       120, IDLE_TIMEOUT 700, every offset 0, energy windows 1 to 511, map all ones. For n = 1 to
       9 in each of the three cases there are two trials. The first starts at a ``clk_sys`` edge 0
       to 0.2 of a core cycle after a ``clk_core`` rising edge, the second 0.5 to 0.7 after one.
     - ORDER_ERRORS, cleared before each trial, must read 0, and no record may come. At
       WINDOW_WIDTH 10 every single is alone, so a single merged behind burst single n joins the
       window of the burst single ahead of it by the signed rule, and its record has a negative
       time difference.

The traffic meets every rule of Kokum-CP Interface, section Settings. The burst's second single
is 60 ticks after its first, more than SORT_SPAN, so it sets W, and its last beat comes 8.4 core
cycles after the first one's. Both RTLs were run in the reorder run with ``+verilator+seed+1``,
with the bench of commit feeb992 for the port 0 bursts and again with the bench of this commit,
which adds the port 1 bursts and leaves the port 0 results as they were:

.. list-table::
   :header-rows: 1

   * - RTL
     - Port 0 bursts, SORT_TIMEOUT 40
     - Port 0 bursts, SORT_TIMEOUT 12
     - Port 1 bursts, SORT_TIMEOUT 40
   * - release 1.5, commit 2a4910d
     - n = 1 to 3 in order, n = 4 to 9 out of order in both trials (ORDER_ERRORS 1 and one
       record in each, the port 1 single behind burst single n to n + 3)
     - n = 4 out of order in both trials (ORDER_ERRORS 1, behind burst single 4), every other
       point in order
     - n = 1 to 4 in order, n = 5 to 9 out of order in both trials (ORDER_ERRORS 1 and one
       record in each, the port 0 single behind burst single n to n + 2)
   * - RTL after release 1.5, commit 5b42d8a
     - every trial in order, ORDER_ERRORS 0, no record
     - every trial in order, ORDER_ERRORS 0, no record
     - every trial in order, ORDER_ERRORS 0, no record

On release 1.5's RTL, for n = 5 at 34 ``clk_sys`` cycles (bound 95.4), the first trial gave the
record 086df61ffb51, which pairs the burst single of T + 420 with port 1's single of T + 270 at a
time difference of -150. For the port 1 burst at the same point the first trial gave the record
2dc373f9fd31, at a time difference of -90 (port 0's single behind burst single 6). The run stops
at the bench's limit of 25 errors during the point n = 4 at SORT_TIMEOUT 12, before the port 1
bursts. The figures for SORT_TIMEOUT 12 and for the port 1 bursts above come from a scratch copy
of the bench with that limit raised, in which the run continued to its end with 48 errors (28
before the port 1 bursts were added) and no other failure.

The two cases of the reorder run that send past the bound send beyond the span of SORT_TIMEOUT +
10 cycles past it in which Kokum-CP Interface, section Lone bursts, allows either order. The lone
bursts of three and nine singles send the other port's single SORT_TIMEOUT + 11 cycles past the
bound (51 and 55 ``clk_sys`` cycles). The late singles come SORT_TIMEOUT + 20 cycles past the
bound for a burst of one, whose W is SORT_TIMEOUT + 2, or at most 4 under SORT_SPAN 0, because
the lone single's port sends nothing after it. The reset and test_mode runs send their late single
through the same task, and under their settings it stays inside IDLE_TIMEOUT 160, which the task
checks before it sends.

.. list-table::
   :header-rows: 1

   * - Late singles
     - Bound
     - Delay
   * - reorder run, SORT_SPAN 40, SORT_TIMEOUT 24, MERGE_HOLDOFF 60
     - 55 cycles
     - 36 ``clk_sys`` cycles
   * - reset and test_mode runs, SORT_SPAN 0, SORT_TIMEOUT 32, MERGE_HOLDOFF 96
     - 61 cycles
     - 41 ``clk_sys`` cycles

Every one of the twelve runs passes on the RTL of commit 5b42d8a with the bench of this commit
(``+verilator+seed+1``), and the workload and latency figures are unchanged. The port 1 bursts
raise the reorder run from 257,829 to 279,288 core cycles (1.99 ms), which left less than 6 us
to its 2 ms watchdog, so the reorder run's watchdog is now 2.5 ms. On release 1.5's RTL the two
cases past the bound find the late single behind the burst, as they must.

Not covered
===========

* The first whole sign-off run (run r007) and the check scripts of ``make signoff`` ran on the
  final database after the ECO. Its timing, electrical and clock-slew misses, listed in the
  sign-off pending list, are not closed. The final netlist is simulated (scan shift, MBIST and
  the sign-off command's gate-level runs) without cell or wire delays only.
* The RTL comparison of the whole run r007 failed on sixteen pair-FIFO bits, through three
  registers that synthesis tied to a constant or removed. Those registers are now removed in the
  RTL and the retimed listing is gone. On the final databases of runs r009 to r014 the rtl
  check passes without it.
* The sign-off command reads the macros and pad cells as black boxes in DRC, so the deck's raw
  markers inside them are counted by no check. Along the R2/R3 joint of run r007 they were 1,288
  M2.b and 258 NW.b1 markers (``scripts/drc_macro_edges.py`` on run r007's marker files). A trial
  of the kit's deck on two streamed macros gives 56 M2.b markers along the joint when they abut and
  none at the 2.5 um well gap that the floorplan now keeps; the NW.b1 markers came from the black
  box itself, since the checked layout holds no SRAM cell. The 835 Pad.fR markers where each bond
  pad meets its I/O cell are the kit's and are left. On the marker files of runs r010, r011, r013 and r014 no
  M2.b marker is left along any macro edge, and 516 NW.b1 markers lie on each side of the R2/R3
  joint west of the spine and 4 at each end of those two macros, inside the macros' black boxes,
  which sign-off does not count.
* ``check-clk-sys`` failed on the final databases of runs r007 (0.628 ns, the latest sinks being
  the scan lock-up latches) and r010 (0.640 ns, through one port 0 input register at the end of a
  slew-buffer chain), so its bad-input test, which expects the same failure message, told nothing
  in those runs. On the final databases of runs r011, r013 and r014 it passes (0.390, 0.382 and
  0.375 ns), and its bad-input test failed as it should. On the square core it failed in runs r018
  and r019 (0.749 and 0.751 ns, through a port 0 sampling flop under R2) and passes in run r021
  (0.315 ns).
* The bad-input case of the scan shift check could not be built on the final database at first:
  the first flop of chain 3 sits behind a hold delay cell, and the case script found no scan input
  on the pad's net. It now follows buffers and delay cells, as the chain tracer does.
* Mutants meet both bars in the last run (section Release 1.4). Of its survivors, 29 and 100 are
  proved equal to the design at their module's outputs. Survivors 0, 2, 8 and 105 are held to be
  invisible at the pins by the arguments in the table of section Mutants, which no proof covers.
  If they are, the bar of 26 of 30 over all modules is met with no margin, and better tests
  cannot add to it on this RTL.
* MBIST fails are simulated for one macro, the calibration table, by the mbist_fault run, and for
  ring bank 2 by the bad-input test of the netlist MBIST script. The fail bits of the other six
  macros are checked by no simulation.
* The 12-cycle worst case of a two-single window needs a bank conflict, a pending host map access
  and a response in the same window. The latency run measured 9 cycles, and the worst case rests on
  the analysis in Kokum-CP Specification.
* The lone burst bound of Kokum-CP Interface is derived from the merge and the sorting queues. It
  is tested at line rate with MERGE_HOLDOFF 120 for bursts of three and nine singles under
  SORT_TIMEOUT 12, at the bound and SORT_TIMEOUT + 11 cycles past it, and for bursts of twelve
  with 1 to 9 singles ahead of the other port's single, on port 0 under SORT_TIMEOUT 40 and 12 and
  on port 1 under SORT_TIMEOUT 40, at the bound only. No case sends the other port's single
  between the bound and SORT_TIMEOUT + 10 cycles past it, where either order can occur. Other
  settings, bursts slower than line rate, more than nine burst singles ahead of the other port's
  single and the loss of singles once seventeen of a held burst wait are covered by the
  derivation alone. A sweep outside the testbench on an earlier RTL, not kept, found for bursts
  of 2, 3, 5, 9 and 10 singles the change from in order to out of order within one ``clk_sys``
  cycle above the exact bound (4 cycles above the requirement), and saw the eighteenth single of
  a line-rate burst dropped.
* The window former's stop on a full descriptor or two-single queue of four is not exercised.
  A probe of every run on the RTL before the ``join_last`` path was removed, outside the
  testbench and not kept, saw those queues hold one entry at most, also with table-fill backlogs
  of windows of two to eight singles under each policy and with a map fill in line-rate traffic.
* Settings outside the programming rules, such as offsets beyond the span the sorting queues keep
  in order, are not checked, and the chip's behaviour there is not specified.
* Singles that arrive within the quiet interval of a configuration change may be judged under
  either setting, so which setting they met is not checked.
* Simulation shows the crossings only functionally. Their structure is left to the sign-off
  crossing check, and metastability is not simulated.
* IR drop is checked statically. Dynamic drop and electromigration are not analysed.
