Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets against the floorplan, the corners and the clock and power plans, and reported only faults that they could show with a failing case. Every finding (DR-1 to DR-10) was fixed in the plan. The specification, with the slice pipeline and the harvest protocol written out in full, was then reviewed the same way, and its five cases (R2-1 to R2-5) were fixed in it. The first synthesis, placement, simulation and model runs then gave five more findings (R3-1 to R3-5), and a review of a proposed change to the channels a sixth (R3-6). R3-1 and R3-3 to R3-5 are fixed. R3-2 is fixed in the layout, with the top routed in its 12 um channels, and the plan's cut rule is now a reported figure. R3-6 is fixed where the log has room, and the rate at its capacity is specified.

Severity is high where ordinary operation loses a page, logs a page that was not written, hangs or misses a target, and medium where the failure needs an error outside the block first. Runs of the testbench are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 35 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Three records in a row hit split entries in pages 0 to 255 of one slice. None wrote the summary, so they issued on consecutive cycles, the first record's bitmap write met the third record's bitmap read on ``bitmap_lo`` at one edge, and a page bit was lost.
     - high
     - The read-modify-write reads at the action stage and writes one edge later. A record that writes any macro costs the next issue slot (S1), and a record whose bitmap access meets a bitmap write on the same macro waits one cycle (S2).
     - ``model/pipeline.m``, ``+test=pipeline``
   * - DR-2
     - Record Y set a page bit of split entry H, and the next record missed in the same set and chose H as its victim. The victim's bitmap rows were read before Y's write landed, so the bitmap record left without Y's page.
     - high
     - S1 and S2 place every bitmap read after the last write to its row, so the eviction sees Y's page. The bitmap bypass first proposed would never be selected and is not built.
     - ``model/pipeline.m``, ``+test=pipeline``
   * - DR-3
     - The sweeper read a set in an idle slot while a record of the new epoch read the same set one cycle later. Both evicted the same old entry, and the sweeper's stale write-back erased the record's new entry.
     - high
     - The sweep issues pseudo-records through the record pipeline under the same stalls and bypass, with at least one issue slot in four. It starts at the marker's action stage, after every earlier record has performed.
     - ``model/harvest.m``, ``model/pipeline.m``, ``+test=harvest_traffic``
   * - DR-4
     - With DMA stopped, completion judged by idleness let the marker go ahead of a last old-epoch word still in a column buffer, and the marker then sat in a part-filled beat that nothing flushed. Under steady evictions some burst always waited for its response, so the harvest never finished.
     - high
     - Each slice puts an end-of-sweep token into its own eviction stream. The packer writes the marker after a token from every slice and pads its line, and ``HARVEST_DONE`` follows that burst's B response.
     - ``model/harvest.m``, ``+test=harvest_idle``, ``+test=harvest_traffic``
   * - DR-5
     - Random single-page writes to more than 2,048 huge pages made every record evict a range word, one word a cycle, all that one 4:1 arbiter at the centre carried. With a quarter of victims as bitmap records the block fell to 0.5 writes a cycle.
     - high
     - The merge is chained along each half of the central channel, so two streams reach the packer. Four streams were rejected because the central channel cannot carry them (DR-7).
     - ``+test=workload`` (``writes_per_cycle``)
   * - DR-6
     - ``rst_n`` was asserted alone while an idle slice had its entry gate off. No enable term was true, so the clear controller never saw the reset, ``ctl_init_done`` never rose and ``wr_ready`` stayed low.
     - high
     - The slice's registered reset is a term of every clock gate's enable, and the clear controller resets into its clearing state.
     - ``+test=reset_core``, the four-state reset simulation
   * - DR-7
     - At the cut just west of the centre, about 1,000 wires (the AXI bus spread along the channel, two eviction streams, the record lanes, the function mask and ring registers from the west end, scan and BIST) met 437 tracks of M4 and M6.
     - high
     - ``axi_`` and ``wr_`` pins stand in bands centred on the north and south edges and climb on M7. Registers stand beside their users on one register bus. Each half carries one eviction stream. Scan, BIST and reset wiring runs in the south margin and the vertical channels. Every cut stays under 60 % of the tracks. The first global route of the revised top does not meet this (R3-2).
     - ``scripts/channel_cuts.py`` at the top's first global route, ``scripts/check_floorplan.py``
   * - DR-8
     - A write captured at edge n sent two records to a full queue, but ``wr_ready`` for edge n + 1 had been set before the write's target was known. The next write was taken into the occupied register and lost.
     - high
     - A two-entry skid buffer stands at the south port with ``wr_ready`` as its registered not-full. A write waits while its target queue has fewer free entries than its records plus one kept for a marker. Queues are eight deep.
     - ``+test=ring_full``
   * - DR-9
     - A ring base in an unmapped range got DECERR. Logging stopped with nothing dropped, the log path filled, ``wr_ready`` stayed low and a running harvest never finished.
     - medium
     - After an error no new burst starts, issued bursts finish and the log path discards and counts whole records. ``LOG_LOST`` is set, a harvest still completes, and ``REARM`` restarts logging.
     - ``+test=axi_error``
   * - DR-10
     - With slices 7 % over their estimate, seven became the nearest slice count and left an empty site far wider than a 12 um channel. Six square slices gave a 1.5:1 die.
     - high
     - ``NUM_SLICES`` is 8 or 6. At 6 the slice is wider than tall, so the die stays 2:1.
     - ``scripts/check_floorplan.py`` at both levels, after first synthesis sets ``NUM_SLICES``
   * - R2-1
     - With one slice's queue full behind a stalled AXI port, a write to an idle slice waited in the skid buffer when ``HARVEST`` flipped the epoch and queued the markers. It entered its queue behind the marker with the old epoch, made an old-epoch entry after that set's sweep, and missed the harvest.
     - high
     - A harvest stops accepting writes, waits until the skid buffer has dispatched every accepted write, then flips the epoch and queues the markers. A write's epoch at acceptance equals its epoch at dispatch.
     - ``model/harvest.m``, ``+test=harvest_traffic``
   * - R2-2
     - A set held four split entries of the old epoch. Its single sweep pseudo-record had to evict all four, which needs four reads of each bitmap macro and 20 eviction words in one action stage with one read a macro and a 5-word reservation.
     - high
     - The sweeper issues one pseudo-record per (set, way), 256 a sweep, each evicting at most one entry. The token issues after the last one.
     - ``model/pipeline.m``, ``+test=harvest_traffic``
   * - R2-3
     - The ring write pointer moved when a burst was issued. Software read the pointer, then a line whose data was still in the interconnect, and parsed stale memory.
     - high
     - An internal issue pointer drives the addresses and the full check. ``RING_WR_PTR`` moves only on an OKAY or EXOKAY B response, by that burst's lines.
     - ``+test=ring_full``, with B responses delayed
   * - R2-4
     - After an error the log path discarded word by word. A ``REARM`` that arrived during a bitmap record restarted logging at its third data word, and software parsed data words as record headers.
     - medium
     - ``REARM`` takes effect only when every issued burst has its response, at a record boundary, with the packer empty, on the line after the last issued line, whose pointer goes to ``RING_WR_PTR`` and ``RING_RESTART``. Discard drops whole records.
     - ``+test=axi_error``
   * - R2-5
     - A requester held ``reg_req`` high for a second read in the cycle after ``reg_ack``. The request level never returned to zero, so the ``clk`` side saw no new request and the second read never got ``reg_ack``.
     - high
     - The ``reg_clk`` side returns its request flop to zero after each acknowledge and accepts the next request only once the synchronized acknowledge is zero. The fields are held in ``reg_clk`` registers while the request level is high.
     - ``+test=registers``
   * - R3-1
     - With ``+test=axi_error +seed=2`` a bitmap record was split between the last good burst and a failed one. Its first words lay before ``RING_WR_PTR`` and the rest were never written, although the specification said that a record never straddles a failed and a good burst.
     - medium
     - The Interface states that bursts end at line boundaries and records do not. Software parses a record only once all its words lie before ``RING_WR_PTR``, and drops the record that an error cuts off.
     - ``+test=axi_error +seed=2``
   * - R3-2
     - At the first global route of the top after the size revision (35,482 cells), the central channel's cuts carried 168 to 584 nets against 260, with 11,547 congestion reports along every channel and a WNS of -92 ps on route estimates. The AXI W buffer, the eviction buffers and dispatch queues of every slice and the centre logic put about 8,500 um2 of cells into about 18,000 um2 of 12 um channels, and their local wiring alone fills the cuts.
     - high
     - Fixed in the layout, with the plan's cut rule open. Margins of about 11 um (a slice 2.5 um wider than tall), the central channel held to 25 % density in placement and the AXI pins spread over 300 um cut the router's overflow from 72,914 to about 10,000 to 13,000 (runs top-11 to top-15). The AXI master's smaller buffer, the slices' eviction pins at the east end of the port edge and low density where the vertical channels meet the central one took it to 4,603 with setup met at global route (top-17). What remains lies in the central channel next to each column's eviction pins. The detailed router closes that route with no violation (top-18), so the top fits its 12 um channels. The plan's rule of 60 % of the tracks at every cut of the central channel is still missed and stays listed. Experiments at global route showed that no single change is enough. Moving both the dispatch queues and the eviction buffers into the slice halves the top but leaves 62 of 87 cuts over the limit, and placement regions make every case worse. The plan's own count at the centre (131 + 84 + 45 wires) already equals the limit. The proposed fix moves both per-slice buffers into the slice, keeps the centre logic out of the central channel by partial blockages, and routes the register bus, BIST and scan wiring in the south margin with scan stitched per column. It changes the architecture and was reviewed, and it was not built (below). Instead the slices' eviction pins moved to the slice's east edge beside the column's vertical channel, and the global route's layer adjustment was set per layer from the measured via density, which took the global route from 8,624 tracks of overflow to 4 (top-20) and 5 (top-23), none of them in the central channel, and made it a predictor of the detailed route. The specification keeps the cut count as a figure of the floorplan (390 nets against 741 tracks at the worst cut in top-20), since the plan's own count at the centre already reached the rule.
     - ``scripts/channel_cuts.py`` at the top's first global route, runs top-11 to top-18 and top-20; the route step's overflow guard, top-23
   * - R3-3
     - With ``+test=axi_error +seed=2`` after the timing revision, a burst whose quiet time had run out started in the same cycle that an error response was seen, so a burst was presented after the error.
     - medium
     - The incoming error response blocks issue as well as the log-lost state. Fixed in the RTL.
     - ``+test=axi_error +seed=2``
   * - R3-4
     - With 2 eviction credits the workload measured 0.949 writes per cycle against 1.0. A 5-word bitmap record needs 10 cycles through the 5-cycle credit loop, and it holds its arbiter for all of them because the merge never splits a record.
     - high
     - Three eviction credits, against a three-word buffer per slice in the top whose port register passes a word straight to the arbiter when the buffer is empty. The workload then measured 1.000. Fixed in the RTL before it landed.
     - ``+test=workload`` (``writes_per_cycle``)
   * - R3-5
     - In the harvest model an error response arrived while the marker's line was packed but not yet issued. The line was never issued, and the harvest never finished.
     - medium
     - The line is discarded and ``HARVEST_DONE`` is set at that response. A marker already in an issued burst sets ``HARVEST_DONE`` on that burst's B response, whatever the response. The RTL already behaves so.
     - ``model/harvest.m``; ``+test=axi_error``, whose marker round holds the marker's line packed behind eight outstanding bursts when the error response arrives and requires ``HARVEST_DONE`` within 400 cycles of it with the address channel still closed, and the exact discard count
   * - R3-6
     - A review of the proposed channel change worked eight writes in eight cycles with four evictions in each half, one bitmap record and three range records each (a quarter of victims as bitmap records, 16 words). The packer moves a bitmap record whole at two words a cycle (2, 2, 1), so the two bitmap records take six packer cycles and the six range words at least three more: 9 cycles for 8 writes, 0.889 writes per cycle. The packer holds one write a cycle only while at most a fifth of victims are bitmap records. The workload run measures 1.000, but its share of bitmap victims is not counted.
     - high
     - Fixed in the RTL where the log had room, and specified at capacity. The workload run's second window measures it: 16,384 writes with a quarter of victims as bitmap records gave 0.6264 writes per cycle, worse than the case worked here, because the packer also waited for a bitmap record to be whole at the centre. The packer now moves a record's last word with the next record's first word from either half and starts a bitmap record with four of its words at the centre, which gives 0.6964. The AXI master then limited the log to about 1.6 words a cycle, because it issued a burst only when its 8-beat buffer was full and held off new beats for about four cycles a burst. It now issues a burst once 2 beats wait and fills the next while it sends, takes two words a cycle indefinitely with a 4-beat buffer, and keeps up to eight bursts outstanding, which gives 0.7905. The rest of the loss lay upstream, where the packer found words at the centre but no record that it might start. A slice's eviction credits came back 5 cycles after their words against 3 credits, so a bitmap record whose first three words already waited in the top stopped its merge for 2 cycles before its last two words, and the packer meanwhile waited for a fourth word of the record. The slice now spends a returned credit in the cycle it arrives and holds 4 credits, the top keeps the fourth word in the buffer's port register, and the packer starts a bitmap record with three words of its half at the centre, which gives 0.943. A review of this change found no loss, duplication or overflow of the credits (a bounded and an inductive proof of the credit count on a copy of the loop, and random resets in a directed test), a declaration after its use in the eviction buffer, since moved, and text that overstated the packer's start rule, since corrected. The loss that remains comes from merges that see themselves full in a cycle in which their output is taken, and from each centre merge, which gives its chained input a third of the record turns while that input carries half of the half's words. At a quarter of bitmap victims the two half streams and the packer run at exactly their capacity of two words a cycle, so the plan's sizing leaves no margin for that mix. Closed as a specified limit: the Interface (Sustained rate) gives one write a cycle up to a fifth of bitmap victims, measured at 1.0000, 1.0000 and 0.9994 at f = 0, 1/8 and 1/5, with 0.9442 at 1/4 and 0.6476 at 1/2 against the log's 0.6673 (run rate-1), and ``wr_ready`` held low above capacity with nothing lost or logged twice.
     - the workload run's second window (``writes_per_cycle_bitmap_quarter``); ``+test=rate_envelope`` and ``make rate-envelope``

