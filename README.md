# vdcm_enc

vdcm_enc is the transform-mode encoder datapath of a VDC-M display stream encoder, one of two in a mobile
display controller. It takes RGB pixels two per cycle, forms 8x2 blocks, converts them to YCoCg-R, predicts each
component block from its reconstructed neighbours, transforms and quantizes the residual and sends the levels to
the entropy coder, one block every 16 cycles of a 1.1 GHz clock. It is implemented flat on ASAP7 with
OpenROAD-flow-scripts, with eight 256x128 and two 128x64 SRAM macros, and a 272-bit pass-through bus crosses it.

![Routed layout](doc/vdcm_enc_routed.png)

The picture shows the routed design of run r18 (SRAM row along the south edge, coefficient FIFO at the east
edge, fill cells in the empty rows, M8 and M9 hidden). It was drawn by `scripts/layout_picture.py --routed` from
the DEF of that database.

The design is routed and streamed to GDS, and it is not signed off. Run r18 (commit 5f3033f) took the base from
synthesis to a routed database with no router violation. Its sign-off run, on the routed database before the
repair stage with the 42 nets that shared an instance's name renamed (see the run record), passed routing, DRC,
LVS, equivalence with the synthesised netlist and with the RTL, crossings, IR drop, power, gate-level simulation
and the bench checks. It missed setup at SS by 12.0 ps on 8 endpoints, hold at FF by 0.7 ps on 2 scan shift
endpoints, the slew limit on 32 data pins, port skew on 31 pass-through registers and clock slew at TT on 24
registers. The repair stage met the first three in its own analysis with 107 changed cells, but its
incremental detailed route stopped with DRT-1231 on an untouched scan enable pin, so no repaired database
exists yet. Every miss is listed in
`signoff/pending` with its figure and cause, and `runs/signoff.csv` holds the figures of this run.

