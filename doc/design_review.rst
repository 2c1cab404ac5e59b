========================
vdcm_enc design review
========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported each fault with its
failing case. Findings R1 to R11 come from the first review of the plan, and C1 to C5 from a second
review of the revised plan. Every fix below is part of the vdcm_enc design plan and the vdcm_enc
interface specification, and no requirement was eased.

The last column names the testbench run or flow run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only column 7 and the bottom row were reconstructed. A row-0 sample at 1,020 with a decoded
       residual of +9 clamps in a decoder, but the encoder had no clamp bit for it, and adding row 0
       later would cost 350 to 770 cells, beyond the 200 of an ECO.
     - Serious
     - All 48 samples are reconstructed and clamped in the base, with a clamp bit per sample.
     - clamp_row0, and in ``eco2`` the flag read after it
   * - R2
     - An 11-bit level field overflows at fine QP. A green Cg block between magenta neighbours gives
       a residual of 2,046 and an orthonormal DC of 8,184, which needs 14 to 15 bits below a step
       of 8.
     - Serious
     - The record is derived from the largest level at QP 0 (luma 14 bits, chroma 15 bits) and never
       clips.
     - edges
   * - R3
     - A weighted sum for column 7 is not bit-exact with the integer inverse. The row
       (33, 1, 0, 0, 0, 0, 0, 0) gives 1 through the butterflies and 0 from the sum, and the next
       block is predicted from the wrong value.
     - Serious
     - The loop runs the specified inverse, shifts included, for both rows and every column.
     - inverse, random
   * - R4
     - In a slice 8 pixels wide the block below is launched 16 cycles after the block above, but the
       bottom row reached ``recon_buf`` only about 21 cycles after it. At 16 pixels the above-right
       row has the same gap.
     - Serious
     - A bottom row coded in the previous slot is forwarded from the last loop stage to the
       predictor.
     - narrow
   * - R5
     - Every slice start cost a full even line of 2,048 cycles, giving 17.3 cycles a block for one
       4,096 x 6 slice and 20.0 for back-to-back 4,096 x 2 slices.
     - Serious
     - The line buffer takes the next slice's first line during the current slice's last pair, with
       the geometry latched per slice. Only the fill after a reset or an enable is latency.
     - workload
   * - R6
     - ``rst_n`` falls just after edge k with ``pix_valid`` and ``pix_ready`` high. The sender counts a
       beat at edge k+1 that ``pix_in``, in reset, drops. The QP, coefficient and APB ports behave
       alike.
     - Serious
     - Each handshake output is gated by its domain's synchronised reset (revised by C2).
     - reset_core, reset_apb
   * - R7
     - With 127 of 128 FIFO entries used at a slot boundary the FIFO is not full, so a block launches,
       and six of its beats are lost.
     - Serious
     - A block launches only when the FIFO has room for its beats and those of every block in flight.
       Writes have priority on the single port.
     - stalls
   * - R8
     - Chains stitched by location can enter a synchroniser at its second stage, so that the first
       stage also drives an unrelated scan input, which the crossings check rejects.
     - Serious
     - Stitching keeps each synchroniser's stages together in functional order and ends no chain on a
       first stage. The ECO script keeps the same rules.
     - Sign-off crossings after scan insertion, scan shift simulation
   * - R9
     - The stage budget assumed 780 ps of logic. An SDFH flop at SS takes about 100 ps from clock to
       output with the derate, plus 37 ps of setup.
     - Minor
     - Loop stages are sized to 700 ps (740 ps with LVT flops), and the quantize and dequantize splits
       are checked against it.
     - Placed timing at SS
   * - R10
     - The loop has two row skews, before the block SAD and before the inverse, and the plan counted
       one.
     - Minor
     - The loop has 16 stages with no spare, and the plan lists every register cycle by cycle.
     - workload, placed timing at SS
   * - R11
     - The cell ceiling was read as 1.5 times 50,000.
     - None
     - No fault. The ``cells`` limit is 100,000, so the size check allows 150,000 logic cells.
     -
   * - C1
     - Slice geometry had no capture point while two slices overlap in the block, so a WIDTH write
       between them could reach the older slice.
     - Serious
     - The geometry is captured at a slice's first accepted beat and travels with the slice through
       every unit.
     - geometry
   * - C2
     - An asynchronous reset assertion reaching the handshake outputs can upset running neighbours,
       where one flop of the sender sees a transfer and another does not.
     - Serious
     - Both reset edges are synchronised. The port gates and the control resets come from the same
       flop, and the minimum reset pulse is 3 cycles.
     - reset_core, reset_apb
   * - C3
     - With ``eco1`` and ``eco2`` built as separate variants of the base, no delivered revision
       contains both change orders.
     - Serious
     - ``eco2`` is applied to the routed database of ``eco1`` with both patches. Its cell count is
       taken against ``eco1``, its frozen objects are checked against the base, and it is delivered
       as the ECO revision.
     - The ECO runs, not built yet
   * - C4
     - A 15-bit luma level field makes a record 738 bits, or 8 beats, so the FIFO port has no spare
       cycle and a backlog never drains at full rate.
     - Serious
     - Luma levels take 14 bits, a block takes 7 beats, and 2 port cycles of every slot are spare.
     - stalls (drain of a full FIFO over 100 slots), workload
   * - C5
     - Resetting one domain alone leaves the APB registers and the core's settings in disagreement.
     - Serious
     - ``apb_regs`` sends its full contents after either reset. ``rst_n`` alone restarts the core with
       the retained settings, and ``presetn`` alone disables the core after the slice in progress.
     - reset_core, reset_apb

Line buffer free list
=====================

The plan first kept the free line-buffer slots in a linked list held in the slots' spare bits. The
kit macro has no write mask, so releasing a slot into such a list would cost a read-modify-write, a
port cycle per release. Free slots are therefore kept in a 512-bit map with a priority encoder, and
the pointer to a line's next slot is written with the data, when the next column's slot is reserved.
The workload and narrow runs cover the change.
