Clamp bits and the component select at global route
===================================================

Run 15 took commit 86a46e9 from synthesis to global route on eight threads. It was the first run with the clamp
bits kept through synthesis (``(* keep *)`` in ``rtl/recon.sv``, 74,403 synthesised cells against 72,253 in run
r14). Global route ended the target, because setup missed by more than the stage's limit:

.. code-block:: text

   post_global_route: worst setup -87.1 ps, worst hold 9.5 ps
   Error: global_route.tcl, 121 post_global_route: setup slack -87.14096146181679 ps is below the limit of -60 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Synthesised cells
     - 72,253
     - 74,403
   * - Placed setup, SS (placement estimate)
     - +6.84 ps
     - -4.49 ps
   * - Setup and hold after the tree
     - +1.79 ps, +10.0 ps
     - +0.14 ps, +10.0 ps
   * - Hold buffers after the tree
     - 8,398
     - 9,831
   * - Setup at the global route judgement, SS
     - -3.2 ps, TNS -0.014 ns
     - -87.1 ps, TNS -0.370 ns
   * - Overflow, wire length
     - 0, 791,600 um
     - 0, 785,366 um

Eight of the ten worst endpoints are ``prep_sum`` registers of the predictor, launched by the component select
copy ``prep_comp`` that run r14 introduced. The copy sat on the free clock tree, whose root the tree builder had
delayed by three buffers to match the gated branches, so it was clocked at 504.8 ps while the ``prep_sum``
registers on the ``gclk_prep`` branch were clocked at 434.6 ps. The 70 ps of skew and a 56-load select net
decide the path:

.. code-block:: text

     2    2.14   38.29   70.62  575.41 v u_recon_loop.u_predictor.prep_comp[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    56   64.43   69.85   48.91  659.45 v place9392/Y (BUFx10_ASAP7_75t_L)
     1    5.54   36.88  126.81  786.26 v _079417_/Y (OA21x2_ASAP7_75t_SL)
   ...
                 14.83    0.55 1343.62 ^ u_recon_loop.u_predictor.prep_sum[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -87.14   slack (VIOLATED)

The other two are SRAM write data paths from ``u_recon.last_row`` into ``u_recon_buf.u_ram[1]`` (-25.7 ps),
each through a chain of eleven hold buffers that the repair after the tree and at global route added for the
macro's hold requirement.

Two more faults showed in the floorplan log. The floorplan step's dead logic removal took out the 17 clamp bit
registers that synthesis had kept, with the 2,433 comparator cells behind them (``Removed 2433 unused instances``),
so the layout had none of the clamp logic that the clamp flag change order needs. And the die sizing script
still derived the outline from the synthesised area, which gave 280.96 x 175.50 um against the 278.75 x 174.15
um frozen at RTL freeze.

Fixes for run r16:

* ``prep_comp`` loads through a clock gate of its own (``u_gate_comp``), on the cycle before the ``prep`` gate
  opens, so that it is clocked on a gated branch like the registers that it selects for.
* The floorplan hook ``flow/pre_floorplan.tcl`` marks the clamp bit registers so that dead logic removal keeps
  them and their cone, and ``flow/scan_swap.tcl`` clears the mark.
* ``flow/die_size.tcl`` keeps the outline of RTL freeze (5,082 sites by 629 rows) and reports the starting
  utilisation of the current netlist on it (45.78%).

Not run: detailed routing and every check after global route. The run's repair at global route reached -29.2 ps
before its hold repair and the incremental route that followed it, which left the -87.1 ps above.
