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
     - eco1 sign-off of run r28, eco2 sign-offs of runs r29 and r30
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

ECO revisions
=============

The plan with the two change orders was reviewed in the same way, by a reviewer who had no part in it
and was given only the requirements and the changed plan. Findings E1 to E8 come from that review.
The offset arithmetic, the split of AC and chroma positions, the crossing latencies, the seven flops,
the stitching rules and the ``eco1`` estimate were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Two writes of 1 to 0x014 (or 0x010), the second while the first transfer is in flight. Read as
       written, a transfer starts only when the registers differ from what was sent, so the second
       clear is lost, or a later CTRL write carries it and clears a flag that nobody asked to clear.
     - Serious
     - The text was wrong, not the base RTL, which already sends clears so (simulation of
       ``apb_regs``). The plan now states the rule: a pending clear always starts a transfer, moves
       into the shadow at the start and is zeroed there, and is left out of the comparison. Writes of
       1 during a transfer merge into one clear, sent next.
     - eco2 flag runs (back-to-back writes to 0x010 and 0x014)
   * - E2
     - The ``eco2`` budget was low: a rebuilt clamp test costs 10 to 12 cells a sample, and each
       sample has two clamp selects. Tracing the netlist of run r12 showed worse: samples 0 to 6 of
       row 0 are not reconstructed at all, because synthesis removed them with the unread clamp bits.
       A netlist patch cannot see their clamps, and blocks 3 and 19 of ``eco_clamp`` clamp only there.
     - Serious
     - The base RTL keeps the 16 clamp bits with a keep attribute from run r15 on, so every sample is
       reconstructed in the netlist (2,150 more cells). The patch then takes its event from the D nets
       of those flops, about 30 to 35 cells added.
     - eco1/eco2 sign-off, eco2 flag runs on the ``eco2`` netlist with ``eco_clamp``
   * - E3
     - ``rst_n`` held low for 3 cycles gives a core reset of 2.7 ns, which a level synchroniser in
       ``pclk`` misses most of the time. The core would keep its reset settings, and ``pix_ready``
       would never rise.
     - Serious
     - The text was incomplete, not the base RTL. The core holds a ``loaded`` level from its reset to
       the next captured transfer, and it returns to ``pclk`` beside the acknowledge, so the push
       follows a reset of any length. The plan now says so.
     - reset_core (core resets of 3 to 8 cycles)
   * - E4
     - The flag or the clear-pulse flop is placed on a leaf behind a stage ``clk_gate``. The testbench
       clears while the pipeline is idle and the gate closed, so the clear is never clocked in.
     - Minor
     - The event, flag and clear-pulse flops sit on leaves of the free clock. ``pclk`` has no gate,
       and the patch adds none.
     - eco2 flag runs on the ``eco2`` netlist
   * - E5
     - The Algorithm section, the stage table and the ECO readiness table still gave one offset per
       component row, a DC offset signal of its own and a clamp bit per sample, which the netlist of
       run r12 does not have.
     - Minor
     - The lines now describe the netlist: offsets loaded once a block, AC and DC registers merged,
       clamp bits removed and 9 of 16 samples reconstructed.
     - eco1 rounding run, eco1/eco2 sign-off
   * - E6
     - The event is registered one cycle before the clear pulse, so the clear removes a clamp that
       software could never have read, which contradicts the reason given for "set wins". The ports
       cannot produce "the same cycle" either.
     - Minor
     - The reason is deleted, and the interface gives port windows for the flag and the STATUS bits.
       A clamp or flag event before the write's access phase ends is cleared, one at least 10
       ``pclk`` + 13 ``clk`` cycles later sets the bit again, and one in between can go either way.
     - eco2 flag runs
   * - E7
     - After ``presetn`` a read returned "the flag" only if its synchroniser has no reset, and the drop
       rule named an internal event, the clear reaching the core by edge k+1.
     - Minor
     - The synchronisers have no reset, and both documents say so. The drop rule is given at the
       ports: with no transfer in flight, a write ending at edge k-2 or earlier is applied, at k-1
       either way, and at k dropped.
     - eco2 flag runs, reset_apb
   * - E8
     - The budget counted added cells, but acceptance counts every cell touched, and the negative
       offset changes in 11 bits above bit 13, not 12.
     - Minor
     - The plan counts touched cells, repair buffers included. ``eco1`` is about 70 added and at most
       about 110 touched.
     - eco1/eco2 sign-off

