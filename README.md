# vdcm_enc

vdcm_enc is the transform-mode encoder datapath of a VDC-M display stream encoder, one of two in a mobile
display controller. It takes RGB pixels two per cycle, forms 8x2 blocks, converts them to YCoCg-R, predicts each
component block from its reconstructed neighbours, transforms and quantizes the residual and sends the levels to
the entropy coder, one block every 16 cycles of a 1.1 GHz clock. It is implemented flat on ASAP7 with
OpenROAD-flow-scripts, with eight 256x128 and two 128x64 SRAM macros, and a 272-bit pass-through bus crosses it.

![Routed layout](doc/vdcm_enc_routed.png)

The picture shows the final design of run r40, the base built from the RTL of commit 430bf85 with the flow of
commit d45b3fe (SRAM row along the south edge, coefficient FIFO at the east edge, fill cells in the empty rows,
M8 and M9 hidden). It was drawn by `scripts/layout_picture.py --routed` from the DEF of that database.

Run r40 is the base of the current RTL. Its APB port answers an access held through `presetn` with the reset
values and errors of the register map, a slice that starts in the clk cycle after ENABLE falls takes the geometry
held while ENABLE was 1, and the SRAM macros' setup and hold checks carry the 10% margin of their typical-only
Liberty. Its recorded sign-off (commit d45b3fe) ends in `SIGNOFF PASS`. The base carries 347 spare cells in 33
groups, each group with its own tie cell, and the eco1 offset select, built in and held off by a tie cell. Both
change orders are made on it in metal only: the same cells in the same places, fill included, with only metal and
via layers changed (see Spare cells in the plan). eco1 (run r41) moves the strap of the offset select from its low
tie to the spare high tie. eco2 (run r42) takes spare flops and gates into use on eco1's database. Their results
are in the first table below.

The layouts of release 1.1's candidate, built from commit 44b57ae, carry both port faults and were checked
against the macros' Liberty checks without the margin. Their base, run r32, was built from synthesis at commit 151e9b7,
its repair stage with the route procedures that commit f4c2ce0 moved into `flow/route_changes.tcl`, and ends in
`SIGNOFF PASS` in its recorded run (commit 3546291) and in its release run (commit d04048b). eco1 (run r37)
moves the strap of the offset select from its low tie to the spare high tie and touches 4 cells by
`eco/touched_cells.py`. eco2 (run r38) takes 7 spare flops and 31 spare gates into use and rewires 2 base cells,
40 cells touched. Both end in `SIGNOFF PASS` in their recorded runs (commit cd57a6c) with `base_layers`, the
clock tree, ports, pins and outline frozen, and in their release runs (commit dc88356). Release 1.1 is not
declared.

Release 1.0 is commit 8089039, and it stays buildable from that commit. Its base (run r25) has no spare cells
and no offset select, and its change orders add and resize cells: eco1 (run r28) added 117 cells and swapped 49
to SLVT, and eco2 (run r30) added 39 cells and resized one, so each would need new base masks. Both revisions
end in `SIGNOFF PASS` in a run with `--release` (the base at commit a833a1e, the ECO revision at commit
8089039), and `make views` built and checked the views of both.

## Targets and results

The SRAM macros have a typical Liberty view only, which every corner uses with the 10% margin, so the setup,
hold and power figures below are estimates.

### Layouts of the current RTL

