====================
vdcm_enc design plan
====================

The vdcm_enc block is the transform-mode datapath of a VDC-M encoder. It takes RGB pixels in
raster order, two per cycle, and forms 8x2 blocks from each pair of lines. Each block is converted
to YCoCg-R, and each of its three component blocks is predicted from reconstructed neighbours. The
residual of the cheapest prediction mode is transformed and quantized, and the levels leave for the
entropy coder together with the mode and the QP. The block also dequantizes, inverts and
reconstructs every component block, so that the next block is predicted from the samples a decoder
will see.

One block is coded every 16 cycles of the 1.1 GHz core clock, which is one pixel a cycle
(1.1 Gpix/s). The datapath is eight samples wide and handles one component row per cycle, so the
six rows of a block (Y, Co and Cg, two rows each) occupy every stage for six of the sixteen cycles.
A 272-bit bus between the two encoders of the display controller crosses the block with exactly two
register stages.

You will find the ports and registers in the vdcm_enc interface specification. The review findings
that shaped this design and the runs that cover them are listed in the vdcm_enc design review.


Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level and top module
     - ``vdcm_enc``, one flat level
   * - Core clock
     - ``clk``, 909 ps (1.1 GHz)
   * - APB clock
     - ``pclk``, 10 ns, asynchronous to ``clk``
   * - Core reset
     - ``rst_n``, active low, synchronised into ``core_rst_n``
   * - APB reset
     - ``presetn``, active low, synchronised into ``apb_rst_n``
   * - Modes
     - ``func``, and ``shift`` (scan shift with both clocks at 10 ns)
   * - SDC clocks
     - ``clk`` and ``pclk``, named as their ports
   * - Parameter
     - ``NUM_MODES``, the number of prediction modes, 4 to 8, set to 4
   * - ECO revisions
     - ``eco1`` (chroma rounding offset) and ``eco2`` (clamp flag, built on ``eco1``)

Every RTL module sits in a file of its own name under ``rtl/``. The wrappers ``sram_256x128``,
``sram_128x64``, ``clk_gate``, ``sync_2ff`` and ``rst_sync`` hold every kit cell that the RTL
instantiates.


Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Unit
     - Function
     - Memory
   * - ``pix_in``
     - Pixel port register, slice geometry capture, beat count, flag check
     -
   * - ``line_buf``
     - Stores the even line of each line pair and assembles 8x2 RGB blocks with the odd line
     - 4 x 256x128
   * - ``block_seq``
     - 16-cycle slot grid, block launch, stalls
     -
   * - ``qp_in``
     - One QP per block, clamped to 71
     -
   * - ``color_conv``
     - RGB to YCoCg-R, one 8-sample component row a cycle
     -
   * - ``predictor``
     - Every prediction mode from the above row and left column, SAD per mode, cheapest mode
     -
   * - ``fwd_xform``
     - 2-point column transform and 8-point integer DCT on rows
     -
   * - ``quant``, ``dequant``
     - Multiply, round and shift with the block QP, and the inverse scaling
     -
   * - ``inv_xform``, ``recon``
     - Inverse transforms of both rows, prediction added, every sample clamped
     -
   * - ``recon_buf``
     - Reconstructed bottom rows, even and odd block columns in separate banks
     - 4 x 256x128
   * - ``coef_out``
     - Packs a block into seven 104-bit beats and queues them in the coefficient FIFO
     - 2 x 128x64
   * - ``apb_regs``
     - APB registers and the settings crossing, in the ``pclk`` domain
     -
   * - ``pass_through``
     - 272-bit bus, two register stages
     -

A block is launched by ``block_seq`` at a slot boundary, cycle T. At that cycle ``line_buf`` hands
over the block and ``qp_in`` its QP, and the loop starts its reads of ``recon_buf``. The colour
stage delivers the six component rows at T+3 to T+8 in the order Y0, Y1, Co0, Co1, Cg0, Cg1. The
level rows leave the quantizer at T+13 to T+18 in the order Y lo, Y hi, Co lo, Co hi, Cg lo, Cg hi,
each with its component's mode, and ``coef_out`` writes the block's seven beats into the FIFO.

Every pipeline stage that holds data loads through a ``clk_gate`` whose enable is the stage's
valid, one gate per stage bank. Valid and control bits run on the free clock.


Algorithm
=========

The rules below are bit-exact, and the reference model follows them. The RTL must give exactly the
model's levels, modes and reconstructed samples. All values are integers, and ``>>>`` is an arithmetic shift right.

Colour conversion
-----------------

Each pixel is converted as follows::

    Co = R - B
    t  = B + (Co >>> 1)
    Cg = G - t
    Y  = t + (Cg >>> 1)

Y lies in 0 to 1023, and Co and Cg lie in -1023 to 1023. A block gives three component blocks in the
order Y, Co, Cg. Each has two rows of eight samples, ``s[y][x]``, where row 0 is the even line and
x counts from the left.

Neighbours
----------

A component block is predicted from reconstructed samples of the same component. Block column c
runs from 0 to cols-1 (cols = width/8) and block row r counts line pairs. Both restart at 0 in
every slice, so a block of another slice is never a neighbour.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Neighbour
     - Samples
     - Present when
   * - A[0..7]
     - Row 1 of the block above, (r-1, c)
     - r > 0
   * - A[8], A[9]
     - Row 1, samples 0 and 1, of block (r-1, c+1)
     - r > 0 and c < cols-1
   * - AL
     - Row 1, sample 7, of block (r-1, c-1)
     - r > 0 and c > 0
   * - L[0], L[1]
     - Sample 7 of rows 0 and 1 of the left block, (r, c-1)
     - c > 0

A missing neighbour is substituted with mid = 512 for Y and 0 for Co and Cg:

* Above missing: A[0..9] and AL are mid.
* Above-right missing, above present: A[8] and A[9] take A[7].
* Above-left missing, above present: AL takes A[0].
* Left missing: L[0] and L[1] take A[0] when above is present, and mid otherwise.

Prediction modes
----------------

The predictor builds ``P[y][x]`` for every mode at once from an edge array and two smoothing
filters::

    E[-3] = L[1]   E[-2] = L[0]   E[-1] = AL   E[i] = A[i] for i = 0..7
    F(j) = (E[j-1] + 2*E[j] + E[j+1] + 2) >>> 2      j = -2..6
    G(j) = (A[j] + 2*A[j+1] + A[j+2] + 2) >>> 2      j = 0..7

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Mode
     - Name
     - Prediction
   * - 0
     - DC
     - dc = (A[0] + ... + A[7] + 4*(L[0] + L[1]) + 8) >>> 4 for every sample
   * - 1
     - V
     - P[y][x] = A[x]
   * - 2
     - H
     - P[y][x] = L[y]
   * - 3
     - DL
     - P[y][x] = G(x+y) for x+y <= 7, and P[1][7] = (A[8] + 3*A[9] + 2) >>> 2
   * - 4
     - DR
     - P[y][x] = F(x-y-1)
   * - 5
     - VR
     - P[0][x] = (E[x-1] + E[x] + 1) >>> 1, and P[1][x] = F(x-1)
   * - 6
     - VL
     - P[0][x] = (A[x] + A[x+1] + 1) >>> 1, and P[1][x] = G(x)
   * - 7
     - GRAD
     - P[y][x] = A[x] + L[y] - AL, clamped to the component's range

``NUM_MODES`` keeps modes 0 to NUM_MODES-1 and removes the logic of the others. Six modes (DC and
five directional ones) were planned. The first synthesis at six modes counted 74,113 cells, well above
the 50,000-cell estimate, so ``NUM_MODES`` is set to 4 (DC, V, H and DL), the fewest that the
architecture accepts. If you change it, the throughput stays the same, and the logic of stages 1 to 5
of the loop grows or shrinks with it. Every prediction lies within the component's range.

The cost of a mode is its SAD over the 16 samples, the sum of ``|s[y][x] - P[y][x]|``. The mode with
the smallest SAD is kept, and on a tie the lowest mode number wins. The residual
``res[y][x] = s[y][x] - P[y][x]`` lies in -1023 to 1023 for Y and in -2046 to 2046 for Co and Cg.

Forward transform
-----------------

