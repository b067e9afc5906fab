=============
Design review
=============

The plan of ``sbuf`` was worked through in concrete cases before any design
work, once for ordinary operation, once for limits, errors and mode changes,
and once for the budgets. Each finding below comes with the case that fails.
The findings R1 to R19 were fixed in the plan, except R12. The cases S1 to S4
came up when the units' interfaces were refined, and were checked the same
way. Each fix is now part of the *sbuf specification* or of *Ports and
registers*, and the last column names the testbench run, model or flow run
that covers it. Bench runs and unit benches are named as in *sbuf
specification*, section Verification. A cover that is a layout or sign-off
run is marked "not yet run" until that run is recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A row that an engine is reading is chosen for spilling. Its segments
       are freed after the write response, a packer reuses one, and the
       engine follows the link into another row, so port 1 receives row 14's
       records as row 9.
     - serious
     - Eviction never touches a row that an engine holds, and only written
       segments lose their on-chip copy.
     - model runs msg_two_lanes (data check) and index_pipe (eviction
       against a take), bench run spill (reads under eviction), unit bench
       tests/unit/r2 (row index)
   * - R2
     - An engine reading an open row uses the packer's live length and reads
       word 5 of the tail segment a cycle before the packer's bank write is
       granted, getting the word's old contents. Bits still in the
       accumulator are in no bank at all.
     - serious
     - The packer publishes a committed word count that advances only when a
       bank write has been performed, and readers never pass it.
     - bench run collide (read at the write front), unit bench
       tests/unit/r1 (engine at the write front)
   * - R3
     - Writing each row out once keeps every closed row's partial last
       segment and every open row's growth on chip. Three frames of 8K rows
       (204 rows or more) do not fit in 128 segments, and the packers stall
       about 1.8 frames ahead.
     - serious
     - The DRAM ring is the row store. Complete segments are written in
       production order to per-lane regions, the last segment is padded, and
       written segments can lose their on-chip copy.
     - bench runs workload and spill (more live rows than on-chip
       segments), unit bench tests/unit/r2 (rows that outgrow the banks)
   * - R4
     - Latency was counted to the ROW_START element, which needs no bank
       read. Counted to the first record it was 14 clk_sb cycles against the
       limit of 12.
     - serious
     - Latency is counted to the first element of the first block record,
       and the read path is pipelined to 10 cycles.
     - bench run latency (``FIGURE refill_latency_cycles``), unit bench
       tests/unit/r1 (latency probe)
   * - R5
     - The mode record carried the level count, which is known only at end
       of block. With 1024 levels the mode record is already in a bank, and
       may have been read or written out, before the count exists.
     - serious
     - The count is dropped. End of block is the reserved Exp-Golomb code
       number 65537 (33 bits), above the 16-bit level range.
     - bench blocks of 0, 1 and 1024 levels and levels of 32767 and -32768
       (workload, collide), unit bench tests/unit/r2 (packer)
   * - R6
     - With rows written out once and open rows larger than their share of
       the store, rows B to D take every freed segment, and row A, oldest and
       open, gets none and never ends.
     - serious
     - Production-order writing per lane region, a per-lane quota of
       unwritten segments, and four segments reserved for the lane that
       writes the oldest unconsumed row.
     - model run msg_long_rows (deadlock check), bench run large_row (a row
       larger than the on-chip store)
   * - R7
     - Reclaiming up to the first slot of the oldest unconsumed row freed the
       slots of row 41, spilled before row 40, while row 41 was unread. The
       rule had no meaning when the oldest row had no DRAM copy.
     - serious
     - Each lane region holds its rows in production order and is reclaimed
       only up to the first slot of its oldest unconsumed row.
     - model runs msg_two_lanes and msg_one_lane (data check), bench run
       spill (consumption out of order)
   * - R8
     - With rst_rec_n alone the clk_rec read pointer went to 0 while the
       clk_sb write pointer stayed at 13, so the port drove 13 stale
       elements. With rst_sb_n alone it drove 7 while in reset.
     - serious
     - Both pointers and the request capture are reset by the OR of both
       resets, made in clk_sb and passed to clk_rec over a timed path.
     - bench runs reset_rec and reset_sb, each with a request in the first
       cycle after release, unit bench tests/unit/r1 (port and core resets)
   * - R9
     - With 3 engines, four ports asking again after a reset leave the oldest
       row without an engine while the other three wait on it. With 5 or 6
       engines, four ports drain at most 4 elements per clk_sb cycle, so a
       rate of 0.99 per engine cannot be met.
     - serious
     - NUM_ENGINES is chosen within 4 to 6. Dispatch is oldest first, each
       port may hold two requests, and the rate is counted per engine that
       holds a request.
     - bench runs wavefront and workload (``FIGURE refill_rate``), unit
       bench tests/unit/r1 (4 and 5 engines)
   * - R10
     - The unpack loop was budgeted at 570 ps. From the SS Liberty, the scan
       flip-flop's clock to output, select buffering and a 7-level shifter
       put it at 780 to 980 ps, and a word advance inside the loop adds 120
       to 140 ps.
     - serious
     - Only 17 bits are aligned in the loop, the next position is selected
       among sums formed before the count is known, the value is extracted
       beside the loop, and the window holds three words with the advance a
       cycle later.
     - synthesis of the engine alone at SS, and placed timing of the loop
       in runs 01, 02 and 04 (-12.1 ps at SS in run 02, before the
       register-to-register paths between units were fixed)
   * - R11
     - The 20 um pin gap could not sit at the centre of the south edge with
       four macros to the west and six to the east, because x = 124 um fell
       under bank 4.
     - serious
     - Five macros on each side of a centred 10 um gap, with the fill
       buffers at the east end.
     - CI floorplan check (pin sides, gap centre, macro orientation),
       passing in run 03
   * - R12
     - The limit of 100,000 cells lets the size check pass at up to 150,000
       cells against a planned 50,000.
     - serious, not adopted
     - The limit is a ceiling, since synthesis settings alone move the count
       by half. The planned size is met through NUM_ENGINES and reported from
       the project's own count.
     - cell count per unit in runs 01 to 04: 91,691 cells at NUM_ENGINES = 4
       in run 04, so the planned size is missed and stands as an open item
   * - R13
     - The ingress FIFO estimate of 2,400 cells was below its own 2,560
       storage flip-flops, which moved the sizing rule to 3 engines.
     - minor
     - Estimate corrected to 4,000 cells.
     - cell count per unit in run 04: 7,552 cells for the four FIFOs
   * - R14
     - After rst_sb_n alone, the ingress write side left reset 240 ns before
       the row-index sweep ended, so each lane accepted 16 elements.
     - minor
     - Ingress ready waits for the core-ready level, synchronized into
       clk_ed.
     - bench run reset_sb with an ingress transfer in the first cycle after
       release
   * - R15
     - Segments were freed on any write response, so SLVERR or DECERR lost
       data.
     - minor
     - A segment counts as written only after OKAY, and an error marks the
       row bad.
     - bench run axi_error, unit bench tests/unit/r2 (allocator, spill and
       fill engine)
   * - R16
     - OpenSTA passes no clock edge through an ICG whose test enable is held
       at 1, so a flow that holds scan_en in shift never repairs hold behind
       clock gates.
     - minor
     - The flow's constraints leave scan_en and test_mode free, and only the
       sign-off modes set them.
     - sign-off hold in shift mode at every corner, not yet run
   * - R17
     - The hold-cell split added up to exactly the 10% limit, and a constant
       30 ps SRAM clock offset cannot hold at every corner.
     - minor
     - 8% in all, and the SRAM clock offset is set at FF (15 ps).
     - own hold-cell script on the routed database, not yet run
   * - R18
     - The row index north of the gap filled the gap's mouth where the clock
       roots go, and a clk_sb insertion budget of 300 ps left no room for the
       320 um route.
     - minor
     - Row index moved clear of the gap's mouth, clk_sb insertion budget
       320 ps.
     - own insertion-delay script at SS, not yet run
   * - R19
     - With every engine reading filled data of 33-bit codes, reads and fill
       writes need 2.06 accesses per cycle against the fill buffers' 2.
     - minor
     - None. It is stated as a known limit of that corner case, about 3%
       below full rate, and the workload uses the specification's level
       distribution.
     - bench run workload (``FIGURE refill_rate``), limit in *sbuf
       specification*, section Fill-buffer bandwidth
   * - S1
     - Next-row requests can take every engine. With 4 engines, port 0 is
       late with row 4 while ports 1 and 2 hold rows 5 and 9, and 6 and 10.
       All four engines serve rows 5, 9, 6 and 10, and the wavefront
       consumers of rows 5 and 6 wait on row 4, which never gets an engine.
     - serious
     - At most NUM_ENGINES - 4 engines hold next-row requests, so every
       port's current row always gets an engine.
     - bench run wavefront, unit bench tests/unit/r1 (no next row starts
       early with 4 engines)
   * - S2
     - The row number did not identify the frame, so a ROW_START of the next
       frame overwrote the entry of a live row with the same number.
     - serious
     - The row number is a running number modulo 256 across frames, at
       ingress and refill, and a ROW_START waits in its packer until its
       entry is FREE.
     - bench run spill (320 rows, so row numbers wrap past 256)
   * - S3
     - rst_rec_n marked a row CONSUMED while a packer was still writing it,
       so its slots could be reclaimed and its number reused under the
       packer.
     - serious
     - The engine drains the abandoned row without output to its end,
       waiting while it is open and freeing segments as usual, and only then
       marks it CONSUMED.
     - bench run reset_rec (an open row abandoned), unit bench
       tests/unit/r1 (abandon of an open row)
   * - S4
     - rst_ed_n could not drop a block record that was already partly
       committed to a bank and possibly read.
     - serious
     - The packer completes the codes already accepted, appends EOB, flushes
       the accumulator and closes the row as truncated (ROW_END value bit 0).
     - bench run reset_ed

