# vdcm_enc

vdcm_enc is the transform-mode encoder datapath of a VDC-M display stream encoder, one of two in a mobile
display controller. It takes RGB pixels two per cycle, forms 8x2 blocks, converts them to YCoCg-R, predicts each
component block from its reconstructed neighbours, transforms and quantizes the residual and sends the levels to
the entropy coder, one block every 16 cycles of a 1.1 GHz clock. It is implemented flat on ASAP7 with
OpenROAD-flow-scripts, with eight 256x128 and two 128x64 SRAM macros, and a 272-bit pass-through bus crosses it.

![Placed layout](doc/vdcm_enc_placed.png)

The picture shows the placed design of run r10 at commit 8d1f96c (SRAM row along the south edge, coefficient
FIFO at the east edge, supply straps above M3 hidden). It was drawn by `scripts/layout_picture.py` from a DEF
written from the placed database.

The design is not signed off, and no routed database or GDS exists yet. The RTL is frozen at 1544f79 (see RTL
freeze in the design plan). Run r09 reached detailed routing, but the sign-off equivalence check then showed
that the chain stitch in placement had rewired some functional nets. With the stitch corrected (8d1f96c), run
r10 reached global routing with no overflow and -20.6 ps of setup at SS, and its netlist passes the sign-off's
equivalence, gate-level simulation, structure and crossings checks. Detailed routing of this design takes two
to three hours on eight threads (run r09), so the next full run goes on from the global route database to GDS
and then through a complete sign-off run.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput at 4,096 pixels, back-to-back slices | 16.0 cycles a block | 16.000 | `signoff run --only bench`, 20c41e0 |
| Core clock, setup at SS with scan flops, clock gates, 5% OCV, 25 ps | 909 ps | -5.9 ps, TNS -0.024 ns, placed (ideal clocks) | r10 placement, 8d1f96c |
| Hold at FF | met | -14.6 ps before the clock tree (repaired after it) | r10 placement, 8d1f96c |
| Logic cells | about 50,000; sign-off allows 150,000 | 71,909 synthesised (69,641 without buffers and ties) | r07 synthesis, 1544f79 |
| Macro area | 11,958 um2 | 11,958.1 um2 | r07 synthesis, 1544f79 |
| Outline | 1.6:1, 45% starting utilisation | 278.75 x 174.15 um (1.601:1), 45.01% | r07 floorplan, 1544f79 |
| SLVT share | at most 25% of cells | 11.4% of placed cells (8,401 of 73,821) | `make check-vt` in CI, 20c41e0 |
| Coverage | 90% of lines and branches | 99.5% lines, 96.9% branches | `signoff run --only coverage`, 20c41e0 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | `signoff run --only mutants`, 20c41e0 |
| Layout netlist equal to the synthesised one | proved | proved (equiv, 6 of 6 items) | r10 global route, 8d1f96c |
| Setup and hold after the clock tree (placement estimate) | met at SS and FF | +0.41 ps at SS, +10.0 ps at FF, 5,150 hold buffers | r10, 8d1f96c |
| Global route | no overflow | 0 overflow on M2 to M7; -20.6 ps at SS (TNS -0.24 ns) and +1.4 ps at FF after legalisation | r10, 8d1f96c |
| Gate-level simulation of the layout netlist | every bench run passes | 24 of 24 (synthesised and global route netlists, four starts each) | r10 global route, 8d1f96c |
| Routing, DRC, LVS, antennas | clean | not routed; first detailed pass left 18,623 markers | r09, 1810e7e |
| Static IR drop | 3% per rail | not measured yet | |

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
| `make cts`, `make grt`, `make route`, `make final`, `make views` | Clock tree, global routing, detailed routing, GDS and the hand-off views |
| `make check-scan`, `make check-xprop`, `make check-vt` | Scan shift through every chain, four-state reset simulation, SLVT share; each has a `-fault` target that must fail |
| `make ci` | The test command: model checks, the sign-off checks lock, design, bench, coverage and mutants, the flow to placement, the equivalence of the placed netlist with the synthesised one, the early sign-off and every project check above with its fault target |

`.ci/run` calls `make ci`. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The design plan (specification, floorplan and clocking), the interface specification and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact Python model, case generator and checks, line buffer cycle model |
| `tests/cases/` | Test vectors written by `model/gen_cases.py` |
| `tb/` | Self-checking testbench and the project's model of the 128x64 SRAM |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings by stage and the Tcl hooks |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `scripts/` | The project's own checks and the layout picture script |
| `runs/` | Run table and one record for each run that decided something |

## Known gaps

- Four mutants survive the bench while both bars pass (29 of 30, and 17 of 20 in control, at 5ffb291). None of
  them can be seen at the ports. Bit 6 of the busy slice counter matters only with 64 slices open, and the core
  accepts at most 22 one-block slices behind a held output. A FIFO macro enabled while idle only reads, and no
  output takes the data. The quantizer's row tag without reset differs only in the cycle after reset, while its
  valid bit is low. The inverse transform's component tag loaded on the wrong row keeps the value that the
  other row of the same component loaded one cycle before.
- The forward and inverse transforms each carry a copy of the four-term compressor sum, and the quantizer and
  dequantizer each a carry-save tree of the same form. They were left as they are at RTL freeze.
- No mode times a change of `scan_en` between shift and capture, because both modes hold it constant. Its tree
  takes some 600 ps at SS in the placement estimate, against the 10 ns test period.
- The sign-off's logic checks have run on the global route database only, and the layout, power and timing
  checks on no routed database. The `rtl` check fails there on the next states of 486 registers and on 102 macro
  inputs, while it proves all 413 outputs equal to the RTL. 310 registers of the RTL and 407 of the netlist
  found no partner in it (two-dimensional arrays such as `u_quant.level10`), which may explain the failing
  points. This is not settled (run r10).
- Icarus cannot compile the RTL (unpacked array parameters), so the four-state reset check simulates the RTL as
  Yosys elaborates it.
- A slice much wider than the one before it runs below one block every 16 cycles until its first line is in.
