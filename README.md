# vdcm_enc

vdcm_enc is the transform-mode encoder datapath of a VDC-M display stream encoder, one of two in a mobile
display controller. It takes RGB pixels two per cycle, forms 8x2 blocks, converts them to YCoCg-R, predicts each
component block from its reconstructed neighbours, transforms and quantizes the residual and sends the levels to
the entropy coder, one block every 16 cycles of a 1.1 GHz clock. It is implemented flat on ASAP7 with
OpenROAD-flow-scripts, with eight 256x128 and two 128x64 SRAM macros, and a 272-bit pass-through bus crosses it.

![Placed layout](doc/vdcm_enc_placed.png)

The picture shows the placed design of run r04 (SRAM row along the south edge, coefficient FIFO at the east
edge, supply straps above M3 hidden). It was drawn by `scripts/layout_picture.py` from the placed DEF.

The design is not signed off. The clock tree is built and global routing has no overflow, but detailed
routing had not converged when this revision was recorded, so no routed database, GDS or complete sign-off run
exists yet.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput at 4,096 pixels, back-to-back slices | 16.0 cycles a block | 16.000 | bench workload run, `signoff run --only bench`, ece93d0 |
| Core clock, setup at SS with scan flops, clock gates, 5% OCV, 25 ps | 909 ps, placed slack no worse than -45 ps | +3.7 ps, TNS 0 (ideal clocks) | r04, ece93d0 (RTL) and 71ed5b3 (flow) |
| Hold at FF | met | -14.8 ps before the clock tree (repaired after it) | r04 |
| Logic cells | about 50,000; sign-off allows 150,000 | 71,405 synthesised (69,225 without buffers and ties) | r04 synthesis, 71ed5b3 |
| Macro area | 11,958 um2 | 11,958 um2 | r04 |
| Outline | 1.6:1, 45% starting utilisation | 278.42 x 173.88 um (1.601:1), 45.04% | r04 |
| SLVT share | at most 25% of cells | 12.9% of placed cells | r04 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.3% branches | `signoff run --only coverage,mutants`, ece93d0 |
| Mutants | 26 of 30, 14 of 20 in control | passed both bars | same run |
| Setup and hold after the clock tree (placement estimate) | met at SS and FF | -5.5 ps (TNS -0.078 ns) at SS, +10.0 ps at FF, 6,588 hold buffers | r05, c439a2c |
| Global route | no overflow | 0 overflow on M2 to M7; -30.7 ps at SS on port paths into clock-gate and scan enables | r06, c439a2c |
| Static IR drop | 3% per rail | not measured yet | |
| Routing, DRC, LVS, antennas | clean | detailed routing not converged in this revision | r06, c439a2c |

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
| `make cts`, `make route`, `make final`, `make views` | Clock tree, routing, GDS and the hand-off views |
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
  dequantizer each a carry-save tree of the same form. Sharing them waits until the routed run is recorded on
  the current RTL.
- Icarus cannot compile the RTL (unpacked array parameters), so the four-state reset check simulates the RTL as
  Yosys elaborates it.
- A slice much wider than the one before it runs below one block every 16 cycles until its first line is in.
