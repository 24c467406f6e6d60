Interface
=========

Sirente-DTU is seen from outside through four groups of pins: the write-record port on the south edge, the AXI4 write master on the north edge, the register port and the test pins on the west edge. This document gives every pin, register and log format, and what happens wherever two requests meet on one address or resource. It is complete enough to verify the block from. The internal port between the top and a slice is given at the end for the partition's own checks.

Sizes used below: NUM_SLICES is 8, a slice has 64 sets of 4 ways and 64 sub-bitmaps, and a huge page is 2 MB (512 pages of 4 KB).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz in ``func`` and ``mbist``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin, synchronized inside. It resets tracking, the log path, the AXI master and every register in the ``clk`` domain
   * - ``reg_clk``
     - in
     - register port clock, 200 MHz, asynchronous to ``clk``; 100 MHz in ``shift``
   * - ``reg_rst_n``
     - in
     - register port reset, active low, asynchronous at the pin. It resets only the ``reg_clk`` side of the register port

``rst_n`` must be asserted together with the reset of the AXI interconnect port, because a burst cut short by a reset cannot be finished. ``rst_n`` must be held low for at least 4 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.

``rst_n`` reaches the ``clk`` domain through two synchronizer flops. ``wr_ready``, ``axi_bready``, ``axi_awvalid`` and ``axi_wvalid`` fall at the third ``clk`` edge after ``rst_n`` falls and stay low until every slice has cleared its summaries (64 cycles) after the release. A write accepted in those cycles, at that edge included, is lost with the tracking state. Status and configuration return to their reset values, so software must program the mask, the ring and ``CONTROL`` again.

A register request that is held through the reset is performed once the clear has finished, and ``reg_ack`` is given then. That includes a request that the ``clk`` domain had already performed but not yet acknowledged, and the first effect of such a request is lost in the reset. The exception is an acknowledge that has already entered the ``reg_clk`` synchronizer at the third ``clk`` edge after ``rst_n`` falls, where the reset takes hold. It cannot be recalled, so ``reg_ack`` is still given for it, up to 4 ``reg_clk`` edges after ``rst_n`` falls. Its access took effect before the reset and is not performed again. No other ``reg_ack`` is given until the clear has finished.

``reg_rst_n`` alone returns the register port to idle. A request in flight is abandoned: its write may or may not have taken effect in the ``clk`` domain, and no ``reg_ack`` is given for it. Tracking, logging and harvests continue. The first request after ``reg_rst_n`` is released is served normally, including one presented in the first ``reg_clk`` cycle after release.

Write-record port (south edge)
------------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``wr_valid``
     - in
     - 1
     - a write record is offered
   * - ``wr_ready``
     - out
     - 1
     - the block accepts the record in this cycle; driven from a register
   * - ``wr_addr``
     - in
     - 48
     - byte address of the DMA write
   * - ``wr_len``
     - in
     - 13
     - length in bytes, 0 to 4096
   * - ``wr_func``
     - in
     - 8
     - PCIe function number of the requester

A record is accepted in a cycle where ``wr_valid`` and ``wr_ready`` are both high. The block never drops an accepted write that its filter passes. A write is tracked when ``CONTROL.TRACK_EN`` is 1 and bit ``wr_func`` of ``FUNC_MASK`` is 1. Other writes are accepted and counted in ``CNT_DROPPED``. A length of zero is accepted, counted in ``CNT_DROPPED`` and records no page. A length above 4096 is taken as 4096.

A tracked write dirties every 4 KB page from ``wr_addr[47:12]`` to ``(wr_addr + wr_len - 1)[47:12]``, which is one or two pages. The second page can lie in the next huge page, and then goes to whichever slice that huge page hashes to. The page range is taken modulo 2^48, so a write that runs past the top of the address space dirties page 0 of huge page 0.

``wr_ready`` is low during reset and the summary clear, while a harvest waits for the write buffer to drain (at most a few cycles), and when a target slice's queue is full. Back-pressure reaches this port only through a full log ring or a stalled AXI write channel, or when the log words owed exceed the log path's rate (Sustained rate).

Sustained rate
--------------

