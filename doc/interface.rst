==================
Kokum-CP Interface
==================

Kokum-CP takes singles from two concentrators on two 16-bit input ports and sends pair records on
a 16-bit output port. All three ports run on ``clk_sys`` at 50 MHz and carry 48-bit words in three
beats. Port 0 also carries configuration packets from the host, and each packet is answered by a
configuration response in the pair stream. This document gives what is seen at the pins and in
the registers, which is what the testbench checks. The internal structure is described in the
Kokum-CP Specification.

Pins
====

All I/O timing is given at the pins against the rising edge at the ``clk_sys`` pin. In shift and
capture the same delays apply at 20 MHz. There the scan inputs (``rx0_data[7:0]``) are timed
against ``clk_sys``, on which every chain starts, and the scan outputs (``pair_data[7:0]``)
against ``clk_core``, on which every chain ends.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Pad instances
     - Clock
     - Timing
     - Use
   * - ``rx0_data[15:0]``
     - in
     - west
     - ``pad_rx0_data0`` to ``pad_rx0_data15``
     - ``clk_sys``
     - input delay 10 ns, hold 2 ns
     - port 0 beats, and in ``test_mode`` scan inputs of chains 0 to 7 on bits 7:0
   * - ``rx0_valid``
     - in
     - west
     - ``pad_rx0_valid``
     - ``clk_sys``
     - input delay 10 ns, hold 2 ns
     - port 0 beat valid
   * - ``rx1_data[15:0]``
     - in
     - north
     - ``pad_rx1_data0`` to ``pad_rx1_data15``
     - ``clk_sys``
     - input delay 10 ns, hold 2 ns
     - port 1 beats
   * - ``rx1_valid``
     - in
     - north
     - ``pad_rx1_valid``
     - ``clk_sys``
     - input delay 10 ns, hold 2 ns
     - port 1 beat valid
   * - ``pair_data[15:0]``
     - out
     - east
     - ``pad_pair_data0`` to ``pad_pair_data15``
     - ``clk_sys``
     - clock to out 12 ns at most (output delay 8 ns), 0 ns at least, into 10 pF
     - record beats, and in ``test_mode`` scan outputs of chains 0 to 7 on bits 7:0
   * - ``pair_valid``
     - out
     - east
     - ``pad_pair_valid``
     - ``clk_sys``
     - as ``pair_data``
     - record beat valid
   * - ``pair_stall``
     - in
     - east
     - ``pad_pair_stall``
     - ``clk_sys``
     - input delay 9 ns, no hold requirement
     - holds back the start of records
   * - ``clk_core``
     - in
     - south
     - ``pad_clk_core``
     -
     - 140 MHz (7.142 ns), 20 MHz in scan
     - core clock
   * - ``clk_sys``
     - in
     - south
     - ``pad_clk_sys``
     -
     - 50 MHz (20 ns), 20 MHz in scan
     - port clock, timing reference of all I/O
   * - ``rst_n``
     - in
     - south
     - ``pad_rst_n``
     - none
     - asynchronous, low for at least 40 ns
     - chip reset
   * - ``scan_en``
     - in
     - south
     - ``pad_scan_en``
     - scan clocks
     - 0 in func and mbist
     - scan shift select
   * - ``test_mode``
     - in
     - south
     - ``pad_test_mode``
     - none
     - static
     - 1 selects scan, bypasses the reset synchronizers and opens the clock gates

Signal inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The supply pads are:

.. list-table::
   :header-rows: 1

   * - Side
     - Core supply
     - I/O supply
   * - west
     - ``pad_vdd_west``, ``pad_vss_west``
     - ``pad_iovdd_west``, ``pad_iovss_west``
   * - north
     - ``pad_vdd_north``, ``pad_vss_north``
     - ``pad_iovdd_north``, ``pad_iovss_north``
   * - east
     - ``pad_vdd_east``, ``pad_vss_east``
     - ``pad_iovdd_east``, ``pad_iovss_east``
   * - south
     - ``pad_vdd_south0``, ``pad_vdd_south1``, ``pad_vss_south0``, ``pad_vss_south1``
     -

Words
=====

A 48-bit word travels as three beats, most significant first: beat 0 carries bits 47:32, beat 1
bits 31:16 and beat 2 bits 15:0. Times are 24-bit and wrap. A time a is before a time b when
(a - b) mod 2\ :sup:`24` has bit 23 set, and differences are read as signed 24-bit numbers.

