Repair on the routed database
=============================

Run 12 repaired the routed database of run 11 with the new stage ``make eco`` (flow/eco_route.tcl as of commit
2f10861), wrote the final database and GDS again (``make final``) and went through a second complete sign-off
run (``signoff run signoff/vdcm_enc.toml --record``, twelve cores). ``runs/signoff.csv`` now holds its figures.

The stage read the sign-off's own extraction of the routed database (``signoff run -D stage=5_3_fillcell --only
parasitics``), so that it started from the sign-off's slack: -76.5 ps of setup and -20.2 ps of hold, and 24
slew misses with ``scan_en`` and ``test_mode`` free.

.. code-block:: text

   [INFO RSZ-0038] Inserted 10 buffers in 5 nets.                 (repair_design, scan_en trunk included)
   [INFO RSZ-0051] Resized 74 instances: 18 up, 0 up match, 0 down, 56 VT
   [INFO RSZ-0043] Swapped pins on 14 instances.
   [INFO RSZ-0049] Cloned 1 instances.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   eco_route: 185 cells new, moved or resized; wires of 342 nets destroyed

The incremental detailed route ran every pass over the whole die again and took 1 h 28 min on eight threads
(1,681, 588, 573, 1 and 0 markers after passes 0 to 4), and the antenna check found nothing.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 11
     - Run 12
   * - Setup, func, SS
     - -76.5 ps, 10 endpoints
     - -22.5 ps, 5 endpoints (same path group)
   * - Hold, FF
     - -17.3 ps, 20 endpoints
     - -4.8 ps, 3 endpoints
   * - Data slew over the Liberty limit
     - 24 pins (``scan_en`` branch buffers, 0.92 ns)
     - 6 pins (``u_pix_in`` data pins behind HB cells, 0.36 ns)
   * - Clock tree
     - port skew 46.8 ps, clock slew 112.8 ps at TT
     - port skew 46.5 ps, clock slew 112.4 ps at TT
   * - Static IR drop, VDD and VSS
     - 3.06% and 2.70% (separate run with the corrected feed points)
     - 3.06% and 2.70%
   * - LVS
     - pass
     - fail: 9 M2 wires of the database missing from the GDS
   * - rtl check
     - 486 registers, 102 macro inputs
     - 486 registers, 102 macro inputs

Two faults of the stage showed in this run:

- The stage did not call ``set_dont_use`` as every flow stage does, so hold repair used 57 ``HB4xp67`` and
  2 ``HB1xp67`` delay cells, which the flow's list bars. Their weak drive gives the 0.36 ns slew on the
  ``u_pix_in`` data pins. The stage now sets the list.
- The project's scan shift simulation traced only BUF and INV cells through a chain, so the first run of it on
  this database reported six broken chains at the new hold cells. It now follows the HB cells too and passes
  on this database (16 chains, 10,238 flops).

The repair made the layout worse where run 11 was clean. The routing check finds 30,155 rule markers on the
database (20,135 M2 minimum area, 6,553 corner spacing on M2 to M7 and a few end-of-line ones), although the
stage's detailed route ended with none. DRC in the sampled windows finds M2.S.6 (205),
M3.S.6 (1,735), V1.M2.EN.2 (31,870) and V1.S.3 (4) markers, and the LVS and DRC checks find nine M2 wires of
the database missing from the GDS. The merge log has ten warnings of short-edged M2 path segments that the
stream-out joined, which accounts for the missing wires. The rule markers are not explained yet. The
stage's detailed route used the same options as the flow's, put no wire on M1 and reported no violation, so the
shapes either changed after it (antenna check, fill, supply connection) or the route written is not the one
it checked. Until that is
found, the routed database of run 11 is the better layout and run 12 the better timing.

.. code-block:: text

   SIGNOFF FAIL vdcm_enc (not signed off): 20 passed; failed: routing, drc, lvs; open: rtl, ir, slack, clocks,
     electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  routing      4 of 20 items passed
           fail rules/Min_Area/M2: 20135 in .../routing/violations.txt
   FAIL  drc          2 of 7 items passed
           fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 104.874 36.135 um, ...
           fail rule/V1.M2.EN.2: 31870 of 'enclosure of V1 by M2 on one side : 5nm' at (225.30, 67.72) in vdcm_enc, ...
   FAIL  lvs          6 of 7 items passed
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.022488 ns (at least 0), u_color_conv.phase[6]$_SDFF_PN0_/QN to
                u_recon_loop.u_predictor.prep_sum[12]$_DFF_P_/D; 5 of 21741 endpoints miss, by 0.06937 ns in all

Every miss of this run is listed in ``signoff/pending``.
