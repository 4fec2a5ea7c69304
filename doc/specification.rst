======================
Kokum-CP Specification
======================

Design
======

Kokum-CP is the coincidence processor of a whole-body PET scanner. One part serves one scanner
and is fed by the two half-ring singles concentrators. It corrects each single with a
per-half-module calibration, merges the two streams in time order and gathers the singles into
coincidence windows. Each candidate pair of a window is scored on time difference, energy and
field of view, a programmed policy resolves windows with more than one accepted pair, and the
pairs leave on a third 16-bit port as 48-bit records. The host configures the chip with packets
on port 0, and each packet is answered by a record in the pair stream.

The chip is built in IHP SG13G2 with eight single-port SRAM macros and 73 pads. The plan
assumed about 30,000 standard cells. The first synthesis with four lanes gave about 61,000 cells
including the pad cells, and the lane count was then set to three (see Lane count). With three
lanes synthesis gives 58,325 cells in all, of which 52,476 are logic cells (buffers and ties
aside) and 8,670 are flip-flops. The core logic runs on ``clk_core`` at 140 MHz and the ports on ``clk_sys`` at
50 MHz.

The design is implemented flat, as one level named ``kokum_cp``, in one OpenROAD-flow-scripts
run with the project's floorplan, pad, power-grid, scan, clock and repair scripts as Tcl hooks.
The top module ``kokum_cp`` contains the 73 pad cells, the scan output multiplexers and one
instance ``u_core`` of ``kokum_core``, which holds all other logic and the macros. At this size a
partition would add abstracts, a shared IR-drop budget and flat-timing scripts without
shortening any run.

What is seen at the pins and registers, with the word formats and the effect of each reset, is
specified in the document Kokum-CP Interface.

RTL freeze
----------

The RTL is frozen at commit ed9ecee, the last commit that changed ``rtl/``, with the core and die
of section Die and core: a core of 1,729 x 2,045 um at (535.68, 378.0) um, sized for a core
utilization of 53%, in a die of 2,800 x 2,800 um. From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit. The first whole sign-off run on the
frozen RTL is run r007.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Period in func and mbist
     - Period in shift and capture
     - Setup / hold uncertainty
   * - ``clk_core``
     - south
     - 7.142 ns (140 MHz)
     - 50 ns
     - 0.2 / 0.05 ns
   * - ``clk_sys``
     - south
     - 20 ns (50 MHz)
     - 50 ns
     - 0.5 / 0.05 ns

The two clocks are asynchronous to each other in func and mbist. Each crossing passes a
``synchronizer`` wrapper or an ``async_fifo`` with Gray pointers. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period with a false path for hold, in
every mode. In shift both clocks come from the tester at 20 MHz and in phase. Capture pulses one
clock at a time, so the crossings keep their functional constraints there.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Means
   * - singles and packets of port 0 and port 1
     - sys to core
     - ``u_rx_fifo0`` and ``u_rx_fifo1``, 8 entries each
   * - pair records and configuration responses
     - core to sys
     - ``u_pair_fifo``, 16 entries
   * - flush request and its sys-reset bit
     - core to sys
     - ``synchronizer``
   * - flush acknowledge
     - sys to core
     - ``synchronizer``
   * - MBIST_SELECT to the receivers
     - core to sys
     - ``synchronizer``
   * - receiver drop events, as toggles
     - sys to core
     - ``synchronizer``
   * - ``rst_n`` and the soft reset pulses
     - pad to each domain
     - ``reset_synchronizer``

Resets
------

``rst_n`` is asserted asynchronously and released through a ``reset_synchronizer`` in each
domain. Each domain has a hard reset, released from ``rst_n`` alone, and a logic reset, which a
soft reset pulse also asserts. The synchronizers release two edges of their own clock after their
input rises. In ``test_mode`` all four pass ``rst_n`` straight through, and their stages are cleared from
``rst_n`` as well, so the tester controls reset. A soft reset pulse held in a scan flop during
shift therefore cannot reset them, and the logic resets follow ``rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - Instance
     - Output
     - Input
     - Resets
   * - ``u_reset_core_hard``
     - ``rst_core_n``
     - ``rst_n``
     - configuration registers, the soft reset sequencer, core sides of the three FIFOs
   * - ``u_reset_core_logic``
     - ``core_logic_reset_n``
     - ``rst_n`` and the core soft pulse
     - all other ``clk_core`` logic, counters included
   * - ``u_reset_sys_hard``
     - ``rst_sys_n``
     - ``rst_n``
     - receiver beat counters and drop toggles, sys sides of the FIFOs, ``u_sys_reset_control``
   * - ``u_reset_sys_logic``
     - ``sys_logic_reset_n``
     - ``rst_n`` and the sys soft pulse
     - all other ``clk_sys`` logic

A soft reset is requested by a configuration write and runs a flush handshake between
``u_config_regs`` in the core and ``u_sys_reset_control`` on the sys side, so that no FIFO side
is cleared while the other domain reads it:

#. The write sets the flush request, with a bit that says whether the sys domain is to be reset.
   Both cross into ``clk_sys``. From then on the core reads no receive FIFO and writes no record
   into the pair FIFO.
#. The receivers stop accepting at the next single boundary and the transmitter finishes the
   record it has started. When both receivers discard and the transmitter is idle, the sys sides
   of all three FIFOs are cleared synchronously. For a sys reset the sys soft pulse is then held
   for four ``clk_sys`` cycles, and after four more cycles for the release, the acknowledge is
   raised.
#. On the acknowledge the core sides of the FIFOs are cleared for eight ``clk_core`` cycles. For a
   core reset the core soft pulse is held for the first four of them. When the core logic reset
   has been released, the flush request is dropped.
#. The sys side then stops clearing, the receivers accept again at the next single boundary, the
   transmitter resumes and the acknowledge is dropped. The core reads its FIFOs again once the
   acknowledge is low.

The receivers' beat counters are on the hard reset, so a soft reset keeps framing. The
effect of each reset on data in flight, counters, registers and SRAM contents is given in
Kokum-CP Interface, section Resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Use
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, MBIST_SELECT = 0
     - normal operation
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0, MBIST_SELECT = 1
     - the BIST engine drives the SRAM BIST ports at 140 MHz
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan shift at 20 MHz
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - scan capture at 20 MHz, with the reset bypass and the forced clock gates timed

MBIST_SELECT is the configuration bit that hands the SRAM BIST ports to the engine. It is changed
only while the engine is idle and no single is in flight, and the testbench asserts that rule.

Flow constraints
----------------

Sign-off times each mode with its own file (``func.sdc``, ``mbist.sdc``, ``shift.sdc``,
``capture.sdc`` in ``constraints/``). The flow repairs one netlist for all four, so it reads
``constraints/flow.sdc``, which sources ``func.sdc`` and leaves ``test_mode``, ``scan_en`` and
MBIST_SELECT free. Placement and tree repair then also see the shift paths (hold repair included),
the reset bypass, the forced clock gates and the MBIST paths. The file adds only what a free test
input needs:

* ``scan_en`` and ``test_mode`` are bounded to one core period from the pad, setup only, because
  the tester switches them with the clocks stopped and a hold check would only pad their trees.
* The step of each chain from its ``clk_sys`` flops through the lock-up latch into ``clk_core``
  is bounded like the other crossings, and the ``clk_core`` path from the last flop of a chain to
  its ``pair_data`` pin is left to shift and capture.
* ``test_mode`` is cut at the select of the scan output multiplexers, which is constant in every
  sign-off mode. Otherwise repair spends its passes on a path that ends at the bond pads.
* A transition limit of 1.0 ns, tighter than the kit's 2.5 ns, makes repair buffer long wires
  between units before it sizes the gates that drive them.

Every stage estimates its wires with ``flow/layer_rc.tcl``, whose layer, via and wire values are
fitted net by net to the sign-off command's extraction of run r007's routed database (26,904 signal
and 2,473 clock nets). Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast
one and leaves resistance as it is, and so do the estimates. On that database the extraction reads
-0.860 ns of setup. The platform's own values read +0.004 ns on the placement estimate and
-0.517 ns on the global route, the fitted ones -0.474 and -0.984 ns. The median error of a
near-critical endpoint falls from 0.415 to 0.034 ns at placement and from 0.082 to 0.012 ns at
global route. What remains comes from nets that detour around the macros or cross them on Metal5.

Repair works to margins that cover the remaining error:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Slew and capacitance
   * - placement (ideal clocks)
     - 0.1 ns
     - none
     - 10% inside the limits
   * - after the clock tree
     - 0.1 ns
     - 0.08 ns
     - 10%
   * - global route
     - 0.2 ns
     - 0.08 ns
     - 20%
   * - ECO on the routed database
     - 0.3 ns
     - 0.05 ns
     - 10%

The memory antenna diodes are placed before global routing and joined to their nets only after
the global-route repair, and the ECO takes diodes off a net while it repairs the net's fanout, so
that a diode never counts toward the fanout limit of eight (run r007: 123 fanout violations at
global route, and the ECO split such nets at the driver).

The ECO on the routed database extracts the database in a session of its own with the kit's
rules, as sign-off does, and repairs with that extraction. The repair times every net that it
touches on the placement estimate, which read the worst crossbar path of run r009 0.31 ns better
than the extraction, so the ECO's setup margin is the upper quartile of that error (0.3 ns), and
two kinds of weak driver are sized up before the repair, from the extraction alone: a buffer
(``sg13g2_buf_1`` or ``sg13g2_buf_2``) above 0.3 ns of slew on a path within the margin, and a
weak buffer that drives a macro input above 0.45 ns, with each weak buffer before it whose output
is above 0.3 ns; the macro inputs' limit is 0.595 ns at the slow corner and 0.38 ns at the fast
one. A macro input above 0.5 ns behind any other driver but ``sg13g2_buf_4``, and every macro
input of a tie net with one above 0.3 ns, gets a buffer beside the pin. The ECO then routes the changed nets, repairs antennas and extracts again to judge the
result. It repairs once, because a second round stopped with EST-0104 (inconsistent parasitics
state) in run r009, and again in a trial on run r010's routed database that ran the second round
in an OpenROAD session of its own on the first round's database; its cause was not found.

A stage after the ECO, the macro-pin stage (``flow/eco_pins.tcl``), runs in two passes, each in an
OpenROAD session of its own on a fresh extraction, made as the ECO makes it, of the database before
it: the first pass reads the ECO's database and the second the first's. On its extraction and before
any repair command, a pass sizes up every buffer with more than 0.3 ns of output slew on a path
within 0.3 ns (``sg13g2_buf_1`` and ``_2`` to ``_4``, ``_4`` and ``_8`` to ``_16``), chooses every
gate with more than 0.3 ns of output slew on the worst path of a setup endpoint below 0.02 ns whose
output has at least 0.15 ns of hold slack, and makes each delay cell on such a path an
``sg13g2_buf_2`` where its output keeps 0.35 ns of hold slack. Where setup is below 0.02 ns it then
repairs setup by sizing alone, and where hold is below 0.02 ns or a delay cell became a buffer it
repairs hold with delay cells to a margin of 0.05 ns. It gives each chosen gate an ``sg13g2_buf_4``
beside it that takes all its loads, gives each delay cell above 0.45 ns an ``sg13g2_buf_4`` after
it, and sizes every weak buffer (``sg13g2_buf_1`` or ``sg13g2_buf_2``) that drives a macro input
above 0.45 ns at the slow corner to ``sg13g2_buf_4``, with each weak buffer before it whose output
is above 0.3 ns. Every signal net that has neither a wire nor a global-route guide is made again
with the same pins, so that the incremental global route routes it. The new and resized cells are
legalized with every other cell locked, their nets and every routed net whose pins changed are
routed again with antenna rounds until none is left, and the fillers and metal fill are laid again.
The second pass is there because a pass times the nets that it changes on the placement estimate
until the next extraction: in run r038, with one pass, the estimate read +0.015 ns of setup after
the repair and sign-off -0.0104 ns.