The two change orders (`eco1`, the chroma AC rounding offset, and `eco2`, the sticky clamp flag) are specified,
modelled and patched. Their netlist scripts add 106 and 34 cells on the placed base of run r18; on a placed base
of the RTL before the predictor's clock gate change (86a46e9) they were proved equal to the resynthesised
revisions by the sign-off's `equiv` and `rtl` checks. Their testbench passes 17 of 17 runs on each revision.
Neither has been applied to a routed database yet, so there is no ECO revision to sign off and no release.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput at 4,096 pixels, back-to-back slices | 16.0 cycles a block | 16.000 | r18 sign-off (bench), 5f3033f |
| Core clock, setup at SS with scan flops, clock gates, 5% OCV, 25 ps | 909 ps | -12.0 ps, 8 endpoints (clock gate enable of `u_line_buf.u_gate_odd`) | r18 sign-off, 5f3033f |
| Hold at SS, TT and FF | met | -0.7 ps at FF, 2 scan shift endpoints; +6.7 ps at SS, +4.3 ps at TT | r18 sign-off, 5f3033f |
| Clock tree | port skew within 5% of the period, sharp edges | port skew 55.4 ps at SS (limit 45.5) on 31 `u_pass_through.stage1` registers; clock slew 91.6 ps at TT (limit 60) on 24 registers; insertion 416 ps at SS | r18 sign-off, 5f3033f |
| Logic cells | about 50,000; sign-off allows 150,000 | 74,587 synthesised (72,241 logic cells), 90,894 placed | r18 sign-off, 5f3033f |
| Macro area | 11,958 um2 | 11,958.1 um2 | r18 sign-off |
| Outline | 1.6:1, 45% starting utilisation | 278.75 x 174.15 um (1.601:1), frozen at RTL freeze; 45.78% at the start, 51.1% after routing | r18 sign-off, `make check-floorplan` on r18 |
| SLVT share | at most 25% of cells | 10.70% of the final cells (of 90,894) | `make check-vt` on the r18 routed database |
| Coverage | 90% of lines and branches | 99.5% lines, 96.9% branches | r18 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30; 18 of 20 in control with the FIFO read check, 17 of 20 by the design's own bench alone | r18 sign-off |
| Final netlist equal to the synthesised one | proved | proved (equiv, 6 of 6 items) | r18 sign-off |
| Final netlist equal to the RTL | proved | proved; 10 of 35,075 compare points rest on 20,000 random cycles | r18 sign-off |
| Gate-level simulation of the final netlist | every bench run passes | 24 of 24 | r18 sign-off |
| Routing, DRC, LVS, antennas | clean | routing, DRC (101 sampled windows) and LVS pass; the kit has no antenna rules for the sign-off | r18 sign-off |
| Static IR drop | 3% per rail | VDD 1.31% (9.2 mV, FIFO macro), VSS 2.53% (17.7 mV, pass-through output buffers) | r18 sign-off |
| Power on the bench workload | | 74.8 mW at TT, of which 53.0 mW in the macros | r18 sign-off |
| Scan | every chain shifts | 16 chains, 10,701 flops | `make check-scan` on the r18 routed database |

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
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make synth`, `make floorplan`, `make place` | Runs the flow to each stage, redoing a stage only when its inputs' content changed |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design and the flow settings to the floorplan and scan targets |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | Clock tree, global routing, detailed routing, timing repair on the routed database with its sign-off parasitics, and the final database with its GDS |
| `make check-scan`, `make check-xprop`, `make check-vt` | Scan shift through every chain, four-state reset simulation, SLVT share; each has a `-fault` target that must fail |
| `make signoff` | Every revision from a clean checkout: the project's checks on the base's final database and its complete sign-off run (`make signoff-base`, add `--record` by hand for a recorded run), then `make eco1-signoff` and `make eco2-signoff` |
| `make eco1`, `make eco2` | The ECO revisions: the patched RTL copy, its synthesis, the change order on the previous revision's final database (`eco/eco1.tcl`, `eco/eco2.tcl` through the repair stage), the final database and GDS, in `build/vdcm_enc_eco1` and `build/vdcm_enc_eco2` |
| `make eco1-signoff`, `make eco2-signoff` | The project's checks and the sign-off run of a revision (`-D revision=eco1`), then the touched-cell count (`eco/touched_cells.py`, at most 200) |
| `make check-touched-fault` | Shows the touched-cell count failing on reports over the limit or without a figure |
| `make ci` | The test command: model checks, the sign-off checks lock, design, bench, coverage and mutants, the flow to placement, the equivalence of the placed netlist with the synthesised one, the early sign-off and every project check above with its fault target |
| `make views` | The hand-off views of a revision's final database (`BUILD=`, `SIGNOFF_VARS=` for an ECO revision): GDS, LEF, Liberty and SPEF at SS, TT and FF, the final netlist, and stand-alone SDC for each mode and corner |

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
- The repair stage (`make eco`) did not finish on the routed database of run r18. Its incremental detailed route
  stopped with DRT-1231 on a scan enable pin of an unchanged flop beside the repaired cells, and each of its
  first three passes visits the whole die (about 10 to 16 minutes each). The cause of the rule markers of run
  r12 is found and fixed: the stage wrote its database after extraction, which rewrites every net's wires.
  `make final` therefore stops at the repair stage until it routes the nets that the router names again.
- The clock gate delay buffers of `flow/post_cts.tcl` share their names with their output nets, which the
  sign-off's netlist cannot hold. The repair stage renames the nets, and the clock tree script was left as it is
  so that run r18's stages keep their stamps.
- The placement hook's `repair_design` does not see the long net from the `scan_en` input buffer to the root
  buffers, although the same command in a separate session does, so the hook repeats that net itself.
- The sign-off's LVS traces the GDS's metal and vias to the cells' pins only, because the kit has no LVS deck.
- Icarus cannot compile the RTL (unpacked array parameters), so the four-state reset check simulates the RTL as
  Yosys elaborates it.
- A slice much wider than the one before it runs below one block every 16 cycles until its first line is in.