Review of the proposed channel change
-------------------------------------

The channel change for R3-2 is written as a proposal in the document on the channel change. It was not built, because moving the dispatch queue and the eviction buffer into the slice would take the slice off 52 % utilization in its frozen outline, and the top's detailed route closes in the present channels. The proposal was reviewed in the same way before any design work, by a reviewer given only the requirements, the plan, the interface document, this table and the proposal. Besides R3-6 above, which also holds for the present design, the review found the faults below. The reviewer found no loss, duplication, reordering, split or deadlock in the proposed credit and grant loops, through harvest markers and tokens, a full ring, the discard after an AXI error, each reset alone and BIST mode. The wire delays of the one-cycle paths to the centre (the lanes over about 300 um with a fanout of 8, the AND-OR eviction path, the notices and grants, and the register access bundle over 400 to 520 um of the south margin) could not be judged from the documents and are checked at the first placement of the changed top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 35 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - A bitmap record Z is granted at edge 10 and is whole in the half queue after edge 18. Range records are granted at edges 15 to 18, and bitmap record B would be granted at 19, when 9 words are granted and not yet taken, so 14 words are needed against a queue of 13. B waits a cycle, and the half stream loses a cycle for good. With m one-word grants between two bitmap records the need is 10 + m, which peaks at 14.
     - high
     - Belongs to the channel change, which was not built. Had it been, the packer's take at the grant edge would count in the scheduler's space check, which makes 13 words enough when the packer is not delayed and 15 words cover a delay of 2 cycles (a 4-bit count).
     - not run, since the change was not built
   * - R4-2
     - R0 issues at edge 0 and evicts a range word, which enters the slice's buffer at edge 3 and leaves at edge 7 at the earliest. Range hits R1 to R4 issue at edges 1, 3, 4 and 5. Before edge 6 they hold 15 words of reservation with R0's word still stored, so 4 of 20 words are free and R5 cannot issue. The proposal says that S3 no longer holds back issue at full rate.
     - low
     - Belongs to the channel change, which was not built. The block's rate with addresses spread over slices is not affected.
     - not run, since the change was not built