The stage began with the macro inputs alone. In run r011, without it, sign-off read 0.612 ns at
three BIST data inputs of lane 0's map behind an ``sg13g2_buf_1``; in run r012 the stage sized six
buffers for sixteen macro inputs above 0.45 ns and routed eight nets again, and in run r013, from a
clean checkout, it sized the same six and sign-off passed every electrical item. Each of those pins
had been above 0.45 ns but under 0.5 ns on the ECO's first extraction, so the ECO now sizes from the
stage's threshold; in run r014 the stage sized one buffer (0.453 ns) and routed two nets, and
sign-off again passed every electrical item.

Pads
====

The ring has 73 pads: 57 signal pads, five core VDD and five core VSS pads, and three
IOVDD/IOVSS pairs. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Total
   * - west
     - ``rx0_data[15:0]``, ``rx0_valid``
     - VDD, VSS, IOVDD, IOVSS
     - 21
   * - north
     - ``rx1_data[15:0]``, ``rx1_valid``
     - VDD, VSS, IOVDD, IOVSS
     - 21
   * - east
     - ``pair_data[15:0]``, ``pair_valid``, ``pair_stall``
     - VDD, VSS, IOVDD, IOVSS
     - 22
   * - south
     - ``clk_core``, ``clk_sys``, ``rst_n``, ``scan_en``, ``test_mode``
     - 2 VDD, 2 VSS
     - 9

The west, north and east sides each have one I/O supply pair for their bus pads, and the five
slow inputs on the south side draw on the same I/O ring. The second core supply pair on the south
side was meant to feed the scoring channel. The drop analysis finds the two south VDD pads feeding
0.2 and 0.3 mA of the 98 mA that the core draws on VDD (run r007, sign-off and the flow's estimate
alike), so the VDD rail rests on its west, east and north pads (see Power grid). The pin table, with pad
instance names and timing, is in Kokum-CP Interface, section Pins.

The output pads' Liberty capacitance limit (about 2.1 pF at the slow corner) lies below the
10 pF board load. Their outside pins are therefore listed as macro pins in the sign-off
configuration and held to the pads' delay tables, which reach 15 pF.

Data flow and units
===================

.. list-table::
   :header-rows: 1

   * - Instance (module)
     - Clock
     - Job
   * - ``u_receiver0``, ``u_receiver1`` (``single_receiver``)
     - sys
     - three beats to one 48-bit word, packets marked on port 0
   * - ``u_rx_fifo0``, ``u_rx_fifo1`` (``async_fifo``)
     - sys to core
     - one per receiver
   * - ``u_calibration``
     - core
     - one table lookup a cycle for both ports, time offset added, energy window flag set,
       packets passed to the register file
   * - ``u_reorder0``, ``u_reorder1`` (``reorder_queue``)
     - core
     - each port's corrected singles back in time order
   * - ``u_time_merge``
     - core
     - two-way merge on corrected time, with a hold-off when one stream is empty
   * - ``u_window_former``
     - core
     - ring write, the one-cycle window-close decision, window descriptors
   * - ``u_window_loader``
     - core
     - reads closed windows from the four ring banks, operands to the scoring channel, crystal
       numbers to the record builder
   * - ``u_scoring_array``
     - core
     - two operand sets, a store for two-single windows, pair sequencer, operand crossbar, three
       ``scoring_lane`` instances
   * - ``u_policy_unit``
     - core
     - keep one pair, split into disjoint pairs or reject, per window
   * - ``u_record_builder``
     - core
     - crystal numbers of the windows in flight, pair records, the pair FIFO write
   * - ``u_pair_fifo`` (``async_fifo``)
     - core to sys
     - records and responses
   * - ``u_pair_transmitter``
     - sys
     - three beats a record, ``pair_valid``, ``pair_stall``
   * - ``u_config_regs``
     - core
     - register file, counters, table and map access, soft reset sequencer, MBIST control
   * - ``u_sys_reset_control``
     - sys
     - sys side of the flush handshake
   * - ``u_mbist_engine``
     - core
     - March test of one macro at a time through the BIST ports

Front end
---------

Each receiver registers its pads, counts beats and writes a complete single into its FIFO.
Receiver 0 marks a word with a zero energy field as a configuration packet. The calibration unit
serves the two FIFOs in turn, one lookup a cycle, and passes packets to ``u_config_regs``. The
table is indexed by half-module (the module number and the top bit of the crystal number) and
gives a 14-bit signed time offset and a 9-bit energy window. The offset is added modulo 2\ :sup:`24`
and a single outside its energy window is kept and flagged. Flagged singles open, close and count
in windows like any other, and a lane does not accept a pair that contains one.

Each port has at most one single between its FIFO and its sorting queue, because a table read
cannot be stalled once issued. A single is popped only when its queue has room and has inserted
the single before it, so a port takes at most one single every seven core cycles. A host table access, or a flush in progress, blocks every
pop in that cycle.

Every word of a receive FIFO is stamped with the core cycle in which the synchronized write pointer
passes it, and the stamp goes with the single to its sorting queue. The calibration unit also reads
the packet flag of every word that port 0's FIFO holds, so it knows whether a single waits there
behind a packet. A single popped at once reaches its queue 5 core cycles after its stamp. One that
becomes visible just after the port's last pop waits 7 cycles for the next, and one more cycle
each for the other port's pop and a host table access, so a single that nothing holds up reaches
its queue at most 13 cycles after its stamp.

Sorting queues
--------------

Offsets can reorder a port's own stream when two singles are closer than the difference of their
offsets. Each port therefore passes an eight-entry sorting queue that releases singles in
corrected-time order. The head is released once the newest raw time on its port is at least
SORT_SPAN ticks past its corrected time, where SORT_SPAN is the largest programmed offset magnitude,
and at once when eight singles are held. It is also released when any held single has passed its
deadline, unless the port is backed up. The deadline is SORT_TIMEOUT cycles after the single enters
the queue. For a single that reached the queue more than 16 cycles after its stamp, the upper bound
of a free path, it is SORT_TIMEOUT + 16 cycles after the stamp, so time spent waiting upstream
counts against the timeout. A single of a port that is not backed up therefore leaves about
SORT_TIMEOUT + 2 cycles after it arrives at the latest. The timeout matters at low count rates,
where the next single on the port can be far away.

A port is backed up from a cycle in which a single of the port waits in its receive FIFO behind a
full queue, or behind a configuration packet that waits for the register file, until the first
cycle in which neither the FIFO nor the calibration stage holds a single of that port. Packets
alone in the FIFO back nothing up. A single that waited there reaches the queue later than its raw
time implies, so the time that a held single has waited no longer shows how far the port's raw
time has moved. While the port is backed up the head leaves only by the SORT_SPAN rule or because
eight singles are held, and a held single whose deadline passed in that time leaves once the backup
has ended. A single that enters the queue during a backup is marked as part of the port's backlog
until it leaves the queue's output register.

Every held single has a raw time within twice SORT_SPAN of the port's newest raw time. Order is
therefore guaranteed while no eight singles of one port lie within 2 x SORT_SPAN of raw time, so
that the queue is never forced to release early, and while SORT_TIMEOUT outlasts the time a port
takes to advance its raw time by 2 x SORT_SPAN at the pins, so that a timed-out head cannot leave
ahead of a later single with an earlier corrected time. A single that waits upstream longer than
a free path takes backs its port up, and the timeout is held off during a backup, so the second
rule holds at the pins however long the merge or a waiting packet holds the port. At line rate a
port delivers a single every 60 ns, and eight singles span seven intervals, so order holds for
offsets up to 210 ns in magnitude. The singles queued ahead of a waiting packet wait as long as
the packet does when a single follows it, which with the pair port stalled can be long (Kokum-CP
Interface, section Quiet interval).

Each queue also gives the merge a floor, the earliest corrected time that its port can still hand
over. The release limit is the port's newest raw time less SORT_SPAN. The floor is the head's time
when the head is at or before that limit, and the limit otherwise. No later single of the port can
be earlier, because its raw time is at least the newest one and its offset at least -SORT_SPAN.
This holds during a backup too, since the singles waiting upstream are later in raw time. The floor
is registered and is shown only while the queue holds a single, so the limit of a port that has
gone quiet is never compared across the 24-bit wrap.

Merge and window former
-----------------------

``u_time_merge`` compares the heads of the two queues and sends the earlier single first, port 0
first on equal times. The comparison is registered, and the merge loads only an empty output
register, so that the window former's ready does not reach back into the sorting queues in the
same cycle. The merge therefore sends at most one single every two cycles, and the window former
receives at most one single every two cycles.

When only one port has a head at the merge and the other port's queue holds singles that it has
not yet released, the head goes as soon as it is at or before that port's floor (see Sorting
queues). Port 1's head needs a floor strictly later than its time, so port 0 keeps equal times
first. This compare is registered too. It keeps both ports moving at line rate when their offsets
differ, because each queue releases its head by its own SORT_SPAN rule, and a port's head would
otherwise wait for the other port's head while its own singles back up into the receive FIFO.

While SORT_TIMEOUT is nonzero, a head is never sent alone while the other queue holds a single
earlier than it (for a head of port 1, at or before it), however long the head has waited. That
single reaches the merge within its SORT_TIMEOUT, or sooner by its SORT_SPAN rule, and the two
heads are then compared. Each queue hands the merge its own head for this compare, which is
registered like the floor compare and reads the queue one cycle back, as the floor does. With
SORT_TIMEOUT at 0 a queued single may wait for its port's next single, so the rule is off then.

When the other queue is empty, the head waits before it is sent alone. The wait is counted from the cycle in which the first head of that side's
lone burst reaches the merge, and is kept while the sorting queue hands over the next head. It is
also kept while the port's queue is backed up or still holds a single of its backlog, however
slowly the calibration refills the queue behind it. The count restarts when the other side shows
a head, or after three cycles in which the lone side has neither a head nor a backlog.

A side whose count the other side's head has restarted may also send its head alone once that
head is old and the other port holds no single anywhere from its receive FIFO to its queue's
output register. A head is old when its deadline lies MERGE_HOLDOFF - SORT_TIMEOUT + 8 cycles
back, which is at least MERGE_HOLDOFF + 8 cycles after its stamp and MERGE_HOLDOFF + 19 cycles
after its last beat at the pins (a stamp comes 11 to 13 cycles after the last beat). Any single
of the other port that the lone burst bound of Kokum-CP Interface keeps ahead of that head ends
its last beat at most MERGE_HOLDOFF - 5 cycles after the head's, because the k-th single of a
burst comes at least 8.4k cycles after the first and the bound grows by only 2 cycles a single,
so that single is in its FIFO at least 11 cycles before the head is old. A backlog
therefore waits MERGE_HOLDOFF once, also when a single of the other port passes between its
singles. No head is sent alone while the other port is backed up or holds a single of its
backlog, since those singles may be earlier.