With addresses spread over slices the block takes one write per cycle as long as the log path keeps up. In a full cache every write to a new huge page evicts a victim. A range victim costs one log word and a bitmap victim five, so with a fraction f of bitmap victims each write owes 1 + 4f words. The log path carries two words a cycle, so the block sustains one write a cycle while f is at most 1/5, and at higher shares it takes writes at the rate of the log, about 2 / (1 + 4f) writes a cycle. f = 1/4 lies exactly at the log's capacity, and there some cycles are lost to the imbalance between the two halves of the eviction merge.

Above capacity ``wr_ready`` is held low for as many cycles as the log needs. No write is lost and none is logged twice: every accepted write's pages appear in exactly one record of its epoch.

.. list-table:: Rate with a full cache and every write to a new huge page (bench run ``+test=rate_envelope``, ``make rate-envelope``, run rate-2)
   :header-rows: 1

   * - share of bitmap victims f
     - log words a write
     - writes a cycle
     - log capacity, writes a cycle
   * - 0
     - 1.00
     - 1.0000
     - 1.0000
   * - 0.1251
     - 1.50
     - 1.0000
     - 1.0000
   * - 0.2009
     - 1.80
     - 0.9998
     - 1.0000
   * - 0.2478
     - 1.99
     - 0.9641
     - 1.0000
   * - 0.4999
     - 3.00
     - 0.6367
     - 0.6668

The specified envelope is at least 0.999 writes a cycle for f up to 1/5, which ``make rate-envelope`` checks. The points at 1/4 and 1/2 are reported and not judged. Each point starts from four single-page ranges in every set and is a window of 8,192 writes, each of which takes one new huge page and evicts one victim. The bitmap victims come from two-page writes that run from page 511 of the resident entry that its set will evict next into page 0 of the next huge page. The first page splits that entry, which then leaves as a bitmap record when its way is reused, and the second page takes the new huge page. Every other write is a single page of a new huge page. The bench's AXI slave holds ``awready`` and ``wready`` high and answers each burst about 3 cycles after its last beat.

AXI4 write master (north edge)
------------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``axi_awvalid``
     - out
     - 1
     - write address valid
   * - ``axi_awready``
     - in
     - 1
     - write address ready
   * - ``axi_awaddr``
     - out
     - 48
     - line-aligned byte address; bits 5:0 are always 0
   * - ``axi_awlen``
     - out
     - 8
     - beats minus one, 0 to 3; bits 7:2 are always 0
   * - ``axi_wvalid``
     - out
     - 1
     - write data valid
   * - ``axi_wready``
     - in
     - 1
     - write data ready
   * - ``axi_wdata``
     - out
     - 512
     - one 64-byte line; log word k of the line is ``axi_wdata[128k+127:128k]``
   * - ``axi_wlast``
     - out
     - 1
     - last beat of the burst
   * - ``axi_bvalid``
     - in
     - 1
     - write response valid
   * - ``axi_bready``
     - out
     - 1
     - high whenever the block is out of reset
   * - ``axi_bresp``
     - in
     - 2
     - OKAY (0) or EXOKAY (1) is success; SLVERR (2) and DECERR (3) are errors

The signals that the block never varies are not pins. Integration ties them as follows: AWID 0, AWSIZE 6 (64 bytes), AWBURST INCR, AWLOCK 0, AWCACHE 0, AWPROT 0, AWQOS 0 and WSTRB all ones. The master uses one ID, so responses return in order.

Each burst is INCR of 1 to 4 beats, never crosses a 4 KB boundary or the end of the ring, and has its address sent before its first data beat. The block buffers 4 beats. At most eight bursts are outstanding (address sent, response not yet received), so up to 32 beats can be in flight. The beats of a burst follow each other with no idle cycle. A burst is issued when 2 beats wait to be issued (4 while seven bursts are outstanding), when the last buffered line ends a 4 KB block or the ring, after the beat that holds a harvest marker, or when buffered beats have waited 16 cycles with no new beat. A burst that the address channel or the outstanding limit holds back takes further beats, up to 4.

Log ring
--------

