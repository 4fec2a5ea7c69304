======================================================================
r015: release 1.0 rebuilt, for the growth factor and for repeatability
======================================================================

Release 1.1 needed three things from release 1.0's build that its machine no longer held: the
unbuffered cell area at global placement, to refit the growth factor with which CI judges
utilization (design review case A2), the congestion of its global route, to place the added width
of the square core, and the first stage at which two builds at one thread count part. A rebuild
of commit 15e954e by a new user had matched release 1.0's synthesis and IR drop but not its
setup slack (+0.356 against +0.408 ns), hold, cell area (1,237,430 against 1,237,280
um\ :sup:`2`), wire length, power or ``clk_sys`` arrivals.

Run r015 is two builds of 15e954e, each in a checkout of its own with ``build/`` on an empty
folder, ``make grt NUM_CORES=6`` and then ``make route NUM_CORES=6``, started a few minutes apart
on one machine (15 cores, 47 GB). Each stage's database was written as DEF and compared
statement by statement with ``make compare-builds`` (``scripts/compare_builds.py``, which
compares the pins of a net as a set).

Growth factor
-------------

``make check-floorplan STAGE=global`` on the first build's ``3_3_place_gp.odb``:

.. code-block:: text

   utilization 47.4% measured, 51.8% judged against 53 +- 3% (global)
   3 lanes, macro rows at R1 378.00, R2 931.48, R3 1052.76, R4 2304.20 um, scoring channel 434.7 um, window channel 1132.7 um
   floorplan checks passed

The placement held 975,057 um\ :sup:`2` of standard cells, 956,637 um\ :sup:`2` of them not
buffers, with 701,752 um\ :sup:`2` of macros in a core of 3,535,689 um\ :sup:`2`. Run r014's final
database held 1,237,276 um\ :sup:`2` of standard cells, 1.293 times the unbuffered area, so
``PLACED_CELL_GROWTH`` became 1.29 (commit 31265ef). With it the check judges 54.8% on this
placement, against r014's final 54.8%, and 52.9% on the square core (run r016). The old factor
of 1.18 judged 51.8% here and would judge 50.0% on the square core.

Global route
------------

No overflow; 6,198,494 um of wire, run r014's figure to the unit. The congestion report of this
global route is in run r016's record beside the square core's.

Repeatability
-------------

.. code-block:: text

   1_synth: same
   2_1_floorplan: same
   2_floorplan: same
   3_3_place_gp: same
   3_place: same
   4_cts: same
   5_1_grt: same
   5_2_route: DIFFERS
     COMPONENTS: 35 of 202383 differ, 47 only in the first, 47 only in the second, such as ANTENNA_246: 'ANTENNA_246 sg13g2_antennanp + PLACED ( 871680 1519560 ) N ;' against 'ANTENNA_246 sg13g2_antennanp + PLACED ( 574560 2249100 ) FS ;'
     NETS: 22095 of 68926 differ, 0 only in the first, 0 only in the second, such as clk_core_in: ...
   BUILDS DIFFER from stage 5_2_route

Every stage up to the global route gave the same database. The order in which the supply pins
were joined to VDD and VSS differed from the clock tree on (the connect step walks a container
ordered by address), which changes nothing in the layout, and the comparison takes the pins of
a net as a set. Detailed routing is the first stage that differs: 20,015 and 20,053 violations
after its first iteration, 4,788,725 and 4,788,914 um of wire at its end, and 47 antenna diodes
placed elsewhere by the antenna rounds that follow the routes.

The router keeps some of its work in containers ordered by the addresses of its objects, and
with address-space randomization each process gets other addresses. Two more detailed routes
from the first build's global route, each in a copy of the build with randomization off
(``setarch x86_64 -R make route NUM_CORES=6 DETAILED_ROUTE_END_ITERATION=1
POST_DETAIL_ROUTE_TCL=``), gave the same database after two iterations (4,802 violations each;
``make compare-builds``: ``BUILDS SAME at 2 stages``). The Makefile therefore runs every stage
of the flow with randomization off. This was not in run r017, whose commit precedes it, and no
whole build has yet been repeated with it.

Once the routes differ, every later figure moves: the ECO repairs other paths, and cell area,
wire length, slack, power and the clock arrivals follow. The spread that the new user's rebuild
showed against run r014, both at twelve threads, is listed in the README.

Not run
-------

The ECO, the final stages and sign-off were not run on these builds, and release 1.0's cell
area by class after the global route was not measured here.