Because the wait counts from the first single of the burst and the burst then leaves at one single
every two cycles, a late single of the other port keeps its order only within a bound that depends
on MERGE_HOLDOFF, SORT_TIMEOUT and the number of burst singles merged ahead of it. The bound, what
happens past it, and the requirement that it places on the concentrators are given in Kokum-CP
Interface, section Lone bursts.

Each merged single gets a 10-bit ring index and is written to bank ``index[1:0]`` at address
``index[9:2]``. A window opens on a single and gathers the following singles whose corrected time
is within WINDOW_WIDTH ticks of the opening single. The first single outside the width closes it
and opens the next, and IDLE_TIMEOUT cycles without a single also close it. IDLE_TIMEOUT must
exceed MERGE_HOLDOFF. An idle close is registered exactly IDLE_TIMEOUT edges after the last
decision. The close decision is a one-cycle loop: compare, choose, register.

A single is compared with the open window one stage before its decision. Because the merge
leaves a free cycle after every single, a window opened by the single ahead is already registered
at that compare, so the former needs no compare against the single ahead. The former also
takes a single only into an empty arrival stage, so the gap survives a stop of the pipeline on a
full descriptor queue.

Windows of one single are dropped. Groups of more than eight are rejected and counted, and their
ring entries are freed at once. Other entries are freed when their window is loaded. The writer
stalls the merge only before it would overwrite an entry that is still needed. The window former
sends two-single windows to their own descriptor queue and larger windows to a second one. Each
queue is four deep, a descriptor carries the start index and the number of singles, and the
pipeline stops only when a window could close with no room in its queue.

Loader and scoring channel
--------------------------

The loader serves the two-single queue first. For a larger window it reads four consecutive ring
indices a cycle, one from each bank. Operands are 32 bits (energy flag, module number, corrected
time) and cross to the scoring channel four a cycle, into one of two operand sets for larger
windows or into a three-entry store for two-single windows. At the same time the window's
crystal numbers go to the record builder under a window tag. A ring write wins a bank over a
loader read, and the read is retried in the next cycle. The loader reads a single only after the
cycle in which it was written.

The sequencer issues the n(n-1)/2 pairs of a window in the order (0,1), (0,2) to (0,n-1), (1,2)
and so on, one pair a lane and cycle, three a cycle with three lanes. An operand set is released
when its last pair is issued. The sequencer starts a window only while the policy unit has one of
its two window buffers free. A two-single pair always goes to lane 0 and is issued ahead of a
larger window in progress, which loses that whole issue cycle. The crossbar gives each lane its
two operands. Each lane reads its own copy of the module-pair map:

.. list-table::
   :header-rows: 1

   * - Edge
     - Lane stage
   * - L0
     - operands and pair index registered at the lane
   * - L1
     - map address ``{moduleA, moduleB[6]}`` taken by the lane's map copy, time difference computed
   * - L2
     - map word registered beside the macro, time-difference test registered
   * - L3
     - bit ``moduleB[5:0]`` selected, accept bit registered for the policy unit

A lane accepts a pair when both singles are inside their energy windows, the map bit is set and
the magnitude of the time difference is at most TIME_LIMIT.

Each lane registers a host map access beside its map copy, so the macros take the access one
edge after the array has taken it. The array takes a pending access in a cycle in which no pair
enters the lanes, and while the access is pending the sequencer issues nothing if a pair is at
L0. No lane therefore has a pair at L0 in the cycle in which its map sees the access, and every
copy sees it in the same cycle. Under traffic, host accesses and issue cycles alternate, and each
waits at most one cycle.

.. list-table::
   :header-rows: 1

   * - Edge after the access is taken
     - Host map access
   * - 1
     - ``host_select_q``, ``host_write_q``, ``host_address_q``, ``host_data_q`` and
       ``host_half_q`` registered in each lane
   * - 2
     - taken by the map copies
   * - 3
     - read data of copy 0 registered in its wrapper and returned with ``map_read_valid``

The write data is registered as its 32 bits and the bit mask as the half that they go to, and
both are widened to 64 bits after the register.

Policy and records
------------------

``u_policy_unit`` collects the accept bits of each window, up to one a lane and cycle, into one of
two window buffers. With one accepted pair it sends that pair. With more it keeps the pair of
smallest time difference, splits into disjoint pairs taken in that order, or rejects the window,
as programmed. Each choice is a round of two cycles, one for the best pair of each issue group and
one for the best of those, so split takes up to four rounds on an eight-single window. A two-single window
bypasses the policy, since its one pair needs no decision. The policy unit sends the window tag,
pair index and time difference to ``u_record_builder``, which writes the record into the pair
FIFO. Configuration responses go first at that write, then two-single records, then the records
of larger windows. Two-single records wait in a two-entry queue. The pair FIFO never stalls the
pipeline. While it is full, or a flush blocks it, a waiting response stays and one pair record is
dropped and counted each cycle.

Memories
========

All macros are ``RM_IHPSG13_1P_*_c2_bm_bist``, instantiated only inside the ``sram_256x64`` and
``sram_256x32`` wrappers (instance ``u_macro``), with ``A_DLY`` tied high and ``A_BIST_CLK`` on
the ``A_CLK`` net.

.. list-table::
   :header-rows: 1

   * - Use
     - Instance
     - Macro
     - Count
     - Size (um)
   * - calibration table
     - ``u_calibration/u_table``
     - 256x32
     - 1
     - 416.64 x 118.78
   * - window ring banks
     - ``u_ring_bank0`` to ``u_ring_bank3``
     - 256x64
     - 4
     - 784.48 x 118.78
   * - module-pair map, one copy a lane
     - ``u_scoring_array/g_lane[k].u_lane/u_map``
     - 256x64
     - 3
     - 784.48 x 118.78

A wrapper takes address and controls driven from a register at edge k, the macro latches them at
edge k+1, and the read data is registered in the wrapper at edge k+2 with no logic between the
macro pins and that register. The read port is enabled only for reads (``A_REN`` is the inverse
of the write), so a write does not change the registered read data. That register has no reset.
Ring banks are written whole, with every mask bit set. Map writes are broadcast to all copies, 32
bits at a time under the bit mask, and host map reads come from copy 0. The wrappers also carry
the BIST ports and a sticky fail flag, which compares the registered read data with the expected
background.

Sizes and margins
=================

The figures below are derived from the requirements, the kit's Liberty and LEF data and the
RTL. The throughput and latency figures named as bench results were measured by the testbench on
the RTL at commit 15a4c5b. The layout figures named as measured come from flow run r003 at commit
1b5d727, which reached detailed placement. Every other figure is derived. The macros have slow,
typical and fast Liberty models, so the SRAM figures are not estimates from a typical-only model.

Throughput
----------

At line rate each port delivers one single every three ``clk_sys`` cycles, 50/3 = 16.7 M
singles/s, and both ports together 33.3 M singles/s. That is one single every 4.2 core cycles.
Each stage must take less time per single than that:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles per window of eight singles
     - Arrival time of eight singles
     - Load
   * - calibration, one single a port every seven cycles, four per port
     - 28
     - 33.6
     - 83%
   * - merge, one single every two cycles
     - 16
     - 33.6
     - 48%
   * - window former, one single every two cycles from the merge
     - 16
     - 33.6
     - 48%
   * - loader, four singles a cycle
     - 2
     - 33.6
     - 6%
   * - scoring, ceil(n(n-1)/6) with three lanes
     - 10
     - 33.6
     - 30%
   * - policy, split, four rounds of two cycles after the last accept bit
     - 8
     - 33.6
     - 24%

Smaller windows load the scoring channel less, since a window of n singles takes
ceil(n(n-1)/6) cycles against 4.2 n cycles of arrivals. The policy unit works on one window while
it collects the next, so its rounds overlap the scoring of the following window. The throughput
goal of the locked limits is 33.0 singles scored per microsecond under the virus load, with no
single lost. The workload run of the testbench measured 33.33 singles per microsecond and no lost
single.

No policy sends more than floor(n/2) records for a window of n singles, so the record rate is at
most half the singles rate, 16.7 M records/s. The pair port carries one record every three
``clk_sys`` cycles, also 16.7 M records/s. The split policy on eight-single windows with an
all-accept map reaches that rate, with no margin. Input and output are both paced by ``clk_sys``,
so the pair FIFO's fill stays bounded, but any configuration response or ``pair_stall`` cycle at
that load costs a dropped record. The virus load is therefore run without configuration traffic
or stall during its measured interval.

Lane count
----------

The number of scoring lanes, ``LANES``, is the design's sizing parameter, set once by the first
synthesis to the value from 3 to 6 that brings the cell count nearest 30,000. With four lanes that
synthesis gave about 61,000 cells, well above the plan, so ``LANES`` is 3. Each lane carries a map
copy, two crossbar outputs and a lane pipeline, so the design has three map copies, eight macros
and three pairs a cycle. A window of n singles takes ceil(n(n-1)/6) cycles, and an eight-single
window takes 10 cycles against 33.6 cycles of arrivals.

Map copies 0 and 1 sit in R1 and copy 2 alone in R2, west of the spine. The east half of R2 is
free for logic. The row R2' that five or six lanes would need is not drawn.

Latency of a two-single window
------------------------------

The requirement is 12 core cycles from the registered close decision to the record's write into
the pair FIFO, which is the output buffer. The path, counted in ``clk_core`` edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - close decision registered, descriptor in the two-single queue
   * - 1
     - the two banks latch the read addresses (the loader serves this queue first)
   * - 2
     - bank data registered at the macros
   * - 3
     - operands registered in the two-single store
   * - 4
     - L0, lane inputs registered
   * - 5
     - L1, map address latched, time difference computed
   * - 6
     - L2, map word and time test registered
   * - 7
     - L3, accept bit registered
   * - 8
     - record built, without a policy decision
   * - 9
     - record written into the pair FIFO

The two-single pair goes to lane 0 ahead of any larger window, so a larger window in progress
costs it nothing. Three events can each add one cycle:

* A ring write to one of the two banks at edge 1 wins the bank. Ring writes go to consecutive
  banks, so the retry at edge 2 cannot meet a second conflict.
* A host map access is pending at edge 4. The pair is issued in the next cycle, once the access
  has been taken.
* A configuration response is written into the pair FIFO in the same cycle. A response waits in
  the record builder for the FIFO and the next packet's response cannot pass it, so at most one
  response can be ahead.

The worst case is therefore 12 cycles, which meets the limit with no margin. Without
configuration traffic only the bank conflict remains, and the bound is 10 cycles. Two two-single
windows close at least two cycles apart, because each needs two singles, so they do not queue
behind each other. Neither an operand set nor a descriptor queue is shared with larger windows.
The bound holds for every two-single window whose record is not dropped at a full pair FIFO. The
workload and latency runs of the testbench measured 9 cycles, and the ``PAIR_LATENCY_MAX``
register keeps the worst case in the chip.

I/O timing
----------

All I/O is timed on ``clk_sys`` at the clock pad, because the concentrators and the acquisition
board budget their I/O on that pin. The slow corner (1.08 V, 125 C) gives:

.. list-table::
   :header-rows: 1

   * - Output path, ``clk_sys`` pad to ``pair_data`` pad
     - ns
   * - ``clk_sys`` insertion delay, pad to register, at most
     - 3.5
   * - clock to output of the output register
     - 0.4
   * - wire and buffers to the pad
     - 0.8
   * - ``sg13g2_IOPadOut16mA`` into 10 pF
     - 4.3
   * - clock to out
     - 9.0
   * - allowed (20 ns period less 8 ns output delay)
     - 12.0
   * - margin, less 0.5 ns of setup uncertainty
     - 2.5

