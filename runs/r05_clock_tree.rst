Clock tree on the placed database
=================================

The fifth run built the clock tree on the placed database of run 4 (``make cts``), without new synthesis or
placement. The tree uses BUFx12 LVT buffers, with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``).
The ten SRAM clock pins are taken off ``clk`` before the tree is built (``flow/pre_cts.tcl``) and hung afterwards
on the nearest leaf of the register tree (``flow/post_cts.tcl``). The constraints are then read again with
``clock_tree_built`` set, so that the port budgets count from the built tree, and timing is repaired at both
corners with the 10 ps hold margin.

First attempt
-------------

The first tree was repaired to -67 ps of setup with 79 endpoints failing, all of them on ``scan_en`` into the SE
pins of the pclk flops, and -32 ps on ``test_mode`` into the SRAM chip enables:

.. code-block:: text

   273.00  780.45 v input external delay
   ...
           935.12   data arrival time
   909.00  909.00   max_delay
           -69.39   slack (VIOLATED)
   Endpoint: u_apb_regs.apb_prdata[12]$_SDFF_PN0_

The port budget of ``scan_en`` counts from the mean clk arrival (about 507 ps at SS), while the 909 ps bound
into the pclk flops ignores clock latency at the capture end. Only about 90 ps then remain to spread the enable
from the port to those 79 flops, and the shared enable tree took 155 ps. Five of the SRAMs had also been hung on
leaves of the tree that feeds the clock gates, whose balancing buffers clock them about 110 ps ahead of the
registers, so the test_mode path into their chip enables lost that time.

Fix
---

The SRAM search now starts at the tree builder's register root (``clk_regs``), so every SRAM sits on a register
leaf within 33 um of its pin. The SE pins of the pclk flops are moved to a branch of their own, driven by one
buffer from the output of the port's input buffer. The remaining miss on that bound is a matter of the
constraint and is listed in the sign-off pending items.

Result
------

.. code-block:: text

   post_cts: 79 pclk SE pins moved to scan_en_pclk
   [INFO RSZ-0032] Inserted 6588 hold buffers.
   worst slack max -5.48
   tns max -78.07
   worst slack min 10.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (placed, ideal clocks)
     - First tree
     - Run 5 (tree)
   * - Worst setup slack, SS
     - +3.7 ps
     - -67 ps
     - -5.5 ps
   * - Total negative slack, SS
     - 0
     - -4.21 ns
     - -0.078 ns
   * - Worst hold slack, FF
     - -14.75 ps
     - +10.0 ps
     - +10.0 ps
   * - Hold buffers
     - none
     - 6,005
     - 6,588
   * - Register clock latency, SS
     - ideal
     - about 507 ps
     - 226 to 557 ps
   * - Design area, utilisation
     - 21,716 um2
     - not measured
     - 23,240 um2, 50%

The clock gates sit on a tree of their own that reaches them at about 245 ps, and the registers behind them at
about 510 ps. Skew at the gates is therefore about 290 ps, and it is paid by the enable paths into the gates. The
figures above are from the flow's placement estimates. Routed and extracted figures follow in the next record.
Not checked here: clock slew limits and port skew, which the sign-off run judges.