The base (run r40) was built from the RTL of commit 430bf85 with the flow of commit d45b3fe, and its recorded
sign-off ran at commit d45b3fe.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput at 4,096 pixels, back-to-back slices | 16.0 cycles a block | 16.000 | r40 sign-off, d45b3fe (bench) |
| Core clock, setup at SS with scan flops, clock gates, 5% OCV, 25 ps, SRAM delays and checks +10% | 909 ps | +8.0 ps; +122.9 ps at TT, +174.6 ps at FF | r40 sign-off, d45b3fe |
| Hold at SS, TT and FF | met | +0.95 ps at FF, +9.6 ps at SS, +8.2 ps at TT | r40 sign-off, d45b3fe |
| Clock tree | port skew within 5% of the period, clock slew at TT within 60 ps | port skew 35.6 ps (limit 45.5), clock slew 39.1 ps; insertion 419.0 ps at SS | r40 sign-off, d45b3fe |
| Slew and capacitance | Liberty and SDC limits | none over | r40 sign-off, d45b3fe |
| Logic cells | about 50,000; sign-off allows 150,000 | 74,686 synthesised (72,327 logic cells), 91,349 placed | r40 sign-off, d45b3fe |
| Macro area | 11,958 um2 | 11,958.1 um2 | r40 sign-off, d45b3fe |
| Outline | 1.6:1, 45% starting utilisation | 278.75 x 174.15 um (1.601:1), frozen at RTL freeze; 45.8% at the start, 51.3% after routing | r40 sign-off, d45b3fe; `make check-floorplan` |
| SLVT share | at most 25% of cells | 14.15% of the final cells (of 91,349) | `make check-vt` on the r40 final database |
| Coverage | 90% of lines and branches | 99.5% lines, 97.0% branches | r40 sign-off, d45b3fe |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30; 18 of 20 in control with the FIFO read check, 17 of 20 by the design's own bench alone | r40 sign-off, d45b3fe |
| Final netlist equal to the synthesised one | proved | proved (equiv, 6 of 6 items) | r40 sign-off, d45b3fe |
| Final netlist equal to the RTL | proved | proved; the next state of 10 of 35,153 compare points rests on 20,000 random cycles | r40 sign-off, d45b3fe |
| Gate-level simulation of the final netlist | every bench run passes | 24 of 24 | r40 sign-off, d45b3fe |
| Routing, DRC, LVS, antennas | clean | routing (0 markers), DRC and LVS pass; the kit has no antenna rules for the sign-off | r40 sign-off, d45b3fe |
| Static IR drop | 3% per rail | VSS 2.53% (17.7 mV), VDD 1.31% (9.2 mV, FIFO macro) | r40 sign-off, d45b3fe |
| Power on the bench workload | | 75.3 mW at TT, of which 53.0 mW in the macros, 5.9 mW in the clock and 1.5 mW leakage | r40 sign-off, d45b3fe |
| Scan | every chain shifts | 16 chains, 10,757 flops | `make check-scan` on the r40 final database |
| eco1 revision | signed off at the base targets in metal only, at most 200 cells touched | on run r40's database (run r41): `SIGNOFF PASS` with `base_layers` frozen, 4 cells touched, 1 net changed on M1 to M4 and V1 to V3; setup +8.0 ps at SS, hold +0.95 ps at FF, port skew 35.6 ps, clock slew 39.1 ps | r41 sign-off (eco1), 9847e84 |
| ECO revision (eco2 on eco1) | the same | on run r41's database (run r42): `SIGNOFF PASS` with `base_layers` frozen, 40 cells touched, all rewired, 88 nets rerouted on M1 to M7 (89 by the sign-off's count); setup +8.0 ps at SS, hold +1.0 ps at FF, port skew 35.6 ps, clock slew 39.1 ps, IR drop 2.53%, 75.3 mW | r42 sign-off (eco2), 0d816f4 |

### Layouts of commit 44b57ae (release 1.1 candidate, before the port mends)