An input single arrives 10 ns after the ``clk_sys`` pad edge, passes the input pad (at most about
1.0 ns for a falling edge at the slow corner) and reaches its pad register about 0.5 ns later. The
register's clock arrives after the insertion delay, so the setup slack is about
20 - 0.5 - 10 - 1.0 - 0.5 - 0.1 = 7.9 ns plus the insertion delay, over 10 ns for an insertion
above 2.1 ns. ``pair_stall``, with 9 ns of input delay, goes into a register as well and has one
nanosecond more. The 2 ns input hold works the other way: a late clock needs delay on the input
paths, up to about the insertion delay less 2 ns less the pad delay, and the flow's hold repair
adds it at the pad registers. Each nanosecond of ``clk_sys`` insertion taken from the 3.5 ns
budget is a nanosecond of output margin.

SRAM read timing
----------------

At the slow corner the macros' clock-to-output is 5.15 to 5.46 ns, and 5.73 ns with the 5%
derate. Of the 7.142 ns period, 0.2 ns of setup uncertainty and the derated clock-to-output leave
1.2 ns for the wire and the capture register's setup, which is too little for any logic. Each
read port is therefore captured by a register placed at the macro pins.

The macros' input hold is 0.7 to 1.05 ns at the slow corner. Their clock pins are tapped about
0.7 ns before the registers around them. That adds 0.7 ns to the read path, to 1.9 ns, and brings
the input hold requirement down to 0 to 0.35 ns against the launching register's clock, which its
clock-to-output covers. The input side loses the same 0.7 ns of setup and still has about 6.2 ns
for the launching register, the address logic and the wire, while the macros' setup times are
negative.

Placed timing
-------------

Run r003 (commit 1b5d727) measured after detailed placement, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - WNS
     - TNS
   * - ``clk_core`` setup
     - slow
     - +0.001 ns
     - 0
   * - ``clk_sys`` setup
     - slow
     - +4.92 ns
     -
   * - hold, before the clock tree
     - fast
     - -0.107 ns
     -

The hold misses are all at SRAM ``A_DIN`` and ``A_ADDR`` pins, the macros' input hold. The early
SRAM clock of the clock tree (see SRAM read timing) is to fix them.

Run r003 repaired against the platform's copy of the standard-cell Liberty, an older revision
that is 2 to 3% faster than the kit's, which sign-off reads. The flow now reads the kit's
Liberty. Run r005 (commit ce8f4f9) repeated the placement so and read clk_core setup with the
kit's slow Liberty and ``func.sdc``: WNS -0.110 ns, TNS -1.50 ns, the worst paths ending in the
record builder's crystal store. Clock trees and global routing exist only on the older view
(run r004, see Clock trees); detailed routing and extracted timing have not been run.

Routed timing
-------------

Run r007 (commit 8364af0) is the first whole sign-off run, on the routed database after the ECO,
with the sign-off command's extraction and 5% derates:

.. list-table::
   :header-rows: 1

   * - Check
     - Modes
     - Corner
     - Worst
     - Endpoints missing
   * - setup
     - func, mbist
     - slow
     - -1.720 ns (TNS -88.2 ns)
     - 137 of 18,575
   * - setup
     - shift, capture
     - slow
     - -0.083 ns
     - 2, from ``rst_n``
   * - recovery
     - shift, capture
     - slow
     - -0.281 ns
     - 20, from ``rst_n``
   * - hold
     - all four
     - fast
     - -0.023 ns
     - 2

The routed database before the ECO read -0.74 ns of setup in func at the slow corner (run r006,
sign-off slack check on ``5_route``). The ECO made it worse: buffers that its repair inserted were
timed without their wires (see run r007), and the worst paths run through them. The flow now
estimates every stage with wires fitted to the extraction and the ECO repairs in rounds on a fresh
extraction (see Flow constraints). Run r008 is the first build with these methods; its figures are
in its run record.

IR drop
-------

The requirement is a static drop of at most 2% of 1.2 V, 24 mV per rail, at 1.25 times the virus
load's power. Static drop is linear in load current, so this is 24 mV / 1.25 = 19.2 mV, 1.6% per
rail, at the virus load itself, which is what the sign-off command measures and what the locked
limits state. The design is flat, so the whole budget belongs to this one level. The virus load
is the workload run of the testbench: both ports at line rate, eight-single windows, an all-accept
map and the split policy.

On the first grid, run r007 read a worst static drop of 15.3 mV (1.27%) on VDD and 9.2 mV (0.76%)
on VSS, fed from the five core supply pads of each rail, at the virus load's activity over its
steady interval. Both are within 1.6%. The grid was nevertheless changed where the drop peaks and
where the scoring channel needs Metal5 (see Power grid), and the first grid's map is kept as the
"before" map (run r007). The pads' own current is left out. The drop local to the macro under MBIST was estimated by
``make check-mbist-drop`` in run r007 from the typical-corner Liberty power of one macro at
140 MHz over that macro alone: at most 0.149 mV on VDD and 0.135 mV on VSS (0.012%), at the lane 2
map copy, on top of whatever the rest of the chip draws during MBIST.

MBIST tests one macro at a time, so its total power stays below the virus load's. The drop local
to the macro under test is not covered by the virus-load analysis and is estimated separately.

Die and core
------------

Release 1.1 sizes a square core from the cells and macros that release 1.0 built, and the die
follows from the core. In run r014 the final database held 1,237,276 um\ :sup:`2` of standard
cells (fill and decap cells aside) and 701,752 um\ :sup:`2` of macros. At a core utilization of
53% they need 1,939,028 / 0.53 = 3,658,600 um\ :sup:`2`, a square of 1,912.7 um. On the grids of
the kit that is 3,985 sites of 0.48 um by 506 rows of 3.78 um, 1,912.80 x 1,912.68 um, or
3,658,574 um\ :sup:`2`.

Each side of the die keeps 375 um outside the core: the seal-ring offset (70 um), the bond pad
(70 um), the pad cell (180 um) and a band of 55 um between the pad ring and the core for the core
ring and the I/O routes, which release 1.0 used on its north and south sides. The core's lower
left corner lies on the row grid at y = 378.0 um (100 rows) and on the 0.48 um site and track
grid at x = 377.76 um, since 378.0 um is no whole number of sites. The core then ends at
(2,290.56, 2,290.68) um, 375.44 and 375.32 um from a die edge of 2,666 um on the 1 um I/O site.
The die is 2,666 x 2,666 um, 7,107,556 um\ :sup:`2`, 9.3% less than release 1.0's, under the
specification's goal of 7,108,000 um\ :sup:`2`.

The die is never made smaller than the pad-limited side. The east side has the most pads, 22 of
80 um, and with two 180 um corners and a bond pad and seal-ring offset at each end it needs 1,760
+ 360 + 280 = 2,400 um with no filler. The kit's supply pads fail DRC where they abut, so fillers
are placed between them, and with them the pad-limited side is 2,480 um, 186 um less than the
die.

The utilization in the flow is judged from the netlist before the clock tree and repair have
added their cells. CI reads it at global placement as the unbuffered standard cells, grown by a
factor of 1.29, plus the macros. The factor is release 1.0's growth from global placement to the
final database: release 1.0 rebuilt to global placement (run r015) held 956,637 um\ :sup:`2`
of unbuffered cells against r014's final 1,237,276 um\ :sup:`2`. The factor 1.18 used before
judged 51.8% on release 1.0's placement, where its final database stood at 54.8%, and would judge
50.0% on the new core. With 1.29 CI judges 54.8% on release 1.0's placement and 52.9% on the new
core (run r016). The floorplan step reports the same projection from the synthesized cells with
scan flops (941,411 um\ :sup:`2`), grown by r014's 1.31.

Release 1.0's derivation is kept below, because its runs and records refer to it.

Release 1.0 sized the core from the first placement. The core was two 256x64 macros and the
spine gap wide, 784.48 + 160 + 784.48 = 1,729 um. Its height followed from the core utilization of 53%
(standard cells after scan, clock tree and repair, plus macros, over the core area)::

  height = (1.26 x cell area + macro area) / (0.53 x 1,729 um)

The cell area is that of the synthesized netlist with scan flops, about 929,900 um\ :sup:`2`. The
factor 1.26 is the growth measured in run r002, 1.06 from synthesis to placement and a projected
1.18 for the clock tree and repair. The eight macros cover 7 x 93,181 + 49,488 = 701,755
um\ :sup:`2`. The height is therefore (1,171,700 + 701,755) / 916.4 = 2,044 um, or 2,045 um on
the row grid. The four macro rows keep their height, and the scoring and window channels share
the remaining 1,569.9 um in the planned proportion of 270 to 700.

From the die edge the seal-ring offset (70 um), the bond pad (70 um) and the pad cell (180 um)
take 320 um, and a band of 55 um on each side between pad ring and core carries the core ring
and the I/O routes. The die is therefore 2,045 + 2 x (320 + 55) = 2,795 um, rounded up to a
square of 2,800 um, with the core at (535.68, 378.0) on the site and row grid. The die is never
made smaller than the pad-limited side: the east side has the most pads, and 22 pads of 80 um, two
180 um corners and a bond pad and seal-ring offset at each end need 1,760 + 360 + 280 = 2,400 um
with no filler. The kit's supply pads fail DRC where they abut, so fillers are placed between
them, and with them the pad-limited side is 2,480 um. A die of 2,800 um leaves the ring room to
spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - die
     - 2,800 x 2,800 um
     - derived, run r003
   * - core
     - 1,729 x 2,045 um at (535.68, 378.0)
     - derived, run r003
   * - scoring channel, window channel
     - 434.7 um, 1,132.7 um (R3 stands 2.5 um above R2)
     - derived, run r008
   * - utilization after placement
     - 50.5%
     - measured, run r003
   * - utilization after the clock tree
     - 52.9%
     - projected from run r003
   * - placed cells
     - 70,423, of which 70,061 core cells
     - measured, run r003
   * - utilization of the final database
     - 55.2% (78,123 standard cells of 1,250,751 um\ :sup:`2` and macros of 701,752 um\ :sup:`2`
       over 3,535,689 um\ :sup:`2`)
     - measured, run r007
   * - utilization of the final database, with the tie cells merged
     - 54.8% (72,488 placed cells of 1,237,276 um\ :sup:`2` and macros of 701,752 um\ :sup:`2`
       over 3,535,689 um\ :sup:`2`)
     - measured, run r014 (check-utilization; run r013: 72,496 cells of 1,237,248 um\ :sup:`2`)
   * - die and core of release 1.1
     - 2,666 x 2,666 um; 1,912.80 x 1,912.68 um at (377.76, 378.0)
     - derived, runs r016 to r021
   * - utilization of release 1.1's final database
     - 51.9% (72,811 placed cells of 1,195,846 um\ :sup:`2` and macros of 701,752 um\ :sup:`2`
       over 3,658,574 um\ :sup:`2`)
     - measured, run r021 (check-utilization; run r019: 72,816 cells of 1,196,834 um\ :sup:`2`)

The target is 53% with a tolerance of 3 points, which the floorplan and scan settings check holds
the placed design to.

