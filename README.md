# vdcm_enc

vdcm_enc is the transform-mode encoder datapath of a VDC-M display stream encoder, one of two in a mobile
display controller. It takes RGB pixels two per cycle, forms 8x2 blocks, converts them to YCoCg-R, predicts each
component block from its reconstructed neighbours, transforms and quantizes the residual and sends the levels to
the entropy coder, one block every 16 cycles of a 1.1 GHz clock. It is implemented flat on ASAP7 with
OpenROAD-flow-scripts, with eight 256x128 and two 128x64 SRAM macros, and a 272-bit pass-through bus crosses it.

![Routed layout](doc/vdcm_enc_routed.png)

The picture shows the routed design of run r11 (SRAM row along the south edge, coefficient FIFO at the east
edge, fill cells in the empty rows, M8 and M9 hidden). It was drawn by `scripts/layout_picture.py --routed` from
the final DEF.

The design is routed and streamed to GDS, and it is not signed off. The RTL is frozen at 1544f79 (see RTL
freeze in the design plan). Run r11 routed the global route database of run r10 clean and went through a
complete sign-off run in both modes at SS, TT and FF. Routing, DRC, LVS, equivalence, gate-level simulation,
crossings, power and the bench checks passed, and setup at SS (-76.5 ps), hold, the `scan_en` slew, two clock
tree figures, the `rtl` check and the drop analysis failed. Run r12 repaired the routed database (`make eco`)
and went through the recorded sign-off run: setup rose to -22.5 ps and hold to -4.8 ps, but the repaired
database breaks routing rules that run r11 kept, and its GDS lost nine M2 wires. Every miss of run r12 is
listed in `signoff/pending` with its figure and cause. The next full run starts from synthesis, with the hook
that keeps register names.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput at 4,096 pixels, back-to-back slices | 16.0 cycles a block | 16.000 | r11 sign-off (bench), RTL 1544f79 |
| Core clock, setup at SS with scan flops, clock gates, 5% OCV, 25 ps | 909 ps | -22.5 ps, 5 endpoints (-76.5 ps before the repair, r11) | r12 sign-off, flow 2f10861 |
| Hold at SS, TT and FF | met | -4.8 ps at FF, 3 `pix_data` input endpoints (-17.3 ps in r11) | r12 sign-off, flow 2f10861 |
| Clock tree | port skew within 5% of the period, sharp edges | port skew 46.5 ps (limit 45.5), clock slew 112.4 ps at TT (limit 60) on ten registers | r12 sign-off |
| Logic cells | about 50,000; sign-off allows 150,000 | 71,909 synthesised (69,641 without buffers and ties), 86,182 placed | r07 synthesis, r11, 1544f79 |
| Macro area | 11,958 um2 | 11,958.1 um2 | r11 sign-off, 1544f79 |
| Outline | 1.6:1, 45% starting utilisation | 278.75 x 174.15 um (1.601:1), 45.01%; 49.9% after routing | r07 floorplan, r11 sign-off |
| SLVT share | at most 25% of cells | 10.77% of the final cells (9,286 of 86,182) | `make check-vt` on the r11 database |
| Coverage | 90% of lines and branches | 99.5% lines, 96.9% branches | r11 sign-off, RTL 1544f79 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | r11 sign-off, RTL 1544f79 |
| Final netlist equal to the synthesised one | proved | proved (equiv, 6 of 6 items) | r11 sign-off |
| Final netlist equal to the RTL | proved | 413 of 413 outputs proved; 486 registers' next states differ (register names, see Known gaps); passes with the synthesis hook at global route | r11 sign-off; r13 global route |
| Gate-level simulation of the final netlist | every bench run passes | 24 of 24 (synthesised and final netlists, four starts each) | r11 sign-off |
| Routing, DRC, LVS, antennas | clean | r11: routing, DRC and LVS pass. r12: 30,155 routing rule markers, 9 M2 wires missing from the GDS, 4 DRC rules broken in the sampled windows. The kit has no antenna rules for the sign-off, and the router's check found 0 | r11 and r12 sign-off |
| Static IR drop | 3% per rail | VDD 3.06% (21.4 mV, at the pass-through output buffers on the south edge), VSS 2.70% | r12 sign-off |
| Power on the bench workload | | 73.5 mW at TT, of which 53.0 mW in the macros | r11 sign-off |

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

- Three mutants survive the bench while both bars pass (29 of 30, and 17 of 20 in control, in the CI run of
  commit 8b27fcb). None of them can be seen at the ports, by the arguments below, which were reasoned from the
  RTL and not proved. Bit 6 of the busy slice counter
  matters only with 64 slices open, and the core accepts at most 22 one-block slices behind a held output. The
  quantizer's row tag without reset differs only in the cycle after reset, while its valid bit is low. The
  inverse transform's component tag loaded on the wrong row keeps the value that the other row of the same
  component loaded one cycle before. The fourth survivor of earlier runs, a FIFO macro enabled while idle, is
  now killed by the read check that `tb/vdcm_enc_checks.sv` binds to the macro model.
- The forward and inverse transforms each carry a copy of the four-term compressor sum, and the quantizer and
  dequantizer each a carry-save tree of the same form. They were left as they are at RTL freeze.
- No mode times a change of `scan_en` between shift and capture, because both modes hold it constant. Its tree
  takes some 600 ps at SS in the placement estimate, against the 10 ns test period.
- The `rtl` check fails on the database of run r11 (486 registers' next states, 102 macro inputs), while it
  proves all 413 outputs equal to the RTL. Synthesis widens register arrays that are written whole into wide
  words, which renames their flops, and it resolves the X of the quantizer's out-of-range QP table reads into
  constant and merged flops. The hook `flow/synth_canonicalize.tcl` prevents both, and the check passed with it on
  the global route netlist of run r13, but no routed database has it yet.
- The repair stage (`make eco`) left 30,155 routing rule markers and DRC markers on the database of run r12,
  although its detailed route reported none, and the stream-out of that database dropped nine M2 wires. The
  cause is not found, so the stage's result must be checked by the sign-off before it is handed off. Its
  incremental detailed route also reroutes the whole die (1 h 28 min in run r12).
- The sign-off's LVS traces the GDS's metal and vias to the cells' pins only, because the kit has no LVS deck.
- Icarus cannot compile the RTL (unpacked array parameters), so the four-state reset check simulates the RTL as
  Yosys elaborates it.
- A slice much wider than the one before it runs below one block every 16 cycles until its first line is in.