Review of the release 1.1 change
--------------------------------

The change request for the fill watermark was reviewed against the Interface, the register block and AXI master RTL, the make files and the sign-off command's frozen, lock and equivalence rules before it was taken up, and its five findings (W-1 to W-5) were answered in the request. The watermark's specification (Interface, section Fill watermark) was then reviewed once more by a reviewer who had not written it, looking for failures at limits, errors and mode changes, and its eight findings (W-6 to W-13) were fixed in the specification or the RTL before the bench and the layout were built. The reviewer found no fault in a size change with stale pointers (a taken configuration write clears the pointers at the edge of the new size), in ``REARM`` with ``RING_RD_PTR`` behind the restart line, in a core reset with an event pending, or in ``shift`` and ``mbist`` modes beyond the scan question of W-9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 35 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - W-1
     - Ring of 64 lines, ``RING_WR_PTR`` 10, software writes ``RING_RD_PTR`` 20, or 11, past the acknowledged lines. The planned fill, the difference modulo 128, reads 118 or 127 and raises the watermark, while the master takes the ring as empty.
     - medium
     - A difference above the ring size counts as a fill of 0.
     - ``+test=ring_watermark`` (read pointer ahead)
   * - W-2
     - The rise detector and ``EVENTS`` bit 3 behind the register block's bus gate, which ticks only during accesses. The fill crosses ``LEVEL`` and drains between two accesses, and the event is never set. New sinks on that gate also move the clock of ``u_registers.bus_wdata[4]``, the capture end of the top's +0.8 ps hold path.
     - high
     - The fill, the condition and the event run on the ungated core clock, and ``LEVEL`` and the read data on a gate of their own. Setup and hold are repaired on every end under the release's margins, old or new.
     - ``+test=ring_watermark`` (crossing between accesses); the ECO's sign-off run
   * - W-3
     - Flat timing, idle power, Vt shares, outline, scan shift, the documents' tables and the hand-off all named the release 1.0 top's build folder, which is the ECO's frozen start. They would pass on 1.0 and say nothing of 1.1.
     - high
     - The ECO builds into its own folder, the checks take the folder, netlist, chain file and design description from make variables, and ``make signoff`` runs them on the ECO.
     - ``make signoff``
   * - W-4
     - A new sign-off configuration joins the CI's list of levels, and its design check starts before the patched copy of the sources exists on a clean checkout, so it cannot run and fails.
     - medium
     - The target that makes the patched copy is a prerequisite of the ECO's design check.
     - CI
   * - W-5
     - The release flow's routed ECO script removes every filler and legalizes with no cell locked, so every fill cell returns under a new name and other cells can move, and the ``placement`` keep fails on thousands of cells.
     - high
     - The ECO stage locks the start cells, removes only the fill under new cells and lists it, and fills only the sites left empty.
     - the ECO's sign-off run (``frozen``)
   * - W-6
     - Ring of 64 lines, ``LEVEL`` 32, ``RING_WR_PTR`` 10 with nothing in flight. Software writes ``RING_RD_PTR`` 74, exactly the size ahead. The difference is 64, not above the size, so the fill is 64 and the condition rises, against the text that a pointer ahead never raises it. The master sees a full ring.
     - medium
     - Specified: a read pointer exactly the size ahead cannot be told from a full ring, and is taken as one. Only 1 to size - 1 lines ahead count as a fill of 0.
     - ``+test=ring_watermark`` (read pointer a size ahead)
   * - W-7
     - ``LEVEL`` 1, ``RING_WR_PTR`` 10, a 4-line burst outstanding. Software writes ``RING_RD_PTR`` 12, so the fill is 0. The B response moves ``RING_WR_PTR`` to 14, the fill becomes 2 and the event is set, where the text said no event.
     - low
     - Specified: the fill is 0 until ``RING_WR_PTR`` passes ``RING_RD_PTR``, by a B response or ``REARM``, and then counts from ``RING_RD_PTR``. The formula defines the fill in every state.
     - ``+test=ring_watermark`` (read pointer among the lines in flight, ``REARM``)
   * - W-8
     - ``LEVEL`` written from 8 to 12 at the edge where a B response moves the fill from 10 to 14. Stage 2 compared the new level with the older fill, so the condition fell for one edge and rose again, and the event was set although the condition held throughout.
     - low
     - ``LEVEL`` is loaded one edge after its bus write, from the bus data, which holds until the next access, so it meets the fill of the same edge. Both delays are 2 edges.
     - ``+test=ring_watermark`` (level written at a pointer move)
   * - W-9
     - The specification said nothing of scan. Left off the chains, the 66 new flops would be unknown in capture and feed the read data, and the test pin description's chain lengths would stay true only by chance.
     - medium
     - The new flops are scan cells stitched into one of the top's ``clk`` chains, and the chain table is generated again from the ECO's netlist.
     - ``make scan-shift-eco``, ``make doc-tables-eco``
   * - W-10
     - ``LEVEL`` equal to the ring size while the last bursts wait for their responses: ``RING_FULL`` is set and the condition is not, and after an error on the last burst it never is. A bench could have checked bit 7 against bit 4.
     - low
     - Specified: the level is reached when ``RING_WR_PTR`` minus ``RING_RD_PTR`` equals the size, after ``RING_FULL``, and not in the log-lost state for lines never acknowledged.
     - ``+test=ring_watermark`` (level equal to the size)
   * - W-11
     - ``LEVEL`` 100 with 64 lines is unreachable, and reachable after the size is raised to 128. Nothing said whether ``LEVEL`` was clamped like ``RING_SIZE``, could be written while tracking, or could set ``CONFIG_REFUSED``.
     - low
     - Specified: ``LEVEL`` is stored as written and never clamped, may be written at any time, and never sets ``CONFIG_REFUSED``.
     - ``+test=ring_watermark`` (level above the size)
   * - W-12
     - The delays had no reference edge, and the row for ``LEVEL`` equal to the fill held only where the condition was low before.
     - low
     - Specified: delays count ``clk`` edges from the edge at which the register takes its new value, and the row names the low condition.
     - ``+test=ring_watermark`` (cycle checks against the model)
   * - W-13
     - The release bench's register test writes all ones to 0x0058 as an unmapped address and expects 0 back, which fails on release 1.1 or, with the model unchanged, leaves the register unchecked.
     - low
     - The bench of release 1.1 checks 0x0058 as a read-write register of 21 bits.
     - ``+test=registers`` on the patched copy