Spare cells
===========

The Spare cells section of the plan, for release 1.1, was reviewed before its first run by a reviewer who
had no part in it and was given the requirements, the section and the flow scripts that it names.
Findings S1 to S7 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every spare cell was to be marked do-not-touch when placed. The database then refuses the scan
       stitching's SI connection (ODB-0369), the test input buffer's move of SE, the clock tree's
       connection of CLK (ODB-0370 in a 41-flop trial) and the leaf repair of ``post_cts.tcl``.
     - Serious
     - Spare flops stay unmarked. Gates, buffers, ties and tie nets are marked.
     - base run r31 through the clock tree stage, and its sign-off
   * - S2
     - The change orders still ran the repair stage, which repairs, legalises and reroutes every net,
       and the Vt swap, while the frozen check kept no ``base_layers``. An added buffer or a swapped
       master would have signed off as metal only, and the clamp flag's ``except`` names assumed seven
       new clock sinks.
     - Serious
     - A change order runs ``flow/eco_metal.tcl``, which reconnects pins, fails when any cell differs
       and routes only the changed nets. Each revision keeps ``base_layers``, and its ``except`` names
       only the spare cells that it takes into use.
     - eco1 and eco2 sign-off (frozen)
   * - S3
     - The Vt swap stage after the routed repair did not part the strap, so its swaps never saw the
       select and sixth offset paths, which could stay near the -25 ps that the full route left in
       run r25. A change order's full route would then move every path by some 20 ps more.
     - Serious
     - The Vt swap stage parts the strap like the repair stages. The change order routes only the
       changed nets and keeps every other wire.
     - eco1 sign-off (setup at SS)
   * - S4
     - The stitching paired only ``sync_stage1`` and ``rst_stage1`` flops, so a spare ``pclk`` flop
       taken as a first synchroniser stage would also feed an unrelated SI, which the crossings check
       rejects.
     - Serious
     - The stitching keeps each group's spare flops together in pairs, so a pair can become a
       synchroniser with no scan change.
     - eco2 sign-off (crossings), check-scan
   * - S5
     - Tie nets and strap ties stay marked, so a change order that frees a spare input or moves the
       strap stops on ODB-0372 or ODB-0369.
     - Serious
     - The netlist scripts lift the marks on what they reconnect and set them again.
     - eco1 and eco2 runs
   * - S6
     - One ``spare_*`` entry in the allow list, shared by every revision, would excuse a used spare
       left half connected, and after ``eco1`` the open tie is ``chroma_sixth_strap_lo``.
     - Minor
     - No entry is needed. The structure check judges ports and nets, and on the placed base of run
       r31 it passed with only the 32 port entries of release 1.0. The netlist scripts fail when a
       used spare keeps an input on its tie.
     - structure check of each revision
   * - S7
     - The clamp and APB groups held no reserve for hold, although run r30 needed 5 repair buffers,
       and the section gave about 60 um2 for cells whose Liberty area is 47 um2. A metal-only change
       reports no added cells, so its touched count would read 0.
     - Minor
     - Three BUFx2 join each of the two groups, the area comes from the run, and
       ``eco/touched_cells.py`` also counts every cell whose connections differ between the start and
       final netlists.
     - check-touched-fault, eco1 and eco2 counts

Line buffer free list
=====================

The plan first kept the free line-buffer slots in a linked list held in the slots' spare bits. The
kit macro has no write mask, so releasing a slot into such a list would cost a read-modify-write, a
port cycle per release. Free slots are therefore kept in a 512-bit map with a priority encoder, and
the pointer to a line's next slot is written with the data, when the next column's slot is reserved.
The workload and narrow runs cover the change.
