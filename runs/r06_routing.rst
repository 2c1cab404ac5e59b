Global and detailed routing
===========================

The sixth run routed the clock tree database of run 5 (``make route``) on M2 to M7, with the router's stock layer
adjustment of 0.25 and eight threads. Global routing is judged before detailed routing starts: the flow stops when
overflow remains, and ``flow/post_global_route.tcl`` stops it when setup at the slow corner misses by more than
40 ps.

Global route
------------

The first pass overflowed by one track in about 25 global cells along one row at y = 53 um, between x = 68 um and
213 um, where the SRAM pin channel meets the logic. The nine extra iterations of the router cleared it, and the
final congestion report shows no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              959550        271910           28.34%             0 /  0 /  0
   M3             1257556        312658           24.86%             0 /  0 /  0
   M7              796487         18789            2.36%             0 /  0 /  0
   Total          5826207       1048495           18.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 735650 um

With global route parasitics the worst setup slack was -148 ps before repair. Repair brought it to -30.7 ps and
added 740 hold buffers to restore the 10 ps hold margin at FF:

.. code-block:: text

   worst slack max -30.69
   tns max -2587.69
   worst slack min 8.07

After hold repair 174 endpoints fail setup, and 171 of those paths start at a port. The worst 79 are ``scan_en``
into the SE pins of the pclk flops under the 909 ps bound. The next are ``scan_en`` and ``coef_ready`` into the
enable pins of clock gates (-25 ps), whose clock arrives about 275 ps ahead of the registers that the port budgets
count from, and ``scan_en`` into the SE pins of the inverse transform registers (-12 ps) at the far end of the
enable tree. Three register paths into the decoded residual of the reconstruction (``u_recon.g_rec[1].dc``) miss
by up to 2.4 ps.

The check printed the slack in seconds in this run (``worst setup -0.0 ps``), so it compared -3e-11 with the
limit. It now converts to the library's time unit. Run again on the saved global route database, it passes at the
-40 ps limit and fails at a limit of 0 ps:

.. code-block:: text

   post_global_route: worst setup -30.7 ps, worst hold 8.1 ps
   gate_test: limit -40: passed
   gate_test: limit 0: FAILED as post_global_route: setup slack -30.689895192343972 ps is below the limit of 0 ps

Detailed route
--------------

Detailed routing started at 19:28 and had not finished when the run was stopped at 20:47, so no routed database,
GDS or sign-off run came out of it. Pin access took about nine minutes, and the first pass about 38 minutes on
eight threads, with a peak of 30 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23770.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             34      0   3850      0   2484      0    600      0    175      0     66      0      7
   Short                0      3   2190     79    581     13    308     31     87     10     81      7      8
   eolKeepOut           0      0   7059      0    868      0    777      0     74      0      3      0      3
   Total wire length = 610052 um.

Most markers are end-of-line keep-out, shorts and rechecks on M2 and M3. The second pass had brought the count to
12,872 at 70% of its work after 31 minutes, with the router at 31 GB. At that pace the router would likely need
over an hour more, which did not fit the time left. Lowering the load on M2 at global route is the first thing to
try, because M2 holds most of the markers while M5 to M7 are under 20% used. ``make route`` repeats global routing
(about 35 minutes with its repair) before detailed routing, so a rerun likely needs about two and a half hours to
reach a routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (tree, placement estimate)
     - Global route, after repair
   * - Worst setup slack, SS
     - -5.5 ps
     - -30.7 ps
   * - Total negative slack, SS
     - -0.078 ns
     - -2.59 ns
   * - Worst hold slack, FF
     - +10.0 ps
     - +8.1 ps
   * - Overflow
     - not routed
     - 0
   * - Wire length
     - not routed
     - 735,650 um

Not checked: routing DRC, antennas, fill, GDS, extracted timing, IR drop and every sign-off check, because
detailed routing did not finish.
