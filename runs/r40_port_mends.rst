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
parasitics. The hold repair after the tree inserted 11,495 buffers (5,265 in run r21). Of these, 4,822 end
at scan inputs and 899 at macro pins, by a one-off trace of the hold buffer chains in the tree's database.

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

Detailed routing started at 18:56 and is much slower than in run r32, where the whole stage took about 60
minutes:

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Run r40
   * - Pass 0
     - 20,454 markers after about 45 minutes
   * - Pass 1
     - 10,780 markers at 70% after 28 minutes, at 33 GB

What was not done
-----------------

The route, the repair stage, the Vt swap, the final stage, the sign-off runs of the base, eco1 and eco2, and
the change orders' metal-only routes on the new base were not reached in this run. The cause of the slow route
was not found. The hold buffers near the macro pins and the scan inputs are a candidate that was not checked.
