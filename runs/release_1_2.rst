Release 1.2 (slice-9, top-27)
=============================

Release 1.2 is a new base of both levels for less power, with release 1.1's function (the fill watermark folded into the RTL, commit f471270) and release 1.1's bench, which the specification now locks. Release 1.2 is commit 83c0862. The slice is run slice-9, whose layout is that of slice-8, and the top is run top-27. Run top-24 is the new base built with release 1.1's flow settings, from which the changes were judged, and run top-25 at commit cadf33f was the first release candidate, which did not sign off.

Verdicts
--------

The release run cloned the repository into an empty folder, checked out 83c0862, and ran ``make signoff`` (runs slice-9 and top-27), ``make doc-tables``, ``make handoff``, ``make handoff-check`` and ``signoff run --release`` at both levels::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu: 31 passed; not applicable: frozen, antenna, rebuilt
   0 of 24 steps failed

``signoff run --release``, which bars every open item, at each level::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu: 31 passed; not applicable: frozen, antenna, rebuilt

Every step passed: the slice to GDS and its views, its whole sign-off, the top to GDS, its whole sign-off with the lock (the locked bench of release 1.1 among it), the design's bench, coverage, mutants (100 % at the top, 96.7 % at the slice with the FIFO's ``busy`` surviving), the four release 1.0 survivor faults, the goals (the top's power on the workload at TT 124.34 mW against the bound of 125.8, the die areas), the record and the levels; flat timing (setup +27.5 ps at SS, hold +2.3 ps at FF); the power check with its bounds and fixed windows (21.80 and 26.50 mW at full load, 2.61 mW idle, 12.0 % at SS); the power breakdown at SS and TT; the rate envelope (1.000 writes a cycle, 0.943 at a quarter of bitmap victims); the threshold-voltage shares (6.0 % SLVT at the top, 1.8 % whole); the outline; both levels' floorplan and chain checks and the routed top's two failure cases; the top's equivalence with its synthesized netlist; scan shift through every chain of both levels with the spares in place; the reset simulations on RTL and netlists; and latency. ``make doc-tables`` wrote the generated tables of the integration manual and the test pin description again, ``make handoff`` built the views of release 1.2 and ``make handoff-check`` passed its 49 items. The top's insertion delay at SS is 496.0 ps, under release 1.1's 539 ps, and the sign-off run's slack check, which holds the paths from ``test_mode``, ``scan_en`` and ``bist_mode`` into ``reg_clk`` to their 1 ns maximum delay, passed. The global route of top-27 leaves 20 tracks over in 19 gcells, as in run top-26, and the detailed route closes them with no violation. That item stays in ``signoff/pending``, where the route step's guard is let through by ``make signoff``; it is no check of the sign-off command.

The slice's final DEF, netlist, abstract and timing views of slice-9 are byte for byte those of slice-8, since no input of the slice's layout changed. Its GDS differs from slice-8's in 618 bytes, which were not traced further. The top's full-load power is 0.10 mW above run top-25 at SS and idle 0.08 mW above it, within the 0.7 mW by which placements of an unchanged top differ.

First candidate (runs top-25a, top-25b, top-25)
-----------------------------------------------

The first release run cloned the repository into an empty folder, checked out 7dc5cb9, and ran ``make signoff`` (run top-25a). Its slice sign-off failed only on ``record``, whose figures were still release 1.1's, and its top failed on ``clocks``, ``levels`` (the slice's verdict) and ``record``, and flat timing failed by 4.2 ps::

   fail port_skew/func/TT/clk: 0.050598 ns (at most 0.05), u_ingest.entry_func[0][7]$_DFFE_PP_/CLK at 0.4592, mean 0.4086; 1 of 759 port registers over
   fail port_skew/func/FF/clk: 0.052098 ns (at most 0.05), u_ingest.entry_func[0][7]$_DFFE_PP_/CLK at 0.3833, mean 0.3312; 1 of 759 port registers over
   FAIL setup every path: -4.2 ps at slow in func (u_axi_master.beat_allowed$_DFF_P_/D)