Every flip-flop of the kit has a reset pin, so each register without a reset has its ``RESET_B``
tied high, and the flow's ``repair_tie_fanout`` gives each tied pin a tie cell of its own. Run
r010 held 8,344 ``sg13g2_tiehi`` cells, 60,557 um\ :sup:`2` or 4.7% of the standard-cell area,
and its final database stood at 56.2%. Once global placement has placed the loads, the tied pins
of standard cells are gathered in groups of up to eight (the kit's fanout limit) within 40 um of
the group's first pin, and each group keeps one tie cell at its centre (``flow/tie_merge.tcl``). A
tie net that reaches a macro, a pad or a port keeps its cells, because the ECO sizes the drive of
the macros' constant pins. On run r010's placed database the merge leaves 2,107 of 8,376 tie
cells, and run r011, built with it from a clean checkout, left 2,107 and stood at 54.8%.

R2/R3 gap
---------

Every net between the window channel and the scoring channel passes the spine gap in the
back-to-back rows R2 and R3, because the macros block Metal1 to Metal4 and Metal5 runs
horizontally. The gap is 343.84 um wide in release 1.1 (160 um in release 1.0), about 716 tracks
on each of Metal2 and Metal4 (0.48 um pitch), and at most 60% of them, about 860, are planned for
use.

.. list-table::
   :header-rows: 1

   * - Net group
     - Direction
     - Wires
   * - operands, four of 32 bits a cycle
     - south
     - 128
   * - operand control: valid per bank, two-single flag, set, group, last, size, rotation, tag
     - south
     - 16
   * - operand set and two-single store released
     - north
     - 2
   * - host map access: valid, write, address, half, write data
     - south
     - 43
   * - host map access: ready, read valid, read data
     - north
     - 34
   * - MBIST to the map copies: enable, select per copy, write, read, address, data, clear
     - south
     - 16
   * - MBIST fail flags of the map copies
     - north
     - 3
   * - settings: TIME_LIMIT, POLICY
     - south
     - 15
   * - policy records: valid, ready, window tag, singles A and B, sign, magnitude, size
     - both
     - 27
   * - two-single results: valid, tag, sign, magnitude
     - north
     - 18
   * - policy reject event
     - north
     - 1
   * - clocks: ``clk_core`` trunk to the root, branches back south, early SRAM branch, ``clk_sys``
       trunk
     - both
     - 5
   * - resets and test: ``rst_n``, core hard and logic resets, ``test_mode``, ``scan_en``
     - both
     - 5
   * - scan chains, each crossing at most twice
     - both
     - 16
   * - total
     -
     - 329

The total, counted from the port lists of the RTL, is 329 wires, 23% of the tracks in the gap
(50% of release 1.0's 160 um gap). Repair and clock buffers add wires of their own. The trial
global route of the first placement (run r002) had no overflow, with Metal2 at 40.7% and Metal4
at 21.2% of their tracks used over the die. In the global route of the square core (run r016,
``make congestion``) the gap's Metal2 stands at 81% and its Metal4 at 70% of their adjusted
capacity, against 89% and 83% in release 1.0 rebuilt (run r015), with no overflow in either.

Floorplan
=========

The die and core are set in ``flow/config.mk``: a core of 1,912.80 x 1,912.68 um at (377.76,
378.0) in a die of 2,666 x 2,666 um (see Die and core). The flow holds this outline whatever
synthesis gives and reports the utilization that the netlist gives in it, both as synthesized
and grown by the factor 1.31. Release 1.0's outline was a core of 1,728.96 x 2,044.98 um at
(535.68, 378.0) in a die of 2,800 um.

The macros sit in four rows of two, each row with a 343.84 um gap at its centre, and the gaps
line up into a vertical spine. The rows and channels, from south to north, with heights in um:

.. list-table::
   :header-rows: 1

   * - Row or channel
     - Height
     - Contents
     - Orientation, pins face
   * - R1, at the south core edge
     - 118.78
     - map copies 0 and 1
     - MX (DEF FS), north
   * - scoring channel
     - 393.12
     - operand sets, crossbar, lanes 0 to 2, policy unit at the spine
     -
   * - R2
     - 118.78
     - map copy 2, west of the spine, east half free for logic
     - R0 (DEF N), south
   * - well gap
     - 2.5
     - hard placement blockage
     -
   * - R3
     - 118.78
     - ring banks 0 and 1
     - MX (DEF FS), north
   * - window channel
     - 1,041.94
     - receivers, FIFOs, calibration, sorting queues, merge, window former, loader, record builder,
       register file, MBIST engine, pair FIFO and transmitter at the east end
     -
   * - R4, at the north core edge
     - 118.78
     - ring banks 2 and 3
     - R0 (DEF N), south

The square core is 184 um wider and 132 um lower than release 1.0's. The macros stay at the core
edges, so the added width goes to the spine, which grows from 160 to 343.84 um. Release 1.0's
global route, rebuilt in run r015, showed the spine as the most crowded region of the chip:
through R2 and R3 its Metal2 stood at 89% of its adjusted capacity with 99% of its cells at 80%
or more, and its Metal4 at 83% with 79%, against 85% and 42% for the scoring channel. The width
therefore serves best where every net between the channels passes. In the global route of the new
outline (run r016) the spine fell to 81% and 69% on Metal2 and 70% and 46% on Metal4.

The channels lose the 132 um of height. In release 1.0's placement the scoring channel held 25%
and the window channel 39% of their area in cells, and the global-route congestion of the two
channels was about equal (Metal2 85% and 89%, Metal3 74% and 78%). The scoring channel keeps
release 1.0's area, 434.70 x 1,728.96 = 751,600 um\ :sup:`2`, which is 104 rows or 393.12 um at
the new width (751,960 um\ :sup:`2`), and the window channel takes the other 1,041.94 um
(1,993,000 um\ :sup:`2`, 1.8% more than in release 1.0). Run r016 gave both channels release
1.0's congestion to within a point on every layer.

The two channels share the core height that the rows and the well gap leave, 1,435.06 um, in the
proportion of their heights above, with the scoring channel rounded to whole rows. The macros' pins
lie along one long edge, the south edge in R0. Both macros of a row have the same orientation. The
calibration table stands rotated at the west end of the window channel, R90 (DEF W) with its pins
east, beside the port 0 entry.

Nothing crosses a macro row except through the spine. Port 1 enters through the spine gap in R4,
and its receiver sits below that gap. Clocks, reset and test pins enter through the gap in R1. The
R2/R3 gap carries the nets listed under R2/R3 gap above. Port 0's receiver sits at the west end of
the window channel and the pair FIFO and transmitter at the east end, beside their pads. The
loader sits at the spine between the two bank rows, and the record builder east of it.

Halos and keep-outs
-------------------

Every macro is surrounded by hard placement blockages, corners included, whose depth depends on
what the edge faces:

.. list-table::
   :header-rows: 1

   * - Edge
     - Keep-out
     - Reason
   * - pin edge
     - 40 um
     - room for the pin escapes and the registers at the pins
   * - edge at the spine
     - 10 um
     - clear of the spine's soft blockage, which admits clock and repair buffers
   * - any other edge inside the core
     - 2.5 um (``MACRO_WELL_SPACE``)
     - NW.b1, see below
   * - corners
     - the rectangle between the keep-outs of the two edges that meet there
     - NW.b1 is measured diagonally too

The SRAM NWell covers the whole macro, reaching its edges and 0.225 um past its pin edge, and a
standard cell's NWell reaches 0.39 um past the cell. NW.b1 asks 1.8 um of PWell between NWells of
different nets, so a cell must stay 1.8 + 0.225 + 0.39 = 2.415 um from a macro, which
``MACRO_WELL_SPACE`` rounds to 2.5 um. In run r007 the pin-edge halo stopped at the macro's own
width and the spine strip at its own height, and the soft spine blockage ends at the row, so a
repair buffer stood diagonally off each R4 corner by the spine and gave the two NW.b1 violations
there.

R2 and R3 face each other with their edges away from the pins, where the SRAM has NWell and
Metal2 up to 0.025 um from the edge. Abutted, the Metal2 ends on the two sides stand 0.05 um apart
against the 0.21 um of M2.b. The two rows therefore stand ``MACRO_WELL_SPACE`` apart, which also
clears NW.b1 between the macro wells, and R2's keep-out fills the gap. The height comes out of the
two channels. In a trial outside the flow, two 256x64 macros streamed back to back and checked
with the kit's whole rule deck, recommended rules included, gave 56 M2.b markers and no NW.b1
marker. At the 2.5 um gap they gave only the 16 off-grid Metal1 pin markers that the two macros
carry on their own (8 for a single macro). Run r007 found 1,288 M2.b and 258 NW.b1 markers along
the abutted rows, on the sign-off command's black-box view of the macros. The NW.b1 part of them
does not occur with the macros' own layout.

The floorplan check holds the placed design to these keep-outs: every macro edge inside the core
must lie under hard blockages or another macro for 2.5 um, corners included, and after placement
no cell may stand there.

Power grid
==========

The ten core supply pads feed a ring on TopMetal2 and TopMetal1 in the band between the pad ring
and the core. One grid covers the core: Metal1 follow-pin rails, vertical TopMetal1 straps joined
to every rail by a via stack, horizontal TopMetal2 straps across the core, and Metal5 straps in
the window channel. Over each upright SRAM, horizontal Metal5 straps cross the macro's Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and connect to them, and over the rotated calibration
table TopMetal1 straps do the same. Signals stop at Metal5, so over the macros and in the channels
straps and signals share Metal5. ``flow/pdn.tcl`` finds the macro rows and the channels by query,
so it also serves a floorplan in which R2 and R3 stand apart.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch per rail (um)
     - Region
   * - TopMetal2, TopMetal1
     - ring, 5 um between the rails, 5 um from the core
     - 20
     - 
     - band inside the pad ring, joined to the pad ring at every pad cell
   * - TopMetal2
     - horizontal straps
     - 6
     - 50
     - whole core
   * - TopMetal1
     - vertical straps, via stacks to every rail
     - 3
     - 50
     - whole core
   * - Metal5
     - horizontal straps midway between two rails
     - 1.6
     - 37.8 (10 rows)
     - window channel only
   * - Metal1
     - follow-pin rails
     - 0.44
     - 7.56 (every other row edge)
     - every row
   * - Metal5
     - horizontal straps over the upright SRAMs
     - 2.0
     - 20
     - R1 to R4
   * - TopMetal1
     - vertical straps over the calibration table
     - 3.0
     - 20
     - window channel, west end

Drop budget
-----------

The limit is 19.2 mV per rail at the virus load (see IR drop). At the virus load the core draws
117.7 mW without the pads (run r007, sign-off power check), 98 mA in each rail. The drop falls into
two parts. The feed is the drop from the bond pads through the pad cells, the pad ring and the core
ring to the core edge, read as the median over the cells within 15 um of the core edge. The core
part is the rise from there to the worst cell. The budget keeps a sixth of the limit in reserve for the
spread between the flow's estimate on a placed database and sign-off (about 10%, see Estimate in
the flow) and for power that the virus load does not show.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (mV)
     - First grid, VDD / VSS (mV)
     - This grid, VDD / VSS (mV)
   * - feed, pads to the core edge
     - 12.0
     - 12.9 / 5.2
     - 9.5 / 4.5
   * - core, core edge to the worst cell
     - 4.0
     - 2.4 / 4.0
     - 1.2 / 2.7
   * - reserve
     - 3.2
     - 
     - 
   * - worst cell
     - 19.2
     - 15.3 / 9.1
     - 10.7 / 7.1

The figures come from ``make ir-estimate IR_GRID=1`` on the clock-tree database of run r007
(``4_cts.odb``), which lays the grid of ``flow/pdn.tcl`` on it in place of the first one, with the
power of run r007's sign-off. The feed dominates, so the grid is strengthened where the current
enters. The ring and the TopMetal2 straps carry no signal and are made wide: a ring side of about
1,800 um is 1.55 ohm with both layers 10 um wide and 0.77 ohm at 20 um, and a TopMetal2 strap
across the core is 8.4 ohm at 3 um and 4.2 ohm at 6 um, with about 40 straps per rail. The 5 um
between the ring rails is the kit's recommended spacing beside TopMetal2 wider than 5 um (TM2.bR).

The feed is uneven. Each pad's current, from the segments that leave its bond pad (this grid):

.. list-table::
   :header-rows: 1

   * - Rail
     - West
     - East
     - North
     - South, west
     - South, east
   * - VDD (mA)
     - 29.3
     - 35.1
     - 33.1
     - 0.2
     - 0.3
   * - VSS (mA)
     - 29.7
     - 38.5
     - 9.1
     - 9.1
     - 11.6

Sign-off reads the same split on the first grid (run r007: VDD 26.6, 32.4, 38.6, 0.2 and 0.3 mA).
The two south VDD pads feed almost nothing, and the VDD rail stands on three pads. A strap from
the ring straight onto each of them left their current and the drop unchanged, so the limit lies
between these bond pads and the pad ring, as the solver models the pad cell. Whether the layout has
the same weakness, or only the model, has not been settled.

Grid changes
------------

Each step was judged in the same way, with ``make ir-estimate IR_GRID=1`` on the r007 clock-tree
database, so that placement stays the same. The second and third rows were trial versions of
``flow/pdn.tcl`` that were not committed:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - first grid (commit 4ccdf4c)
     - 15.29
     - 9.14
   * - ring 20 um
     - 14.14
     - not run
   * - ring 10 um, TopMetal1 and TopMetal2 straps 6 um (not kept)
     - 12.82
     - not run
   * - ring 20 um, TopMetal2 straps 6 um, no Metal5 straps in the scoring channel
     - 12.89
     - 7.11
   * - as above, one grid, so the scoring channel keeps the core's TopMetal1 pitch (this grid)
     - 10.66
     - 7.13

The first grid gave the scoring channel a voltage domain of its own, with TopMetal1 straps at 25 um
and three Metal5 straps per rail. The domain cut the core's TopMetal1 straps at its edges (VDD
straps at y = 350 to 494, 502 to 934 and 940 to 2,451 um), so the current crossed the channel's
edges only on TopMetal2. The Metal5 straps there carried almost no
current: taking them out raised the scoring channel's worst VDD cell by 0.05 mV.

