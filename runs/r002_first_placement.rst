==========================
r002: first real placement
==========================

The flow took the three-lane RTL (commit 15a4c5b) through floorplan, power grid, scan
insertion, global placement, scan stitching, resizing and detailed placement, on a die of
2,480 um with the core width set by two macros and the spine.

.. code-block:: text

   [WARNING FLW-0903] core height 1995.84 um cut to 1760.00 um to fit inside the pad ring,
                      so utilization rises above target
   [INFO IFP-0102] Core area:                      3038992.992 um^2
   global place: Design area 1808233 um^2 60% utilization.

.. image:: placement_r002.png
   :width: 480

Results: 69,578 standard cells after placement (8,902 buffers, 8,670 scan flops), no
detailed-placement violation, all eight macros legal, every supply pin on the grid, and zero
overflow in a trial global route (Metal2 40.7%, Metal3 34.6%, Metal4 21.2%, Metal5 10.2% used).
Eight scan chains of 1,083 and 1,084 flops.

Three faults came out of it.

* Utilization was 58.3% after placement, about 61.5% projected after the clock tree and repair,
  against 53% +- 3. The core needs about 1,966 um of height at 53%, and the pad ring allows
  1,758. The die grows to fit the core, as the specification's floorplan rule says.
* The worst functional path, -7.99 ns at the slow corner with ideal clocks, ran from the
  window former's descriptor queue pointer through the merge's ready logic into the sorting
  queue's slot enables. The merge now loads only an empty output register (commit ed9ecee).
* The worst path of all, -12.18 ns, was the scan input from ``rx0_data[i]`` to the first flop
  of a chain on ``clk_core``: the kit's scan flops time their scan input whatever the scan
  enable is. The chains are being restitched to start on ``clk_sys`` flops.

A scan shift simulation of this database (the project's scan check) also failed on chains 0
and 4, because a soft reset pulse held in a scan flop reset the reset synchronizer stages
during the shift. The stages now take the tester's reset in test mode (commit e2d826e).