These layouts were signed off with the 10% margin on the macros' delays only, not on their setup and hold
checks.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput at 4,096 pixels, back-to-back slices | 16.0 cycles a block | 16.000 | r32 sign-off, 3546291 (built at 151e9b7) (bench) |
| Core clock, setup at SS with scan flops, clock gates, 5% OCV, 25 ps | 909 ps | +5.6 ps; +144.6 ps at TT, +193.4 ps at FF | r32 sign-off, 3546291 (built at 151e9b7) |
| Hold at SS, TT and FF | met | +1.6 ps at FF, +3.1 ps at SS, +4.9 ps at TT | r32 sign-off, 3546291 (built at 151e9b7) |
| Clock tree | port skew within 5% of the period, clock slew at TT within 60 ps | port skew 31.6 ps at FF (limit 45.5), clock slew 54.4 ps; insertion 415.3 ps at SS | r32 sign-off, 3546291 (built at 151e9b7) |
| Slew and capacitance | Liberty and SDC limits | none over (worst 0.319 ns against 0.32 ns) | r32 sign-off, 3546291 (built at 151e9b7) |
| Logic cells | about 50,000; sign-off allows 150,000 | 74,587 synthesised (72,241 logic cells), 91,101 placed | r32 sign-off, 3546291 (built at 151e9b7) |
| Spare cells | for metal-only change orders | 347 spare cells and 33 tie cells in 33 groups, 46.6 um2 (0.44% of the cell area), 55 nW of leakage at TT; the offset select 104 cells | `make report-spares` on the r32 placed database |
| Macro area | 11,958 um2 | 11,958.1 um2 | r32 sign-off, 3546291 (built at 151e9b7) |
| Outline | 1.6:1, 45% starting utilisation | 278.75 x 174.15 um (1.601:1), frozen at RTL freeze; 51.2% after routing | r32 sign-off, 3546291 (built at 151e9b7) |
| SLVT share | at most 25% of cells | 10.80% of the final cells (of 91,101) | `make check-vt` on the r32 final database |
| Coverage | 90% of lines and branches | 99.5% lines, 96.9% branches | r32 sign-off, 3546291 (built at 151e9b7) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30; 18 of 20 in control with the FIFO read check, 17 of 20 by the design's own bench alone | r32 sign-off, 3546291 (built at 151e9b7) |
| Final netlist equal to the synthesised one | proved | proved (equiv, 6 of 6 items) | r32 sign-off, 3546291 (built at 151e9b7) |
| Final netlist equal to the RTL | proved | proved; the next state of 10 of 11,207 registers rests on 64 random runs of 20,000 cycles | r32 sign-off, 3546291 (built at 151e9b7) |
| Gate-level simulation of the final netlist | every bench run passes | 24 of 24 | r32 sign-off, 3546291 (built at 151e9b7) |
| Routing, DRC, LVS, antennas | clean | routing (0 markers), DRC (258 rules) and LVS pass; the kit has no antenna rules for the sign-off | r32 sign-off, 3546291 (built at 151e9b7) |
| Static IR drop | 3% per rail | VSS 2.58% (18.1 mV), VDD 1.32% (9.2 mV, FIFO macro) | r32 sign-off, 3546291 (built at 151e9b7) |
| Power on the bench workload | | 75.0 mW at TT, of which 53.0 mW in the macros, 6.0 mW in the clock and 1.4 mW leakage | r32 sign-off, 3546291 (built at 151e9b7) |
| Scan | every chain shifts | 16 chains, 10,736 flops (35 of them spare) | `make check-scan` on the r32 final database |
| eco1 revision | signed off at the base targets in metal only, at most 200 cells touched | on run r32's database (run r37): `SIGNOFF PASS` with `base_layers` frozen, 4 cells touched, 1 net changed on M1 to M4 and V1 to V3; setup +5.5 ps at SS, hold +1.5 ps at FF, port skew 31.6 ps, worst clock slew 54.4 ps | r37 sign-off (eco1), cd57a6c |
| ECO revision (eco2 on eco1) | the same | on run r37's database (run r38): `SIGNOFF PASS` with `base_layers` frozen, 40 cells touched (38 spare cells taken into use, 2 base cells rewired), 88 nets changed on M1 to M6; setup +5.3 ps at SS, hold +1.5 ps at FF, port skew 31.6 ps, worst slew 318.8 ps, IR drop 2.58%, 75.0 mW | r38 sign-off (eco2), cd57a6c |

