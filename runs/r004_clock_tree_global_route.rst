======================================
r004: clock trees and global routing
======================================

The back-end hooks (``flow/backend.mk``, ``flow/cts_prepare.tcl``, ``flow/cts_finish.tcl``,
``flow/route_*.tcl``, committed at 5d15db2) were developed on copies of the placed database
of 08:36 (commit ba15931 with the repair changes of 1b5d727), in variants t1 to t7 of a scratch
build. The figures are from variant t7, timed with the kit's Liberty, ``func.sdc`` and 5%
derates, one corner per session.

The clock tree builder takes the register tree of ``clk_core`` from the pad with leaf clusters
of eight. The SRAM clock pins are taken off the net before the tree and hung on a tree buffer
afterwards, chosen so that each macro is clocked about 0.7 ns ahead of the registers that take
its read data. The eight clock gates are hung the same way, so their registers meet the mean of
the ungated ones. ``clk_sys`` is a trunk from its pad up the spine to a central buffer with three
branch buffers at equal distance to the west, north and east registers; no ``clk_sys`` buffer
stands in the scoring channel.

.. code-block:: text

                         after the tree            after global route
   clk_core registers    3.04-3.52 ns (0.48 skew)  2.29-2.69 ns (0.40)
   clk_sys registers     2.89-3.24 ns (0.345)      2.12-2.57 ns (0.44)
   SRAM clock advance    0.68-1.00 ns              0.70-1.05 ns, ring bank 2 1.59 ns
   clk_core setup slow   -0.20 ns (425 endpoints)  only 8 scan steps, -1.15 ns
   hold, worst           -0.012 ns                 -0.047 ns (clk_sys, fast)
   overflow                                        0 (Metal2 31.5%, Metal5 7.7%)
   antenna violations                              210 before repair, 0 after

.. image:: clock_tree_r004.png
   :width: 480

The eight failing scan steps after global route run from each chain's lock-up latch into its
first ``clk_core`` flop: the sign-off constraints bounded that crossing by a ``-through`` on the
scan input pins, which matches no path that ends there. The bound now goes through the latch
outputs (commit 5d15db2); with it, the placed database of r003 reads -0.145 ns for clk_core at
the slow corner with the kit's Liberty.

The 425 endpoints after the tree come from a difference of Liberty: the flow reads the
platform's copies of the standard-cell and pad Liberty (revision 0.1.3), sign-off reads the
kit's (0.1.4), which are 2 to 3% slower. The flow still repairs against the older view; moving
it to the kit's view is open.

Clock wires are tuned before global routing with the platform's estimate of 2.49 ohm/um, about
four times Metal4 and Metal5, so the SRAM advance and the ``clk_sys`` skew move at global route
(0.345 to 0.44 ns of skew, against the 0.6 ns limit). Detailed routing was started only on an
earlier variant (t6) and stopped in its second iteration with 18,914 violations left from the
first, mostly Metal2 spacing and shorts. No router DRC count, fill, GDS or sign-off run exists
yet.
