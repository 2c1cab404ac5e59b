Placement, early sign-off and floorplan check in sequence
=========================================================

The fourth run is the sequence that ``make ci`` runs after the bench check: ``make place``, the log check
(``flow/check_logs.tcl``), ``make early`` and ``make check-floorplan``, on the RTL of that hour. Because the RTL had
changed again, ``make early`` rebuilt every stage from synthesis before it judged the placed database, which
showed the content stamps at work.

.. code-block:: text

   worst slack max 3.70
   tns max 0.00
   worst slack min -14.75
   SIGNOFF PARTIAL vdcm_enc (not signed off): 5 passed
   check_floorplan: PASS scan_chains: 16 chains of 678 677 677 678 677 677 677 678 677 677 677 678 677 677 677 79 flops
   10 passed, 0 failed

The worst setup paths run from the inverse transform (``u_inv_xform.r15``) into the decoded residual of the
reconstruction stage (``u_recon.g_rec[k].dc``). The worst hold paths end at the line buffer SRAM inputs
(``u_line_buf.u_ram[1].u_macro``), which the flow repairs only after the clock tree. One slew violation of 4 ps
remains on a scan input (``u_recon.last_row[34]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Worst setup slack, slow corner
     - -1 ps
     - +4 ps
   * - Worst hold slack, fast corner (before the tree)
     - -15 ps
     - -15 ps
   * - Scan flops
     - 10,008
     - 10,238
   * - Cells (without taps), SLVT share
     - 72,725, 15.4%
     - 73,186, 12.9%
   * - Starting utilisation
     - 45.03%
     - 45.04%
   * - Die
     - 277.99 x 173.61 um
     - 278.42 x 173.88 um
   * - Synthesis to placed database
     - 955 s
     - about 1,010 s
   * - Early sign-off and floorplan check
     - early only
     - 114 s and 6 s of checks, both passed

With the bench check (about 70 s) the CI run takes about 22 minutes on this machine. The floorplan check was
also run against a copy of the floorplan settings that asks for a 1.2:1 aspect (``make check-floorplan-fault``)
and failed as it must. Not checked: the clock tree and routing stages.
