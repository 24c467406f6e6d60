Plan
====

Sirente-DTU logs the pages that inbound DMA writes make dirty, for live migration. The top level ``sirente_dtu`` takes one write record a cycle on its south edge, filters it by PCIe function, splits it into one or two 4 KB page records and sends each record to one of ``NUM_SLICES`` tracking slices, chosen by a hash of its 2 MB huge-page number. A slice (``dtu_slice``, the hardened partition) caches summaries of 256 huge pages, each held as a dirty range or as a 512-bit sub-bitmap, and writes the summaries that it evicts as log words. The top merges the slices' eviction streams, packs the words into 64-byte lines and writes them to a log ring in host memory over a 512-bit AXI4 write master. A harvest, started from the register port, writes out every summary of the current epoch while writes continue.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Its pins, registers, log formats and the outcome wherever two requests meet are given in the Interface document. This plan gives the structure behind them, its floorplan and its clocking.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - macros
   * - top
     - ``sirente_dtu``
     - ingest, dispatch queues, eviction buffers and merge, packer, AXI master, registers and the register port crossing, BIST controller, reset and clock entry
     - none
   * - partition
     - ``dtu_slice``
     - input register and record FIFO, lookup pipeline, sub-bitmap update, harvest sweeper, eviction buffer, three BIST collars
     - three ``fakeram7_64x256`` (``u_summary``, ``u_bitmap_lo``, ``u_bitmap_hi``)

The plan was made with estimates of 22,000 cells a slice and 16,000 at the top. The runs gave the following counts. The top's counts exclude the slices.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - registers
   * - first synthesis of the slice
     - 13,372
     - 3,036
   * - placement of the slice
     - 14,541
     - 
   * - first synthesis of the top
     - 48,151
     - 20,240
   * - synthesis of the top after the size revision
     - 35,482
     - 15,265

Synthesis of the top may reach 1.5 times its cell setting of 32,000, that is 48,000 cells. The first top exceeded it, and its placement failed on timing and on the central channel (Floorplan). The top was therefore revised for size and timing before its layout went on. The revision shrank the AXI W beat buffer to 8 beats and the top's eviction buffers to 3 words a slice, registered the ingest's lanes at its output, and moved the ingest's queue room and the AXI master's ring room into registers. Each change is specified in its own section below.

``NUM_SLICES`` (8 or 6) is chosen so that ``NUM_SLICES`` x slice cells + top cells comes nearest 192,000. With the placed slice and the revised top, eight slices give 8 x 14,541 + 35,482 = 151,810 cells and six give 122,728, so ``NUM_SLICES`` stays 8. Seven slices are never used, because two rows with one empty site cannot keep every channel within 12 um. The slices are instanced as ``u_slice0`` to ``u_slice7`` without a generate scope and without a parameter override.

Most of the top is storage:

.. list-table::
   :header-rows: 1

   * - storage
     - flops
   * - AXI W beat buffer, 4 beats of 512 bits
     - 2,048
   * - eviction buffers, 3 words of 129 bits and the port register for each of 8 slices
     - 4,128
   * - dispatch queues, 8 records of 38 bits for each of 8 slices
     - 2,432
   * - merge queues, 5 words of 129 bits at each of the two centre arbiters and 2 at each of the two end arbiters
     - 1,806
   * - line assembly in the packer, function mask, ring registers and counters
     - about 1,000

That is about 11,400 flops. Synthesis counted 15,265 registers after the size revision, when the beat buffer still held 8 beats.

Records and summaries
---------------------

A write address is split into the huge-page number (HPN, bits 47:21) and the page within the huge page (bits 20:12). The ingest turns a tracked write into a page record for each page it touches, as specified in Interface, section Write-record port (south edge). A page record carries its epoch, its HPN and its page.