The ring is a power-of-two number of 64-byte lines at ``RING_BASE`` in host memory. The hardware writes lines and software reads them. Pointers count lines modulo twice the ring size, so that a full ring (write pointer minus read pointer equal to the size) differs from an empty one (equal pointers).

The master keeps an internal issue pointer for addresses and the full check, and never issues a line that would make the issue pointer lead ``RING_RD_PTR`` by more than the size. ``RING_WR_PTR`` moves only when the B response of a burst returns OKAY or EXOKAY, and then by that burst's lines, so software never sees a line that has not been written. It takes its new value one ``clk`` edge after the edge that completes the burst's B handshake. A full ring stops the packer, then the eviction paths, then the slices and finally ``wr_ready``. No record is dropped while the ring is full. With the consumer stopped, the block fills the ring until ``RING_WR_PTR`` equals the ring size and ``STATUS.RING_FULL`` is set. ``RING_FULL`` is set when the issued lines and the completed beats still waiting to be issued together fill the ring, with the delay given in Ring-full event.

A line holds four log words. Bursts end at line boundaries and records do not, so a bitmap record can be split between two bursts. Software parses a record only once all its words lie before ``RING_WR_PTR``. After an AXI error the record that runs past ``RING_WR_PTR`` is never completed, and software drops it (below).

Fill watermark
--------------

The watermark tells software that the ring is filling before a full ring holds back the log path and, through it, ``wr_ready``. Software sets ``RING_WATERMARK.LEVEL`` to a number of lines. ``STATUS.RING_ABOVE_WATERMARK`` is 1 while ``LEVEL`` is not 0 and the fill is at least ``LEVEL``, and ``EVENTS.RING_WATERMARK`` is set in each cycle in which ``RING_ABOVE_WATERMARK`` rises.

The fill is the number of lines that are written and acknowledged and that software has not consumed. It is taken from the two pointers that software sees:

   fill = (``RING_WR_PTR`` - ``RING_RD_PTR``) modulo twice the ring size, or 0 where that difference is above the ring size.

This formula defines the fill in every state, after a ``REARM`` too. A difference above the ring size means that ``RING_RD_PTR`` is 1 to size - 1 lines ahead of ``RING_WR_PTR``, which is a software error. The master then takes the ring as empty, and the watermark takes the fill as 0, so such a read pointer never raises it. A read pointer exactly the size ahead cannot be told from a full ring, because the two pointers differ by the size either way. The fill is then the size, the condition rises where ``LEVEL`` is not 0, and with nothing in flight the master also sets ``RING_FULL`` and holds back the log path. Because the fill uses ``RING_WR_PTR``, lines that are issued but not yet acknowledged do not count, and a read of the two pointers after the event shows a fill of at least ``LEVEL``, unless software has moved ``RING_RD_PTR`` or the master has moved ``RING_WR_PTR`` since.

``LEVEL`` is stored as written (bits 20:0) and never clamped, so a change of the ring size can make a level reachable or unreachable. It may be written at any time, and its write never sets ``CONFIG_REFUSED``.

``RING_ABOVE_WATERMARK`` changes 2 ``clk`` edges after the edge at which ``RING_WR_PTR``, ``RING_RD_PTR`` or the ring size takes its new value, and 2 edges after the edge at which the register bus writes ``LEVEL``. A ``LEVEL`` write and a pointer move at the same edge are therefore compared together, and the condition never sees the new level against a fill older than the write. ``EVENTS.RING_WATERMARK`` is set at the same edge at which ``RING_ABOVE_WATERMARK`` rises. It is not set again while the condition holds, only after it has fallen and risen again. A write of 1 to ``EVENTS`` bit 3 clears it, and a rise at the same edge as that write wins, so the bit stays set. The watermark is computed on the core clock whether or not the register port is busy, so a fill that reaches ``LEVEL`` and drains again between two register accesses still sets the event.

