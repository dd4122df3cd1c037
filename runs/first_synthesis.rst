First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner with the flow's synthesis
script at both lane counts, with flops kept by name and units above 200
cells kept as modules. The counts below are cells of the flat netlist,
macros included, before scan, clock tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - LANES = 8
     - LANES = 7
   * - lag units (6)
     - 17,634
     - 17,648
   * - lanes
     - 14,897
     - 13,443
   * - pair buffer
     - 2,352
     - 710
   * - top-level glue (ties, buffers, port logic)
     - 1,662
     - 1,098
   * - rsqrt
     - 991
     - 990
   * - pixel
     - 946
     - 888
   * - input
     - 887
     - 884
   * - row registers
     - 804
     - 846
   * - window ring control
     - 656
     - 665
   * - reciprocal history
     - 274
     - 272
   * - register interface
     - 135
     - 132
   * - scheduler
     - 95
     - 98
   * - status, reset synchronizers
     - 9
     - 9
   * - macros
     - 10
     - 9
   * - **total**
     - **41,352**
     - **37,692**
   * - registers
     - 4,379
     - 4,227
   * - cell area (um2, macros included)
     - 1,525,092
     - 1,388,822

LANES is set to 7, the count nearer the planned 31,000 cells. The design
is still 22% above the plan with the lane count set. The difference lies
in the lag units (2,940 cells each, against 2,500 planned) and the lanes
(1,920 each, against 1,300), whose 32:1 operand selects and multipliers
have no adder cells to map to. The corrected planned size is 38,000 cells
at synthesis. Neither the function nor the widths were changed to move the
count. An eighth lane would rotate the schedule positions and leave the
throughput unchanged, so it buys nothing but area.

Synthesis's own layout estimate gave a worst slack of -1.29 ns at
LANES = 7 with the implementation margins of the flow's constraints
applied; placement decides the real figure.