The slice of a record is a fold of the whole HPN reduced modulo ``NUM_SLICES`` (``dtu_pkg::slice_of``)::

   fold  = hpn[7:0] ^ hpn[13:6] ^ hpn[21:14] ^ {3'b000, hpn[26:22]}
   slice = fold mod NUM_SLICES

Inside the slice the set is ``hpn[5:0]`` and the tag is ``hpn[26:6]``, so ``hpn = {tag, set}`` and the slice number is not stored. With eight slices, any 512 consecutive HPNs put one huge page into each of the 64 sets of every slice, and random HPNs spread evenly. With six slices the 8-bit fold does not divide evenly, and slices 0 to 3 receive 43/256 of random HPNs against 42/256 for slices 4 and 5.

A summary way is 64 bits (``dtu_pkg::way_t``), and way w of a set occupies bits [64w+63:64w] of the summary row:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - epoch
   * - 61:41
     - tag
   * - 40:32
     - lo, first page of the range
   * - 31:23
     - hi, last page of the range
   * - 22
     - split, the entry is held in a sub-bitmap
   * - 21:16
     - index of the sub-bitmap
   * - 15:0
     - zero

Sub-bitmap k is row k of ``bitmap_lo`` (bit i is page i) together with row k of ``bitmap_hi`` (bit i is page 256 + i). A page p is therefore kept in the macro selected by p[8], at bit p[7:0].

The slice logs an evicted entry as a range record (one word) or a bitmap record (a header and four data words). Bit positions are given in Interface, section Log words. Data word j of a bitmap record holds pages 128j to 128j + 127, so words 0 and 1 are bits [127:0] and [255:128] of the ``bitmap_lo`` row, and words 2 and 3 are the same bits of the ``bitmap_hi`` row. The HPN in a record is ``{tag, set}`` of the evicted way and its epoch is the way's own epoch.

Summary update rules
--------------------

A page record of epoch e for page p looks up set ``hpn[5:0]`` and compares tag ``hpn[26:6]`` against the four ways. A hit is a valid way with the same tag and epoch e. A valid way with the same tag and the other epoch is never treated as a miss, so one tag never occupies two ways.

.. list-table::
   :header-rows: 1

   * - case
     - summary
     - sub-bitmap
     - eviction
   * - hit on a range, lo <= p <= hi
     - no write
     - none
     - none
   * - hit on a range, p = lo - 1 or p = hi + 1
     - lo or hi moves to p
     - none
     - none
   * - hit on a range, p elsewhere, a sub-bitmap free
     - split set, index of the allocated sub-bitmap
     - both rows written whole with bits lo to hi and bit p, without a read
     - none
   * - hit on a range, p elsewhere, no sub-bitmap free
     - way rewritten as [p, p]
     - none
     - range record of the old entry
   * - hit on a split entry
     - no write
     - read, set bit p and write back, in the row of the half that holds p
     - none
   * - same tag, other epoch
     - way rewritten as [p, p] of epoch e
     - if split, both rows read and the sub-bitmap freed
     - range or bitmap record of the old entry
   * - miss, a way invalid
     - lowest-numbered invalid way written as [p, p]
     - none
     - none
   * - miss, four ways valid
     - victim way rewritten as [p, p], round-robin pointer of the set advanced
     - if the victim is split, both rows read and the sub-bitmap freed
     - range or bitmap record of the victim

The split writes both rows whole because the macros have no bit mask, so stale bits left in a freed sub-bitmap never matter. The victim is named by a 2-bit round-robin pointer per set, held in flops (64 x 2), which advances each time the set replaces a valid way on a miss. Which free sub-bitmap a split takes is left to the implementation. A split entry keeps its ``lo`` and ``hi`` fields, and the compare, the range check and the sweep ignore them, as they ignore every field of an invalid way.

Slice pipeline
--------------

All three macros are single-ported, with one read or one write at each clock edge. A record read at one edge is written back two edges later, so the pipeline decides per record which macro each stage uses and stalls where two uses would meet. The schedule is model-checked in ``model/pipeline.m`` and the harvest protocol in ``model/harvest.m`` (``make model``).

Stages
~~~~~~

The slice input register, behind the input gate that ``rec_valid`` opens, captures ``rec_*`` from the top. Behind it stands a five-entry record FIFO (Flow control and credits), which is bypassed when empty. A record issued at edge I then goes through the following stages.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - action
   * - I
     - issue
     - The summary macro samples ``ce`` = 1, ``we`` = 0 and ``addr`` = set.
   * - I + 1
     - compare (C)
     - The row from ``rd_out`` goes straight into the four-way compare and the range check, with nothing placed between ``rd_out`` and the compare. The same compare runs in parallel on the bypass row, and the result is selected after the compare. The decision register D is loaded with the action, the way, the new summary row, the sub-bitmap index and macros to use, the eviction kind, the victim's fields and the page bit. A split's sub-bitmap is taken from the free pool as it stood before the edge, so a sub-bitmap freed at A can be taken from the next edge, and the set's round-robin pointer is updated. ``page + 1`` and ``page - 1`` for the range check are registered at issue.
   * - I + 2
     - action (A)
     - D performs unless it waits (S2). The summary macro writes the new row if it changed. A hit on a split entry reads the row of its half. An eviction of a split entry reads both halves. A split writes both rows. A freed sub-bitmap returns to the pool after its rows are read. D moves into stage E.
   * - I + 3
     - write (W)
     - E writes the read-modify-write's row, with ``wd_in`` taken from ``rd_out`` with the page bit set and no register between them. Every eviction word of the record enters the eviction buffer at this edge, in record order (the range word, or the header and four data words from the two ``rd_out``), so words of two records never interleave.

Issue candidates are the FIFO head (a page record or a marker), a sweep pseudo-record, the end-of-sweep token and, after reset, the clear. During the post-reset clear, each issue slot writes a zero row into the summary at I, and nothing else issues.

Stalls
~~~~~~

These are the only stalls.

.. list-table::
   :header-rows: 1

   * - stall
     - rule
   * - S1, issue slot after a macro write
     - No record issues at the edge where the record in D performs its action, if that record writes any macro (the summary at A, a sub-bitmap row at A or W).
   * - S2, sub-bitmap port
     - A record in D waits one cycle when its action would read or write a bitmap macro that the record in E writes at that edge.
   * - S3, eviction space
     - A record issues only if the slice's 16-word eviction buffer can reserve 5 words for it. Every issued record except a clear write reserves. At the edge where D performs the record's action, the record keeps 5 words for a bitmap eviction, 1 for a range eviction or the end-of-sweep token and none otherwise, and returns the rest. The words that it keeps are held until they leave the buffer.
   * - sweep share
     - While a sweep or its token is pending, its pseudo-records take idle issue slots. After three page records in a row, the next slot goes to the sweeper.

A wait under S2 lasts at most one cycle, because E is empty at the next edge. Together with S1, this means that a record issued at edge X always finds D free at X + 1. Under S3 no record ever waits in D for eviction space. S3 is evaluated on the buffer as it stood before the edge. A page record that writes no macro evicts nothing and keeps no words, so behind a stream of such records only the two issued at the two edges before an issue still hold their reservations, 10 words. The new record takes the total to 15 of the 16, and S3 never holds back the stream. A slice therefore issues a record every cycle while no record writes a macro, and every second cycle while each record does.

The bench's ``slice_rate`` test (run ``pipeline+slice_rate``) grows 32 huge pages in 32 sets of slice 0 to pages 0 to 63, then offers 2,048 one-page writes round robin over them, each inside its range, with ``wr_valid`` held high. It fails below 0.98 writes a cycle and measured 1.0000 (``writes_per_cycle_one_slice``).

Bypass
~~~~~~

The only bypass carries the new summary row of the record in D into the compare of the record behind it, when both address the same set and the record in D writes the summary. That record issued one edge later and read the row before D's write.

No sub-bitmap row is bypassed. A sub-bitmap row is written at A (split) or at W (read-modify-write), and read at A. D holds one record at a time, so a later record performs at least one edge after an earlier one. If that edge is the earlier record's W on the same macro, S2 makes it wait. Every sub-bitmap read therefore takes place after the last write to its row, including the eviction read that follows an update in flight, and a bypass from the write stage would never be selected.

Harvest pseudo-records
~~~~~~~~~~~~~~~~~~~~~~

A harvest marker issues like a record but skips the summary read and performs nothing on the macros. A marker waits in the FIFO while a sweep, a token or another marker is in progress. At its A it starts the sweeper with the marker's epoch, the new epoch E, so every pseudo-record of the sweep issues after the marker. The sweeper issues one pseudo-record per (set, way), 256 in a sweep, from (set 0, way 0) and (0, 1) to (63, 3). A pseudo-record reads its set like a record. If the way is valid and its epoch is not E, it evicts the way (range or bitmap record) and writes the whole way back as zero, and a freed sub-bitmap returns to the pool at A. Each pseudo-record evicts at most one entry, so it needs at most one read of each bitmap macro. After the pseudo-record for set 63, way 3, a token pseudo-record issues without a summary read and pushes the end-of-sweep token (type 7, every other bit 0, ``ev_last`` = 1) into the eviction buffer at its W.

Edges from acceptance
~~~~~~~~~~~~~~~~~~~~~

Without contention a write accepted at edge 0 reaches the macros as follows. Issue is edge 4 of the whole block.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - action
   * - 0
     - top
     - write captured in the south port's two-entry skid buffer, with its filter result, and the epoch tagged
   * - 1
     - top
     - page split into two record lanes and hash, both lanes captured in the lane register at the ingest output
   * - 2
     - top
     - record written into the dispatch register of its slice (the queue is bypassed when empty)
   * - 3
     - slice
     - record captured in the slice input register
   * - 4
     - slice
     - issue, summary macro samples the set
   * - 5
     - slice
     - compare registered, D loaded
   * - 6
     - slice
     - summary write, sub-bitmap read for a read-modify-write, both rows written for a split
   * - 7
     - slice
     - sub-bitmap write of the read-modify-write, eviction words into the eviction buffer

The lane register at edge 1 was added in the size revision, so the wire from the ingest at the centre to the dispatch queues of every column starts at a flop.

Latency
-------

The requirements limit the time from a page record to its summary write to 8 cycles without contention. The summary write takes place at edge 6 and the sub-bitmap write of a hit on a split entry at edge 7, which leaves one edge in hand. The project's latency bench measures both edges and fails above 8, and it measured 7 cycles. Contention adds cycles in the dispatch queue and the record FIFO, one slot for each S1 stall, one cycle for an S2 wait and the sweep's share of issue slots. The limit is fixed by the completion buffer of the host interface.

Flow control and credits
------------------------

Every signal between the top and a slice is a register output on one side and a register input on the other, with only wire and buffers between. Flow control on this boundary uses credits, so no ready signal has to cross it within a cycle.

.. list-table::
   :header-rows: 1

   * - path
     - buffer
     - credits
   * - south port to dispatch
     - two-entry skid buffer in the top, with ``wr_ready`` as its registered not-full
     - none (valid and ready)
   * - dispatch to slice
     - eight-entry dispatch queue per slice in the top, two records written a cycle
     - none
   * - top to slice records
     - five-entry record FIFO in the slice
     - 5 per slice held by the top (``REC_CREDITS``). The slice pulses ``rec_credit`` one cycle after each record issues, a bypassed issue included.
   * - slice to top eviction words
     - three-word buffer per slice in the top, behind a port register that holds a fourth word while the buffer is full
     - 4 held by the slice after reset (``EV_CREDITS``). The top pulses ``ev_credit`` for each word that its arbiter takes.

A record sent to an idle slice is captured at the next edge and issues at the edge after. Its ``rec_credit`` pulse follows the issue, and the top registers the pulse before its count takes the credit back, so a credit can be spent again 5 cycles after its record was sent. With 5 credits a slice can therefore take a record every cycle. The slice never holds more records than the top has credits, so the FIFO cannot overflow.

The ingest holds a write in the skid buffer while any target queue has fewer free entries than the write's records plus one. The spare entry is kept for a harvest marker, so the marker never waits behind a write and no write is ever overwritten. To keep this decision within one cycle, the ingest keeps a registered free count for each queue. The count is lowered by the records that the ingest sends, including those still in the lane register, and raised by a registered ``released`` pulse from each queue. It is conservative by about 3 cycles and is never optimistic.

Eviction words leave the slice's eviction buffer one a cycle, each with a credit, and ``ev_last`` marks the last word of each record. In the top each word is captured in a port register. An empty buffer hands that register straight to the arbiter, and only a word that is not taken at once is written into the buffer. A credit reaches the slice's input register 4 cycles after its word was sent and is spent in that same cycle, so the loop is 4 cycles long. Because the merge never splits a record, a 5-word bitmap record holds its arbiter until its last word arrives, and the record passes at one word a cycle only if the slice holds a credit for every cycle of the loop. With 2 credits such a record needed 10 cycles, and the workload run measured 0.949 writes per cycle. With 3 credits and a loop of 5 cycles, a record whose first three words already waited in the buffer still stopped its arbiter for 2 cycles before its last two words (Design review, R3-6). The slice therefore holds 4 credits. The fourth word needs no further entry in the top, because a word that finds the buffer full stays in the port register, which the slice's credits keep from being overwritten.

Back-pressure runs from a full ring to the packer, the merge, the top's eviction buffers, the slices' eviction credits, S3, the record FIFOs, the record credits, the dispatch queues, the skid buffer and finally ``wr_ready``. No record is dropped on the way.

Harvest and epochs
------------------

The block keeps a current epoch E, and every write is tagged with the epoch current at its acceptance. A harvest closes the current epoch and writes out every summary that belongs to it.

A write to ``HARVEST`` reaches the ``clk`` domain through the register port crossing. ``wr_ready`` falls one ``clk`` edge after the edge at which the write takes effect, which is the edge at which a ``CONTROL`` write would take its new value. The ingest waits until the skid buffer has dispatched every write accepted so far into the dispatch queues, then flips E and puts one marker record, carrying the new epoch, into every slice's dispatch queue behind the records already queued. Then ``wr_ready`` rises again. The epoch of a write at its acceptance therefore equals the epoch at its dispatch. The wait is a few cycles in normal traffic, but it lasts as long as back-pressure holds the skid buffer.

The marker passes through its slice's pipeline in order, so every record of the old epoch in that slice has performed before the sweep starts. The sweep then evicts every entry of the old epoch that remains. A record of the new epoch that meets an old-epoch entry of its own tag evicts it first (same tag, other epoch), so each old-epoch entry is logged exactly once, by the sweep or by that record. The token follows the sweep's last eviction word in the slice's eviction stream.

The eviction merge keeps each slice's stream in order and passes a token like a one-word record. The packer counts the tokens. After a token from every slice, it writes the harvest marker word, which holds the old epoch, the harvest count and the log-lost status, pads the line with null words, and the burst that holds it is issued. ``HARVEST_DONE`` is set on that burst's B response, whatever the response. In the log-lost state the packer still counts tokens, the marker word is discarded, and ``HARVEST_DONE`` is set once every token has arrived. If an error response arrives while the marker's line is packed but not yet issued, the line is discarded with the log path and ``HARVEST_DONE`` is set at that response (Design review, R3-5). ``HARVEST_BUSY`` clears in the cycle that ``HARVEST_DONE`` is set.

A new harvest is refused until ``HARVEST_DONE``, so at most one marker and one sweep are in a slice at a time. Records of the new epoch may reach the ring before the old epoch's marker. Every record of the old epoch precedes it.

Eviction path, packer and log ring
----------------------------------

Eviction merge
~~~~~~~~~~~~~~

The slices are numbered by column (``NUM_COLUMNS`` = ``NUM_SLICES`` / 2). The north row holds slices 0 to ``NUM_COLUMNS`` - 1 and the south row slices ``NUM_COLUMNS`` to ``NUM_SLICES`` - 1, both from west to east, so column c holds slices c and c + ``NUM_COLUMNS``. Each column has an arbiter beside its two slices' buffers in the central channel. In the west half (columns 0 to ``NUM_COLUMNS`` / 2 - 1) the arbiters are chained eastward, so column 0 merges its two streams and column 1 merges that result with its own two. In the east half the chain runs westward from column ``NUM_COLUMNS`` - 1 to ``NUM_COLUMNS`` / 2. Two 128-bit streams reach the packer at the centre. An arbiter serves its inputs round robin and switches only after ``ev_last``, so it never splits a record, and it keeps each slice's words in order. Each arbiter's output queue holds 5 words at the two centre columns and 2 words at the others.

Packer
~~~~~~

The packer keeps every record whole and contiguous in the ring. It moves up to two words a cycle into 512-bit beats of four words. The second word of a cycle is the next word of the same record or, when the first word ends its record, the first word of the next record from either half, preferring the other half. A bitmap record starts once three words of its half are at the centre, the last word of the record before it included when both leave in one cycle. Its remaining words come up the same merge chain from its slice's buffer, so it moves whole and contiguous, and a word that arrives late costs a cycle, never the order. Harvest tokens move alone. A part-filled beat waits for further words and is not padded, except after a harvest marker, where the line is padded with null words. The packer counts tokens, and the eighth releases the marker. The AXI W beat buffer holds 4 beats.

In a full cache every new huge page evicts a victim. A range victim costs one word and a bitmap victim five, so with a fraction f of bitmap victims an eviction costs 1 + 4f words. Each half delivers half the evictions on a stream of one word a cycle, so at one write a cycle the streams keep up while f is at most one quarter. At f of one quarter the streams and the packer run at exactly their capacity of two words a cycle, so any cycle in which a half stream or the packer moves fewer words lowers the write rate. The workload run's second window measures this case (``writes_per_cycle_bitmap_quarter``, 0.9443), and the bench's rate envelope measures one write a cycle up to a fifth of bitmap victims, which the Interface states as the block's sustained rate (section Sustained rate, Design review R3-6). The workload run measures the write rate (``writes_per_cycle``, at least 1.0) over a window that includes a full cache.

AXI master and log ring
~~~~~~~~~~~~~~~~~~~~~~~

The master writes lines in INCR bursts of 1 to 4 beats under the rules of Interface, section AXI4 write master (north edge). It keeps an internal issue pointer, which sets the addresses and the full check. ``RING_WR_PTR``, which software reads, advances only on an OKAY or EXOKAY B response, by that burst's lines, so software never reads a line that is not yet in memory. The master uses one ID, so responses return in order. One address is in flight at a time, and the burst's W beats start in the cycle after its address handshake. ``axi_bready`` is the registered init-done.

At two words a cycle the packer completes a beat every 2 cycles. A burst is issued once it holds 2 beats, half the buffer, so that the next burst fills while it is sent. Its address is issued at the edge after its second beat and taken in the next cycle if ``axi_awready`` is high, and its beats are loaded into the output register in the two cycles after that. An entry is therefore held for about 6 cycles from its first word, which is three entries at this rate, and the fourth takes the word that a record spills into the next line. An entry counts as free from the edge that loads it into the output register, so no beat is refused while an entry is free. A 4 KB boundary costs no cycle when the burst that ends there is sure to issue at the next edge, because the first beat after the boundary may then start at once.

Eight bursts may be outstanding, so that 32 beats can be in flight. While seven are outstanding the next burst waits until it holds 4 beats, so the bursts grow to the size of the buffer when responses are slow. A burst that the address channel or the outstanding limit holds back also takes further beats, up to 4.

The ring room and the room left in the current 4 KB block are held in registers. Their registered pointers make them two edges late, and the beats completed since are taken off, so the check is exact. A write of ``RING_RD_PTR`` or of the ring configuration holds new beats for 3 cycles while these registers settle. In the first top the ring room was compared combinationally, and that compare was its worst placed path.

Once an error response is registered no new burst starts, not even one whose issue condition is met in that same cycle (Design review, R3-3). The issued bursts are finished, and the packer discards records in place of writing them (Interface, section AXI errors and the log-lost state). The choice to discard or keep is made at record boundaries at the packer's input, so only whole records are dropped. ``REARM`` takes effect one cycle after every issued burst has its response, the address and data channels are idle, every issued beat has been sent and the packer is empty at a record boundary. Logging then restarts at the line after the last issued line, and that line's pointer is written to ``RING_WR_PTR`` and ``RING_RESTART``, so the first word after ``RING_RESTART`` is always the first word of a record. No beat or spill grant is registered at the edge where the re-arm takes effect, because a grant registered there would still follow the log-lost rule, which grants whatever the ring room. Grants resume at the next edge under the ring-room rule, with the fill pointer already at the restart line, so where the ring was full at the error no burst follows the re-arm until software moves ``RING_RD_PTR``.

The bench's ``rearm_full`` test (run ``reset_reg+rearm_full``) fills a ring of 64 lines with the consumer stopped until the issue pointer leads ``RING_RD_PTR`` by exactly 64 lines, answers every outstanding burst with SLVERR and writes ``REARM`` 100 to 500 cycles after the first error, with discarded traffic still flowing. It checks ``RING_RESTART`` and ``RING_WR_PTR``, that no burst starts in the 3,000 cycles after the re-arm while ``RING_RD_PTR`` stands, and that no burst makes the issue pointer lead ``RING_RD_PTR`` by more than the ring. Whether the packer holds a word at the re-arm edge depends on the traffic, so the episode runs six times.

Registers and the register port crossing
----------------------------------------

The registers (Interface, section Registers) are in the ``clk`` domain and are loaded over one register bus from the decode at the west end. Configuration registers stand beside their users, the function mask at the ingest and the ring registers at the AXI master, so that wide configuration never runs along the central channel. In the layout the placer puts the function mask beside the register decode, in the north margin at its west end, and the skid buffer's function registers, which select in it, are kept beside it after global placement. A placement region that held the mask at the ingest overflowed the south margin (run top-26).

The crossing is a four-phase level handshake through two-flop synchronizers (``dtu_sync``). On the ``reg_clk`` side a request flop accepts a request, and ``reg_we``, ``reg_addr`` and ``reg_wdata`` are captured into holding registers at acceptance. They stay stable while the request level is high, so the ``clk`` side reads them as a qualified crossing once it sees the synchronized level. The ``clk`` side performs the access and raises its acknowledge level, with the read data in a ``clk`` register that is stable while that level is high. The ``reg_clk`` side then captures the read data into its own register, drives ``reg_ack`` for one cycle and returns its request flop to zero. It leaves its release state only when both the synchronized acknowledge and its own acknowledge pulse are low, and accepts the next request from there. The sampled ``reg_req`` still holds the request just answered until the edge after the requester has seen ``reg_ack``, and a core reset can cut the synchronized acknowledge to one cycle, so waiting for the pulse to pass as well keeps that request from being taken again. ``reg_req`` high in the ``reg_clk`` cycle after ``reg_ack`` is a new request, and it is accepted once the release state has ended. The ``clk`` side does not acknowledge while the core is in reset or clearing its summaries.

Memory BIST
-----------

One controller in the top runs March C- on all 24 macros at once::

   up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)

