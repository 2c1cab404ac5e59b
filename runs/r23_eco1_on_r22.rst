First change order on run r22
=============================

Run r23 is ``make eco1`` on the final database of run r22, with the flow of commit a3e2502: the copy of run
r22's final database, the sign-off extraction of it, the repair stage with ``eco/eco1.tcl``, the Vt swap stage
and the final stage.

Stopped attempt
---------------

The first attempt (commit 3999644) merged the placement estimate of the 216 new and changed nets into the
sign-off's extraction as text. The two files use different units:

.. code-block:: text

   sign-off extraction    *C_UNIT 1 PF    *R_UNIT 1 OHM
   placement estimate     *C_UNIT 1 FF    *R_UNIT 1 KOHM

Every estimated net therefore read a thousand times too heavy, and the stage's slew repair found 209 slew and
59 capacitance misses and touched 72 cells beyond the change order before it was stopped. The merge now scales
each estimated section to the units of the sign-off file (commit a3e2502). The attempt's detailed route kept
running after its make was stopped, and with 30 GB it took the memory that the base's sign-off run beside it
needed, so that run was stopped too and made again.

Change order and repair
-----------------------

With the units converted, the stage read:

.. code-block:: text

   eco_route: routed, sign-off parasitics, before repair: worst setup 6.0 ps, worst hold 11.4 ps
   eco1: summary: 116 cells added, 0 removed, 216 nets changed, 100 wires destroyed
   eco_route: 216 of 216 new or changed nets estimated from placement
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   eco_route: 120 cells new, moved or resized; wires of 0 nets destroyed

The script now buffers a tap on any net of 12 or more loads. It added 116 cells, 14 of them BUFx4f tap buffers,
against 105 in run r20, and the slew repair found nothing to do. The base's hold margin left no hold miss, so no hold buffer was
added (44 in run r20).

Route and Vt swaps
------------------

The full route ended with no marker (20,784, 2,711 and 11 markers in its first passes), and the Vt swap stage
finished the paths that the route had moved:

.. code-block:: text

   eco_route: routed, flow extraction, after repair: worst setup -8.4 ps, worst hold 11.8 ps
   eco_vt_swap: round 1, 12 cells swapped to SLVT
   eco_vt_swap: 12 cells swapped, worst setup 6.7 ps, worst hold 11.8 ps

The stage's own count of changed cells is 132 (120 in the repair stage and 12 swaps), against 200.

Sign-off
--------

The final stage finished after the record above was first written, and the revision's sign-off
(``signoff run signoff/vdcm_enc.toml -D revision=eco1 -j 6 --record`` at commit f717d58, with the
project's scan and Vt checks first) read:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  slack        fail pending/setup/*: nothing fails under the pending row vdcm_enc-eco1:slack:setup/*
   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row vdcm_enc-eco1:electrical:slew/*
   OPEN  clocks       fail port_skew/func/SS/clk: 0.05317 ns (at most 0.04545), u_pass_through.pt_out[160]
   SIGNOFF FAIL vdcm_enc-eco1 (not signed off): 26 passed; failed: slack, electrical; open: clocks
   touched_cells: PASS 129 cells touched

Both failures are pending rows left from run r20 whose misses are gone: setup is +6.7 ps at SS and hold
+11.8 ps at FF, and no slew or capacitance limit is broken. The rows are removed, which leaves the revision
OPEN on the port skew that it takes from run r22's clock tree, frozen by the change order (53.2 ps at SS, 17
registers, against 52.8 ps in the base). The scan shift check passed on all 16 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r22 (base)
     - Run r23 (eco1)
   * - Setup at SS, ps
     - +6.0
     - +6.7
   * - Hold at FF, ps
     - +11.4
     - +11.8
   * - Port skew at SS, ps
     - 52.8
     - 53.2
   * - Cells added, removed, resized, moved
     -
     - 117, 0, 12, 0 (129)
   * - Wire length, um
     - 670,676
     - 673,356
   * - Power, mW
     - 75.1
     - 75.1
   * - IR drop, worst rail
     - 2.63%
     - 2.63%

The full route of the stage rerouted 44,850 nets, which the change order allows because nets are not frozen;
the frozen clock tree, pins and upper metal compare equal with run r22.