The top's tree is balanced at SS, where that register stood 37.5 ps from the project's mean, and the faster corners spread the late leaves of the south margin further. Commit 3626acd took the run's figures into ``runs/signoff.csv``, raised the routed ECO's setup aim from 10 to 25 ps, because flat timing read the AXI master's worst path about 15 ps below the top's own timing through the slices' views, and added a step to the ECO's fast pass that sized the clock buffer above a late port register again. Its second run in the same checkout (top-25b) was stopped after the route step: the new step estimated the parasitics from the placement afterwards, so that the hold repair behind it worked on estimates, and the routed top missed hold by 12.0 ps at FF. Corrected, the step found no buffer size that brings the register earlier. The register sits behind an inferred clock gate whose root buffer the tree sized at ``BUFx12``: one size larger made it 0.7 ps later, because the gate (``ICGx1``) then drives a heavier load, and no size of the two buffers above it gained more than 0.5 ps. The step was taken out again (commit cadf33f), the port-register skew at TT and FF and flat setup were listed in ``signoff/pending`` with their figures, and ``make signoff`` ran a third time in the same checkout at that commit (run top-25). The top was built again from placement, because its settings changed, the slice's steps were up to date, and every check ran.

::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sirente_dtu (not signed off): 30 passed; open: clocks; not applicable: frozen, antenna, rebuilt
   1 of 24 steps failed

The step that failed is flat timing, by 3.9 ps at SS on the same path::

   FAIL setup every path: -3.9 ps at slow in func (u_axi_master.beat_allowed$_DFF_P_/D)
   PASS hold every path: +2.6 ps at fast in func (u_ingest.entry_addr[1][24]$_DFFE_PP_/D)

The top's ``clocks`` check is open on the one port register at TT and FF (50.6 and 52.1 ps, as in top-25a), which ``signoff/pending`` lists. Every other step passed: the slice to GDS and its views, its whole sign-off, the top to GDS, its whole sign-off with the lock (the locked bench of release 1.1 among it), the design's bench, coverage, mutants, the four release 1.0 survivor faults, the goals (the top's power on the workload at TT 124.24 mW against the bound of 125.8, the die areas), the record and the levels; the power check with its new bounds and fixed windows (21.70 and 26.30 mW at full load, 2.53 mW idle), the power breakdown at SS and TT, the rate envelope (1.000 writes a cycle, 0.943 at a quarter of bitmap victims), the threshold-voltage shares, the outline, both levels' floorplan and chain checks and the routed top's two failure cases, the top's equivalence with its synthesized netlist, scan shift through every chain of both levels with the spares in place, the reset simulations on RTL and netlists, and latency. ``make doc-tables`` wrote the generated tables of the integration manual and the test pin description again, ``make handoff`` built the views of release 1.2 and ``make handoff-check`` passed its 49 items. ``signoff run --release`` was not run, since the top has an item open. The top's insertion delay at SS is 526.2 ps, under release 1.1's 539 ps, and the sign-off run's slack check, which holds the paths from ``test_mode``, ``scan_en`` and ``bist_mode`` into ``reg_clk`` to their 1 ns maximum delay, passed.

Port-register skew and flat setup (run top-26)
----------------------------------------------

The late port register was a matter of placement, not of the tree's balance. ``u_ingest.entry_func[0][7]`` stood at (57.7, 136.4) um in the central channel, half way between the write record pins and the function mask, which the placer had put in the north margin at its west end (x 4.6 to 43.0 um), beside the register decode. The other function registers of the skid buffer stood beside the mask. The register's gate stands at the ingest in the south margin, and its branch reached the register through a leaf buffer that drove 50 um of wire in 68.3 ps at SS. From the release run's layout (project's own count of 804 clock pins on port paths, clock gates among them)::

   u_ingest.entry_func[0][7]$_DFFE_PP_/CLK   +21.1 ps from the mean at SS, +31.5 ps at FF
   clkbuf_leaf_0__14440_ (BUFx16f_ASAP7_75t_L) at (103.2, 128.8) um, one sink at (57.7, 136.3) um