That is ten operations a row over 64 rows, run twice, with a solid and then a checkerboard background. The controller issues one operation a cycle on a registered ``bist_`` bus that reaches every slice in the same cycle. The data of row a for ``bist_pattern`` b is given bit by bit, with b[0] selecting the checkerboard and b[1] the March value 1::

   bit j = b[1] ^ (b[0] & (j[0] ^ a[0]))

Each slice registers the bus at its port. A collar on each macro multiplexes ``ce``, ``we``, ``addr`` and ``wd`` between the function and the bus, selected by ``bist_mode``. The read data goes straight to the lookup logic and, in parallel, to the collar's comparator, so no collar logic stands in the summary read and compare cycle. The comparator checks ``rd_out`` one cycle after the read is sampled, against a registered copy of the expected pattern, and sets a sticky fail flag that ``bist_clear`` clears. The controller ORs the slices' ``bist_fail`` into the 24-bit fail map, at index slice x 3 + k (k is 0 for the summary, 1 for ``bitmap_lo``, 2 for ``bitmap_hi``), and reports the lowest failing index, or 31 when none fails.

In ``mbist`` mode the test starts by itself when the core reset ends, after the slices' clear, and again on each write of ``BIST_CONTROL.START``, which is ignored while a test runs. The clear runs as usual in ``mbist`` mode, but the collars hold the macro inputs, so its writes do not reach the macros. A test takes the following cycles from the release of the core reset:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - reset synchronizer, the top's registered reset and the slice's registered reset
     - about 4
   * - summary clear, one row a cycle
     - 64
   * - ``ctl_init_done`` to the controller's start
     - about 3
   * - one cycle of ``bist_clear``
     - 1
   * - March C-, 10 x 64 x 2 operations
     - 1,280
   * - settling of the last compares before the fail map is taken
     - 16
   * - total
     - about 1,370

The limit is 5,000 cycles. The testbench measured 1,433 cycles from the release of the core reset to the first ``BIST_STATUS`` read that shows ``DONE``. That figure includes the register port's read and is an upper bound, with a resolution of about one register access. The testbench also injects a stuck-at fault into one macro model and checks that the fail map and the first failing index name that macro.

Scan
----

Flops are swapped for ``SDFHx1`` of the same threshold voltage after the floorplan and stitched by location after the first global placement. Every clock gate takes ``test_mode`` (in the slice, ``scan_test_mode``) on its test enable, and the scan swap makes that connection for the gates that synthesis inferred. ``SDFHx1`` has only an inverted output, so a chain of n cells delivers its input inverted n times, and the shift simulation and the scan pin description allow for that. Every chain stays in one clock domain and holds at most 1,500 flops. No chain ends on the first stage of a synchronizer, and the reset synchronizers are in no chain. ``scan_en`` is distributed by a buffer tree. Both clocks shift at 100 MHz.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - pins
     - flops a chain
   * - 3 in each slice
     - ``clk``
     - slice s owns ``scan_in`` and ``scan_out`` bits 3s to 3s + 2, which pass straight through the top
     - 1,025 or 1,026 (run slice-13)
   * - 20 in the top
     - ``clk``
     - bits 24 to 43
     - 657 or 658, and 723 in chain 24 from release 1.1
   * - 1 in the top
     - ``reg_clk``
     - bit 44
     - 85

That is 45 chains in all (``dtu_pkg::SCAN_CHAINS``). The lengths are those of the placement of the slice and the placement of the top after the size revision. The top's ``clk`` chains were counted from the first top's 20,240 flops, for about 1,000 flops a chain, and were kept at 20 when the revision made them shorter. A slice's chains are vertical strips of equal count with both ends near its port edge. The top's ``clk`` chains are strips walked in rows. The chains are tied low in the RTL and stitched by the flow. Release 1.1 stitches the watermark's 66 flops into chain 24 by its ECO, between two of its cells beside the new logic, so that one chain link of release 1.0 changes.

Resets and mode changes
-----------------------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and are synchronized into their domains by ``dtu_reset_sync``. ASAP7 has no scan flop with an asynchronous reset, so the synchronizer is two plain flops that sample the pin, and every other flop has a synchronous reset or, for wide data that is never read before it is written, none. Assertion is therefore synchronous too, and the clock must run while the reset is held. In ``shift`` mode a test multiplexer replaces the synchronized reset by the pin. The register port's flops see a reset two ``reg_clk`` edges after the pin falls, so a reset of two edges ends before they see it. ``reg_ack`` is therefore the acknowledge flop ANDed with the synchronizer's output, taken ahead of the test multiplexer, and no flop state from before a reset can show as an acknowledge. The top registers the core reset and sends it to each slice as ``rst_n``, synchronous and active low, and the slice registers it again.

After a core reset each slice's clear controller, which resets into its clearing state, writes zeros into the 64 summary rows, one a cycle, and raises ``ctl_init_done`` one cycle after the last (66 cycles after the release of the core reset in the testbench). The top ignores ``ctl_init_done`` for 8 cycles after the core reset, and ``wr_ready`` stays low until every slice is done. The sub-bitmaps need no clear, because a split writes both rows whole.

The outcome of each reset alone is specified in Interface, section Clocks and resets. A register request that is held through a core reset stays in the ``reg_clk`` side. The reset returns the ``clk`` side's acknowledge level to zero. If the ``reg_clk`` synchronizer has already sampled that level high, the handshake completes, ``reg_ack`` is given and the request ends without being performed again, and the next request is taken with its own fields (Registers and the register port crossing). Otherwise the request level stays high, and the ``clk`` side performs the request after the clear, a second time where it had performed it before the reset. ``reg_rst_n`` alone returns the request flop and the holding registers to idle. The ``clk`` side completes any access that it had already seen and drops its acknowledge when the request level falls. The ``reg_clk`` side accepts its next request once the synchronized acknowledge is zero, which covers a request in the first cycle after the release.

The bench's ``reset_access`` test (run ``reset_core+reset_access``) holds a read of ``ID`` or ``CNT_WRITES``, or a write of ``FUNC_MASK3``, and drops ``rst_n`` 18 to 22 cycles after the request, just after the ``clk`` side has performed it, for 6 to 12 cycles. Meanwhile the idle register pins carry a write to one of ``FUNC_MASK4`` to ``FUNC_MASK7``. After the clear it reads ``STATUS`` or ``ID`` where the case asks for it, then writes ``FUNC_MASK0`` and reads it back. It checks that the held access is answered once with its own data, that every later access is answered with its own data and takes effect, and that no register on the idle pins is written. Four cases run at each delay, twenty resets in all, and in one of them the write of ``FUNC_MASK0`` follows in the cycle after the held access's ``reg_ack`` and must be served as a new request. Counted as in the sweep below, ``rst_n`` falls 19 to 23 cycles after ``reg_req`` rises in these cases. The acknowledge has then already entered the ``reg_clk`` synchronizer when the reset takes hold, so every held access is answered at its usual time, 35 ``clk`` cycles after the request.

The test then sweeps the core reset over every ``clk`` cycle of one held access, first a read of ``ID`` and then a write of ``FUNC_MASK1``. ``rst_n`` falls 1, 2, 3 and more cycles after ``reg_req`` rises, one reset for each delay and each 6 cycles low, until the access is answered before the fall (delay 35 in the testbench, 70 resets in all). At every delay the test counts the ``reg_clk`` edges after the fall up to the edge that samples ``reg_ack``, and an edge at the instant of the fall does not count. The held access must be answered within 4 edges, the exception of Interface, section Clocks and resets, or after ``wr_ready`` has risen at the end of the clear. The read must return ``ID``'s value. The write must read back as 0 when it was answered within 4 edges, because it took effect before the reset, and as the value written when it was answered after the clear. In the testbench delays 1 to 17 are answered after the clear, 18 to 34 within the window (4 edges at delay 18) and 35 before the fall. Delay 14 is the one at which the reset takes hold while the register block's ``access_done`` is high, and the only one at which a missing reset of that flop shows. The idle pins carry their writes to ``FUNC_MASK4`` to ``FUNC_MASK7`` throughout, and those registers must read 0 after the last reset.

The bench's ``reset_reg`` test (run ``reset_reg+rearm_full``) first drops ``reg_rst_n`` alone for 5 ``reg_clk`` edges during a write of ``FUNC_MASK1`` that repeats the value in force, with write traffic flowing, and reads ``ID`` in the first ``reg_clk`` cycle after the release. ``FUNC_MASK1`` must be unchanged, at least 50 writes must have been accepted meanwhile and the next harvest must match. A second reset with the port idle is followed by a write in the first cycle after the release, which must read back.

The test then stops the ring consumer and drives the register pins itself. A read of ``ID``, and then a write of ``FUNC_MASK7`` with a value that it does not hold, is raised at ``reg_clk`` edge 0, and ``reg_rst_n`` falls after edge 0, 1, 2 and so on, one reset for each and each 5 edges low, until the access is answered before the fall. The requester drops ``reg_req`` at the first edge after the fall and keeps the fields until the release, and the idle pins then carry a write to ``FUNC_MASK6``. ``reg_ack``, read between edges, may rise once and no later than the first edge after the fall, with ``ID``'s value or with the write in force, and must stay low from the second edge after the fall through the 12 quiet edges after the release. A normal access then reads ``ID``, or reads ``FUNC_MASK7``, which must hold the written value where the write was answered and either value otherwise, and restores it. In that run, with seed 1, the access is answered at edge 6, so a fall after edges 0 to 4 abandons it, one after edge 5 leaves it answered at the first edge after the fall, and one after edge 6 comes after the answer. Only the fall after edge 4 puts the acknowledge edge at the second edge after the fall, where a missing reset of the port's acknowledge flop shows.