The 2-point column transform is applied per column, ``lo[x] = res[0][x] + res[1][x]`` and
``hi[x] = res[0][x] - res[1][x]``. The 8-point row transform is then applied to lo and to hi
separately, with input x0 to x7 and output y0 to y7::

    a0 = x0 + x7    a1 = x1 + x6    a2 = x2 + x5    a3 = x3 + x4
    a4 = x0 - x7    a5 = x1 - x6    a6 = x2 - x5    a7 = x3 - x4
    b0 = a0 + a3    b1 = a1 + a2    b2 = a0 - a3    b3 = a1 - a2
    b4 = a5 + a6 + ((a4 >>> 1) + a4)
    b5 = a4 - a7 - ((a6 >>> 1) + a6)
    b6 = a4 + a7 - ((a5 >>> 1) + a5)
    b7 = a5 - a6 + ((a7 >>> 1) + a7)
    y0 = b0 + b1             y4 = b0 - b1
    y2 = b2 + (b3 >>> 1)     y6 = (b2 >>> 1) - b3
    y1 = b4 + (b7 >>> 2)     y7 = (b4 >>> 2) - b7
    y3 = b5 + (b6 >>> 2)     y5 = b6 - (b5 >>> 2)

The result is the coefficient ``C[h][k]``, where h = 0 for lo and 1 for hi, and k = 0 to 7. It fits
17 bits signed.

Quantizer
---------

Each coefficient is scaled by a multiplier that depends on the QP and the lane class, a rounding
offset of a third of the step is added, and the sum is shifted::

    cls(k) = 0 for k = 0, 4     1 for odd k     2 for k = 2, 6
    qm = qp mod 6    qe = qp div 6    s = 15 + qe
    MQ[qm][cls] = round(2^21 / (g[cls]^2 * DQ[qm][cls]))
    off = floor(2^s / 3)
    L = sign(C) * ((|C| * MQ[qm][cls(k)] + off) >> s)

Here ``Qbase = [0.625, 0.6875, 0.8125, 0.875, 1.0, 1.125]`` and ``g = [4, 4.25, sqrt(10)]``. DQ is the
dequantizer's table below. MQ is derived from the rounded DQ rather than from Qbase directly, so that the product of the two tables
times g squared is exactly 2^21 before rounding. The quantizer and dequantizer are then reciprocal,
and at QP 0 every decoded residual lies within 1 of the original. The tables are typed into the RTL
as constants:

.. list-table::
   :header-rows: 1

   * - qm
     - MQ cls 0
     - MQ cls 1
     - MQ cls 2
     - DQ cls 0
     - DQ cls 1
     - DQ cls 2
   * - 0
     - 13107
     - 12901
     - 16132
     - 10
     - 9
     - 13
   * - 1
     - 11916
     - 11611
     - 14980
     - 11
     - 10
     - 14
   * - 2
     - 10082
     - 9675
     - 13107
     - 13
     - 12
     - 16
   * - 3
     - 9362
     - 8931
     - 11651
     - 14
     - 13
     - 18
   * - 4
     - 8192
     - 7740
     - 10486
     - 16
     - 15
     - 20
   * - 5
     - 7282
     - 6830
     - 9118
     - 18
     - 17
     - 23

The offsets are looked up with the QP, once a block, and shared by the eight lanes. Lane 0 takes a DC
offset in the lo row (h = 0, k = 0) and the AC offset in the hi row. In the base revision the two are
equal, and synthesis merges their registers (see ECO revisions).

The QP range is 0 to 71. ``qp_in`` uses a QP above 71 as 71 and sets the sticky STATUS.QP_RANGE bit,
and the record carries the QP as used. Luma levels fit 14 bits signed and chroma levels 15 bits
signed. The reference model checks both widths over the extreme cases.

Dequantizer
-----------

The dequantizer scales each level back with the table DQ of the quantizer section::

    DQ[qm][cls] = round(64 * Qbase[qm] / g[cls])
    W = (L * DQ[qm][cls(k)]) << qe

W fits 20 bits signed.

Inverse transform and reconstruction
------------------------------------

The 8-point row inverse runs on ``W[h][0..7]`` for h = 0 and 1, with input y0 to y7 and output
x0 to x7, giving ``U[h][x]``::

    a0 = y0 + y4             a4 = y0 - y4
    a2 = (y2 >>> 1) - y6     a6 = y2 + (y6 >>> 1)
    b0 = a0 + a6    b2 = a4 + a2    b4 = a4 - a2    b6 = a0 - a6
    a1 = -y3 + y5 - y7 - (y7 >>> 1)
    a3 =  y1 + y7 - y3 - (y3 >>> 1)
    a5 = -y1 + y7 + y5 + (y5 >>> 1)
    a7 =  y3 + y5 + y1 + (y1 >>> 1)
    b1 = a1 + (a7 >>> 2)     b7 = a7 - (a1 >>> 2)
    b3 = a3 + (a5 >>> 2)     b5 = (a3 >>> 2) - a5
    x0 = b0 + b7    x1 = b2 + b5    x2 = b4 + b3    x3 = b6 + b1
    x4 = b6 - b1    x5 = b4 - b3    x6 = b2 - b5    x7 = b0 - b7

The column inverse and the final rounding follow::

    r0[x] = U[0][x] + U[1][x]
    r1[x] = U[0][x] - U[1][x]
    d[y][x] = (r_y[x] + 32) >>> 6
    rec[y][x] = clamp(P[y][x] + d[y][x], lo, hi)

The limits lo and hi are 0 and 1023 for Y, and -1023 and 1023 for Co and Cg. U fits 23 bits signed
and r fits 24 bits signed. A sample clamps when ``P + d`` lies outside the limits. The RTL reconstructs
and clamps all 48 samples of a block and forms a clamp bit for each. Only the bottom row and the right
column are read by the next blocks, and the clamp bits have no reader, so synthesis keeps 9 of the 16
samples of each component and removes the rest (see ECO readiness).

The loop must run this inverse, butterflies and shifts included. Because of the floor shifts,
column 7 is not a linear function of the levels, and a rounded weighted sum differs from it by
one in some blocks (the row ``W = (33, 1, 0, 0, 0, 0, 0, 0)`` is such a case).


Reconstruction loop
===================

A component's next block enters the predictor 16 cycles after the current one and needs the current
block's reconstructed right column by then. The loop from the left-column register back to itself
therefore has 16 register stages, both row skews included, with none to spare. The eight lanes take
one row per cycle. The first row skew holds row 0 for a cycle so that the block SAD sees both rows,
and the second holds the lo row so that the inverse transforms see both coefficient rows.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Stage
     - Operation
     - Register contents
   * - 1
     - Predict every mode
     - One sample row and its predictions for every mode
   * - 2
     - Residual magnitude
     - Signed residual and its magnitude for every mode
   * - 3
     - Row SAD
     - Row SAD and residual row for every mode
   * - 4
     - Row skew
     - Row 0 of stage 3, held for a cycle
   * - 5
     - Block SAD, cheapest mode
     - Mode of the component, both residual rows of every mode (held two cycles)
   * - 6
     - Select residual, column transform
     - lo row, then hi row of the chosen mode's residual (13 bits)
   * - 7, 8
     - 8-point row transform
     - Butterfly sums, then the coefficient row C (17 bits)
   * - 9, 10
     - Quantize
     - Products with MQ and the offset, then the level row L (15 bits)
   * - 11, 12
     - Dequantize
     - Products with DQ, then the row W (20 bits)
   * - 13
     - Row skew
     - lo row of stage 12, held for a cycle
   * - 14
     - Inverse 8-point row transform, first half
     - Butterfly sums of both rows
   * - 15
     - Inverse row transform, second half, column inverse, prediction added, rounding
     - ``P + d`` for both rows
   * - 16
     - Clamp
     - Bottom row and right column of the component (the 16 clamp bits of the RTL are removed by
       synthesis)

Stages 14 to 16 are sixteen samples wide and take a whole component in one cycle. Stage 16 needs the
chosen mode's prediction of both rows, which is held or rebuilt from the neighbours beside the
rows. The level rows for ``coef_out`` are taken from stage 10.

The grid below shows, for a block launched at cycle T, which row of which component each stage holds.
The digits 0 and 1 are sample rows, l and h are the lo and hi coefficient rows, and a bare component
name is both rows side by side. Primed entries belong to the next block, launched at T+16.

