Top, margins, central-channel density and slice eviction pins (top-11 to top-17)
================================================================================

The top as it had landed (run top-11, 6 um margins, square slices) was rebuilt and globally routed on M2 to M7 with a layer adjustment of 0.3. The router's congestion report was read gcell by gcell and summed by region, and the cells were counted by unit and region from their register names. Every run below is the whole flow from synthesis to global route at 4 threads. "Overflow" is the sum of the router's overflow over all congested gcells, from its congestion report.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - congested gcells
     - overflow (central / north / vertical channels)
     - setup WNS, global route (ps)
   * - top-11
     - as landed: 118.80 um square slices, 6 um margins, density 0.55 everywhere
     - 12,171
     - 72,914 (31,113 / 23,584 / 10,534)
     - -117.8
   * - top-12
     - slice 119.664 x 117.180 um, margins about 11 um
     - 9,500
     - 29,290 (18,823 / 82 / 7,394)
     - -96.4
   * - top-13
     - as top-12, central channel held to 25 % density during global placement
     - 6,219
     - 14,060 (8,928 / 705 / 3,249)
     - -17.9
   * - top-14
     - as top-13, ``axi_`` pins in a band of 300 um
     - 4,257
     - 9,985 (4,500 / 0 / 4,278)
     - -2.3
   * - top-15
     - as top-14, with the scan chains ending on flops that the reset defines
     - 4,750
     - 12,937 (11,421 / 0 / 1,248)
     - -17.4

In top-11 the north margin, 6 um high, held 1,965 of the AXI master's 5,087 registers, and its horizontal wiring overflowed there (23,584). The central channel held the eviction buffers, the column merges, the BIST controller, the ingest and the registers at 48 % density, and the local wiring of 9,745 logic cells and about 1,800 buffers filled its tracks. A slice 2.5 um wider than tall keeps the die at 2:1 with margins of about 11 um, which adds 12,000 um2 of die area (8.8 %) and almost empties the north margin's overflow. Holding the central channel to 25 % density in global placement (a partial blockage, taken off before legalization) moves the logic into the margins and the vertical channels. Spreading the AXI pins over 300 um of the north edge lets each bit leave the margin straight up.

Variants that were run and not taken:

.. list-table::
   :header-rows: 1

   * - variant
     - overflow
     - WNS (ps)
     - why not taken
   * - slice pins in a 40 um band at the east end of the port edge, on top-13
     - 16,536
     - -18.6
     - the central channel got worse (13,049): the eviction data then runs along it to the vertical channels
   * - central density 40 %, on top-13
     - 14,442
     - -72.1
     - no better than 25 %, and slower
   * - central density 35 %, on top-14
     - 8,204
     - -24.1
     - less overflow than top-14 but 22 ps worse; not decisive either way
   * - AXI write buffer of 2 beats (bursts of 2, 16 outstanding), on top-13
     - 5,434
     - -3.6
     - the bench's workload fell to 0.783 writes per cycle, and the axi_error runs failed
   * - AXI write buffer of 4 beats, on top-14
     - not routed
     -
     - the workload fell to 0.976 writes per cycle with 4 or 8 outstanding bursts; 8 made axi_error fail

The AXI master issues a burst only when its buffer is full and then holds off new beats for about four cycles a burst, so a smaller buffer loses rate. That policy also caps the log at 1.6 words a cycle, which is review finding R3-6 (see Design review). A master that overlaps filling and sending would allow a smaller buffer, and its change is the next step for both findings.

The top-15 figures differ from top-14 by more than the scan change can explain. The 20 ``clk`` chains now end on reset registers of the AXI master, in the north margin, and their placement moves every cell, so the regional split moved too. Runs that differ by so little are not ranked against each other. In the junctions of the vertical channels with the central channel (x = 120 to 145 um and 380 to 405 um) about 400 of the 1,855 nets that cross vertically are scan links, because the top's chains are walked in vertical strips across the whole die.

None of these runs reached zero overflow, so detailed routing was not started on them.

The flow then gained the top's clock tree, with global routing after it and its timing repaired there, so the runs
below are judged after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - congested gcells
     - overflow (central / south / vertical channels)
     - setup WNS after the tree / at global route (ps)
   * - top-16
     - top-15 with the AXI master's 4-beat buffer (32,623 cells synthesized)
     - 2,063
     - 3,416 (2,170 / 149 / 1,084)
     - 0 / -82.8
   * - top-17
     - top-16 with each slice's ``ev_`` pins in the last 20 um of the port edge's east end, and the 20 um of each
       vertical channel next to the central channel held to 25 % density in placement
     - 1,839
     - 4,603 (4,259 / 214 / 130)
     - 0 / 0

In top-15 most of the routing in every hot spot was the slices' ``ev_data`` running along the central channel from
the middle of each port edge to eviction buffers that, at 25 % density, had settled in the nearest free space: column
3's in the east margin, columns 0 and 1 in the vertical channel at x = 130 to 142 um, column 2 around x = 392 um.
Scan links were only 4 to 7 % of the usage there (the count of 400 above included every net with a scan input pin,
not only the links that cross the cut). With the eviction pins at the east end of the edge, each column's buffers
stand in the vertical channel east of it and the vertical channels' overflow is gone. What remains lies in the
central channel next to each column's eviction pins (x = 380 to 400 um: 1,635; 500 to 540 um: 1,092; 240 to 260
um: 888; 120 to 140 um: 459), where the two slices' 262 eviction wires of a column, the east or west stream passing
along and the record lanes share one cut. A stitch that walks each chain inside one channel segment was tried on
top-15 and on these pins, and made the central channel worse in every pairing, because the far chains' port wires
then run along it. Runs of the same configuration moved by a few hundred up to about 1,000 with small pin shifts, so
the variants of pin bands (14, 19, 20 and 30 um, the west corner, scan and control pins moved) are not ranked.

With these three attempts (the size revision of top-2, the channel experiments and the channel change reviewed as
R4, and the room given here) the top still does not fit its channels without overflow. Finding R3-2 stays open with
this figure, and the top is taken on through detailed routing from top-17, so that every failure of a whole sign-off
is known.
