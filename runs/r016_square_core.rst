==========================================================================
r016: the square core of release 1.1, judged at placement and global route
==========================================================================

Release 1.1 moves the chip to a square core of 1,912.80 x 1,912.68 um at (377.76, 378.0) in a
die of 2,666 um (commit 31265ef; Kokum-CP Specification, sections Die and core and Floorplan).
Run r016 took the new outline through global route in a checkout of its own at eight threads, with
release 1.0's outline rebuilt beside it (run r015) for comparison, and then tried the clock tree
with named leaf buffers on the same placement (commit d26c64b). No detailed route was run: the
clean run r017 follows from it.

Floorplan and placement
-----------------------

.. code-block:: text

   [INFO FLW-0902] cells 941411 um2 with scan, 1233248 um2 grown, macros 701752 um2, core 1912.80 x 1912.68 um
   [INFO FLW-0909] core utilization 44.9% synthesized, 52.9% with the growth of 1.31 (target 53 +- 3%)
   [INFO FLW-0905] die 0 0 2666 2666, core 377.76 378.0 2290.56 2290.68
   [INFO FLW-0925] scoring channel 393.12 um, window channel 1041.94 um, well gap 2.50 um

``make check-floorplan STAGE=global`` on ``3_3_place_gp.odb``:

.. code-block:: text

   utilization 45.8% measured, 52.9% judged against 53 +- 3% (global)
   3 lanes, macro rows at R1 378.00, R2 889.90, R3 1011.18, R4 2171.90 um, scoring channel 393.1 um, window channel 1041.9 um
   grid straps: Metal1 507, Metal5 138, TopMetal1 96, TopMetal2 162
   scan chains [1108, 1109, 1109, 1109, 1108, 1109, 1109, 1109], spread 0.1%
   floorplan checks passed

``make test-check-floorplan`` and ``signoff run --early`` on the same database passed (SIGNOFF
PARTIAL, lock and sdc passed, 43 of 43 sdc items).

Cell area at global placement, by channel (a script of the session, not committed):

.. list-table::
   :header-rows: 1

   * - Region
     - r015 (release 1.0 rebuilt): height, cell density
     - r016: height, cell density
   * - scoring channel
     - 434.70 um, 25.5%
     - 393.12 um, 25.1%
   * - R2/R3 band
     - 240.06 um, 28.6%
     - 240.06 um, 17.9%
   * - window channel
     - 1,132.66 um, 39.0%
     - 1,041.94 um, 38.8%

Global route
------------

No overflow on any layer (``5_1_grt.log``): Metal2 36.2%, Metal3 32.4%, Metal4 18.9%, Metal5
10.2% of the resources used; 6,193,972 um of wire (r015: 6,198,494 um, the same as run r014).
Repair at global route went from -0.761 ns to +0.183 ns of setup on the flow's estimate (r015:
-0.231 to +0.151 ns) and left hold at +0.081 ns. The worst endpoint before repair was
``u_policy_unit/winner_magnitude[101]``, at the spine, which the wider spine moved further from
the lanes.

``make congestion`` (mean usage of the adjusted capacity, and the share of global-route cells at
80% or more):

