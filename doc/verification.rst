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

The testbench has eleven runs, and every one passes on the RTL at commit 76ec7f2. None has yet
run on a netlist. The throughput and latency figures below were measured at commit 15a4c5b.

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
       sorting queue by SORT_TIMEOUT. Three further phases cover a sort timeout while the merge holds a
       lone burst, with later singles inserted behind the timed-out one, a lone burst of nine
       singles on port 0 with port 1 trailing by 23 ``clk_sys`` cycles, and a single that reaches
       the merge after the other port's burst has left it. A last phase sends a single
       2\ :sup:`23` + 2 ticks after the opener of an open two-single window.
     - merged order and records against the model. The late single must join the open window by
       the signed rule, with a negative time difference in its records. Under the signed rule that
       single reads as earlier than the opener, so it must join too, and the window's first pair
       leaves as a record of a three-single window.
     - R1, S1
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
       their pointers with wrap, counter clears, a map write and a table write in mid-traffic
     - responses, register values and records against the model, every lane refusing a pair
       taken out of the map
     - R5, S2
   * - mbist
     - a start without MBIST_SELECT, then MBIST over all eight macros with singles arriving and
       packets answered, then the table and map written again
     - no start without the select, status, all fail bits 0, run length, singles discarded,
       records correct after the rewrite
     -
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

The command measures line and branch coverage of the RTL over every testbench run. The run of
``make ci`` on a clean clone of commit 8364af0 read 99.3% of lines and 96.7% of branches, against
the bar of 90% for each. Coverage runs in CI on every commit.

Mutants
-------

The command seeds mutants into the RTL and runs the testbench against each. Results of ``make ci``
on a clean clone of commit 8364af0 (the RTL of the freeze, commit ed9ecee, with the bench of commit
23ac0fc):

.. list-table::
   :header-rows: 1

   * - Set
     - Caught
     - Bar
     - Result
   * - all modules
     - 25 of 30 (83.3%)
     - 85%
     - not met, listed as pending
   * - control logic
     - 17 of 20 (85%)
     - 70%
     - met

The five survivors of the first set (0, 2, 7, 27 and 30) were judged unreachable or equivalent at
the pins, so no testbench run can tell them from the design. They stand in the sign-off pending
list with the figure.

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
       ``pair_data[i]`` after the chain length
     - each chain passes the pattern
     - final netlist
     - ``make signoff``
   * - MBIST simulation: the procedure of Kokum-CP Interface, section Memory BIST, through
       packets
     - done set, all fail bits 0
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

CI runs ``make ci``, which is what the CI job calls. It runs ``signoff run --only
lock,design,bench,coverage,mutants``, the flow through global placement with its checks (which fail
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), ``signoff run --early`` on the globally placed database, and the floorplan and scan
settings check with its test on a bad settings file. It took 16 minutes on a clean clone of commit
8364af0.

``make signoff`` rebuilds the design from a clean checkout to GDS and runs the full command and the
other check scripts: scan shift, netlist MBIST, four-state reset, ``clk_sys`` insertion,
utilization, window-close loop, IR maps and the drop local to MBIST. ``make test-checks`` runs
these scripts on bad inputs, each of which they must reject. A script that cannot run fails.

Not covered
===========