Last, a write of ``FUNC_MASK7`` is raised at edge 0 and ``reg_rst_n`` falls after edge 1 for 8 edges. The requester keeps ``reg_req`` high through edge d and drops it just after, for d from 3, the second edge after the fall, to 9, the last before the release, one reset for each. From the drop the idle pins carry a write to ``FUNC_MASK6`` with a value that it does not hold. No ``reg_ack`` may come in the 20 edges after the release, and ``FUNC_MASK6`` must keep its value. At every drop edge a request flop that keeps its value through the reset fails these checks. ``FUNC_MASK7`` is restored at the end.

``test_mode`` and ``bist_mode`` change only while ``rst_n`` is asserted. A core reset follows every BIST run, because the summaries then hold test patterns.

Clocks and gating
-----------------

``clk`` enters on the south edge at the die's centre line and is distributed along the central channel. ``reg_clk`` enters on the west edge and serves only the register port's ``reg_clk`` side.

Every flop of a slice is behind a clock gate (``dtu_clock_gate`` around ``ICGx1_ASAP7_75t_R``), so an idle slice clocks only its five gates and the root of its tree. The entry gate clocks the FIFO, the pipeline, the eviction buffer and the macros. Four gates on the port side clock the port registers, so a record that arrives at an idle slice is captured, and its valid bit opens the entry gate for the next edge. Every enable also holds the slice's registered reset (Design review, DR-6). Synthesis infers further gates on wide registers without a reset, with the same polarity.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enable, besides the registered reset
   * - ``u_entry_gate``
     - FIFO, sweep, pipeline, eviction buffer and macros
     - a valid input register, a non-empty FIFO, a busy pipeline, a pending sweep or token, a non-empty eviction buffer, an active clear or the registered ``bist_mode``
   * - ``u_port_gate``
     - the reset flop, ``in_valid``, the eviction credit register and counter, ``rec_credit``, ``ev_valid`` and ``ctl_init_done``
     - ``rst_n`` low, ``rec_valid``, ``ev_credit``, a FIFO pop, an eviction pop, or one of these registers still to follow its input
   * - ``u_input_gate``
     - the input record
     - ``rec_valid``
   * - ``u_output_gate``
     - ``ev_data`` and ``ev_last``
     - an eviction pop
   * - ``u_bist_gate``
     - the ``bist_`` port registers and the collars' fail flags
     - ``bist_mode`` or its register

In the top, each unit that can idle as a whole has a gate of its own. Its enable holds the core reset and every condition in which the unit must see a clock.

.. list-table::
   :header-rows: 1

   * - unit
     - enable, besides the core reset
   * - each dispatch queue
     - a record for its slice on a lane, a queued record, ``rec_valid``, a send to be counted back, ``rec_credit`` or its register
   * - each eviction buffer
     - ``ev_valid``, a word in the port register or the buffer, or a credit being returned
   * - each merge stage
     - a word at an input or in the stage
   * - memory test controller
     - the mode, its copies for the slices, a running test or a bus cycle
   * - register bus and read path
     - an access, a bus cycle, the read stage or the acknowledge
   * - event counters
     - an event that counts
   * - ingest control, mask and read data
     - a bus cycle
   * - ingest queue room
     - a record in the skid buffer's head, a marker going out, or a queue entry coming back
   * - register port, ``reg_clk`` side
     - ``reg_req``, its register or a handshake in progress
   * - register port, ``clk`` side
     - a synchronized request, an access, a busy access or an acknowledge
   * - AXI master
     - work in the master or the packer, a bus cycle to one of its registers, a slot or spill write, a completed beat, ``axi_bvalid`` or a change of ``init_done``, and seven cycles after the last of these

The AXI master's seven further cycles let its ring room, beat flags, status and one-cycle outputs settle, because they follow its pointers by up to four edges. The ingest's lane registers and the dispatch queues' slice port registers load only with their valid bit, so synthesis gates them. The read data of the ingest, the memory test controller and the register block is loaded on every bus cycle and then held, because the register block samples it only in the cycle after a bus cycle. Every gate takes ``test_mode`` on its test enable. On the free clock the top keeps 69 flops: its synchronizers, the reset control, the harvest control, the event flags and status, the packer's control flops, the ingest's skid buffer and lane control, and the AXI master's linger count. This is the main measure for the idle limit, standard-cell power with no traffic at most 15 % of full load.

The slice's clock tree is balanced across its gates, so its port registers and internal flops see the same mean arrival. The top's tree delivers the clock to each slice's clock pin early by that slice's insertion delay, taken from the slice's timing view, so that the slice's port registers and the top's registers see the same mean arrival. The slice budgets below are referred to that arrival.

The clock pins of the macros are clocked ahead of the flops that drive them. The macro needs 50 ps of hold on its inputs, and the advance adds to the hold margin of every path into the macro while lengthening the summary read and compare cycle by the same amount. The tree places the macro clock pins about 50 ps ahead of their drivers. The read-modify-write path from ``rd_out`` to ``wd_in`` of the same macro is not affected. The macro's timing model has one corner only (218 ps from clock to ``rd_out`` and 50 ps of setup and hold at every corner), so every timing figure that involves a macro is an estimate. The flow derates that view by 10 %.

Threshold voltages
------------------

RVT is the base threshold voltage. Synthesis maps both levels to RVT cells alone, and placement and its repair keep to them. After the clock tree and again after global routing, setup repair runs first with RVT alone, then admits LVT if an end still misses, and then SLVT if one still misses, so the lower thresholds stand only where the paths fail without them. The routed top's setup ECO may use every threshold on the paths that it repairs. At most 28 % of the standard cells of each level and of the whole design are SLVT.

The slice's tree is built of RVT buffers from ``BUFx2`` to ``BUFx12``, sized by load, with ``BUFx6f_ASAP7_75t_R`` at its root and on each clock gate's net, and its clock gates stay on RVT. Its clock pin slew is at most 45.7 ps at TT, against the limit of 60 ps. The RVT tree has a longer insertion delay (265.8 ps mean at SS in release 1.2, run slice-8, against about 207 ps with an LVT tree), which the top's tree absorbs by clocking each slice's clock pin earlier. The macros' tap buffer on this tree takes about 65 ps, so the SRAM clock script measures it before it chooses the tap.

The top's tree is built of LVT buffers from ``BUFx2`` to ``BUFx16f``, sized by load, with roots from ``BUFx6f`` up, and its clock gates take the threshold that the tree builder gives them. The input delays of the top's ports are referred to the mean clock arrival, and the paths from ``test_mode`` into the ``reg_clk`` domain have a fixed maximum delay of 1 ns, so the top's insertion delay is taken from their budget. An RVT tree at the top added about 120 ps of insertion and left these paths 159 ps short after the tree, against 19 ps with the LVT tree. Up to release 1.1 both trees were built of ``BUFx12`` alone, one on each clock gate's net, which cost 37 % more power in the top's tree and 15 % more in the slice's at full load (Release 1.2: power recovery).

Floorplan
---------

Slice
~~~~~

The slice's outline is set from its synthesis for 52 % utilization (cells, taps and macros over the core). The floorplan of the slice counts 2,086 um2 of standard cells, 221 um2 more for the swap to scan flops, 83 um2 of taps (one every 25 um in each row) and 4,668 um2 for the three macros of 33.25 x 46.8 um. That is 7,058 um2, and 52 % needs 13,574 um2. The core is 117.504 x 115.020 um (52.2 %), with its height an even number of 0.27 um rows and its width a whole number of 0.216 um site pairs, and with a margin of 1.08 um the slice is 119.664 x 117.180 um. It is 2.5 um wider than tall so that the die stays 2:1 with margins of about 11 um (Top, below). The placement of the slice reports 7,113 um2 at 53 %.

In the slice's R0 frame the port edge is south. The ``bist_`` pins take the west quarter of it, the ``rec_``, ``clk`` and ``rst_n`` pins the middle half, and the ``scan_`` and ``ctl_`` pins the east quarter, all on M5. The 131 ``ev_`` pins stand on the east edge within 20 um of the port edge, on M4. Their wires leave sideways into the vertical channel east of the slice, where the top keeps that column's eviction buffers, and none of them turns along the central channel, where a column's 262 eviction wires used to cross one cut together and overflow the global route. The slices stand on 0.27 um rows, which are not a multiple of the M4 pitch, so the top lays its M4 tracks at an 18 nm offset to keep them on the slices' pin grid in both rows. ``bitmap_lo`` stands at the north-west corner with ``bitmap_hi`` 2 um below it, both placed MY so that their pin edges face east. ``summary`` stands at the north-east corner in R0, with its pin edge facing west. The macros are flush with the core edges, and a 2 um halo is kept by cutting the rows. Only the orientations R0, MX, MY and R180 are used.

.. list-table::
   :header-rows: 1

   * - item
     - position in the slice (um)
   * - ``bitmap_lo``
     - x 1.08 to 34.33, y 69.26 to 116.06
   * - ``bitmap_hi``
     - x 1.08 to 34.33, y 20.45 to 67.25
   * - ``summary``
     - x 85.33 to 118.58, y 69.26 to 116.06
   * - lookup logic
     - between the macro pin edges, a band 51.00 um wide
   * - record FIFO and eviction buffer
     - along the port edge, below the macros

The summary's ``rd_out`` pins face the compare logic, and each bitmap's ``rd_out`` and ``wd_in`` pins lie on the same edge, which keeps the read-modify-write path short. The slice routes M1 to M6 and is placed at a density of 0.62.

Top
~~~

The die is a 2:1 rectangle with its long edges north and south, derived from the slice's outline. Slices stand in two rows of ``NUM_COLUMNS``. North-row slices are placed R0 and south-row slices MX, so every slice's port edge faces the central channel. Channels, including the central one and the die margins, are at most 12 um wide. The margins are about 11 um rather than the 6 um of a square slice, because the top's cells do not fit the channels at 6 um (Central channel, below). For 119.664 x 117.180 um slices, 12 um channels and 10.5 um margins the die is::

   width  = 4 x 119.664 + 3 x 12 + 2 x 10.5 = 535.7 um
   height = 2 x 117.180 + 12 + 2 x 10.5 = 267.4 um

The width is rounded up to the 0.216 um site grid and the height is half of it, 535.680 x 267.840 um. The slices' x positions are snapped down to 0.432 um and their y positions to the 0.27 um rows, so no channel grows, and the outer margins take up the difference.

.. list-table::
   :header-rows: 1

   * - slices
     - row
     - x (um)
     - y (um)
     - orientation
   * - 0, 1, 2, 3
     - north
     - 10.368, 141.696, 273.024, 404.352
     - 139.590 to 256.770
     - R0
   * - 4, 5, 6, 7
     - south
     - 10.368, 141.696, 273.024, 404.352
     - 10.530 to 127.710
     - MX

The vertical channels are 11.664 um wide and the central channel 11.880 um, between y = 127.71 and 139.59 um. The margins are 10.368 um west, 11.664 um east, 10.530 um south and 11.070 um north. Each slice has a 1 um placement halo and a hard blockage over its outline, so the top's cells stay in the channels. The placer holds the central channel, and the 20 um of each vertical channel next to it, to 25 % cell density, so that they keep their tracks for the wires that run along and turn into them, and the rest of the top spreads into the margins and the vertical channels. The AXI master stands mostly in the north margin beside its pins, the ingest in the south margin, each column's dispatch queues, eviction buffers and arbiter beside that column, and the register port crossing and decode at the west end. The top routes M2 to M7, with M7 vertical over the slices.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``axi_`` (577 pins)
     - north
     - a band 300 um wide centred on the edge
   * - ``wr_`` (71 pins) and ``rst_n``
     - south
     - a band 100 um wide centred on the edge
   * - ``clk``
     - south
     - at the centre line, on M7
   * - ``reg_``, ``reg_clk``, ``reg_rst_n``, ``scan_``, ``test_mode``, ``bist_mode``
     - west
     - within one channel width of the central channel, on M4 and M6

The ``wr_`` bus climbs straight to the centre on M7 over the middle columns and does not spread along the channel. The AXI master's beats are spread along the north margin, so each ``axi_`` bit leaves it straight up to a pin in a band of 300 um, and the packer's words climb to it on M7 over the slices.

