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