* The first whole sign-off run (run r007) and the check scripts of ``make signoff`` ran on the
  final database after the ECO. Its timing, electrical and clock-slew misses, listed in the
  sign-off pending list, are not closed. The final netlist is simulated (scan shift, MBIST and
  the sign-off command's gate-level runs) without cell or wire delays only.
* The RTL comparison of the whole run r007 failed on sixteen pair-FIFO bits, through three
  registers that synthesis tied to a constant or removed. They are listed as retimed registers in
  the sign-off configuration since. A run of that check alone on the same database then passed,
  with 24 of 28,267 compare points resting on 20,000 random cycles rather than a proof, and six
  of the pair-FIFO bits behind those registers never changed in the random cycles. The whole run
  has not been repeated with the list.
* The sign-off command reads the macros and pad cells as black boxes in DRC. The deck's raw
  markers where the macros of rows R2 and R3 meet (1,288 M2.b, 258 NW.b1) and where each bond pad
  meets its I/O cell (835 Pad.fR) are therefore counted by no check, and whether the R2/R3 markers
  are errors of the merged layout has not been judged (run r007).
* ``check-clk-sys`` fails on the final database of run r007 (skew 0.628 ns against 0.6 ns, the
  latest sinks being the scan lock-up latches), so its bad-input test, which expects the same
  failure message, tells nothing in that run.
* The bad-input case of the scan shift check could not be built on the final database at first:
  the first flop of chain 3 sits behind a hold delay cell, and the case script found no scan input
  on the pad's net. It now follows buffers and delay cells, as the chain tracer does.
* Mutants over all modules miss their bar (83.3% against 85%). None of the five survivors can be
  told from the design at the pins, so no test can catch them:

  * 0, the ``test_mode`` bypass of the core logic reset removed. The logic leaves reset two
    ``clk_core`` edges after ``rst_n`` instead of at once, and in those edges every input reaches it
    through synchronizers that ``rst_n`` also clears, so it sees nothing but idle inputs.
  * 2, ``write_side_up`` of the pair FIFO held at 1. The flag matters only when one side of the
    FIFO is reset alone, and both sides are reset only by ``rst_n`` and so always together.
  * 7, bank 1 read by a larger window in the cycle of a ring write to that bank. The read loads a
    wrong operand, and the retry in the next cycle overwrites it before the set is marked ready.
  * 27, ``head_stable`` of the port 1 sorting queue without reset. The flag only gates the release
    of a head, and it differs only until the first ``clk_core`` edge after a reset, when the queue
    cannot hold a head yet.
  * 30, ``joined`` of the window former inverted. It is read only for two singles in consecutive
    stages of the window former. The merge passes a single every second cycle at most, and the
    former stalls only on a full descriptor or pair queue. Scoring keeps up with windows that
    close at that rate, so two singles never reach consecutive stages.
* The testbench simulates only the passing case of MBIST. A stuck bit needs a force inside the
  chip, which the testbench does not do. The fail path is simulated only by the bad-input test of
  the netlist MBIST script (``make test-checks``), which sticks one BIST data bit of ring bank 2 in
  the final netlist and expects fail bit 3 alone; the fail bits of the other macros are checked by
  no simulation.
* Three mutants of the control set survive (17 of 20 caught, above the bar of 70%), and have not
  been analysed or given a better test:

  * 98, in ``u_pair_transmitter``: bit 1 of the beat count as loaded when a record starts.
  * 101, in ``u_mbist_engine``: the read strobe to the macros held low. The testbench's MBIST run
    then still passes, since it has no failing bit to find (see above).
  * 102, in ``u_calibration``: the port served last inverted, which changes only the order in
    which the two FIFOs are served.
* The 12-cycle worst case of a two-single window needs a bank conflict, a pending host map access
  and a response in the same window. The latency run measured 9 cycles, and the worst case rests on
  the analysis in Kokum-CP Specification.
* The merge rule that the port skew stay below MERGE_HOLDOFF - SORT_TIMEOUT - 2 x n (n singles of
  the lone burst ahead) was found by the testbench and is covered by nothing else. In the lone
  burst phase (MERGE_HOLDOFF 120, SORT_TIMEOUT 12, nine singles) the RTL kept time order only
  while port 1 trailed by less than about 70 core cycles (25 ``clk_sys`` cycles). The rule gives
  90 cycles for that case, so it is not yet shown to be sufficient, and the phase runs only at 64
  cycles (23 ``clk_sys`` cycles), inside both limits.
* Settings outside the programming rules, such as offsets beyond the span the sorting queues keep
  in order, are not checked, and the chip's behaviour there is not specified.
* Singles that arrive within the quiet interval of a configuration change may be judged under
  either setting, so which setting they met is not checked.
* Simulation shows the crossings only functionally. Their structure is left to the sign-off
  crossing check, and metastability is not simulated.
* IR drop is checked statically. Dynamic drop and electromigration are not analysed.