.. list-table:: Watermark at the limits
   :header-rows: 1

   * - case
     - outcome
   * - ``LEVEL`` is 0
     - ``RING_ABOVE_WATERMARK`` is 0 and the event is never set, whatever the fill
   * - ``LEVEL`` equal to the fill, written while the fill stands and the condition is low
     - the condition rises 2 edges after ``LEVEL`` changes, and the event is set
   * - ``LEVEL`` lowered or raised while the condition holds and the fill stays at least the new level
     - no change, no new event
   * - ``LEVEL`` equal to the ring size
     - reached when ``RING_WR_PTR`` minus ``RING_RD_PTR`` equals the size. This follows ``STATUS.RING_FULL`` by the latency of the last B responses, and is not reached in the log-lost state if the lines that filled the ring were never acknowledged
   * - ``LEVEL`` above the ring size
     - never reached while the size stands, because the fill is at most the size; a larger ring size makes it reachable
   * - ``RING_WR_PTR`` wrapping past twice the size
     - the fill is taken modulo twice the size, so the wrap does not change it
   * - ``RING_RD_PTR`` written 1 to size - 1 lines ahead of ``RING_WR_PTR``, also between ``RING_WR_PTR`` and the lines issued but not yet acknowledged
     - fill 0, so the condition falls or stays low, until ``RING_WR_PTR`` passes ``RING_RD_PTR`` (by a B response or a ``REARM``); the fill then counts from ``RING_RD_PTR`` and can rise to ``LEVEL``
   * - ``RING_RD_PTR`` written exactly the size ahead of ``RING_WR_PTR``
     - taken as a full ring: fill equal to the size, the condition rises where ``LEVEL`` is at most the size
   * - ``RING_RD_PTR`` written back so that the fill is again at least ``LEVEL``
     - the condition rises 2 edges after the pointer changes, and the event is set
   * - ring configuration write that is taken
     - both pointers become 0, the fill becomes 0 and the condition falls; ``LEVEL`` keeps its value
   * - ``REARM`` after an AXI error
     - ``RING_WR_PTR`` jumps to the restart line; the fill is taken from the new pointer, and a jump to ``LEVEL`` or above is a rise
   * - harvest, and the log-lost state
     - no effect of their own; only the pointers count, and in the log-lost state ``RING_WR_PTR`` stands still
   * - ``rst_n``
     - ``LEVEL``, the condition and the event return to 0
   * - ``reg_rst_n`` alone
     - no effect on the watermark
   * - write of 1 to ``EVENTS`` bit 3 at the edge of a new rise
     - the rise wins and the bit stays set

Release 1.0 has no watermark. There ``RING_WATERMARK`` is an unmapped address, which reads 0 and ignores writes, and ``STATUS`` bit 7 and ``EVENTS`` bit 3 read 0.

Ring-full event
---------------

``STATUS.RING_FULL`` is not sticky, so a ring that fills, holds back the log path and drains again between two reads of ``STATUS`` cannot be seen there. ``EVENTS.RING_FULL`` (bit 4) records it. The bit is set at the ``clk`` edge at which ``STATUS.RING_FULL`` rises, and so follows the ring-full condition with the delay of ``RING_FULL`` itself: ``RING_FULL`` changes 3 edges after the edge at which the master's internal fill pointer or ``RING_RD_PTR`` takes a value that leaves no free line or frees one, and the event is set at the edge of the rise. It is not set again while ``RING_FULL`` holds, only after ``RING_FULL`` has fallen and risen again. A write of 1 to ``EVENTS`` bit 4 clears it, and a rise at the same edge as that write wins, so the bit stays set. A write of 0 to bit 4 leaves it. The event flop is clocked by the core clock on every edge, so a rise between two register accesses is kept.

``RING_FULL`` also rises for one cycle in two cases where the ring is not full, and neither sets the event. The first is just after every core reset, while the summaries are being cleared and before ``INIT_DONE`` is set, because the ring room leaves its reset value one edge after the flag samples it. No register access is answered in that time, and the event takes rises only while ``INIT_DONE`` is 1. The second is 2 edges after a ring configuration write that is taken where the lines in use before the write equal the new ring size, because for one edge the ring room is taken from the old pointers against the new size. The event takes no rise in the cycle after the master reloads its pointers.