Review of the release 1.2 change
--------------------------------

The change request for the power recovery of release 1.2 was reviewed against the requirements, the run records of releases 1.0 and 1.1 and of the clock and threshold-voltage attempts, the power check, the floorplan check, the make files, CI and the sign-off command's lock rules before it was taken up. Its five findings were answered in the request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 35 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - The commit that folds release 1.1 into the sources applies the watermark's patches to ``rtl/`` and ``tb/``, but CI runs every sign-off configuration, and the ECO configuration's design check first makes the patched copy, whose patch step fails on sources that already hold the patches. The commit cannot pass CI.
     - high
     - The same commit takes the ECO's patches, stages, configuration, design description and view check off the sources. Release 1.1 is built from its own commit.
     - CI of the fold commit (f471270): 25 passed, 0 failed
   * - P-2
     - Two spare scan flops a cluster with their clocks tied low and on no chain. The floorplan check's chain-member rule requires every scan flop on a chain and fails on 32 spare flops; stitched into a chain, a flop whose clock never toggles breaks scan shift.
     - medium
     - The spares go in after the chains are stitched, under one name pattern that the stitcher, the chain table, the floorplan check and the scan shift run leave out by that pattern. The floorplan check fails on a spare flop found on a chain.
     - ``make check-floorplan-top``, ``make scan-shift-top`` with the spares in place, ``make check-floorplan-top-spare-bad``
   * - P-3
     - The power check judged only the idle share, so a miss of 23.9, 28.9 or 2.78 mW passed every script. Its windows were derived from each run's trace by the slices' entry-gate enables, which a gating change moves, so a lower figure could come from another window.
     - high
     - The check judges the three figures against their bounds, and its windows are release 1.1's derived cycles, held in a test input and compared with the plan that a run uses.
     - ``make power-bounds-bad`` (figures over each bound, and a moved window), ``make idle-power``
   * - P-4
     - The paths from ``test_mode``, ``scan_en`` and ``bist_mode`` into ``reg_clk`` have a fixed maximum delay of 1 ns, which every picosecond of the top's insertion eats. The RVT trees of run top-21 added up to 120 ps of insertion and missed those paths by 92 to 279 ps.
     - high
     - The top's tree stays on LVT cells, sized by load, and the top's ``clk`` insertion at SS is held at or below release 1.1's 539 ps. The clock report gives insertion and skew at SS and FF before and after.
     - the clock report of the routed top (``final_clock_slow.txt``) and the sign-off slack of those paths, run top-27
   * - P-5
     - Once the bench of release 1.1 is locked, a rebuild of commit 9a96917 or 2ced867 fails the slice's lock check on ``tb/``, the top's levels check with it, and ``--release`` at both levels, so a rebuilt release can no longer show its verdicts.
     - medium
     - The README says that such a rebuild ends in SIGNOFF FAIL on the lock, and each release's final files are held to digests recorded from its release run.
     - ``runs/release_1_0_digests.txt``, ``runs/release_1_1_digests.txt``, ``make release-digests``, ``make release-digests-bad``

