Late port-register leaves
=========================

Runs r24 and r25 build the base from the clock tree stage (r24) and from synthesis (r25) with the clock tree
script of commit 1d6b045, which drives the far leaves of late port registers from one level higher. Run r22 had
missed the port skew limit by 7.3 ps on the second pass-through stage in the south channel.

The hook's estimate
-------------------

The first attempt of run r24 used the script of commit bc7537e, which moves leaves whose port registers come more
than 45 ps after the mean. It moved none and was stopped at global route. The tree script's own estimate reads the
four south-channel leaves only 30 to 43 ps late, while a separate openroad session on the same ``4_cts.odb``, with
the same placement estimate, reads them 48 to 67 ps late, and the sign-off read 52.9 ps on run r21's routed tree.
The cause of the difference between the two estimates was not found.

A trial on a copy of the tree database with the limit at 35 ps moved the four south-channel leaves, but also the
pixel input's geometry leaves, which were 35 ps late with their drivers close by. Driven straight from their clock
gate they came 55.7 ps late. The script therefore moves a leaf only when its port registers are more than 30 ps
late and its driver stands more than 75 um away (commit 1d6b045).

Run r24
-------

``make final`` at commit 1d6b045 started again from the clock tree stage:

.. code-block:: text

   post_cts: clknet_leaf_142_clk_regs 38.3 ps late, 132.6 um from its driver, now driven from clknet_3_1_0_clk_regs
   post_cts: clknet_leaf_138_clk_regs 39.3 ps late, 95.8 um from its driver, now driven from clknet_3_4_0_clk_regs
   post_cts: clknet_leaf_137_clk_regs 43.1 ps late, 88.3 um from its driver, now driven from clknet_3_4_0_clk_regs
   post_cts: clknet_leaf_141_clk_regs 32.0 ps late, 78.8 um from its driver, now driven from clknet_3_1_0_clk_regs
   post_cts: 4 leaves of late port registers driven from one level higher
   post_global_route: worst setup -56.8 ps, worst hold 7.9 ps

Global route had no overflow. Its worst setup path runs from ``front_first_row`` into
``u_recon_loop.u_predictor.prep_sum[13]``, whose capture clock arrives 20 ps earlier than in run r21 because the
global route's parasitics load the root's wire buffers more than the placement estimate does. Detailed route took
56 min 45 s with no marker at its end and a peak of 34 GB. The repair stage read the sign-off extraction and
repaired to its margins, the full route moved the repaired paths, and the Vt swap stage finished them:

.. code-block:: text

   sign-off parasitics, before repair        worst setup -76.7 ps, worst hold -9.3 ps
   repair: 134 resized, 9 buffers, 1,719 hold buffers (2,034 cells)   +25.2 ps, +15.0 ps
   after the full route, flow extraction     worst setup -25.2 ps, worst hold 12.5 ps
   eco_vt_swap: 50 cells swapped             worst setup 8.1 ps, worst hold 12.5 ps

The machine that held run r24 was replaced during its final stage, and its databases were lost before any
sign-off run, so run r24 has no sign-off figures.

Run r25
-------

``make final`` at commit cc26dd3 rebuilt the base from synthesis on a new machine, with the flow of run r24. Every
stage gave the same figures as run r24: the same four leaves moved, global route with no overflow at -56.8 ps of
setup and +7.9 ps of hold, detailed route with no marker (58 min 34 s, 33.8 GB), the same 2,034 cells in the
repair stage, a full route of 53 min 9 s with no marker (36.4 GB), and 50 Vt swaps to +8.1 ps of setup and
+12.5 ps of hold in the flow's extraction.

The first sign-off run (``signoff run signoff/vdcm_enc.toml -j 8 --record``, after ``make check-scan check-vt``
on the final database) passed every check but one, and that one failed only because the port skew row in
``signoff/pending`` no longer had a miss under it:

