==================================
vdcm_enc interface specification
==================================

The vdcm_enc block takes pixel pairs and one QP per block on its core clock, and returns one
coefficient record per 8x2 block as seven 104-bit beats. A 272-bit bus passes through it with two
register stages, and an APB slave on a separate clock holds the slice geometry, the enable and the
status. Everything that you can see at these ports is specified here, fully enough to verify the
block from them. The algorithm that produces the levels is given in the vdcm_enc design plan,
section Algorithm.


Ports
=====

The module header lists the ports in the order of this table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - A pixel beat is offered
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - The block can take a pixel beat
   * - ``pix_data``
     - in
     - 60
     - ``clk``
     - Two pixels, layout below
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - First beat of a slice
   * - ``pix_eol``
     - in
     - 1
     - ``clk``
     - Last beat of a line
   * - ``qp_valid``
     - in
     - 1
     - ``clk``
     - A QP is offered
   * - ``qp_ready``
     - out
     - 1
     - ``clk``
     - The block can take a QP
   * - ``qp_value``
     - in
     - 7
     - ``clk``
     - QP of one block
   * - ``coef_valid``
     - out
     - 1
     - ``clk``
     - A coefficient beat is offered
   * - ``coef_ready``
     - in
     - 1
     - ``clk``
     - The entropy coder can take a beat
   * - ``coef_data``
     - out
     - 104
     - ``clk``
     - One beat of a block record
   * - ``pt_in``
     - in
     - 272
     - ``clk``
     - Pass-through bus in
   * - ``pt_out``
     - out
     - 272
     - ``clk``
     - ``pt_in`` delayed by exactly two register stages
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Access error
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan shift, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in scan shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Every output comes straight from a flop. The handshake outputs are gated in addition by their domain's
synchronised reset (see Resets).


Handshakes
==========

The pixel, QP and coefficient ports use the same valid and ready rules:

* A transfer takes place at a rising edge of ``clk`` at which valid and ready are both 1.
* Valid never depends on ready within a cycle. Once valid is 1, the data stays stable and valid stays
  1 until the transfer.
* Ready may rise and fall in any cycle, with or without valid.

The block keeps these rules on the coefficient port, and the sender must keep them on the pixel and
QP ports. A reset of the core is the only exception: ``coef_valid`` falls, and the beat offered is
withdrawn.


Pixel input
===========

Pixel data
----------

A beat carries two horizontally adjacent pixels of 10-bit RGB. The left pixel is the earlier one in
raster order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - Left pixel, R
   * - [19:10]
     - Left pixel, G
   * - [29:20]
     - Left pixel, B
   * - [39:30]
     - Right pixel, R
   * - [49:40]
     - Right pixel, G
   * - [59:50]
     - Right pixel, B

Slices
------

A slice is ``width`` pixels wide and ``height`` lines high. The width is a multiple of 8 from 8 to
4,096, and the height is a multiple of 2 from 2 to 4,096. The pixels of a slice arrive in raster
order, so a line is width/2 beats and a slice is width/2 x height beats. The block codes the slice
as 8x2 blocks, in raster order of block row (a line pair) and block column.

The width and height of a slice are captured from the core's copy of WIDTH and HEIGHT when the
slice's first beat is accepted. The captured values travel with the slice through every unit, so a
register write never changes a slice in progress, even while the next slice has already started.

A slice can start, that is, its first beat can be accepted, only while the core's copy of
CTRL.ENABLE is 1 or in the first ``clk`` cycle after it falls. A slice started in that cycle takes the
width and height held while ENABLE was 1, even if the transfer that cleared ENABLE changed them. While
ENABLE is 0 and every beat of the last slice has been taken, ``pix_ready`` is 0. Clearing ENABLE
never cuts a slice short.

Slices can follow each other without a gap. The first line of the next slice is accepted while the
last line pair of the current slice is still being coded, so back-to-back slices keep the rate of
one block every 16 cycles.

Flags
-----

The beats are counted by the captured geometry. The flags are checked, but never used for counting:

* ``pix_sof`` must be 1 on the first beat of a slice and 0 on every other beat.
* ``pix_eol`` must be 1 on the last beat of every line and 0 on every other beat.

A flag that is 1 on another beat, or 0 where it is required, sets the sticky STATUS.FLAG_ERR bit and
is otherwise ignored. The beat is taken as its count says, and the block does not try to
resynchronise. For example, a slice sent one beat short is completed with the first beat of the next
slice, and every later slice is shifted by one beat. If you need to recover from such a sender, reset
the core with ``rst_n``.