On placed databases, each placed by the flow with its own grid:

.. list-table::
   :header-rows: 1

   * - Database
     - VDD (mV)
     - VSS (mV)
   * - reference build of the current netlist, first grid (``3_place.odb``)
     - 13.90 (1.16%)
     - 8.24 (0.69%)
   * - ``make place`` with this grid (``3_place.odb``)
     - 10.02 (0.84%)
     - 6.29 (0.52%)

Both come from ``make ir-estimate IR_ODB=...3_place.odb IR_POWER=...`` with the instance power of
run r007's sign-off, and the maps below from ``make ir-map IR_DIR=build/ir/estimate``, scaled from
0 to 19.2 mV. A placed database has no fillers, so empty rows show white. On the same database of
``make place``, sign-off's grid check (``--only grid,macros -D stage=3_place``) finds both rails fed
and connected, and its macros check finds every macro supply pin on the grid. Its pins item fails
there for the 16,350 supply pins of cells that placement repair adds, which ``route_prepare.tcl``
ties with ``global_connect`` before global routing.

.. image:: ../runs/ir_vdd_placed_grid1.png
   :alt: VDD static drop estimate, first grid, reference build 3_place.odb, scaled 0 to 19.2 mV

.. image:: ../runs/ir_vdd_placed_grid2.png
   :alt: VDD static drop estimate, this grid, make place 3_place.odb, scaled 0 to 19.2 mV

.. image:: ../runs/ir_vss_placed_grid1.png
   :alt: VSS static drop estimate, first grid, reference build 3_place.odb, scaled 0 to 19.2 mV

.. image:: ../runs/ir_vss_placed_grid2.png
   :alt: VSS static drop estimate, this grid, make place 3_place.odb, scaled 0 to 19.2 mV

Metal5 in the scoring channel
-----------------------------

The crossbar into the lane inputs and the map reads crowd the scoring channel beside the map rows,
and Metal5 is the only signal layer that also runs over the macros. The grid now leaves the
channel's Metal5 to the signals, apart from the pads of the rail via stacks and the fill that
pdngen adds around them, and with half the via stacks also frees Metal2 to Metal4 at the stacks.
Share of the scoring channel's area that the grid takes on Metal5 (r007 clock-tree database):

.. list-table::
   :header-rows: 1

   * - Grid
     - Straps
     - Via pads
     - Fill at the stacks
     - Total
   * - first grid
     - 2.16%
     - 2.26%
     - 1.78%
     - 6.2%
   * - this grid
     - 0
     - 1.03%
     - 0.89%
     - 1.9%

The design started from the global route of the reference build of the current netlist, first
grid (``make congestion CONGESTION_ODB=...5_1_grt.odb``). Its most crowded band in the scoring
channel is the 60 um beside R2, with Metal3 at 78.6% (56.6% of the global-route cells at 80% of
their tracks or more), Metal4 at 57.8% (22.3%) and Metal5 at 45.7% (8.6%), against 64.0%, 38.6%
and 32.7% beside R1. The global route has no overflow. Usage by region, as the mean over the
global-route cells and the share of cells at 80% or more, on the r007 clock-tree database with
each grid:

.. list-table::
   :header-rows: 1

   * - Region
     - Grid
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - scoring channel
     - first
     - 86.8%, 83.3%
     - 72.0%, 35.1%
     - 53.7%, 14.1%
     - 35.2%, 1.7%
   * - scoring channel
     - this
     - 84.0%, 69.9%
     - 71.7%, 35.0%
     - 43.9%, 6.6%
     - 29.4%, 1.0%
   * - scoring channel, 60 um beside R2
     - first
     - 88.0%, 83.4%
     - 78.4%, 53.7%
     - 57.0%, 20.6%
     - 46.6%, 9.9%
   * - scoring channel, 60 um beside R2
     - this
     - 85.1%, 75.1%
     - 78.4%, 52.6%
     - 48.3%, 10.9%
     - 39.2%, 6.3%
   * - scoring channel, 60 um beside R1
     - first
     - 84.4%, 85.1%
     - 69.2%, 24.9%
     - 39.5%, 0.0%
     - 34.2%, 1.0%
   * - scoring channel, 60 um beside R1
     - this
     - 80.8%, 67.2%
     - 68.0%, 21.1%
     - 30.9%, 0.0%
     - 30.1%, 1.0%
   * - window channel
     - first
     - 89.0%, 83.4%
     - 77.2%, 47.6%
     - 54.4%, 15.0%
     - 40.1%, 3.5%
   * - window channel
     - this
     - 89.0%, 83.3%
     - 77.3%, 48.0%
     - 54.4%, 14.9%
     - 40.0%, 3.5%

The first grid's rows come from ``make congestion CONGESTION_ODB=...4_cts.odb`` on the r007
database, this grid's from the same command on the database that ``make ir-estimate IR_GRID=1``
wrote for it.
The band of the scoring channel beside R2, under map copy 2 and the R2/R3 spine gap, is the most
crowded, and Metal3 is its fullest horizontal layer. This grid leaves Metal3 as it was and takes
Metal5 there from 46.6% to 39.2%, which leaves room for the crossbar and map-read wires to move up.
The window channel is unchanged. Metal2 runs near its capacity everywhere, because the global
route gives it only 35% of its tracks (``flow/fastroute.tcl``).

Estimate in the flow
--------------------

``make ir-estimate`` gives the flow's own static drop at the virus load, on any database from
placement on (``IR_ODB``, by default ``3_place.odb``), in a few minutes (``flow/ir_estimate.tcl``).
It uses sign-off's feed points, sign-off's power of each instance and the kit's resistances:

* Each rail is fed only at its pin shapes on the bond pads. The core grid has a pin on every
  TopMetal2 strap, which the solver would otherwise take as ideal supplies.
* The power of each instance is the sign-off power check's table (``power/instances.tsv``) at the
  virus load, pads left out. The power check needs extracted parasitics, so it runs only on a
  routed database; on ``3_place.odb`` it fails with "extraction found no routed net", and so does
  the IR check that depends on it. The table therefore comes from the last routed database of the
  same netlist (``IR_POWER``, or ``make`` runs ``signoff --only power`` on ``5_route``). Before the
  clock tree the database lacks the tree's buffers, 59 mW of ``sg13g2_buf_16`` at the virus load,
  and their power is shared evenly among the registers.
* Layer and via resistances are read from the kit's technology LEF. The database carries the
  platform's ``set_layer_rc`` values, fitted to signal wires: Metal1 1.367 ohm/sq against the kit's
  0.135, and 2 ohm against 20 ohm per Metal1 to Metal5 via cut.

The flow's final report had given 0.27% (3.27 mV) on VDD, against sign-off's 1.27%. Each cause
alone, on the final database of run r007:

.. list-table::
   :header-rows: 1

   * - Power
     - Fed at
     - Resistances
     - VDD worst drop (mV)
   * - the flow's default activity, slow corner, 273 mW
     - every TopMetal2 strap pin
     - database
     - 3.26 (final report 3.27)
   * - virus load, 117.7 mW
     - every TopMetal2 strap pin
     - database
     - 3.21
   * - virus load
     - every TopMetal2 strap pin
     - kit
     - 1.81
   * - virus load
     - bond pads
     - database
     - 16.04
   * - the flow's default activity, slow corner
     - bond pads
     - kit
     - 33.47
   * - virus load
     - bond pads
     - kit
     - 15.27 (sign-off 15.27)

