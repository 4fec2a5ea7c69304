====================
Kokum-CP Integration
====================

Kokum-CP is delivered as a die of 2,666 x 2,666 um in IHP SG13G2 with 73 pads, a seal
ring and metal fill. It takes singles from two half-ring concentrators on two 16-bit ports and
sends pair records to the acquisition board on a third, all three on ``clk_sys``, and it runs its
core on ``clk_core``. This document gives what the package, the board and the test program need:
the pads, supplies, clocks and reset, the port timing, the configuration sequence, the MBIST and
scan procedures and the views that are handed over. The behaviour at the pins and the registers is
specified in Kokum-CP Interface, and the design in Kokum-CP Specification.

The design is not signed off (see Open items). Figures name the run that made them.

Pads
====

Every pad cell has its bond pad (``bondpad_70x70``, 70 x 70 um on TopMetal2) on the die side of
the seal ring, and the top-level pins lie on the bond pads. Bond pads are numbered
counter-clockwise from the north end of the west side: the west side from north to south, the
south side from west to east, the east side from south to north and the north side from east to
west. The table was printed by ``scripts/pad_map.py`` from the floorplan database of run r016,
the first placement of release 1.1's 2,666 um die, whose pads are placed at the floorplan and
never move afterwards. The order of the pins and supplies is release 1.0's; only the coordinates
changed. Coordinates are those of the bond pad centre, with the origin at the south-west corner
of the die.

