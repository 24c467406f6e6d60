Threshold voltages for idle power (slice-6, top-21)
===================================================

Idle standard-cell power was 17.8 % of full load at SS (5.23 of 29.40 mW, ``make idle-power`` on top-18), against
the limit of 15 %. Leakage was 2.92 mW of the 5.23. Synthesis read the RVT, LVT and SLVT libraries with no price on
leakage, so low-threshold cells stood wherever they gained a little delay. The tree builder also resized the slice's
clock gates, and 313 of its 346 gates were SLVT. By the Liberty values at SS, SLVT cells were 8.5 % of the whole
design's cells and 68.8 % of its leakage.

Flow
----

Synthesis now reads the RVT libraries alone, and placement and its repair bar LVT and SLVT. After the clock tree and
after global routing, setup repair runs with RVT alone, then with LVT admitted if an end still misses, then with
SLVT if one still misses. The layout tool's repair swaps threshold voltage as one of its sizing moves and resizes
every cell, also where no end fails, so the steps are taken only while the worst slack is negative. The tool's
option for repairing the cells of failing paths alone made no change to the top's misses after the tree, and the
steps use the full repair. The slice's tree is built of ``BUFx12_ASAP7_75t_R``, and its clock gates are barred from
the lower thresholds while the tree is built.

The RVT tap buffer of the slice's macros takes about 65 ps where the LVT one took 30, which the SRAM clock script had
assumed, so the macros came out 3 to 13 ps behind the mean instead of ahead of it. The script now takes the buffer's
delay from its best trial and ranks the tree nets a second time. The macros are now 64.7 ps ahead of the mean at SS
and 30.1 ps at FF.

The top's routed setup ECO aims at 10 ps (``ECO_SETUP_MARGIN``). With 0 ps it reached +0.2 ps, and the hold ECO
at the fast corner then left -1.0 ps at the slow corner on a path from ``g_evict[5].u_evict_buffer.count[1]`` into
the merge, which has 60 ps of negative clock skew and six hold buffers.

Top clock tree
--------------

An RVT tree at the top was tried on one placement, with the tree step alone in a scratch folder. The top's ports
are budgeted against the mean clock arrival, and the paths from ``test_mode`` into the ``reg_clk`` domain have a
fixed maximum delay of 1 ns, so every picosecond of insertion is taken from them.

.. list-table::
   :header-rows: 1

   * - tree buffer
     - clock gates
     - insertion at SS (ps)
     - worst setup after the tree's repair (ps)
   * - ``BUFx12_ASAP7_75t_R``
     - RVT
     - 726.1
     - not repaired, the slice boundary check failed (``u_slice5`` 50.2 ps early)
   * - ``BUFx16f_ASAP7_75t_R``
     - RVT
     - 706.5
     - -91.8
   * - ``BUFx12_ASAP7_75t_L``
     - RVT
     - 746.4
     - -278.8
   * - ``BUFx16f_ASAP7_75t_R``
     - as the tree builder sizes them
     - 762.9
     - -158.7
   * - ``BUFx12_ASAP7_75t_L``
     - as the tree builder sizes them
     - 642.6
     - -19.2

The worst path in each was from ``test_mode``. The top keeps the LVT tree with the tree builder's clock gates. The
same step with the slice's LVT tree (slice insertion 223.8 ps at SS in its view) gave 688.1 ps at the top, so the
slice's RVT tree was kept.

Results
-------

Cells and leakage are from ``make slvt-share``, which takes each cell at its Liberty value at SS without a state
condition. Power is from ``make idle-power`` and timing from the sign-off command.

.. list-table::
   :header-rows: 1

   * - figure
     - before (slice-4, top-18)
     - after (slice-6, top-21)
   * - slice cells RVT / LVT / SLVT
     - 13,437 / 1,003 / 682 (SLVT 4.5 %)
     - 15,492 / 0 / 0 (SLVT 0.0 %)
   * - top cells RVT / LVT / SLVT
     - 39,442 / 9,425 / 9,723 (SLVT 16.6 %)
     - 46,742 / 12,749 / 1,247 (SLVT 2.1 %)
   * - whole design cells RVT / LVT / SLVT
     - 146,938 / 17,449 / 15,179 (SLVT 8.5 %)
     - 170,678 / 12,749 / 1,247 (SLVT 0.7 %)
   * - slice leakage, RVT / LVT / SLVT share
     - 160.8 uW, 18.6 / 22.5 / 59.0 %
     - 39.0 uW, 100 / 0 / 0 %
   * - top leakage, RVT / LVT / SLVT share
     - 1,640.9 uW, 6.1 / 17.4 / 76.5 %
     - 632.1 uW, 18.8 / 58.2 / 23.0 %
   * - whole design leakage, RVT / LVT / SLVT share
     - 2,927.6 uW, 11.6 / 19.6 / 68.8 %
     - 943.8 uW, 45.6 / 39.0 / 15.4 %
   * - full load and idle power at SS
     - 29.40 and 5.23 mW
     - 26.90 and 3.59 mW
   * - idle share at SS (limit 15 %)
     - 17.8 %, failed
     - 13.3 %, passed
   * - idle share at TT
     - 9.7 %
     - 10.2 %
   * - slice setup at SS, hold at FF (sign-off)
     - +106.0 ps, +10.5 ps
     - +45.9 ps, +11.1 ps
   * - top setup at SS, hold at FF (sign-off)
     - +8.1 ps, +14.1 ps
     - +2.4 ps, +13.2 ps
   * - flat timing, setup at slow, hold at fast
     - +11.8 ps, +11.1 ps
     - +8.7 ps, +11.4 ps
   * - slice clock, insertion and skew at SS, slew at TT
     - 230.1 ps, 17.6 ps, 31.6 ps
     - 305.3 ps, 26.9 ps, 41.4 ps
   * - top clock, insertion and skew at SS
     - 543.5 ps, 46.1 ps
     - 609.2 ps, 76.8 ps

The power check reads::

   SS	26.90	3.59	13.3 %
     sequential	5.95	0.32
     combinational	7.52	0.89
     clock	13.40	2.38
   PASS idle power at SS: 13.3 % of full load (3.59 of 26.90 mW), limit 15 %

Standard-cell leakage in the idle window fell from 2.92 to 0.97 mW. Most of the idle power left is the clock (2.38
mW), whose dynamic part the RVT tree does not change.

Sign-off
--------

The slice's whole run passed every check but the record, whose setup slack (0.0459 ns against 0.106) and wire length
(142,530 um against 139,522) moved with this change. The two figures were then recorded again with a run of the
slack and routing checks alone.

The top's whole run passed 20 checks, slack among them, and was then ended by the machine running out of memory
during the IR, DRC and mutant checks. A second run of the clock, constraint, exception and SDC checks alone passed
them, the slice boundary check among them, and a third run passed the IR, DRC and mutant checks. The top's record
was not renewed and its goals were not judged, because neither of these runs was whole, and its level check read
the slice's whole run, whose record had failed. No whole run of either level has ended in SIGNOFF PASS on this
layout.

The top's setup slack is +2.4 ps, on the same path as the -1.0 ps above. Its margin depends on the hold ECO and the
top's tree skew, which this change did not address.