The first top did not fit its channels. Its placement filled them to 64 % density, and its worst paths ran from the ingest to the dispatch queues (-85 ps) and through the AXI master's ring-room compare (-91 ps). The size revision (Levels and sizes) removed both paths. The placement of the top after the size revision meets setup (WNS 0 ps) in ``func``, ``mbist`` and ``shift`` at the slow corner with 5 % OCV, 30 ps of uncertainty and ideal clocks. It is timed on the slice's views and the macros' typical view, so this is an estimate.

Central channel
~~~~~~~~~~~~~~~

The 11.88 um central channel holds 248 tracks of M4 (48 nm pitch) and 186 of M6 (64 nm pitch), and M2 beside the cells' own wiring. The plan first asked that the wires crossing every vertical cut of the central channel stay under 60 % of the M4 and M6 tracks together, that is 260 wires, and counted the buses that cross the cut just west of the centre:

.. list-table::
   :header-rows: 1

   * - bus
     - wires
   * - the west half's eviction stream (128 data, valid, last, ready)
     - 131
   * - two record lanes, each with valid, slice number (3), marker, epoch, HPN (27) and page (9)
     - 84
   * - the register bus
     - about 45
   * - total
     - about 260

That count already reaches the rule at the centre, before any local wiring of the top's cells in the channel, so the rule was a planning estimate and is not a sign-off target. What decides whether the channels hold the top is the router. The target is a global route of the top with no overflow, which the route step checks before it starts the detailed route, and a detailed route with no violation.

``make channel-cuts`` still reports the nets at cuts 6 um apart in the global route, against the tracks of every layer that the channel offers in its direction (309 of M2, 247 of M4 and 185 of M6, 741 in all), as a figure of the floorplan. The global route of top-20 carries at most 390 nets at a cut (53 %). The global route takes a layer adjustment per layer, from the measured share of each layer's tracks that via landings take in the top's own area: 0.30 on M2, 0.25 on M3, 0.15 on M4, 0.10 on M5 and 0.05 on M6 and M7. With these values the global route's overflow predicts the detailed route, where 0.3 on every layer reported thousands of tracks over that the detailed route closed.

Scan, BIST and reset wiring runs in the south margin and the vertical channels wherever a cut needs the room.

Long nets of the top
~~~~~~~~~~~~~~~~~~~~

The top's long nets were laid out by repair until release 1.3, and its routed top (run eco-5r, a rebuild of release 1.3) carried 16,536 cells that repair named as buffers and 1,949 hold buffers, more than its 16,547 logic cells. ``make net-inventory`` classes every logical net of a routed top, traced from its driver through its repair and hold buffers to its loads, by the slice pins, ports and units that it joins:

.. include:: generated/net_inventory_eco_5r.rst

No data net of release 1.3 runs over a slice. Every slice pin lies at the slice's port edge or, for the eviction ports, at its east edge beside the vertical channel, so the long classes run along the channels and margins: the ingest's two lanes to all eight dispatch queues along the south margin (332 um), the record lanes from the dispatch queues up the vertical channels to the north row (207 um), the merge chain along the central channel and up to the AXI master (279 um), and ``scan_en`` and ``test_mode``, which reach every scan flop and clock gate of the die (649 um).

The buffers come from the repair of the global-route stage. On release 1.2's top that repair put in 9,753 buffers in 9,041 nets, and ``make repair-causes`` split them by cause on the saved databases (tools/, section The router's noise cures). Before it no pin broke a slew, capacitance or fanout limit at either corner. The limits are the kit's: every buffer input and the library default allow 320 ps of transition, the output pins' capacitance limits never bind, no fanout limit is set, and the constraints add none. Of the 9,753 buffers, 17 keep slews under 320 ps for the wire that detailed routing adds, and 9,736 are the layout tool's cures of edges that switching neighbours might push. Their edge target is built into the tool, 71.263 ps with the slow and fast libraries loaded, whatever the period and the limits, and 92 % of them stand on nets that touch no slice pin and cross no slice. The place stage adds 251 more cures to 563 buffers that answer real limits. The sign-off command judges slew, capacitance and fanout against Liberty and the constraints and has no crosstalk check. Crosstalk is judged by the project's own check (section Crosstalk), which found that no class of victim passes with the cures. The top's repairs run with the cures off and keep to the kit's and the constraints' limits alone, and no limit is loosened.

A repeated line in ASAP7 at SS was derived by ``make repeater-pitch``, from the slow corner's Liberty and the kit's layer resistance and capacitance, and checked against the static timer on chains of eight repeaters (within 8 % on stage delay and 10 % on slew):

.. include:: generated/repeater_pitch.rst

``BUFx12f_ASAP7_75t_R`` has the least delay per mm of the RVT buffers on every layer, 486 ps/mm on M7 and 684 ps/mm on M4, and its slew reaches the 320 ps limit only after 369 um on M7, 346 um on M6 and 257 um on M4 (351 and 246 um in the timer). A ``BUFx4_ASAP7_75t_R`` reaches one load 246 um away on M4, 316 um on M6 and 346 um on M7 within the limit. The slices stand 131 um apart, so a net along the central channel needs a repeater at every second column at most, and a net from a margin to the central channel (130 um) needs none.

The repeaters are planned class by class:

.. list-table:: Planned repeaters of release 1.4
   :header-rows: 1

   * - class
     - longest net in release 1.3
     - plan
   * - ``scan_en`` and ``test_mode``
     - 649 um, 13,306 loads, 2,118 repair buffers
     - a trunk of ``BUFx12f_ASAP7_75t_R`` through seven banks (table below), each bank with one repeater that feeds the next banks and one that drives the loads of the units that stand there; repair builds the leaves below the load repeaters
   * - ingest to dispatch
     - 332 um, 8 loads a bit
     - none: the loads stand where the placer puts the dispatch queues, which a fixed bank would pull along the south margin; repair answers the slew limit
   * - record ports, merge chain, register bus, eviction ports and their buffers
     - 207, 279, 298, 120 and 300 um
     - none: every hop is within the reach of the driver's own buffer on its layer
   * - ``bist``
     - 331 um
     - none: the controller holds a register for each slice, so each bit is one point-to-point net
   * - resets
     - 530 um
     - none: the core reset's paths are timed against a budget of 1 ns from ``rst_n``, so the timed repair places their buffers

.. list-table:: Repeater banks
   :header-rows: 1

   * - bank
     - place
     - fed by
     - loads of
   * - west
     - west end, on the central channel
     - the port's buffer
     - the register port, the register block, the fill watermark, the BIST controller and the reset synchronizers
   * - column 0 to column 3
     - where the vertical channel east of the column meets the central channel (column 3: the east end)
     - the bank to the west
     - the column's dispatch queues, eviction buffers and arbiter, and at column 1 the packer
   * - north, south
     - the north and south margins at the middle vertical channel
     - column 1
     - the AXI master, the ingest

The banks are placed from the slice boxes, fixed before global placement and kept from resizing and removal, and the trunk's nets, which hold repeaters alone, are kept from repair. A trunk hop is 131 um along the central channel, or 128 um up or down the middle vertical channel, within the reach of the repeater on any of the top's layers. Loads of cells that carry no unit's name stay on the port's net, where repair buffers them. Hold repair may pad at the load pins. Of the classes above, only this one spans the die with a fixed driver at one end and loads everywhere, so the plan holds 28 repeaters at most (26 where a bank has no loads of a net), far fewer than the 3,000 that a plan of every long bus would take. The trial of the plan (runs top-28 and top-29) expects about 9,200 repair buffers (with the 1,873 cells that repair rebuilt, which the power breakdown counts with them) and 1,130 hold buffers, against 18,334 and 1,949. The cures' buffers leave about 1 mW of their own internal power at SS at full load, of the 4.41 mW of the repair class, and the switching of the wires that they drove stays with the drivers.

The south margin over the ``wr_`` pins is held to 40 % cell density in global placement, as the central channel is held to 25 %, because the pins' wires rise into the margin where the skid buffer stands and the lanes to the dispatch queues run along it, and its horizontal tracks overflowed beside the pins (run top-29).

The function mask stands in the north margin at its west end, beside the register decode, and not at the ingest. The placer puts it there, and the skid buffer's function registers, which select in it, are kept beside it after global placement. Two placements that held it at the ingest overflowed the south margin: the skid buffer in the pin band, and a region for all 582 ingest registers, which overflowed by 29,357 tracks (run top-26).

The 16 spare clusters are placed again after the chains are stitched, where the new top's logic stands, with the same kinds and counts (352 spares and 32 ties). The two spare flops that release 1.3 used are ordinary registers of the RTL now.

Six slices
~~~~~~~~~~

At ``NUM_SLICES`` = 6 the slices would stand in three columns. To keep the die at 2:1 with 12 um channels and 6 um margins, the slice is then wider than tall::

   3 x width + 2 x 12 + 2 x 6 = 2 x (2 x height + 12 + 2 x 6)
   width = (4 x height + 12) / 3

A slice of the measured area is then about 139 x 101 um, and the die about 454 x 227 um. With three columns the west half holds column 0 and the east half columns 2 and 1, so the east stream carries four slices and the west stream two.

Power grid and IR
-----------------

The slice has M1 and M2 rails, M5 straps at a 5.4 um pitch over cells and macros, which reach the macros' M4 supply pins, and M6 straps at 5.4 um, which are the slice's supply pins. The M5 to M6 vias are at the default pitch. In the top's channels the grid repeats the M1 and M2 rails and the M5 and M6 straps at 5.4 um. The top has M7 straps of 0.544 um at a 10.8 um pitch, which land vias on the slices' M6 straps, and a mesh over the whole die of M8 straps of 1.6 um at a 25 um pitch and M9 straps of 1.6 um at 50 um. The vias are cut at a 0.078 um pitch from M6 to M7 and at 0.114 um from M8 to M9. The top's IR run feeds each rail at bump points on M9, 50 um apart on each rail and staggered by 25 um between the rails, not over whole straps. The static IR limit of 3 % per rail is shared between the levels because their drops add, with 1.0 % inside a slice and 2.0 % at the top. Each macro counts 2.5 mW.

Timing budgets
--------------

Top ports are budgeted against the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - modes
     - input delay (ns)
     - output delay (ns)
   * - ``wr_``
     - south
     - ``clk``
     - func, mbist, shift
     - 0.0 to 0.40
     - 0.0 to 0.40
   * - ``axi_``
     - north
     - ``clk``
     - func, mbist, shift
     - 0.0 to 0.50
     - 0.0 to 0.55
   * - ``reg_``
     - west
     - ``reg_clk``
     - func, mbist, shift
     - 0.0 to 2.0
     - 0.0 to 2.0
   * - ``scan_``
     - west
     - ``clk``, ``reg_clk``
     - shift
     - 0.0 to 4.0
     - 0.0 to 4.0

Every port is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The uncertainty is 30 ps for setup and 8 ps for hold in every mode, with 5 % OCV. Paths between ``clk`` and ``reg_clk`` and from asynchronous inputs are bounded at 1.0 ns. Each reset pin has zero input delay on its own clock, a maximum delay of 1.0 ns and no hold check, because it is synchronized inside. In ``shift``, where the pins replace the synchronized resets, ``rst_n`` has 0 to 4 ns of input delay on ``clk`` and ``reg_rst_n`` 0 to 2 ns on ``reg_clk``. Outside ``shift`` the scan pins have 0 to 100 ps.

The slice has one set of port budgets for all its placements. Because every boundary signal runs from a register to a register, the cycle is split in half. The top's side, from its launching register through the wire to the slice pin, takes 0.50 ns, and the slice's side takes the rest.

.. list-table::
   :header-rows: 1

   * - slice ports
     - delay (ns)
     - reason
   * - inputs, maximum
     - 0.50
     - the top's clock to output and wire
   * - inputs, minimum
     - 0.05
     - the top's shortest clock to output, for hold at the slice's input registers
   * - outputs
     - 0.0 to 0.50
     - the wire and the top's capture register

