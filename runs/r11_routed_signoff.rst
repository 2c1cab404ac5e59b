Routed design and first complete sign-off run
=============================================

Run 11 went on from the global route database of run 10 (RTL 1544f79, flow 8d1f96c) through detailed routing,
fill and stream-out on eight threads (``make final``), and then through one complete sign-off run in both modes
at SS, TT and FF (``signoff run signoff/vdcm_enc.toml --record``, eight cores). Its recorded figures stood in
``runs/signoff.csv`` until run 12 recorded its own.

Detailed routing
----------------

Detailed routing ended clean in 2 h 11 min on eight threads (32.8 GB peak). Pin access and the later passes
were quick, and most of the time went into the first three passes:

============ ========== ========
Pass         Violations Time
============ ========== ========
0            19,046     37.6 min
1            2,365      49.4 min
2            1,661      26.6 min
3            82         12.7 min
4 to 6       3, 3, 0    4.5 min
============ ========== ========

The router found no antenna violation, and the wire length is 622,308 um on M2 to M7 (758,179 um estimated at
global route).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL vdcm_enc (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.076478 ns (at least 0), u_color_conv.phase[4]$_SDFF_PN0_/QN to
                u_recon_loop.u_predictor.prep_sum[12]$_DFF_P_/D; 10 of 21741 endpoints miss, by 0.3758 ns in all
           fail hold/func/FF: -0.017333 ns (at least 0), pix_data[52] to u_pix_in.part1[52]$_DFF_P_/D;
                20 of 21733 endpoints miss, by 0.09253 ns in all
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.046763 ns (at most 0.04545), u_pix_in.part2[17]$_DFF_P_/CLK at 0.3627,
                mean 0.4095; 26 of 1150 port registers over
           fail slew/func/TT: 112.84 ps (at most 60), u_recon_loop.u_recon.last_row[229]$_DFF_P_/CLK; 10 of 10238
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 24 pins over; worst scan_en_branch_15_buffer/A 0.9178 ns (at most 0.32)
   ERROR ir           0 of 2 items passed
           error drop/VDD: power.sources: ['M9', 6.96, 20.0] lies on no wire of VDD

Each failure and its cause:

- Setup at SS misses by 76 ps on ten predictor endpoints. The worst path starts at ``u_color_conv.phase``,
  whose output fans out to 55 loads, and ends at ``prep_sum``, whose gated clock arrives 33 ps before the
  launching register's. Setup at TT and FF has 154 and 191 ps to spare.
- Hold misses by up to 17 ps at FF on the ``pix_data`` input registers, whose input budget starts at 0 ns.
  The flow's hold repair ran on the global route estimate and left these paths within 3 ps.
- The sixteen ``scan_en`` branch buffers see up to 0.92 ns of input slew. The trunk from the port buffer to
  them spans the die on one net, and the placement hook's repair step left it unbuffered.
- Clock slew at TT is 113 ps on ten ``u_recon.last_row`` registers, and 26 of the 1,150 port registers are
  clocked up to 47 ps before the mean arrival, against 45 ps.
- The IR drop analysis stopped because the feed points of the configuration had the two nets swapped (the
  points stood on the edges of the other net's straps). The points now sit on the strap centre lines (see
  Static IR drop in the design plan). With them, ``signoff run --only power,ir`` on the same database gave
  3.06% on VDD (21.4 mV at ``output764``, a pass-through output buffer at (147.0, 2.4) um in the channel
  between the macros) and 2.70% on VSS (18.9 mV at the FIFO macro ``u_coef_out.u_ram[1]``), against 3%.
- The ``rtl`` check fails on 486 registers' next states and 102 macro inputs, as on the global route
  netlist of run 10, while all 413 outputs are proved equal to the RTL.

The own checks passed on the final database (``make check-scan check-vt`` with the final database, and
``make check-floorplan check-xprop``): the scan shift simulation through all 16 chains (10,238 flops), the
SLVT share (10.77% of 86,182 cells), the floorplan and scan targets and the four-state reset simulation.

Register pairing in the rtl check
---------------------------------

The RTL check pairs registers by name, and synthesis renames two kinds of them:

- Yosys reads every unpacked array that is written in an ``always_ff`` block as a memory. For 22 arrays
  that are written whole, memory sharing then widens the words by two or four, and ``memory_map`` names one
  flop word per widened word, so the RTL's ``cg_hi[5][3]`` becomes ``cg_hi[1][18]``.
- The quantizer's QP tables are read out of range for ``qp_rem`` 6 and 7 and ``qp_div`` 12 to 15, which no
  QP from 0 to 71 gives. Synthesis resolves those X values, so bit 13 of the class-2 lanes' multiplier
  becomes a constant and its register is removed, and some offset registers are merged. The check cannot pair
  these and finds the downstream sums different.

A synthesis hook that maps the inferred memories to word registers as the RTL is read, and ties undefined
values to 0 (``memory_collect``, ``memory_map`` and ``setundef -zero`` in the flow's canonicalize step), was
tried on the same RTL in a separate build folder. The rtl check on that synthesised netlist passed with all
7 items (10,715 of 10,725 registers proved, the rest over 64 random runs), for 71,806 cells against
71,919. The hook changes the netlist, so it needs a new run from synthesis. Run 13 took it to global route.

The repair on the routed database is run 12.