Commit a6afc9a moves every function register of the skid buffer into the bounding box of the function mask's registers after global placement, ahead of legalization. In run top-26, 12 of the 16 moved, and the port registers lay within -13.6 to +20.4 ps of their mean at SS and -20.5 to +22.6 ps at FF (722 registers, clock gates left out). The top's sign-off run of that layout passed the port skew at every corner and mode.

Two wider moves were tried first and dropped. Moving all 146 registers of the skid buffer into the write record pins' band in the south margin (56 moved) lengthened the function registers' paths to the mask and the upper address bits' paths to their logic: after the routed ECO the top missed setup by 231.6 ps, and the global route overflowed by 1,331 tracks in 675 gcells. A placement region 120 um wide in the south margin for all 582 registers of the ingest, the mask among them, as the floorplan plan has it, overflowed the global route by 29,357 tracks in 10,872 gcells, left 59,422 router violations, and missed setup by 70.5 ps. The margin cannot hold the mask, its multiplexers and the register bus beside the record inputs.

Flat setup was lost in the routed ECO's hold pass. That pass times the fast corner alone, and it swapped the buffer of ``axi_wready`` (``BUFx6f_ASAP7_75t_SL`` after the setup pass) for the delay cell ``HB1xp67_ASAP7_75t_R``, which took 45 ps from ``u_axi_master.beat_allowed``. Commit 71d3033 lists the cells of every path with less than 80 ps of setup slack at SS in the setup pass, and the hold pass leaves their size as it is and pads the hold ends on their own branches. The ECO's own timing read that path 13 ps better than a session that reads the constraints before the parasitics, and sign-off and flat timing read it lower still, so the list takes paths well above the 25 ps setup aim. The input buffer stayed ``BUFx6f``. The first run with the list (1,084 cells kept) left hold at +6.1 ps FF in the flow's report. Flat timing of run top-26 then read::

   PASS setup every path: +27.5 ps at slow in func (u_ring_watermark.fill[0]$_DFF_P_/D)
   PASS hold every path: +2.3 ps at fast in func (u_axi_master.response_error$_DFF_P_/D)

The top's sign-off run of the layout with these two changes failed on gate-level simulation from one random start::

   fail final/test=ring_watermark: fails from seed3: BENCH FAIL ring_watermark: reg_ack with no request outstanding (at 14000 ps)

The bench's bring-up holds ``reg_rst_n`` low until 13.9 ns, two or three ``reg_clk`` edges, where the Interface asks for four cycles. The reset synchronizer's output reaches the register port's flops at the third edge after the pin falls, which can come after the release, so a start state of those flops can show as an acknowledge in the first cycle after it. The release runs before had passed by the start values they drew. Each netlist takes other start values, and the simulation of the synthesized netlist of the same layout passed. A synchronizer that the pin clears at once (``DFFASRHQNx1``, off the chains) made the reset act from the first edge and passed every gate-level run, but the sign-off command's crossing check then found the raw reset reaching 1,698 ends that are no flip-flop through the flops' clear arcs::

   fail reset/rst_n: rst_n reaches clockgate$_31.ENA, which is no flip-flop, ... and 1695 more

so that structure was dropped. Commit dcfdfc4 ANDs the acknowledge flop with the synchronizer's output, taken ahead of the shift-mode multiplexer, so that ``reg_ack`` is low from the second edge after ``reg_rst_n`` falls whatever the port's flops hold. A first version took the multiplexed reset, and opened a path from the ``reg_rst_n`` pin to ``reg_ack`` under the flow's constraints, which leave ``test_mode`` free: the flow read a slack of -1,766 ps on it. With the synchronizer's own output, all 24 gate-level runs passed, and the top's sign-off run of top-26 failed only where its build had no slice run of its own (``levels``, and the slices' power missing from ``power_mw``), where the record still held run top-25's setup slack (+10.4 ps against +38.9 ps), and on the pending row of the port skew, which nothing failed under any more. Commits dc90282 and 83c0862 took those rows and figures in.

The global route of top-26 leaves 20 tracks over in 19 gcells, nine horizontal in the south margin at x 233 to 243 um beside the write record pins and ten vertical in the channel between columns 2 and 3 at y about 107 um, where it meets the central channel. The overflow in the north margin's west end is gone. The detailed route closes every one with no violation.

Before and after
----------------