===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Stage T+3  T+4  T+5  T+6  T+7  T+8  T+9  T+10 T+11 T+12 T+13 T+14 T+15 T+16 T+17 T+18 T+19 T+20 T+21 T+22 T+23
===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
In    Y0   Y1   Co0  Co1  Cg0  Cg1                                                    Y0'  Y1'  Co0' Co1' Cg0'
1          Y0   Y1   Co0  Co1  Cg0  Cg1                                                    Y0'  Y1'  Co0' Co1'
2               Y0   Y1   Co0  Co1  Cg0  Cg1                                                    Y0'  Y1'  Co0'
3                    Y0   Y1   Co0  Co1  Cg0  Cg1                                                    Y0'  Y1'
4                         Y0        Co0       Cg0                                                         Y0'
5                              Y    Y    Co   Co   Cg   Cg
6                                   Yl   Yh   Col  Coh  Cgl  Cgh
7                                        Yl   Yh   Col  Coh  Cgl  Cgh
8                                             Yl   Yh   Col  Coh  Cgl  Cgh
9                                                  Yl   Yh   Col  Coh  Cgl  Cgh
10                                                      Yl   Yh   Col  Coh  Cgl  Cgh
11                                                           Yl   Yh   Col  Coh  Cgl  Cgh
12                                                                Yl   Yh   Col  Coh  Cgl  Cgh
13                                                                     Yl        Col       Cgl
14                                                                          Y         Co        Cg
15                                                                               Y         Co        Cg
16                                                                                    Y         Co        Cg
===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

At T+19 stage 16 holds the reconstructed Y block while Y0 of the next block is at the predictor
input, so the predictor reads the new left column in that same cycle. Co and Cg follow two and four
cycles later. The left column is therefore kept per component (two samples each), and it holds its
value when slots are skipped. Launches are at least 16 cycles apart, and the loop must also work at
any larger spacing.

In slices one or two blocks wide, the block that needs a bottom row as its above or above-right row
starts before that row has been written to ``recon_buf``. Such a row is forwarded from stage 16 to the
predictor in the same cycle as the left column, and held there for the component's two rows. A row
coded in the previous slot must always be forwarded, because its write comes seven cycles into the
slot that needs it. A row coded two or
more slots back is in ``recon_buf`` in time.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Instance
     - Macro
     - Organisation
   * - ``u_line_buf.u_ram[0..3]``
     - fakeram_256x128
     - Two bank pairs, 512 slots of eight pixels
   * - ``u_recon_loop.u_recon_buf.u_ram[0..3]``
     - fakeram_256x128
     - Even block columns in ``u_ram[0..1]``, odd in ``u_ram[2..3]``
   * - ``u_coef_out.u_ram[0..1]``
     - fakeram7_128x64
     - Side by side, 128 entries of 104 bits

Each macro sits in a wrapper instance named ``u_macro``. The wrapper forces the chip enable low while
``test_mode`` is 1. Read data is valid in the cycle after the read edge and is registered beside the
macro. A read and a write never share a cycle of one macro. The kit's behavioural model ORs write data
into the old contents, so simulation uses the project's own models of both macros, with plain write
behaviour, and no logic relies on the kit model's write.

Line buffer
-----------

The line buffer holds exactly one 4,096-pixel line, yet it must keep the core busy across every line
pair. The even line of pair p+1 arrives, in raster order, only after the whole odd line of pair p,
while blocks of pair p are still being coded. Written to fixed addresses, this would leave the core
idle for a quarter of each pair (20 cycles a block at 4,096 pixels), so slots are allocated
dynamically.

A slot holds eight pixels of one line (240 bits) in two 128-bit words at one address of a bank pair.
Bit 8 of the slot index selects the pair (``u_ram[0..1]`` or ``u_ram[2..3]``) and bits 7 to 0 the
address. The 16 spare bits of a slot hold the index of the slot with the next eight pixels of the
same line. The rules are:

* The even line is always stored. When a column is written, the slot for the next column of that
  line is taken from the free map at the same time, and its index goes into the spare bits with the
  data. The kit macro has no write mask, so a pointer cannot be patched in later without a port
  cycle.
* Free slots are kept in a 512-bit map with a priority encoder. A slot is returned to the map when
  the block assembler has read it.
* An odd-line column goes straight to the block assembler when it is the one needed next, and
  into a free slot otherwise.
* The first line of the next slice is treated like the even line of the next pair. It is taken while
  the last pair of the current slice is coded, with its own captured geometry.

At 4,096 pixels the buffer is exactly full when a pair starts, so the assembler must read each block
into its output register before the core asks for it. Only the first line after a reset or an
enable, 2,048 cycles at 4,096 pixels, is latency that the slot grid does not hide. The buffer makes
one SRAM access a cycle, to one bank pair. A read for the block assembler goes first, and a column
waiting to be written stays in the input segment register of ``pix_in`` until a cycle is free.

Reconstruction buffer
---------------------

The reconstruction buffer keeps one bottom row per block column. A word pair holds eight samples each
of Y (10 bits), Co (11 bits) and Cg (11 bits), 256 bits, at address c >> 1 of the bank pair for the
column's parity. The bottom row of block (r, c) is complete at T+23 and is written at once, about
seven cycles into the next slot, over that of block (r-1, c). A launch read takes the bank pair first,
and a pending write waits for the next cycle without a launch.

At launch the loop reads the above row (column c) and the above-right row (column c+1). They lie in
different bank pairs, so both reads are issued at T and registered by T+2, ahead of the rows at T+3.
The above-left sample is not read. The predictor keeps A[7] of the previous block as AL, because after
a skipped slot the bottom row of block (r, c-1) has already overwritten the word that held it.

Coefficient FIFO
----------------

The FIFO holds 128 beats of 104 bits in two 128x64 macros side by side, sharing one address and one
single port. A block's seven writes take the port first. Reads fill the other cycles, seven a block
in steady state, which leaves two port cycles of every 16 to drain a backlog after the entropy
coder has stalled. A macro is enabled only to write a beat or to read a beat that has been written and
not yet read. Its chip enable is low in every other cycle, including every cycle of an idle FIFO, and a
core reset discards the stored beats.


Throughput and stalls
=====================

``block_seq`` launches a block at a slot boundary only when all of the following hold:

* The next block's 16 pixels are held in the assembler's output register.
* Its QP has been received.
* The FIFO has room for its 7 beats and 7 beats for every block in flight (``fifo_reserved + 7 <= 128``,
  where a launch adds 7 and every beat read out of the FIFO takes 1).

Otherwise the slot is skipped. Blocks in flight continue, and the neighbour state is held. A launch
that waited only for FIFO room would lose beats of blocks already in flight, so the reservation
counts every block in flight.

The sustained rate is one block every 16 cycles, with the input, the QP and the coefficient link
always ready, at any width from 8 to 4,096 pixels, across line pairs and back-to-back slices.
The testbench measures ``cycles_per_block`` from the first block of the first slice entering the
predictor to the last block of the last slice, divided by the number of blocks less one. With
``coef_ready`` always 1 this equals the distance between the first beats of the first and last
blocks, divided likewise. The fill of the first even line after a reset or an enable is reported as
latency and not counted. You will find the figure in the workload run's ``FIGURE cycles_per_block``
line, and it must be 16.0 or less.

Note that a slice much wider than the one before it cannot start at the full rate. Its first line
arrives at two pixels a cycle, which takes width/2 cycles, while the narrow slice before it has only a
few blocks left to code. After a 32x2 slice, the first block of a 4096x2 slice needs its whole first
line, 2,048 beats at one a cycle, so that pair cannot average less than about 19.9 cycles a block. The
line buffer's cycle-level model averages 18.9 cycles a block over slices of 32x2, 4096x2, 8x2 and
2048x4 pixels (its mixed run). The rate holds for back-to-back slices of equal or falling width.


Clocks, resets and test
=======================

``clk`` runs every unit except ``apb_regs``, which runs on ``pclk``. The two clocks are asynchronous.

Resets
------

Each reset is synchronised on both edges by ``rst_sync`` in its own domain. It is a two-flop
synchroniser of plain flops, and the domain's internal reset (``core_rst_n`` or ``apb_rst_n``) is taken
from its second flop. The internal reset is asserted at the second rising edge at which the raw reset
is sampled low, and released at the second rising edge at which it is sampled high. A raw reset must
be held for at least 3 cycles of its clock.

There are no asynchronous resets anywhere, because ASAP7 has no scan flop with a reset. Only control
state is reset, and datapath registers have none. Each handshake output (``pix_ready``,
``qp_ready``, ``coef_valid``, ``apb_pready``) is gated by the same synchronised reset flop that
resets the control logic behind it. A port therefore closes in the cycle in which that logic is
reset, never at another phase, and no flop of a running neighbour can see a transfer that the block
did not see.

What each reset does alone:

* ``rst_n`` returns every core unit to idle. Blocks in flight, the line buffer, the FIFO and the QP
  register are discarded, and so are the core's sticky status bits. ``apb_regs`` keeps its values and
  sends its full contents again when the core's reset ends, so the core restarts with the retained
  enable, width and height. The next pixel beat accepted is the first of a slice.
* ``presetn`` returns the APB registers to their reset values (ENABLE 0, WIDTH 8, HEIGHT 2) and
  drops any pending clear request. When it ends, ``apb_regs`` sends its contents to the core, which
  then sees ENABLE at 0. A slice whose first beat was already accepted is completed, with all its
  blocks coded and all its beats offered, and no new slice starts.

Settings crossing
-----------------

``apb_regs`` keeps a shadow copy of ENABLE, WIDTH, HEIGHT and the clear bits that stays stable while
a transfer is in flight. The copy crosses with a four-phase request and acknowledge, each synchronised
by ``sync_2ff``. A write of 1 to a clear bit sets a pending clear. When no transfer is in flight, a
transfer starts if any of the following holds:

* ENABLE, WIDTH or HEIGHT differ from the shadow copy.
* A clear is pending.
* ``presetn`` has just ended.
* The core reports that it holds no settings.

At the start, the registers and the pending clears are copied into the shadow, and the pending clears
are zeroed. A write of 1 in that same cycle stays pending. The clear bits are left out of the
comparison, so a clear goes with exactly one transfer, and writes of 1 during a transfer merge into
one clear that the next transfer carries. The core turns each clear bit of a captured transfer into a
one-cycle pulse, and a flag event in the same cycle wins over it.

The core holds a ``loaded`` level that ``core_rst_n`` clears and the next captured transfer sets. It
returns to ``pclk`` beside the acknowledge, through the same ``sync_2ff``. While it reads 0, the
``pclk`` side keeps starting transfers, so the core gets its settings back after a reset of any
length, even one too short for a ``pclk`` synchroniser to see. BUSY, FLAG_ERR and QP_RANGE are levels
in the core and return through one ``sync_2ff`` each. The synchronisers have no reset. Every crossing
has a ``set_max_delay`` bound with the hold check removed, and the written reason stands beside it in
the constraints.

Clock gating
------------

The ``clk_gate`` wrapper holds one ICGx1_ASAP7_75t_R, with ENA on the stage valid and SE on
``scan_en``. Each stage bank that holds data has one gate, so idle cycles cost no clock power on the
datapath. A gate's clock pin is reached ahead of its registers by the depth of the tree below
it, so its enable has less than a cycle. The three output entries of the coefficient FIFO hold 104 flops
each, and their gates were clocked about 290 ps early in run r06, which ``coef_ready`` could not meet
after its 365 ps outside. These entries therefore open on their registered occupancy, and ``coef_ready``
only selects the data inside them. The SRAM clock pins are taken off the tree before clock tree synthesis and joined to the
register tree after it.

The tree builder balances each gate's tree on its own, and in run r11 the registers below some gates
were clocked up to 67 ps ahead of the mean register latency at SS, the pixel input gates most of all.
The 24 ``u_pix_in.part2`` port registers then broke the port skew limit, and capture registers clocked
early cost setup. After the tree, the flow therefore puts a BUFx4f buffer in front of every gate whose
registers are more than 20 ps early, in up to three rounds, and moves every leaf buffer whose registers
lie more than 20 um from it on average to their centre. The hold repair that follows pays for the
delay on the paths into the delayed trees.

In run r25 the tree holds 1,324 buffers, 36 of them delay buffers in front of gates, and 58 clock gates. The
mean register latency of ``clk`` is 425.1 ps at SS in sign-off, the latencies of all registers spread over
86.7 ps, no register clock pin sees more than 53.4 ps of slew at TT, and the port registers lie within 43.6 ps
of the mean. The delay
buffers cost setup where a delayed tree launches into one that is not delayed. In run r22 the ``prep_comp``
registers launched 68 ps after the ``prep_sum`` registers captured, and the repair after routing recovered
the 62 ps that this cost.

The tree builder also hangs some registers on buffers of an upper level, beside a dummy load, 30 to 60 um from
them, and leaves some leaf buffers between two groups of registers. In run r18, 24 such clock pins saw up to
91.6 ps of slew at TT against 60 ps. After the tree, the flow therefore counts each clock buffer's sinks
(register and SRAM clock pins) without its dummy loads. A buffer that drives no other buffer moves to the centre
of its sinks, with its dummy loads, when one sink is more than 25 um away or the sinks are more than 20 um away on
average. When the sinks lie more than 25 um from that centre, the buffer keeps one group and a copy of it on the
same input drives the other. A register more than 25 um from a buffer that also drives buffers moves to the
nearest leaf of the same gate. All of this comes before the tree's hold repair, which pays for the changed
arrivals. In run r25 the flow moved 41 buffers, split 13 and moved one register.

The first pass-through stage stands at the north edge. Both nets of a first-stage register are two-pin nets on
one line, so its position along the line costs no wire, and in run r18 placement put 31 of them at the south end
of the channel. Their clock came up to 55.4 ps after the mean register latency there, against a port skew limit
of 45.5 ps. After global placement the flow therefore puts each first-stage register below its ``pt_in`` pin,
within 8 um of the north edge, and detailed placement finds it a site.

The second pass-through stage stands in the south channel, where the tree builder hung four leaves on level-4
buffers 80 to 130 um away. In run r22 their 14 registers came 52.8 ps after the mean in sign-off. The last step
of the tree script therefore drives a leaf from its driver's input net when its port registers come more than
30 ps after the mean and its driver stands more than 75 um away. The 30 ps threshold sits below the limit because
the script's placement estimate reads these leaves 10 to 20 ps earlier than the sign-off does, and nearer leaves
keep their driver, because leaves with a short wire came later when driven from one level higher.

Scan
----

Scan is full. Every flop becomes an SDFH flop of the same drive, swapped by a database script after
floorplanning because ``scan_replace`` does not work on ASAP7. The RTL leaves ``scan_in[15:0]``
unread and ties ``scan_out[15:0]`` low, and the flow stitches 16 chains by placement:

* The ``pclk`` flops are stitched on a chain of their own, and the ``clk`` flops are spread evenly
  over the other fifteen.
* The two stages of every synchroniser stay together, in functional order.
* No chain ends on a first synchroniser stage, because the crossings check rejects a first stage that
  also drives a scan input.

In ``shift`` both clocks run at 10 ns, and ``scan_en`` = 1 and ``test_mode`` = 1 are held by case
analysis. ``scan_en`` opens every clock gate, and ``test_mode`` keeps every SRAM chip enable low, so
shift and capture neither read nor corrupt the memories. In ``func`` both pins are 0, and the
functional constraints hold them there by case analysis. The SI hold checks of the scan flops do not
depend on SE, so the flow repairs hold on every shift path while it times the functional mode.

Because both pins are constant in every mode, no repair step of the flow buffers them. The placement
hook gives each an input buffer and builds the ``scan_en`` tree itself, with one leaf buffer for every
14 um bin and every 40 loads in it, branch buffers on 56 um bins, trunk buffers on 112 um bins and root
buffers on 140 um bins. The two upper levels keep every net of the tree within about 300 um of wire. In
run r11, with two levels, the net from the port buffer to the branch buffers spanned the die and gave
them 0.92 ns of slew at SS against 0.32 ns. No mode times a change of
``scan_en`` between shift and capture. At the 10 ns test period the tree's insertion delay, some 600 ps at SS
in the placement estimate, leaves a wide margin, but no sign-off check measures it.


Sizes and margins
=================

Die outline
-----------

The core is a 1.6:1 rectangle with its long edges north and south, sized so that macros and cells fill
45% of it at the start. With macro area M and cell area C::

    A = (M + C) / 0.45
    W = sqrt(1.6 * A)
    H = sqrt(A / 1.6)

The ten macros take 8 x (16.72 x 84.0) + 2 x (16.72 x 21.6) = 11,958 um2. With about 9,000 um2 of
cells, A is some 46,600 um2, which gives about 273 x 171 um. These are the planned numbers. Up to
RTL freeze the floorplan script computed the outline from the measured synthesised area on every run, so
the floorplan followed the RTL. Since then ``flow/die_size.tcl`` holds the frozen outline given under RTL
freeze below, and it reports the starting utilisation of the current netlist on that core.

Stage budget
------------

