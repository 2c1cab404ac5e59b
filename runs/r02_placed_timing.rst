Placed timing with setup repair
===============================

The second run repeated ``make place`` on the RTL of that hour with the halo fix of the first run, a die sized
directly for the 1.6:1 aspect, the synthesis buffers removed in place of the floorplan setup repair, and setup
repair after resizing (``flow/place_repair.tcl``, worst tenth of the violating endpoints). It reached the placed
database, and ``signoff run --early`` on it ended in ``SIGNOFF PARTIAL`` with nothing failed. The floorplan check
passed all ten items once its chain trace followed buffers that repair had put into chain nets.

From ``3_place_checks.rpt`` (slow corner for setup, fast corner for hold, ideal clocks):

.. code-block:: text

   worst slack max -277.34
   tns max -93645.40
   worst slack min -15.04
   Startpoint: u_recon_loop.lvl_qp[0]$_DFF_P_
   Endpoint: u_recon_loop.u_quant.prod9[0][93]$_DFF_P_

Diagnosis
---------

All of the ten worst paths end in the first quantizer stage (``u_quant.prod9``) and start at the QP register
of the loop (``lvl_qp``, ``back_qp_rem``). The QP register drives a buffer tree of about 180 ps before the
multiplier-table select, and the multiply and its adder tree then take the rest of the cycle. Sizing and
buffering moved the worst slack by only 30 ps in 822 s. This is an RTL matter: the table select must be
registered a stage ahead of the product. The quantizer RTL that followed this run already splits the product and
registers the per-lane multipliers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (resized, before repair)
     - Run 2 (placed, after repair)
   * - Worst setup slack, slow corner
     - -319 ps
     - -277 ps
   * - Total negative slack
     - -147.2 ns
     - -93.6 ns
   * - Worst hold slack, fast corner
     - not measured
     - -15 ps
   * - Cells (without taps)
     - 88,393
     - 82,219
   * - SLVT share
     - 17.6%
     - 18.5%
   * - Design area
     - 22,324 um2
     - 21,211 um2

The setup repair took 822 s of the 34 minute run, so the next runs cap it at 2,000 moves to keep the CI run near
40 minutes. Not checked here: clock tree, routing, and any sign-off check beyond the early run.