Figures from the sign-off command's reports, the power checks, the power breakdowns, the clock reports, flat timing and the threshold-voltage shares of the release runs of 1.1 (eco-1) and 1.2 (top-27). Release 1.1's breakdown was made at SS only. Power is on the bench's workload, in the power check's fixed windows; the sign-off command's power is at TT with the slices counted by their own runs and the macros included.

.. Generated by scripts/release_compare.py from the release 1.1 run's build/signoff/sirente_dtu_eco/report.json, the release 1.1 run's build/eco/idle_power/report.txt,
   the release 1.2 run's build/signoff/sirente_dtu/report.json, the release 1.2 run's build/idle_power/report.txt, the release 1.1 run's build/eco/idle_power/breakdown/report.txt, the release 1.2 run's build/idle_power/breakdown/report.txt, the release 1.2 run's build/idle_power/breakdown/report_TT.txt, the release 1.1 run's build/sirente_dtu_eco/final_clock_slow.txt, the release 1.1 run's build/sirente_dtu_eco/final_clock_fast.txt, the release 1.2 run's build/sirente_dtu/final_clock_slow.txt, the release 1.2 run's build/sirente_dtu/final_clock_fast.txt, the release 1.1 run's build/dtu_slice/views/clock_SS.txt, the release 1.1 run's build/dtu_slice/views/clock_FF.txt, the release 1.2 run's build/dtu_slice/views/clock_SS.txt, the release 1.2 run's build/dtu_slice/views/clock_FF.txt, the release 1.1 run's build/eco/flat_timing/report.txt, the release 1.2 run's build/flat_timing/report.txt, the release 1.1 run's build/eco/slvt_share/report.txt and the release 1.2 run's build/slvt_share/report.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco-1)
     - release 1.2 (top-27)
   * - sign-off verdict
     - PASS
     - PASS
   * - setup slack, func, SS (ps)
     - +35.7
     - +38.9
   * - hold slack, func, SS (ps)
     - +16.0
     - +13.1
   * - setup slack, func, FF (ps)
     - +213.9
     - +209.1
   * - hold slack, func, FF (ps)
     - +1.8
     - +2.3
   * - setup slack, shift, SS (ps)
     - +738.9
     - +790.3
   * - hold slack, shift, FF (ps)
     - +1.8
     - +2.3
   * - setup slack, mbist, SS (ps)
     - +35.7
     - +38.9
   * - hold slack, mbist, FF (ps)
     - +1.8
     - +2.3
   * - power on the workload at TT, macros included (mW)
     - 130.92
     - 124.34
   * - clock power on the workload at TT (mW)
     - 7.212
     - 5.284
   * - leakage on the workload at TT (mW)
     - 0.0990
     - 0.0782
   * - static IR drop, worst rail (%)
     - 1.352
     - 1.235
   * - wire length (um)
     - 686,673
     - 720,783
   * - vias
     - 587,422
     - 597,395
   * - placed cells
     - 52,623
     - 54,539
   * - cell area (um2)
     - 9,164.8
     - 9,155.9
   * - registers
     - 13,302
     - 13,302
   * - cells added
     - 605
     - not measured
   * - cells removed
     - 0
     - not measured
   * - cells resized
     - 0
     - not measured
   * - cells moved
     - 0
     - not measured
   * - nets rerouted
     - 1,593
     - not measured
   * - standard-cell power at SS, full load and idle (mW)
     - 28.10 and 3.48 (12.4 %)
     - 21.80 and 2.61 (12.0 %)
   * - standard-cell power at TT, full load and idle (mW)
     - 34.00 and 2.93 (8.6 %)
     - 26.50 and 2.06 (7.8 %)
   * - slice clock gate at SS, full load and idle (mW)
     - 0.85 and 0.02 (2,768 cells)
     - 0.23 and 0.02 (496 cells)
   * - slice clock tree at SS, full load and idle (mW)
     - 4.79 and 0.32 (3,304 cells)
     - 1.92 and 0.24 (1,560 cells)
   * - slice hold buffer at SS, full load and idle (mW)
     - 0.04 and 0.01 (4,976 cells)
     - 0.05 and 0.02 (9,984 cells)
   * - slice logic at SS, full load and idle (mW)
     - 1.88 and 0.13 (80,064 cells)
     - 1.81 and 0.13 (79,224 cells)
   * - slice repair buffer at SS, full load and idle (mW)
     - 1.14 and 0.03 (9,456 cells)
     - 1.37 and 0.04 (13,344 cells)
   * - slice sequential at SS, full load and idle (mW)
     - 2.98 and 0.10 (24,288 cells)
     - 2.22 and 0.10 (24,288 cells)
   * - top clock gate at SS, full load and idle (mW)
     - 1.02 and 0.11 (1,539 cells)
     - 0.95 and 0.07 (1,632 cells)
   * - top clock tree at SS, full load and idle (mW)
     - 6.54 and 1.58 (2,194 cells)
     - 4.56 and 0.92 (2,399 cells)
   * - top hold buffer at SS, full load and idle (mW)
     - 0.05 and 0.05 (1,266 cells)
     - 0.06 and 0.04 (1,949 cells)
   * - top logic at SS, full load and idle (mW)
     - 1.07 and 0.22 (18,327 cells)
     - 0.97 and 0.16 (16,539 cells)
   * - top repair buffer at SS, full load and idle (mW)
     - 4.15 and 0.67 (15,995 cells)
     - 4.41 and 0.65 (18,334 cells)
   * - top sequential at SS, full load and idle (mW)
     - 3.53 and 0.25 (13,302 cells)
     - 3.28 and 0.20 (13,302 cells)
   * - top spare at SS, full load and idle (mW)
     - none
     - 0.00 and 0.00 (384 cells)
   * - slice clock gate at TT, full load and idle (mW)
     - not measured
     - 0.28 and 0.02 (496 cells)
   * - slice clock tree at TT, full load and idle (mW)
     - not measured
     - 2.45 and 0.30 (1,560 cells)
   * - slice hold buffer at TT, full load and idle (mW)
     - not measured
     - 0.05 and 0.00 (9,984 cells)
   * - slice logic at TT, full load and idle (mW)
     - not measured
     - 2.15 and 0.01 (79,224 cells)
   * - slice repair buffer at TT, full load and idle (mW)
     - not measured
     - 1.72 and 0.00 (13,344 cells)
   * - slice sequential at TT, full load and idle (mW)
     - not measured
     - 2.72 and 0.01 (24,288 cells)
   * - top clock gate at TT, full load and idle (mW)
     - not measured
     - 1.09 and 0.04 (1,632 cells)
   * - top clock tree at TT, full load and idle (mW)
     - not measured
     - 5.68 and 1.04 (2,399 cells)
   * - top hold buffer at TT, full load and idle (mW)
     - not measured
     - 0.07 and 0.05 (1,949 cells)
   * - top logic at TT, full load and idle (mW)
     - not measured
     - 1.07 and 0.08 (16,539 cells)
   * - top repair buffer at TT, full load and idle (mW)
     - not measured
     - 5.10 and 0.32 (18,334 cells)
   * - top sequential at TT, full load and idle (mW)
     - not measured
     - 4.11 and 0.20 (13,302 cells)
   * - top spare at TT, full load and idle (mW)
     - not measured
     - 0.00 and 0.00 (384 cells)
   * - dtu_slice clk insertion and skew at SS (ps)
     - 275.3 and 27.4
     - 265.8 and 31.2
   * - dtu_slice clk insertion and skew at FF (ps)
     - 146.2 and 13.5
     - 138.6 and 20.2
   * - sirente_dtu clk insertion and skew at SS (ps)
     - 539.5 and 84.2
     - 496.0 and 65.3
   * - sirente_dtu clk insertion and skew at FF (ps)
     - 327.7 and 53.1
     - 297.2 and 49.4
   * - flat setup, every path (ps)
     - +12.1 at SS
     - +27.5 at SS
   * - flat hold, every path (ps)
     - +5.2 at FF
     - +2.3 at FF
   * - SLVT share, dtu_slice
     - 0.0 %
     - 0.0 %
   * - SLVT share, sirente_dtu
     - 7.6 %
     - 6.0 %
   * - SLVT share, whole design
     - 2.3 %
     - 1.8 %