Every stage must close at 909 ps at SS with 5% OCV and 25 ps of setup uncertainty. An SDFH flop at SS
takes about 100 ps from clock to output with the derate, and 37 ps of setup::

    909 - 25 - 100 - 37 = 747 ps
    747 / 1.05 = 711 ps

A stage thus has about 700 ps of logic and wire with RVT flops, and about 740 ps with LVT flops. The
two-stage quantize and dequantize splits are sized to this figure. If you move logic between loop
stages, keep every stage within it, because the loop has no spare stage to absorb a long one. Hold is
met at FF with 8 ps of uncertainty.

Port budgets
------------

A port budget is the delay outside the block, counted from the mean clock arrival at the port
registers. The inside share of an input is the period less the budget, the uncertainty and the
setup, and the inside share of an output is the period less the budget, the uncertainty and the
clock-to-output time.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside (ps)
     - Inside, input to register (ps)
     - Inside, register to output (ps)
   * - Pixels
     - ``clk``
     - 365
     - 482
     - 419
   * - Coefficients
     - ``clk``
     - 365
     - 482
     - 419
   * - QP
     - ``clk``
     - 455
     - 392
     - 329
   * - Pass-through
     - ``clk``
     - 500
     - 347
     - 284
   * - APB
     - ``pclk``
     - 5,000
     - 4,938
     - 4,875

A path from a pixel input to a pixel output without a register would keep only 909 - 2 x 365 = 179 ps
inside, and the QP budgets leave nothing at all. Every port is therefore registered next to its pin,
and no ready depends on a valid within the cycle. The pass-through bus keeps 500 ps outside on each
side only because it has two register stages, one near each edge, and a whole cycle to cross the die
between them. The test ports take 30% of the 10 ns period in ``shift``. Every input is driven by a
BUFx2_ASAP7_75t_R and every output drives 5 fF.

Every input budget counts from 0 ps for hold. The flow's parasitic estimate ran some 20 ps optimistic on these
short paths: in run r11 the hold repair left the ``pix_data`` registers about 3 ps to spare by the global
route estimate, and the sign-off extraction gave -17.3 ps at FF. The clock tree hook therefore raises
the hold uncertainty at the capture registers of every input port from 8 ps to 28 ps for the flow's own
repairs. The sign-off constraints keep 8 ps.

SRAM timing
-----------

The kit's macro Liberty has a typical view only, so these figures are estimates. The constraints
raise the macros' delays and their setup and hold checks by 10% at every corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Liberty (ps)
     - With 10% derate (ps)
     - Left for logic and wire (ps)
   * - Clock to read data, then register setup
     - 218
     - 240
     - 909 - 25 - 240 - 37 = 607
   * - Register to address, data and enables
     - 50 setup
     - 55
     - 909 - 25 - 100 - 55 = 729

The read data is registered beside the macro in the next stage, so that the wire to the logic starts
from a flop. The macro inputs need 50 ps of hold, 55 ps with the derate, which is met at FF with hold
buffers at the macro pins.

Static IR drop
--------------

The limit is 3% of 0.7 V, which is 21 mV on each rail. The analysis assumes 2.5 mW for every
256x128 macro (3.6 mA) and 1 mW for every 128x64 macro (1.4 mA), 22 mW for the ten.

The block is fed from the chip grid through the M9 straps, and the analysis places the supply only at
the points where that grid will land, not along every strap. Until the package gives the bump map, the
points are a 43.2 um array, four rows (y = 20.0, 63.2, 106.4 and 149.6 um) by seven columns, one point on
every other M9 strap of each net. The centre lines of the VSS straps start 4.0 um and those of the VDD
straps 6.0 um right of the core origin at 2.16 um, and both repeat every 21.6 um. The VSS points
therefore sit at x = 6.16 + 43.2 k um and the VDD points 2 um to the right of them (k = 0 to 6), and each
rail has 28 points. The points of run r11 had the two nets swapped and stood on the edges of the other
net's straps, and the drop analysis stopped there. If the bump map gives other
points, change the ``[power]`` sources of the sign-off configuration and repeat the drop analysis.

The drop is set by the macro row. With M8 and M9 both at a 21.6 um pitch, the routed layout of run r11
dropped 21.4 mV (3.06%) on VDD at the pass-through output buffers in the channel between the macro
groups, and 18 to 21 mV across the whole south half, while the logic-only west edge dropped 10 to 11
mV. The current of the eight 2.5 mW macros spreads laterally from the feed points on the upper
layers, so the grid was rebuilt on that layout with more upper strap and analysed again at the same
feed points:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8 and M9 at 21.6 um
     - 3.06% (21.4 mV)
     - 2.70% (18.9 mV)
   * - M8 at 10.8 um, M9 at 21.6 um
     - 1.31% (9.2 mV)
     - 2.43% (17.0 mV)
   * - M8 and M9 at 10.8 um
     - 1.29% (9.0 mV)
     - 2.34% (16.4 mV)

M8 at 10.8 um is the grid, because it brings both rails within the limit with a quarter of it to spare
and M8 carries no signals. Halving the M9 pitch as well gains only 0.6 mV. On the routed layout of run r18,
built with this grid, the drop is 1.31% (9.2 mV) on VDD at the FIFO macro (268.2, 116.6 um) and 2.53% (17.7
mV) on VSS at the pass-through output buffers at the south edge (147.0, 2.7 um). The sign-off of run r25
reads 1.31% (9.2 mV) on VDD at the same macro and 2.66% (18.6 mV) on VSS at a clock leaf buffer of the second
pass-through stage (146.7, 5.4 um).

Cell count
----------

Logic is estimated at 50,000 cells. The specification's ``cells`` limit is 100,000, twice the
estimate, and the sign-off size check allows 1.5 times that, 150,000 synthesised logic cells. Run r07
synthesised 71,909 cells and 10 macros at four modes (69,641 cells without buffers and ties), with
10,238 flops and 56 clock gates. Synthesis maps for delay against 600 ps, which costs cells; the comparison is in run
r03a. With the synthesis hook that keeps register names (run r13), the same RTL gives 71,796 cells and the same
outline.
SLVT cells are limited to 25% of the cells.

RTL freeze
----------

The RTL was frozen at commit 1544f79. Run r07 synthesised it with the synthesis settings and constraints
of that commit, which later commits left unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells
     - 71,909 (69,641 without buffers and ties)
   * - Cell area, Liberty
     - 8,756.6 um2
   * - Cell area, LEF outlines
     - 9,019.3 um2
   * - Macro area
     - 11,958.1 um2
   * - Core at 45.01% starting utilisation
     - 274.43 x 169.83 um
   * - Die, long edges north and south
     - 278.75 x 174.15 um (1.601:1)

The die keeps a margin of eight rows (2.16 um) on every side of the core for the pins and the outer
rails. After freeze, an RTL change needs a reason from a report, a review finding or a failing test,
and the die outline stays as above. Three changes were made after freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - afb3cf1
     - The predictor takes its component select from a copy of its own
     - The merged launch counter at the west edge drove 700 multiplexer inputs of ``prep_sum`` (runs r11
       to r13)
   * - 86a46e9
     - The clamp bit registers carry a keep attribute
     - The clamp flag change order needs every sample's clamp bit (see Clamp bits in the base)
   * - 6133f0f
     - The component select copy loads through a clock gate of its own
     - On the free tree it was clocked 70 ps after the ``prep_sum`` registers (run r15)

The same netlist on the frozen core starts at 45.78% utilisation (run r18).


Floorplan
=========

Two 84 um macros stacked would take 168 of the 171 um and leave no room for logic or keep-outs, so
the eight 256x128 macros stand in one row along the south edge. Their M4 pins are all on one long
side, so the macros are placed in R0 and MY in mirrored pairs whose pins face a shared vertical
channel of at least 14 um. The row takes 8 x 16.72 + 4 x 14 + 20 = 210 um of the 273 um width.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - South row, west
     - Line-buffer macros ``u_line_buf.u_ram[0..3]``
   * - South row, middle
     - 20 um channel for the pass-through bus and its second register stage
   * - South row, east of the middle
     - Reconstruction macros ``u_recon_loop.u_recon_buf.u_ram[0..3]``
   * - East edge
     - FIFO macros ``u_coef_out.u_ram[0..1]`` stacked, pins facing west
   * - North band, west
     - Pixel input and APB registers, line-buffer control, colour stage
   * - North band, middle and east
     - Predictor and loop cluster above the reconstruction macros, coefficient packer and QP register
       at the east edge
   * - North edge, middle
     - First pass-through register stage