.. list-table:: Ring-full event at the limits
   :header-rows: 1

   * - case
     - outcome
   * - ``RING_FULL`` rises at the edge of a write of 1 to ``EVENTS`` bit 4
     - the rise wins and the bit stays set
   * - ``RING_FULL`` falls at one edge and rises at the next
     - the second rise sets the bit, or it stays set if it was not cleared
   * - ``RING_FULL`` rises while a write of 1 to ``EVENTS`` bits 0 to 3 alone is taken
     - the bit is set, and the other bits clear as written
   * - ``RING_FULL`` rises in the log-lost state
     - the bit is set as in any other state; the rise comes from lines issued before the error or from a ``RING_RD_PTR`` write, since ``RING_WR_PTR`` stands still
   * - ``RING_FULL`` rises during a harvest
     - the bit is set, and the harvest continues when the ring has room again
   * - ring configuration write that is taken while the bit is set
     - the pointers become 0, ``RING_FULL`` falls or stays low, and the bit keeps its value until it is cleared
   * - ring configuration write that is taken where the lines in use before it equal the new size
     - ``RING_FULL`` reads 1 for one cycle 2 edges after the write, and the event is not set
   * - ``rst_n``
     - the bit returns to 0, and the rise of ``RING_FULL`` after the reset sets no event
   * - ``reg_rst_n`` alone
     - no effect on the bit

Releases 1.2 and earlier have no ring-full event, and there ``EVENTS`` bit 4 reads 0.

Log words
---------

Log words are 128 bits. Bits 127:125 give the type of the first word of each record.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - words
     - fields
   * - 0
     - null
     - 1
     - all other bits 0; pads the rest of a line after a harvest marker, and nowhere else
   * - 1
     - range record
     - 1
     - [124] epoch, [123:97] HPN, [17:9] last page, [8:0] first page
   * - 2
     - bitmap record
     - 5
     - header: [124] epoch, [123:97] HPN, other bits 0. Then four data words, where bit i of data word k (k = 0 to 3) is page 128k + i of the huge page
   * - 3
     - harvest marker
     - 1
     - [124] the epoch that the harvest closes, [32] ``LOG_LOST`` when the marker was packed (0 in every marker that reaches the ring), [31:0] harvest count, starting at 0 after reset
   * - 7
     - end-of-sweep token
     - 1
     - used between the slices and the packer only, never written to the ring

Bits that no field names are 0 in every word. A range record says that every page from the first to the last page of the huge page is dirty. A bitmap record says that exactly the pages whose bits are set are dirty. A page may be reported in several records of one epoch, and software takes their union. The huge-page number HPN is address bits 47:21 and the page within it is bits 20:12.

Harvests and epochs
-------------------

The block keeps a current epoch E, 0 after reset. A write to ``HARVEST`` starts a harvest, and ``STATUS.HARVEST_BUSY`` is then set. The block stops accepting writes, waits until every write already accepted has been split into its page records and queued, flips E, and then accepts writes again. Every page of a write accepted before the flip is logged with the old epoch and every page of a later write with the new one.

Each slice then writes out every entry of the old epoch, in range or bitmap records. Records of the new epoch continue meanwhile. Once every slice has finished, the block writes the harvest marker for the old epoch, pads the line with null words and issues the burst. ``HARVEST_BUSY`` clears and ``EVENTS.HARVEST_DONE`` is set at the third ``clk`` edge after the edge that completes that burst's B handshake. At that point every page of every write accepted before the flip is in a record with the old epoch that lies before the marker in the ring, and no page of a write accepted after the flip carries the old epoch.

The invariant that verification checks is this: for each epoch e, the set of pages in records of epoch e equals the set of pages of tracked writes accepted while e was current. The only exception is the log-lost state below.

A write to ``HARVEST`` that takes effect while a harvest runs, up to and including the edge at which ``HARVEST_BUSY`` clears, is refused. The running harvest is not affected, and ``EVENTS.HARVEST_REFUSED`` is set. A harvest works whatever ``CONTROL.TRACK_EN`` is, and also with no traffic.

AXI errors and the log-lost state
---------------------------------

An error response (SLVERR or DECERR) sets ``STATUS.LOG_LOST``. No new burst is started. A burst can still be presented in the cycle after the edge that completes the error response's handshake, because its issue was decided at that edge, but never later. The bursts already issued are completed, and ``RING_WR_PTR`` stops at the line after the last burst that succeeded before the first error. The log path then discards words, so that tracking and ``wr_ready`` keep moving. ``CNT_DISCARDED`` counts every discarded word, and a discarded marker counts as one word.

