Run r40, the base with the port mends and the SRAM check margin
================================================================

Run r40 builds the base from synthesis on the RTL of commit 430bf85, which mends the APB response through
``presetn`` and the slice geometry in the cycle after ENABLE falls, and with both SDC files derating the fakeram
macros' setup and hold checks by 10% (OpenSTA reports 55 ps for both on a fakeram7_128x64 pin, 50 ps before).

Directed runs
-------------

The two new bench runs were built against ``apb_regs.sv`` and ``pix_in.sv`` of commit 44b57ae and against
the mended files. The sign-off bench item and ``eco/run_tb.sh`` ran the chained lists on all three revisions.

.. code-block:: text

   before the mends
   apb_reset_hold FAIL  BENCH FAIL read of 0x040 set up at edge k: pslverr 0, expected 1
   start_window   FAIL  BENCH FAIL coefficient beat 0 (block 0, slice 0 row 0 col 0, beat 0): ...
                        first difference in last-block flag
   after the mends
   apb_reset_hold PASS  0.85 s
   start_window   PASS  5.74 s

The merged-transfer variant of ``start_window`` also fails before the mend when run alone (a 32-pixel slice,
first difference in Y level 0). ``signoff run ... --only lock,design,bench,coverage,mutants`` at commit 8ee07f7
passed: mutants 29 of 30, control 18 of 20 with the FIFO read check (17 of 20 by the design's own bench),
lines 99.5% and branches 97.0%. The survivors are the three of the known gaps.

Flow
----

Synthesis gave 74,696 cells (74,587 in run r32). Placement read +19.2 ps of setup at SS with placement
parasitics. The tree's database holds 11,495 hold buffers. Of these, 4,822 end at scan inputs and 899 at
macro pins, by a one-off trace of the hold buffer chains.

The global route stage stopped at its -60 ps limit in the first attempt:

.. code-block:: text

   repair_timing setup: -292.4 ps -> -19.4 ps (362 resized, 67 inserted)
   repair_timing hold: 530 hold buffers
   post_global_route: worst setup -111.9 ps, worst hold 9.3 ps

The worst path ran from ``u_predictor.late_above`` to ``u_predictor.p1[3][43]`` through a NAND2x1
(``_071195_``, 331 ps of slew into 20.3 fF) whose only load, a placement buffer, sat 30 um south of both the
NAND and the next gate. The hold buffers, their legalisation and the incremental route had cost the predictor
paths up to 93 ps after the setup repair. Commit 7ed7b28 makes ``flow/post_global_route.tcl`` repair setup once
more on the final global route when setup misses, then legalise and route the changed nets:

.. code-block:: text

   post_global_route: setup repair after the hold repair
   repair_timing setup: 3 removed, 17 resized, 2 inserted
   post_global_route: worst setup -16.7 ps, worst hold 9.3 ps

Detailed routing ended with no marker after 2 hours 17 minutes (8,234 s at eight threads, 33.3 GB peak),
where the whole routing stage of run r32 took about 60 minutes. The local CI ran beside its second and third
passes.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Elapsed
   * - 0
     - 20,454 (1,347 M2 shorts, 992 M3 spacing, 855 M2 end-of-line)
     - 40 min
   * - 1
     - 2,602
     - 46 min
   * - 2
     - 1,703
     - 27 min
   * - 3 to 6
     - 49, 5, 5, 0
     - 24 min

The repair stage read the routed database with the sign-off extraction:

.. code-block:: text

   eco_route: routed, sign-off parasitics, before repair: worst setup -54.3 ps, worst hold 0.1 ps
   eco_route: 69 slew and capacitance misses with scan_en and test_mode free

Its setup repair stopped at once, in its first iteration on ``u_predictor.p1[0][81]``:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net chroma_sixth_strap
   Error: eco_route.tcl, 122 ODB-0373

The strap net of the eco1 offset select is marked, and while the stage parts it from its tie the four selects
(two AND2x2, two NAND2x2, the strap on pin B) are timed. A copy of the stage with the repair's debug output
showed the path that it was working on when it stopped:

.. code-block:: text

   chroma_sixth_tag/Y load_delay = 29.985 intrinsic_delay = 4.177
   chroma_sixth_other_select/Y load_delay = 110.583 intrinsic_delay = 8.694
   ...
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net chroma_sixth_strap

Two attempts stopped in the same way: the four selects marked for the timing repair, and the setup repair
with ``-skip_gate_cloning``. The stage now lifts the strap net's mark for the timing repair and prints the
strap's loads afterwards. With that, the repair ran through (setup +25.0 ps by its own estimate, 82 cells
resized, 8 buffers inserted, 1 gate cloned, 8 pin swaps) and showed both moves on the select of the other
components:

.. code-block:: text

   eco_route: strap loads after repair: clone21409/A chroma_sixth_other_select/A chroma_sixth_other_hi_select/B
     chroma_sixth_hi_select/B chroma_sixth_row_select/B