The loop cells are placed as one cluster, because its long wires are the timing risk of the design.
The pass-through bus crosses the cluster north to south on M5 and M7, which pass over the macros.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Pins
     - Edge
     - Position
   * - ``pix_*``
     - West
     - North half
   * - ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``test_mode``, ``scan_*``
     - West
     -
   * - ``qp_*``, ``coef_*``
     - East
     -
   * - ``pt_in[271:0]``
     - North
     - Middle third
   * - ``pt_out[271:0]``
     - South
     - Middle third

Signals route on M1 to M7. The power grid uses M1 and M2 rails and straps up to M9. The sign-off feeds
each rail at the points where the chip grid will land, not along every strap.

In run r25 the cells and macros fill 45.8% of the core at the start and 51.6% after routing, with 93,619
cells and 683,272 um of signal wire, most of it on M3 (179,343 um) and M4 (156,533 um) and none on M1.


One flat level
==============

The design is one flat level. The flat timing, crossings and IR drop of the sign-off run are
therefore the design's own, and no budget is shared out between levels. The whole 21 mV per rail
belongs to this block.


Repair after routing
====================

Setup, hold and slew misses that remain on the routed database are repaired there by a scripted stage
(``make eco``), not by a new placement. The stage reads the sign-off's own extraction of the filled routed
database at SS and FF. With nothing missed it writes the database unchanged. Otherwise it mends the clock tree
where the routed tree misses the sign-off's clock limits, repairs slew with the case analysis on ``scan_en`` and
``test_mode`` lifted, repairs setup and hold where they miss, and legalises with every unchanged cell locked.
The base is repaired to 25 ps of setup and 15 ps of hold by estimate, because the route of the changed nets
takes much of that back (in run r40 the repaired design read -49.2 ps after its route).

Two clock mends are made on the routed tree, each from a miss of run r40 that the clock tree stage's placement
estimate did not show:

- A leaf of port registers whose input arrives more than 40 ps after that of a leaf of the same clock within
  20 um takes that leaf's input net, and a repeater left with no load is removed. In run r40 the pass-through
  registers of ``clkbuf_leaf_149_clk_regs`` came 58.1 ps after the mean, against the port skew limit of 45.5 ps.
- A register leaf that also carries SRAM clock pins, and whose register pins pass 75 ps of slew at SS, gives
  those pins a buffer of their own on its input net. In run r40 ``clkbuf_leaf_136_clk_regs`` gave 68.6 ps at TT
  against the limit of 60 ps, and 90.0 ps at SS.

The timing repair runs without pin swaps or gate clones, so that the four selects of the chroma offset stay
the only loads of its strap (see Spare cells). The nets that miss the slew limit on their routed wires are listed
before the slew repair, which judges a changed net by its placement estimate, and repaired again with 40% of
margin and a buffer at least every 30 um. In run r40 the nets that it had repaired without that step still read
up to 0.413 ns against 0.32 ns.

The legalisation keeps no free site beside the cells. With the placement stage's padding, cells that the repair
had sized up in the predictor's cluster moved up to 21 um in run r40, and that route read -63.9 ps.

It then updates the global route of the nets on new, moved or resized cells and of the changed clock nets,
destroys their wires, and routes them with every other wire kept, with the clock rules at the LEF spacing as in a
metal-only change order (see Spare cells). In run r40 the route of 270 nets took four passes and 21 minutes,
against over two hours for a route of the whole design. Should the router stop on a pin that lost its
access points (DRT-1231), the stage lists that pin's net, and the Makefile runs it again with the net's wires
destroyed, up to four times. No run has needed that yet, so the path is untried. The final stage reads its
result. In release 1.0 the same stage applied the change orders. From release 1.1 on they are made in metal only
by ``flow/eco_metal.tcl`` (see Spare cells), which repairs nothing and routes only the changed nets.

A last stage swaps cells to their SLVT flavour, with the repair stage's extraction. The R, L and SL flavours of an
ASAP7 cell share one layout apart from the implant layers, so the swap needs no routing. It first swaps the
drivers of pins over 300 ps of slew, then the cells on the paths that still miss setup, each batch taken back if
it costs hold. Clock cells keep their flavour, and so does a register unless a failing path starts at it. In run
r40 it swapped 11 drivers for slew and 131 cells on paths, and took setup in the flow's extraction from -49.2 ps
to +8.0 ps with hold at +0.9 ps. A metal-only change order swaps nothing.

The stage writes its database before it extracts the repaired wires for its own report, because extraction
rewrites the wires of every net and drops the detailed router's patch shapes. In run r12 the database was
written after extraction, which left 20,135 M2 minimum-area markers on the routed layout.

Before it repairs, the stage estimates the wires of every net that the change order made or changed from
placement, and every other net keeps the sign-off's parasitics. The sign-off's extraction has no wire for a new
net and only the old wire of a changed one, so in run r20 the repair saw no wire on a tap net of 30 loads and
left it at 215 ps of slew. The estimate also gives the nets that the repair itself makes a wire.

The repair of far clock pins belongs to the clock tree script (see Clock gating), because run r19 made it here
with the parasitics of the old clock wires and its hold repair did not see the moved trees. The two clock mends
above reconnect a leaf and add buffers on the routed tree, and the stage's hold repair sees their arrivals only
as far as the old extraction of the changed clock nets allows. The sign-off after the route is what counts.


ECO readiness
=============

The two change orders are not in the base revision. Each must touch at most 200 cells, counting every
cell added, removed, moved or resized and the repair buffers, and leave the clock tree, macros, pins,
grid and pass-through flops untouched. The table gives what the final netlist of run r12 provides.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Revision
     - Change
     - What the base provides
   * - ``eco1``
     - The chroma AC rounding offset becomes floor(2^s / 6). Luma and every DC position keep
       floor(2^s / 3).
     - Offset registers loaded with the QP once a block, lane 0 choosing between the DC and the AC
       offset by row, and room beside the quantizer
   * - ``eco2``
     - A sticky CLAMP_FLAG bit 0 is set when any sample of a coded block clamps. It reads at 0x014,
       and writing 1 clears it.
     - The clamp selects of 9 of the 16 samples of a component (bottom row and right column), the
       reserved register at 0x014, and room beside the clamp stage and the APB registers. The other
       7 samples are not reconstructed in the netlist.

The netlist of run r12 leaves room for ``eco1``, but not for ``eco2`` as specified (see Cell budget
under ECO revisions).

``eco2`` is applied to the routed database of ``eco1`` with both patches, so the delivered ECO
revision contains both changes. Its cell count is taken against ``eco1``, and its frozen objects are
checked against the base. New flops join existing clock leaves and scan chains under the stitching
rules above. Each ECO revision is proved equivalent to its changed RTL and signed off at the base
targets.


ECO revisions
=============

The ECO revision is ``eco2`` built on ``eco1``, and ``eco1`` alone is verified as a step. Both leave the
ports, the pipeline and every frozen object of the base as they are. The registers and their timing
are given in the vdcm_enc interface specification, section ECO revision.

Rounding offset
---------------

In ``eco1`` the AC positions of a chroma row take a sixth of the step, off = floor(2^s / 6) with
s = 15 + qe. Luma rows and the DC position (h = 0, k = 0) of every component keep floor(2^s / 3), and
a negative coefficient takes 2^s - 1 - off as in the base. Because floor(2^s / 6) equals
floor(2^s / 3) shifted right by one bit, the new offset needs no table of its own. The dequantizer
does not change, so a decoder reconstructs every revision's records with the same tables.

The base quantizer does not form its offsets per component row. It loads them with the QP, once a
block, and its offset registers never see the component. ``eco1`` therefore chooses the AC offset of
each row at the input of stage 9 by the row's component tag, the base offset for Y rows and the
shifted one for Co and Cg rows. Lane 0 takes the DC offset in the lo row and the AC offset in the hi
row. The offset row joins the compressor tree only at its fourth level, so the choice does not
lengthen stage 9.

Note that synthesis merges the base's equal AC and DC offset registers. The final netlist of run r12
has 38 offset registers, all under the DC names, and no AC offset of its own. The patch must therefore
build the chroma AC offset from those registers and give lane 0 a select of its own.

Clamp flag
----------

