Release runs
============

Run r28 is eco1 on the final database of run r25 with the register slew swap of commit 9ed92ed, and run r29 is
eco2 on the final database of run r28. With the base of run r25 they make release 1.0.

Base release sign-off
---------------------

``make final`` at commit 9ed92ed reran only the Vt swap and final stages of run r25, because the swap script had
changed, and wrote a final database equal byte for byte to that of run r25 (the base skips the slew step). The
release run ``signoff run signoff/vdcm_enc.toml --out build/signoff/vdcm_enc -j 7 --release`` at commit a833a1e
read that database:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1280 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdcm_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those recorded for run r25. ``make check-scan check-vt`` passed on the same database (16
chains, 10,701 flops, 10.65% SLVT of 93,619 cells).

Run r28, eco1
-------------

Run r26 signed off open on slew at SS, 322.2 ps against 320 ps at two loads of the scan flop
``u_pix_in.part2[4]``, because the swap stage's slew step left registers out. The flop's LVT master drives
its QN net with 322.2 ps, and the SLVT one with 281.7 ps, in OpenSTA on run r26's sign-off parasitics. The step
now swaps register drivers too, except clock gates and pass-through flops, and takes the whole batch back if hold
gets worse.

The change order, its repair and its full route repeated run r26 exactly (-24.8 ps of setup and +11.3 ps of
hold after the route, in the flow's extraction). The swap stage then read:

.. code-block:: text

   eco_vt_swap: round 1, 44 cells swapped to SLVT
   eco_vt_swap: round 2, worst setup 9.0 ps, worst hold 11.3 ps
   eco_vt_swap: 3 drivers of pins over 300 ps of slew swapped to SLVT
   eco_vt_swap: 47 cells swapped, worst setup 9.0 ps, worst hold 11.3 ps

The three drivers are ``u_pix_in.part2[4]``, ``_096736_`` and ``place9699``. ``make eco1-final`` took 68
minutes, 53 of them in the full route. The recorded sign-off (``signoff run signoff/vdcm_enc.toml -D
revision=eco1 -j 8 --record`` at commit a833a1e) passed, with the worst slew at SS 297.1 ps (``_113694_/A``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 250 s
   PASS  frozen       9 of 9 items passed, 274 s
   SIGNOFF PASS vdcm_enc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   touched_cells: PASS 166 cells touched

.. list-table:: eco1 sign-off, run r26 against run r28
   :header-rows: 1

   * - Figure
     - Run r26
     - Run r28
   * - Verdict
     - ``SIGNOFF OPEN`` (slew)
     - ``SIGNOFF PASS``
   * - Touched cells (added, resized)
     - 165 (117, 48)
     - 166 (117, 49)
   * - Worst slew at SS (limit 320 ps)
     - 322.2 ps, 2 pins over
     - 297.1 ps
   * - Setup at SS, hold at FF
     - +9.0 ps, +11.3 ps
     - +9.0 ps, +11.3 ps
   * - Port skew at SS (limit 45.5 ps), clock slew
     - 44.9 ps, 53.4 ps
     - 44.9 ps, 53.4 ps
   * - Static IR drop (VSS), power at TT
     - 2.66%, 75.1 mW
     - 2.66%, 75.1 mW

``make check-scan check-vt`` passed on the eco1 database (16 chains, 10.69% SLVT of 93,736 cells). The record
and the release bars cannot be applied in one run (the command stops with ``SIGNOFF ERROR: CI and releases
compare figures with the record``), so the release run of eco1 followed the recorded one, with ``--out
build/signoff/vdcm_enc-eco1-release -j 4 --release`` at commit 969e84e:

.. code-block:: text

   SIGNOFF PASS vdcm_enc-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run r29, eco2
-------------

Run r29 is ``make eco2-final`` on the final database of run r28, at commit a5b79a8. The change order added 34
cells (7 flops joined to existing leaves and chains), the repair stage 5 buffers on one net, and the swap stage
17 setup swaps and one slew swap. The recorded sign-off (``signoff run signoff/vdcm_enc.toml -D revision=eco2
-j 6 --record`` at commit be8d47a) failed on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 311 s
         fail port_buffers: 16 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10],
         apb_paddr[11], apb_paddr[1], apb_paddr[2] and 11 more
   SIGNOFF FAIL vdcm_enc-eco2 (not signed off): 28 passed; failed: electrical
   touched_cells: PASS 57 cells touched

Every other check passed, frozen, equiv and rtl among them, with setup +5.7 ps at SS, hold +1.7 ps at FF, port
skew 43.1 ps, worst slew 301.3 ps at SS and IR drop 2.66%. The netlist script looked for the APB inputs along
each port's buffer tree, but it counted the port's own net, which has no driving cell, at a distance of zero, so
every address and control gate was tapped straight on the port. The script now starts the search behind the
input buffer, and fails if a port has none. The sign-off's eco2 rows in ``runs/signoff.csv`` come from this run
until the next one is recorded.

Run r30, eco2
-------------

Run r30 is ``make eco2-final`` at commit 7096f86, on the same start as run r29. The change order again added 34
cells, now with every APB input taken behind its input buffer, and the repair stage added 5 buffers on one net.
The full route came out better than run r29's, so the swap stage needed no setup round and swapped one slew
driver (``_113023_``):

.. code-block:: text

   eco_route: routed, flow extraction, after repair: worst setup 10.0 ps, worst hold 10.7 ps
   eco_vt_swap: 1 drivers of pins over 300 ps of slew swapped to SLVT
   eco_vt_swap: 1 cells swapped, worst setup 10.0 ps, worst hold 10.4 ps

The recorded sign-off (``signoff run signoff/vdcm_enc.toml -D revision=eco2 -j 6 --record`` at commit 8089039)
passed, after ``make check-scan check-vt`` on the same database (16 chains, 10,708 flops, 10.69% SLVT of 93,775
cells):

.. code-block:: text

   SIGNOFF PASS vdcm_enc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   touched_cells: PASS 40 cells touched

.. list-table:: eco2 sign-off, run r29 against run r30
   :header-rows: 1

   * - Figure
     - Run r29
     - Run r30
   * - Verdict
     - ``SIGNOFF FAIL`` (port buffers)
     - ``SIGNOFF PASS``
   * - Touched cells against eco1 (added, resized)
     - 57 (39, 18)
     - 40 (39, 1)
   * - Setup at SS, hold at FF
     - +5.7 ps, +1.7 ps
     - +10.0 ps, +10.3 ps
   * - Port skew at SS (limit 45.5 ps), clock slew
     - 43.1 ps, 53.3 ps
     - 42.7 ps, 53.4 ps
   * - Worst slew at SS (limit 320 ps)
     - 301.3 ps
     - 298.9 ps
   * - Static IR drop (VSS), power at TT
     - 2.66%, 75.1 mW
     - 2.66%, 75.1 mW

The release run (``--release --out build/signoff/vdcm_enc-eco2-release -j 5``, at commit 8089039, beside the
recorded one) ended in ``SIGNOFF PASS vdcm_enc-eco2: 30 passed``, with the same figures.

``make views`` then wrote and checked the views of the base and of eco2 (``make view-files`` for the base and
``make eco2-views``, both ending in ``check_views: timing models pass``).
