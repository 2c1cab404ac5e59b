============================
vdcm_enc integration guide
============================

The vdcm_enc block is delivered as one flat hard block on ASAP7. The die is 278.75 x 174.15 um, with its long
edges north and south and a margin of 2.16 um around the core. It holds eight SRAM macros in a row along the
south edge and two at the east edge.
Signals route on M1 to M7, and the power grid reaches M9. The display controller holds two instances, each
coding one 8x2 block every 16 cycles of its 1.1 GHz core clock. A 272-bit pass-through bus crosses each instance
north to south with two register stages.

You integrate the block from its views alone. The behaviour at the ports is given in the vdcm_enc interface
specification, and the sizes, margins and runs behind the figures below are in the vdcm_enc design plan and
``runs/``.


Placing the instances
=====================

Both instances use the same cell (``vdcm_enc``), the same GDS and the same LEF. Pins sit on the die boundary.
The abstract blocks all layers that the block uses over the whole outline, and no top-level wire can cross an
instance. A signal that must pass an instance uses the pass-through bus or goes around it.

.. list-table::
   :header-rows: 1
   :widths: 44 12 10 34

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``pix_valid``, ``pix_ready``, ``pix_sof``, ``pix_eol``, ``pix_data[59:0]``
     - West
     - M4
     - North half
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - West
     - M4
     - South half
   * - ``qp_*``, ``coef_*``
     - East
     - M4
     - North of the SRAM row
   * - ``pt_in[271:0]``
     - North
     - M5
     - Middle third
   * - ``pt_out[271:0]``
     - South
     - M5, M7
     - The 20 um channel between the macro groups

Take the exact pin shapes from the LEF. The GDS contains the SRAM macros as empty cells, because the kit ships
no layout for its fakeram macros. Your GDS merge must therefore allow empty cells named ``fakeram*``.

The pass-through bus is placed for a stack of the two instances. ``pt_out`` of the northern instance faces
``pt_in`` of the southern one. If you connect them directly, the wire between the two instances gets what both
port budgets leave of the cycle (figures from the Port budgets table below)::

    909 - 100 (clock to output) - 284 (inside, output) - 347 (inside, input) - 37 (setup) - 25 (uncertainty)
        = 116 ps

The 116 ps must also cover any amount by which the registers of the receiving instance are clocked ahead of
those of the sending one. Hold across the same connection is met while the receiving registers are clocked no
more than 8 ps plus the wire delay after the sending ones, because both sides are constrained for a change at
0 ps.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Port
     - Period
     - Requirement
   * - ``clk``
     - 909 ps (1.1 GHz)
     - Setup uncertainty 25 ps, hold uncertainty 8 ps. Clocks all units except the APB registers.
   * - ``pclk``
     - 10 ns
     - Asynchronous to ``clk``. Same uncertainties.
   * - ``rst_n``
     - Asynchronous
     - Active low, held low for at least 3 ``clk`` cycles. Synchronised inside on both edges.
   * - ``presetn``
     - Asynchronous
     - Active low, held low for at least 3 ``pclk`` cycles. Synchronised inside on both edges.

The two clocks must stay asynchronous to each other at the top. The crossings between them are all inside the
block, where they are synchronised and bounded by the block constraints. Do not time paths between ``clk`` and
``pclk`` through an instance. Treat both resets as asynchronous inputs, with a false path for hold and at most
one period of their clock from the pin to the first synchroniser stage, as the block constraints do. What each
reset does at the ports is given in the interface specification, section Resets.

Each clock reaches the registers through the clock tree of the block. The port budgets count from the mean
clock arrival at those registers, which lies later than the clock pin by the insertion delay below. To balance
the top-level tree against an instance, deliver ``clk`` to its pin earlier than to the top-level registers by
that amount. The figures are measured on the final layout from the clock pin, with no driver on the pin, and
they are written into the constraints of each corner as ``set_clock_latency``.

.. list-table::
   :header-rows: 1

   * - Mean register clock arrival
     - SS
     - TT
     - FF
   * - ``clk``
     - 419.0 ps
     - 315.4 ps
     - 257.6 ps
   * - ``pclk``
     - 87.8 ps
     - 62.8 ps
     - 49.0 ps

The table gives the sign-off run of run r40, with the BUFx2 driver of the sign-off constraints on the pin, so
the constraints that ``make views`` writes without that driver carry slightly smaller figures. The sign-off
holds the port registers within 5% of the period (45.5 ps) of the mean. In run r40 no port register of ``clk`` is
more than 35.6 ps from the mean.

In functional mode ``test_mode`` and ``scan_en`` must be held at 0. In scan shift both are 1, both clocks run
at 10 ns, and the block shifts 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds the ``pclk``
flops, and the other fifteen hold the ``clk`` flops.


Port budgets
============

