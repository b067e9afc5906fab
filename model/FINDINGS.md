# Protocol model findings

The segment and row life cycle of sbuf is checked by two Murphi models in this folder. `msg.m` models the messages
between the packers, the segment allocator, the row index, the spill and fill engine, the DRAM ring and the unpack
engines. Every receiver asserts that the message fits its state, so a free of a free segment, a write response
without a write or a fill of a slot that was never written is an error. `index_pipe.m` models the row-index
read-modify-write pipeline cycle by cycle, with the SRAM wrapper, the state, held and on-chip flops, the bypass and
every client. The decisions and counterexamples below are meant for the specification and the testbench.

## Running the models

You run both models with `make model`, which calls `model/run.sh`. The script needs the Debian package `rumur` and
fails at once if it is missing. It translates each model, compiles the verifier with `gcc -O2 -mcx16`, runs it on 4
threads with a limit of 300 seconds, and fails on any assertion, invariant, deadlock or time-out. `msg.m` runs in
three configurations, made by overriding its constants. Scratch files and traces go to `build/model/`.

| run | configuration | states | time |
|---|---|---|---|
| msg_two_lanes | 2 lanes, 2 row numbers, 2 ports, 3 segments, 2 words per segment, rows of up to 2 segments, 2 ring slots per lane | 23,443,009 | 189 s |
| msg_one_lane | as above with 1 lane, so both ports read rows of one lane region | 1,186,373 | 8 s |
| msg_long_rows | as msg_two_lanes with rows of up to 4 segments and 1 word per segment, so a row is longer than the on-chip store and its ring region | 12,775,727 | 104 s |
| index_pipe | 1 packer, 2 engines, eviction, reclaim, 2 row numbers, 3 segments, rows of up to 2 segments | 25,813,064 | 155 s |

The times are from one `make model` run on a 15-core machine that other jobs were using (load average about 13). On a busy
machine msg_two_lanes uses about two thirds of its limit. Common settings of `msg.m` are a quota of 1
unwritten segment per lane, a reserve of 2 segments, eviction below 3 free segments and up to 2 outstanding AXI
writes, answered in order with OKAY or an error.

## What the models check

| property | model | check |
|---|---|---|
| ownership | msg.m | A segment belongs to one row. It is never freed while a reader is on it, while its packer may still link or pad it, or before its ring write has been answered. Every segment in use belongs to a live row or to a reader. |
| data | msg.m | A reader of row r reads only r's segments, in sequence order, from the chip or from the ring, and never past the committed words. A fill reads only a slot whose write was answered and that has not been reclaimed, and the slot holds the expected row, generation and sequence number. |
| order | msg.m | Every segment is pushed to its lane's ring region at slot `first_slot + sequence`. A write error is never charged to a later row with the same number. |
| deadlock | msg.m, index_pipe.m | There is no reachable state in which nothing can change. Ports follow a wavefront: the reader of row r never reads a word that the reader of row r-1 has not read, and row lengths are fixed when the row starts, so a packer cannot end a row early to escape. |
| no lost update | index_pipe.m | Every operation modifies exactly the entry that sequential execution in grant order would give it, whether it comes from the SRAM or from the bypass. |
| held rows | index_pipe.m | Eviction never changes a held row. A reader's snapshot head is never freed. Two engines never hold one row. The on-chip flag matches the entry whenever no operation on that row is in flight. |

Each property was shown to fail when the matching rule was removed. The bypass, the write-cycle grant rule, the
held flop, the take's state sample and the eviction guards of the index pipeline each produce a failing trace when
they are disabled, and so do the D1, D2, D11 and D13 rules below in the message model.

## Decisions

Each decision below was forced by a counterexample or had to be taken to write the model at all. The RTL must follow
them, and the specification should state them.