Surviving mutants
=================

The mutant check leaves the changes below uncaught by every bench run. For
each one, a reading of the RTL shows that no input sequence allowed by *Ports
and registers* changes an output, except for the last one, which moves only
the timing of the eviction scan. These are arguments, not formal proofs,
except for the two packer mutants: ``tests/formal/packer_mutants/run.sh``
(``make packer-mutants``, run by CI) proves by k-induction, on the packer
alone from reset with every input free, that each changed register equals
the unchanged one wherever the packer's own logic or outputs read it
(``push_seg_q`` whenever ``push_q`` is 1, ``tail_valid`` outside W_SEGOP and
with ``alloc_req``). That the spill engine and the allocator read those
outputs only then rests on the reading below.
Mutants are named by the change that the check prints. A chip enable that is
high in reset or while the block is idle is caught by the testbench, which
watches every macro's enable (*sbuf specification*, section Idle SRAMs).

``u_packer3.push_seg_q[1] stuck at 1 in 'push_seg_q <= tail_seg;'``
   The fault sits on the hold input of the register, so bit 1 is set only
   in cycles without a bank-write grant. sp_push is high only in the cycle
   after the grant of a segment's last word, and that grant has just loaded
   push_seg_q from tail_seg. The spill engine reads sp_seg only with
   sp_push, so every queue link gets the right segment.