The slice's constraints use the same driver and a load of 5 fF. The top is timed on views of the slice, written from the slice's own constraints without its driving cell, one corner to a session, and on an abstract in which every layer that the slice uses is blocked. Hold across every boundary is closed in a flat timing run of both levels at FF with 5 % OCV.

Crosstalk
---------

Neither level's extraction nor the sign-off timer counts switching neighbours. The sign-off command reads its own extraction with plain ``read_spef`` (the timing script that it writes for each mode and corner, ``timing/MODE/CORNER/sta.tcl`` in its run folder), which times every coupling capacitance as a capacitance to ground, and its help names no crosstalk, coupling or noise check. ``make crosstalk`` stands in for that check. It reads the routed layouts and the parasitics that the sign-off runs of both levels wrote, judges the delay that neighbours add at the slice, at the top and across both levels flat, and screens every net of each level for glitches. It runs in every mode (``func``, ``shift``, ``mbist``, each with its own constraints) at SS and FF, after the sign-off runs in ``make signoff``, and saves no database.

Delay with neighbours switching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool's timer reads a SPEF's couplings as ground too, and counts switching neighbours only in a model of its own that its sign-off aim turns on. Each session of the check therefore loads one level, one mode and one corner and takes two readings with that aim on, which differ only in the crosstalk term (tools/, section The crosstalk readings). Every other term of the aim is off in both readings, and the inputs of a gate that carry one signal are timed one at a time, so that the quiet reading uses the tables' delays as the sign-off timer does. A second coupled reading declares the two clocks asynchronous. Clocks without a fixed phase then meet at every alignment, and each end takes the worse of the two coupled readings. The crossings' bounded paths are false in that second reading and keep the first.

Each end is judged by the worse of two figures, the sign-off timer's own slack plus the change that crosstalk makes (coupled less quiet reading) and the coupled reading itself. So a quiet reading above the sign-off timer's cannot hide a miss. Setup is judged at SS, and hold at SS and FF. The flat run has no sign-off reading of its own, so each flat end is judged by the coupled reading.

The quiet reading is compared end by end with the sign-off timer's slack at the same mode and corner, within a tolerance of 2.0 ps. The tolerance was set from the first session on release 1.4's top, whose worst ends read +21.9 and +2.5 ps against the sign-off timer's +20.5 and +1.1 ps, before any end-by-end figure was read. Every end outside it is listed in the check's table. On release 1.4 (run xt-1) two causes account for all of them, and every such end has at least 51 ps of sign-off slack:

- Ports. Port budgets are given against the clock pin of the register nearest the mean arrival, and the layout tool's reading of that register's arrival differs from the sign-off timer's. The tool reads the ports' slacks 6.5 to 66.3 ps lower (639 ends of the top and 138 of the slice in each check), so the coupled reading decides these ends.
- The fan-out of the core reset synchronizer, and 8 ends of the register block, which the tool reads up to 7.1 ps higher (159 hold ends at SS, 10 at FF).

The layout tool's crosstalk term goes by each net's share of wire and by the nets around it whose timing windows meet it (help of its sign-off aim). It pushes cell delays much more than wire delays. On the built victims (``make crosstalk-bad``) the term stayed almost the same when the victims' aggressors were moved 2.7 um away, where their coupling fell to 0.002 fF. A hold victim's change went from -54 to -59 ps at SS. The term did not change when the clocks of the real top were declared asynchronous (0 ends worse in run xt-1). The delay half therefore measures a wire-share model of neighbours that the routing's own spacing hardly moves. Spacing, shielding and wider rules cannot change its verdict. Only stronger drivers, shorter wires or shorter paths can.

Glitches
~~~~~~~~

Every net of each level is screened against the net's receivers. Supply nets and outputs with neither load nor wire are the only nets left out, and each is listed with its reason. ASAP7's Liberty files are NLDM alone and hold no noise tables, so the screen uses this model:

- The victim net is held by its driver. The holding resistance is the slope of the driver's output transition table against load, at its smallest input transition, over the first three load points, divided by ln 9 (the 10 to 90 % time of an RC edge). The pull-up's figure is used for a net held high and the pull-down's for a net held low. A port takes the constraints' driver (``BUFx4_ASAP7_75t_R``). A tie cell has no tables and takes the weakest inverter's (``INVx1_ASAP7_75t_R``). An SRAM output takes its macro's transition table derated by 10 %, as the SRAM's timing view is.
- Every coupling element of the extraction sits at its node of the victim, whose resistance from the driver adds to the holding resistance.
- Each aggressor switches with the fastest edge of its drivers at that corner, converted to a full ramp. Every aggressor that is not constant in the mode switches at once and in the same direction. No window is used, so clocks without a fixed phase, asynchronous inputs, resets and crossings always meet their victims.
- Each element adds VDD x R x Cc / t x (1 - exp(-t / (R x C))) to the peak, where R is the holding resistance with the wire to the node, Cc the element's coupling, t the aggressor's ramp and C the victim's total capacitance. The sum is bounded by the charge share VDD x (sum of Cc) / C.

The model leaves out the receivers' pin capacitance (more capacitance would lower the peak), the wire's distributed capacitance between driver and node, the time that a glitch needs to pass a receiver (a short glitch needs about twice the DC margin to reach half the supply, below), supply noise at the receiver, and an aggressor's own slower edge at the victim's far end. Every figure at an SRAM pin is marked as an estimate, because the macro has a typical view alone and no circuit.

Receiver margins
~~~~~~~~~~~~~~~~

The margins come from the kit's extracted cell netlists and transistor models in circuit simulation (``make noise-margins``). Each input is ramped slowly with the other inputs held, and VIL and VIH are the unity-gain points of the first stage that the input drives:

.. include:: generated/noise_margin.rst

The smallest DC margin of any data input is 27.0 % of VDD (``NAND3x1`` input C, SLVT, at FF), and of any clock-class input 31.2 % (``ICGx1`` enable, SLVT, at FF). The screen holds a data input of a register or gate to 25 % of the corner's VDD (158 mV at SS, 193 mV at FF). At that level the worst first stage's output moves by at most 24 mV. A clock pin, a clock gate's enable, an asynchronous reset, an SRAM's clock and the slice's test-mode pin, which reaches the slice's clock gates, are held to 15 % (95 mV at SS, 116 mV at FF). That is under half the smallest clock-class margin, and no swept stage's output moves by more than 4.5 mV there. The SRAM clock has no circuit behind it, so it takes the standard cells' clock margin. An output port takes the data margin.

Coupling that no extraction sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top reads the slice as an abstract, and the slice's extraction sees none of the top, so two couplings are bounded apart from the extractions (``scripts/crosstalk_overlap.py``):

