Run r31, base with spare cells
==============================

Run r31 is the base of release 1.1, built from synthesis at commit c9148b5 with the chroma offset select and
the spare cell groups of the plan's Spare cells section. The section was reviewed before the run, and findings
S1 to S7 of the design review changed the scripts first (flops unmarked, spare flops stitched in pairs, BUFx2
reserve, the Vt swap stage parting the strap, a metal-only change order stage).

Floorplan and placement
-----------------------

The floorplan hook built the select on the synthesised netlist:

.. code-block:: text

   chroma_offset: 296 loads of the offset registers, 84 new offset nets, 8 loads to copy
   chroma_offset: summary: 149 cells added, 0 removed, 216 nets changed
   chroma_offset: strap chroma_sixth_strap tied low by chroma_sixth_strap_lo, chroma_sixth_strap_hi spare

After global placement the spare groups went in beside their registers:

.. code-block:: text

   spare_cells: clamp group at (237, 89) um, beside 17 clamp registers
   spare_cells: APB group at (10, 45) um, beside 105 APB registers
   spare_cells: grid point (259, 129) um is on a macro
   spare_cells: 347 spare cells in 33 groups, 23 of them on the grid, each group with its tie cell

The first placement stopped in the placement repair on ``ODB-0372 Attempt to disconnect iterm
chroma_sixth_strap_lo/L of dont_touch net chroma_sixth_strap``, because the strap net is marked as well as its
tie. The second stopped on ``EST-0104 inconsistent parasitics state``, because the strap was parted after the
parasitics were estimated. ``flow/strap.tcl`` now lifts the net's mark for the change, and each repair step
estimates its parasitics after parting the strap and again after tying it. Both stops came before the resize
step wrote its database, and the run went on from global placement with the fixed scripts.

The placed database passed the checks that the plan asks for before the full run (``signoff run
signoff/vdcm_enc.toml -D stage=3_place --only structure,equiv,rtl,crossings,gatesim,bench --out
build/signoff/place11 -j 6``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 41 s
           note: constant outputs that are listed: 13
           note: unread inputs that are listed: 19
   PASS  bench        16 of 16 items passed, 67 s
   PASS  crossings    7 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  gatesim      24 of 24 items passed, 305 s
   PASS  rtl          7 of 7 items passed, 409 s

The structure check listed only the 32 port entries that release 1.0 has, so the spare cells need no
``[[allow]]`` entry. ``make check-scan`` on the same database shifted every chain:

.. code-block:: text

   scan_shift_sim: chain lengths 711, 710, 710, 710, 710, 710, 710, 710, 710, 710, 710, 710, 710, 710, 710, 85
   scan_shift_sim: PASS (16 chains, 10736 flops)

After the clock tree every one of the 35 spare flops hung on a leaf buffer of the free ``clk`` register tree or
of the ``pclk`` tree, none on a root net or behind a clock gate.

Timing through the flow
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
   * - Placement (strap tied in the report)
     - -2.8 ps
     - -12.9 ps (before the clock tree)
   * - Clock tree, after repair
     - +0.8 ps
     - +10.0 ps
   * - Global route
     - -11.1 ps
     - +2.3 ps
   * - Routed, sign-off parasitics, strap parted
     - -34.7 ps
     - +2.1 ps

In run r25 the routed database read -76.7 ps of setup and -9.3 ps of hold in the same report. The repair stage
resized or added 177 cells and routed the design again.

Metal-only trial of eco1
------------------------

While the repair stage ran, ``flow/eco_metal.tcl`` with ``eco/eco1.tcl`` was tried on a copy of the routed and
filled database, before its repair. The change order moved the strap and left every cell as it was:

.. code-block:: text

   eco1: chroma_sixth_strap moved from chroma_sixth_strap_lo to chroma_sixth_strap_hi
   eco_metal: every cell keeps its master, place and orientation
   eco_metal: wires of 1 changed nets destroyed
       Completing 30% with 240 violations.
   [ERROR DRT-1231] Pin u_recon_loop.u_fwd_xform.row6\[0\]\[5\]$_DFF_P_/SE does not have access point

The router's first pass visits every tile of the die even for one net (about 2 minutes for each tenth, at
33 GB), and with the fill in place it met 240 markers and lost the access points of an untouched scan enable
pin, as the repair stage did in run r18. The trial was stopped to keep memory for the repair stage's route. The
stage now takes the fill out before the route, notes every filler and puts it back with its master, place and
orientation, and checks the cells again. A pin that loses its access points has its net listed and rerouted in
another attempt, up to four, as in the repair stage. Whether these two changes let the change order route
cleanly was not tried before the end of this session.

eco2 with the event from the clamp registers
--------------------------------------------

``eco/eco2.patch`` now registers the clamp event from the clamp bit registers, a cycle after they load. The
eco2 bench ran on that RTL (``eco/run_tb.sh eco2 eco_clamp_flag eco_clamp_clear eco_reset_core eco_reset_apb
clamp_row0``) and passed all five runs. The netlist script ``eco/eco2.tcl`` was tried on the placed database of
run r31, not on a routed one: it took 7 spare flops and 29 spare gates, all from the clamp and APB groups but
one NOR2x1 from the nearest grid group, 58 um away, because the APB group's four NOR2x1 were used first. The
synchroniser pair ``spare_apb_0_4`` and ``spare_apb_0_5`` passed the script's check that the first stage feeds
only the second stage's SI. Neither change order has been routed or signed off yet.

Route, repair and first sign-off
--------------------------------

The repair stage's full route took about 31 minutes a pass and reached 0 markers after seven passes. In the
flow's extraction, with the strap parted, the route left -15.7 ps of setup and +1.6 ps of hold, and the Vt swap
stage swapped 76 cells to reach +5.6 ps and +1.6 ps. ``make check-scan check-vt`` on the final database passed
(16 chains, 10,736 flops; 10.80% SLVT of 91,101 cells).

The recorded sign-off (``signoff run signoff/vdcm_enc.toml --out build/signoff/vdcm_enc -j 8 --record`` at
commit ee0f052) was still running when the session's time for runs ended. Of its finished checks, slack,
electrical, corners, parasitics, equiv, structure, crossings, bench, coverage, lvs, placement, macros, size and
design passed, and one failed:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 395 s
           fail pins: 694 supply pins are on no net of their kind (global_connect ties cells that were added
           late): chroma_sixth_strap_hi/VDD, chroma_sixth_strap_hi/VSS, chroma_sixth_strap_lo/VDD, ...

The 347 failing cells are the spare gates, buffers and ties and the two strap ties, the cells that are marked
do-not-touch. ``global_connect`` skips a marked cell (ODB-0383), so their supply pins never reached a net, while
the 35 unmarked spare flops were connected. ``flow/spare_cells.tcl`` now lifts each mark, connects VDD and VSS
and marks the cell again. On run r31's placed database that left none of the 382 new cells unconnected. The
fix reruns the base from placement, which was not done in this session, so run r31 is not signed off.

Not finished
------------

The rebuild with the supply fix, its sign-off and release runs, and the metal-only builds of eco1 and eco2 are
still to come.