.. code-block:: text

   port_skew/func/SS/clk 0.043604 ns (at most 0.04545), u_qp_in.status_qp_range$_SDFFE_PN0P_/CLK at 0.4687,
     mean 0.4251; 0 of 1144 port registers over
   FAIL  clocks  fail pending/port_skew/*: nothing fails under the pending row vdcm_enc:clocks:port_skew/*
   SIGNOFF FAIL vdcm_enc (not signed off): 27 passed; failed: clocks

The row was removed and the sign-off run again.

.. list-table:: Clock tree and port skew at SS, sign-off
   :header-rows: 1

   * - Figure
     - Run r22
     - Run r25
   * - Port skew of ``clk`` (limit 45.5 ps)
     - 52.8 ps, 14 registers over
     - 43.6 ps, none over
   * - Latest port register
     - ``u_pass_through.pt_out[160]``
     - ``u_qp_in.status_qp_range``
   * - Mean register latency
     - 440.1 ps
     - 425.1 ps
   * - Spread of register latencies
     - 87.5 ps
     - 86.7 ps
   * - Worst clock slew at TT (limit 60 ps)
     - 54.3 ps
     - 53.4 ps
   * - Clock buffers, clock gates
     - 1,324, 58
     - 1,324, 58
   * - Worst setup at SS, hold at FF
     - +6.0 ps, +11.4 ps
     - +8.1 ps, +12.6 ps
   * - Static IR drop, VDD and VSS
     - 1.31%, 2.63%
     - 1.31%, 2.66%

The second-stage pass-through registers are no longer the latest port registers. The QP status register, on the
east edge, now sets the figure at 1.9 ps under the limit.

The second run, at commit 91689e5 with ``signoff/pending`` empty, read the same figures and ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 760 s
   PASS  drc          3 of 3 items passed, 1060 s
   SIGNOFF PASS vdcm_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

The worst setup path at SS (``func`` mode, from the sign-off's ``timing/func/SS/setup.rpt``, clock tree lines
left out) runs from the FIFO write-beat select through the four buffers of its wide fanout to a FIFO macro's
data input. The path also carries five hold buffers from the repair stages, for the hold time of the macro pin:

.. code-block:: text

   0.4687 ^ u_coef_out.write_beat[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5630 ^ u_coef_out.write_beat[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   0.6310 ^ place10780/Y (BUFx5_ASAP7_75t_L)          fanout 47
   0.7007 ^ place10779/Y (BUFx5_ASAP7_75t_L)          fanout 56
   0.8238 ^ place10777/Y (BUFx3_ASAP7_75t_L)          fanout 44
   0.9354 ^ place10776/Y (BUFx2_ASAP7_75t_SL)         fanout 32
   0.9891 v _133527_/Y (NAND2x1_ASAP7_75t_R)
   1.0868 v _133528_/Y (OA211x2_ASAP7_75t_R)
   1.1603 v _133536_/Y (AO221x1_ASAP7_75t_SL)
   1.3093 v u_coef_out.u_ram[1].u_macro/wd_in[39] (fakeram7_128x64), after five hold buffers
   1.3366 ^ u_coef_out.u_ram[1].u_macro/clk
   -0.0250 clock uncertainty, +0.0558 clock reconvergence pessimism, -0.0500 library setup time
   0.0081   slack (MET)

The worst hold path at FF (``timing/func/FF/hold.rpt``) is a scan path from the colour stage into the line
buffer's output register, which crosses two clock gates:

.. code-block:: text

   0.2460 ^ u_color_conv.block_pixels[138]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2758 v u_color_conv.block_pixels[138]$_DFF_P_/QN
   0.2910 v u_line_buf.out_odd[159]$_DFF_P_/SI, after hold18058 (BUFx2_ASAP7_75t_R)
   0.2851 ^ u_line_buf.out_odd[159]$_DFF_P_/CLK
   +0.0080 clock uncertainty, -0.0199 clock reconvergence pessimism, +0.0053 library hold time
   0.0125   slack (MET)

ECO on run r25
--------------

``make eco1-final`` was started beside the second sign-off run. Its full route reached 34 GB while the sign-off
took about 10 GB, and the kernel stopped the route for want of memory after 30 minutes (``Out of memory: Killed
process 20461 (openroad.bin) ... anon-rss:34333656kB``). The sign-off run was not affected. The ECO was started
again once the sign-off had ended, alone on the machine.

.. list-table:: Base revision, run r22 against run r25 (sign-off)
   :header-rows: 1

   * - Figure
     - Run r22
     - Run r25
   * - Result
     - ``SIGNOFF OPEN`` (port skew pending)
     - ``SIGNOFF PASS``
   * - Setup at SS, TT, FF
     - +6.0, +139.8, +192.3 ps
     - +8.1, +125.9, +179.0 ps
   * - Hold at SS, TT, FF
     - +24.1, +19.4, +11.4 ps
     - +25.9, +18.6, +12.6 ps
   * - Placed cells, SLVT share
     - 93,252, 10.70%
     - 93,619, 10.65%
   * - Signal wire
     - 670,676 um
     - 683,272 um
   * - Power on the workload at TT
     - 75.1 mW
     - 75.1 mW

This record first gave run r25 +141.9 ps of setup at TT and +200.4 ps at FF. Those figures are not the sign-off's,
and the report they came from was not recorded. The flow times only SS and FF, so the TT figure cannot have come
from its reports. A ``make signoff`` of a clean checkout of commit 76edd99 rebuilt the same layout, with every
figure of ``runs/signoff.csv`` matched exactly, and its report reads +125.9 ps at TT and +179.0 ps at FF
(``setup_slack_func_TT_ns`` and ``setup_slack_func_FF_ns``), which the table now gives. Run r25's hold figures at
SS and TT were not compared with that run. Run r22's figures at TT and FF are those of its recorded sign-off at
commit 3999644 (``r21_full_run.rst``), which no later run has repeated.
