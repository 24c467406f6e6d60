Top global route against its detailed route (top-20)
====================================================

The top of run top-18 was globally routed with a layer adjustment of 0.3 on M2 to M7 and reported 8,624 tracks of
overflow in 2,867 gcells, yet the detailed route closed it with no violation. This run finds where that overflow came
from, removes its cause, and sets the adjustment per layer so that the global route tells what the detailed route
will meet. Every figure is from the top's own build at 4 threads, on the routed slice's views.

Cause
-----

The router's congestion report of top-18, summed by region, put 6,583 tracks in the central channel, 1,813 in the
south margin and 228 in the vertical channels. All of the central overflow was horizontal and stood in four spots,
one per column, at the east end of each slice's port edge (x = 120 to 140, 240 to 262, 380 to 400 and 500 to 540 um),
which is where the slices' ``ev_`` pins were. At the worst cut (x = 255 um) the guides carried 560 nets:

.. list-table::
   :header-rows: 1

   * - nets at x = 255 um
     - count
   * - slice ``ev_`` pins to the column's eviction buffers
     - 200
   * - between unnamed cells, mostly the repair's buffers on the same wires
     - 305
   * - inside the eviction buffers
     - 29
   * - clock
     - 17
   * - record lanes and others
     - 9

By layer the same cut held 259 of 309 M2 tracks, 214 of 247 on M4 and 141 of 185 on M6. The eviction pins were on
the port edge on M5, so each of a column's 262 eviction wires dropped into the central channel and turned along it
to the vertical channel where its buffer stands. Every wire of the column crossed the cut at the east end of the pin
band, on top of the stream passing along the channel.

Changes
-------

The ``ev_`` pins now stand on the slice's east edge, within 20 um of the port edge, on M4. Their wires leave sideways
straight into the vertical channel and never enter the central channel. The slices stand on the top's 0.27 um rows,
which are not a multiple of the 48 nm M4 pitch, so in both rows the slices' M4 tracks lie 6 nm above the kit's
top-level M4 tracks. The detailed router found no access point on any of the 1,048 eviction pins and stopped. Wider pins do not help in
ASAP7: a 48 nm pin breaks M4's width table, and a 120 nm pin passed the slice but left a RECTONLY marker at each of
the 1,048 joints with the top's 24 nm wires. The top's M4 tracks are therefore laid at an offset of 18 nm instead of
12 nm, which puts them on the slices' grid in both rows.

With the central channel emptied, the remaining overflow lay in the vertical channels and the margins, where the
detailed route filled more tracks than the 0.3 adjustment allowed and closed clean. The adjustment of each layer is
now the share of its tracks that via landings take in a gcell of the top's own area, averaged over the routed top
and rounded up to 0.05 (``scripts/layer_density.py`` on the routed DEF). Fixed metal of the power grid is not added,
because the global router already takes it off the capacity (at no adjustment M2 keeps about three quarters of its
tracks beside the rails, M5 and M6 about 87 % and 85 % beside the straps).

.. list-table::
   :header-rows: 1

   * - layer
     - via landings per gcell, share of tracks (mean)
     - 90th percentile
     - adjustment
   * - M2
     - 0.28
     - 0.81
     - 0.30
   * - M3
     - 0.22
     - 0.63
     - 0.25
   * - M4
     - 0.13
     - 0.42
     - 0.15
   * - M5
     - 0.06
     - 0.25
     - 0.10
   * - M6
     - 0.04
     - 0.11
     - 0.05
   * - M7
     - 0.01
     - 0.00
     - 0.05

The repair after the global route routes its changed nets incrementally and left 14 to 16 gcells over by one track
each. A full route of every net after the repair brings this to 4, so the step ends with one.

Global route against detailed route
-----------------------------------