What each change gained
-----------------------

Each change was judged on the routed layout with the power check and its breakdown, and kept only where it gained. Figures are full-load and idle standard-cell power at SS, and full load at TT.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - full load SS, idle SS, full load TT (mW)
     - kept
   * - top-24
     - release 1.1's RTL and flow settings rebuilt from synthesis (the base)
     - 28.30, 3.46, 34.60
     - base
   * - top tree a1
     - the top's tree and its roots sized by load among LVT buffers, 50 ps skew bound
     - 25.30, 2.50, 31.10
     - yes
   * - top tree a2
     - a1 and power recovery in setup repair
     - 25.30, 2.49, 31.10
     - no: the layout tool took the recovery back where it cost slack, and a slack-spending setting raised the SLVT cells from 1,327 to 4,396
   * - top tree a3
     - a1 with SLVT barred from setup repair
     - not measured
     - no: SLVT then entered placement, and the insertion rose to 591 ps
   * - slice tree a2
     - the slice's tree sized by load among RVT buffers, leaf clusters of 56 sinks within 60 um
     - 27.60, 3.34, 33.70 (with the base top)
     - yes
   * - slice tree a1, a3
     - clusters of 48 and of 64 sinks
     - 27.70, 3.34, 33.80 and 27.70, 3.38, 33.80
     - no
   * - both trees
     - top tree a1 and slice tree a2 together
     - 25.20, 2.51, 30.80
     - yes
   * - gating a6
     - the slice's pool and victim pointers behind a gate of their own, the slice's synthesis weighing power on its ports' switching, the top's synthesis giving gates to its synchronous-reset registers
     - 21.40, 2.58, 25.90
     - yes
   * - gating a5
     - a6 and power weight in the top's synthesis as well
     - not measured
     - no: the route step stopped on a port register 61 ps from the clock's mean, and a shared gate's enable missed setup by 46.8 ps
   * - top-25a
     - a6 with the spare cells and the top's tree roots from ``BUFx6f`` up
     - 21.70, 2.53, 26.30
     - yes
   * - top-25
     - top-25a with the routed ECO's setup aim raised from 10 to 25 ps
     - 21.70, 2.53, 26.30
     - first candidate, not signed off
   * - top-27
     - top-25 with the function registers beside the mask, the hold ECO keeping setup paths, and ``reg_ack`` held low by the reset synchronizer
     - 21.80, 2.61, 26.50
     - release