- The top's M7 wires over a slice cross the slice's M6 wires at right angles. Each crossing is bounded at 0.0051 fF, the capacitance per um of an M7 wire over a full M6 plane (0.0639 fF/um, the largest value in the kit's extraction rules for M7 over M6) across one M6 pitch of 0.080 um. The same figure bounds the M6 wire's side (0.0611 fF/um under a full M7 plane, over one M7 pitch). The crossings are counted from both levels' routed layouts for each of the eight placements. A top net gets its own crossings, and a slice net gets the crossings of its worst placement. On release 1.4, 24 top nets cross 4,197 slice wires, at most 357 for one net (1.82 fF), and 863 slice nets are crossed, at most 12 times.
- A top net into or out of a slice pin continues inside the slice, where the slice's extraction gives its coupling. That coupling is added to the top net, up to 0.93 fF at a slice's clock pin.

Each bound enters the glitch screen as one more aggressor with the other level's fastest edge. The delay half has no term for it, because the layout tool's reading takes no extra coupling. The bound is kept in the screen's table for each net (``other_level_fF``), and no end's delay figure counts it.

First figures
~~~~~~~~~~~~~

The check first read release 1.4 (runs top-34 and slice-12, the release run's build, as run xt-1) and release 1.3's top (run eco-5r, the rebuild of the metal-only change on release 1.2's base, with the slice of run slice-12, as run xt-2), before any layout change. The table's worst figures are taken over the three modes:

.. include:: generated/crosstalk_classes.rst

Neither release meets the check at either level. The noise cures of release 1.3 left the top's coupled setup 120 ps less negative (-295.6 against -416.1 ps), with more ends below 0 (6,992 against 6,464). Its coupled hold was no better (-36.7 against -27.3 ps at FF, 222 against 249 ends), and it had more nets over their glitch margin (7,892 against 4,690 at SS, among 9,263 more nets). With the cures the merge chain's worst end was 186 ps better (-229.7 against -416.1 ps) and the eviction buffers' 125 ps better, but the register block, the AXI master, the ingest and the dispatch queues were worse, and no class passed. No class of the 8,520 buffers that release 1.4 removed shows as needed, because none of them brought its class to a pass.

Victims and fixes
~~~~~~~~~~~~~~~~~

The check's tables give these classes. Each has a cause and a fix, and each fix has a cost.

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix and cost
   * - setup with neighbours counted, top (6,464 ends, worst -416.1 ps in the merge chain), slice (34 ends, -35.3 ps) and flat (6,504 ends, -310.5 ps)
     - The tool's term roughly doubles cell delays. Every path whose quiet delay exceeds about half a cycle fails, whatever its spacing.
     - Shorter paths: more pipeline stages in the merge chain, the AXI master and the dispatch queues, which is an RTL and latency change that this release excludes. A repair of the whole top under the tool's aim (a trial, not an attempt) reached -264.5 ps from -642.1 ps at global route, after resizing 21,345 cells and adding 3,586 hold buffers.
   * - hold with neighbours counted, top (249 ends at FF, -27.3 ps, the scan hops of the eviction buffers and the watermark; 55 at SS, -41.5 ps, the skid buffer's inputs and the reset synchronizers), flat (120 at FF)
     - Early edges hastened by the same term, at ends with under 30 ps of quiet hold slack.
     - Hold padding at each corner in the coupled reading, to no margin. The trial top-35 closed every hold end in ``func`` with 467 hold buffers (66 at SS, 401 at FF). It cost 54.4 ps of quiet setup (-54.4 ps at ``u_axi_master.send_select[0]``) and left 9 pins over the 320 ps slew limit, so it was not kept. The padding of section Fixes in the top, through a hold uncertainty at each register and the plain hold repair with setup kept, left 5 top ends (all in ``shift``) and 1 flat end under zero at FF in run top-43, on the flow's own extraction. On the sign-off run's extraction (run top-49) it leaves none, with 2,395 hold buffers and the quiet setup slack at +12.7 ps.
   * - glitches at clock gate enables, top (341 of 510 at SS, worst 3.18 times the margin)
     - Enables of the inferred gates are driven by small cells over long wires beside busy buses, and held to the tight margin.
     - A stronger driver at each victim, or the enable's logic moved beside its gate: 341 cells at the top. Run top-40 gave 104 clock-class nets stronger drivers, and 303 enables stayed over margin. Run top-49 sized 129 drivers against the check's margins on the sign-off run's extraction and routed the 389 clock-class nets over margin again under a rule of double spacing, and 125 enables stayed over margin at SS (168 at FF).
   * - glitches at data inputs, top (4,102 of 42,947 at SS) and slice (450 of 15,229), nets into slice pins (223 of 450)
     - Weak holding drivers on nets whose coupling is over half their capacitance (a median of 70 % at the top). Of the top's 4,678 nets over margin in ``func`` at SS, 3,692 hold through a driver of more resistance than their wire (``INVx2``, ``BUFx2``, ``SDFHx1`` and ``INVx1`` outputs the most), and 986 through more wire than driver. In the slice it is 528 and 300.
     - A stronger driver for the first kind, about 4,200 cells at the two levels, each adding its input's capacitance to the stage before; spacing or a repeater for the second, about 1,300 nets, more tracks than the channels have to spare (the top's route already leaves 1 track over). Run top-36 gave 3,507 top drivers the cell that the screen asked for. The top's nets over margin at SS fell only from 4,681 to 4,231, because the ECO's new routes put 1,144 other nets over it, and most sized nets that stayed over hold their coupling far along the wire.
   * - clock nets, top (10 of 2,372 at SS, 6 at FF) and slice (15 of 195 at SS, 27 at FF)
     - Leaf nets of the trees beside signal wires at default width and spacing.
     - A non-default rule of double spacing on the named leaf nets, two more tracks for each ruled run, counted against the channels' tracks before a layout. In run top-49 the top's named clock nets took the rule with the enables, and the clock pins over margin fell to 8 at SS and 0 at FF. The eight are the slices' clock pins, whose coupling lies inside the slice (section Fixes in the top). The slice's own clock nets need a new layout of the slice, which was not made.
   * - the planned trunks (2 of 21 at SS), slice nets under the top's wires (275 of 762 at SS)
     - Long trunk hops; M6 wires crossed by the top's M7 buses over the middle columns.
     - Trunk repeaters at shorter hops; the slice's own spacing under the buses.

The tool's cures are not put back. The cure setting covers the whole design and takes no list of nets, and with them release 1.3 passed no class either.

Fixes in the top
~~~~~~~~~~~~~~~~

Three fixes stand in the top's flow, all in the route step and all with the check's own readings, so that each
rests on the figures that the check will judge. Every extraction of the top's flow is made by OpenROAD's extractor
from a DEF of the layout, as the sign-off run's is, because the layout tool's own extraction read 9 % more
capacitance and 23 % less coupling than the sign-off run's (medians, run top-43), and the ECO's readings on it missed
the hold ends that the check then found.

Before the ECO, the routed top is extracted at SS and FF and screened with the check's session and glitch screen,
under the flow's constraints, which leave the test pins free. The screen gives each net over margin the share of its
driver's holding resistance at which it would meet the margin. The driver of a net into a clock pin, a clock gate's
enable or a slice's test mode takes the weakest cell of its own kind and threshold voltage that meets that share at
both corners, in the ECO's first pass, and the stages ahead of it are repaired for slew. The same nets are routed
again in that pass under a non-default rule of double spacing on every layer, which keeps the tracks on both sides
of each wire free. Spares and the planned repeaters keep their cells, and data nets keep their drivers and their
routes. Sizing every net over margin (run top-36, 3,507 cells) brought 1,593 nets under margin, but the ECO's new
routes put 1,144 others over it, and it cost the 218 um2 of cell area that the hold padding needs.

The rule's tracks are counted on the routed top before the ECO, by region and layer (``scripts/rule_tracks.py``,
written by the route step). In run top-49 the 389 ruled nets take at most 4.3 % of M6's tracks in the margins and
2.0 % of M5's in the channels, and none run over a slice. The global route, which comes before the rule, reads
1 track over in 1 gcell as in release 1.4.

Each ECO pass then reads every hold end with up to 300 ps of quiet slack without and with the crosstalk term, as
the check's sessions do, under the flow's constraints and, in sessions of their own before the pass, under each
mode's, and ends the aim before it repairs. Each end takes the largest change of these readings. An end whose
coupled reading is under its target gets a hold uncertainty of its own on its register's clock pin, larger than the
constraints' 8 ps by what the neighbours take, and the plain hold repair pads it. The target is the check's
tolerance of 2 ps. At FF an end launched from a slice has 25 ps more and one launched from a port 10 ps more,
because the top reads a slice through its view, which has none of the slice's own crosstalk, and reads a port from
the budgets' reference. In run top-36 the flat reading fell up to 31.4 and 9.5 ps below the top's at such ends.
During the padding no existing cell may change, and no net on a path with under 200 ps of setup slack at SS may take
a buffer, except the net into a padded pin, whose buffer drives that pin alone. The slow pass's padding leaves
30 ps of setup slack, and the fast pass pads a register only where every end that the padding delays has at least
twice the missing slack plus 70 ps of setup slack at SS, because a hold buffer is about twice as slow at SS as at
FF and the ECO reads setup up to 20 ps above flat timing. A third pass at SS, on the routed and extracted result,
makes the fast pass's padding cells smaller, the largest first, in front of every end under 30 ps of setup, since a
routed delay cell can take twice what the fast pass estimated (run top-46). The derivations and the trials behind
each figure are in ``flow/sirente_dtu/config.mk`` and the run record (runs top-36 to top-49).

On run top-49 (check xt-13) every hold end of the top and of the flat run meets zero with neighbours counted, in
every mode at both corners (+3.7 ps at the top and +0.9 ps flat at FF). The padding added 2,231 hold buffers at
FF and 164 at SS, the sign-off command's setup slack is +12.7 ps and flat setup +9.6 ps. The clock gate enables
over margin at SS fell from 302 to 125 and the clock pins from 10 to 8. The eight are the slices' clock pins, each
behind a ``BUFx4`` delay buffer, where the slice's own wire behind the pin couples 0.93 fF, which the flow's screen
does not see. A ``BUFx6f`` there holds them under margin, but as the delay cell it took the global route's overflow
from 1 to 4 tracks (run top-45), and swapped in at the ECO it took the buffer classes over 14,000 (run top-48).
Setup with neighbours counted and the data nets' glitches stay about as in release 1.4.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - ``clk`` period
     - ``reg_clk`` period
   * - func
     - 0
     - 0
     - 0
     - 1.0 ns
     - 5.0 ns
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
     - 10 ns
   * - mbist
     - 0
     - 0
     - 1
     - 1.0 ns
     - 5.0 ns

Release 1.1: fill watermark
---------------------------

Release 1.1 adds the log ring's fill watermark (Interface, section Fill watermark) to the top of release 1.0 as a functional ECO on its routed layout. The slice does not change. The released RTL, bench and scripts stay as they are, so that the flow still rebuilds the release 1.0 database, and the change is a set of patches that the build applies to a copy of the sources.

The new logic stands in one module, ``dtu_ring_watermark`` (``u_ring_watermark``), which holds every new register: ``LEVEL`` and the flag of its write, the fill, the condition, the event bit and a read data register, 66 flip-flops and one clock gate. The AXI master passes out its existing ``RING_WR_PTR``, ``RING_RD_PTR``, ring size and ring mask registers, and the register block ORs the watermark's 21 bits of read data into its read data register with the other units'. Nothing else in the released logic changes, so the ECO touches only the D inputs of ``u_registers.access_rdata[20:0]``.

The fill and the condition run on the ungated core clock, so that a fill that crosses ``LEVEL`` between two register accesses is seen. Stage 1 takes the pointer difference under the ring mask and sets the fill to 0 where the read pointer is ahead. The ring size is a power of two and the mask spans twice the size, so a lead above the size is one with the size bit and a lower bit set, which is shorter than a comparator behind the subtractor. Stage 2 compares the fill with ``LEVEL`` and sets the event at a rise. ``LEVEL`` is loaded one edge after its bus write from the bus data, which holds until the next access, so that it meets the fill of the same edge in stage 2. ``LEVEL`` and the read data are behind a clock gate of their own, opened by reset, a bus cycle or the level's load. The register block's bus gate gets no new sink, because its flop ``u_registers.bus_wdata[4]`` captures the top's thinnest hold path of release 1.0.

The ECO netlist is the released routed netlist with the cells of the resynthesized patched RTL that lie in the fan-in of the new registers and their clock gate, traced back to registers and ports that both netlists share by name, and an OR term on each of the 21 read data inputs. It is written as a list of network edits by a generator, and the equivalence checker proves the patched netlist equal to the resynthesized one. New flip-flops are scan cells stitched into one of the top's ``clk`` chains, which stays under 1,500 cells. In the layout every start cell is locked. The new cells take free sites beside the cells they connect to, only the fill cells in those sites are removed, and they are listed. New clock sinks join the nearest leaf of the ungated ``clk`` tree. The touched nets are routed incrementally, setup and hold are repaired on every end below the release's repair margins (10 ps setup, 6 ps hold) with buffers and new cells only, and only the sites left empty are filled.

The ECO's sign-off configuration freezes the release 1.0 layout's pins, pin order, outline and placement, and bounds the change beforehand as goals. The synthesized module alone is 319 cells and the first ECO netlist 443, and repair was estimated at up to 250 buffers. Every new cell takes a filler's sites and leaves gaps, which take new fill cells, about three for every two new cells. About 460 new nets come with the new cells, and about 160 existing nets gain a pin (the pointers, size and mask, the register bus, the 21 read data inputs, reset, clock leaves, the scan enable and one chain link), so the router reroutes about 620 nets and some neighbours. The sign-off command's ``frozen`` check counts no fill cell, neither added nor removed, so its ``cells_added`` holds the logic and repair cells alone and lies well inside the bound, and the fill that the ECO removes is listed by the ECO stage in its own report.

.. list-table:: Bounds of the ECO, set before its first layout run
   :header-rows: 1

   * - figure
     - bound
   * - ``cells_moved``
     - 0
   * - ``cells_added`` (logic, repair buffers and new fill)
     - at most 2,000
   * - ``nets_rerouted``
     - at most 2,000

Release 1.2: power recovery
---------------------------

Release 1.2 is a new base of both levels: synthesis, placement and the clock trees are done again from RTL that holds release 1.1's function, the fill watermark among it, with the bench of release 1.1 unchanged. The Interface, the pins, the top's outline and the slice's outline stay, and the slice's utilization stays at 52 % of its core. The base takes the spare cells of the integration manual's spare-cell plan (Integration, section Later changes), so that a metal-only ECO is possible on it.

The DPU's budget asks for less power than release 1.1 draws. Release 1.1's power check (run eco-1) measured the whole design's standard-cell power on the workload at 28.10 mW at full load and 3.48 mW idle at SS, and 34.00 and 2.93 mW at TT. The bounds of release 1.2 take at least 15 % off full load and 20 % off idle:

.. list-table:: Power bounds of release 1.2, set before its first layout run
   :header-rows: 1

   * - figure
     - release 1.1 (run eco-1)
     - bound
   * - standard-cell power at full load, SS
     - 28.10 mW
     - at most 23.9 mW
   * - standard-cell power at full load, TT
     - 34.00 mW
     - at most 28.9 mW
   * - standard-cell power idle, SS
     - 3.48 mW
     - at most 2.78 mW, and at most 15 % of full load
   * - the sign-off command's power of the top on the workload at TT, macros included
     - 130.92 mW
     - at most 125.8 mW (release 1.1's, less the 5.1 mW that the TT bound takes off the standard cells)

The project's power check judges the three standard-cell figures and the idle share. Its full-load window (31,119.5 to 45,048.5 ns, 13,929 cycles) and idle window (94.5 to 629.5 ns, 535 cycles) are derived from the RTL trace of the bench's workload run on the current RTL and recorded with the workload's activity at every top port (``make stimulus-record``). They are then fixed, because the derivation follows the slices' entry-gate enables, which a gating change moves. ``make workload-windows`` and ``make port-activity`` require every later run to give the same windows and the same activity, so the same cycles carry the same stimulus. Releases 1.2 to 1.4 were judged in release 1.1's windows, whose full-load window ended at 45,173.5 ns. The check keeps release 1.1's corners and activity source. The sign-off command's figure is a goal in the top's sign-off configuration.

Three changes carry the recovery. Both clock trees are built of cells sized by load, where they had one ``BUFx12`` on every clock gate's net (Threshold voltages). The slice's synthesis weighs power on the switching of the slice's ports in the workload run, so that registers whose enables move together share a clock gate (56 inferred gates a slice against 341), and the top's synthesis gives clock gates to its registers with a synchronous reset, whose enables it had kept as multiplexers. In the slice, the victim pointers and the sub-bitmap pool of ``u_lookup`` (192 flops) take a clock gate of their own, ``u_state_gate`` on the ungated clock, opened by the registered reset, a page record in the compare stage or a released sub-bitmap. These flops changed on under 0.3 % of the edges that the entry gate gave them. The gate's enable covers every term that writes them, so every register loads exactly when it did and the change is one of gating alone. The equivalence checker proves the placed slice equal to the changed RTL, and the bench passes on it, but a proof against release 1.1's RTL ended without a verdict, so that the two RTL versions are not proved equal.

Every other target holds: timing in every mode at both levels with OCV and flat across them, latency, the March test, scan chains, the SLVT share, IR drop, coverage and mutants not below release 1.1, and the rate envelope not below release 1.1's figures (1.000 writes per cycle, 0.943 at a quarter of bitmap victims). The top's ``clk`` insertion delay at SS stays at or below release 1.1's 539 ps, because the paths from ``test_mode``, ``scan_en`` and ``bist_mode`` into the ``reg_clk`` domain have a fixed maximum delay of 1 ns and every picosecond of insertion comes out of it.

Release 1.3: ring-full event
----------------------------

Release 1.3 adds ``EVENTS.RING_FULL`` (Interface, section Ring-full event) to the top of release 1.2 as a change in the metal and via layers alone, made with the top's spare cells. The slice does not change, and every cell of the top's base, fill included, keeps its master, its name and its place. The released RTL, bench and scripts stay as they are, so that the flow rebuilds the release 1.2 database, and the change is a patch that the build applies to a copy of the sources.

In the RTL the event is one register in the register block, ``u_registers.ring_full_event``, on the ungated core clock beside ``EVENTS`` bits 0 to 2. The AXI master passes out the rise of ``RING_FULL``, the ring room at zero while the flag is still low, so that the event is set at the same edge as the flag. In the cycle after the master reloads its pointers on a ring configuration write, the ring room is still taken from the old pointers against the new size and can read zero for one edge, so a register of the AXI master, ``u_axi_master.room_stale``, holds the reload for one edge and masks the rise then. It is clocked with the rest of the master by the master's own gate, which is open on every ring register access and for seven cycles after. The register block takes the rise only while ``INIT_DONE`` is 1, clears the bit on a bus write of 1 to bit 4 of ``EVENTS`` and reads it as bit 4 of ``EVENTS``. Nothing else in the released logic changes.

The edit is made by a generator from the routed release and the patched RTL synthesized again with release 1.2's settings. It takes the new register and every register whose next state reads it (here ``u_registers.own_data[4]``), and walks back through the resynthesized logic to nets that the routed release already computes. A net that reads at most 20 registers and inputs is compared with the release's nets over every assignment of them, and any other over random samples. A register that reads the new one is written as its release next state ORed with the new register and at most three other nets where that holds over every assignment of the walk's ends, so that its old logic stays as it is. Synthesis maps the logic that is left onto the spare cells' kinds alone, and each cell takes a free spare of its kind in the cluster nearest the logic that it joins. The equivalence checker proves the edited release equal to the resynthesized netlist, with each used spare flop paired with its register by name. A new flop's clock joins the nearest of the clock leaves that the release gives the registers that share the flop's clock in the resynthesized netlist, which is the ungated ``clk`` tree for the event and the AXI master's gated tree for ``room_stale``. Its scan enable joins the ``scan_en`` net of its chain neighbours, and it is stitched between the two neighbouring flops of a 660-cell ``clk`` chain that lengthen the chain least, one new flop a chain, so that the top's ``clk`` chains stay within one flop of each other. The edit for release 1.3 uses 16 spare gates and 2 spare flops of clusters ``spare_04``, ``spare_05`` and ``spare_06`` and makes 18 new nets.

The change may use the top's signal layers M1 to M7 and the vias V1 to V6. The power grid's M8 and M9, the vias V7 to V9 that reach them and the pad layer are held, and the sign-off configuration of the change lists them as frozen. The router takes only the nets whose pins the edit changed: the 18 new nets, the release nets that the new logic reads, the tie nets of the clusters, the clock leaves, the scan enable nets and the chain links, about 45 in all, and the neighbours that the detailed route moves.

.. list-table:: Bounds of release 1.3, set before its first route
   :header-rows: 1

   * - figure
     - bound
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - at most 100
   * - layers whose shapes may change
     - M1 to M7, V1 to V6

Every target of release 1.2 holds on the changed top, with release 1.2's power bounds (Release 1.2: power recovery), its TT power goal for the top and its bound of 539 ps on the top's ``clk`` insertion at SS.

Release 1.4: the top's long nets
--------------------------------

Release 1.4 is a new base of the top with release 1.3's function in its RTL, laid out on the plan of its long nets (Floorplan, section Long nets of the top). The slice, the Interface, the pins, the outline and every budget stay, and the slice that the flow builds must equal release 1.2's by digest (``make slice-digests``). Its targets were set before the plan's first full layout:

.. list-table:: Targets of release 1.4
   :header-rows: 1

   * - figure
     - release 1.3 (run eco-5)
     - target
   * - the top's repair, planned repeater and hold cells together, in the power breakdown's classes
     - 18,334 and 1,949, 20,283 together
     - at most 14,000: release 1.2's 20,283 less the 9,416 buffers of the global-route stage on nets into or over the slices, with room for about 3,000 planned repeaters
   * - the top's cell area, the sign-off command's ``cell_area_um2``
     - 9,155.9 um2
     - at most 8,700 um2, a goal of the top's sign-off configuration
   * - the top's global route
     - 20 tracks over in 19 gcells
     - no overflow, so that the route step needs no allowance
   * - standard-cell power at full load and idle, the top's power on the workload at TT
     - 21.80 and 26.50 mW, 2.61 mW (12.0 %), 124.35 mW
     - release 1.2's bounds: 23.9 and 28.9 mW, 2.78 mW and 15 %, 125.8 mW

Timing closure comes first. A buffer or area bound missed after three well-founded attempts is listed as pending with its best figure and never costs a timing target. The power bounds stay those of release 1.2, because layouts of one top differ by about 0.7 mW between placements, and the record compares the repair and repeater classes' power at SS and TT with release 1.3's and with the plan's estimate. Every other target holds as in release 1.3: setup and hold in every mode and corner with 5 % OCV, flat timing across both levels, the top's ``clk`` insertion at most 539 ps at SS, the slices' port budgets, the SLVT share, IR drop, the latency of 7 cycles, the March test, scan chains of at most 1,500 flops with the ``clk`` chains within one flop of each other, the rate envelope (1.000 and 0.943), coverage and mutants not below release 1.3, the outline and die-area goals, the pins and their order.

The global route's overflow had fallen from 8,624 tracks to 5 with the layer adjustments of release 1.0 and stood at 20 in release 1.2, which changed nothing aimed at it. This plan is the second attempt at it, from its cause. The allowance for a congested route leaves ``make signoff`` and ``make handoff`` together, once a run from a clean checkout reads 0.

Release 1.5: crosstalk
----------------------

Release 1.5 judges crosstalk at both levels with the project's own check (section Crosstalk) and closes the design against it at its causes, in a new layout of the top. The pins, the outline and the budgets stay. The RTL and the bench are main's, with the three mends of the register port, the re-arm and the slice's record rate, and the slice is the one that main builds, held by digest to run slice-13 (``make slice-digests``) unless its own figures ask for a change. Its targets:

.. list-table:: Targets of release 1.5
   :header-rows: 1

   * - figure
     - release 1.4 (run xt-1)
     - target
   * - setup at SS with neighbours counted, at the slice, the top and flat, in every mode
     - -35.3, -416.1 and -310.5 ps
     - at least 0
   * - hold at FF and at SS with neighbours counted, at both levels and flat, in every mode
     - slice +7.8 ps, top -41.5 ps, flat -22.6 ps
     - at least 0
   * - nets over their glitch margin
     - 828 in the slice and 4,690 at the top (SS)
     - none
   * - the top's global route
     - 1 track over in 1 gcell
     - no more than release 1.4's best; an increase is a new miss with three attempts of its own

Crosstalk comes first. Every target of release 1.4 still holds: SIGNOFF PASS at both levels, setup and hold in every mode and corner with 5 % OCV, flat timing, the top's ``clk`` insertion at most 539 ps at SS, the three buffer classes of the top together at most 14,000 cells (any cures put back count with repair), the top's cell area at most 8,700 um2, release 1.2's power bounds, the SLVT share, IR drop, the latency of 7 cycles, the March test, the scan chains, the rate envelope, coverage and mutants, the outline and die-area goals, the pins and their order. A buffer, area or power bound that the crosstalk fixes miss after three well-founded attempts is listed as pending with its best figure and what limits it. Nothing is loosened to pass: no coupling is grounded or scaled, no window is narrowed, no margin is raised after the first figures, and no net or receiver leaves the screen without a written reason.

The first figures (section Crosstalk, First figures) show that the delay half cannot be met by the fixes that this release allows. The layout tool's term doubles cell delays whatever the spacing, so the top's merge chain, AXI master and dispatch paths need more pipeline stages, which change the RTL and the latency. The top's hold with neighbours counted is nearly closed by the padding of section Crosstalk, Fixes in the top. The glitch screen finds about as many nets over margin after the fixes as before them, and stronger drivers for data nets did not lower the count, because the routes that they need again bring new neighbours. Release 1.5 is therefore not recorded, and release 1.4 stays the current release.

Decisions
---------

These points had to be decided while the protocol models, the RTL, the testbench and the flow were written. Each is specified in the section named, and the points that no section covers are stated here.

Tracking slice
~~~~~~~~~~~~~~

- The slice hash, the set and tag split, the way layout and the mapping of sub-bitmap rows to bitmap record words (Records and summaries).
- The victim is chosen by a round-robin pointer per set, and a miss with an invalid way takes the lowest-numbered one (Summary update rules).
- The pipeline's stages, stalls S1 to S3 and its single bypass, with no sub-bitmap bypass (Slice pipeline).
- The sweeper issues one pseudo-record per (set, way), so a pseudo-record evicts at most one entry (Slice pipeline).
- ``ev_data`` has no reset, because ``ev_valid`` qualifies it.
- The testbench injects a macro fault by instance path, and the SRAM model compares that path with its own ``%m``.

Top level
~~~~~~~~~

- A harvest drains the skid buffer before the epoch flips, and every write carries the epoch of its acceptance (Harvest and epochs).
- Record credits of five, one for each entry of the slice's FIFO, and eviction credits of four against the top's three-word buffer and its port register (Flow control and credits).
- The slice numbering and the order of the eviction merge chains (Eviction path, packer and log ring).
- The packer keeps records whole and contiguous and pads only after a harvest marker (Eviction path, packer and log ring).
- The marker word is written after a token from every slice, and ``HARVEST_DONE`` follows its burst's B response (Harvest and epochs).
- ``RING_WR_PTR`` moves on B responses only, and a separate issue pointer drives the addresses and the full check (Eviction path, packer and log ring).
- ``REARM`` waits for every response, a record boundary and an empty packer, restarts at a new line and grants no beat at the edge where it takes effect. Discard drops whole records (Eviction path, packer and log ring).
- The register port crossing uses a request flop that returns to zero, holding registers and registered read data on each side, and its ``reg_clk`` side leaves its release state only once the acknowledge pulse has passed (Registers and the register port crossing).
- Ring configuration is allowed on a registered copy of ``LOG_IDLE``.
- AXI signals that the block never varies are not pins (Interface, section AXI4 write master (north edge)).

BIST controller and collars
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The March C- sequence, the background patterns, the collar and the fail map (Memory BIST).
- The clear runs in ``mbist`` mode without reaching the macros, and the March test starts after it (Memory BIST).
- Each slice registers the expected pattern once, as 2 bits shared by its three collars.
- The collar flops and fail flags are behind the slice's BIST gate.
- ``bist_clear`` wins over a new fail in the same cycle.

Resets, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~

- Synchronous resets behind two-flop reset synchronizers, the registered reset in every clock gate enable, and the clear controller resetting into its clearing state (Resets and mode changes).
- A request that the ``clk`` side performed just before a core reset is performed again after the clear, unless its acknowledge had already entered the ``reg_clk`` synchronizer (Resets and mode changes).
- SRAMs, clock gates, synchronizers and reset synchronizers stand behind the wrappers ``dtu_sram_64x256``, ``dtu_clock_gate``, ``dtu_sync`` and ``dtu_reset_sync``.
- The macro clock pins are placed about 50 ps ahead of their drivers (Clocks and gating).
- Slice chains go straight to the top's scan pins, the top's own chains are tied low in the RTL until the flow stitches them, and the flow builds as many top ``clk`` chains as the RTL has scan ports for (Scan).

Layout
~~~~~~

- Both outlines are derived from measured figures, the slice's from its synthesis and the top's from the slice's outline (Floorplan).
- ``rst_n`` enters in the south pin band with ``wr_``, and ``clk`` at the centre line on M7 (Floorplan).