A pin swap moved the strap from pin B to pin A of ``chroma_sixth_other_select``, and a clone of it takes the
strap on pin A. Because the first attempt, with the selects marked, stopped all the same, the repair evidently
does not honour an instance's mark for these moves, and the second attempt presumably failed on the pin swap. The strap stays one net from its tie, so eco1's move of the tie still sets every load, but the select
is no longer the single gate that the plan describes. Running the repair with both ``-skip_pin_swap`` and
``-skip_gate_cloning`` and the mark kept was not tried.

That attempt then stopped in its legalisation, where every unchanged cell is locked:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  _079408_
   [ERROR DPL-0036] Detailed placement failed.

``_079408_`` is an INVx4 that the repair sized up to INVx8. The failure did not come back in any later attempt,
and its cause was not found.

Repair stage, commit 34a8f61
----------------------------

Three changes make the stage finish, each from what the attempts above showed.

- The repair runs with ``-skip_pin_swap -skip_gate_cloning`` and the strap net keeps its mark. It then ran
  through with the strap on pin B of its four selects and no clone. It reached +25.0 ps by its own estimate with
  87 cells resized (57 of them to a faster Vt) and 15 buffers inserted.
- The legalisation keeps no padding beside the cells. Copies of the stage that stopped after legalisation
  measured how far it moved the cells that the repair had left in place:

  .. list-table::
     :header-rows: 1

     * - Legalisation
       - Existing cells moved
       - Moved more than 2 um
       - Farthest
     * - unchanged cells locked, padding of one site (before)
       - 40
       - 30
       - 21.3 um
     * - unchanged cells locked, no padding (now)
       - 18
       - 3
       - 12.8 um
     * - nothing locked, padding of one site
       - 945
       - 204
       - 6.4 um

  The padding was added after run r19a, but run r19b showed that it did not change that route's M1 markers. The
  first build of the stage, with the padding, moved the BUFx4 ``place8253`` (sized up to BUFx6f) 11.6 um from
  its loads, and its routed result read -63.9 ps on ``u_predictor.prep_sum[12]``.
- The stage routes only the nets of new, moved or resized cells and keeps every other wire, with the clock
  rules at the LEF spacing, as the metal-only change orders do. The procedures that set the spacing and put it
  back moved to ``flow/route_changes.tcl``. The route of 227 nets took four passes and 23 minutes:

  .. code-block:: text

     [INFO DRT-0199]   Number of violations = 1580.
     [INFO DRT-0199]   Number of violations = 81.
     [INFO DRT-0199]   Number of violations = 39.
     [INFO DRT-0199]   Number of violations = 0.

The routed result missed by 43.7 ps on paths from ``u_predictor.late_above`` through its 88-load buffer
``place8315`` (80.9 fF, 113 ps of slew). The Vt swap stage closed it:

.. code-block:: text

   eco_route: routed, flow extraction, after repair: worst setup -43.7 ps, worst hold 0.1 ps
   eco_vt_swap: round 1, 138 cells swapped to SLVT
   eco_vt_swap: round 2, worst setup -7.4 ps, worst hold 0.1 ps
   eco_vt_swap: 165 cells swapped, worst setup 1.7 ps, worst hold 0.1 ps

The flow's extraction and the sign-off's gave exactly the same worst setup and hold on the routed
database before repair (-54.3 ps and +0.1 ps), so the stage's figures stand for the sign-off's.

A step that estimated the nets of each cell that the legaliser moved again from placement
(``est::estimate_parasitic_net``) left every slack unchanged, so it did not work. It ran in this build and was
taken out afterwards. Placement estimates on every net gave +21.1 ps after legalisation, so the 65 ps between the
repair's estimate and the routed result come from the route of the changed nets and not from the moves.

.. list-table::
   :header-rows: 1

   * - Repair stage
     - Setup at SS
     - Hold
     - Route of the stage
   * - first attempt (padding, full route)
     - not reached
     - not reached
     - stopped in legalisation
   * - padding, changed nets only
     - -63.9 ps; -34.3 ps after the Vt swap
     - -0.1 ps
     - 4 passes, 23 min
   * - no padding, changed nets only (34a8f61)
     - -43.7 ps; +1.7 ps after the Vt swap
     - +0.1 ps
     - 4 passes, 23 min

Sign-off of the 34a8f61 base
----------------------------

The recorded sign-off (``signoff run signoff/vdcm_enc.toml --record``, seven jobs, 39 minutes) passed setup at
+1.7 ps and hold at +0.1 ps, with equivalence, LVS, DRC, routing, the grid and IR drop, power (75.26 mW), bench,
coverage and mutants. It failed two groups:

.. code-block:: text

   FAIL  clocks       11 of 16 items passed
     fail port_skew/func/SS/clk: 0.058112 ns (at most 0.04545), u_pass_through.pt_out[169]$_DFF_P_/CLK at 0.4771,
       mean 0.419; 3 of 1144 port registers over
     fail slew/func/TT: 68.587 ps (at most 60), u_recon_loop.u_inv_xform.inv_valid$_SDFF_PN0_/CLK; 2 of 10757 pins over
   FAIL  electrical   9 of 13 items passed
     fail slew/func/SS: 18 pins over; worst _113411_/A 0.4131 ns (at most 0.32), _113405_/A 0.4052 ns (at most 0.32)
   SIGNOFF FAIL vdcm_enc (not signed off): 26 passed; failed: clocks, electrical