The top's tree had one ``BUFx12`` LVT on the net of each of its 1,538 inferred clock gates, each driving the eight registers of one gate within about 7 um, and 210 more that each drove a single buffer, padding the short branches to the 25 ps skew bound. The tree ran 17 to 21 levels, because unit gates with wide subtrees (the AXI master's gate with 3,055 sinks over 500 um, the merges over up to 265 um) are reached about 297 ps before their last register and the rest of the tree was padded to match. Sized by load with a 50 ps bound, the tree fell from 6.96 to 4.40 mW at full load and from 1.82 to 0.93 mW idle, and the insertion at SS from 644 to 530 ps. Below 50 ps the builder pads the short branches again, about 50 ps of insertion. The port registers of the south margin then stand nearest their 50 ps limit at the fast corners, and one of them, placed away from its gate's other registers, missed it there until run top-26.

In the slice, 341 of the tree's 413 ``BUFx12`` sat one on each inferred gate's net. The part of the tree below the entry gate (48 cells a slice, 3.70 of its 4.79 mW) drives 341 gate clock pins and 245 flops whenever the entry gate is open, 71 % of cycles at full load, so sizing alone took only 15 % off the slice's tree. At full load the slice's gates stopped 90 % of flop clock edges, but 88 % of the edges that they let through reached a flop that kept its value. The largest groups were the victim pointers (128 flops a slice) and the sub-bitmap pool (64), which held 99.7 % of their edges, 0.77 and 0.41 mW over eight slices, and the clock pins of the eviction buffer's 272 word gates, 1.73 mW. Synthesis gave the pool and pointers no gate in any setting, because each has enables of one or two bits, so the RTL puts them behind one gate, ``u_state_gate``, opened by the registered reset, a page record in the compare stage or a released sub-bitmap. With power weighed on the slice's port switching in the workload run, synthesis shares 56 gates where it had 341, which took the clock pins of the word gates with them. At the top, the reset pins' path exceptions kept every enable behind a synchronous reset as a multiplexer in synthesis, so about 700 configuration and pointer bits of the AXI master, the register block and the ingest were clocked on every cycle of the AXI gate. Synthesis now times those pins by their input delay alone. The layout and every check read the constraints as written.