### Release 1.0 (commit 8089039)

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput at 4,096 pixels, back-to-back slices | 16.0 cycles a block | 16.000 | r25 sign-off, 91689e5 (built at cc26dd3) (bench) |
| Core clock, setup at SS with scan flops, clock gates, 5% OCV, 25 ps | 909 ps | +8.1 ps; +125.9 ps at TT, +179.0 ps at FF | r25 sign-off, 91689e5 (built at cc26dd3); TT and FF from the sign-off of a clean checkout of 76edd99 |
| Hold at SS, TT and FF | met | +12.6 ps at FF, +25.9 ps at SS, +18.6 ps at TT | r25 sign-off, 91689e5 (built at cc26dd3) |
| Clock tree | port skew within 5% of the period, clock slew at TT within 60 ps | port skew 43.6 ps at SS (limit 45.5), clock slew 53.4 ps; insertion 425.1 ps at SS, 86.7 ps spread; 1,324 buffers, 58 gates | r25 sign-off, 91689e5 (built at cc26dd3) |
| Slew and capacitance | Liberty and SDC limits | none over (worst 0.314 ns against 0.32 ns) | r25 sign-off, 91689e5 (built at cc26dd3) |
| Logic cells | about 50,000; sign-off allows 150,000 | 74,587 synthesised (72,241 logic cells), 93,619 placed | r25 sign-off, 91689e5 (built at cc26dd3) |
| Macro area | 11,958 um2 | 11,958.1 um2 | r25 sign-off, 91689e5 (built at cc26dd3) |
| Outline | 1.6:1, 45% starting utilisation | 278.75 x 174.15 um (1.601:1), frozen at RTL freeze; 45.8% at the start, 51.6% after routing | r25 sign-off, 91689e5 (built at cc26dd3) |
| SLVT share | at most 25% of cells | 10.65% of the final cells (of 93,619) | `make check-vt` on the r25 final database |
| Coverage | 90% of lines and branches | 99.5% lines, 96.9% branches | r25 sign-off, 91689e5 (built at cc26dd3) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30; 18 of 20 in control with the FIFO read check, 17 of 20 by the design's own bench alone | r25 sign-off, 91689e5 (built at cc26dd3) |
| Final netlist equal to the synthesised one | proved | proved (equiv, 6 of 6 items) | r25 sign-off, 91689e5 (built at cc26dd3) |
| Final netlist equal to the RTL | proved | proved; the next state of 10 of 11,186 registers rests on 64 random runs of 20,000 cycles | r25 sign-off, 91689e5 (built at cc26dd3) |
| Gate-level simulation of the final netlist | every bench run passes | 24 of 24 | r25 sign-off, 91689e5 (built at cc26dd3) |
| Routing, DRC, LVS, antennas | clean | routing (0 markers), DRC (258 rules) and LVS pass; the kit has no antenna rules for the sign-off | r25 sign-off, 91689e5 (built at cc26dd3) |
| Static IR drop | 3% per rail | VDD 1.31% (9.2 mV, FIFO macro), VSS 2.66% (18.6 mV, a clock leaf buffer in the south channel) | r25 sign-off, 91689e5 (built at cc26dd3) |
| Power on the bench workload | | 75.1 mW at TT, of which 53.0 mW in the macros and 5.9 mW in the clock | r25 sign-off, 91689e5 (built at cc26dd3) |
| Scan | every chain shifts | 16 chains, 10,701 flops | `make check-scan` on the r25 final database |
| eco1 revision | signed off at the base targets, at most 200 cells touched | on run r25's database (run r28): `SIGNOFF PASS`, 166 cells touched (117 added, 49 resized); setup +9.0 ps at SS, hold +11.3 ps at FF, port skew 44.9 ps, worst slew 297.1 ps | r28 sign-off (eco1), a833a1e; release run 969e84e |
| ECO revision (eco2 on eco1) | the same | on run r28's database (run r30): `SIGNOFF PASS`, 40 cells touched against eco1 (39 added, 1 resized); setup +10.0 ps at SS, hold +10.3 ps at FF, port skew 42.7 ps, worst slew 298.9 ps, IR drop 2.66%, 75.1 mW | r30 sign-off (eco2) and release run, 8089039 |

`NUM_MODES` is 4. The first synthesis, at the planned six modes, counted 74,113 cells. Every count since is above
the 50,000-cell estimate, so the fewest modes that the architecture accepts come nearest it.

## Required tools

- `signoff`, the sign-off command installed on the machine. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) with OpenROAD and Yosys (with `read_slang`).
- Verilator 5 and Icarus Verilog, Python 3 with the `klayout` module (`$PYTHON_EXE`), Tcl.

## Use

