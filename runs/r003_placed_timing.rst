=============================================
r003: die from utilization, placed timing met
=============================================

Run r002 left three faults: the die was too small for 53% utilization, the scan inputs were
timed into ``clk_core`` flops, and clk_core missed by 7.99 ns after placement. This run
(commit 1b5d727) fixed all three.

The core is now sized from the utilization target: its width stays two macros and the spine
(1,729 um), its height comes from 53% over the synthesized cell area with scan flops, grown by
1.26 for the clock tree and repair (the growth measured in r002). The die is the core plus the
pad ring and a 55 um band on each side: 2,800 um square, with 1,729 x 2,045 um of core. The
two channels share the extra height in the planned 270 : 700 proportion (438.5 um and
1,131.4 um).

Each scan chain now starts on ``clk_sys`` flops and crosses once, through a lock-up latch, to
``clk_core``: chains 1 to 7 start on two receiver 0 flops, chain 0 takes the other ``clk_sys``
flops. The scan input from ``rx0_data[i]`` is then a ``clk_sys`` path with 20 ns, which the
kit's scan flops time whatever the scan enable is.

Placement timing had not been repaired at all before the tree, which the stock flow leaves
to the clock tree step. A repair step before detailed placement was added. Its first run spent
every pass on one path, ``test_mode`` through the scan output muxes to the bond pads, which is
constant in every sign-off mode; the flow's own constraints now cut it at the mux select. Long
wires driven by small cells (0.15 pF, 2.3 ns slew, allowed by the kit's 2.5 ns limit) were the
next cause; the flow's constraints set a 1.0 ns transition limit, and repair then buffered
1,655 nets.

.. code-block:: text

   clk_core setup, slow corner, ideal clocks   WNS +0.001 ns   TNS 0
   clk_sys setup, slow corner                  WNS +4.92 ns
   clk_core hold, fast corner, before the tree WNS -0.107 ns   36 endpoints, all SRAM A_DIN/A_ADDR
   utilization after placement                 50.5% measured, 52.9% projected after the tree
   scan chains                                 8 x 1,083-1,084 flops, 8 lock-up latches

.. image:: placement_r003.png
   :width: 480

The hold misses are the macros' input hold (0.7 to 1.05 ns at the slow corner); the clock tree
is to clock the macros about 0.7 ns early, which covers them. Timing-driven global placement
was tried and dropped: it took five times as long, grew cell area by 11% and left buffers
between the scan muxes and their pads.

Not run here: the clock tree, routing, and any sign-off check beyond the early run of CI.
