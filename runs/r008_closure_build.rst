=====================================================================
r008: the closure build, from a clean build to detailed routing
=====================================================================

Run r008 rebuilt the chip from an empty build folder with the fixes of every class of miss that
run r007 found, batched into one new placement: the RTL changes of the design review (host map
access and MBIST bus registered beside the macro rows, constant and unread register bits and the
unreachable ``join_last`` path removed, the window former's arrival rule), the frozen outline with
a 2.5 um well gap between rows R2 and R3 and hard keep-outs on every macro edge, the new power
grid, wire parasitics fitted to sign-off's extraction, repair margins at every stage, registers and
clock gates placed at their macro pins and registers, the test-mode reset trees and the tree's
clock-slew target. It ran with ``make grt`` and then ``make route`` at ``NUM_CORES=8`` in a
checkout of commit f866a0d.

A first attempt (commit b064281) stopped after the clock tree. Its repair ended at -1.72 ns, at the
clock gates of the three lanes:

.. code-block:: text

   u_core/u_scoring_array/g_lane[0].u_lane/u_clock_gate/u_cell/GATE    -1.31 (VIOLATED)
   u_core/u_scoring_array/g_lane[1].u_lane/u_clock_gate/u_cell/GATE    -0.60 (VIOLATED)
   u_core/u_scoring_array/g_lane[2].u_lane/u_clock_gate/u_cell/GATE    -0.04 (VIOLATED)
     1    0.164    2.218    1.765    9.023 v .../g_lane[0].u_lane/_1178_/Y (sg13g2_nand3_1)

A clock gate's clock input hangs on the root net, so global placement had pulled each lane's gate
toward the middle of the die, about 700 um north of its lane, and the enable net ran the whole way
(164 fF, 2.2 ns slew). ``flow/register_placement.tcl`` now places every clock gate at the mean of
the registers on its gated clock. The same attempt also showed that placement repair worked on
scan inputs behind the lock-up latches (-1.49 ns), because the latches exist only after the chains
are stitched and their crossing bound was not yet read; ``flow/place_repair.tcl`` reads the
constraints again before it repairs. A second attempt stopped in global placement on a script
error in the new clock-gate step (a database box has no centre method), fixed in f866a0d.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (8 threads)
     - Result
   * - synthesis
     - 2 min
     - 8,870 flip-flops, 52,531 logic cells (sign-off size check on the same RTL)
   * - floorplan, scan insertion, pads, macros, grid
     - 1 min
     - core 1,728.96 x 2,044.98 um, 46.5% from the synthesized cells, 53.4% with the growth
       of 1.26; scoring channel 434.70 um, window channel 1,132.66 um, well gap 2.50 um
   * - global placement, scan stitching, register placement
     - 4 min
     - 680 registers at their macro pins (41 left with pins in two rows), 8 lock-up latches
       beside their launching flops, 8 clock gates among their registers
   * - placement repair and legalization
     - 12 min
     - setup from -6.520 to -0.418 ns, placement estimate with the fitted wires, ideal clocks
   * - clock trees, reset trees and their repair
     - 14 min
     - setup -0.01 ns, hold +0.08 ns; worst register clock-pin slew 0.118 ns at the slow corner;
       ``clk_sys`` flip-flops 2.456 to 3.026 ns, lock-up latches 2.666 to 2.897 ns
   * - global route, antenna diodes and repair
     - 19 min
     - no overflow; setup from -0.257 to +0.203 ns with the 0.2 ns margin, hold +0.066 ns;
       552 hold buffers; 2,592 memory diodes joined after the repair; 6,288,084 um of wire

On the global-route database, with its placement estimate of the wires, the project's own checks
read:

.. code-block:: text

   insertion delay 2.519 to 3.098 ns from the clk_sys pad (limit 3.5 ns)
   skew 0.579 ns (limit 0.6 ns)
   CLK_SYS PASS
   core 3535689 um2, 78683 standard cells 1282220 um2, macros 701752 um2
   core utilization 56.1%, target 53% +- 3
   UTILIZATION FAIL

The latest ``clk_sys`` sinks are port 0's input registers by the west pads, the earliest the
receive FIFO of port 1. The cell area is already 2.5% above that of run r007's final database
(1,250,751 um2), before the ECO: 200 flip-flops of the new register stages with their scan twins,
the reset trees, and the repair that the fitted wires ask for.

Detailed routing and the end of the run
---------------------------------------

Detailed routing (``make route``, eight threads) took about 100 minutes: 19,809 violations after
the first iteration, none after the seventh, and antenna rounds of 28, 1 and 0 nets. The ECO on the
routed database (``make eco``) and a sign-off run of parts of the command on ``5_route`` were
started from commit f6da6da, with the naming fix of the reset trees left out of that checkout so
that the tree stage stood. Neither finished: the machine was shut down at the end of the session
and replaced, and its build folder did not survive. Run r008 therefore leaves no sign-off figure.
Its stage figures above are those that run r009, the clean ``make signoff`` of the same design
with the naming fix, is compared with.

Sign-off's netlist checks (rtl, structure, equiv, crossings and the netlist half of gatesim) had
stopped on r008's global route, before that:

.. code-block:: text

   ERROR: Cannot add cell `reset_tree_..._0_0', a signal of the same name exists

Each reset-tree buffer and its output net had one name, which a Verilog netlist cannot hold. The
tree script names the nets apart since (commit 4603a8d), and the ECO renames any net that shares an
instance's name on a routed database (229 nets on r008's).