A budget is the delay outside the block, counted from the mean register clock arrival in the same instance.
The inputs are assumed to be driven by a BUFx2_ASAP7_75t_R, and the outputs to drive 5 fF. For hold, an input
may change 0 ps after the mean arrival, and an output is held for 0 ps after it. All ports are registered next
to their pins, and no output depends combinationally on an input.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 16 17 17

   * - Interface
     - Clock
     - Outside (ps)
     - Inside, input to register (ps)
     - Inside, register to output (ps)
     - Ports
   * - Pixels
     - ``clk``
     - 365
     - 482
     - 419
     - ``pix_*``
   * - Coefficients
     - ``clk``
     - 365
     - 482
     - 419
     - ``coef_*``
   * - QP
     - ``clk``
     - 455
     - 392
     - 329
     - ``qp_*``
   * - Pass-through
     - ``clk``
     - 500
     - 347
     - 284
     - ``pt_in``, ``pt_out``
   * - APB
     - ``pclk``
     - 5,000
     - 4,938
     - 4,875
     - ``apb_*``
   * - Test, functional mode
     - ``clk``
     - 273
     -
     -
     - ``test_mode``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
   * - Test, functional mode
     - ``pclk``
     - 3,000
     -
     -
     - ``scan_in[15]``, ``scan_out[15]``
   * - All ports in scan shift
     - both
     - 3,000
     -
     -
     - all but the clocks and resets

The inside shares follow from the period less the budget, the uncertainty and the setup (37 ps) or the clock to
output time (100 ps) at SS.


Pass-through bus
================

In functional mode ``pt_out`` equals ``pt_in`` as sampled two rising edges of ``clk`` earlier. The first
register stage sits in the middle of the north edge and the second in the channel between the macro groups at
the south edge, which gives the bus a whole cycle between them to cross the die. Neither stage has a reset or
an enable. The bus keeps running through both resets and whatever the block settings are. Both stages are
frozen in the ECO revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Clock
     - Content
   * - ``u_pass_through.stage1[271:0]``
     - ``clk``, free
     - ``pt_in`` of the previous cycle
   * - ``u_pass_through.stage2[271:0]``
     - ``clk``, free
     - ``stage1`` of the previous cycle, drives ``pt_out``

Note that both stages are scan flops. During scan shift ``pt_out`` shows chain data, not ``pt_in``.


Power
=====

The block is fed from the chip grid through its M9 straps. Its grid has M1 and M2 rails, and straps on M5 to M9,
with M8 at a 10.8 um pitch and M9 at 21.6 um, both 1.6 um wide. The drop analysis places the supply only at the
points where the chip grid is expected to land, 28 points a rail on the M9 strap centre lines, which you must
connect:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VSS
     - 6.16, 49.36, 92.56, 135.76, 178.96, 222.16, 265.36
     - 20.0, 63.2, 106.4, 149.6
   * - VDD
     - 8.16, 51.36, 94.56, 137.76, 180.96, 224.16, 267.36
     - 20.0, 63.2, 106.4, 149.6

Coordinates are those of the block, with the die origin at its lower left corner. If the package bump map
places the chip grid elsewhere, the drop analysis of the block must be repeated with those points.

The block is allowed 3% of the 0.7 V supply, 21 mV on each rail, measured from these points. Drops add across
levels. The drop of the chip grid from the bumps down to the feed points comes on top of that of the block, and
it must fit in what the chip allows beyond the block share. The analysis assumes 2.5 mW for each 256x128 macro
and 1 mW for each 128x64 macro.

.. list-table::
   :header-rows: 1

   * - Static drop, VDD and VSS
     - Grid
     - Source
   * - 3.06% (21.4 mV) and 2.70% (18.9 mV)
     - M8 and M9 at 21.6 um
     - Sign-off run of run r12
   * - 1.31% (9.2 mV) and 2.43% (17.0 mV)
     - M8 at 10.8 um, M9 at 21.6 um
     - Grid analysis on the layout of run r11 (design plan, Static IR drop)
   * - 1.31% (9.2 mV) and 2.54% (17.7 mV)
     - M8 at 10.8 um, M9 at 21.6 um
     - Sign-off run of run r19
   * - 1.31% (9.2 mV) and 2.63% (18.4 mV)
     - M8 at 10.8 um, M9 at 21.6 um
     - Sign-off run of run r22
   * - 1.31% (9.2 mV) and 2.66% (18.6 mV)
     - M8 at 10.8 um, M9 at 21.6 um
     - Sign-off run of run r25
   * - 1.31% (9.2 mV) and 2.53% (17.7 mV)
     - M8 at 10.8 um, M9 at 21.6 um
     - Sign-off run of run r40

On the layout of run r40 the worst VDD point is the FIFO macro at the east edge (268.2, 116.6 um) and the worst
VSS point lies beside the clock leaves of the second pass-through stage at the south edge (147.1, 4.3 um). On the
bench workload the block draws 75.3 mW at TT, 53.0 mW of it in the macros (sign-off run of run r40), which is about
108 mA a rail at 0.7 V.