In ``eco2`` the clamp stage registers, for each component that it reconstructs, whether any of its 16
samples clamps, in one clamp event flop. The event sets the sticky bit ``clamp_flag``, which is held
on ``clk`` in the core part of ``apb_regs`` and reset by ``core_rst_n``, like the settings it is
cleared with. The flag crosses into ``pclk`` as one more bit of the status synchroniser (``sync_2ff``),
which has no reset. A write of 1 to CLAMP_FLAG sets a pending clear, a third clear bit of the settings
handshake beside the two STATUS clears, and it follows their rules (see Settings crossing). It always
starts a transfer, it is left out of the comparison, and writes of 1 during a transfer merge into one
clear. The core turns it into a one-cycle clear pulse, and an event in the same cycle keeps the flag
set, as it does for the STATUS bits.

The clamp event is registered from the clamp bit registers, a cycle after they load, so that the OR of
the clamp bits starts at a register (see Spare cells). The Y event of a block launched at T is
registered at T+20 and sets the flag at T+21, and the Cg event sets it at T+25. The seven FIFO writes
of the block run from T+19 to T+25, so its first beat cannot be offered before T+28. A block's QP is
accepted before its launch, so the block can set the flag no earlier than 21 ``clk`` cycles after its
QP. In release 1.0 the event was taken from the D inputs of the clamp bit registers, one cycle
earlier. The port-level windows of the interface
specification rest on these two bounds. Both crossings are covered by the existing ``set_max_delay``
bounds between the two clocks, and the constraints do not change.

The change adds seven flops. The event, the flag and the clear pulse are ``clk`` flops on leaves of
the free clock, never behind a ``clk_gate``. A gated leaf stays closed while the pipeline idles, which
is when a testbench or software usually clears the flag, so a clear pulse or a flag update on it would
be lost. The pending clear, its shadow copy and the two synchroniser stages are ``pclk`` flops on the
``pclk`` chain, where the two stages stay together, first stage first, and neither ends the chain.
``pclk`` has no clock gate in the base, and the patch must not add one.

Clamp bits in the base
----------------------

The clamp stage registers one clamp bit for every sample of a row pair (``u_recon.clamp16``, with its
valid bit ``u_recon.clamp_v16``), although nothing in the base reads them. Up to run r14, synthesis
removed them, and with them samples 0 to 6 of row 0, whose reconstruction only the clamp bits use: the
netlist of run r12 reconstructed 9 of the 16 samples of a row pair. A flag patch on that netlist would
have missed clamps in those seven samples (blocks 3 and 19 of ``eco_clamp`` clamp only there), and
rebuilding them would have cost some 800 to 1,000 cells. From run r15 on, the RTL marks the two clamp
registers with a keep attribute, so every sample is reconstructed and its clamp bit is in the netlist.
That costs 2,150 cells in the base (74,403 synthesised cells against 72,253 without it). The attribute
holds only through synthesis. The floorplan step removes logic that drives no output, and in run r15 it
took out the 17 clamp registers again with 2,433 cells behind them, among them 441 registers of the row 0
reconstruction. The floorplan hook ``flow/pre_floorplan.tcl`` therefore marks the 17 registers so that the
removal keeps them and their cone, and ``flow/scan_swap.tcl`` clears the mark after the step. ``eco2`` takes
its clamp event from the D inputs of these 16 flops.

Cell budget
-----------

The estimates below count touched cells, that is, cells added, removed, moved or resized, and the
repair buffers. They come from the patches in ``eco/``, traced against the base netlist. ``eco2`` is
counted against ``eco1``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Revision
     - Cells
     - Content
   * - ``eco1``
     - about 90 added, 130 to 140 touched
     - Each of the 38 offset flops drives one net into the eight lanes. Lanes 1 to 7 and lane 0 each need
       a select per bit, with a shared mask for the negative offset, a component and h decode, and some
       buffers. The 38 offset flops gain loads and may be resized.
   * - ``eco2``
     - about 30 to 35 added, 50 to 60 touched
     - Seven flops, an OR of the 16 clamp bits' D nets in about 5 cells, about 12 gates for the set,
       the clear, the write decode and the read select, and some 6 buffers on the wire from the loop to
       the APB registers.

Both stay within the 200 cells of an ECO. The netlist scripts ``eco/eco1.tcl`` and ``eco/eco2.tcl`` add 106
and 34 cells to the placed base of run r18, before legalisation and timing repair. ``eco1`` needs 16 more than
the estimate, because synthesis merged the low positive offset bits into bits 13 and 14, so that one gate in
each lane serves several bits and is copied (8 cells), and the select nets need tap buffers. In run r28, on the
signed-off base of run r25, ``eco1`` touched 166 cells by ``eco/touched_cells.py`` from the sign-off's frozen
figures (116 added by the script, one repair buffer, 49 cells swapped to SLVT by the repair and swap stages). In
run r30 ``eco2`` touched 40 cells against ``eco1`` (34 added by the script, 5 repair buffers, 1 swap).

On a routed database the scan path from a flop to the next one in its chain runs through hold buffers, so
``eco2`` follows the chain through buffers to the next scan input before it inserts its flops.

Model and cases
---------------

The model takes the revision as a setting (``--revision base``, ``eco1`` or ``eco2``), and
``model/check_model.py`` checks every revision unless you name one. The cases ``eco_quant`` and
``eco_clamp`` hold for the ECO revision. ``eco_quant`` starts with 24 one-block slices, two for each
qe, in which the chroma AC levels of ``eco1`` differ from the base in Co and Cg, lo and hi rows and
both signs, and ends with a 64x4 slice. ``eco_clamp`` has five clamping blocks with three clean
blocks or more between them, among them blocks that clamp only in row 0, only in row 1 and only in
chroma, and its ``flag.hex`` gives the flag bit of every block. Of the base cases, only
``clamp_row0`` and ``apb`` code the same in ``eco1`` and ``eco2``. The others hold for the base
revision only, so the generator writes ECO copies of them from the same pixels and QPs (``eco_stalls``,
``eco_narrow``, ``eco_edges``, ``eco_inverse``, ``eco_reset`` and ``eco_geometry``). Two more cases hold
for ``eco2``: ``eco_limits`` sets 12 flat blocks exactly at a limit without clamping and 96 blocks that
clamp by one code in a single sample, over every sample, component and limit, and ``eco_column`` clamps
on the one-column DC path.

The ECO testbench is the base testbench with ``eco/eco_tb.patch`` applied to a copy
(``eco/run_tb.sh REVISION``). It takes the revision as ``+revision=``, codes the ECO copies of the base
cases under ``eco1`` and ``eco2``, and adds five runs: ``eco_quant``, ``eco_clamp_flag``,
``eco_clamp_clear``, ``eco_reset_core`` and ``eco_reset_apb``.

Spare cells
===========

From release 1.1 on, both change orders are made in metal only, because the panel vendor's approval can
come after the base layers of the chip are made. The base therefore carries what the change orders
need: the chroma offset of ``eco1`` built in and selected by a tie cell, and placed spare cells for
``eco2`` and for changes that are not known yet. A change order may then change metal and via layers
only. Every cell keeps its master, its place and its orientation, and the fill stays as it is. Repair and
Vt swaps are therefore not available to a change order, and its netlist script must close with what the
base provides.

Chroma offset select
--------------------

``eco1`` needs an offset select at every load of the 38 offset flops in the eight lanes, and in release
1.0 its netlist script added 117 cells at those loads, each of a type and place that only the final
netlist fixes. Spare gates cannot stand in for them. They would have to lie beside each lane's
compressor tree in those types, and run r26 needed 44 SLVT swaps after the route of the change, which a
metal-only change cannot make. The base therefore builds the change itself, with its select held off.

``flow/chroma_offset.tcl`` runs in the floorplan stage, after the scan swap, and builds the same selects
as the 1.0 script, named ``chroma_sixth_*``. The row decode is gated by the strap net
``chroma_sixth_strap``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net
     - Value
   * - select of lanes 1 to 7
     - chroma row and strap
   * - select of lane 0
     - chroma row, hi row and strap
   * - inverse of each select
     - its NAND

The tie cell ``chroma_sixth_strap_lo`` (TIELOx1) holds the strap at 0, so every select is 0 and every
lane takes the base offset. The base's function does not change, and equiv and rtl prove it against
the base netlist and RTL. The TIEHIx1 ``chroma_sixth_strap_hi`` is placed beside it with its output open.
``eco1`` moves the strap from the low tie to the high one, which changes the connections of the two ties
and reroutes one net.