QP input
========

The block takes one QP per block, in coding order across slices. A QP can be sent at any time before
its block, and ``qp_ready`` shows when ``qp_in`` has room for it. A block is launched only when its
QP has been received, so a late QP delays its block by whole 16-cycle slots but never changes the
order or the values of the records.

Blocks are launched at slot boundaries, which are the ``clk`` edges m+16, m+32 and every 16th edge
after them, counted from the end of the core reset (edge m in Resets). A QP accepted at an edge is
held from the next edge. When a block waits only for its QP and the coefficient FIFO is empty, the
first beat of its record is offered 28 to 43 ``clk`` cycles after the QP is accepted, depending on the
distance to the next slot boundary.

The valid QP range is 0 to 71. A ``qp_value`` above 71 is used as 71, sets the sticky
STATUS.QP_RANGE bit, and appears as 71 in the block's record.


Coefficient output
==================

Level widths
------------

The field widths follow from the largest level at the lowest QP, so that no level is ever clipped.
A saturated colour edge, such as a green block between magenta neighbours, gives a Cg residual of
2,046 on all 16 samples. Its orthonormal DC is 16 x 2,046 / 4 = 8,184. The quantizer step at QP 0 is
0.625, so the level is 8,184 / 0.625 = 13,094, which needs 15 bits signed. A luma residual is at most
1,023, which gives at most 6,547 and needs 14 bits signed.

A record thus holds 16 x 14 + 32 x 15 level bits, 7 bits of QP and 9 bits of modes, which is 720
bits, and two slice flags. Seven beats of 104 bits give 728 bits, with 6 bits to spare. The seven
writes and seven reads of a block use 14 of the 16 FIFO port cycles of a slot, which leaves 2 cycles
to drain a backlog after the entropy coder has stalled.

Block record
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [6:0]
     - QP as used, 0 to 71
   * - [9:7]
     - Mode of Y
   * - [12:10]
     - Mode of Co
   * - [15:13]
     - Mode of Cg
   * - [16]
     - First block of a slice
   * - [17]
     - Last block of a slice
   * - [23:18]
     - 0
   * - [24+14*j +: 14]
     - Y level j, two's complement
   * - [248+15*j +: 15]
     - Co level j, two's complement
   * - [488+15*j +: 15]
     - Cg level j, two's complement

The level index is j = 8*h + k, where h is 0 for the lo row and 1 for the hi row of the column
transform, and k is the coefficient index 0 to 7 of the row transform. The mode numbers are those
of the vdcm_enc design plan, section Prediction modes.

Beats
-----

Beat b carries record bits [104*b+103 : 104*b], and beat 0 leaves first. A field can straddle two
beats (Y level 5 takes bits 94 to 107). Beats leave in order, block after block, and the beats of a
block can be separated by idle cycles.

The coefficient FIFO holds 128 beats. A block is launched only when the FIFO has room for its seven
beats and for the seven beats of every block in flight. A long stall on ``coef_ready`` therefore
stops the launches, and ``pix_ready`` and ``qp_ready`` then fall as the input side fills. No beat is
ever lost or reordered by a stall.


Pass-through bus
================

In functional mode ``pt_out`` equals ``pt_in`` as sampled two rising edges of ``clk`` earlier, in
every cycle. The two register stages have no reset and no enable, so the bus keeps running while
either domain is in reset and whatever ENABLE is.


APB registers
=============

Access rules
------------

The APB slave has zero wait states, and ``apb_pready`` is 1 in every access phase while the APB
domain is out of reset. The registers are 32 bits at word-aligned offsets. An address that is not
in the map, including every address whose bits [1:0] are not 0, is an error:

* ``apb_pslverr`` is 1 for a read or a write to an address not in the map, and for a write to a
  read-only register. Such a write changes nothing, and such a read returns 0.
* A write to CLAMP_FLAG is ignored without an error.
* A read of STATUS_CLR returns 0 without an error.
* Bits not listed in a register read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
   * - 0x004
     - WIDTH
     - RW
     - 0x0000_0008
   * - 0x008
     - HEIGHT
     - RW
     - 0x0000_0002
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0000
   * - 0x010
     - STATUS_CLR
     - WO
     -
   * - 0x014
     - CLAMP_FLAG
     - RO
     - 0x0000_0000
   * - 0x018
     - ID
     - RO
     - 0x5644_0001

CTRL (0x000)
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Description
   * - [0]
     - ENABLE
     - 0
     - 1 lets a new slice start. Clearing it stops the block after the slice in progress.

