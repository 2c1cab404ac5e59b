Runs r35 to r38, the metal-only route without the clock rule's markers
======================================================================

Runs r33 and r34 routed the change orders with two passes of the detailed router, because 425 markers on the
clock nets never cleared (see runs/r33_metal_only_eco.rst). eco2's 84 new nets needed more passes than that.
These four runs change how ``flow/eco_metal.tcl`` routes, and rebuild eco1 and eco2 on run r32's base each time,
eco2 on eco1's final database.

Cause of the clock markers
--------------------------

The 130 clock nets carry the clock tree's non-default rules (``CTS_NDR_*``), which keep the LEF width and double
the spacing on M1 to M7 (36 nm on M1 to M3 against 18 nm). In the base's DEF the segments that reach the clock
pins are marked ``TAPER``, under the LEF rule, which is how the base route reached the pins without a marker:

.. code-block:: text

   - clk ( PIN clk ) ( wire10893 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
         NEW M2 TAPER ( 6885 8451 ) ( 6996 * )
         NEW M1 TAPER ( 6885 8451 ) VIA12

The router evidently does not keep that mark when it reads a routed database, since after every metal-only route
only 676 of the 2,047 marks are left. It then checks the pin segments at the rule's spacing and marks them
against the supply rails. No pass removed those markers, and every pass after the first reworks each tile that
holds one.

Run r35, eco1 with the rule lifted
----------------------------------

The first fix took the rule off the 130 nets for the route and put it back afterwards, and the route ran until
no marker was left instead of stopping after two passes. eco1's route ended with no marker after its first pass,
in 10.0 minutes at 32.7 GB (32 minutes for two passes in run r33). The recorded sign-off (commit f204093)
passed, 29 checks, with every frozen item at 0 changes, setup +5.6 ps and hold +1.5 ps. It counted
``nets_rerouted`` = 130. The router had written every clock net back as a net without a rule, so with the rule
restored each of their segments read ``TAPER`` in the DEF (5,303 marks against 2,047). A script over the
sign-off's start and final DEFs found the segments of 129 clock nets the same but for the mark and their order.

Run r36, eco2 on run r35
------------------------

eco2 took 38 spare cells and changed 88 nets, with the event net now relayed by ``spare_grid_4_7_BUFx4f`` and
``spare_grid_2_7_BUFx4f`` (39.8 and 47.7 um from the third points). The router's passes counted 248, 15, 17 and
0 markers, in 17.6 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 248.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   eco_metal: 88 nets rerouted, layers changed: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5

Its sign-off (commit f204093, ``--record``) passed every item that had failed in run r34: routing, LVS,
electrical and crossings. It ended ``SIGNOFF FAIL`` only because the four rows of ``signoff/pending`` now had
nothing under them ("nothing fails under the pending row ...: remove the row"), and the rows were removed. Setup
was +5.3 ps, hold +1.5 ps and the worst slew 318.8 ps at ``_113006_/A``, as in the base. In run r34 the long
event net had run beside that pin's net and raised it to 329.0 ps. The sign-off's SPEF of run r34 showed 1.18 fF
of coupling from ``eco2_clamp_event_far`` to ``seg_pixels[99]``, whose driver is an INVx1.

Runs r37 and r38, the rules at the LEF spacing
----------------------------------------------

The stage now keeps the rules on their nets and sets the spacing of each of their 610 layer rules to the layer's
LEF spacing for the route, and back afterwards. The clock nets then keep their rule in the router, so their
segments are written back under it. eco1's route (run r37) ended with no marker after one pass in 4.6 minutes at
17.0 GB, and eco2's (run r38) counted 248, 18, 17 and 0 markers in 9.8 minutes at 17.1 GB. The final DEF of run
r37 holds 676 ``TAPER`` marks, the number that run r33 left after its two passes under the doubled rule. The
marks at the clock pins are therefore lost in every metal-only route, whatever the rule's spacing, and the
segments stay the same.

Both recorded sign-offs passed (``signoff run signoff/vdcm_enc.toml -D revision=eco1 -j 7 --record``, and the
same for eco2, at commit cd57a6c):

.. code-block:: text

   SIGNOFF PASS vdcm_enc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdcm_enc-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ============== ============== ============== ==============
Figure                          eco1, r33      eco1, r37      eco2, r34      eco2, r38
=============================== ============== ============== ============== ==============
Route passes, minutes           2, 32          1, 4.6         2, 31          4, 9.8
Router markers at the end       425            0              449            0
Sign-off routing markers        0              0              15             0
LVS shorts                      0              0              5              0
Setup at SS (ps)                +5.5           +5.5           +5.2           +5.3
Hold at FF (ps)                 +1.5           +1.5           +1.4           +1.5
Worst slew at SS (ps)           318.8          318.8          456.3          318.8
``nets_rerouted``               96             96             84             94
Cells touched                   4              4              36 spares      40
Wire length (um)                671,091        671,091        672,279        672,295
=============================== ============== ============== ============== ==============

eco1 gives the same figures as in run r33, since its one net routes the same way. In run r33 the 95 rerouted
nets beyond the strap were taken to be the marker nets, ripped up and routed in place. Run r37 had no marker and
counted the same 96, and a script over its start and final DEFs found the geometry of the strap alone changed
and the ``TAPER`` marks of 130 clock nets, so the count rests on those marks. eco2 counts its 88 changed nets
and 6 more, which were not identified. In run r34 the count was the 84 changed nets alone, because its start,
run r33, had already lost the marks. Its touched cells are the 38 spare cells taken into use and 2 base cells
with a moved input, the read data flop ``u_apb_regs.apb_prdata[0]`` and the load of ``pending_clear_qp`` in the
push start, ``_131696_`` (``eco/touched_cells.py``). ``make check-scan check-vt`` passed on both databases (16
chains, 10,736 flops; 10.80% SLVT). ``eco/touched_cells.py`` now files eco1's low strap tie, a base cell, under
the base cells rewired (1 spare cell used and 1 base cell rewired), with the same total. The worst hold at SS
was +3.1 ps, IR drop 2.58% on VSS and 1.32% on VDD, power 75.04 mW for eco2, and mutants 29 of 30 and 18 of 20
in control.

Release runs and stamps
-----------------------

The release runs of both revisions (``--release``, commit dc88356) passed, 30 checks each, with the record
check at 16 of 16.

The first ``make views`` after them found the base's repair stage changed and started it again, and it was
stopped at once. Its hash had been computed in run r32's build from a Makefile that make had read before commit
f4c2ce0 added ``flow/route_changes.tcl`` to the stage's inputs, while the stage itself ran with that file and
the committed content of every other input. A one-off script that recomputed each stage's hash from the committed
inputs matched the stored hash with the file left out of the list. The stamps of the repair, Vt swap and final
stages were then written again by make's own hash rules, with no stage run, and every stage's hash now matches
the committed inputs. The stopped stage deleted run r32's ``5_4_eco.log``, and the console log of that build still holds
its lines.

Clean checkout, run r39
-----------------------

``make signoff`` was started on a clean clone of commit 7fa2f4d with its own build folder. Every stage of the
base ran again, and its metrics files through global routing matched run r32's. The databases after filling,
repair and the Vt swap, and the final database, netlist, DEF and SDC were byte for byte equal to run r32's
(``cmp``). The final GDS differed in 1,632 bytes, and a one-off script that compares the GDS records found
them all in the 204 date records of the library and its structures. The run was stopped in the scan shift
check of ``signoff-base``, before any sign-off run, because the session had no time left for the base's and
the revisions' sign-offs.

Not run
-------

The clock nets were not checked against their doubled spacing after any of these routes; the sign-off holds
them to the LEF's. No run measured how much new wire lies at the LEF spacing beside a clock wire.
``make signoff`` and ``make views`` have not been completed from a clean checkout of release 1.1.
