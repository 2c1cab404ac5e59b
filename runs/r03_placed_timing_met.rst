Placed timing within the target
===============================

The third run took the RTL of that hour through ``make place``. Two inputs had changed since the second run: the
quantizer, dequantizer, transforms and reconstruction had been repipelined, and ``flow/synth.mk`` had moved to
the delay-driven ABC script (``ABC_AREA = 1``) mapped against 600 ps (``ABC_CLOCK_PERIOD_IN_PS``). Setup repair
after resizing was capped at 2,000 moves. ``make place`` took 955 s from synthesis to the placed database, the
log check was clean, and ``signoff run --early`` on a copy of the placed database ended in ``SIGNOFF PARTIAL``
with nothing failed.

From ``3_place_checks.rpt`` (slow corner for setup with scan flops, clock gates, 5% derates and 25 ps of
uncertainty, fast corner for hold, ideal clocks):

.. code-block:: text

   worst slack max -1.01
   tns max -4.34
   worst slack min -15.03
   Startpoint: u_recon_loop.u_inv_xform.inv_comp[0]$_SDFF_PN0_
   Endpoint: u_recon_loop.u_recon.g_rec[0].dc[7]$_DFF_P_

Diagnosis
---------

The worst paths now run from the component register of the inverse transform into the decoded residual of the
reconstruction stage (``g_rec[k].dc``), about 30 cells and 844 ps. The quantizer path of the second run has left
the top ten. Repair found 18 violating endpoints before it started and removed the worst 30 ps with two buffers
and two resized cells, so the setup repair step took 23 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Worst setup slack, slow corner
     - -277 ps
     - -1 ps
   * - Total negative slack
     - -93.6 ns
     - -0.004 ns
   * - Worst hold slack, fast corner (before the tree)
     - -15 ps
     - -15 ps
   * - Scan flops, chains
     - 8,370 in 16 chains
     - 10,008 in 16 chains (15 of 661 or 662, one pclk chain of 79)
   * - Cells (without taps)
     - 82,219
     - 72,725
   * - SLVT share
     - 18.5%
     - 15.4%
   * - Design area
     - 21,211 um2
     - 21,632 um2
   * - Die
     - 277.13 x 173.34 um
     - 277.99 x 173.61 um

Not checked on this run: the floorplan target check, because the next synthesis had already replaced the
synthesis and floorplan reports it reads. Hold is repaired only after the clock tree, which this run did not
build.