Single
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:24
     - fine timestamp, unsigned ticks
   * - 23:9
     - crystal number: module (bits 23:17) and crystal in module (bits 16:9)
   * - 8:0
     - energy, not 0 for a single

The half-module index of a single, which addresses the calibration table, is bits 23:16: the
module and the top bit of the crystal in module.

Configuration packet
--------------------

A word on port 0 with a zero energy field is a configuration packet. A word on port 1 with a zero
energy field is discarded and not counted.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - 1 write, 0 read
   * - 46:41
     - register address
   * - 40:9
     - data, ignored by a read
   * - 8:0
     - 0

Pair record
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - 0, pair record
   * - 46:32
     - crystal A, the earlier single of the pair in window order
   * - 31:17
     - crystal B, the later single
   * - 16:3
     - time difference tB - tA of the corrected times, 14-bit signed, saturated to -8191 and +8191
   * - 2:0
     - window size less one (1 to 7 for windows of 2 to 8 singles)

Configuration response
----------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - 1, response
   * - 46
     - write bit of the packet
   * - 45:40
     - register address of the packet
   * - 39:8
     - data (see Configuration)
   * - 7:0
     - 0

Singles ports
=============

A single is sent as three beats on consecutive ``clk_sys`` cycles with ``valid`` high. Between
singles ``valid`` may stay low for any number of cycles. Inside a single, a cycle with ``valid``
low after beat 0 or beat 1 drops the partial single, and the next beat with ``valid`` high is
taken as beat 0 of a new single. The dropped single is counted in DROPS0 or DROPS1. Singles may
follow each other with ``valid`` held high, which is line rate, one single every three ``clk_sys``
cycles.

Each receiver writes a complete single into an eight-entry FIFO towards the core. A single that
finds the FIFO full is dropped and counted in DROPS0 or DROPS1, and on port 0 a configuration
packet that finds it full is dropped and counted in DROPS0 as well. A gap inside a single is
counted unless the receiver discards that single because its logic is in reset or a flush runs,
so it is counted on both ports while MBIST_SELECT is set. SINGLES0 and SINGLES1 count the singles
that the core takes from the FIFOs, without packets.

A receiver accepts or discards whole singles. The choice is latched while its beat counter is at
beat 0, so it changes only at a single boundary. It discards complete singles, without counting
them, while the logic behind it is in reset, during a flush (see Resets) and while MBIST_SELECT
is set. During a flush it discards configuration packets too. While MBIST_SELECT is set it still
accepts packets.

Framing after rst_n
-------------------

After ``rst_n`` a receiver takes the first beat that follows a cycle with ``valid`` low as beat 0.
Its ``valid`` register resets high, so only a real low cycle at the pin starts framing.
The receivers leave reset at the second ``clk_sys`` rising edge after ``rst_n`` rises, or at the
third when ``rst_n`` rises close to an edge. Each concentrator must therefore hold ``valid`` low at
the first four ``clk_sys`` rising edges after ``rst_n`` rises. The first beat may be sampled at the
fifth edge. A concentrator that sends at line rate from the release of ``rst_n`` never shows
``valid`` low, and its receiver would not start. Soft resets keep framing, so this rule applies to
``rst_n`` alone.

Pair port
=========

A record is sent as three beats on consecutive ``clk_sys`` cycles with ``pair_valid`` high.
Records may follow each other with ``pair_valid`` held high, one record every three cycles.
``pair_data`` is 0 while ``pair_valid`` is low, except for the scan outputs in ``test_mode``.

The transmitter registers ``pair_stall`` at each ``clk_sys`` edge. A record starts at an edge
only when the value registered at the previous edge is low, and a started record always sends
its three beats. The whole record is taken from the pair FIFO with its first beat, so a flush of
the FIFO cannot cut it. After a reset the registered value starts high, so the first record can start
at the second edge after release at the earliest.

The pair FIFO holds 16 records. While ``pair_stall`` is high, the FIFO fills, and at the virus load
it is full after about 48 ``clk_sys`` cycles. Pair records that find it full are dropped and
counted in RECORD_DROPS. Configuration responses are not dropped but wait for room.

Windows and records
===================