WIDTH (0x004)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Description
   * - [12:0]
     - WIDTH
     - 8
     - Slice width in pixels, 8 to 4,096, a multiple of 8

A write uses bits [12:0] of ``apb_pwdata`` and ignores the others. The value is clamped to 8 to 4,096
and rounded down to a multiple of 8, and the register reads back the stored value. A write of 0 or
of 0x2000 gives 8, and a write of 4,095 gives 4,088.

HEIGHT (0x008)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Description
   * - [12:0]
     - HEIGHT
     - 2
     - Slice height in lines, 2 to 4,096, a multiple of 2

A write is handled like a WIDTH write, with the range 2 to 4,096 and rounding down to a multiple of 2.
A write of 0 gives 2, and a write of 4,097 gives 4,096.

STATUS (0x00C)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Description
   * - [0]
     - BUSY
     - 0
     - 1 from the acceptance of a slice's first beat until the last beat of its last block has been
       transferred on the coefficient port. It stays 1 across back-to-back slices.
   * - [1]
     - FLAG_ERR
     - 0
     - Sticky. Set by a misplaced or missing ``pix_sof`` or ``pix_eol``.
   * - [2]
     - QP_RANGE
     - 0
     - Sticky. Set by a ``qp_value`` above 71.

The three bits are levels held in the core and read through two-flop synchronisers, so they lag the
core by 2 to 3 ``pclk`` cycles. In the core each bit changes at most 2 ``clk`` cycles after the
transfer that changes it: a slice's first beat, the last beat of its last block, a beat with a
misplaced or missing flag, or a QP above 71. The sticky bits are cleared by STATUS_CLR or by
``rst_n``. They are not cleared by ``presetn`` alone, because they are held in the core.

STATUS_CLR (0x010)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Description
   * - [1]
     - CLR_FLAG_ERR
     -
     - Writing 1 clears STATUS.FLAG_ERR
   * - [2]
     - CLR_QP_RANGE
     -
     - Writing 1 clears STATUS.QP_RANGE

The clear is sent to the core as a request with the settings (see Settings reaching the core). A
read of STATUS returns the cleared bit when its access phase begins at least 5 ``pclk`` + 5 ``clk``
cycles after the write's access phase ended, or 13 ``pclk`` + 13 ``clk`` cycles when a transfer was in
flight, unless the bit is set again in between (see Requests that meet). A read whose access phase
begins at most 3 ``pclk`` cycles after the write's access phase ended does not see the clear.

CLAMP_FLAG (0x014)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Description
   * - [0]
     - CLAMP
     - 0
     - Reserved for the clamp flag. Reads 0 in the base revision.

In the ``eco2`` revision bit 0 is a sticky flag, set when any reconstructed sample of a coded block
clamps, and writing 1 to it clears it.
Section ECO revision gives its timing and what each reset does to it.

ID (0x018)
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Description
   * - [31:0]
     - ID
     - 0x5644_0001
     - Constant

Settings reaching the core
--------------------------

ENABLE, WIDTH, HEIGHT and the clear requests reach the core through a handshake from the ``pclk``
domain. A write takes effect in the core at most 2 ``pclk`` + 4 ``clk`` cycles after its access phase
ends, when no earlier transfer is in flight. A setting that gates a port shows there up to 2 ``clk``
cycles later (``pix_ready`` after CTRL.ENABLE). A transfer already in flight is completed first, which
adds at most 8 ``pclk`` + 8 ``clk`` cycles. If you want a write to apply to a given slice, complete it
at least 12 ``pclk`` + 12 ``clk`` cycles before that slice's first beat is offered.

No transfer is in flight when no write to CTRL, WIDTH, HEIGHT, STATUS_CLR or CLAMP_FLAG has ended its
access phase in the 20 ``pclk`` + 20 ``clk`` cycles before, and neither reset is asserted, nor has been
asserted or released, in that time. A write of 1 to a clear bit goes to the core with exactly one
transfer. If a transfer is in flight, the clear goes with the next one, and further writes of 1 before
that transfer starts merge into the same clear.


Resets
======

Each reset is synchronised on both edges in its own domain. The internal reset follows the raw reset
two rising edges of the domain clock later. It is asserted at the edge after the first one at which
the raw reset is sampled low (edge k below), and it ends at the edge after the first one at which the
raw reset is sampled high (edge m). A raw reset must stay low for at least 3 cycles of its clock.

