Top, margins and central-channel density (top-11 to top-15)
============================================================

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

None of these runs reached zero overflow, so detailed routing was not started. Review finding R3-2 stays open, with the central channel's cuts still over the plan's 60 % rule.
