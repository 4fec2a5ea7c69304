================================================
r006: clock trees, global and detailed routing
================================================

The flow was rebuilt from a clean build folder at commit 23ac0fc: synthesis, floorplan and
placement on eight threads, the clock trees on eight, global routing on eight and detailed
routing on twelve. Synthesis to detailed placement took 11 minutes.

Netlist names
-------------

The sign-off logic checks, run on the placed database, could not read its netlist:

.. code-block:: text

   ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

The scan enable tree, the ``clk_sys`` trunk and branch buffers and the buffers that hang the SRAM
clocks and clock gates on the tree were created with the names of the nets they drive. Each
instance now carries a ``_buffer`` suffix. With that, equivalence, crossings, structure and the
bench on the placed netlist passed.

Rebuffer chains
---------------

After the clock tree, setup repair left clk_core at -2.13 ns. The worst path ran through 53
``sg13g2_buf_1`` rebuffers in a row inside ``u_config_regs``:

.. code-block:: text

   u_core/u_config_regs/packet_address[5]$_DFFE_PN0P_/CLK
   ... rebuffer16459 ... rebuffer16407 (53 cells, 6.4 ns)
   u_core/u_config_regs/packet_state[0]$_DFFE_PN0P_/D   -2.130 (VIOLATED)

The same path had 6.55 ns of hold slack, so the chain was not a hold fix. ``cts_finish.tcl``
now repairs setup, removes every rebuffer that drives or is driven by another, repairs those
paths again by sizing alone, and only then repairs hold.

.. list-table::
   :header-rows: 1

   * - After the clock tree (slow corner, estimated parasitics)
     - Before
     - After
   * - clk_core WNS
     - -2.13 ns
     - -0.16 ns
   * - clk_core TNS
     - -6.31 ns
     - -0.16 ns
   * - hold WNS (margin 0.08 ns)
     - +0.08 ns
     - +0.08 ns

The one remaining path ends at the clock gate of lane 0, whose enable comes from the register
file's packet decoder through a long ``sg13g2_nand3b_1`` net (1.58 ns).

Clock trees
-----------

.. code-block:: text

   [INFO FLW-0922] ungated clk_core registers at 3.196 ns
   [INFO FLW-0924] clk_sys west branch: 701 registers, 2.809 to 3.257 ns
   [INFO FLW-0924] clk_sys north branch: 262 registers, 2.795 to 3.150 ns
   [INFO FLW-0924] clk_sys east branch: 101 registers, 3.106 to 3.233 ns
   insertion delay 2.795 to 3.257 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.462 ns (limit 0.6 ns)

The SRAM clock pins landed 0.02 to 0.21 ns early of their 0.7 ns targets, the clock gates within
0.19 ns of the ungated registers.

Global route
------------

.. code-block:: text

   Metal2   439175  138061  31.44%  0 / 0 / 0
   Metal3   790910  208817  26.40%  0 / 0 / 0
   Metal4  1069326  187315  17.52%  0 / 0 / 0
   Metal5  1286437   99184   7.71%  0 / 0 / 0
   [INFO FLW-0930] 2592 antenna diodes at the memories
   [INFO ANT-0002] Found 0 net violations.

Repair at global route (20 minutes in all) brought setup to +0.002 ns and left hold at +0.073 ns
against a margin of 0.08 ns. There was no overflow.

Detailed route
--------------

The first detailed route took 35 minutes on twelve threads and reached 0 violations in its sixth
iteration (19,416, 4,726, 3,961, 51, 1, 1, 0). The flow's antenna check then found 18 nets, and its
repair stopped:

.. code-block:: text

   [INFO GRT-0012] Found 18 antenna violations.
   [ERROR DPL-0036] Detailed placement failed.

The fillers, placed before detailed routing, leave no room for a diode, and the flow wrote no
database. ``route_repair.tcl`` now takes the fillers out for each round of antenna repair and
puts them back before routing again.

With that change the second detailed route (commit 334de22, twelve threads) followed the same
iterations to 0 violations, and the antenna rounds went as follows:

.. code-block:: text

   [INFO FLW-0940] antenna round 1: 18 nets break the rule
   [INFO FLW-0940] antenna round 2: 1 nets break the rule
   [INFO FLW-0940] antenna round 3: 1 nets break the rule
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing with its three antenna rounds took 59 minutes. Wire length is 4.65 m, of which
Metal2 1.09 m, Metal3 1.52 m, Metal4 1.34 m and Metal5 0.71 m, with 527,277 vias.

Sign-off timing of the routed database
--------------------------------------

The sign-off command's parasitics and timing checks (``--only``, ``-D stage=5_route``) on this
routed database, before any ECO:

.. code-block:: text

   setup, func, slow corner   -0.7375 ns, 148 endpoints, TNS -35.6 ns
   hold, fast corner          +0.058 ns
   electrical                 slew at the SRAM A_BIST_EN pins up to 2.8 ns; 111 fF on an
                              A_DOUT pin against 64 fF; slow A_DIN edges
   clock slew                 5 register clock pins over 150 ps at the typical corner

These misses are what the ECO stage of run r007 was written for.