| id | decision | reason |
|---|---|---|
| D1 | Eviction never takes the last segment of an OPEN row. | The packer still needs that segment to link the next one (C1). |
| D2 | A packer does not accept the next ROW_START until the last segment of its previous row has been pushed, padding included. | The next row's `first_slot` is the lane's slot counter at row start. A padded segment pushed later takes the slot that the new row counts as its own (C2). |
| D3 | A packer requests a segment only for a word it is about to write, so a row never closes with an empty tail segment. | A reader never passes an empty segment, so it would never be freed (seen in the trace of C2). |
| D4 | An engine does not update the row-index head while it holds the row. | The head of a held row goes stale as its reader frees segments, but nothing reads it. Eviction skips held rows, a second take gets ROW_ABSENT, and the entry is retired when the engine is done. The engine head-update operation is not needed. |
| D5 | An engine frees an on-chip segment when it steps to the segment's successor, or at the end of a closed row. | The successor is known only through `link[]`, which is written when the next segment is allocated, so the tail of an open row must stay allocated. |
| D6 | The row state has a fifth value, RETIRED. A CONSUMED row becomes RETIRED when the oldest-row pointer passes it, and FREE when its lane's reclaim passes it. The pointer advances over CONSUMED rows only. A request for a RETIRED row gets ROW_ABSENT. | DRAM is reclaimed only up to the oldest unconsumed row, and the allocator's reserve needs to know which lane writes that row. Without RETIRED, a FREE row number at the pointer could be a finished row or one not yet started. With it, FREE at the pointer always means "not started", and a row number is reused only after the pointer has passed it. |
| D7 | Ring slots are assigned at push from the lane's write counter. A write is issued when its slot is less than one region ahead of the reclaim pointer, compared at full counter width. Writes for slots already behind the pointer are still issued, in order, with the same AXI ID. | A row can be consumed and reclaimed before its last writes are issued, and every segment needs its write response before it is freed. In-order writes mean that a late write never overwrites newer data in the same slot. A lane can have as many late writes as it has unwritten segments. |
| D8 | A write error marks row r bad only if r is OPEN or CLOSED and the slot lies between `first_slot` and `first_slot + nseg - 1`. A late error for a consumed row only sets STATUS.AXI_WRITE_ERROR. | The row number may already belong to a later row. |
| D9 | A row-index request granted in cycle t is read by the SRAM at the end of t+1 and modified in t+2. Its write is issued in t+2 and performed at the end of t+3. No request is granted in a cycle in which a write is issued. Take, refresh, done and reclaim issue no SRAM write, so a grant may follow them directly. | With these rules a one-entry bypass (the previous cycle's modify result, compared by row) gives every operation the latest entry. A grant in a write cycle loses an update. |
| D10 | The state and held flops are updated when a request is granted. A take samples the state flop when it is granted and returns the entry fields from its modify stage. The on-chip flag is written in the modify stage. | A take that reports CLOSED then always carries the final length, and a close granted between a take's grant and its modify stage reaches the engine through `lane_open`. Sampling the state in the modify stage fails. Setting the on-chip flag at grant also passes, because of D1. |
| D11 | Eviction checks `held` again in its modify stage and leaves the entry unchanged if it is set. | A take granted one cycle after an eviction sets `held` before the eviction modifies the entry (P1). |
| D12 | A port asks for a row only after the row has started. A request and a ROW_START for the same row within two cycles may meet in either order. | A request for a FREE row gets ROW_ABSENT, so a consumer that asks early loses the row. |
| D13 | The reserve for the lane that writes the oldest unconsumed row is at least 2 segments. The specification's 4 is enough. | The oldest row's open tail stays allocated (D1, D5), so the row needs a second segment to move on. With a reserve of 1 or none the models deadlock (C3, C4). |
| D14 | A ring region should hold the largest row. With 256-segment rows this means RING_SIZE of 8 or more. | Slots of the oldest row are not reclaimed before it is consumed, so its segments beyond the region stay on chip unwritten. A row that exceeds its region by more than the reserve deadlocks (C5). Rows of 4 segments passed with 2-slot regions and a reserve of 2. |
| D15 | A lane whose ring region is full holds back only its own writes. | The write queue is per lane, and only writes whose slot is free enter the AXI queue. One shared queue in production order would let a full lane block the oldest row's writes. This was taken to write the model, not checked against an alternative. |

The lane quota of unwritten segments is not exercised at these sizes. With 3 segments and a reserve of 2, a lane
other than the oldest gets a segment only when all 3 are free, so removing the quota changes nothing. The bench run
with rows larger than the on-chip store is the only check of the quota.

## Counterexamples for the testbench

Each counterexample below is a case for the testbench at full size. Low watermark 127 (WATERMARK[7:0]) keeps
eviction running all the time.

| id | model | scenario | expected behaviour |
|---|---|---|---|
| C1 | msg.m | With low watermark 127, a lane writes exactly 16 words of a row and then pauses its ingress until the write response of that segment has returned, then continues the row. | The row's records are delivered correctly, and so are those of rows in other lanes. In the failing model the open row's only segment was evicted and freed, and the allocator then wrote `link[]` of a segment that another row owned. |
| C2 | msg.m | A row ends with a partial segment, and the next ROW_START follows at once in the same lane. With low watermark 127, the second row is requested only after its first segment has been evicted, so it is read from the ring. | The second row's records are correct. In the failing model the padded segment was pushed after the new row had taken its `first_slot`, so the new row's reader read the old row's segment. |
| C3 | msg.m | Reserve of 1 segment. The oldest row is open in lane 0 and its reader sits at the write front. A younger row in lane 1 is held by a port that waits for the oldest row. | With the specification's reserve of 4 the oldest row completes. With a reserve of 1 the model deadlocks with every segment held by an open tail or a waiting reader. |
| C4 | msg.m | As C3, with the oldest lane treated like any other lane. A write error response leaves a segment of the younger row on chip. | Deadlock in the model. The bench run with a wavefront consumer and rows larger than the on-chip store covers the working case. |
| C5 | msg.m | A ring region of 1 slot and rows of 4 segments, with a reserve of 2. | Deadlock in the model. The testbench spill run must keep its rows within 2^RING_SIZE segments, or the specification must state the limit. |
| P1 | index_pipe.m | An eviction of row r is granted, and a take of r is granted in the next cycle. | The eviction leaves r unchanged and the engine reads r's head from its snapshot. In the failing model the eviction moved the head of a row that was already held. At the ports this is a request for a closed row that is an eviction candidate, under low watermark 127. |

## What the models leave out

`msg.m` makes every row-index operation atomic, because `index_pipe.m` covers their timing. It merges a bank write
with its committed-word update, gives each engine one fill segment instead of four, and runs retire and reclaim as
soon as a row is consumed. It does not model AXI read errors, register access, resets, the ingress FIFOs, the bank
arbiter or the refill output path, so ports always drain. An engine whose port is reset reads to the end of its row
like any other, so abandoning a row is a normal read here. The eviction scan order is not modelled: any candidate may
be chosen. There is one port per engine, so the dispatch of next-row requests to spare engines (more engines than
ports) does not fit and is left to the testbench wavefront run. Progress is checked as freedom from deadlock. A
liveness property (the oldest-row pointer always comes back to row 0) passed on `msg_one_lane` in 16 s and on
`msg_long_rows` in 254 s, which is too slow for every run, so livelock is not checked by `make model`.

`index_pipe.m` has one packer, two row numbers and no word counts. Segments have no contents, ring writes complete at
any time, and reader frees are folded into reclaim. Arbitration is free, so any pending request may be granted in any
legal cycle, which covers every fixed priority.

## Open points

A segment that its reader has passed before its ring write is issued is never read from the ring, because each row
is read once. Dropping such writes would free the segment at once, save DRAM bandwidth and remove the region limit
of D14 for rows read at their write front. The models keep write-through of every segment, as the specification
states.