The feed points account for the gap. Fed at every strap pin, the drop is local to the rails, and
neither the power nor the resistances move it much. Fed at the pads, the flow's default activity,
which overstates the power 2.3 times, would read twice sign-off's drop, so the estimate takes
sign-off's power. The final report's own drop is now left out (``PWR_NETS_VOLTAGES`` is empty in
``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - Database (run r007 netlist)
     - Estimate, VDD / VSS (mV)
     - Sign-off, VDD / VSS (mV)
   * - ``6_final.odb`` of run r007
     - 15.27 / 9.17
     - 15.27 / 9.17
   * - ``4_cts.odb`` of run r007
     - 15.29 / 9.14
     - cannot run before routing
   * - ``3_place.odb`` of run r007 and of the reference build (same result)
     - 13.90 / 8.24
     - cannot run before routing

On the placed database the estimate reads 9% (VDD) and 10% (VSS) below sign-off on the final one,
because the tree's power sits on the registers and not on its buffers; from the clock tree on it
agrees within 0.4%.

Clock trees
===========

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion from its pad
     - Skew
     - Origin of the limit
   * - ``clk_sys``
     - 3.5 ns or less
     - 0.6 ns or less
     - requirement, slow corner
   * - ``clk_core``
     - 3.5 ns or less
     - 0.3 ns or less, not counting the SRAM taps
     - project target for clock tree synthesis
   * - ``clk_core`` SRAM clock pins
     - 0.55 to 0.85 ns before the registers around them
     -
     - project target, see SRAM read timing

``clk_core`` runs from its pad up the spine to a root buffer at the die centre, which lies in the
window channel, and from there into a tree over both channels with leaf clusters of at most eight
sinks, the kit's fanout limit. The upper levels of the tree are ``sg13g2_buf_16``, and each leaf
cluster, at most eight sinks within 50 um, is driven by an ``sg13g2_buf_4``. Unless the leaf
buffer is named, the tree builder takes its root buffer for the leaves too: in run r016 all 2,496
tree buffers were ``sg13g2_buf_16``, 113,219 um\ :sup:`2` or 9.3% of the standard-cell area at
the tree. With ``sg13g2_buf_4`` leaves the same placement took 67,723 um\ :sup:`2`, the worst
register clock-pin slew before the slew step fell from 0.245 to 0.200 ns, and the ``clk_sys``
arrivals moved by 0.05 ns at most. The SRAM clock pins tap the tree about 0.7 ns before the registers
around them. Clock gates (``clock_gate`` wrapping ``sg13g2_slgcp_1``, test enable from
``test_mode``) sit on the two operand sets, the two-single store, each lane, the packet and
setting registers of the register file and the MBIST engine. Each gate is held open while the
reset of its domain is asserted, so the registers behind it are reset even when their clock would
otherwise be stopped. The
crossings ignore clock latency, so the ``clk_core`` insertion delay matters only for the scan
outputs, which are timed on ``clk_core`` in shift and capture.

``clk_sys`` registers sit at three edges of the window channel: at the west end (port 0), below the
north spine gap (port 1) and at the east end (pair port). Its tree is a trunk up the spine to a
central buffer and three branches of matched length from there. It must stay within 3.5 ns of
insertion from the pad and 0.6 ns of skew at the slow corner. Its buffers are kept out of the
scoring channel.

The tree builder takes only the register tree of ``clk_core``. The SRAM clock pins and the clock
gates are taken off the net before it runs and hung afterwards on the tree buffer that gives each
its target arrival: about 0.7 ns ahead of the registers that take the macro's read data, and the
mean arrival of the ungated registers for each gate. The ``clk_sys`` trunk, central buffer and
branch buffers are placed by the flow's own script before the tree builder runs, and every
``clk_sys`` register is put on its nearest branch.

Every register clock pin must see 150 ps or less at the typical corner. The tree builder can
leave a few registers on a long wire from an upper level of its tree, where their slew is several
times that of their neighbours. Once the tree is built, the registers over 120 ps at the slow
corner (``CLOCK_SLEW_TARGET``) are gathered in groups of up to eight within 50 um, and each group
is driven by a ``sg13g2_buf_8`` at its centre. The buffer is fed from the input net of the tree
buffer above the group where that net has fewer than eight loads, so the group keeps about the
same arrival, and repeaters at most 300 um apart lead to a group that lies far from that buffer. No slew is smaller at the slow corner than at the typical one, so the target leaves
30 ps for the routed wires.

A register on such a chain arrives later than its neighbours by the chain's delay. In run r010,
port 0's ``rx_data_sampled[0]``, beside its pad at the west end, hung on four of these buffers and
arrived 0.25 ns after every other ``clk_sys`` register, which set the skew to 0.640 ns. Once the
branches are balanced, every ``clk_sys`` register on a slew chain that arrives more than
``CLK_SYS_LATE_LIMIT`` (0.2 ns) after the median ``clk_sys`` flop has the chain's first buffer fed
from one tree buffer higher, one level at a time, while the net above has fewer than eight loads.
Only the tree builder's own buffers are climbed, so a chain stays on its branch.

The eight scan lock-up latches take their gate from ``clk_sys`` and count in its skew. Each is
placed beside the ``clk_sys`` flop that launches into it, after global placement, so that the
tree builder clusters it with that flop. The registers that load a macro output, or drive macro
inputs of a single macro row, are placed at the mean of those pins just outside the halo at the
same step. Both moves follow the stitching of the scan chains, whose order they leave as it was.

On the square die the four lowest port 0 data pads (``rx0_data[0]`` to ``rx0_data[3]``) lie
beside the scoring channel, and global placement puts their sampling flops under R2. Their clock
can reach them only round the middle rows through the spine, because the SRAMs leave Metal5 alone
across them and it runs east to west. In run r019 the slew chain to ``rx_data_sampled[3]`` had
1,832 um of wire between two buffers 374 um apart and arrived 0.36 ns after every other ``clk_sys``
register, a skew of 0.751 ns. At the same step, every ``clk_sys`` flop under a macro of the middle
rows is therefore moved straight north to 44 um above the top of the rows, into the west end of
the window channel with the rest of the port, and its lock-up latch follows it. Its data net
takes the west pad band past R2 and R3, as its output did before. In run r021 ``clk_sys`` then
reached its registers at 2.096 to 2.411 ns, a skew of 0.315 ns, with no ``clk_sys`` buffer in the
scoring channel.

In ``test_mode`` the four reset synchronizers pass ``rst_n`` to every reset pin (see Resets), and
the path from ``rst_n`` is bounded to one ``clk_core`` period (7.142 ns) in every mode. After the
clock trees each synchronizer output gets a buffered tree in place of the buffers that placement
repair strung along it. Its loads are halved across the longer side of their extent down to groups
of at most eight, each group is driven by a ``sg13g2_buf_8`` at its centre, and a ``sg13g2_buf_16``
beside the synchronizer's output gate drives the top level.

.. list-table:: Clock trees of run r004 at the slow corner (estimated parasitics)
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - ``clk_core`` register arrival
     - 3.04 to 3.52 ns
     - 2.29 to 2.69 ns
   * - ``clk_sys`` register arrival
     - 2.89 to 3.24 ns (skew 0.345 ns)
     - 2.12 to 2.57 ns (skew 0.44 ns)
   * - SRAM clock advance
     - 0.68 to 1.00 ns
     - 0.70 to 1.05 ns, ring bank 2 1.59 ns

The clock wires are balanced before global routing, where the flow estimates their resistance at
about four times that of Metal4 and Metal5, so the advance and the skew move once the wires are
routed. Extracted figures come only from a routed run.

Run r007 rebuilt the trees on the kit's Liberty. At the tree (slow corner, estimated parasitics)
the ungated ``clk_core`` registers sat at 3.196 ns, the SRAM clock pins within 0.21 ns of their
targets, and the ``clk_sys`` branches at 2.809 to 3.257 ns (west, 701 registers), 2.795 to
3.150 ns (north, 262) and 3.106 to 3.233 ns (east, 101): insertion 2.795 to 3.257 ns and skew
0.462 ns. On the final database with the sign-off command's extraction, ``check-clk-sys`` read
``clk_sys`` at 2.429 to 3.058 ns over 1,064 sinks, a skew of 0.628 ns, which misses the limit
of 0.6 ns. The three latest sinks are scan lock-up latches (3.058, 2.810 and 2.803 ns); the
flip-flops alone span 2.429 to 2.798 ns, 0.369 ns. The sign-off clock check found two
``clk_core`` register clock pins in lane 1 with a slew of 204.5 ps at the typical corner, over
the 150 ps limit.

The register placement, slew repair and reset trees above were tried on the databases of run
r008, which has the same RTL and flow as run r007: global placement onward for the placement
step, the placed database for the tree stage. Figures are at the slow corner unless marked, with
the flow's parasitic estimates, and none comes from a routed database. The global route was run
on an earlier tree of this branch, whose slew repair had no repeaters and also regrouped clock
gates. It was timed with the global route's parasitics.

.. list-table:: Clock-tree stage on the run r008 placement
   :header-rows: 1

   * - Figure
     - Run r008
     - With these scripts
   * - worst register clock pin slew, typical corner, at the tree
     - 359 ps (10 pins over 150 ps)
     - 109.2 ps
   * - worst register clock pin slew, typical corner, after global route
     - 118.5 ps
     - 101.0 ps
   * - ``clk_sys`` insertion at the tree (``check-clk-sys``)
     - 2.795 to 3.257 ns, skew 0.462 ns
     - 2.614 to 3.108 ns, skew 0.494 ns
   * - lock-up latches at the tree
     - 2.866 to 3.233 ns
     - 2.766 to 3.107 ns
   * - ``clk_sys`` insertion after global route
     - 2.054 to 2.467 ns, skew 0.414 ns, latches 2.066 to 2.313 ns
     - 1.957 to 2.321 ns, skew 0.364 ns, latches 2.083 to 2.143 ns
   * - worst macro output load, placed
     - 73.0 fF (5 pins over 64 fF)
     - 16.3 fF
   * - worst macro output load, after global route
     - 64.0 fF
     - 30.5 fF
   * - reset tree insertion, ``rst_n`` buffer to loads
     - no tree
     - 0.82 to 1.59 ns
   * - recovery slack from ``rst_n`` in shift, at the tree
     - 1.815 ns
     - 3.874 ns
   * - recovery slack from ``rst_n`` in shift, after global route
     - 3.024 ns
     - 5.229 ns

Test
====

Scan
----

Full scan uses mux-D flip-flops inserted after synthesis, in eight chains balanced within 10% and
stitched in placement order. Chain i (0 to 7) enters on ``rx0_data[i]`` and leaves on
``pair_data[i]``. ``kokum_core`` declares ``scan_in[7:0]`` and ``scan_out[7:0]`` in the RTL. In
``kokum_cp`` each of the eight low ``pair_data`` bits passes an explicit ``sg13g2_mux2_1``
(``u_scan_mux0`` to ``u_scan_mux7``) that ``test_mode`` switches to the chain output, so synthesis
keeps it. ``scan_en`` selects shift.

Every chain starts on ``clk_sys`` flops and crosses once to ``clk_core`` through a lock-up
latch (``sg13g2_dllrq_1``), transparent while the launching clock is low. Chains 1 to 7 start on
two flops of receiver 0, and chain 0 takes the other ``clk_sys`` flops. No chain ends on the first
stage of a synchronizer. The scan input on ``rx0_data[i]`` is therefore timed on ``clk_sys`` and
the scan output on ``pair_data[i]`` on ``clk_core``, in shift and capture. This order is needed
because the kit's scan flops time their scan input whatever the scan enable is, so a chain that
started on ``clk_core`` would put a pad input into a 7.142 ns path.

Run r003 stitched eight chains of 1,083 to 1,084 flops, a spread of 0.1%, with eight lock-up
latches. On the final netlist of run r007 the chains are the same, and ``check-scan`` shifted 256
bits through each chain with no mismatch. The reset synchronizer stages take ``rst_n`` in ``test_mode`` (see Resets), so shift
cannot reset them.

MBIST
-----

``u_mbist_engine`` tests one macro at a time through the BIST ports with March C-, ten operations
a word, 2,560 cycles a macro and 20,480 for all eight. It is started and read through
configuration packets, so there is no MBIST pad. A start is ignored unless MBIST_SELECT is set and
the engine is idle. The engine registers the bus (enable, select, write, read, address, data and
clear), and each macro row registers it once more in its own ``mbist_stage``, which sits in the
hierarchy beside the row's macros, so no bus wire runs from the engine to a macro pin:

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
     - Register stage
   * - R1
     - map copies 0 and 1
     - ``u_scoring_array/g_map_row[0].u_mbist_stage``
   * - R2
     - map copy 2
     - ``u_scoring_array/g_map_row[1].u_mbist_stage``
   * - R3
     - ring banks 0 and 1
     - ``u_mbist_stage_r3``
   * - R4
     - ring banks 2 and 3
     - ``u_mbist_stage_r4``
   * - west end of the window channel
     - calibration table
     - ``u_calibration/u_mbist_stage``

A stage carries only the select bits of its own macros, and its control bits are reset, so the
macros leave reset in functional mode. Each wrapper compares its own registered read data with the
expected background and keeps a sticky fail flag. The compare runs from the read data register to
the flag in one cycle, and the wrapper delays the expected value and the read strobe to match, so
the row stage shifts the whole operation by one cycle and changes no compare path. The last read of
a test takes five edges from the engine's sequence to its flag, one each for the engine register,
the row stage, the macro, the read data register and the flag. The engine then drains for five
cycles, so done is set one cycle after the last flag can be set, 20,486 core cycles (146.3 us) after
the register file registers the start (derived from the RTL and counted in a simulation of the
engine). Every core reset, soft resets included, clears the flags and the status. SRAM contents are
undefined after the test and must be written again. The procedure and the fail bit of each macro are
given in Kokum-CP Interface, section Memory BIST.

After release 1.5
=================

The RTL in ``rtl/`` adds to release 1.5 the rule of section Merge and window former that holds a
lone head behind an earlier single in the other sorting queue, which keeps the lone burst bound of
Kokum-CP Interface that release 1.5 broke, and registers the merge's hold-off compare. The
registers and the identifier 0x4B435032 are those of release 1.5. No release holds this RTL yet.
Run r039 laid it out with release 1.1's floorplan, grid and clock trees, 100 extra congestion
iterations in the global route, the ECO's new chained rebuffers removed, and the two-pass
macro-pin stage of section Flow constraints, which also routes the nets that the ECO left unrouted
and repairs its last setup and hold misses; sign-off was open only on the tool row (Kokum-CP
Releases).

Release 1.5
===========

Release 1.5 is a new layout of the whole design from ``rtl/``, built by ``make signoff`` like
release 1.4. It adds the floor of section Sorting queues and the merge rule that uses it, of
section Merge and window former. The registers and the identifier 0x4B435032 are those of release
1.4. Floorplan, grid and clock trees are release 1.1's, and the global route allows 100 extra
congestion iterations.

Release 1.4
===========

Release 1.4 is a new layout of the whole design from ``rtl/``, built by ``make signoff`` like
release 1.3. It adds the arrival stamps and packet flags of section Front end, the backup behind a
waiting packet and the stamp deadline of section Sorting queues, and the merge rules of section
Merge and window former. The registers and the identifier 0x4B435032 are those of release 1.3.
Floorplan, grid, clock trees and flow settings are release 1.1's.

Release 1.3
===========

Release 1.3 is a new layout of the whole design from ``rtl/``, built by ``make signoff`` like
release 1.1. The RTL holds release 1.2's logic (ORDER_ERRORS at 0x1A and the identifier
0x4B435032) and the sorting queues and merge of sections Sorting queues and Merge and window
former: the timeout release is held off while a port is backed up, and a lone backlog waits
MERGE_HOLDOFF once. The identifier stays 0x4B435032, since the registers are those of release 1.2.
Floorplan, grid, clock trees and flow settings are release 1.1's. Run r028 gave SIGNOFF OPEN with
open only the signal-layer tool row and every own check passing (setup +0.313 ns, hold +0.053 ns).

