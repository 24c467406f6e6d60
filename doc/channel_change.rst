Channel change
==============

This change was proposed and reviewed, and was not built. It would take the slice off 52 % utilization in its frozen outline, and the top's detailed route closes in the present channels (Design review, R3-2). The text below is kept as the proposal that was reviewed.

The top level no longer keeps a queue or a buffer for each slice. Each slice's 8-entry dispatch queue moves into the slice, where it replaces the 4-entry record FIFO, and the top's per-slice eviction buffer moves into the slice's own eviction buffer. The top then holds only the logic that serves every slice: the ingest, the eviction merge, the packer, the AXI master, the registers and the BIST controller. That logic is kept out of the central channel, and the register bus, the BIST bus and the scan wiring run in the die margins and the vertical channels. The central channel then carries little more than the record lanes and one eviction stream for each half, which is what the Plan, section Floorplan, intended.

The change answers finding R3-2 (Design review). The run record Top, channel experiments on finding R3-2 showed that no smaller change fits the 12 um channels. This section is to be reviewed before design work. Figures marked as projected rest on those experiments and on the arithmetic given here, and none of them has been measured on this design.

Every signal between the top and a slice stays a register output on one side and a register input on the other. The eviction words are the one case with logic between the two registers: two AND-OR levels in the top, inside the top's 0.50 ns of the slice output budget (Half stream). The slice budgets of the Plan, section Timing budgets, are unchanged.

Record path
-----------

Lanes and target slices
~~~~~~~~~~~~~~~~~~~~~~~

The ingest splits a write into at most two page records, as before. The second page is always the page after the first: its page number is ``page + 1`` modulo 512, and its HPN is ``hpn + 1`` when the first page is 511, else ``hpn``. The two lanes therefore share one set of data wires, which carry the first page's record, and the slice derives the second page's record itself after its input register.

The ingest's lane register at edge 1 holds that record and two valid bits for every slice. Bit 0 of slice s is set when the first page hashes to s, and bit 1 when the second page does. A marker is sent on bit 0 to every slice at once. This register drives the slice ports directly, with no register in the columns. The dispatch queues and their port registers in the columns are removed.

.. list-table:: Record pins of the slice
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``rec_valid``
     - in
     - 2
     - [0] the first page's record (or a marker) is for this slice, [1] the second page's record is
   * - ``rec_marker``
     - in
     - 1
     - 1 for a harvest marker, which comes on bit 0 alone
   * - ``rec_epoch``
     - in
     - 1
     - the epoch of both records; for a marker, the new epoch
   * - ``rec_hpn``
     - in
     - 27
     - HPN of the first page (0 with a marker)
   * - ``rec_page``
     - in
     - 9
     - the first page within its huge page (0 with a marker)
   * - ``rec_credit``
     - out
     - 1
     - one pulse a cycle after each record or marker leaves the slice's queue, a bypassed record included

Both lanes carry one epoch because a marker is sent only when the skid buffer is empty, so no page record travels beside it.

Slice queue
~~~~~~~~~~~

The slice input register captures the port. Behind it stands an 8-entry queue that takes two records a cycle, the first page's record ahead of the second's, and is bypassed when empty. The queue replaces the record FIFO in the Plan, section Slice pipeline, and nothing else in that section changes. The slice still issues at most one record a cycle, so one ``rec_credit`` bit is enough.

Free count
~~~~~~~~~~

The ingest keeps a registered free count for each slice queue, starting at 8. It is lowered at edge 1 by the records sent toward that slice and raised by one for each ``rec_credit`` pulse, which the ingest captures in a register of its own. The count never exceeds the free entries, so it is conservative and never optimistic.

The rule of DR-8 is kept. A write waits in the skid buffer while any target queue has fewer free entries than the write's records plus one. The spare entry is kept for a marker. A harvest drains the skid buffer, flips the epoch and sends one marker to every slice on the same lane register, which takes the spare entry from every free count.

An entry used by a record that bypasses the queue is counted as taken from edge 1 to edge 6:

.. list-table:: Free-count loop
   :header-rows: 1

   * - edge
     - action
   * - 1
     - record in the lane register, free count lowered
   * - 2
     - record in the slice input register
   * - 3
     - record issues, ``rec_credit`` register set
   * - 4
     - pulse captured in the ingest
   * - 5
     - free count raised
   * - 6
     - a new write can take the entry

Five entries cover a slice that issues every cycle, and one more is kept for a marker, which leaves two for the second record of two-page writes.

Edges from acceptance
~~~~~~~~~~~~~~~~~~~~~

Without contention, a write accepted at edge 0 reaches the macros one edge earlier than before, because the dispatch register in the column is gone.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - action
   * - 0
     - top
     - write captured in the skid buffer, with its filter result, and the epoch tagged
   * - 1
     - top
     - pages split and hashed, record and valid bits in the ingest's lane register
   * - 2
     - slice
     - record captured in the slice input register
   * - 3
     - slice
     - issue (second page derived, queue bypassed when empty), summary macro samples the set
   * - 4
     - slice
     - compare registered, D loaded
   * - 5
     - slice
     - summary write, sub-bitmap read for a read-modify-write, both rows written for a split
   * - 6
     - slice
     - sub-bitmap write of the read-modify-write, eviction words into the eviction buffer

The summary write is at edge 5 and the last sub-bitmap write at edge 6, against the limit of 8. The second page's HPN and page are computed between the input register and issue. Its set is ``hpn[5:0] + 1`` when the first page is 511, so a 6-bit increment stands on the issue path to the summary macro's address. The 21-bit tag increment has the whole issue cycle.

Wires at each cut
~~~~~~~~~~~~~~~~~

The lanes run from the ingest along the central channel, west and east. At any cut they carry the 38 data wires and two valid wires for every slice beyond the cut, that is 46 wires next to the centre and 42 between columns 0 and 1. The ``rec_credit`` wires of the slices beyond the cut return beside them (4 next to the centre).

Eviction path
-------------

Grant and stream
~~~~~~~~~~~~~~~~

Each slice keeps its records in its own eviction buffer until the top grants one. The top then receives the whole record at one word a cycle, with no flow control during the record. Every record's words land in space that the top reserved when it granted the record, so no credit and no per-slice buffer is needed in the top.

.. list-table:: Eviction pins of the slice
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``ev_notice``
     - out
     - 1
     - one pulse for each record whose words have all entered the eviction buffer, in buffer order
   * - ``ev_notice_long``
     - out
     - 1
     - with ``ev_notice``: 1 for a bitmap record (5 words), 0 for a range record or a token (1 word)
   * - ``ev_grant``
     - in
     - 1
     - one pulse: send the oldest record not yet sent
   * - ``ev_valid``
     - out
     - 1
     - a word of a granted record
   * - ``ev_last``
     - out
     - 1
     - last word of the record
   * - ``ev_data``
     - out
     - 128
     - a log word

``ev_credit`` is removed. A grant that the slice captures at edge G puts the record's first word on ``ev_valid`` and ``ev_data`` at edge G + 1, and its other words follow on consecutive edges. The top never grants a record that the slice has not noticed, and never grants a slice again before the words of its previous grant have all been sent. A notice pulse is set at the W stage that writes the record's words, so a slice sends at most one notice a cycle.

The slice's eviction buffer grows from 16 to 20 words, which takes over the storage of the top's 3-word buffer and its port register. Twenty words are four reservations of five, so S3 no longer holds back issue at full rate (Plan, section Stalls). S3 and its reservations are otherwise unchanged. Words leave the buffer as they are sent.

Half stream
~~~~~~~~~~~

Each half of the central channel carries one stream, as before. In the west half it is built as follows, and the east half mirrors it with columns 3 and 2.

- At column 0 the ``ev_`` outputs of slices 0 and 4 are combined by an AND-OR gate per bit, each input gated by its ``ev_valid`` because ``ev_data`` has no reset.
- At column 1 that result is combined in the same way with slices 1 and 5 and captured in the half register (130 flops) beside column 1.
- The half register writes into the half queue at the centre, which holds 13 words and replaces the centre arbiter's 5-word queue. It presents its count and its two head words to the packer exactly as that queue did.