.. list-table::
   :header-rows: 1

   * - Bond
     - Pin or supply
     - Pad instance
     - Cell
     - Side
     - Bond pad centre x, y (um)
   * - 1
     - ``rx0_valid``
     - ``pad_rx0_valid``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 2275.0
   * - 2
     - ``rx0_data[15]``
     - ``pad_rx0_data15``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 2180.0
   * - 3
     - ``rx0_data[14]``
     - ``pad_rx0_data14``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 2085.0
   * - 4
     - ``rx0_data[13]``
     - ``pad_rx0_data13``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 1990.0
   * - 5
     - ``rx0_data[12]``
     - ``pad_rx0_data12``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 1895.0
   * - 6
     - ``VSS``
     - ``pad_vss_west``
     - ``sg13g2_IOPadVss``
     - west
     - 105.0, 1800.0
   * - 7
     - ``rx0_data[11]``
     - ``pad_rx0_data11``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 1705.0
   * - 8
     - ``rx0_data[10]``
     - ``pad_rx0_data10``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 1610.0
   * - 9
     - ``rx0_data[9]``
     - ``pad_rx0_data9``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 1515.0
   * - 10
     - ``rx0_data[8]``
     - ``pad_rx0_data8``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 1420.0
   * - 11
     - ``IOVDD``
     - ``pad_iovdd_west``
     - ``sg13g2_IOPadIOVdd``
     - west
     - 105.0, 1325.0
   * - 12
     - ``rx0_data[7]``
     - ``pad_rx0_data7``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 1230.0
   * - 13
     - ``rx0_data[6]``
     - ``pad_rx0_data6``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 1135.0
   * - 14
     - ``rx0_data[5]``
     - ``pad_rx0_data5``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 1040.0
   * - 15
     - ``rx0_data[4]``
     - ``pad_rx0_data4``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 945.0
   * - 16
     - ``IOVSS``
     - ``pad_iovss_west``
     - ``sg13g2_IOPadIOVss``
     - west
     - 105.0, 850.0
   * - 17
     - ``rx0_data[3]``
     - ``pad_rx0_data3``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 755.0
   * - 18
     - ``rx0_data[2]``
     - ``pad_rx0_data2``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 660.0
   * - 19
     - ``rx0_data[1]``
     - ``pad_rx0_data1``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 565.0
   * - 20
     - ``rx0_data[0]``
     - ``pad_rx0_data0``
     - ``sg13g2_IOPadIn``
     - west
     - 105.0, 470.0
   * - 21
     - ``VDD``
     - ``pad_vdd_west``
     - ``sg13g2_IOPadVdd``
     - west
     - 105.0, 375.0
   * - 22
     - ``VDD``
     - ``pad_vdd_south0``
     - ``sg13g2_IOPadVdd``
     - south
     - 662.0, 105.0
   * - 23
     - ``VSS``
     - ``pad_vss_south0``
     - ``sg13g2_IOPadVss``
     - south
     - 752.0, 105.0
   * - 24
     - ``scan_en``
     - ``pad_scan_en``
     - ``sg13g2_IOPadIn``
     - south
     - 1193.0, 105.0
   * - 25
     - ``clk_sys``
     - ``pad_clk_sys``
     - ``sg13g2_IOPadIn``
     - south
     - 1283.0, 105.0
   * - 26
     - ``clk_core``
     - ``pad_clk_core``
     - ``sg13g2_IOPadIn``
     - south
     - 1373.0, 105.0
   * - 27
     - ``rst_n``
     - ``pad_rst_n``
     - ``sg13g2_IOPadIn``
     - south
     - 1463.0, 105.0
   * - 28
     - ``test_mode``
     - ``pad_test_mode``
     - ``sg13g2_IOPadIn``
     - south
     - 1553.0, 105.0
   * - 29
     - ``VDD``
     - ``pad_vdd_south1``
     - ``sg13g2_IOPadVdd``
     - south
     - 1995.0, 105.0
   * - 30
     - ``VSS``
     - ``pad_vss_south1``
     - ``sg13g2_IOPadVss``
     - south
     - 2085.0, 105.0
   * - 31
     - ``VDD``
     - ``pad_vdd_east``
     - ``sg13g2_IOPadVdd``
     - east
     - 2561.0, 371.0
   * - 32
     - ``pair_data[0]``
     - ``pad_pair_data0``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 462.0
   * - 33
     - ``pair_data[1]``
     - ``pad_pair_data1``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 553.0
   * - 34
     - ``pair_data[2]``
     - ``pad_pair_data2``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 644.0
   * - 35
     - ``pair_data[3]``
     - ``pad_pair_data3``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 735.0
   * - 36
     - ``IOVSS``
     - ``pad_iovss_east``
     - ``sg13g2_IOPadIOVss``
     - east
     - 2561.0, 826.0
   * - 37
     - ``pair_data[4]``
     - ``pad_pair_data4``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 917.0
   * - 38
     - ``pair_data[5]``
     - ``pad_pair_data5``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 1008.0
   * - 39
     - ``pair_data[6]``
     - ``pad_pair_data6``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 1099.0
   * - 40
     - ``pair_data[7]``
     - ``pad_pair_data7``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 1190.0
   * - 41
     - ``IOVDD``
     - ``pad_iovdd_east``
     - ``sg13g2_IOPadIOVdd``
     - east
     - 2561.0, 1281.0
   * - 42
     - ``pair_data[8]``
     - ``pad_pair_data8``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 1372.0
   * - 43
     - ``pair_data[9]``
     - ``pad_pair_data9``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 1463.0
   * - 44
     - ``pair_data[10]``
     - ``pad_pair_data10``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 1554.0
   * - 45
     - ``pair_data[11]``
     - ``pad_pair_data11``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 1645.0
   * - 46
     - ``VSS``
     - ``pad_vss_east``
     - ``sg13g2_IOPadVss``
     - east
     - 2561.0, 1736.0
   * - 47
     - ``pair_data[12]``
     - ``pad_pair_data12``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 1827.0
   * - 48
     - ``pair_data[13]``
     - ``pad_pair_data13``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 1918.0
   * - 49
     - ``pair_data[14]``
     - ``pad_pair_data14``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 2009.0
   * - 50
     - ``pair_data[15]``
     - ``pad_pair_data15``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 2100.0
   * - 51
     - ``pair_valid``
     - ``pad_pair_valid``
     - ``sg13g2_IOPadOut16mA``
     - east
     - 2561.0, 2191.0
   * - 52
     - ``pair_stall``
     - ``pad_pair_stall``
     - ``sg13g2_IOPadIn``
     - east
     - 2561.0, 2282.0
   * - 53
     - ``VSS``
     - ``pad_vss_north``
     - ``sg13g2_IOPadVss``
     - north
     - 2275.0, 2561.0
   * - 54
     - ``rx1_data[15]``
     - ``pad_rx1_data15``
     - ``sg13g2_IOPadIn``
     - north
     - 2180.0, 2561.0
   * - 55
     - ``rx1_data[14]``
     - ``pad_rx1_data14``
     - ``sg13g2_IOPadIn``
     - north
     - 2085.0, 2561.0
   * - 56
     - ``rx1_data[13]``
     - ``pad_rx1_data13``
     - ``sg13g2_IOPadIn``
     - north
     - 1990.0, 2561.0
   * - 57
     - ``rx1_data[12]``
     - ``pad_rx1_data12``
     - ``sg13g2_IOPadIn``
     - north
     - 1895.0, 2561.0
   * - 58
     - ``IOVDD``
     - ``pad_iovdd_north``
     - ``sg13g2_IOPadIOVdd``
     - north
     - 1800.0, 2561.0
   * - 59
     - ``rx1_data[11]``
     - ``pad_rx1_data11``
     - ``sg13g2_IOPadIn``
     - north
     - 1705.0, 2561.0
   * - 60
     - ``rx1_data[10]``
     - ``pad_rx1_data10``
     - ``sg13g2_IOPadIn``
     - north
     - 1610.0, 2561.0
   * - 61
     - ``rx1_data[9]``
     - ``pad_rx1_data9``
     - ``sg13g2_IOPadIn``
     - north
     - 1515.0, 2561.0
   * - 62
     - ``rx1_data[8]``
     - ``pad_rx1_data8``
     - ``sg13g2_IOPadIn``
     - north
     - 1420.0, 2561.0
   * - 63
     - ``rx1_valid``
     - ``pad_rx1_valid``
     - ``sg13g2_IOPadIn``
     - north
     - 1325.0, 2561.0
   * - 64
     - ``rx1_data[7]``
     - ``pad_rx1_data7``
     - ``sg13g2_IOPadIn``
     - north
     - 1230.0, 2561.0
   * - 65
     - ``rx1_data[6]``
     - ``pad_rx1_data6``
     - ``sg13g2_IOPadIn``
     - north
     - 1135.0, 2561.0
   * - 66
     - ``rx1_data[5]``
     - ``pad_rx1_data5``
     - ``sg13g2_IOPadIn``
     - north
     - 1040.0, 2561.0
   * - 67
     - ``rx1_data[4]``
     - ``pad_rx1_data4``
     - ``sg13g2_IOPadIn``
     - north
     - 945.0, 2561.0
   * - 68
     - ``IOVSS``
     - ``pad_iovss_north``
     - ``sg13g2_IOPadIOVss``
     - north
     - 850.0, 2561.0
   * - 69
     - ``rx1_data[3]``
     - ``pad_rx1_data3``
     - ``sg13g2_IOPadIn``
     - north
     - 755.0, 2561.0
   * - 70
     - ``rx1_data[2]``
     - ``pad_rx1_data2``
     - ``sg13g2_IOPadIn``
     - north
     - 660.0, 2561.0
   * - 71
     - ``rx1_data[1]``
     - ``pad_rx1_data1``
     - ``sg13g2_IOPadIn``
     - north
     - 565.0, 2561.0
   * - 72
     - ``rx1_data[0]``
     - ``pad_rx1_data0``
     - ``sg13g2_IOPadIn``
     - north
     - 470.0, 2561.0
   * - 73
     - ``VDD``
     - ``pad_vdd_north``
     - ``sg13g2_IOPadVdd``
     - north
     - 375.0, 2561.0

