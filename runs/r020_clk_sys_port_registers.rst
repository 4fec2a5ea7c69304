==========================================================================================
r020: port 0's sampling flops out from under R2, judged at the clock tree and global route
==========================================================================================

Run r020 is a trial on a copy of run r019's build, from global placement to global route at
eight threads, with the change of commit 84cba0a. It also holds two probes on run r019's final
database and GDS: the signal-layer tool row tried again, and the kit's antenna deck without
credit for diodes joined only from above.

Cause
-----

``check-clk-sys`` failed on run r019 with a skew of 0.751 ns, set by one register 0.36 ns after
every other ``clk_sys`` register. The clock path of that register on run r019's final database,
with sign-off's slow-corner extraction:

.. code-block:: text

   pin                                              cell            arrival  place (um)
   u_receiver0/rx_data_sampled[3]/CLK               sg13g2_sdfrbpq_2  3.178  (448, 808)
   clock_slew_13_buffer/A                           sg13g2_buf_8      2.914  (448, 805)  slew 0.491
   clock_slew_1_buffer/A                            sg13g2_buf_8      2.488  (481, 1179)
   clock_slew_0_buffer/A                            sg13g2_buf_8      2.358  (515, 1224)
   clkbuf_4_0_0_clk_sys_west/A                      sg13g2_buf_16     2.216  (548, 1436)

The net from ``clock_slew_1_buffer`` to ``clock_slew_13_buffer`` spans 374 um and was routed in
1,832 um. The register sits in the scoring channel under R2 (lane 2's map) and R3 (ring bank 0),
which stand on each other from 889 to 1,129 um. The SRAMs block Metal1 to Metal4, and Metal5, the
only layer left over them, runs east to west, so the wire went round through the spine. The
tree builder's own net to the leaves of ``rx_data_sampled[0]`` to ``[2]`` took the same way
(1,132 um) and arrived 0.14 ns after the mean. On the square die the pads of ``rx0_data[0]`` to
``rx0_data[3]`` lie beside the scoring channel (470 to 755 um), and global placement put their
sampling flops next to them. Of the 1,064 ``clk_sys`` sinks, these four flops and their two
lock-up latches were the only ones under a middle row.

Fix
---

The plan places port 0's ``clk_sys`` registers at the west end of the window channel and keeps
the ``clk_sys`` tree out of the scoring channel. After global placement, every ``clk_sys`` flop
under a macro of the middle rows is moved straight north, to 44 um above the top of the rows
(``flow/register_placement.tcl``), before the lock-up latches are placed beside their launching
flops. The data net from the pad now passes R2 and R3 through the west pad band, as the flop's
output did before, so the number of nets there is unchanged.

A fourth ``clk_sys`` branch, fed from the trunk where it crosses the scoring channel, was written
first. Its one trial at the clock tree gave it no register, and it was dropped before that was
explained, because it would put ``clk_sys`` buffers into the scoring channel.

.. code-block:: text

   [INFO FLW-0935] u_core/u_receiver0/rx_data_sampled\[3\]$_DFF_P_ moved north from 809.5 to 1174.0 um
   [INFO FLW-0935] u_core/u_receiver0/rx_data_sampled\[2\]$_DFF_P_ moved north from 722.3 to 1174.0 um
   [INFO FLW-0935] u_core/u_receiver0/rx_data_sampled\[1\]$_DFF_P_ moved north from 618.1 to 1174.0 um
   [INFO FLW-0935] u_core/u_receiver0/rx_data_sampled\[0\]$_DFF_P_ moved north from 602.5 to 1174.0 um
   [INFO FLW-0936] 4 clk_sys registers moved from under the middle rows

Trial
-----

.. list-table:: run r019 against the trial, slow corner
   :header-rows: 1

   * - Figure
     - Run r019
     - Run r020
   * - ``clk_sys`` at the tree, its own estimate (west / north / east)
     - 2.714-3.102 / 2.810-2.979 / 2.850-3.172 ns
     - 2.373-2.632 / 2.461-2.669 / 2.582-2.905 ns
   * - ``clk_sys`` flops after the late-chain step, the tree's estimate
     - 2.714 to 3.102 ns
     - 2.373 to 2.669 ns
   * - ``check-clk-sys`` on the global-route database (placement estimate)
     - 2.795 to 3.229 ns, skew 0.434 ns
     - 2.430 to 2.711 ns, skew 0.281 ns
   * - setup after global-route repair
     - +0.155 ns
     - +0.161 ns
   * - hold buffers at global route
     - 248
     - 231
   * - global-route overflow
     - 0
     - 0

The west branch lost its six far sinks, and its tree, built over a smaller area, came out 0.34 ns
earlier. The moved flops are still the latest ``clk_sys`` sinks on the estimate, 0.28 ns after
the earliest. The clean run of the commit followed as run r021.

Signal-layer row tried again
----------------------------

``signoff run signoff/kokum_cp.toml --only routing`` (signoff 1.6d) on run r019's final database
took 3 min 52 s and found the same 57 nets, each on TopMetal2 only at its bond pad:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 231 s
           fail top_layer: 57 nets above Metal5: clk_core on TopMetal2 at 1373.000 105.000 um,
           clk_sys on TopMetal2 at 1283.000 105.000 um, pair_data[0] on TopMetal2 at
           2561.000 462.000 um, ... and 52 more

The row stays in ``tb/pending``.

Antennas without credit for diodes joined from above
----------------------------------------------------

The kit's antenna deck counts a diode as protection where only a higher metal joins it to the
gate. ``check-antenna-strict`` (commit 1173b31) runs the deck with that credit taken out. On run
r019's final GDS it took 41 min on one core and marked two cells, each on two gates, under the
ratio of 220 that may stand against the rule's 200:

.. code-block:: text

   4 gates with markers (limit 220)
     ratio   201.58 at 990.505,548.82 um, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
     ratio   201.58 at 989.62,550.55 um, ...
     ratio   200.64 at 540.265,1612.34 um, Ant.b_Metal3, Ant.b_Metal4, ...
     ratio   200.64 at 539.38,1610.87 um, ...
   ANTENNA PASS

The gates are an ``sg13g2_mux2_1`` of lane 0 (``g_lane[0].u_lane/_1255_``) in the scoring
channel and the scan flop of the calibration's ``request_address[7]``. No gate behind a macro
edge was marked. The check is not part of ``make signoff``, because the deck runs on one core.