The two ports' corrected singles are merged in time order, port 0 first on equal times. A window
opens on a single. A following single joins it when (t - t\ :sub:`open`) mod 2\ :sup:`24`, read
as signed, is at most WINDOW_WIDTH, where t is its corrected time and t\ :sub:`open` that of the
opening single. The first single that does not join closes the window and opens the next. A
window also closes when no single has arrived for IDLE_TIMEOUT core cycles (0 disables the
timeout). A single that arrives at that boundary may join the window or open the next. Singles
outside their energy window take part in windows like any other. A single that reaches the merge
after the other port's burst has left it (settings outside the rules below) is merged out of time
order. It joins the open window by the same signed rule, and its pairs carry a negative time
difference.

A window of one single is dropped and not counted. A group of more than eight singles is
rejected, counted in OVERSIZE, and gives no records. Windows of 2 to 8 singles are counted in
WINDOWS and scored.

The pairs of a window of n singles are numbered p = 0, 1, ... in the order (0,1), (0,2) to
(0,n-1), (1,2) and so on, where the singles are numbered in merged order. Single A of a pair is
the earlier in that order. A pair is accepted when:

* both singles are inside their energy windows (low bound <= energy <= high bound),
* the map bit of (module A, module B) is 1, and
* the magnitude of tB - tA is at most TIME_LIMIT.

Pairs are ranked by the magnitude of their time difference, ties going to the lower p. When
only one pair of a window is accepted, it is sent under any policy. With more than one:

.. list-table::
   :header-rows: 1

   * - POLICY
     - Records sent
   * - 0, keep one
     - the first accepted pair in rank order
   * - 1, split
     - accepted pairs taken in rank order, each one disjoint from those already taken
   * - 2 or 3, reject
     - none, and the window is counted in POLICY_REJECTS

A window with no accepted pair sends nothing. The records of one window leave in the order in
which the policy takes them. The order between windows is free, because a two-single window's
record overtakes records still queued from larger windows.

Configuration
=============

The host sends packets on port 0 in the framing of singles. Packets are executed one at a time in
the order of arrival. The next packet is taken once the response of the previous one has been
handed to the record builder, where it waits for room in the pair FIFO. A response cannot pass the
one ahead of it, so responses leave in packet order. No packet is taken during a flush. All
packets are answered except a write to SOFT_RESET. The response data is:

.. list-table::
   :header-rows: 1

   * - Packet
     - Response data
   * - read
     - the value read
   * - write to a register
     - the register's value two core cycles after the write. A counter can already show events
       after its clear, and MBIST shows busy after a start.
   * - write to TABLE_DATA or MAP_DATA
     - the data written
   * - write to TABLE_FILL or MAP_FILL
     - the data written, sent when the fill has completed
   * - write to an unlisted address or a read-only register
     - the value read there
   * - write to SOFT_RESET
     - no response

A configuration access takes effect a few cycles after the packet leaves the port 0 FIFO and
before its response is written. Its order against singles already in the chip, and against
singles that arrive on either port before its response has been sent, is free. For an exact
change see Shared resources and order.

Registers
=========