A transfer can still take place at edge k. No transfer takes place from edge k+1 up to and including
edge m, because the handshake outputs are held at 0 (``pix_ready``, ``qp_ready`` and ``coef_valid``
for ``rst_n``, ``apb_pready`` for ``presetn``). From the cycle after edge m the ports work normally, so
a transfer can take place at edge m+1.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Ports closed
     - ``pix_ready``, ``qp_ready``, ``coef_valid``
     - ``apb_pready``
   * - Discarded
     - Pixels taken, blocks in flight, FIFO beats, QPs held, the sticky status bits. A beat taken at
       edge k is discarded too.
     - Register values, which return to their reset values, and pending clear requests. Which
       writes of 1 to STATUS_CLR are still pending follows the ``presetn`` rules of CLAMP_FLAG in
       ``eco2`` (see CLAMP_FLAG in eco2).
   * - Kept
     - The APB registers
     - The core's state, including a slice in progress, the FIFO and the sticky status bits
   * - After the reset
     - The APB registers are sent to the core again, however short the reset. Until they arrive the
       core holds ENABLE at 0, so no slice starts. With ENABLE retained at 1, ``pix_ready`` is 1 at
       most 16 ``pclk`` + 16 ``clk`` cycles after edge m. The next beat accepted is the first beat of
       a slice, and the next QP accepted is that of its first block.
     - The reset values are sent to the core, which sees ENABLE at 0. They reach the core at most
       2 ``pclk`` + 4 ``clk`` cycles after edge m, and until then a slice can still start with the
       settings that the core holds. A slice whose first beat was accepted is completed, with all its
       beats offered, and no new slice starts.

After both resets the block is idle with ENABLE at 0, and no slice starts until you set it.
``pt_out`` is not affected by either reset.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A write to CTRL, WIDTH or HEIGHT during a slice
     - The slice in progress keeps its captured values. The write applies to the first slice whose
       first beat is accepted after the value has reached the core.
   * - Writes to one register in consecutive transfers
     - The last value is sent, and the core keeps it. An earlier value can reach the core first and
       be captured by a slice that starts in between.
   * - A write of 1 to STATUS_CLR and a new flag event close together
     - An event accepted at its port before the write's access phase ends is cleared. An event
       accepted at least 10 ``pclk`` + 13 ``clk`` cycles after that point sets the bit again. An
       event in between can leave the bit at either value. The events are a beat with a misplaced
       or missing flag for FLAG_ERR, and a QP above 71 for QP_RANGE.
   * - Writes of 1 to STATUS_CLR or CLAMP_FLAG while a transfer is in flight
     - They merge into one clear, which the next transfer sends.
   * - A write and a read of the coefficient FIFO in one cycle
     - The write goes first and the read waits. A block's seven writes and seven reads take 14 of the
       16 port cycles of a slot, and the other 2 serve reads.
   * - A column write and a block read in one cycle of the line buffer
     - The read goes first, and the column waits in the input register for the next free cycle. At
       the ports this can show only as a cycle with ``pix_ready`` low, and the rate stays one block
       every 16 cycles.
   * - A QP and the slot boundary of its block
     - The block launches at the first slot boundary at which its QP is already held. A later QP
       delays the block by whole slots (see QP input).
   * - ENABLE cleared while the first line of the next slice is being taken
     - That slice has started, so it is completed.
   * - An APB access while ``apb_pready`` is held at 0 by ``presetn``
     - The access waits and completes in the first cycle after the reset, on the reset values.


Test ports
==========

In functional mode ``test_mode`` and ``scan_en`` must be 0. In scan shift both are 1 and both clocks
run at 10 ns. ``scan_en`` selects the scan path of every flop and opens every clock gate, and
``test_mode`` holds every SRAM chip enable low, so the memories are neither read nor written. The
flow stitches 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The RTL ties ``scan_out`` low, so
the chains exist only in the netlist after scan insertion.


ECO revision
============

The block is delivered in two revisions, the base and the ECO revision. The ECO revision holds both
change orders: ``eco1`` changes the quantizer's rounding of chroma levels, and ``eco2`` adds the clamp
flag on top of ``eco1``. ``eco1`` alone is a step on the way and is built and verified as well. The ports
and the timing of every port are the same in all revisions.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Revision
     - Levels
     - CLAMP_FLAG
   * - base
     - As in the vdcm_enc design plan, section Algorithm
     - Reads 0, writes ignored
   * - ``eco1``
     - Chroma AC levels rounded with a sixth of the step
     - Reads 0, writes ignored
   * - ``eco2``
     - As in ``eco1``
     - Sticky clamp flag, write 1 to clear

Levels
------