Views
=====

``make views`` writes the hand-off views of both delivered revisions and checks them. It runs the base's
flow to its final database first and writes ``build/vdcm_enc/views``, then builds the ECO revision (eco1 on
the base's final database, eco2 on eco1's) and writes ``build/vdcm_enc_eco2/views``. The parasitics of each
come from the sign-off extraction of that revision's layout. To rewrite the views of one revision from a final
database that is already built, you pass its build folder and its sign-off variant::

    make views
    make views BUILD=build/vdcm_enc_eco2 SIGNOFF_VARS="-D revision=eco2"

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``vdcm_enc.gds``
     - Layout, with the SRAMs as empty cells
   * - ``vdcm_enc.lef``
     - Abstract, with the used layers blocked over the outline
   * - ``vdcm_enc.v``
     - Final netlist, without fill and tap cells
   * - ``vdcm_enc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the functional mode, one corner each
   * - ``vdcm_enc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of the final layout, as extracted for sign-off
   * - ``vdcm_enc_func_ss.sdc`` and the other five
     - Constraints of each mode (``func``, ``shift``) at each corner
   * - ``SHA256SUMS``
     - Checksums of the files above

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Supply
     - Temperature
   * - SS
     - ASAP7 SS
     - 0.63 V
     - 100 C
   * - TT
     - ASAP7 TT
     - 0.70 V
     - 25 C
   * - FF
     - ASAP7 FF
     - 0.77 V
     - 0 C

The views assume the margins of the block sign-off, which are the clock uncertainties above and the following
derates:

* 5% on-chip variation, early and late, on cell and net delays.
* 10% on the SRAM macros' delays and on their setup and hold checks, because their Liberty has a typical view
  only and is used at all three corners.

The kit has one set of extraction rules, and the three SPEF files hold the same parasitics.

Each constraints file stands alone and sources nothing. Its clocks are ideal, with the measured latency of its
corner, and its port budgets count from that latency. The clock pins have no driving cell, because your tree
drives them. Read it with the netlist and the SPEF of the same corner to check the ports of an instance against
their budgets. The paths inside the block are timed by the block sign-off with propagated clocks, not at the
top.

Each timing model was written in a session with the libraries of its corner only, because with several
corners loaded the fast model takes the clock to output time of the slow corner. It was written with no driving
cell on any input. A driver would be counted into the arcs of its input, and your netlist counts its own driver
as well. The arcs include the clock insertion of the block, which the model carries as clock tree path arcs of
``clk`` and ``pclk``. Time the models with propagated clocks. With ideal clocks the timer counts from the inner
clock edge of the model, and in a session of several corners it takes that edge from the model of the first
corner.

``make views`` checks the views after writing them. It reads the netlist, the SPEF and each constraints file in
a plain OpenSTA session. All loaded nets must be annotated, both clocks must be ideal and no endpoint may be
unconstrained. It then wraps one instance of the models in a small top, where the clock to output time of three
ports must fall from SS to TT to FF. The rule stops when the sign-off extraction read another database than the
one in ``BUILD``.


Special cases
=============

The timing models cover the functional mode only, in which ``test_mode`` and ``scan_en`` are held at 0 and have
no arcs. The resets have setup arcs only. In scan shift ``scan_en`` selects the scan path of the flops, which the
functional model does not contain. Time shift at the top from the netlist, the SPEF and the shift constraints.
Note that the clock gate of the kit (ICGx1) passes no rising edge in OpenSTA while SE is held at 1.
The gated registers are then unclocked in shift unless you remove the ``when`` condition from the
``combinational_fall`` arc of the gate in a copy of the Liberty, as ``make views`` and the sign-off do.

The ECO revisions keep the ports, the pins, the clock tree, the grid and the pass-through flops of the base, and
their views differ from the base only inside the outline.

From release 1.1 on, both change orders are made in metal only on the base's layout. Every cell of the base,
fill and spare cells included, keeps its master, place and orientation in both revisions, so the base masks
of the transistor, implant and contact layers serve all three. A change order may change the signal wires and
vias from M1 to M7 (V1 to V6 between them). In release 1.1 eco1 changes M1 to M4 and V1 to V3, and eco2 changes
M1 to M6 and V1 to V5. V7, M8 and M9 and the power grid do not change. The base carries 347 spare cells in 33 groups (beside the
clamp stage, beside the APB registers, beside each quantizer lane and on a grid over the logic), each group with
its own tie cell. Their 35 spare flops are in the scan chains and on the free clock trees, so a change order
that uses them changes neither the chains nor the clock tree. The spare cells load the clock and scan paths of
the base like other flops and are otherwise quiet. The constraints are the same in all revisions. The
measured latencies and the timing models come from the layout of each revision, and you must use the set of the
revision that you integrate.
