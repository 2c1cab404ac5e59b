Corrected chain stitch
======================

Run 10 took the frozen RTL (commit 1544f79) from synthesis to global routing with the corrected chain stitch of
commit 8d1f96c (``make final`` on eight threads). Detailed routing started after global routing but was stopped
at the end of the working session, so this record ends at global route.

The placed netlist was first checked on its own: a placement of the same commit in a separate build folder on
four threads passed the sign-off equivalence and structure checks, and the clean-clone CI run at 20c41e0
passed the equivalence check on its placed database (6 of 6 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (rewired netlist)
     - Run 10
   * - Placed setup, SS (placement estimate, ideal clocks)
     - -6.7 ps, TNS -0.027 ns
     - -5.9 ps, TNS -0.024 ns
   * - Placed hold, FF
     - -14.6 ps
     - -14.6 ps
   * - Setup after the tree and repair, SS
     - +0.01 ps
     - +0.41 ps
   * - Hold buffers after the tree
     - 5,285
     - 5,150
   * - Setup after repair at global route, SS
     - -2.2 ps
     - -0.2 ps
   * - Setup at the judgement after legalisation, SS
     - -59.3 ps, TNS -0.48 ns
     - -20.6 ps, TNS -0.24 ns
   * - Hold at the judgement, FF
     - +3.3 ps
     - +1.4 ps
   * - Overflow
     - 0
     - 0
   * - Wire length at global route
     - 766,606 um
     - 758,179 um

The worst paths at global route are the same two groups as in run 9, from ``u_color_conv.phase`` into the
predictor's ``prep_sum`` registers and from ``u_inv_xform.inv_comp`` into the reconstruction's ``latest_dc``
registers:

.. code-block:: text

   worst slack max -20.55
   tns max -243.75
   worst slack min 1.39
   Endpoint: u_recon_loop.u_predictor.prep_sum[13]$_DFF_P_     -20.55   slack (VIOLATED)
   Endpoint: u_recon_loop.u_recon.latest_dc[6]$_DFF_P_         -17.80   slack (VIOLATED)

Both start at registers whose outputs fan out widely (``phase`` selects the colour row, ``inv_comp`` tags the
component), and both lose setup in the legalisation after the last repair. They are the first candidates for
the repair step on the routed database.

Not checked: detailed routing and every check after it.

Logic checks on the global route database
-----------------------------------------

The sign-off's logic checks were run on the global route database through the configuration's stage variable
(``signoff run signoff/vdcm_enc.toml -D stage=5_1_grt --only size,equiv,rtl,structure,crossings,gatesim``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  crossings    7 of 7 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  gatesim      24 of 24 items passed, 416 s
   FAIL  rtl          4 of 6 items passed, 661 s
           fail registers: 486 of 10451 registers' next states differ from the RTL: u_color_conv.half_co[1][0], ...
           fail macros: 102 of 1260 macro inputs differ from the RTL: u_coef_out.u_ram[1].u_macro/wd_in[0], ...

The bench passes on the synthesised and the routed-to-be netlist from every start, and the netlist is proved
equal to the synthesised one. The ``rtl`` check proves all 413 outputs and every register's clock and reset
equal to the RTL, but fails on the next states of 486 registers and on 102 macro inputs. Its notes say that
310 registers of the RTL and 407 of the netlist found no partner, among them ``u_quant.level10`` and
``u_coef_out.cg_hi`` (two-dimensional arrays), so the failing points may come from registers that were not
paired. This was not settled here.