``g_engine[3].u_engine.win_count[2] stuck at 0 in 'win_count >= 3'd2'``
   An engine asks for a word only while the window count plus the reads in
   flight is below 3, and its request flop clears in the cycle after the
   grant, so at most one read is ever not yet counted. Zero words are added
   only after the last read has returned. The window count therefore never
   exceeds 3 after reset, and bit 2 is always 0.

``u_packer2.tail_valid stuck at 0 in 'if (ri_gnt) begin'``
   This clears tail_valid while the packer waits in W_SEGOP, and the grant
   that ends the wait sets it again exactly as before. The allocator reads
   alloc_prev_valid only for a lane that it grants, and it grants only a
   lane in W_ALLOC, so the changed value is never read.

``g_engine[1].u_engine.run_next stuck at 1 in 'run_next & fb_want'``
   fb_want needs seg_ready and a word left to fetch. A row ends only when
   the decode position has reached the row length or passed its last word,
   and by then every word of the closed row has been fetched. seg_ready is
   0 after reset, and a take reloads both in the edge that enters RUN, so
   fb_want is never high outside RUN or in the cycle of the row end.

``bit 2 of the value after 'fill_pointer <= 3'd0;' inverted``
   The fill pointer then starts at 4. With four engines no request sits at
   or above 4, so the arbiter falls back to the lowest request, which is
   also the pick of pointer 0. Note that this holds for NUM_ENGINES = 4
   only, and with 5 or 6 engines the first fill grant would change.

``'!sweeping' stuck at 1 in '!sweeping && !p2_may_write'``
   The index would then issue ops during the sweep after rst_sb_n, but no
   client asks for one then. Refill and ingress ready stay low until the
   sweep has ended, and reclaim, eviction and write errors need a live row
   or a burst, which the reset removed. Only a write response with no burst
   outstanding could raise a request, and AXI does not allow it.

``u_index.scan_held stuck at 0``
   The scan then takes held rows as candidates. The modify stage checks the
   held bit again and leaves the entry unchanged, so no held row loses a
   segment, but the scan spends one index op on each held row instead of
   stepping on. This moves only the timing of later evictions and ring
   reads, which no bench run checks to the cycle, so the mutant survives.
