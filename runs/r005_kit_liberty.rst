==========================================
r005: the flow on the kit's Liberty
==========================================

Run r004 showed that the flow repaired against the platform's copy of the standard-cell and pad
Liberty (revision 0.1.3), while sign-off times with the kit's own (revision 0.1.4), which is 2 to
3% slower. Read with the kit's Liberty, the placement of r003 had clk_core at -0.145 ns.

``flow/config.mk`` now names the kit's Liberty for every corner, with the SRAM views beside it.
The flow was run from a clean clone through detailed placement (``make place``, six threads,
synthesis included), and the placed database was timed afresh with the kit's slow Liberty,
``constraints/func.sdc`` (5% derates and the uncertainties) and placement parasitics.

.. code-block:: text

   worst slack max -0.110
   tns max -1.50
   u_core/u_record_builder/large_crystal[391]$_DFFE_PP_/D   6.575   6.684   -0.110 (VIOLATED)
   pair_data[1] (output)                                   11.500   6.606    4.894 (MET)
   utilization 50.5% measured, 52.9% judged against 53 +- 3% (placed)
   scan chains [1083, 1084, 1084, 1084, 1083, 1084, 1084, 1084], spread 0.1%

.. image:: placement_r005.png
   :width: 480

clk_core is within the 5% bar (-0.36 ns) by the view that sign-off reads; the worst paths now
end in the record builder's crystal store. The clock tree and routing of r004 were made on the
older view and have not been rerun on this one.
