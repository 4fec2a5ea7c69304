=====================================
r001: first synthesis and lane count
=====================================

The first synthesis of the whole chip ran in the project flow (Yosys through ORFS,
hierarchical, area-oriented ABC script against the slow library) on the RTL with four
scoring lanes. Its statistics counted 61,245 cells in all, pad cells, macros and buffers
included. The second synthesis, with three lanes (commit 15a4c5b), counted 58,325 cells in
all, of which 52,476 are logic cells (buffers and ties aside), 8,670 of them flip-flops.

.. code-block:: text

   58325 2.61E+06 cells
    9285 1.33E+05   $paramod\policy_unit\LANES=...011
    9628 1.16E+05   $paramod\scoring_array\LANES=...011
    6345 9.98E+04   record_builder
    5372 7.15E+04   reorder_queue

The specification makes the lane count the sizing parameter: three to six lanes, chosen to
bring the cell count nearest the planned 30,000. Every lane count gives more than 30,000, and
three lanes comes nearest, so the chip has three lanes, three map copies and eight SRAM macros.
An eight-single window then takes ten scoring cycles against 33.6 cycles of arrivals at line
rate.

The count is far above the plan's estimate. Most of it is storage in flip-flops: the two
sorting queues, the policy unit's two window buffers, the record builder's crystal stores and
the three clock-crossing FIFOs. The locked ceiling of the specification (60,000 cells, and 1.5
times that for the synthesized netlist) is kept. The larger area moves the core and die, which
run r002 measures.
