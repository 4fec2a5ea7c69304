=============
Kokum-CP Docs
=============

Kokum-CP is a PET coincidence processor in IHP SG13G2. Its documents are:

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - Kokum-CP Specification
     - the design, clocks, resets, modes and flow constraints, data flow, memories, the derived
       sizes and margins with the die and placed timing, floorplan, power grid, clock trees and
       test
   * - Kokum-CP Interface
     - pins, word formats, registers, resets, memory BIST and the outcome where requests meet
   * - Kokum-CP Design Review
     - the faults found in the specification before design work, their fixes and the runs that
       cover them
   * - Kokum-CP Verification
     - the testbench runs and what each covers, the reference model, mutant results, the
       project's own check scripts, where each check runs, and what is not covered
   * - Kokum-CP Integration
     - the pad map and bond order, supplies, clocks, reset, port timing, the configuration
       sequence, the MBIST and scan procedures, the hand-off views and what is open
   * - Kokum-CP Releases
     - each release with its commit, the run that built it and the verdicts of its sign-off runs