Release 1.2
===========

Release 1.2 added ORDER_ERRORS at 0x1A and the identifier 0x4B435032 (Kokum-CP Interface, section
Order errors) to release 1.1 as a functional ECO on release 1.1's routed database. Its scripts and
patches stay in ``eco/`` and run at commit 508a550, where ``rtl/`` and ``tb/`` were still release
1.1's (commit 84cba0a) and ``make signoff`` built release 1.1 and then the ECO. From release 1.3
the logic below is part of ``rtl/``, and ``eco/`` is outside the build and CI.

Logic
-----

``u_time_merge`` keeps the time of the single that last left its output register with a valid bit
(``previous_time``, ``previous_valid``) and compares the next single that leaves against it with
one 24-bit subtraction. A negative difference gives one pulse in ``order_error_pulse``, and
``u_config_regs`` counts the pulses in ``order_errors_count`` as it counts the other events. The
valid bit falls while MBIST_SELECT is set and in the cycle in which ``u_window_former`` closes a
window by IDLE_TIMEOUT. The change adds 58 flip-flops, and synthesis gives the patched RTL 360
cells more than release 1.1's (50,244 against 49,884 cell instances in the hierarchical netlists,
where the changed modules appear once each).

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Bits
     - Clock, reset
   * - ``previous_time``
     - ``time_merge``
     - 24
     - ``clk_core``, core logic reset
   * - ``previous_valid``, ``order_error_pulse``
     - ``time_merge``
     - 1 each
     - ``clk_core``, core logic reset
   * - ``order_errors_count``
     - ``config_regs``
     - 32
     - ``clk_core``, core logic reset

Sources
-------

The change is ``eco/rtl.patch`` and ``eco/tb.patch``, cut against 84cba0a's ``rtl/`` and ``tb/``.
``make`` compares ``rtl/`` and ``tb/`` with the hashes in ``eco/base.sha256`` (written by
``make eco-base`` from 84cba0a; ``tb/pending`` is left out, since the list of open items follows
the work) and only then applies both patches to copies under ``build/eco1/src``. The patched RTL
goes through release 1.1's synthesis unchanged, as the flow variant ``eco1``, and that netlist is
the reference for equivalence (``files.synth`` of the sign-off configuration ``kokum_cp-eco1``).

ECO stage
---------

``eco/functional_eco.tcl`` runs on a copy of release 1.1's final database:

* The fan-in cone of each new register's D pin is read from the reference netlist
  (``eco/cones.py``) back to release 1.1's registers and the module's inputs, and its cells are
  created under the module's instance path. The registers keep the reference's names and take the
  scan flop that the flow gives every register.
* The window former's idle close is its ``window_open`` register falling, which only an idle close
  does, so the discard is ``mbist_select | (window_open & !D)`` on that register's own pins.
* Each existing net that the new logic reads gains exactly one load: a tap buffer where it feeds
  several new pins. The net tapped is the net itself or the buffered copy of it nearest to the new
  pins that has room under the fanout limit of 8; where none has, the net's scan-chain load moves
  behind the tap buffer.
* The response-data register is forced to 1 while 0x1A is captured with the counter bit set, bit 1
  also while 0x00 is captured, and bit 0 to 0 while 0x00 is captured. The load enable of that
  register arrives late (sign-off of run r021: 0.175 to 0.232 ns of slack at five of its D pins),
  so each bit is forced where the placement estimate leaves most slack: at the D pin, or at the
  inputs of the gates before it. A D pin that release 1.1 drives as a hold multiplexer (an
  ``o21ai`` whose B1 is the NAND of A1 and the register's own output) is forced at A2, because the
  capture state loads the register and so holds A1 low.
* New cells start at the mean of their neighbours, each module's registers and cones inside the
  nearest 100 x 100 um window of free rows with twice their area. From there the global placer
  moves the new cells alone, with every cell of release 1.1 locked and a bin density of at most
  0.65, release 1.1's cells counted. While it runs, the forcing and set gates' pins are left out
  (those gates go back to the response register's D pins), so that they do not draw each counter
  bit towards its response bit, and each module's registers have their clock, reset and
  scan-enable pins joined by one temporary net each. The detailed placer then makes the new cells
  legal with every cell of release 1.1 locked, and a run fails if any of those moved or changed.
  In run r022, before the global placer took this part, relaxation and legalization alone spread
  the counter's carry chain over about 200 x 280 um and missed setup by 0.865 ns; in run r025 the
  chain has +0.517 ns.
* Once the registers are legal, each module's registers are split by place, in halves across the
  longer side, until each part has at most five registers for a clock leaf and at most eight for
  a reset or scan-enable buffer. Each clock part gets an ungated ``clk_core`` leaf buffer, fed from
  the parent of a neighbouring release 1.1 register's leaf, or from a new buffer of that level
  where the parent has no room. Each other part gets a core logic reset buffer and a scan-enable
  buffer of its own. These are fed from the nearest net one level above the leaves that has room,
  or through new levels down from the nearest level that has room. No ``packet_clock`` leaf is
  used.
* The registers of each module join the scan chain of the nearest ``clk_core`` register of
  release 1.1 that a ``clk_core`` register feeds, ahead of it, so they sit behind the chain's
  lock-up latch.
* Only the new cells and nets are free for the repair (all others are dont_touch), which sizes and
  buffers them for slew, fanout, setup and hold on the placement estimate.
* Fillers and metal fill leave first. Every net that reaches a new cell is routed again whole, in an
  incremental global route and a detailed route, with antenna rounds until none is left. Fillers
  and metal fill are laid again (``6_0_eco_filled.odb``).
* The repair round (``eco/repair_round.tcl``, ``make eco-round``) reads sign-off's own extraction
  of that database: the parasitics check of ``kokum_cp-eco1`` alone, run on it in a folder of its
  own, one SPEF a corner. It judges the paths through every output of a new cell and through the
  driver of every tapped net. Where those miss setup (a margin of 0 in the flow's session, which
  reads 0.11 to 0.13 ns worse than sign-off on the same SPEF) or 0.02 ns of hold, it repairs
  setup and hold on the new cells and nets alone, legalizes the repair's cells with every other cell locked and routes
  their nets again. Otherwise the database passes unchanged as ``6_1_fill.odb``, as in run r025
  (+0.022 ns of setup and +0.061 ns of hold through the ECO's pins in that session). Run r022
  repaired on the ECO's own extraction, which read +0.03 ns where sign-off read -0.865 ns. Then
  the final report, the stream with release 1.1's seal ring and the front-end fill follow as for
  release 1.1.

Sign-off
--------

``kokum_cp-eco1`` includes the same locked limits, points at the patched RTL, bench and model and
judges the ECO's database. Its ``[frozen]`` table starts from release 1.1's final database and
keeps ports, pins, outline and placement. Its own goals are on the command's figures only:
``cells_moved`` 0 and ``cells_added`` at most 720, twice the 360 cells by which synthesis of the
patched RTL exceeds that of release 1.1. ``make signoff`` signs off release 1.1 and then the ECO,
and every own check runs on the ECO's database, netlist and sign-off folder as well
(``signoff-eco1`` in ``eco/eco.mk``). The IR maps set release 1.1's drop beside the ECO's.

Run r022 built the ECO on release 1.1's database: equivalence, the frozen check, DRC, LVS and IR
drop passed, but setup missed by 0.865 ns at the slow corner on the counter's carry chain and 24
new clock pins exceeded the clock slew limit. Run r025, with the placement and repair round
above, gave ``kokum_cp-eco1`` SIGNOFF OPEN with 29 checks passed and open only the signal-layer
tool row (setup +0.078 ns, hold +0.062 ns, 554 cells added, none of release 1.1's moved), every
own check passing on the ECO's database, and a release run that failed only on that row.

Verification
============

The testbench, the reference model, the project's own check scripts and what they leave out are
described in Kokum-CP Verification.