| Command | What it does |
|---|---|
| `make model` | Checks the bit-exact model and its cases, and runs the line buffer's cycle-level model |
| `make bench` | Builds the testbench with Verilator and runs its fourteen runs |
| `make synth`, `make floorplan`, `make place` | Runs the flow to each stage, redoing a stage only when its inputs' content changed |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design and the flow settings to the floorplan and scan targets |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock tree, global routing, detailed routing, timing repair on the routed database with its sign-off parasitics, and the final database with its GDS, after a stage that swaps cells of failing paths to SLVT |
| `make check-scan`, `make check-xprop`, `make check-vt` | Scan shift through every chain, four-state reset simulation, SLVT share; each has a `-fault` target that must fail |
| `make signoff` | Every revision from a clean checkout: the project's checks on the base's final database and its complete sign-off run (`make signoff-base`, add `--record` by hand for a recorded run), then `make eco1-signoff` and `make eco2-signoff` |
| `make eco1`, `make eco2` | The ECO revisions: the patched RTL copy, its synthesis, the change order in metal only on the previous revision's final database (`eco/eco1.tcl`, `eco/eco2.tcl` through `flow/eco_metal.tcl`, which routes only the changed nets), the final database and GDS, in `build/vdcm_enc_eco1` and `build/vdcm_enc_eco2` |
| `make eco1-signoff`, `make eco2-signoff` | The project's checks and the sign-off run of a revision (`-D revision=eco1`), then the touched-cell count (`eco/touched_cells.py`, at most 200) |
| `make report-spares` | The spare cells of a database (`CHECK_DB=`) by group and type, with their area, leakage and power at TT |
| `make check-touched-fault` | Shows the touched-cell count failing on reports over the limit or without a figure |
| `make ci` | The test command: model checks, the sign-off checks lock, design, bench, coverage and mutants, the flow to placement, the equivalence of the placed netlist with the synthesised one, the early sign-off and every project check above with its fault target |
| `make views` | The hand-off views of the base and of the ECO revision (eco2), each after its final stage: GDS, LEF, Liberty and SPEF at SS, TT and FF, the final netlist, and stand-alone SDC for each mode and corner, in `build/vdcm_enc/views` and `build/vdcm_enc_eco2/views`. `make eco1-views` builds eco1's |

`.ci/run` calls `make ci`. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The design plan (specification, floorplan and clocking), the interface specification, the design review and the integration guide |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact Python model, case generator and checks, line buffer cycle model |
| `tests/cases/` | Test vectors written by `model/gen_cases.py` |
| `tb/` | Self-checking testbench and the project's model of the 128x64 SRAM |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings by stage and the Tcl hooks |
| `signoff/` | Sign-off configuration with a file for each revision, and the specification's locked limits |
| `designs/` | Design descriptions of the ECO revisions for the sign-off |
| `eco/` | RTL and testbench patches of the change orders, their netlist scripts and the touched-cell count |
| `scripts/` | The project's own checks and the layout picture script |
| `runs/` | Run table and one record for each run that decided something |

## Known gaps

- Three mutants survive the bench while both bars pass (29 of 30, and 17 of 20 in control by the design's own
  bench alone, in run r18). None of them can be seen at the ports, by the arguments below, which were reasoned
  from the RTL and not proved. Bit 6 of the busy slice counter matters only with 64 slices open, and the core
  accepts at most 22 one-block slices behind a held output. The quantizer's row tag without reset differs only
  in the cycle after reset, while its valid bit is low. The inverse transform's component tag loaded on the
  wrong row keeps the value that the other row of the same component loaded one cycle before. A fourth, a FIFO
  macro enabled while idle, is killed only by the read check that `tb/vdcm_enc_checks.sv` binds to the macro
  model, which the sign-off runs as an extra bench (18 of 20 with it). At a release only the design's own
  bench counts.
- The forward and inverse transforms each carry a copy of the four-term compressor sum, and the quantizer and
  dequantizer each a carry-save tree of the same form. They were left as they are at RTL freeze.
- No mode times a change of `scan_en` between shift and capture, because both modes hold it constant. Its tree
  takes some 600 ps at SS in the placement estimate, against the 10 ns test period.
