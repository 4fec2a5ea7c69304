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

Every run below passes on the RTL at commit 15a4c5b. None has yet run on a netlist.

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
       sorting queue by SORT_TIMEOUT
     - merged order and records against the model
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

The findings that no testbench run can show are covered by the flow and the check scripts:

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - R9, capture mode untimed
     - sign-off timing in the capture mode, scan shift simulation on the final netlist
   * - R10, nets through the R2/R3 gap
     - global route congestion of the first placement against the crossing table in Kokum-CP
       Specification
   * - R11, east side and supply pad spacing
     - the floorplan run, DRC of the pad ring by the sign-off command
   * - R12, row for more map copies
     - the first synthesis (three lanes), the floorplan check for that count

Sign-off command
================

The installed ``signoff`` command, configured in ``signoff/``, runs the testbench on the RTL and on
the netlists, coverage and mutants, and checks equivalence, clock-domain crossings, setup and hold
in the func, mbist, shift and capture modes at the slow and fast corners with extracted parasitics
and 5% OCV, port budgets, slew, capacitance and fanout, placement, routing, antennas, the power
grid, static IR drop, DRC and LVS against the locked limits. The project writes no copy or test of
these checks.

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
     - 53%
     - placed design (part of the check above)
     - CI and ``make signoff``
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

CI runs ``signoff run --only lock,design,bench`` (with mutants from the first landing whose
testbench passes, and coverage from RTL freeze on), the flow through global placement, which fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, ``signoff run --early`` on the placed database, and the floorplan and scan
settings check. ``make signoff`` rebuilds the design from a clean checkout to GDS and runs the full
command and every script above. A script that cannot run fails.

Not covered
===========

* No layout database beyond the flow's own stages has been checked yet. The check scripts other
  than the floorplan and scan settings check are not yet written, and none of the layout figures
  above has been measured.
* Only the passing case of MBIST is simulated. A stuck bit needs a force inside the chip, which
  the testbench does not do, so the fail flags and the fail bit of each macro are checked by no
  simulation.
* The 12-cycle worst case of a two-single window needs a bank conflict, a pending host map access
  and a response in the same window. The latency run measured 9 cycles, and the worst case rests on
  the analysis in Kokum-CP Specification.
* Settings outside the programming rules, such as offsets beyond the span the sorting queues keep
  in order, are not checked, and the chip's behaviour there is not specified.
* Singles that arrive within the quiet interval of a configuration change may be judged under
  either setting, so which setting they met is not checked.
* Simulation shows the crossings only functionally. Their structure is left to the sign-off
  crossing check, and metastability is not simulated.
* IR drop is checked statically. Dynamic drop and electromigration are not analysed.