Review of the release 1.3 change
--------------------------------

The change request for release 1.3, the ring-full event made in the metal layers with the spare cells, was reviewed against the requirements, the records of releases 1.1 and 1.2, the integration manual's spare-cell sections, the Interface, the bench's bring-up and random generator, the power check's make steps, the floorplan check, the spare and stitch scripts and the sign-off command's frozen and bench rules before it was taken up. Its five findings were answered in the request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 35 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - A bring-up that holds ``reg_rst_n`` for four ``reg_clk`` cycles shifts the draws of the bench's one random generator, so every later address, length and function of the workload run changes. The power check compares the committed windows with a plan that defaults to the same file, so nothing fails, and the before-and-after power compares different traffic.
     - high
     - The bring-up and every draw ahead of the workload's end stay as release 1.2 has them. ``make signoff`` derives the power windows from the changed bench's RTL trace and compares them with the committed ones, and compares the workload's activity at every port with a record of release 1.2's run.
     - ``make eco-windows``, ``make eco-port-activity``, and ``make eco-stimulus-bad`` with one added draw, which fails both (commit ae40dfa); on main, where the patches are folded in, ``make workload-windows``, ``make port-activity`` and ``make stimulus-bad``
   * - E-2
     - With the change in main's RTL and bench, the slice's synthesis, which weighs power on the bench's workload activity through a step keyed by every RTL and bench file, runs again and the base moves.
     - high
     - The change is a pair of patches in ``eco/`` that the build applies to a copy of the sources. Main's ``rtl/`` and ``tb/`` stay those of release 1.2, and the lock holds ``tb/``.
     - ``make eco-base`` on the rebuilt base, 11 of 11 files equal to release 1.2, and ``make eco-base-bad`` (commit ae40dfa); on main, ``make slice-digests`` and ``make slice-digests-bad``
   * - E-3
     - Digests taken from a fresh rebuild of 83c0862 hold the base only to itself, so under a newer tool version the change could sit on base layers that were never released.
     - medium
     - The digests are taken from the release run's build of 83c0862, and the record says so.
     - ``runs/release_1_2_digests.txt`` (first line), ``make release-digests RELEASE=1.2`` on the release run's build
   * - E-4
     - The top's ``clk`` chains hold 660 or 661 flops and the floorplan check allows a spread of one flop between the chains of a clock, so a used spare flop stitched into a 661-flop chain, or two into one chain, fails it.
     - medium
     - Each new flop goes into a different 660-flop chain.
     - ``make check-floorplan-eco`` on the changed top, ``make check-floorplan-eco-spare-used-bad`` with a chain two flops longer than another
   * - E-5
     - The event's cases in a second bench count for coverage and mutants but run neither in the bench check nor in the gate-level simulations from random start states, the only place where a spare flop's reset through spare gates is exercised.
     - medium
     - The cases are in the ``+test=ring_watermark`` run, one of the twelve runs of the design description.
     - the sign-off command's bench and gate-level simulation checks of the change's configuration