Supplies
========

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads
     - Feeds
   * - ``VDD``
     - 1.2 V (1.08 to 1.32 V over the corners)
     - ``pad_vdd_west``, ``pad_vdd_north``, ``pad_vdd_east``, ``pad_vdd_south0``, ``pad_vdd_south1``
     - core logic, SRAM periphery and array, pad cells' core side
   * - ``VSS``
     - 0 V
     - ``pad_vss_west``, ``pad_vss_north``, ``pad_vss_east``, ``pad_vss_south0``, ``pad_vss_south1``
     - core ground
   * - ``IOVDD``
     - 3.3 V (3.0 to 3.6 V over the corners)
     - ``pad_iovdd_west``, ``pad_iovdd_north``, ``pad_iovdd_east``
     - I/O ring
   * - ``IOVSS``
     - 0 V
     - ``pad_iovss_west``, ``pad_iovss_north``, ``pad_iovss_east``
     - I/O ring ground

The core ring on TopMetal1 and TopMetal2 joins all five pads of each core rail, and the pad cells
abut, so the I/O ring joins the three I/O supply pairs. The south side has no I/O supply pair of
its own, and its five signal pads draw on the ring.

The virus load has both ports at line rate, eight-single windows, an all-accept map and the split
policy. At this load the chip draws 121.4 mW in release 1.1 (runs r019 and r021, sign-off's ``power`` check; 145.5 mW
in release 1.0, runs r011 to r014, before the clock tree's leaves were made smaller). The release
1.0 figures that follow in this paragraph are run r014's. Of this,
about 25 mW is the pad cells' own power and 120.6 mW is the core load on ``VDD``, about 100 mA at
1.2 V, or some 20 mA for each of its five pads. The macros' share of the core load is 10.4 mW, taken from the SRAMs' typical-corner
Liberty power, so these figures are estimates.

Run r021's ``ir`` check found 7.52 mV (0.63%) on ``VDD`` and 5.40 mV (0.45%) on ``VSS`` at the
virus load, 9.40 and 6.75 mV at 1.25 times (run r019: 8.01 and 5.62 mV). Sign-off's ``ir`` check of run r014 found the static
drops below on the final grid, with each
rail fed at its five pads and the pads' own current left out. The specification allows 2% per
rail (24.0 mV) at 1.25 times the virus load's power, which is 1.6% (19.2 mV) at the virus load
itself. Static drop is linear in the load current, so the column at 1.25 times the power is the
measured drop scaled by 1.25, not a second analysis.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop at the virus load (run r014)
     - Scaled to 1.25 times its power
     - Limit at 1.25 times its power
   * - ``VDD``
     - 10.86 mV (0.90%), worst at (1050.0, 865.6) um
     - 13.57 mV (1.13%)
     - 24.0 mV (2%)
   * - ``VSS``
     - 8.14 mV (0.68%), worst at (1034.6, 869.4) um
     - 10.17 mV (0.85%)
     - 24.0 mV (2%)

With the first grid (run r007's) in place of the final one on a copy of run r013's final
database, ``make first-grid-ir`` gave 14.64 mV (1.22%) on ``VDD`` and 10.44 mV (0.87%) on ``VSS``
with the same cells and power (18.30 and 13.05 mV at 1.25 times). ``make ir-maps`` draws the drop
of the first and the final grid at 1.0 and 1.25 times the virus load from the voltage files of
these two checks; the maps of run r013 are in its run record (run r014, on the same grid, read
10.85 and 8.13 mV there; its first grid was not analysed). On release 1.1's square core (run
r021) the first grid gave 11.49 mV (0.96%) on ``VDD`` and 7.38 mV (0.62%) on ``VSS`` against the
final grid's 7.52 and 5.40 mV, at 96.5 mW in the core's rails; its maps are in run r021's
record.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Source
     - Frequency
     - Budgeted uncertainty, setup / hold
   * - ``clk_sys``
     - ``pad_clk_sys``
     - the acquisition board's system clock, which also clocks both concentrators
     - 50 MHz, 20 MHz in scan
     - 0.5 / 0.05 ns
   * - ``clk_core``
     - ``pad_clk_core``
     - a source of its own, with no phase relation to ``clk_sys``
     - 140 MHz (7.142 ns), 20 MHz in scan
     - 0.2 / 0.05 ns

The two clocks are asynchronous in operation. All port timing is referred to ``clk_sys`` at its
pin, so the board must deliver ``clk_sys`` to the chip and to the concentrators with the skew
that their own budgets allow. In scan both clocks come from the tester in phase (see Scan test).

``clk_sys`` reaches its registers through a trunk up the spine and three branches.
``make check-clk-sys`` measures the insertion delay from the pad at the slow corner with
sign-off's extraction. On the final database of run r021 (release 1.1) it found 2.096 to 2.411
ns and a skew of 0.315 ns over the same 1,064 sinks, within both limits; the latest sinks are port
1's sampling flops below the north spine gap. On the final database of run r019 it had found
2.427 to 3.178 ns and a skew of 0.751 ns, set by a port 0 sampling flop under R2 whose clock came
round the middle rows, which is now placed in the window channel. On the final database
of run r014 it found 2.230 to 2.605 ns over 1,064
register clock pins, lock-up latches included, which meets the specification's 3.5 ns, and a
skew of 0.375 ns against its 0.6 ns. The latest sinks are port 0 receiver flip-flops and two scan
lock-up latches at 2.580 to 2.605 ns (run r013: 2.225 to 2.607 ns, 0.382 ns).

Reset
=====

``rst_n`` is asserted asynchronously and must stay low for at least 40 ns with both clocks
running. Its release is synchronized in each clock domain: the core leaves reset two ``clk_core``
edges after ``rst_n`` rises, and the receivers at the second ``clk_sys`` rising edge, or the third
when ``rst_n`` rises close to an edge. ``rst_n`` is not a timed input, so it may come from a
supervisor or a board controller.

The concentrators must follow the framing rule of Kokum-CP Interface, section Framing after
rst_n: each holds ``valid`` low at the first four ``clk_sys`` rising edges after ``rst_n`` rises,
and the first beat may be sampled at the fifth. A concentrator that sends at line rate from the
release of ``rst_n`` never shows ``valid`` low, and its receiver does not start. The host can
also reset the logic of one or both clock domains with a SOFT_RESET packet, which keeps framing
(see Kokum-CP Interface, section Resets).

Port timing
===========

Every signal port is timed against the rising edge of ``clk_sys`` at its pin, into a board load of
10 pF on the outputs. The budgets below are the specification's, and the slack is that of
sign-off in the func mode of run r021, release 1.1 (setup at the slow corner, hold at whichever of the slow,
typical and fast corners is worse, with 5% on-chip variation and the clock uncertainty above),
read from sign-off's timing files by ``make port-slacks``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget at the pins
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - ``rx0_data[15:0]``, ``rx0_valid``
     - valid from 10 ns after the edge until 2 ns after the next
     - 9.164
     - 0.347 (slow corner)
   * - ``rx1_data[15:0]``, ``rx1_valid``
     - as port 0
     - 8.899
     - 0.440 (slow corner)
   * - ``pair_stall``
     - valid 9 ns after the edge, no hold requirement
     - 8.246
     - 0.218 (fast corner)
   * - ``pair_data[15:0]``, ``pair_valid``
     - clock to out at most 12 ns (output delay 8 ns), at least 0 ns, into 10 pF
     - 3.059
     - 2.476 (fast corner)

The output pads' Liberty limit of about 2.1 pF lies below the 10 pF board load. The outputs are
therefore timed on the pads' delay tables, which reach 15 pF, and the slew limit at the pad's
outer pin is not judged. ``test_mode`` is static, ``scan_en`` changes only while the clocks are
stopped, and both are bounded to one core period on the chip.

Inside the chip, setup, hold, recovery and removal are met in every mode at the slow, typical
and fast corners (run r021). The worst setup slack is 0.155 ns in func and mbist and 2.049 ns in
shift and capture, both at the slow corner, and the worst hold slack is 0.064 ns, at the fast
corner. Release 1.0's port slacks (run r014) were 8.954 and 0.166 ns on port 0, 9.091 and 0.250
ns on port 1, 8.294 and 0.175 ns on ``pair_stall`` and 2.913 and 2.500 ns on the pair port. Port
0's hold rose in release 1.1 because four of its data nets now run from the pad past R2 and R3 to
their sampling flops in the window channel.

Configuration from reset to traffic
===================================

The host speaks to the chip only through configuration packets on port 0 (Kokum-CP Interface,
section Configuration packet), each answered by a response in the pair stream. It sends a packet
only after the response to the previous one has arrived, because the port 0 FIFO holds eight
words and a packet that finds it full is dropped.

#. Hold ``rst_n`` low for at least 40 ns with both clocks running, then release it. Keep
   ``test_mode`` and ``scan_en`` low. Keep ``valid`` low on both ports for the first four
   ``clk_sys`` rising edges.
#. Read ID (0x00) and check 0x4B435032 (0x4B435031 on release 1.1).
#. If the memories are to be tested, run MBIST now (see Memory BIST), since it leaves the table
   and the map undefined.
#. Write the settings: WINDOW_WIDTH, TIME_LIMIT, SORT_SPAN, SORT_TIMEOUT, MERGE_HOLDOFF and
   IDLE_TIMEOUT, which must meet the rules of Kokum-CP Interface, section Settings
   (SORT_TIMEOUT < MERGE_HOLDOFF < IDLE_TIMEOUT), and CONTROL with the POLICY and MBIST_SELECT
   at 0.
#. Write the calibration table: TABLE_POINTER = 0 and 256 writes of TABLE_DATA, or one
   TABLE_FILL. The response to a fill comes when its 256 writes have completed.
#. Write the map: MAP_POINTER = 0 and 512 writes of MAP_DATA, or one MAP_FILL, whose response
   comes after its 512 writes. The host writes both (A, B) and (B, A) of every module pair.
#. Clear the counters (writes to 0x10 to 0x19) if they are to count from the start of traffic.
#. Start the singles on both ports.

A setting changed later applies exactly to every later single only when no single enters either
port during the quiet interval before the packet (Kokum-CP Interface, section Quiet interval).
Table and map fills are made with singles stopped.

Memory BIST
===========

The engine tests the eight macros one at a time with March C- and is driven only through
configuration packets, so it needs no pin. It runs at the functional clocks with ``test_mode`` and
``scan_en`` low.

.. list-table::
   :header-rows: 1

   * - Step
     - Packet on port 0
     - Response or wait
   * - 1
     - none: stop singles on both ports and wait for the quiet interval
     -
   * - 2
     - write CONTROL (0x01) with MBIST_SELECT (bit 2) set, keeping POLICY
     - the register value
   * - 3
     - write MBIST (0x0F) with bit 0 set
     - MBIST with busy (bit 17) set and done (bit 16) clear
   * - 4
     - read MBIST (0x0F), repeated
     - until done (bit 16) is set and busy clear; bits 7:0 are the fail flags
   * - 5
     - write CONTROL with MBIST_SELECT clear
     - the register value
   * - 6
     - write the table and the map again
     -

The test takes 2,560 core cycles a macro, about 20,500 for all eight (146 us at 140 MHz), derived
from the RTL. The host polls for done rather than waiting for a fixed time, because the test time
is not part of the interface and changes with the pipeline of the MBIST bus. Fail bit 0 is the
calibration table, bits 1 to 4 ring banks 0 to 3 and bits 5 to 7 map copies 0 to 2.

``make check-mbist-netlist`` runs these steps on the final netlist through the pads, polling about
every 0.5 us. On the final netlist of run r014 (and of r009 and r013 before it) the start was answered
with busy (0x00020000), done was read 20,532 core cycles (146.6 us) after the start, and no fail
bit was set. With read data bit 5 of ring bank 2 stuck at 1 the same check read fail bits 0x08,
the fail bit of ring bank 2 (``make test-checks``, run r014).

Scan test
=========

Full scan uses eight chains of mux-D flip-flops. Chain i (0 to 7) enters on ``rx0_data[i]`` and
leaves on ``pair_data[i]``. Every chain starts on ``clk_sys`` flops and crosses once to
``clk_core`` flops through a lock-up latch, so both clocks must be applied in phase during shift.
In runs r009 to r014 chains 0 and 4 hold 1,108 flops and the other six 1,109, with 8,870 flops in all
(7,814 on ``clk_core`` and 1,056 on ``clk_sys``). The order of the flops on each chain is written
by ``scripts/scan_chains.tcl`` (``order.txt`` of ``make check-scan``).

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1, static for the whole test
     - 1
   * - ``scan_en``
     - 1
     - 0, changed only with both clocks low
   * - ``clk_core``, ``clk_sys``
     - 20 MHz, in phase
     - one pulse on one of them, the other held low
   * - ``rst_n``
     - 1; in ``test_mode`` it resets every register directly
     - 1
   * - ``rx0_data[7:0]``
     - scan inputs, valid from 10 ns after the rising edge until 2 ns after the next
     - held
   * - ``pair_data[7:0]``
     - scan outputs, valid from 42 ns after a rising edge of ``clk_core`` until the next edge
     - ignored

One pattern is applied as follows:

#. Set ``test_mode`` to 1 and ``scan_en`` to 1, with ``rst_n`` high.
#. Shift 1,109 times. The bit applied before shift e lands in position 1,109 - e of a chain of
   1,109 flops, counted from the scan input, and the first bit of a 1,108-flop chain falls off the
   end.
#. Set ``scan_en`` to 0 with both clocks low, give one pulse on ``clk_core`` or on ``clk_sys``,
   and set ``scan_en`` back to 1.
#. Shift 1,109 times while the next pattern goes in. Before shift e the output of a chain of
   length L shows the flop at position L - e, so the last flop appears first, before any shift.

With unload and load overlapped a pattern takes 1,110 clock periods, 55.5 us at 20 MHz. The test
clocks are 50 ns in shift and capture, and timing in those modes is signed off at that period.
``make check-scan`` runs this procedure on the final netlist with two captures, first on
``clk_core`` and then on ``clk_sys``, and compares every flop whose response is known. The
response is computed from the database and the cells' Liberty functions, apart from the
simulation. On the final netlist of run r014 the shift passed on all eight chains (256 bits
compared on each), and the two captures compared 8,390 and 8,870 bits with no mismatch, as in
runs r009 and r013. Only the 480 SRAM read registers have no
known response after a ``clk_core`` capture, because they take the macros' outputs.

Release 1.2
===========

Release 1.2 is release 1.1 with one register added by a functional ECO on its routed database.
Nothing changes at the pins: the same 73 pads in the same places, the same die, supplies,
clocks, modes, port timing constraints and test procedures. For the host:

.. list-table::
   :header-rows: 1

   * - Address
     - Release 1.1
     - Release 1.2
   * - 0x00 ID
     - 0x4B435031
     - 0x4B435032
   * - 0x1A ORDER_ERRORS
     - unlisted, reads 0
     - descents in merged order, RC, cleared like the other counters (Kokum-CP Interface, section
       Order errors)

Host software tells the releases apart by ID. A nonzero ORDER_ERRORS means that singles left the
merge out of time order, which the concentrators cause when they break the lone-burst bound; such
singles form pairs with a negative time difference. The 58 new flops join scan chain 4 behind its
lock-up latch, between flops of port 1's sorting queue, and that chain then holds 1,166
flops against 1,108 to 1,109 in the others (run r025; the ECO picks the chain of the nearest
``clk_core`` register, so the split can change with the build). Test programs for release 1.2
shift 1,166 bits on that chain; the chains' ports and scan procedure are unchanged. The pins'
timing is release 1.1's: sign-off of run r025 gives the ECO +0.078 ns of setup and +0.062 ns of
hold, the figures of release 1.1 built in the same run. Release 1.2 has the same single open
item as release 1.1, the signal-layer tool row (Kokum-CP Releases).

Release 1.3
===========

Release 1.3 is a new layout of the whole RTL, which holds release 1.2's registers and sorting
queues and a merge with changed rules. The pins, die, pads, supplies, clocks, modes, port timing
constraints and test procedures are those of releases 1.1 and 1.2, and the ID reads 0x4B435032 as
on release 1.2, so host software cannot tell the two apart by ID. For the concentrators and the
host:

* A port that backs up behind the merge keeps its corrected-time order, so the Settings rules of
  Kokum-CP Interface hold at the pins however long the merge holds a port. On release 1.2 and
  earlier they did not (both ports at line rate with offsets of 200 ticks and SORT_SPAN 200 merged
  singles out of order).
* A lone backlog waits MERGE_HOLDOFF once. On release 1.2 and earlier it waited again each time
  its sorting queue ran dry, which split windows and delayed records past the quiet interval.

The scan chains hold 1,118 to 1,119 flops each (8,950 in all, run r028); test programs for release
1.3 are generated from its own netlist. Sign-off of run r028 gives +0.313 ns of setup and +0.053 ns
of hold at the slow and fast corners. Release 1.3 has the same single open item as release 1.1,
the signal-layer tool row (Kokum-CP Releases).

Release 1.4
===========

Release 1.4 is a new layout of the whole RTL with sorting queues and a merge that keep order and
the quiet interval Q when a port backs up. The pins, die, pads, supplies, clocks, modes, port
timing constraints, registers and test procedures are those of release 1.3, and the ID reads
0x4B435032 as on releases 1.2 and 1.3, so host software cannot tell the three apart by ID. For the
concentrators and the host:

* Configuration packets may be sent back to back between singles. A single of port 0 behind a
  packet that waits for the register file keeps its corrected-time order. While it waits, the
  singles already queued on port 0 and every single of port 1 wait too, so with the pair port
  stalled both receive FIFOs can fill and drop singles (DROPS0, DROPS1), where release 1.3 merged
  port 1's singles ahead of port 0's out of order.
* The quiet interval Q holds also when a port has backed up (Kokum-CP Interface, section Quiet
  interval). Release 1.3 could take up to 2 x SORT_TIMEOUT + MERGE_HOLDOFF + IDLE_TIMEOUT + 210
  cycles in such traffic.

The scan chains hold 1,163 to 1,164 flops each (9,306 in all, run r030); test programs for release
1.4 are generated from its own netlist. Sign-off of run r030 gives +0.132 ns of setup and +0.054 ns
of hold at the slow and fast corners. Release 1.4 has the same single open item as release 1.1,
the signal-layer tool row (Kokum-CP Releases).

Release 1.5
===========

Release 1.5 is a new layout of the whole RTL with a merge that keeps both ports moving at line
rate whatever offsets the table holds within the settings rules. The pins, die, pads, supplies,
clocks, modes, port timing constraints, registers and test procedures are those of release 1.4,
and the ID reads 0x4B435032 as on releases 1.2 to 1.4, so host software cannot tell them apart by
ID. For the concentrators and the host:

* Both ports may run at line rate together with offsets of up to 210 ns in magnitude on any
  half-modules. On releases 1.2 to 1.4, offsets of opposite sign on the two ports made a port's
  head wait at the merge, and its receive FIFO dropped singles (DROPS0, DROPS1).
* A head that is no later than the other port's floor (Kokum-CP Interface, section Settings)
  leaves the merge without waiting for that port's head. The quiet interval Q and the order of
  singles behind a waiting packet are as on release 1.4.
* A single within the lone burst bound (Kokum-CP Interface, section Lone bursts) can be merged
  behind later singles of the other port's burst, which release 1.4 kept in order. The RTL after
  release 1.5 mends this, and no release holds it yet.

The scan chains hold 1,169 to 1,170 flops each (9,358 in all, run r032); test programs for release
1.5 are generated from its own netlist. Sign-off of run r032 gives +0.043 ns of setup and
+0.0214 ns of hold at the slow and fast corners. Release 1.5 has the same single open item as
release 1.1, the signal-layer tool row (Kokum-CP Releases).

Hand-off views
==============

``make views`` writes the views into ``build/views`` after ``make signoff``, which leaves the
final database, the GDS and sign-off's parasitics. Release 1.2's views come from ``make
views-eco1`` at commit 508a550. Each Liberty view is written in an OpenROAD
session of its own with only its corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views``
     - Made by
   * - layout with seal ring and fill
     - ``kokum_cp.gds``
     - the flow's ``6_final.gds`` (``make gds``: the kit's seal ring and ``flow/fill.py``)
   * - abstract
     - ``kokum_cp.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database (``flow/view_lef.tcl``)
   * - timing models, slow, typical and fast
     - ``kokum_cp_slow_1p08V_125C.lib``, ``kokum_cp_typ_1p20V_25C.lib``,
       ``kokum_cp_fast_1p32V_m40C.lib``
     - ``write_timing_model`` with the kit's Liberty of that corner, sign-off's SPEF of that corner
       and the func constraints without a driving cell on the clock pins (``flow/view_liberty.tcl``)
   * - netlist
     - ``kokum_cp.v``
     - ``write_verilog`` without physical-only cells (``flow/view_netlist.tcl``)
   * - netlist with supply pins
     - ``kokum_cp_supplies.v``
     - ``write_verilog -include_pwr_gnd``, with the supply pads kept (``flow/view_netlist.tcl``)
   * - parasitics
     - ``kokum_cp_slow_1p08V_125C.spef``, ``kokum_cp_typ_1p20V_25C.spef``,
       ``kokum_cp_fast_1p32V_m40C.spef``
     - copies of sign-off's extraction (``build/signoff/kokum_cp/parasitics``)
   * - constraints
     - ``kokum_cp_func.sdc``, ``kokum_cp_mbist.sdc``, ``kokum_cp_shift.sdc``,
       ``kokum_cp_capture.sdc``
     - copies of ``constraints/*.sdc``, which sign-off reads for each mode

The timing models describe the func mode only and carry the timing of the database that they
are built from. ``make views NUM_CORES=4`` wrote all of these files from the final database and
sign-off folder of run r032 (release 1.5) in 107 s.

Open items
==========

The design is not signed off. Run r032 built release 1.5 with ``make signoff NUM_CORES=12`` from
a clean checkout of commit 208bb30 in 2 h 34 min: sign-off passed setup, hold, slew, capacitance,
fanout, clocks, DRC, LVS, IR drop and every functional check (SIGNOFF OPEN, 28 checks passed).
What it leaves open:

* The specification's routing limit of Metal5 counts the bond pads, which the kit draws on
  TopMetal2, so sign-off's routing check finds 57 nets above Metal5. The project's own check
  (``make check-signal-layers``) finds these 57 shapes inside the pad cells and no signal or
  clock shape above Metal5 elsewhere. A release run fails on this item.
* Macro inputs of 0.45 to 0.5 ns of slew on the flow's extraction, against the macros' limit of
  0.595 ns, are driven straight by flip-flops; sign-off passes them.

Every own check passed on the final database of run r032: the four-state reset simulation,
scan shift and capture, netlist MBIST, utilization (54.2%), ``clk_sys`` insertion and skew, the
window-close loop, the MBIST local drop and the signal layers. The figures of releases 1.0 to 1.4
are in the records of runs r013, r014, r021, r025, r028 and r030.