The column arbiters and the 2-word queues at columns 0 and 3 are removed. The two AND-OR levels stand between the slices' ``ev_`` output registers and the half register, so these paths are not wire and buffers alone. They have the top's 0.50 ns of the slice output budget for about 130 um of wire and two gates. Because every slice's path has the same registers, a word reaches the half queue 4 edges after its grant leaves the top. The combinations at the columns are correct only because the scheduler never lets two records overlap, and the testbench asserts that at most one input of each combination is valid.

Scheduler
~~~~~~~~~

A scheduler for each half stands beside its half queue. For each of its four slices it keeps the lengths of the noticed records that it has not yet granted, in order (a 20-entry list of one bit, since the slice's buffer holds at most 20 records). It grants at most one record a cycle, round robin among the slices with a noticed record, when both of these hold:

- as many cycles have passed since the previous grant as that grant's record has words, so the words of two records never overlap and follow each other without a gap;
- the words granted and not yet taken by the packer, plus the new record's length, do not exceed 13.

The packer frees space in the half queue beside the scheduler, so that side of the reservation has no loop.

Throughput
~~~~~~~~~~

The workload in the Plan, section Packer, needs one write a cycle with a full cache, where every record evicts a victim and a fraction f of the victims are bitmap records. Each half carries half of the evictions, that is 0.5 (1 + 4f) words a cycle, which reaches the stream's one word a cycle at f = 1/4. The change keeps that bound if the stream has no gaps while records wait.

A gap can come from three places:

- Notice to grant. A record is granted two edges after its W stage at the earliest, and while any slice of the half holds a noticed record the scheduler has one to grant. The notices keep every record visible, so one slice can be granted in back-to-back record slots.
- The reservation. The deepest need is a bitmap record B granted right behind bitmap record A, itself behind bitmap record Z. When B is granted, one word of A is in the half queue and four are on their way. Z became whole one edge before, and the packer has taken two of its words. That is 5 + 3 + 5 = 13 words, so B is granted on time when the packer takes each collected record at once.
- The packer. If it is moving a bitmap record of the other half when Z becomes whole, Z waits up to two more cycles, and B's grant is late by as much. 15 words would remove this gap. The depth of 13 is chosen so that the packer keeps its 4-bit count.

The bound of f = 1/4 is therefore kept for range records and for isolated bitmap records, and lowered by at most two cycles for each pair of bitmap records that meet at the packer. The workload run's figure ``writes_per_cycle`` must stay at 1.0.

Loop latency
~~~~~~~~~~~~

A record whose W stage is at edge W is noticed in the top at W + 1, granted at W + 2, captured in the slice at W + 3, sent at W + 4, captured in the half register at W + 5 and written into the half queue at W + 6. Back-pressure from a full ring stops the packer, the half queue fills to its reservations, no more grants are made, the slices' buffers fill, S3 stops issue, the slice queues stop returning ``rec_credit`` and ``wr_ready`` falls. Words in flight always land in reserved space, so no record is dropped.

Alternatives not taken
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - reason
   * - The slice presents its head word and the merge pops it in the same cycle (the structure of the channel experiments)
     - The pop crosses the boundary in one cycle, from the column arbiter's grant to the slice buffer's read pointer. It needs its own budget (about 0.60 ns in the top and 0.40 ns in the slice) and its own hold closure in the flat run. It needs no storage in the top beyond today's merge queues, so it is the fallback if the centre cannot hold the half queues.
   * - The slice presents a window of head words and the top pops with a registered signal
     - The window must be as deep as the loop, about four words of 128 wires for each slice, and the top must register them again.
   * - One buffer for each column, shared by its two slices, under credits
     - It keeps about eight words and the credit logic at every column in the central channel, which is what the change removes.

Placement
---------

.. list-table::
   :header-rows: 1

   * - unit
     - place
   * - ingest, with the function mask
     - the central vertical channel south of the central channel, beside the ``wr_`` pin band
   * - packer, half queues, schedulers, AXI master with the ring registers
     - the central vertical channel north of the central channel and the north margin beside the ``axi_`` pin band, spreading into the vertical channels beside columns 1 and 2
   * - registers, harvest control, BIST controller, reset control
     - the central vertical channel, with the ingest
   * - register port crossing
     - the west end, beside the ``reg_`` pins
   * - column combinations and half registers
     - in the central channel at their columns

The whole central channel carries a partial placement blockage with a maximum density of 20 %. That keeps the centre logic out of it and leaves room for the column combinations, the half registers and the buffers that repair adds. An exclusive region is not used, because the experiments showed that regions force repair buffers into the central channel and timing collapses.

Wiring outside the central channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - wiring
     - route
     - wires at its busiest cut (projected)
   * - access bundle from the register port crossing to the registers (request, write, address, write data, done, read data)
     - south margin
     - 81
   * - BIST bus, one copy for each column, and ``bist_fail``
     - south margin, then the vertical channel west of each column to the ``bist_`` pins in the west quarter of the port edges
     - 36
   * - slice chains, the top's chains, ``scan_en`` and ``test_mode``
     - north margin, then the vertical channel east of each column to the ``scan_`` pins in the east quarter of the port edges
     - 92

The south margin then carries at most 117 wires and the north margin 92. Each margin gives about 215 tracks of M4 and M6, so both stay under 60 %. The BIST bus takes one register stage per column in the south margin, the same for every column, because the path from the centre to column 0 is about 500 um. Both slices of a column take the same copy. The return of ``bist_fail`` takes a register stage as well, which the 16 cycles of settling before the fail map is read already cover.

The slice's registered ``rst_n`` and ``ctl_init_done`` stay in the central channel, because their pins lie beside the record pins and the reset control stands at the centre.

Scan
~~~~

The top's chains are stitched per region: each chain takes flops of one column's part of the channel or of the centre, so no chain runs along the central channel. The number of chains, the pins and the 1,500-flop limit are unchanged. The slice keeps three chains.

Cut counts
~~~~~~~~~~

The central channel gives 260 wires at each vertical cut (60 % of 248 M4 and 186 M6 tracks). The west half is counted, and the east half mirrors it.

.. list-table:: Through-wires at each cut of the central channel (projected)
   :header-rows: 1

   * - wires
     - beside the centre
     - at column 1
     - between columns 0 and 1
     - at column 0
   * - eviction stream (``ev_data``, valid, last)
     - 130
     - 130
     - 130
     - 130
   * - ``ev_grant``, ``ev_notice``, ``ev_notice_long``
     - 12
     - 12
     - 6
     - 6
   * - record lanes
     - 46
     - 46
     - 42
     - 42
   * - ``rec_credit``
     - 4
     - 4
     - 2
     - 2
   * - ``rst_n`` and ``ctl_init_done``
     - 8
     - 8
     - 4
     - 4
   * - clock trunk
     - 2
     - 2
     - 1
     - 1
   * - ``bist_`` or ``scan_`` wires entering from a vertical channel
     - 0
     - 18
     - 0
     - 18
   * - total
     - 202
     - 220
     - 185
     - 203

The counts at a column hold for a cut inside its west or east quarter, where the test wires enter. Local wiring of the cells in the channel comes on top of these counts. The experiments counted 168 to 584 nets with the top as built, and 62 of 87 cuts over the limit with both per-slice buffers moved but the centre logic and the test wiring left in the channel.

Sizes
-----

Slice
~~~~~

Each slice takes the 8-entry queue with its two-lane input register and four more words of eviction buffer, and loses its 4-entry FIFO and its eviction credit counter. That is about 670 flops and 1,400 cells more (projected, from the units' sizes in the experiments). The slice's floorplan is derived as in the Plan, section Floorplan.

.. list-table:: Slice area (um2)
   :header-rows: 1

   * - item
     - as placed
     - projected
   * - standard cells
     - 2,086
     - 2,436
   * - scan flops, added by the swap
     - 221
     - 270
   * - taps
     - 83
     - 85
   * - macros
     - 4,668
     - 4,668
   * - total
     - 7,058
     - 7,459
   * - core at 52 %
     - 13,574
     - 14,344
   * - core side, rounded up to an even number of rows (um)
     - 116.64
     - 119.88
   * - slice side with the 1.08 um margin (um)
     - 118.80
     - 122.04

The slice then has about 3,700 flops, three chains of about 1,240. Its port grows from 197 to 200 pins: ``rec_valid`` gains a bit, and ``ev_credit`` gives way to ``ev_grant``, ``ev_notice`` and ``ev_notice_long``. Every pin stays on the port edge. The ``rec_``, ``ev_``, ``clk`` and ``rst_n`` pins, 176 of them, keep the middle half of the edge, about 61 um, which leaves seven M5 tracks a pin.

Die
~~~

For 122.04 um slices::

   width  = 4 x 122.04 + 3 x 12 + 2 x 6 = 536.16 um
   height = 2 x 122.04 + 12 + 2 x 6 = 268.08 um

Rounded up to the site grid, the die is 536.328 x 268.164 um (projected). The outline is fixed at RTL freeze from the measured slice, as before.

Top
~~~

.. list-table:: Top (projected)
   :header-rows: 1

   * - figure
     - as built (top-2)
     - both buffers in the slice (experiment)
     - with this change
   * - synthesized cells
     - 35,482
     - 21,977
     - about 28,000
   * - flops
     - 15,265
     - 8,217
     - about 10,200
   * - placed area (um2)
     - 8,691
     - 5,036
     - about 6,400
   * - channel density
     - 48 %
     - 29 %
     - about 34 % of about 19,000 um2

The difference from the experiment is the storage that keeps the boundary registered: the two half queues grow from 5 to 13 words, and the half registers and schedulers are added, while the 2-word end queues go. The top keeps 20 ``clk`` chains, now of about 510 flops.

What stays as it is
-------------------

The harvest protocol (markers, epochs, the sweep, end-of-sweep tokens and the marker word after a token from every slice) is unchanged. Each slice's records still reach the half queue whole and in buffer order, and a token is a one-word record, so the harvest model still describes the eviction path. The slice pipeline (Plan, section Slice pipeline) keeps its stages, stalls and bypass, with the FIFO replaced by the queue and S3 working on 20 words. The packer, the AXI master and the log ring, BIST with its March test and collars, the resets and the clock gating are unchanged, apart from the register stage on the BIST bus.

Risks and open questions
------------------------

- The half queues and schedulers add about 1,400 um2 at the centre over the experiment. With the AXI master (about 2,700 um2) and the ingest, about 5,900 um2 of centre logic must fit in the central vertical channel, the neighbouring vertical channels and the margins near the centre, which give about 9,000 um2. That is about 65 % locally, above the top's placement density of 0.55. If it does not fit, the one-cycle pop above is the fallback.
- No experiment ran with a partial blockage. That the placer honours a maximum density of 20 % in the central channel, and that timing holds with the centre logic spread over three vertical channels, are both projections.
- The lanes, ``rec_credit``, the grants and the notices now run between the centre and every slice in one cycle, over up to about 300 um with a fanout of eight on the lanes. They must fit the top's 0.50 ns of the slice budgets. If they do not, a register at the inner column adds one edge to the record path (summary write at edge 6) and one cycle to the free-count loop and to the grant loop, and the half queue then needs 14 words.
- The half queue of 13 words leaves a gap of up to two cycles when bitmap records of both halves meet at the packer. Whether that matters near f = 1/4 is not known, and the workload run has few bitmap records. A packer that starts a bitmap record once three of its words are present, which the gapless stream allows, would need fewer words.
- The second page's record is derived in the slice. That is new logic on the issue path, and the testbench must cover a two-page write whose first page is 511 and whose two pages hash to the same slice.
- The cut counts include no local wiring. The margin at the worst cut (220 against 260) is smaller than the local wiring seen in the experiments, so the count at the first global route decides.
- The AND-OR levels on the eviction words depart from the rule that only wire and buffers stand between the registers of a boundary. Keeping the rule would need a 130-flop register for each slice in the top (1,040 flops), one more edge in the grant loop and a 14-word half queue.
