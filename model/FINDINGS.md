# Protocol model findings

The segment and row life cycle of sbuf is checked by two Murphi models in this folder.
`msg.m` models the messages between the packers, the segment allocator, the row index, the spill and fill engine, the
DRAM ring and the unpack engines. `index_pipe.m` models the row-index read-modify-write pipeline cycle by cycle, with
its SRAM wrapper, state flops and bypass. Both run with `make model`, which calls `model/run.sh`. The script needs
the `rumur` package (`apt-get install rumur`) and fails if it is missing. Each model must finish within 300 seconds
on 4 threads.

This file is a working record. The decisions below are meant for the specification, and the counterexamples become
testbench cases.

## Model sizes

| item | msg.m | index_pipe.m |
|---|---|---|
| lanes (packers) | 2 | 1 |
| row numbers | 4 (lane = row modulo 2) | 2 |
| segments | 3 | 3 |
| words per segment | 2 | not modelled |
| segments per row | at most 2 | at most 2 |
| ring slots per lane region | 2 | not modelled |
| engines (one per port) | 2 | 2 |
| outstanding AXI writes | 2, in order | not modelled |
| quota, reserve, low watermark | 1, 1, 2 segments | not modelled |

## Decisions

Each decision below was either forced by a counterexample (listed further down) or had to be taken to write the
model at all. The RTL must follow them, and the specification should state them.

| id | decision | reason |
|---|---|---|
| D1 | Eviction never takes the last segment of an OPEN row. | The packer still needs that segment to link the next one (counterexample C1). |
| D2 | A packer does not accept the next ROW_START until the last segment of its previous row has been pushed to the spill queue, padding included. | The next row's `first_slot` is the lane's slot counter at row start. If the padded segment is pushed later, it takes the slot that the new row counts as its own (C2). |
| D3 | A packer requests a segment only when it has a word to write into it, so a row never closes with an empty tail segment. | An empty segment is never passed by a reader, so it would never be freed (seen in the trace of C2). |
| D4 | An engine does not update the row-index head while it holds the row. | The head of a held row goes stale as its reader frees segments, but nothing reads it: eviction skips held rows, a second take gets ROW_ABSENT, and the entry is retired when the engine is done. The engine head-update operation is therefore not needed. |
| D5 | An engine frees an on-chip segment only when it steps to the segment's successor, or at the end of a closed row. | The successor is known only through `link[]`, which is written when the next segment is allocated. The tail of an open row must stay allocated. |
| D6 | The row state gets a fifth value, RETIRED. A CONSUMED row becomes RETIRED when the oldest-row pointer passes it, and FREE when its lane's reclaim passes it. The pointer advances over CONSUMED rows only. | The specification reclaims DRAM only up to the oldest unconsumed row, and the allocator's reserve needs to know which lane writes that row. Without RETIRED, a FREE row number at the pointer could be a finished row or one that has not started yet. With it, FREE at the pointer always means "not started", and a row number can only be reused after the pointer has passed it. A request for a RETIRED row gets ROW_ABSENT. |
| D7 | Ring slots are assigned at push from the lane's write counter. A write is issued when its slot is less than one region ahead of the reclaim pointer, compared at full counter width. Writes for slots already behind the pointer (their row was consumed and reclaimed before the write was issued) are still issued, in order. | Every segment must get its write response before it can be freed. In-order writes per lane mean that a late write never overwrites a newer slot's data. A lane can have as many late writes as it has unwritten segments. |
| D8 | A write error response marks row r bad only if r is OPEN or CLOSED and the slot lies within r's range (`first_slot` to `first_slot + nseg - 1`). A late error for a consumed row only sets STATUS.AXI_WRITE_ERROR. | The row number may already belong to a later row. The model checks that the range test never charges a later row. |
| D9 | Row-index timing: a request granted in cycle t is read by the SRAM at the end of t+1, modified in t+2, and its write is issued in t+2 and performed at the end of t+3. No request is granted in a cycle in which a write is issued. Take, refresh, done and reclaim issue no SRAM write. | With these rules a bypass of one entry (the result of the previous cycle's modify stage, compared by row) gives every operation the latest entry. |
| D10 | The state and held flops are updated when a request is granted. The on-chip flag is updated in the modify stage. A take samples the state flop when it is granted and returns the entry fields from its modify stage. | A close granted between a take's grant and its modify stage is then seen by the engine through `lane_open`, and a take that reports CLOSED always carries the final length. |
| D11 | Eviction checks `held` again in its modify stage and leaves the entry unchanged if it is set. | A take granted one cycle after an eviction sets `held` before the eviction modifies the entry (counterexample P1). |
| D12 | A port requests a row only after the row has started. | A request for a FREE row gets ROW_ABSENT, so a consumer that asks early loses the row. The order between a request and a ROW_START for the same row within two cycles is free. |

## Counterexamples for the testbench

| id | model | scenario | expected behaviour |
|---|---|---|---|
| C1 | msg.m | A row is open in lane 0 with one complete segment whose ring write has returned OKAY. Free segments are below the low watermark, so eviction looks for candidates before the packer allocates the next segment. | The tail stays on chip. In the failing model it was evicted and freed, and the allocator then wrote `link[]` of a segment that another row owned. |
| C2 | msg.m | A row ends with a partial segment (not a multiple of 16 words), and the next ROW_START follows at once in the same lane. The next row's first segment is later evicted and read from the ring. | The next row's records are correct. In the failing model the padded segment was pushed after the new row had taken its `first_slot`, so the reader of the new row read the old row's segment. |
| P1 | index_pipe.m | An eviction of row r is granted, and a take of r is granted in the next cycle. | The eviction leaves r unchanged. In the failing model it moved the head of a row that was already held. |

## What the models leave out

`msg.m` makes every row-index operation atomic (the pipeline model covers their timing), collapses a bank write and
its committed-word update into one step, and models one fill buffer region per engine with one segment in it. It does
not model AXI read errors, register access, resets, the ingress FIFOs, the bank arbiter or the refill output path
(ports always drain). An engine abandoned by a port reset reads to the end of its row like any other, so it is the
same as a normal read here. The wavefront consumer has one port per lane: a port reads its lane's rows in order, and
the reader of row r never reads a word that the reader of row r-1 has not yet read. The eviction scan order is not
modelled, because any candidate may be chosen. The two-request-per-port dispatch with more engines than ports does not
fit at this size and is left to the testbench wavefront run.

`index_pipe.m` has one packer, two row numbers and no word counts. Segments have no contents, the ring write
completes at any time, and the reader's segment frees are folded into reclaim. Arbitration is free: any pending
request may be granted in any legal cycle, which covers every fixed priority.
