Runs r41 and r42, both change orders on run r40
===============================================

Run r41 makes eco1 on the final database of run r40 (the base of the port mends), and run r42 makes eco2 on
run r41's, both in metal only with ``flow/eco_metal.tcl`` at commit d45b3fe. Neither script changed for the new
base: eco1 found the strap on the four selects, and eco2 found the same spare cells as on run r37.

.. code-block:: text

   eco1: strap loads chroma_sixth_other_hi_select/B, chroma_sixth_hi_select/B, chroma_sixth_other_select/B,
     chroma_sixth_row_select/B
   eco1: chroma_sixth_strap moved from chroma_sixth_strap_lo to chroma_sixth_strap_hi
   eco_metal: 1 nets rerouted, layers changed: M1 M2 M3 M4 V1 V2 V3
   eco2: 7 spare flops taken, the synchroniser pair spare_apb_0_4_SDFHx1 -> spare_apb_0_5_SDFHx1
   eco_metal: 88 nets rerouted, layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

eco1's route ended with no marker after two passes (2, 0) and eco2's after three (239, 6, 0). They took 22 and
24 minutes, against 4.6 and 9.8 minutes in runs r37 and r38, because each ran beside one or two sign-off runs.

eco1's recorded sign-off (``signoff run signoff/vdcm_enc.toml -D revision=eco1 --record``) passed every item,
with ``base_layers``, the clock tree, ports, pins and outline frozen (10 of 10 frozen items), and
``eco/touched_cells.py`` counted 4 cells touched:

.. code-block:: text

   SIGNOFF PASS vdcm_enc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     total          4 (limit 200)
   touched_cells: PASS 4 cells touched

Setup (+8.0 ps at SS), hold (+0.95 ps at FF), port skew (35.6 ps) and clock slew (39.1 ps) are those of the base.

eco2's recorded sign-off (``-D revision=eco2 --record``) passed every item as well, and ``eco/touched_cells.py``
counted 40 cells touched against eco1's netlist, all of them rewired (no cell added, removed, resized or
moved):

.. code-block:: text

   figures: ... power_mw=75.289 ... setup_slack_ns=0.007983 hold_slack_ns=0.001029 ...
   SIGNOFF PASS vdcm_enc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     total          40 (limit 200)
   touched_cells: PASS 40 cells touched

``make check-scan`` and ``make check-vt`` passed on both revisions' final databases (16 chains of 10,757 flops,
14.15% SLVT).

The eco2 sign-off's console log lost its first lines, because a second start of the same run, refused at once,
wrote to the same log file. The report that the sign-off writes holds every item, and the lines after its start
are in the log.