The static timing analysis propagates a tie cell's constant, so with the strap tied it does not time
the select paths nor the sixth offset's taps, which are the paths that ``eco1`` brings to life. The
placement repair, the clock tree stage's repair, the repair stage on the routed database and the Vt swap
stage therefore part the strap from its tie while they work, and tie it again before they write. Those
steps time both offsets and the selects, and the routed repair keeps its 25 ps setup and 15 ps hold
margin on them. The sign-off of the base times the tied netlist, and that of ``eco1`` the other choice.
The global route stage's stock repair sees the tied netlist only.

The select adds about 150 cells to the netlist before placement (the 1.0 script added 117 to the routed
netlist), 46 of them tap buffers that the buffer removal before global placement takes out again. Most
of its cells stand in the offset path of stage 9 with their select at a constant, so they switch only
when the QP changes.

Mix and places
--------------

Spare cells are placed after global placement, before the scan chains are stitched, in four kinds of
group. Each group has its own TIELOx1 that holds every input of the group.

.. list-table::
   :header-rows: 1
   :widths: 14 10 48 28

   * - Group
     - Count
     - Cells of each group
     - Place
   * - Clamp
     - 1
     - OR5x1 x3, OR4x1 x2, AND5x1 x3, AND4x1 x2, AND2x2 x2, NOR2x1 x2, NAND2x2 x2, OA21x2 x2, INVx1 x2,
       BUFx4f x3, BUFx2 x3, scan flop on ``clk`` x2
     - centre of the 17 clamp registers of ``u_recon``
   * - APB
     - 1
     - scan flop on ``clk`` x4 and on ``pclk`` x6, OR5x1 x3, AND5x1 x2, AND4x1 x2, AND2x2 x4, NAND2x2
       x4, NOR2x1 x4, NOR3x1 x2, OA21x2 x3, AO22x1 x2, AO31x2 x2, INVx1 x4, BUFx4f x3, BUFx2 x3
     - centre of the flops of ``u_apb_regs``
   * - Lane
     - 8
     - AO22x2, AO21x2, AND2x2, OR2x2, NAND2x2, INVx2, BUFx4f x2
     - centre of each lane's stage 9 registers (``sum9`` and ``carry9``)
   * - Grid
     - up to 24
     - AO22x1, OA21x2, AND2x2, OR2x2, NAND2x2, NOR2x1, INVx2, BUFx4f, scan flop on ``clk``
     - 8 by 3 points over the logic band north of the macro row, leaving out points on a macro or its
       halo

The clamp and APB groups hold the cell types of the 1.0 ``eco2`` script with a margin: the OR of the 16
clamp bits in both polarities, because their registers drive QN only, the event, the flag and its clear pulse on ``clk``, and the pending clear, its shadow, both
synchroniser stages, the write decode and the read select on ``pclk``. Their BUFx4f drive the wire from
the loop to the APB registers, and their BUFx2 are the reserve for hold. The lane groups serve changes of
the quantizer, and the grid serves changes that nobody knows yet.

On the placed database of run r32, ``make report-spares`` counts 380 cells in the groups: 347 spare cells
and their 33 tie cells. That is 0.45% of the 84,308 placed cells and 46.6 um2, 0.44% of the standard cell
area, so the groups raise the core's utilisation by 0.1%. Tied, they leak 55 nW at TT. The 35 spare flops
also load the clock tree, and with the timer's default activity the groups draw 84 uW, 0.08% of the
design's power in the same estimate. The offset select keeps 104 cells (14.9 um2) after the buffer removal
before global placement.

Spare flops
-----------

Spare flops are SDFHx1 with D held low and QN open but for the scan chain. The ``clk`` flops hang on the
net of the ``clk`` port, never behind a ``clk_gate``, and the ``pclk`` flops on the ``pclk`` port net,
so the clock tree builds them in as leaves of the free trees. The stitching script takes them by their
clock like every other flop, so the ``pclk`` spare flops share a chain only with ``pclk`` flops. It keeps
each group's spare flops together in pairs, in name order, so that a change order can make a pair a
synchroniser, first stage first, with the first stage feeding only the second stage's D and SI and no
chain ending on it. A change order that uses a spare flop connects its D and QN and leaves its clock, SE
and SI as they are. The scan shift simulation shifts through them.

Connection and protection
-------------------------

Every spare cell is named ``spare_<group>_<index>_<position>_<cell>``, its inputs are on its group's tie
net, and its output is open. The insertion marks every spare gate, buffer and tie cell and every tie net
do-not-touch in the database, so the repair commands of the placement, clock tree, global route and routed
stages neither resize, buffer nor remove them. The buffer removal before global placement runs before
they exist, and the Vt swap stage skips every marked cell. The spare flops stay unmarked, because the
database refuses a new connection to a marked cell, and the scan stitching, the test input buffers, the
clock tree and its leaf repair all connect their pins. No repair step removes a flop, and none times a
spare flop's D or scan path in the functional mode.

A change order lifts the marks of the spare cells, tie nets and strap ties that it reconnects, makes the
connections, and marks the tie nets and ties again.

The sign-off's structure check judges ports and nets, not open cell outputs. On the placed base of run
r31 it passed with the same 13 constant outputs and 19 unread inputs (all of them ports) that the
configuration already lists, so the spare cells need no ``[[allow]]`` entry, and an entry naming them
would fail, because a name that matches nothing fails. A spare cell taken into use but left half
connected still shows, since a change order's netlist script fails when an input stays on its tie.

Timing room
-----------

``eco1`` lengthens no path that the base does not repair, as given above. ``eco2`` takes its clamp event
from the outputs of the 16 clamp bit registers and their valid, not from their D inputs as in release
1.0, so the OR of the clamp bits starts at a register and does not lengthen the loop's last stage. The
flag is then set one cycle later than in release 1.0, which still lies within the bounds that the
interface specification rests on. The paths of ``eco2`` otherwise run between flops at
``pclk`` or between the clamp group and the APB group at ``clk``, with one long wire buffered by spare
buffers.

In run r25 the worst setup path at SS ran from the FIFO write-beat select (``u_coef_out.write_beat[0]``,
about 180 loads behind four buffers) to the data inputs of the FIFO macros, and a registered copy of the
select beside each macro would have removed the buffer chain. The copy was not made, because it changes
the frozen RTL and the base of release 1.1 meets setup without it (+5.6 ps at SS in the flow's extraction of run r32). On the routed database of run r32, before
the repair stage, the five worst setup paths end in the predictor's mode registers (from ``late_above``)
and at the reconstruction buffer's macro (from ``u_recon.last_row``), at -34.7 ps to -28.3 ps, and the
write-beat select is not among them.


Change order route
------------------

``flow/eco_metal.tcl`` destroys the wires of the changed nets only and routes them with the fill taken out,
then puts every filler back with its master, place and orientation. The router's first pass visits every tile
of the die, and later passes visit only the tiles that hold a marker, so the route stops as soon as the changed
nets are clean.

The clock nets carry the clock tree's non-default rule, which doubles the spacing on every layer. The base route
reaches the clock pins with segments under the LEF rule, but the router reads the reloaded wires under the net's
rule and marks the pin segments against the supply rails. In runs r33 and r34 that gave 425 M1 and M2 spacing
markers that no pass removed, so each pass reworked tiles all over the die (16 minutes and 33 GB a pass) and
the stage stopped after two passes with real markers left at eco2's changed nets. The stage now gives every
layer of those rules the LEF spacing for the route and sets the rules back afterwards. The routing check of the
sign-off holds the clock nets to the LEF spacing in any case, and new wires keep at least that spacing to the
clock wires. In run r37 eco1 then routed with no marker in one pass of 4.6 minutes at 17 GB, and in run r38
eco2's 88 nets routed clean in four passes and 9.8 minutes.

The router does not keep the marks of the base's clock pin segments that it reads back: after a metal-only
route 676 segments are marked as under the LEF rule against 2,047 in the base (runs r33 and r37), with the same
shapes. eco1's sign-off counts 96 nets rerouted for its one changed net. In its start and final DEFs no other
net differs but for those marks, so the other 95 are clock nets.

The ``[frozen]`` table of a change order keeps ``base_layers`` with the clock tree, ports, pins, pin order and
outline, and has no ``except`` entry. A spare cell taken into use keeps its master and place, so no kept item
sees it, and an entry that matches no change fails (the first ``eco1`` sign-off of run r33).

References
==========

* FPGA Implementation of Hardware Architecture for H264/AV Codec Standards, sections II.B (4x4
  quantisation algorithm) and II.C (prediction modes algorithm, all modes calculated in parallel).
* H.264 Hardware Encoder in VHDL, a tour of the components (the transform loop from the core
  transform through quantise, dequantise and inverse transform to reconstruction).