- The clock gate delay buffers of `flow/post_cts.tcl` share their names with their output nets, which the
  sign-off's netlist cannot hold. The repair stage renames the nets.
- The repair stage repairs to 25 ps of setup and 15 ps of hold by estimate and routes only the nets of changed
  cells. The route of those nets takes back much of the margin: in run r40 the repaired design read -49.2 ps
  after its route, and the Vt swap stage that follows brought it to +8.0 ps, with launch registers among the
  swapped cells. The stage repairs hold only where it misses, so the base keeps +0.9 ps of hold by the flow's
  extraction.
- The repair stage mends two kinds of clock tree miss on the routed tree (a late leaf of port registers, and SRAM
  clock pins on a slow register leaf), with thresholds taken from run r40 alone. The clock tree stage's own
  threshold for a late leaf (30 ps by its placement estimate) let run r40's leaf through, and it was not changed,
  because that would rebuild the base from the tree.
- A metal-only change order routes with the clock nets' non-default rules at the LEF spacing, and sets them
  back afterwards, because the router reads the base's clock pin segments under the doubled spacing and marks
  them against the supply rails (425 markers that no pass removed in runs r33 and r34). New wires can therefore
  run at the LEF spacing beside a clock wire. The router also drops the `TAPER` mark of the clock pin segments
  that it writes back (676 marks left of the base's 2,047), with the same shapes. The sign-off holds those nets
  to the LEF's spacing, and their doubled spacing was not checked after a change order.
- The clock tree script's latency estimate reads the south-channel leaves of the second pass-through stage 30 to
  43 ps after the mean, while a separate openroad session on the same tree database, with the same placement
  estimate, reads them 48 to 67 ps after it. The cause was not found, so the script's threshold for driving a leaf
  from one level higher (30 ps) was set from the sign-off's reading of run r21, not from a measured offset.
- Each full route of the base takes about 34 GB at eight threads (33.6 GB in run r32), so a full route and a
  sign-off run (about 14 GB) cannot share a 48 GB machine. In run r26 the kernel stopped the route. The
  metal-only route of a change order takes about 17 GB (runs r37 and r38). `make signoff` runs every stage and
  sign-off one after the other, which took about six hours from a clean checkout for release 1.0.
- In run r40 the base's detailed route took 2 hours 17 minutes, against about 60 minutes in run r32, with about
  as many hold buffers (11,495 and 11,005 after the tree). The cause was not found.
- The repair stage's timing repair runs without pin swaps or gate clones, because in run r40 it swapped the strap
  of the offset select onto another pin and cloned a select, which the database refuses for the marked strap
  net. One attempt of that run stopped in the stage's legalisation on one resized cell (DPL-0036), which did not
  recur and was not looked into.
- The repair stage's search for port registers (through buffers only) repeats the loop of the clock tree
  script's search (through any cell). Sharing one procedure would change an input of the clock tree stage and
  rebuild the base from there, so both stay.
- The repair stage's estimate of a repaired net misses its routed slew. It repairs the nets that miss on their
  routed wires again with 40% of margin and a buffer at least every 30 um, a setting taken from one run (r40).
  Six pins still missed after its route in run r40 (up to 348.8 ps), and the Vt swap stage swapped their drivers.
- The placement hook's `repair_design` does not see the long net from the `scan_en` input buffer to the root
  buffers, although the same command in a separate session does, so the hook repeats that net itself.
- The sign-off's LVS traces the GDS's metal and vias to the cells' pins only, because the kit has no LVS deck.
- Icarus cannot compile the RTL (unpacked array parameters), so the four-state reset check simulates the RTL as
  Yosys elaborates it.
- A slice much wider than the one before it runs below one block every 16 cycles until its first line is in.
- `start_window` cannot see at the ports that CTRL 0 and WIDTH 32 reach the core in one transfer. That they merge
  is shown only by the RTL before the mend failing that variant with a 32-pixel slice. The sweep also relies on
  the bench's clocks repeating their phase, every 10,000 clk cycles at the default periods.
- `apb_reset_hold` checks the error response of writes held through `presetn`, but not whether a held write to a
  read-write register takes effect, and it does not hold reads of STATUS or CLAMP_FLAG through the reset.