Each row is a whole top build from synthesis through the global route, and through the detailed route, ECO and
extraction where a detailed-route figure is given. Overflow is in tracks, summed by region from the congestion
report. Setup is at the slow corner and hold at the fast corner, from the layout tool's final reports after the ECO.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow, tracks in gcells
     - central / south / north / vertical channels
     - detailed route, violations at the first pass, passes, at the end
     - wire length (um), router time (s)
     - setup / hold (ps)
   * - top-18
     - as signed off, 0.3 on every layer
     - 8,624 in 2,867
     - 6,583 / 1,813 / 0 / 228
     - 5,090, 9, 0
     - 707,318, 18.7
     - +7.7 / +14.3
   * - A
     - ``ev_`` pins on the east edge
     - 1,239 in 705
     - 16 / 438 / 5 / 780
     - not routed, pins off the top's M4 tracks
     -
     -
   * - B
     - A, vertical-channel junctions not held to 25 %
     - 1,088 in 728
     - 0 / 571 / 108 / 409
     - stopped, no access point on 1,048 slice pins
     -
     -
   * - C
     - B with 0.12 um eviction pins
     - 1,335 in 916
     -
     - 0 at the router, 1,048 RECTONLY markers at the pins
     - 11.2
     - -5.0 / +12.9
   * - D
     - B with the top's M4 tracks on the slices' grid
     - 3,049 in 1,390
     - 3 / 337 / 1,781 / 928
     - 4,962, 7, 0
     - 667,626, 29.4
     - +29.5 / +13.1
   * - E
     - D with the junctions held again
     - 1,168 in 734
     - 3 / 604 / 1 / 560
     - 4,517, 6, 0
     - 696,949, 14.7
     - +3.3 / +10.5
   * - F
     - E with the adjustment per layer
     - 14 in 13
     - 0 / 9 / 1 / 4
     - not routed
     -
     -
   * - top-20
     - F with a full route after the repair
     - 4 in 4
     - 0 / 4 / 0 / 0
     - 4,484, 8, 0
     - 689,989, 19.2
     - +6.2 / +12.9

The first pass of the detailed router met between 4,484 and 5,090 violations in each run that reached it and closed
them all, whether the global route reported 8,624 tracks of overflow or 4. At 0.3 on every layer the global route thus
foretold nothing about the detailed route. On the layout of run E, the global route alone (without repair) gave this
by layer:

.. list-table::
   :header-rows: 1

   * - adjustment
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - overflow
   * - 0.3 on every layer
     - 161
     - 229
     - 245
     - 172
     - 143
     - 156
     - 1,106
   * - per layer, as above
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2

The detailed route of run D filled, at the fullest cut of each channel, 63 % of the central channel's M4 tracks and
54 % of its M6, and up to 65 % of M3, 76 % of M5 and 60 % of M7 in the vertical channels next to the centre, with no
violation. The 0.3 adjustment allowed 70 % on each.

With the pins moved, ``make channel-cuts`` counts 390 nets at the worst cut (x = 231 um) on the central channel's
741 horizontal tracks (53 %: M2 157 of 309, M4 152 of 247, M6 94 of 185), against 560 (76 %) at x = 255 um in top-18.

Variants not taken
------------------

.. list-table::
   :header-rows: 1

   * - variant, on top-20 unless named
     - overflow
     - why not taken
   * - M2 at the kit's 0.25 instead of its measured 0.30
     - 1 in 1
     - below the measurement, and still not zero
   * - the same with the junctions of the vertical channels not held
     - 230 in 148
     - worse; in run D the same setting crowded the west end of the north margin with the function mask's 256
       registers
   * - central channel held to 35 % instead of 25 %
     - 42 in 35
     - the south margin takes the overflow, although setup at the global route improves to -2.7 ps
   * - the same with M2 at 0.25
     - 6 in 6
     - no better
   * - south margin held to 40 % in placement
     - 268 in 214
     - 253 of it in the south margin, and setup at the global route falls to -87.8 ps
   * - the 11,676 nets over 20 um kept off M2 (global route alone)
     - 13, against 4 without
     - M2 falls from 29.6 % to 17.6 % of its capacity but keeps its 3 tracks over, and M4 takes 10

What remains
------------

The global route of top-20 still leaves 4 tracks over in 4 gcells, all in the south margin beside the ingest and
the dispatch queues (x = 109, 141 and 260 um), where the ingest's record lanes run to the queues along the margin
(395 nets cross x = 255 um there, 60 % of its tracks). The route step therefore still stops without
``ALLOW_ROUTE_CONGESTION=1``, and ``make signoff`` keeps the allowance. The residue moved by up to 6 tracks between
settings that differ only slightly, so the route step's guard is not yet a stable gate. Placing the dispatch queues
beside their columns, as the floorplan section intends, is the next step.

Sign-off
--------

The slice with its new pins was routed to GDS with no router violation and ended in SIGNOFF PASS (slice-5, setup
+105.3 ps, hold +10.8 ps). The top's whole sign-off on this layout passed 29 checks and failed one::

   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       17 of 18 items passed
           fail wire_length_um: 6.91e+05, recorded as 7.0855e+05 (within 1.42e+04)
   SIGNOFF FAIL sirente_dtu (not signed off): 29 passed; failed: record

Its setup slack is +10.2 ps and its hold slack +13.4 ps. The wire is 2.5 % shorter than the recorded 708,550 um
because the eviction wires no longer run along the central channel, so the routing figures were recorded again with
``--only routing --record``. The whole run was not repeated after that. Flat timing, idle power and the other
project checks were not run again on this layout.
