Register names kept through synthesis
=====================================

Run 13 took the frozen RTL (1544f79) to global route with the synthesis hook ``flow/synth_canonicalize.tcl``
given on make's command line (``make grt BUILD=... NUM_CORES=4 FLOW_ARGS=SYNTH_CANONICALIZE_TCL=...``), to see
whether the sign-off's ``rtl`` check passes on a placed netlist with it. The hook maps every inferred memory
to word registers as the RTL is read and ties undefined values to 0, so that synthesis neither widens the
words of register arrays (which renamed their registers) nor resolves the out-of-range reads of the QP tables
(which made some table registers constant or merged them). Run 11 has the cause in full.

The run used four threads, so its placement is not the one that ``make`` gives on eight.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (stock synthesis, eight threads)
     - Run 13 (with the hook, four threads)
   * - Synthesised cells
     - 71,909
     - 71,796
   * - Placed setup, SS (placement estimate)
     - -5.9 ps
     - -3.8 ps
   * - Setup and hold after the tree
     - +0.41 ps, +10.0 ps
     - +0.07 ps, +10.0 ps
   * - Hold buffers after the tree
     - 5,150
     - 7,065
   * - Setup at the global route judgement, SS
     - -20.6 ps, TNS -0.24 ns
     - -55.6 ps, TNS -0.50 ns
   * - Hold at the global route judgement, FF
     - +1.4 ps
     - -11.7 ps
   * - Overflow, wire length
     - 0, 758,179 um
     - 0, 804,113 um

The logic checks on the global route database
(``signoff run ... -D stage=5_1_grt --only size,equiv,rtl,structure``, with a copy of the configuration that
points at the run's folder) all passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  rtl          7 of 7 items passed, 408 s
           note: not a full proof: 10 of 33692 compare points rest on 20000 random cycles
                 (u_recon_loop.u_recon.g_rec[0].corner[10], u_recon_loop.u_recon.g_rec[0].dc[10], ...)

The worst global route paths are again from ``u_color_conv.phase`` into the predictor's ``prep_sum``
registers (-55.6, -50.1 and -49.9 ps). That path group now decides whether a run reaches detailed routing,
and the hook is committed for the next full run. Not run: detailed routing and every check after global route.