A harvest marker in a burst that was issued before the error sets ``HARVEST_DONE`` on that burst's B response, whatever the response. A marker that was packed but whose line had not been issued when the error response arrived is discarded with that line, and ``HARVEST_DONE`` is set at that response. A running or later harvest still completes, with its marker discarded, and ``HARVEST_DONE`` is set when every slice has finished its sweep.

A write to ``REARM`` ends the log-lost state. It takes effect once every issued burst has its response, at the next record boundary of the log stream and with the packer empty. Logging then restarts at the next whole line after the last issued line, and that line's pointer is written to both ``RING_WR_PTR`` and ``RING_RESTART``. Software must treat the ring contents between its old read pointer and ``RING_RESTART`` as invalid, take a full copy, and resume parsing at ``RING_RESTART``. A write to ``REARM`` with no error pending is ignored.

Register port (west edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``reg_req``
     - in
     - 1
     - request; held high with the fields below until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - high for exactly one ``reg_clk`` cycle when the access is complete, and low from the second ``reg_clk`` edge after ``reg_rst_n`` falls until the second edge after it rises
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid in the cycle where ``reg_ack`` is high

The requester raises ``reg_req`` with its fields and holds them until it sees ``reg_ack``. ``reg_req`` high in the cycle after ``reg_ack`` is a new request, which may have new fields. The port completes each request exactly once, and accesses take effect in the order they are acknowledged. An access takes about 8 ``reg_clk`` cycles. Reads of unmapped addresses return 0 and writes to them are ignored. Writes to read-only registers are ignored.

Registers
---------

All registers are 32 bits in the ``clk`` domain. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x53445455
     - block identification
   * - 0x0004
     - CONFIG
     - RO
     - 8
     - [3:0] NUM_SLICES
   * - 0x0008
     - CONTROL
     - RW
     - 0
     - [0] TRACK_EN
   * - 0x000C
     - STATUS
     - RO
     - 0
     - [0] INIT_DONE, [1] HARVEST_BUSY, [2] EPOCH (current E), [3] LOG_LOST, [4] RING_FULL, [5] LOG_IDLE (log path empty, no burst outstanding), [6] BIST_BUSY, [7] RING_ABOVE_WATERMARK
   * - 0x0010
     - EVENTS
     - W1C
     - 0
     - [0] HARVEST_DONE, [1] HARVEST_REFUSED, [2] CONFIG_REFUSED, [3] RING_WATERMARK, [4] RING_FULL
   * - 0x0014
     - HARVEST
     - WO
     - 
     - any write starts a harvest
   * - 0x0018
     - REARM
     - WO
     - 
     - any write re-arms logging after an AXI error
   * - 0x0020 to 0x003C
     - FUNC_MASK0 to FUNC_MASK7
     - RW
     - 0
     - bit i of FUNC_MASKk tracks function 32k + i
   * - 0x0040
     - RING_BASE_LO
     - RW
     - 0
     - [31:12] ring base address bits 31:12
   * - 0x0044
     - RING_BASE_HI
     - RW
     - 0
     - [15:0] ring base address bits 47:32
   * - 0x0048
     - RING_SIZE
     - RW
     - 6
     - [4:0] log2 of the ring size in lines, 6 to 20; a smaller value is stored as 6 and a larger as 20
   * - 0x004C
     - RING_WR_PTR
     - RO
     - 0
     - [20:0] lines written and acknowledged, modulo twice the size
   * - 0x0050
     - RING_RD_PTR
     - RW
     - 0
     - [20:0] lines consumed by software, modulo twice the size; all 21 bits read back as written, and only the bits below twice the size (bits ``RING_SIZE``:0) are used
   * - 0x0054
     - RING_RESTART
     - RO
     - 0
     - [20:0] line where parsing restarts after a re-arm
   * - 0x0058
     - RING_WATERMARK
     - RW
     - 0
     - [20:0] LEVEL, the fill in lines at which ``RING_ABOVE_WATERMARK`` is set; 0 turns the watermark off
   * - 0x0060
     - CNT_WRITES
     - RO
     - 0
     - writes accepted, wrapping
   * - 0x0064
     - CNT_DROPPED
     - RO
     - 0
     - accepted writes not tracked (filtered or zero length), wrapping; a write is counted when it leaves the two-entry input buffer, so the count can lag ``CNT_WRITES`` while back-pressure holds that buffer
   * - 0x0068
     - CNT_WORDS
     - RO
     - 0
     - log words written to the ring, wrapping (below)
   * - 0x006C
     - CNT_DISCARDED
     - RO
     - 0
     - log words discarded in the log-lost state, wrapping
   * - 0x0070
     - CNT_HARVESTS
     - RO
     - 0
     - harvests completed
   * - 0x0080
     - BIST_CONTROL
     - RW
     - 0
     - [0] START, reads 0; a write of 1 starts a March test in ``mbist`` mode and is ignored otherwise or while a test runs
   * - 0x0084
     - BIST_STATUS
     - RO
     - 0x1F00
     - [0] DONE, [1] FAIL, [2] BUSY, [12:8] first failing macro, 31 when none
   * - 0x0088
     - BIST_FAIL_MAP
     - RO
     - 0
     - [23:0] one bit a macro, index slice x 3 + k (k: 0 summary, 1 bitmap_lo, 2 bitmap_hi)

``STATUS`` reads 0 while ``rst_n`` is low and 0x21 (``INIT_DONE`` and ``LOG_IDLE``) once the clear after reset has finished.

``CNT_WORDS`` advances at each B response that advances ``RING_WR_PTR``, by the words of that burst. It counts every word of each record, markers and all-zero bitmap data words included, and no null pad.

``RING_BASE_LO``, ``RING_BASE_HI`` and ``RING_SIZE`` are written while ``CONTROL.TRACK_EN`` is 0 and ``STATUS.LOG_IDLE`` is 1. A write at another time is ignored and sets ``EVENTS.CONFIG_REFUSED``. A write that is taken sets ``RING_WR_PTR``, ``RING_RD_PTR`` and ``RING_RESTART`` to 0. ``RING_RD_PTR`` may be written at any time. A value ahead of the line being filled, so that the line being filled minus ``RING_RD_PTR`` modulo twice the size is more than the size, is a software error, and the ring is then taken as empty. After a write of ``RING_RD_PTR`` and after a ring configuration write that is taken, no new beat enters the burst buffer for 3 cycles.

A write to ``HARVEST`` that meets a write to ``CONTROL`` or ``FUNC_MASK`` is ordered by the register port, so the mask that applies to a write is the one in force when the write is accepted. A write accepted at the same edge as a change of ``CONTROL`` or ``FUNC_MASK`` takes the new value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes to the same page, in one cycle pair or far apart
     - the page is logged at least once in the epoch of each write; how many records carry it is free
   * - a write to a page of a huge page held as a range, outside the range
     - the summary becomes a sub-bitmap if one is free; otherwise the old range is logged and the entry restarts at the new page
   * - writes to more than four huge pages of one set in one slice
     - a miss takes the lowest-numbered invalid way if there is one, and otherwise the way that the set's round-robin pointer names is logged and reused
   * - a write accepted in the cycle before a ``HARVEST`` write takes effect
     - its pages are logged with the old epoch, before that harvest's marker
   * - a write racing a sweep of the same set or a split in flight
     - the write's pages carry the new epoch; old-epoch entries are logged exactly once by the sweep or by the write's eviction, never both
   * - ``HARVEST`` while a harvest runs, or taking effect at the edge at which ``HARVEST_DONE`` is set
     - refused, ``HARVEST_REFUSED`` set
   * - ring full
     - back-pressure to ``wr_ready``; nothing is lost, and logging resumes when software moves ``RING_RD_PTR``
   * - AXI error response
     - log-lost state, above
   * - ``REARM`` where the restart line is the ring size ahead of ``RING_RD_PTR``
     - the ring is full, and no burst is issued until software moves ``RING_RD_PTR``
   * - register request while ``rst_n`` is low or the summaries are clearing
     - held, answered after the clear
   * - ``reg_rst_n`` during a request
     - request abandoned with no ``reg_ack``; the port is idle at release
   * - ``rst_n`` alone during traffic
     - tracking state and the ring pointers are lost, and a held register request is answered as given in Clocks and resets
   * - write of 1 to ``EVENTS.RING_WATERMARK`` at the edge where ``RING_ABOVE_WATERMARK`` rises
     - the event stays set
   * - write of 1 to ``EVENTS.RING_FULL`` at the edge where ``STATUS.RING_FULL`` rises
     - the event stays set
   * - ``BIST_CONTROL.START`` outside ``mbist`` mode
     - ignored
   * - order of records of different huge pages in the ring
     - free, except that every record of an epoch precedes that epoch's harvest marker

Test pins (west edge)
---------------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``test_mode``
     - in
     - 1
     - 1 in ``shift``: clock gates transparent, synchronized resets replaced by the pins
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 45
     - chain inputs
   * - ``scan_out``
     - out
     - 45
     - chain outputs
   * - ``bist_mode``
     - in
     - 1
     - 1 in ``mbist``: the memory collars take the macros, and no write is accepted

``test_mode`` and ``bist_mode`` change only while ``rst_n`` is low. In ``mbist`` mode the March test starts by itself when the core reset ends, and again on each write of ``BIST_CONTROL.START``. ``wr_ready`` never rises in ``mbist`` mode, and ``BIST_STATUS`` shows ``BUSY`` until ``DONE``. A core reset must follow every BIST run before functional use, because the summaries then hold test patterns.

The watermark's registers of release 1.1 are chain cells too, stitched into one of the top's ``clk`` chains, and the test pin description gives the chain lengths as they are now.

Chains 0 to 23 belong to the slices (three a slice, slice s owning chains 3s to 3s + 2), chains 24 to 43 to the top's ``clk`` domain and chain 44 to the ``reg_clk`` domain. Every chain cell is SDFHx1, whose output is inverted, so a chain of n cells delivers its input inverted n times. The test pin description (Test pins, scan and memory BIST, section Scan) gives each chain's length and polarity.

Slice port (``dtu_slice``)
--------------------------

Every slice pin is driven from a register on one side and captured in a register on the other, with only wire and buffers between.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the core reset registered in the top (synchronous, active low)
   * - ``rec_valid``
     - in
     - 1
     - a record is sent; one a cycle at most, only with a credit
   * - ``rec_marker``
     - in
     - 1
     - 1 for a harvest marker, 0 for a page record
   * - ``rec_epoch``
     - in
     - 1
     - the record's epoch; for a marker, the new epoch
   * - ``rec_hpn``
     - in
     - 27
     - huge-page number (0 with a marker)
   * - ``rec_page``
     - in
     - 9
     - page within the huge page (0 with a marker)
   * - ``rec_credit``
     - out
     - 1
     - one pulse a cycle after each record issues from the slice's five-entry record FIFO, a record that bypasses it included; the top holds five credits a slice
   * - ``ev_valid``
     - out
     - 1
     - an eviction word is sent; only with a credit
   * - ``ev_last``
     - out
     - 1
     - last word of a record (range records, markers and tokens are one word)
   * - ``ev_data``
     - out
     - 128
     - a log word
   * - ``ev_credit``
     - in
     - 1
     - one pulse for each word that the top's arbiter takes from this slice; the top holds three words a slice in a buffer and a fourth in the buffer's port register, and the slice starts with four credits
   * - ``ctl_init_done``
     - out
     - 1
     - the summary clear after reset has finished
   * - ``bist_mode``
     - in
     - 1
     - collars select the BIST bus
   * - ``bist_en``, ``bist_we``
     - in
     - 1
     - BIST command valid, and write (1) or read (0)
   * - ``bist_addr``
     - in
     - 6
     - macro row
   * - ``bist_pattern``
     - in
     - 2
     - [0] checkerboard background, [1] inverted
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flags
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flags: [0] summary, [1] bitmap_lo, [2] bitmap_hi
   * - ``scan_en``, ``scan_test_mode``
     - in
     - 1
     - shift enable, and ``test_mode`` for the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - the slice's chains
