First synthesis and the lane count
==================================

Run: ``make synth`` on the RTL of commit ``bb100f5``, at the SS corner with the
LVT, RVT and SLVT libraries and the SRAMs' typical views, registers kept.

The netlist has 86,967 instances: 86,927 standard cells and the 40 SRAM
macros, with 16,175 registers. That is within 5% of the planned 83,000, so
we keep eight lanes. Four lanes would halve the lane cells but make a scan
512 cycles, against the specification's 256.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Macros
   * - each ``g_lane[l].u_lane`` (x 8)
     - 7,136
     - 3
   * - ``u_level_store``
     - 14,593
     - 16
   * - ``u_ingress``
     - 3,922
     - 0
   * - ``u_merge``
     - 3,599
     - 0
   * - ``u_scheduler``
     - 1,561
     - 0
   * - ``u_credit``
     - 875
     - 0
   * - ``u_regs``
     - 300
     - 0
   * - top (border cells)
     - 4,989
     - 0

The top row holds 4,096 inverters behind the QN-only working-matrix flops and
427 cells at the view outputs. Standard-cell area is 12,824 um2 and macro
area 32,534 um2 by Liberty (33,485 um2 by LEF). By cell count the Vt mix is
30.8% LVT, 61.1% RVT and 8.2% SLVT.

Synthesis's own layout estimate missed the clock by 19 ps. Its worst path ran
from ``cu_valid`` through a 32-bit counter increment inside the port budget,
so the counters now take a registered copy of the accept (commit ``142d3ac``).
After that change the count is 86,944 cells.
