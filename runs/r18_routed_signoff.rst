Routed base with the clamp logic kept
=====================================

Run 18 took commit 5f3033f from synthesis to the final database on eight threads (``make route``, then
``make final``, which runs the repair stage), and through a recorded sign-off run. Runs r16 and r17 were
stopped in the clock tree stage after their placement reports, and their fixes went into run r18.

Placement and the two stopped runs
----------------------------------

With the clamp bit registers kept through the floorplan step, the netlist keeps 458 more registers and some
2,400 more cells than run r15, and the design starts at 45.78% on the frozen core. Run r16's placement report
showed the root level of the ``scan_en`` tree at 1.03 ns of slew at SS, against 0.32 ns:

.. code-block:: text

   scan_en_root_2_buffer/A               320.00 1028.10 -708.10 (VIOLATED)
   scan_en_root_3_buffer/A               320.00  922.35 -602.35 (VIOLATED)

The placement hook's ``repair_design`` had fixed one net of the tree and left the net from the input buffer
at the west edge to the four root buffers, which spans up to 270 um. Estimating the tree's nets before the
repair (run r17) changed nothing. A separate session on run r16's placed database, with the same commands,
found and fixed all four, so the cause lies in the state of the placement hook and was not found. The hook
now repeats that net every 50 um itself (12 repeaters in run r18), and run r18's placement report has no slew
miss.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
     - Run 18
   * - Placed setup, SS (ideal clocks)
     - +6.84 ps
     - -4.49 ps
     - -12.63 ps
   * - Leaf buffers moved, delay buffers in front of gates
     - 9, 37
     - 9, 24
     - 8, 42
   * - Hold buffers after the tree
     - 8,398
     - 9,831
     - 3,810
   * - Setup and hold after the tree
     - +1.79 ps, +10.0 ps
     - +0.14 ps, +10.0 ps
     - +0.19 ps, +10.0 ps
   * - Setup at the global route judgement, SS
     - -3.2 ps
     - -87.1 ps
     - -8.4 ps, TNS -0.081 ns
   * - Hold at the global route judgement, FF
     - +3.4 ps
     - +9.5 ps
     - -2.4 ps (``pix_data[30]``, with the flow's 28 ps port margin)
   * - Overflow
     - 0
     - 0
     - 0

The predictor's component select, now loaded through its own clock gate, no longer leads: the gate and the
``prep`` gate both got delay buffers in the tree script (``u_gate_comp`` 20.3 ps and ``u_gate_prep`` 38.1 ps
ahead of the mean register latency), and the ``prep_sum`` endpoints fell out of the worst ten. The worst paths
at global route run from ``u_inv_xform.inv_comp`` into the reconstruction's ``dc`` registers and from the
predictor's ``win5`` into the forward transform, both at -8.4 ps.

Detailed route and repair
-------------------------

Detailed routing took 1 h 9 min on eight threads and ended with no violation (646,768 um of wire, 849,037
vias, 32.5 GB peak). The sign-off's extraction of the filled routed database then failed its own parasitics
check on 42 nets:

.. code-block:: text

   fail SS: 42 of 91495 loaded nets have no or partial parasitics (unrouted or open?):
        u_coef_out.g_entry\[0\].u_entry_gate.u_icg_delay_1, ...

The nets are routed and their SPEF entries are complete. They are the output nets of the 42 delay buffers
in front of clock gates, and ``flow/post_cts.tcl`` gives each buffer and its net the same name. A Verilog
module keeps nets and instances in one name space, so the sign-off's netlist cannot hold both. The repair stage
now renames such nets (``_net`` appended) before anything else, which changes no shape.

With the sign-off's parasitics, the routed database missed setup by 11.3 ps and hold by 13.4 ps, and had 32 slew
and capacitance misses with the test inputs free. The repair stage, with the fixes of this run's commits
(database written before extraction, unchanged cells locked in legalisation, repair only where timing misses),
changed 107 cells:

.. code-block:: text

   [INFO RSZ-0038] Inserted 9 buffers in 12 nets.
   [INFO RSZ-0051] Resized 18 instances: 1 up, 0 up match, 0 down, 17 VT
   [INFO RSZ-0032] Inserted 73 hold buffers.
   eco_route: 107 cells new, moved or resized; wires of 130 nets destroyed

Its incremental detailed route never finished. The first attempt ran its three passes over the whole die in
incremental mode (1,283 and 609 markers after the first two, about 16 and 10 minutes) and stopped in the third
with a pin that had lost its access point, on a net that the stage had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_recon_loop.u_inv_xform.r15\[1\]\[118\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 176 DRT-1231

A second attempt also destroyed the wires of the nets on every unchanged cell within 1 um of a changed one
(2,085 cells, 3,711 nets). Its first pass ran more than three times as long as before, and it was stopped so
that the sign-off run below could finish in this session. That change is not committed. The next attempt
should destroy only the nets of the pins that the router names, and route again.

With no repaired database, the sign-off ran on the routed database itself: the filled database of detailed
routing, with the 42 nets renamed by a script that does what the repair stage does first, and streamed out by
the flow's final stage, in a scratch copy of the configuration that points at it
(``signoff run ... --record``).

Extraction and the patch shapes
-------------------------------

The routed database of run r11 was no longer in the build cache, so the claim that extraction drops the
detailed router's patch shapes was tested on run r18's ``5_2_route.odb``: the database was loaded, written as
DEF, extracted with the flow's rules and written as DEF again. Extraction does more than drop the patches. It
rewrites the wires of every net:

.. list-table::
   :header-rows: 1

   * - DEF of the routed database
     - Before extraction
     - After extraction
   * - Patch rectangles (``RECT``) in the net routing
     - 141,605
     - 0
   * - Routing points (``NEW``)
     - 1,549,377
     - 108,382
   * - Size
     - 94.6 MB
     - 48.8 MB

A database written after extraction therefore holds other wires than the router checked, which explains the
20,135 M2 minimum-area markers and the merged M2 segments of run r12. The repair stage now writes its
database before it extracts.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL vdcm_enc (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, clocks, record;
     open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

That verdict is from the run against the pending list of run r12: ``rtl``, ``routing``, ``ir``, ``drc`` and ``lvs``
failed only because their rows found nothing to fail, and ``record`` because runs/signoff.csv still held run
r12. With the pending list rewritten for this run, the recorded run (``--record``, eight cores) gave:

.. code-block:: text

   SIGNOFF OPEN vdcm_enc (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (repaired r11 database)
     - Run 18 (routed, before repair)
   * - Setup, func, SS
     - -22.5 ps, 5 endpoints
     - -12.0 ps, 8 endpoints (+130.7 ps at TT, +187.6 ps at FF)
   * - Hold, worst corner
     - -4.8 ps at FF, 3 endpoints
     - -0.7 ps at FF, 2 endpoints (+6.7 ps at SS, +4.3 ps at TT)
   * - Data slew over the Liberty limit
     - 6 pins, 0.36 ns
     - 32 pins, 0.425 ns
   * - Port skew at SS, clock slew at TT
     - 46.5 ps, 112.4 ps
     - 55.4 ps (31 ``u_pass_through.stage1`` registers), 91.6 ps (24 pins)
   * - Clock insertion at SS, skew over all registers
     -
     - 416 ps, 94.6 ps
   * - Routing rule markers, DRC, LVS
     - 30,155, 4 rules, 9 wires missing
     - 0, 0 (101 sampled windows), pass
   * - ``rtl`` check
     - 486 registers, 102 macro inputs differ
     - pass (10 of 35,075 points on random cycles)
   * - Static IR drop, VDD and VSS
     - 3.06%, 2.70%
     - 1.31% (9.2 mV), 2.53% (17.7 mV)
   * - Cells: synthesised, placed
     - 71,909, 86,182
     - 74,587, 90,894
   * - Wire length, utilisation after routing
     - 622,250 um, 49.9%
     - 646,768 um, 51.1%
   * - Power at TT on the workload
     - 73.5 mW
     - 74.8 mW

The clock tree holds 1,316 buffers (1,271 BUFx12 of the tree builder, 42 BUFx4f delay buffers in front of
gates, 3 input buffers) and 58 clock gates, counted on the nets marked as clock nets of the database. The
project's own checks pass on the routed database: scan shift through 16 chains of 10,701 flops, SLVT share
10.70%, the floorplan and scan targets, and the four-state reset simulation.

The worst setup path at SS is a clock gate enable. The ``u_pix_in`` gated tree carries three delay buffers from
the clock tree script, which moved the launching register later, while the capturing gate's clock pin sits
high in the tree:

.. code-block:: text

   Startpoint: u_pix_in.seg_odd$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_line_buf.u_gate_odd.u_icg (rising clock gating-check end-point clocked by clk)
     1    0.9782    0.0099    0.0242    0.2459 ^ u_pix_in.u_gate_seg.u_icg_delay_1/Y (BUFx4f_ASAP7_75t_R)
     1    1.0125    0.0099    0.0227    0.2685 ^ u_pix_in.u_gate_seg.u_icg_delay_2/Y (BUFx4f_ASAP7_75t_R)
     1    2.2009    0.0140    0.0249    0.2935 ^ u_pix_in.u_gate_seg.u_icg_delay_3/Y (BUFx4f_ASAP7_75t_R)
                    0.0185    0.0004    0.4526 ^ u_pix_in.seg_odd$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2   10.7407    0.1135    0.1116    0.5642 v u_pix_in.seg_odd$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    13   30.7108    0.1340    0.0824    0.8008 ^ _112552_/Y (AND3x4_ASAP7_75t_R)
                    0.0416    0.0087    1.1101 ^ u_line_buf.u_gate_odd.u_icg/ENA (ICGx1_ASAP7_75t_R)
                    0.0112    0.0001    1.1708 ^ u_line_buf.u_gate_odd.u_icg/CLK (ICGx1_ASAP7_75t_R)
                             -0.0689    1.0981   library setup time
                                       -0.0120   slack (VIOLATED)

The worst hold path at FF is a scan shift connection between two distant registers:

.. code-block:: text

   Startpoint: u_recon_loop.u_predictor.sad3[1][1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_line_buf.free_map[90]$_SDFF_PN1_ (rising edge-triggered flip-flop clocked by clk)
                                        0.2791   data arrival time
                    0.0118    0.0016    0.2766 ^ u_line_buf.free_map[90]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.2846   clock uncertainty
                                        0.2798   data required time
                                       -0.0007   slack (VIOLATED)

``make views`` ran on the same final database (``BUILD`` pointing at it, with a copy of the configuration that
points there too) and wrote the GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the constraints of both
modes at each corner, with all 54 of its own checks passing. Its constraints put the mean ``clk`` arrival,
measured with no driver on the pin, into ``set_clock_latency``.

Not done in this run: a repaired database, and so the closure of setup, hold and slew; the port skew of the
pass-through's first stage and the clock slew at the FIFO's reserved-count registers, which need the clock tree
script; a sign-off of the database that ``make`` writes, since the final database here was made from the routed
one by hand. The clock gate delay buffers keep their shared names in ``flow/post_cts.tcl``, which was left as it
is so that the stamps of this run's stages stay valid.