Registers are 32 bits wide at 6-bit addresses. Unused bits read 0 and ignore writes. Unlisted
addresses (0x1B to 0x3F from release 1.2, 0x1A to 0x3F on release 1.1) read 0 and ignore writes,
and their packets are answered. The reset
value is the value after ``rst_n``. Access: R read only (writes ignored), RW read and write, W
write only (reads return 0), RC read, and a write of any value clears.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x4B435032
     - chip identifier: 0x4B435032 from release 1.2, 0x4B435031 on release 1.1
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [1:0] POLICY (0 keep one, 1 split, 2 and 3 reject), [2] MBIST_SELECT
   * - 0x02
     - WINDOW_WIDTH
     - RW
     - 0
     - [12:0] window width in ticks
   * - 0x03
     - TIME_LIMIT
     - RW
     - 0
     - [12:0] largest accepted time difference in ticks
   * - 0x04
     - IDLE_TIMEOUT
     - RW
     - 0
     - [15:0] core cycles without a single that close a window, 0 for never
   * - 0x05
     - MERGE_HOLDOFF
     - RW
     - 0
     - [15:0] core cycles a lone head waits before it is merged
   * - 0x06
     - SORT_SPAN
     - RW
     - 0
     - [13:0] largest time offset magnitude in the table, in ticks
   * - 0x07
     - SORT_TIMEOUT
     - RW
     - 0
     - [15:0] core cycles a single may wait in a sorting queue, 0 for no limit
   * - 0x08
     - TABLE_POINTER
     - RW
     - 0
     - [7:0] table word for TABLE_DATA
   * - 0x09
     - TABLE_DATA
     - RW
     - none
     - the table word at TABLE_POINTER, which increments after each access
   * - 0x0A
     - TABLE_FILL
     - W
     -
     - writes the data to all 256 table words
   * - 0x0B
     - MAP_POINTER
     - RW
     - 0
     - [8:1] map word, [0] half: 0 bits 31:0, 1 bits 63:32
   * - 0x0C
     - MAP_DATA
     - RW
     - none
     - 32 bits of the map at MAP_POINTER, which increments after each access (read from copy 0,
       written to all copies)
   * - 0x0D
     - MAP_FILL
     - W
     -
     - writes the data to both halves of all 256 words of all copies
   * - 0x0E
     - SOFT_RESET
     - W
     -
     - [0] core, [1] sys, a write starts a flush (see Resets)
   * - 0x0F
     - MBIST
     - RW
     - 0
     - a write of 1 to [0] starts the test, read [7:0] fail per macro, [8] 0, [16] done,
       [17] busy
   * - 0x10
     - SINGLES0
     - RC
     - 0
     - singles from port 0 taken into the core
   * - 0x11
     - SINGLES1
     - RC
     - 0
     - singles from port 1 taken into the core
   * - 0x12
     - DROPS0
     - RC
     - 0
     - singles dropped at receiver 0: ``valid`` gap inside a single, or FIFO full
   * - 0x13
     - DROPS1
     - RC
     - 0
     - singles dropped at receiver 1
   * - 0x14
     - WINDOWS
     - RC
     - 0
     - windows of 2 to 8 singles sent to scoring
   * - 0x15
     - OVERSIZE
     - RC
     - 0
     - groups of more than eight singles, rejected
   * - 0x16
     - POLICY_REJECTS
     - RC
     - 0
     - windows rejected by the reject policy
   * - 0x17
     - PAIRS
     - RC
     - 0
     - pair records written into the pair FIFO
   * - 0x18
     - RECORD_DROPS
     - RC
     - 0
     - pair records dropped at a full pair FIFO or during a flush
   * - 0x19
     - PAIR_LATENCY_MAX
     - RC
     - 0
     - [7:0] largest core cycles from the close of a two-single window to its record's FIFO write
   * - 0x1A
     - ORDER_ERRORS
     - RC
     - 0
     - from release 1.2: descents in merged order, see Order errors (release 1.1: unlisted,
       reads 0)

Settings
--------

The settings must satisfy these rules for singles to be merged in order:

* SORT_SPAN is at least the largest magnitude of the time offsets in the table.
* SORT_TIMEOUT is nonzero and outlasts the time a port takes to advance its raw time by
  2 x SORT_SPAN at its pins: two singles of one port whose raw times differ by less than
  2 x SORT_SPAN end their last beats less than SORT_TIMEOUT core cycles apart.
* IDLE_TIMEOUT is greater than MERGE_HOLDOFF, and MERGE_HOLDOFF greater than SORT_TIMEOUT.
* The concentrators keep to the lone burst bound below.

In short, SORT_TIMEOUT < MERGE_HOLDOFF < IDLE_TIMEOUT. A sorting queue holds eight singles and
releases its head early when it is full. Order is therefore kept while no eight singles of one
port lie within 2 x SORT_SPAN of raw time, which at line rate (one single every 60 ns on a port)
allows offsets of up to 210 ns in magnitude. Within these rules both ports can run at line rate
together, whatever offsets the table holds. While a port's sorting queue holds a single, the port
has a floor, the earlier of that queue's head and the port's newest raw time less SORT_SPAN, and
no later single of the port can be earlier than it. The other port's head is merged as soon as it
is at or before the floor, a head of port 1 only when strictly before, so port 0 goes first on
equal times. The SORT_TIMEOUT rule is judged on the singles at the
pins and holds however long the merge or a waiting configuration packet holds a port, because a
sorting queue does not release on its timeout while a single of its port waits in the receive
FIFO behind a full queue or behind a packet. Packets may be sent back to back, with singles
between and after them.
WINDOW_WIDTH is 13 bits so that any time difference inside a window fits the 14-bit field of the
record.

Two consecutive singles of a window stay in that window when their last beats at the pins are at
most IDLE_TIMEOUT - MERGE_HOLDOFF - SORT_TIMEOUT - 6 core cycles apart, since the later one can
wait SORT_TIMEOUT + 2 cycles in its sorting queue and MERGE_HOLDOFF at the merge after the earlier
one has passed both at once.