- Port skew. The three late registers hang on ``clkbuf_leaf_149_clk_regs`` in the south channel, driven through
  the repeater ``wire9240`` 72 um away from a level-4 buffer over 100 um to the west. Its input arrives 75.9 ps
  after that of ``clkbuf_leaf_145_clk_regs``, 4.6 um from it, which the clock tree stage had already driven from
  one level higher (30.8 ps late by its estimate). Leaf 149 stayed under that stage's 30 ps threshold.
- Clock slew. ``clkbuf_leaf_136_clk_regs`` drives six registers beside it and the clock pins of two recon
  buffer SRAMs some 30 um away. Its output reads 79.6 ps at SS and its register pins up to 90.0 ps.
- Slew. The 18 pins lie on nets of 27 to 74 um in the pixel input, driven by INVx1 to BUFx2 cells. They already
  missed on the routed database before repair (69 misses, ``_113411_/A`` at 0.518 ns). ``repair_design`` sized or
  buffered them to meet its placement estimate, and their routes read up to 0.413 ns.

Commit f71511e adds a mend for each to the repair stage, before its timing repair, and rebuilds the base from
the routed database.

Repair stage, commits f71511e and d45b3fe
-----------------------------------------

The stage now mends the clock tree before its repair, and repairs the listed slew nets again:

.. code-block:: text

   eco_route: clkbuf_leaf_149_clk_regs 75.9 ps late at its input, now driven beside clkbuf_leaf_145_clk_regs
     from clknet_3_4_0_clk_regs
   eco_route: wire9240 removed with no load left
   eco_route: clkbuf_leaf_139_clk_regs 76.5 ps of clock slew at SS, its 2 SRAM clock pins now on
     clkbuf_leaf_139_clk_regs_sram
   eco_route: clkbuf_leaf_136_clk_regs 90.0 ps of clock slew at SS, its 2 SRAM clock pins now on
     clkbuf_leaf_136_clk_regs_sram
   eco_route: 20 nets miss the slew limit on their routed wires
   eco_route: 154 cells new, moved or resized; wires of 270 nets destroyed
   [INFO DRT-0199]   Number of violations = 1930.  (then 102, 53, 0; 21 minutes)
   eco_route: routed, flow extraction, after repair: worst setup -49.2 ps, worst hold 0.9 ps
   eco_route: 6 slew and capacitance misses after repair

The leaf rule was tried first without a check of the other leaf's loads. It then matched 43 leaves, most of them
beside the clock gates' delay buffers near the root, so a leaf now counts only when every clock pin that it drives
is a register's.

The Vt swap stage stopped at -1.6 ps. The last failing path, from ``u_predictor.late_above`` to
``u_predictor.p1[3][32]``, held only SLVT gates behind its LVT launch register (73.7 ps from clock to output), and
six pins of the pixel input stayed up to 348.8 ps of slew. Commit d45b3fe lets the stage swap a register that a
failing path starts at, and first swaps the drivers of pins over 300 ps of slew:

.. code-block:: text

   eco_vt_swap: 11 drivers of pins over 300 ps of slew swapped to SLVT
   eco_vt_swap: round 1, worst setup -49.1 ps, worst hold 0.9 ps
   eco_vt_swap: round 2, worst setup -0.4 ps, worst hold 0.9 ps
   eco_vt_swap: 142 cells swapped, worst setup 8.0 ps, worst hold 0.9 ps

The recorded sign-off of the final database (``signoff run signoff/vdcm_enc.toml --record``, commit d45b3fe, seven
jobs, 35 minutes) passed every item:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS vdcm_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 34a8f61 base
     - d45b3fe base
   * - Setup at SS
     - +1.7 ps
     - +8.0 ps
   * - Hold at FF
     - +0.09 ps
     - +0.95 ps
   * - Port skew (limit 45.5 ps)
     - 58.1 ps
     - 35.6 ps
   * - Clock slew at TT (limit 60 ps)
     - 68.6 ps
     - 39.1 ps
   * - Pins over the slew limit at SS
     - 18
     - 0
   * - Power at TT
     - 75.26 mW
     - 75.25 mW
   * - IR drop, VSS
     - 2.53%
     - 2.53%

``make check-scan`` shifted 16 chains of 10,757 flops, and ``make check-vt`` counted 14.15% SLVT cells of 91,349.

What was not done
-----------------

The whole base was not rebuilt from synthesis with the final flow: synthesis to detailed routing ran at commit
7ed7b28 (those stages have not changed since), and the repair stage and the stages after it at commit d45b3fe. The
cause of the slow detailed route (2 hours 17 minutes) was not found. The DPL-0036 of the first repair attempt did
not recur and was not looked into. The clock tree stage's threshold for a late leaf was left as it is, so a new
tree can again leave a late leaf for the repair stage to mend.
