Top hold repair (run top-19)
============================

The routed top of top-18 held 6,279 hold buffers, all BUFx2 and BUFx4 cells of regular threshold voltage. The ECO
put in 1,708 of them. The clock-tree step had already added 2,067 and the global-route step 2,504, each repairing
to the 10 ps hold margin on estimated wires.

Cause
-----

The buffers were traced forward to the register pins that they feed, and each of these ends was timed at FF on the
extracted wires with and without the delay of its buffers. Of the 3,171 register ends, 2,821 were scan inputs. Only
627 ends would have missed hold without their buffers, and 1,710 would still have met it by 10 ps or more.

The scan hops that miss are those between flops of different clock gates. A hop inside one gate shares the tree down
to the gate, so the early and late derates cancel on almost all of its clock path. A hop between gates shares only
the tree above them, and the 5 % derates on the rest of about 320 ps of insertion cost up to 30 ps of hold. All but
0.5 % of the top's scan flops sit behind a clock gate, and the chains are stitched by location, so most hops cross
gates.
Without hold buffers, on the final layout with the new repair and a 3 ps ECO margin:

.. list-table::
   :header-rows: 1

   * - scan hop
     - hops
     - median slack (ps)
     - under 0 ps
   * - both flops behind one clock gate
     - 4,850
     - 26.2
     - 0
   * - flops behind different clock gates
     - 8,359
     - 19.4
     - 506

Three things in the repair multiplied the count. It ran at three stages, each to 10 ps. By default it also padded
ends that already met the margin, by up to about 10 ps more. Tried on one routed database before its hold ECO with a
3 ps margin, it put in 438 buffers for 2 failing ends and left +10.2 ps, against 2 buffers and +3.6 ps when it pads
only the ends that miss. Last, the stages before routing judge hold on estimated wires. Against the routed timing of
the same cells, ends under 20 ps read within half a picosecond at the median at the global-route step, but single
ends read up to 27 ps worse or 33 ps better there. A margin before routing therefore pads many ends that routing
would have met, and still misses others.

Change
------

The hold repair now pads only the ends under its margin, and may choose the kit's delay cells HB1xp67 to HB4xp67 of
regular threshold voltage. These stay barred for every other step because of their weak drive. At SS they leak 0.5
to 0.7 nW against 1.9 nW for BUFx2, and at FF they give 16 to 43 ps against 15 ps. Before routing the margin is
0 ps, and the routed ECO keeps 6 ps. The slice keeps its own repair, and its steps rewrote the same database.

Chains stitched gate by gate were also tried, with the flops of each clock gate in a row and the gates in the order
of the walk. That moved flops apart and changed the placement: the global route's overflow rose to 10,891, routed
setup at SS fell to -6.9 ps, and the global-route step still padded 1,776 ends. The stitch was left as it was.

Margin of the routed ECO
------------------------

The margin comes from the difference between the ECO's timing (extracted wires, fast corner alone, the flow's
constraints) and the sign-off command's hold slack at FF, the least over its three modes, compared end by end on the
same layout.
Positive values are ends that the ECO reads better than sign-off does.

.. list-table::
   :header-rows: 1

   * - layout
     - ends compared
     - median (ps)
     - 95th percentile (ps)
     - 99th percentile (ps)
     - largest (ps)
     - least sign-off slack among them (ps)
   * - top-18, ends under 25 ps
     - 6,666
     - +0.56
     - +1.07
     - +1.37
     - +2.72
     - +14.1
   * - new repair, 3 ps ECO margin, ends under 10 ps
     - 358
     - +0.65
     - +2.20
     - +3.05
     - +5.47
     - +2.1
   * - new repair, 6 ps ECO margin, ends under 10 ps
     - 266
     - +0.76
     - +2.23
     - +3.05
     - +5.47
     - +4.4

The delay cells make the ECO read a little more optimistically than buffers did. The margin is set at 6 ps, above
the largest difference seen at an end under 10 ps, so that an end which the ECO leaves at its margin still meets
hold at sign-off. The worst end at sign-off (``u_axi_master.beat[0][114]``, scan input) is that largest difference,
read at +9.9 ps by the ECO and +4.4 ps by sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-18
     - new repair, 6 ps ECO margin
   * - hold cells put in at the clock-tree step
     - 2,067
     - 621
   * - hold cells put in at the global-route step
     - 2,504
     - 274
   * - hold cells put in by the ECO
     - 1,708
     - 167
   * - hold cells in the final layout
     - 6,279 (4,371 BUFx2, 1,907 BUFx4, 1 BUFx2 LVT)
     - 1,062 (1,012 delay cells, 49 BUFx2 and BUFx4, 1 BUFx2 LVT)
   * - leakage of the hold cells at SS
     - 7.27 uW
     - 0.35 uW
   * - nets routed again by the hold ECO
     - 3,377
     - 348
   * - SLVT cells in the top
     - 9,723
     - 7,489
   * - leakage of the top's own cells at SS
     - 870 uW
     - 632 uW
   * - global-route overflow
     - 8,624 in 2,867 gcells
     - 8,446 in 2,786 gcells
   * - hold, sign-off
     - +14.1 ps
     - +4.4 ps
   * - setup, sign-off
     - +8.1 ps
     - +36.7 ps
   * - flat timing, hold at FF and setup at SS
     - +11.1 ps, +11.8 ps
     - +6.1 ps, +38.5 ps
   * - idle standard-cell power at SS
     - 17.8 % (5.23 of 29.40 mW)
     - 16.2 % (4.61 of 28.40 mW), still failed

The hold cells' own leakage is too small to move idle power. The gain came with the setup repair, which now meets
setup by more on 2,234 fewer SLVT cells. The link was not traced end by end. Hold buffers that the repair before
routing put on paths that setup repair also works on are the likely one.

The whole sign-off of the top passed every check of the layout, timing included, and failed two. ``levels`` failed
because the slice's steps ran again when the shared repair script changed, and wrote the same layout into a GDS with
a new date, which the slice's sign-off has not judged. ``record`` failed because cell area and setup slack moved by
more than 2 % from runs/signoff.csv, and because power counted the top alone (14.6 mW) once the slices' own run no
longer stood for their GDS. With the slices' 15.2 mW each it would read 136.3 mW against the recorded 136.9 mW.
Both need the slice's sign-off run again and the top's with ``--record``, which were not run. Idle power still
misses the 15 % limit. Most of the 50 buffers left among the hold cells (47) come from the hold pass inside the
setup repair, which does not use the delay cells.
