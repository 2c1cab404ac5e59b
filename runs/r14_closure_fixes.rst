Closure fixes to global route
=============================

Run 14 took the base from synthesis to global route with the fixes that the reports of runs r11 to r13 called for
(flow commit afb3cf1, eight threads):

* The predictor's neighbour multiplexers take their component select from a copy of their own. Synthesis had
  merged the predictor's launch counter with the equal one in the colour stage, so ``u_color_conv.phase`` at the
  west edge drove the selects of some 700 multiplexer inputs of ``prep_sum`` through a 55-load buffer tree. The
  copy has no reset, which keeps synthesis from merging it again.
* The placement hook builds ``scan_en`` in four levels (root, trunk, branch and leaf), so that no net of the tree
  spans the die.
* M8 straps at half the pitch of M9 (see run r15 for the drop analysis behind it).
* After the clock tree, leaf buffers whose registers lie more than 20 um from them on average move to the centre of
  their registers, clock gates whose registers run more than 20 ps ahead of the mean latency get up to three delay
  buffers in front of them, and the capture registers of the input ports get 20 ps more hold uncertainty for the
  flow's own repairs.
* The synthesis hook that keeps register names (run r13).

The run was stopped after the global route judgement, because the next run (r15) keeps the clamp bits through
synthesis and became the base.

Results
-------

The ``phase`` to ``prep_sum`` path group, which led every run from r11 to r13, is gone:

.. code-block:: text

   post_global_route: worst setup -3.2 ps, worst hold 3.4 ps
   worst slack max -3.18
   tns max -13.85
   Startpoint: u_recon_loop.u_inv_xform.inv_comp[0]$_SDFF_PN0_  ...  -3.18 slack (VIOLATED)

The tree hook moved 9 leaf buffers (the ``g_rec``, ``gclk_prep``, ``gclk_front`` and ``gclk_back`` leaves among
them) and put 37 delay buffers in front of 16 clock gates. The most delayed were the pixel input gates
(``u_gate_part0`` 66 ps early, ``u_gate_seg`` 67 ps, ``u_gate_part2`` 61 ps at the first round); after three rounds
no gate was more than 33 ps early. The hold uncertainty went to 528 input port registers. Hold repair after the
tree then inserted 8,398 buffers, against 7,065 in run r13.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Synthesised cells
     - 71,796
     - 72,253
   * - Placed setup, SS (placement estimate)
     - -3.8 ps
     - +6.8 ps
   * - Setup and hold after the tree
     - +0.07 ps, +10.0 ps
     - +1.79 ps, +10.0 ps
   * - Hold buffers after the tree
     - 7,065
     - 8,398
   * - Setup at the global route judgement, SS
     - -55.6 ps, TNS -0.50 ns
     - -3.2 ps, TNS -0.014 ns
   * - Hold at the global route judgement, FF
     - -11.7 ps
     - +3.4 ps
   * - Overflow, wire length
     - 0, 804,113 um
     - 0, 791,600 um

Global routing used 34.3% of M2, 29.2% of M3 and 3.9% of M7.

Not checked: detailed routing and every sign-off check after global route. The placement database of this run was
taken from the complete ``3_5_place_dp.odb`` after a second make started in the same folder deleted the stage's log
while the placement hook was writing its report; the log survives in the make output.