Lone bursts
-----------

A lone burst is a run of singles on one port that reach the merge while the other port's sorting
queue holds none. A single that reaches the merge while that queue holds a single is not held by
the rules below once it is no later than that port's floor (Settings). While SORT_TIMEOUT is
nonzero, a single that is later than a single held in that queue is never passed alone: it waits
until that port's head reaches the merge and goes out in time order. The merge holds the burst's first single for MERGE_HOLDOFF core cycles from the
cycle in which it reaches the merge, keeps that wait while the later singles of the burst follow
it or wait behind it in the receive FIFO, and then passes the burst at one single every two cycles
at most. A burst that waited in the receive FIFO is passed without a second wait, also when a
single of the other port goes out between its singles. A single on the other port that reaches
the merge while the burst is held is compared with the burst's head and goes out in time order.
A burst is not passed alone while a single of the other port waits behind a full sorting queue
or a waiting configuration packet, or has entered its queue after such a wait. A single that
reaches the merge after the burst has been passed beyond its time cannot be put back in order. This gives a requirement on the concentrators, stated for the last beats of the
singles at the pins, in ``clk_core`` cycles:

  t\ :sub:`L` - t\ :sub:`1` <= MERGE_HOLDOFF - SORT_TIMEOUT + 2 x n + W - 7

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - t\ :sub:`1`
     - last beat of the first single of the lone burst
   * - t\ :sub:`L`
     - last beat of the single on the other port
   * - n
     - singles of the burst that go ahead of that single in merged order
   * - W
     - cycles that the burst's first single waits in its sorting queue, the smaller of
       SORT_TIMEOUT + 2 and 4 + t\ :sub:`R` - t\ :sub:`1`, where t\ :sub:`R` is the last beat of
       the first single of its port whose raw time is at least SORT_SPAN past the first single's
       corrected time (usually the burst's second single, so at line rate W is at most 12.4)

Both ports take the same number of cycles from the pins to their sorting queues, and a single
alone in its sorting queue waits SORT_TIMEOUT + 2 cycles there at most, the worst case assumed for
the single on the other port. The burst's first single reaches the merge W cycles after it
entered its queue, and its k-th single after it (k = 1, 2, ...) is passed no earlier than
MERGE_HOLDOFF + 2k cycles after that. The single on the other port stays in order when it reaches the merge at least one cycle
before the burst single behind it is passed, which gives the bound above with 4 cycles left for
the phase between the two clocks. It also stays in order when it has only entered its sorting
queue by then, since from the next cycle no burst single later than it is passed alone, so the bound holds
with SORT_TIMEOUT + 2 cycles to spare. For a burst at line rate with W = 12.4 and the settings of the
testbench (SORT_TIMEOUT 12, MERGE_HOLDOFF 120), the bound is 117.4 cycles after the burst's first
single for n = 2 and 129.4 for n = 8, which lets the other port's single trail the burst single
of equal time by 100.6 and 62.2 cycles (35 and 22 whole ``clk_sys`` cycles). Every single of a long
burst at line rate therefore shortens the allowed port skew by about 6.4 cycles.

The passing rate that the bound assumes is exact for bursts of up to nine singles before the late
one, which all wait in the sorting queue and its output register when the hold-off ends, and which
the merge passes every two cycles. Further singles of a longer burst wait in the receive FIFO, and are passed more slowly as
they refill the sorting queue. While they wait, a held single that the SORT_SPAN rule has not yet
released leaves only when the refilled queue holds eight. Both only add margin. The sorting queue holds nine singles of a
held burst and the receive FIFO eight more. A single that arrives while seventeen singles of its
port wait is dropped at the receiver and counted in DROPS0 or DROPS1. At line rate the eighteenth
single of a lone burst comes 142.8 cycles after the first, and the hold-off ends about
MERGE_HOLDOFF + W + 14 cycles after the first, so with MERGE_HOLDOFF above about 110 a lone burst
at line rate that lasts longer loses singles.

A single that reaches the chip more than SORT_TIMEOUT + 10 cycles past the bound is merged behind
every single of the burst that the merge passed before the cycle after it entered its sorting
queue, the first of them with a later time included, and ahead of the burst's later singles. It joins the window that is then open by the signed rule of Windows and records, so
its pairs carry a negative time difference, with the burst single as crystal A. The window and
its records are counted in WINDOWS and PAIRS as usual. On release 1.1 nothing counts the change
of order; from release 1.2 ORDER_ERRORS counts it once (see Order errors): the late single
leaves the merge after a burst single with a later time. A second late single of the same
port behind it, later than the first, adds nothing, since the two ascend.
If that window has already closed by IDLE_TIMEOUT, the single opens a window of its own, and
when no later single joins it, it is dropped as a window of one, which no counter counts. Such a
single is not counted in ORDER_ERRORS either, because the close by IDLE_TIMEOUT discarded the
time it would be compared with.
Between the bound and SORT_TIMEOUT + 10 cycles past it, either order can occur, depending on the
phase of the clocks and on the cycle in which the single enters its sorting queue, and
ORDER_ERRORS then counts 1 or 0 accordingly.

Counters
--------

The counters are 32 bits wide and wrap. They are cleared by ``rst_n`` and by a core soft reset,
and each is cleared by a write to its address. An event in the cycle of the clear is kept, so the
counter then reads 1. PAIR_LATENCY_MAX keeps the largest value seen since it was cleared, and an
update in the cycle of its clear is lost.

Order errors (release 1.2)
--------------------------

ORDER_ERRORS, at 0x1A from release 1.2, counts descents in merged order: every single that leaves
the merge with a corrected time before that of the single that left the merge just before it, by
the rule of Words (the difference of the two times modulo 2\ :sup:`24`, read as a signed 24-bit
number, is negative), whatever the cause. Equal times are in order, whichever port comes first,
and a run of late singles in ascending order counts once, at its first single. Every single that
leaves the merge counts in this order, whether it later joins a window, opens one or is rejected.

The time of the last single to leave the merge is discarded

* at ``rst_n`` and at a core soft reset,
* in every core cycle in which MBIST_SELECT is set,
* in the core cycle in which a window closes by IDLE_TIMEOUT,

and the next single to leave the merge is then not compared: after a pause in traffic the
24-bit times of the two singles no longer compare. A single that leaves the merge in the very
cycle of such a discard is not compared either, and it is the one that the single after it is
compared with. Since a window stays open until a later single closes it or IDLE_TIMEOUT does,
every pause longer than IDLE_TIMEOUT in the merge's output ends the comparison, and the settings
rules keep IDLE_TIMEOUT nonzero.

The counter follows the other counters (section Counters): 32 bits, wraps, cleared by ``rst_n``,
by a core soft reset and by a write to 0x1A, with an event in the cycle of the write kept, so the
counter then reads 1; kept by a sys soft reset, and in ``test_mode`` cleared by ``rst_n`` alone.
A descent reaches the counter two core cycles after the single leaves the merge.

On release 1.1 address 0x1A reads 0 and ID reads 0x4B435031, so host software tells the two
releases apart by ID.

Calibration table and map
=========================

The calibration table has 256 words, one for each half-module, at the half-module index of the
single (bits 23:16).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - time offset, signed ticks, added to the raw time modulo 2\ :sup:`24`
   * - 22:14
     - energy low bound
   * - 31:23
     - energy high bound

The module-pair map has 256 words of 64 bits. The bit for modules A and B is bit
``moduleB[5:0]`` of word ``{moduleA[6:0], moduleB[6]}``, and a 1 means the pair is in the field
of view. Through MAP_POINTER and MAP_DATA this is the bit ``moduleB[4:0]`` of MAP_DATA with
MAP_POINTER set to ``{moduleA[6:0], moduleB[6:5]}``. A is the earlier single of a pair, and the
chip does not order the modules, so the host writes both (A, B) and (B, A).

TABLE_POINTER wraps from 255 to 0 and MAP_POINTER from 511 to 0. A TABLE_FILL makes 256 writes
and a MAP_FILL 512, one a core cycle at most, and their responses are sent when they have
completed. A fill leaves TABLE_POINTER and MAP_POINTER unchanged. The contents of the table and
the map are undefined after power-up and after MBIST, and must be written before singles are
sent.

Resets
======

``rst_n`` resets the whole chip. A write to SOFT_RESET starts a flush of the three FIFOs. With
bit 0 set the flush also resets the ``clk_core`` logic, and with bit 1 set the ``clk_sys`` logic.
A write with both bits 0 runs the flush alone.

A soft reset goes through these steps. The core stops reading the receive FIFOs and writing the
pair FIFO at once. The receivers switch to discarding at their next single boundary and the
transmitter finishes the record it is sending. All three FIFOs are then emptied, the requested
domains are reset, and the receivers accept again at their next single boundary. The flush ends at
most 48 ``clk_sys`` cycles after the last beat of the SOFT_RESET packet, so a single or packet
whose first beat comes later is accepted. This bound assumes that no earlier packet is still
waiting for room in the pair FIFO. The reset runs of the testbench send a single in the first
cycle in which the receivers accept again.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rst_n``
     - Core soft reset, SOFT_RESET[0]
     - Sys soft reset, SOFT_RESET[1]
   * - receiver framing
     - restarts, see Framing after rst_n
     - kept
     - kept
   * - singles and packets arriving
     - discarded until the receivers leave reset
     - discarded from the next single boundary until the flush ends, not counted
     - as core soft reset
   * - packets behind the SOFT_RESET packet
     -
     - lost
     - lost
   * - receive FIFOs
     - emptied
     - emptied
     - emptied
   * - singles inside the core
     - lost
     - lost
     - processed further, and records that meet the flush are dropped and counted in RECORD_DROPS
   * - pair FIFO, records and responses not yet started
     - emptied
     - emptied
     - emptied
   * - record being sent
     - cut, ``pair_valid`` low at once
     - completed
     - completed
   * - counters and PAIR_LATENCY_MAX (ORDER_ERRORS too, from release 1.2)
     - 0
     - 0
     - kept
   * - time of the last merged single, for ORDER_ERRORS (release 1.2)
     - discarded
     - discarded
     - kept
   * - registers and pointers
     - reset values
     - kept
     - kept
   * - MBIST test in progress
     - stopped, status 0
     - stopped, status 0
     - continues
   * - table and map contents
     - kept, undefined after power-up
     - kept
     - kept
   * - response to the SOFT_RESET packet
     -
     - none
     - none

The two soft reset bits may be written together, and the effects then add.

In ``test_mode`` the logic resets follow ``rst_n`` alone. This holds at the functional clocks with
``scan_en`` low. A write to SOFT_RESET then runs the flush and nothing else, so counters,
registers and the MBIST status are kept. Records are sent as usual, but ``pair_data[7:0]``
carries the scan outputs, so only ``pair_data[15:8]`` and ``pair_valid`` show the record.
``pair_valid`` stays low while the transmitter's logic is in reset and during the flush once the
current record has ended. ``rst_n`` must be low for at least 40 ns. Its release is synchronized in
each domain, and the core leaves reset two ``clk_core`` edges after ``rst_n`` rises.

Memory BIST
===========

The test covers all eight macros, one at a time, with a March C- test of 2,560 core cycles a
macro and about 20,500 cycles in all. To run it, the host:

#. stops singles on both ports and waits for the quiet interval (see Shared resources and order),
#. writes CONTROL with MBIST_SELECT set, keeping POLICY,
#. writes 1 to MBIST, which clears the fail bits and done and sets busy,
#. reads MBIST until done is set, then reads the fail bits,
#. writes CONTROL with MBIST_SELECT clear,
#. writes the table and the map again before singles are sent.

A start is ignored while MBIST_SELECT is clear or a test is running. While MBIST_SELECT is set
the receivers discard singles but accept packets, and responses are sent as usual. Every core
reset, a core soft reset included, clears the fail bits, done and busy.

.. list-table::
   :header-rows: 1

   * - MBIST bit
     - Macro
   * - 0
     - calibration table
   * - 1 to 4
     - ring banks 0 to 3
   * - 5 to 7
     - map copies 0 to 2
   * - 8
     - none, reads 0

Shared resources and order
==========================

Quiet interval
--------------

A configuration change applies to every later single and to no earlier one when no single enters
either port during the quiet interval Q before the packet's first beat, and no single follows the
packet before its response has been received. With SORT_TIMEOUT and IDLE_TIMEOUT both nonzero and
the settings rules met, the upper bound is

  Q = SORT_TIMEOUT + MERGE_HOLDOFF + IDLE_TIMEOUT + 80 core cycles

(Q x 7.142 ns). It is the longest that the last single before the quiet interval can take until
its record has been written. A single waits at most SORT_TIMEOUT cycles in its sorting queue,
MERGE_HOLDOFF at the merge with the other stream empty, and IDLE_TIMEOUT until its window closes.
The fixed part is the sum of the stage bounds below, rounded up to 80:

.. list-table::
   :header-rows: 1

   * - Stage
     - Core cycles
   * - receiver, last beat to FIFO write (three ``clk_sys`` cycles)
     - 9
   * - receive FIFO pointer crossing and read
     - 4
   * - calibration, the other port's lookup first, table read, correction
     - 6
   * - sorting queue, entry and head
     - 3
   * - merge
     - 2
   * - window former stages and the close
     - 3
   * - loader: descriptor, two bank read cycles, bank read latency
     - 5
   * - operand set
     - 1
   * - issue of a window ahead and of its own, 10 cycles each with three lanes
     - 20
   * - lanes L0 to L3
     - 4
   * - policy: collection and four rounds of two cycles
     - 10
   * - record builder: a response ahead and four records
     - 6
   * - pair FIFO write
     - 1
   * - total
     - 74

Q also holds when a sorting queue has filled before the quiet interval. A single that waited in
its receive FIFO behind the full queue keeps the deadline of its stamp, so the wait upstream counts
against its SORT_TIMEOUT, and the merge holds a backlog for MERGE_HOLDOFF once, also when a single
of the other port goes out between its singles.

With SORT_TIMEOUT or IDLE_TIMEOUT at 0, a single can wait for the next single, and no quiet
interval exists. The bound assumes no table or map fill, no flush and no stall of the pair port in
the interval. A single that waits behind a configuration packet whose response waits for room in
the pair FIFO is held, with the singles queued ahead of it, until the packet has been taken. A
single that follows the packet on either port before the response has been received may be
processed with the old or the new value.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Resource
     - Outcome
   * - configuration access and singles in flight
     - settings, table, map
     - The order is free. A change is exact after the quiet interval above.
   * - configuration packet and port 1 singles
     - calibration
     - The order is free. The calibration serves the two ports in turn.
   * - host map access and lane lookups
     - map copies
     - The access is taken in a cycle in which no pair enters the lanes, and while it is pending
       the sequencer issues nothing if a pair is at L0. The macros take the access one edge after
       it is taken, when no lane has a pair at L0, and all lanes see the same map in any cycle.
       The access and the pairs behind it wait at most one cycle. Read data is registered three
       edges after the access is taken.
   * - host table access and calibration lookups
     - calibration table
     - The table access goes first and the lookup waits, one cycle for TABLE_DATA and 256 for
       TABLE_FILL. During a fill at line rate the receive FIFOs fill and singles are dropped and
       counted in DROPS, so fills are made with singles stopped.
   * - MAP_FILL and scoring
     - map copies
     - Each of the 512 writes meets the lanes as a single host access does. Pairs scored during the
       fill see old and new words, so fills are made with singles stopped.
   * - ring write and loader read
     - ring bank
     - The ring write goes first and the read is retried in the next cycle. The loader reads an
       entry only after the cycle in which it is written. Records are not affected.
   * - configuration response and pair records
     - pair FIFO write
     - The response goes first. A response waits for room and is never dropped, and the next
       packet's response waits behind it, so port 0 can back up and drop singles. Singles behind a
       waiting packet keep their order, and while one waits there the singles already queued
       and port 1's singles wait too. A record that finds the FIFO full is dropped, one a cycle
       while the FIFO stays full.
   * - two-single record and queued records
     - pair FIFO write
     - The two-single record goes first, after a response. The order between windows is free, and
       the order within a window is kept.
   * - two packets
     - register file
     - Packets are executed one at a time in arrival order.
   * - counter clear and counter event
     - counter
     - The event is kept. PAIR_LATENCY_MAX loses an update in the cycle of its clear.
   * - MBIST_SELECT and singles
     - SRAM ports
     - The receivers discard singles from their next single boundary after the select. Singles
       already in the chip would read macros owned by the engine, so the select is changed only
       after the quiet interval, with no single in flight, and while the engine is idle.
   * - table or map access and MBIST
     - SRAM ports
     - Not allowed while MBIST_SELECT is set, because the result is undefined.
   * - MBIST start and a running test
     - MBIST engine
     - The start is ignored.
   * - SOFT_RESET and packets behind it
     - port 0 FIFO
     - The packets are lost. The host sends the next packet after the flush has ended.
   * - SOFT_RESET and earlier responses
     - pair FIFO
     - Responses in the FIFO that have not started when the flush clears it are lost, and the
       register changes they answer have been made. A response still waiting for room is sent
       after the flush, and lost when SOFT_RESET[0] is set.
