Change orders on run r25
========================

Run r26 is ``make eco1-final`` on the final database of run r25, with the flow of commit cc26dd3, and run r27 is
the first try of eco2 on the routed eco1 database that run r26 wrote.

Run r26, eco1
-------------

The first attempt ran beside the base's sign-off and was stopped by the kernel for want of memory in its full
route (run r25's record). The second ran alone. The change order and its repair read:

.. code-block:: text

   eco_route: routed, sign-off parasitics, before repair: worst setup 8.1 ps, worst hold 12.5 ps
   eco1: summary: 116 cells added, 0 removed, 216 nets changed, 100 wires destroyed
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   eco_route: 121 cells new, moved or resized; wires of 0 nets destroyed

The full route took 50 min 41 s (36.2 GB) and ended with no marker. It moved the repaired paths by 30 ps
(-24.8 ps of setup in the flow's extraction, against +8.1 ps before the change order), and the Vt swap stage
took that back with 44 swaps:

.. code-block:: text

   eco_route: routed, flow extraction, after repair: worst setup -24.8 ps, worst hold 11.3 ps
   eco_vt_swap: 44 cells swapped, worst setup 9.0 ps, worst hold 11.3 ps

The recorded sign-off (``signoff run signoff/vdcm_enc.toml -D revision=eco1 -j 8 --record`` at commit b934820,
after ``make check-scan check-vt`` on the eco1 database, which passed on 16 chains and at 10.69% SLVT) read:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 271 s
         fail slew/func/SS: 2 pins over; worst hold19130/A 0.3222 ns (at most 0.32), _113508_/A 0.3215 ns
   SIGNOFF FAIL vdcm_enc-eco1 (not signed off): 28 passed; failed: electrical
   touched_cells: PASS 163 cells touched

.. list-table:: eco1 sign-off, run r23 (on run r22) against run r26 (on run r25)
   :header-rows: 1

   * - Figure
     - Run r23
     - Run r26
   * - Touched cells (added, resized)
     - 129 (117, 12)
     - 163 (117, 46), 165 (117, 48) with the slew step
   * - Setup at SS, hold at FF
     - +6.7 ps, +11.8 ps
     - +9.0 ps, +11.3 ps
   * - Port skew at SS (limit 45.5 ps)
     - 53.2 ps, open
     - 44.9 ps
   * - Worst slew at SS (limit 320 ps)
     - under the limit
     - 322.2 ps, 2 pins over
   * - Static IR drop, VDD and VSS
     - 1.31%, 2.63%
     - 1.31%, 2.66%

The two pins over the slew limit are the input of a hold buffer and a logic input, both on the net that the
``u_pix_in.part2[4]`` scan flop drives from its QN. In run r25 the first read 313.5 ps. No stage repaired slew
after the full route, and the Vt swap stage looked only at setup, so the route's longer wire stood. The port skew
is 0.5 ps under its limit after eco1, against 1.9 ps on the base, because the new flops hang on existing leaves
and load them.

Slew step in the Vt swap stage
------------------------------

The Vt swap stage now swaps, in change orders only, the driver of every pin within 20 ps of the slew limit to
its SLVT flavour (commit d1725d4). It was run on the same repair-stage database of run r26, followed by the final
stage, and swapped two drivers:

.. code-block:: text

   eco_vt_swap: 2 drivers of pins over 300 ps of slew swapped to SLVT
   eco_vt_swap: 46 cells swapped, worst setup 9.0 ps, worst hold 11.3 ps

The step skips registers, as the setup swaps do, and the net of the two failing pins is driven by a scan flop.
It therefore swapped two other drivers, and the second recorded sign-off run (commit d1725d4, with the miss as
a pending row) read the same two pins at the same slew:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 310 s
   SIGNOFF OPEN vdcm_enc-eco1 (not signed off): 28 passed; open: electrical
   touched_cells: PASS 165 cells touched

Setup, hold and port skew read as in the first run. The touched cells are 117 added and 48 resized. The miss
stands in ``signoff/pending``. A stronger drive of that flop, or a buffer on its QN, needs legalisation
and a route of the net, and was not tried.

Run r27, eco2
-------------

eco2 was started on run r26's final database to see the change order on a routed eco1 database for the first
time. It was stopped once its full route began, because the route and a sign-off could not both end within the
session. The netlist edit and the repair read:

.. code-block:: text

   eco_route: routed, sign-off parasitics, before repair: worst setup 9.0 ps, worst hold 11.3 ps
   eco_route: 2 slew and capacitance misses with scan_en and test_mode free
   eco2: 7 flops added beside their neighbours
   eco2: scan chain: u_apb_regs.clear_qp_range -> u_apb_regs.clear_clamp -> u_apb_regs.clamp_flag -> u_pix_in.part0[34]
   eco2: summary: 34 cells added, 90 nets changed, 56 wires destroyed
   eco_route: 39 cells new, moved or resized; wires of 0 nets destroyed

The stage counted eco1's two slew misses in the sign-off's extraction before its repair, which changed five cells
beyond the change order's 34. Whether the full route leaves new slew misses behind is not known. The eco2 revision
has no routed database and no sign-off.