The top's repair buffers did not move (17,731 in the base, 16,878 in top-25a). Of 17,484 in the top tree's first run, 9,327 repair slew and capacitance, 5,400 rebuffer setup paths and 1,961 are rebuilt logic. After global routing the layout tool buffers 8,545 nets that run into or over the slices, to sharpen their edges, with 9,416 buffers, and no setting that was tried changes that. Their places are the vertical channels (4,416), the north margin (3,973), the south margin (3,777), the central channel (3,088) and the west and east ends. Buffer trees planned for the eviction and BIST buses in place of the repair's were not tried.

Spare cells and scan
--------------------

The top holds 16 clusters of 22 spare cells with two tie cells each, 384 cells, placed after the chains are stitched where the top's logic stands (the dispatch queues and ingest in the south margin, the eviction buffers and merges, the AXI master in the north margin) and out of gcells that a trial global route found full. ``make check-floorplan-top`` passed with every spare flop off the chains, ``make check-floorplan-top-spare-bad`` failed as it must on a chain list with a spare flop stitched in, ``make scan-shift-top`` passed through all 45 chains with the spares in place, and ``make equivalence-top`` proved the placed top equal to its synthesized netlist register by register, the spare flops taking no part. The spare cells add no measurable power in the breakdown's ``spare`` class.

Not checked, and weaknesses
---------------------------

- The slice's new gate is proved only against the changed RTL. A proof of the placed slice against release 1.1's RTL, with the project's job in a copy of release 1.1's sources, ended without a verdict (no relation found between the registers, 384 compare points left), also with the control rule off and without hints. The bench passes on the changed RTL and netlists, and the gate's enable covers every term that writes those flops, by reading of the RTL.
- The top's synthesis drops the reset pins' path exceptions. Its own self-check called 22 of 263,270 logic points simulated, not proved. ``make equivalence-top`` proves the placed top against that synthesized netlist, and the sign-off command's equivalence check compares it with the RTL.
- The power check reads the constraints without propagated clocks, so slower clock slews at the flops are not priced.
- The top's global route overflows by 20 tracks in 19 gcells, more than release 1.1's 5 in 5: horizontal tracks in the south margin beside the write record pins and vertical ones where the channel between columns 2 and 3 meets the central channel. The detailed route closes them.
- The function mask stands in the north margin at its west end, beside the register decode, and not at the ingest as the floorplan plan has it. A region that held the mask at the ingest overflowed the south margin (run top-26). The skid buffer's function registers are kept beside the mask by a step after global placement, so their input paths from the south pins are long; they meet timing with the rest.
- The routed hold ECO's list of kept cells rests on a setup threshold (80 ps) above the largest gap seen between the ECO's own timing and sign-off's (about 20 ps) plus one delay cell (45 ps). A path above it can still lose a delay cell's delay at SS, which flat timing and sign-off would show.
- The bench's bring-up holds ``reg_rst_n`` for two or three ``reg_clk`` edges where the Interface asks for four cycles. ``reg_ack`` is now held low by the synchronizer's output; other outputs of the ``reg_clk`` domain (``reg_rdata``) can still show a start value until the third edge, which no check reads. A synchronizer cleared by the pin at once is refused by the sign-off command's crossing check.
- The slice FIFO's ``busy`` stuck at 0 still survives as a mutant, as in releases 1.0 and 1.1.
- Buffer trees planned for the eviction and BIST buses were not tried; the top's repair buffers, 4.5 mW at full load, are the largest class that this release leaves as it was.
- Layout runs of the same settings differed by about 0.7 mW at the top between two placements of an unchanged top, so single differences below that are not told apart.
