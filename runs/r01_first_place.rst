First placement of the full RTL
===============================

The first run took the complete RTL through synthesis, the floorplan scripts, scan swap and stitch, and global
placement (``make place``). It stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (3979).
    PHY_EDGE_ROW_0_1_Right_314
    PHY_EDGE_ROW_0_2_Left_315
   [ERROR DPL-0033] detailed placement checks failed.

Cause
-----

The end caps that the tap cell step puts at every row end sat inside the 2 um placement blockages around the
SRAMs. The platform cuts the rows only 1 um from a macro (``MACRO_ROWS_HALO_X`` and ``_Y``), so the row ends, and
their end caps, fell inside the blockage that the macro script draws. The legaliser then counts those cells as not
placed in a row.

Fix
---

The row cut now uses the same 2 um halo as the blockages (``flow/floorplan.mk``), and the macro script takes the
blockage width from that setting, so the two can no longer differ.

Timing seen on the way
----------------------

The resized database of this run (``3_4_place_resized.odb``) was timed at the slow corner with the functional
constraints, scan flops, clock gates, 5% derates and 25 ps of setup uncertainty, with ideal clocks:

.. code-block:: text

   worst slack max -318.98
   tns max -147247.95
   Endpoint: u_recon_loop.u_quant.prod9[0][29]$_DFF_P_
   Startpoint: u_recon_loop.lvl_qp[0]$_DFF_P_

The stock placement stage repairs only slew and load, so setup repair was added after resizing
(``flow/place_repair.tcl``). The worst path is the first quantizer stage, from the QP register through the
multiplier-table select and the 17 by 15 bit product into ``prod9``, about 30 cells deep.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Stage reached
     - global placement and resizing
   * - Worst setup slack, slow corner
     - -319 ps (before any setup repair)
   * - Total negative slack
     - -147.2 ns
   * - Cell area at placement
     - 22,324 um2 including macros, 47% of the core
   * - Floorplan setup repair with wire load models
     - 506 s

Not checked: hold, routing overflow after placement and the floorplan target check, because the run stopped
before the placed database was written.