.. code-block:: text

   region                               Metal2          Metal3          Metal4          Metal5
   r016
   scoring channel                      84.7%  71.7%    74.2%  41.6%    42.5%   5.7%    33.7%   3.0%
   window channel                       89.1%  83.1%    78.3%  52.1%    54.3%  16.3%    42.0%   4.7%
   spine through R2 and R3              80.7%  69.4%    61.7%   6.8%    69.6%  45.8%    25.8%   0.8%
   west pad band beside R1              69.3%  12.5%    52.8%   0.0%    21.7%   0.0%    17.5%   0.0%
   west pad band beside R2 and R3       87.1%  87.1%    53.8%   2.3%    46.8%   0.0%    17.7%   0.0%
   west pad band beside R4              72.2%  24.2%    53.0%   0.0%    21.7%   0.0%    17.5%   0.0%
   east pad band beside R1              69.3%  15.4%    52.8%   0.0%    22.4%   0.0%    17.5%   0.0%
   east pad band beside R2 and R3       85.5%  68.9%    56.2%   4.2%    59.1%  36.0%    22.5%   0.0%
   east pad band beside R4              70.7%  22.7%    52.8%   0.0%    23.3%   0.0%    17.5%   0.0%
   r015 (release 1.0 rebuilt)
   scoring channel                      84.7%  72.2%    74.2%  41.4%    42.9%   5.6%    31.6%   1.1%
   window channel                       89.4%  84.1%    78.4%  51.4%    55.4%  18.1%    40.6%   3.7%
   spine through R2 and R3              89.3%  98.6%    64.3%  15.1%    82.7%  78.5%    26.8%   2.8%
   west pad band beside R2 and R3       72.5%  26.8%    52.8%   0.2%    38.1%  13.2%    17.6%   0.0%
   east pad band beside R2 and R3       74.6%  32.5%    55.5%   2.9%    42.5%  18.5%    21.5%   0.9%

The channels carry release 1.0's load to within a point on every layer, and the spine, which
took the added width, is much less crowded. The pad bands beside R2 and R3 are the exception
(design review case A4): the band is 57.76 um wide on the west and 55.44 um on the east, against
215.68 um in release 1.0. The pad nets there are few (four of port 0's); most of the west band's
Metal2 load is 48 nets of port 0's sorting queue and receiver, whose cells global placement put
in the empty west end of the scoring channel in both releases (design review case O1). No cell
of the global route overflows, so detailed routing went ahead in run r017.

Clock tree with named leaf buffers
----------------------------------

Every one of the 2,496 tree buffers at the clock tree was an ``sg13g2_buf_16`` (``make
cell-area`` on ``4_cts.odb``: 113,219 um\ :sup:`2`, 9.3% of the standard cells), because the
tree builder takes its root buffer for the sink clusters unless one is named (``[INFO CTS-0051]
Sink buffer is sg13g2_buf_16``). The tree was built again on r016's placement with
``-sink_clustering_buffer sg13g2_buf_4`` in a copy of the build, then routed globally:

.. list-table::
   :header-rows: 1

   * - Figure
     - r016
     - leaves on ``sg13g2_buf_4``
   * - tree buffers
     - 2,496 cells, 113,219 um\ :sup:`2`
     - 2,496 cells, 67,723 um\ :sup:`2`
   * - dummy loads
     - 1,138 cells, 16,419 um\ :sup:`2`
     - 1,138 cells, 13,258 um\ :sup:`2`
   * - hold buffers after the tree
     - 472, 7,708 um\ :sup:`2`
     - 499, 8,149 um\ :sup:`2`
   * - worst register clock-pin slew before the slew step (slow corner, estimate)
     - 0.245 ns
     - 0.200 ns
   * - ``clk_sys`` west, north, east (FLW-0924)
     - 2.726-3.106, 2.809-2.934, 2.849-3.172 ns
     - 2.714-3.102, 2.810-2.979, 2.850-3.172 ns
   * - setup after the tree's repair, estimate
     - +0.050 ns
     - +0.012 ns
   * - global route: setup before and after repair, hold
     - -0.761, +0.183, +0.081 ns
     - -0.962, +0.155, +0.080 ns
   * - global route: overflow, wire length
     - 0, 6,193,972 um
     - 0, 6,200,762 um

The leaves save 45,496 um\ :sup:`2` of tree buffers and 3,161 um\ :sup:`2` of dummy loads for 441
um\ :sup:`2` of hold buffers, about 3.9% of the standard-cell area, with no clock figure worse.
Setup before the global route's repair reads 0.2 ns worse and ends 0.03 ns lower, inside the
route's margin. The change is in commit d26c64b, which run r017 built.

Not run
-------

Detailed routing, the ECO and sign-off of this outline are run r017's. The ``clk_sys``
arrivals above are the flow's placement estimate after the tree; the sign-off figure comes from
``check-clk-sys`` on run r017.