Review of the release 1.4 change
--------------------------------

The change request for release 1.4, a new base of the top with planned repeaters and a global route without overflow, was reviewed against the requirements, the records of releases 1.2 and 1.3, the global-route and hold-repair records, the specification's floorplan and spare-cell sections, the sign-off configurations, the make files, the top's flow scripts, the power check and breakdown, the release 1.3 patches, CI and the bench lock before it was taken up. Its five findings were answered in the request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 35 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - A-1
     - A bound of 9,000 repair buffers leaves about 80 cells for planned repeaters once the global-route stage's 9,416 are gone, so it could only be met by cutting the repair that setup and flat hold need. The breakdown classes cells by name, so buffers moved into the hold class would pass it, and planned nets kept from repair could take no hold padding.
     - high
     - The bound counts the repair, planned repeater and hold classes together, at most 14,000 (release 1.2's 20,283 less the router-stage buffers, with room for about 3,000 repeaters). The breakdown fails on a buffer of no class. Only the trunk's nets, which hold repeaters alone, are kept from repair, so hold repair can pad at every load pin. Timing comes first.
     - ``make power-breakdown`` (its ``top buffers`` and ``unclassed buffers`` lines), and ``make power-breakdown-bad`` with 14,040 cells, the same cells with 1,000 repeaters renamed as repair, and 200 unnamed repeaters
   * - A-2
     - The congestion allowance taken out of ``make signoff`` while overflow remains stops the route step before detailed routing, so no routed top is left to sign off or hand off. Taken out of one of ``signoff.mk`` and ``handoff.mk`` alone, it gives the route step two stamps, and the top is routed again between them. Release 1.2 made no change aimed at the overflow.
     - high
     - The allowance leaves both make files in the commit that drops the pending row, after a clean-checkout run reads 0. The plan of the long nets is the second attempt at the overflow.
     - ``signoff/pending``, the route step's overflow guard and ``make route-overflow-bad``
   * - A-3
     - The fold takes ``eco-base`` off main, the only step that held the slice to release 1.2, and the router-stage repair lives in common scripts that the slice's steps read, so a changed repair would rebuild the slice with other views and nothing would fail.
     - high
     - A slice-only digest reference and its step in ``make signoff``, with a failure case. The repair setting and the repeaters are in the top's own scripts and the top's tool settings file.
     - ``make slice-digests`` (7 of 7 files equal to release 1.2 on main after the fold) and ``make slice-digests-bad``
   * - A-4
     - The lock holds release 1.3's bench while main's ``tb/`` is release 1.2's, so any commit landed ahead of the fold fails CI, and rebuilds of 83c0862 and ae40dfa now fail the lock as rebuilds of 9a96917 and 2ced867 do.
     - medium
     - The fold and release 1.3's digests are one first commit, and the README names each rebuild that fails the lock and the digests that show it still builds.
     - commit 248f5c5 (CI 28 passed, 0 failed), ``make release-digests RELEASE=1.3`` and ``make release-digests-bad``
   * - A-5
     - Full-load bounds 0.8 and 1.0 mW under release 1.3's figures lie inside the 0.7 mW spread between placements of one top, most of the repair class's power is the long wires' switching, which repeaters still drive, and an idle bound of 2.61 mW equals a rounded figure that the check compares unrounded.
     - medium
     - Release 1.2's power bounds stay, and the record compares the classes' power with the plan's estimate.
     - ``make idle-power`` with release 1.2's bounds, the record of release 1.4

Review of the release 1.5 change
--------------------------------

The change request for release 1.5, crosstalk judged at both levels and the top closed against it, was reviewed against the release 1.4 record and table, the specification's long-net sections, the layout tool's notes on its noise cures, the repair settings, the extraction script, the sign-off configurations and pending list, and the help of the sign-off command and of the layout tool's timing, extraction, tree and routing-rule commands. Its five findings were answered in the request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 35 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - X-1
     - The layout tool's timer counts a SPEF's couplings as ground and reads switching neighbours only in its own model, whose quiet reading lies a few ps above the sign-off timer's. With a tolerance left free, an end at +1.1 ps of hold (top-34, SS) that crosstalk takes 2 ps below zero would pass.
     - high
     - Each end is judged by the worse of the sign-off timer's slack plus the crosstalk change (two readings in one session that differ only in the crosstalk term) and the tool's coupled reading. The tolerance of the quiet reading against the sign-off timer is 2.0 ps, stated before the end-by-end figures, and every end outside it is listed with its cause.
     - run xt-1 (top-34's worst hold end, +1.1 ps at SS, reads -28.5 ps), ``make crosstalk-bad`` (the hold victim at +4.4 ps quiet fails at -26.4 ps at FF)
   * - X-2
     - A clock routing rule takes tracks in 11.664 and 11.880 um channels while the route already overflows by 1 track, and a pending row kept with this layout's figure would let any overflow stand without an attempt.
     - high
     - The route may read no more than release 1.4's best, 1 track in 1 gcell, and an increase is a new miss with three attempts of its own. The rule's tracks are counted by channel and layer before a layout.
     - specification, Release 1.5 targets; no layout with a rule has been made (``runs/crosstalk.rst``, Not run)
   * - X-3
     - The cure setting covers the whole design and takes no list of nets, so putting it back brings about 9,200 buffers against 2,941 of headroom under 14,000, and cell area towards 9,155.9 um2 against 8,700. Under the sign-off aim hold is padded twice for crosstalk, and the aim stays in the saved database.
     - high
     - Cures only through a step limited to the nets that the check names, a design-wide cure no attempt, the aim ended before a database is saved, hold padded under the aim to no margin.
     - run xt-2 (release 1.3 with the cures passes no class), trial top-35 (padding to no margin, the aim ended before the database was written), run top-40 (no cure put back; the crosstalk hold readings end the aim before any repair, and the padding uses the plain hold repair)
   * - X-4
     - Windows laid out in each clock's own frame never overlap a ``reg_clk`` aggressor with a ``clk`` victim, so the register bus, the resets and the crossings would be counted quiet.
     - high
     - Each coupled reading is taken again with the clocks declared asynchronous, and each end takes the worse. The glitch screen uses no windows, so every aggressor meets every victim. Each mode is read with its own constraints.
     - ``make crosstalk-bad`` (an asynchronous victim pushed at worst alignment, +3.2 ps when phased 500 ps away, in ``make crosstalk-victim-readings``), run xt-1 (0 ends worse with the clocks asynchronous)
   * - X-5
     - The SRAM macro has one typical view and no circuit, so a margin for its clock pin cannot be derived, and its typical holding resistance reads glitches on its outputs too small at SS.
     - medium
     - The SRAM clock takes the standard cells' clock margin (15 % of VDD), its outputs' holding resistance is derated by 10 %, and every figure at an SRAM pin is marked as an estimate.
     - the glitch screen's table (``sram clock`` and ``sram input`` rows marked estimate), ``make noise-margins``