In ``eco1`` and ``eco2`` the AC levels of Co and Cg are rounded with an offset of a sixth of the
quantizer step instead of a third (vdcm_enc design plan, section ECO revisions). A chroma AC level can
therefore be one smaller in magnitude than in the base revision. Because the reconstructed samples
change with it, the later Co and Cg levels and modes of the slice can differ too. Luma levels, luma
modes, the QP field and the slice flags of a record are the same in every revision, and so is the
chroma DC level of a block whose prediction did not change.

CLAMP_FLAG in eco2
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 54

   * - Offset
     - Bits
     - Access
     - Reset
     - Description
   * - 0x014
     - [0]
     - R, W1C
     - 0
     - CLAMP. Sticky. Set when a reconstructed sample of a coded block clamps. Writing 1 clears it.
   * - 0x014
     - [31:1]
     - R
     - 0
     - Read 0, writes ignored

A block clamps when ``P + d`` of any of its 48 samples lies outside the component's limits (vdcm_enc
design plan, section Inverse transform and reconstruction). A write with bit 0 at 1 requests a clear,
and a write with bit 0 at 0 changes nothing. Neither a read nor a write of CLAMP_FLAG gives an error,
and a read does not clear the flag.

The flag is held in the core, on ``clk``, like the sticky STATUS bits. Its value reaches the APB side
through a two-flop synchroniser without reset, so a read lags the core by 2 to 3 ``pclk`` cycles, and
a clear travels to the core as a clear request with the settings (see Settings reaching the core).
The timing below is what you can rely on at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Timing
   * - A clamping block is coded
     - A read whose access phase begins at least 3 ``pclk`` cycles after the block's first beat is
       first offered returns 1. This holds if every write of 1 to CLAMP_FLAG ended its access phase at
       least 10 ``pclk`` + 13 ``clk`` cycles before the block's QP was accepted, and ``rst_n`` was not
       asserted from then to the read.
   * - A write of 1 to CLAMP_FLAG
     - A read returns 0 when its access phase begins at least 5 ``pclk`` + 5 ``clk`` cycles after the
       write's access phase ended, or 13 ``pclk`` + 13 ``clk`` cycles when a transfer was in flight.
       This holds if every clamping block whose QP was accepted before the read's access phase began
       had its first beat offered before the write's access phase ended. A read whose access phase
       begins at most 3 ``pclk`` cycles after the write's access phase ended does not see the clear.
   * - A clamping block and a write of 1 close together
     - A block whose first beat is first offered before the write's access phase ends is cleared. A
       block whose QP is accepted at least 10 ``pclk`` + 13 ``clk`` cycles after that point sets the
       flag again. A block in between can leave the flag at either value.
   * - Writes of 1 while a transfer is in flight
     - They merge into one clear, which the next transfer sends, as for STATUS_CLR.

A block clamps after its launch, which never comes before its QP, and before its first beat is
offered. A testbench can therefore set, read, clear and set the flag again on clamping blocks with
clean blocks between them. It holds back the QP of the next clamping block, reads 1 at least 3
``pclk`` cycles after the first beat of the clamping block, writes 1, reads 0 at least 13 ``pclk`` +
13 ``clk`` cycles after the write, and only then sends the next clamping block's QP.

Each reset acts on the flag as follows (edges k and m as in Resets):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Flag
     - Cleared at edge k+1 and held at 0 until the reset ends
     - Kept, because it is held in the core
   * - Clear request
     - A write of 1 near the reset has no effect beyond the reset's own clear. A clear not yet sent
       goes to the core with the transfer that follows the reset, before any slice can start.
     - With no transfer in flight, a write of 1 whose access phase ends at edge k-2 or earlier is
       applied, one that ends at edge k-1 can go either way, and one that ends at edge k is dropped.
       With a transfer in flight, a write that ends at least 10 ``pclk`` + 12 ``clk`` cycles before
       edge k is applied. Write it again after the reset if you are not sure.
   * - First access after the reset
     - The APB side was not reset. A read whose access phase begins in the first ``pclk`` cycle after
       edge m can still return 1, because the 0 takes 2 to 3 ``pclk`` cycles to cross the
       synchroniser. A read whose access phase begins at least 3 ``pclk`` cycles after edge k+1 returns 0
       until a block clamps again.
     - An access that waited through the reset completes in the first cycle after edge m. A read
       returns 0 whatever the flag, because its read data was registered during the reset, and a write
       of 1 is taken as a clear request. The synchroniser has no reset, so a read whose setup phase
       begins at edge m or later returns the flag as in the table above.
