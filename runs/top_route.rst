Top, clock tree, routing, ECO, GDS and whole sign-off (top-18)
===============================================================

The top was taken from its placement through the clock tree, global routing, detailed routing, an ECO on the routed
database, fill, extraction at each corner and the GDS merge with the routed slices, on the frozen RTL (the idle clock
gates and the later change to the AXI master's gate enable) and on the routed slice's own views.

Global route and detailed route
-------------------------------

The global route after the tree still reports overflow at the 0.3 layer adjustment (top-17 and its reruns: 4,603 to
8,624 in about 2,000 to 2,900 gcells, all of it in the central channel next to each column's eviction pins), so the
route step was let through with the trial allowance. The detailed router closed it in 12 seconds and nine
iterations, with no violation left and no antenna fault::

   Completing 100% with 4324 violations.
   Completing 100% with 904 violations.
   Completing 100% with 370 violations.
   Completing 100% with 115 violations.
   Completing 100% with 54 violations.
   Completing 100% with 1 violations.
   Completing 100% with 0 violations.

The global router's figure counts against capacity reduced by the layer adjustment, and the channels hold the
detailed route. The plan's rule of 60 % of the M4 and M6 tracks at every cut of the central channel is still missed
(``make channel-cuts``), and stays listed.

Clock tree
----------

The tree reaches each slice's clock pin early by the slice's own insertion delay (206.5 ps at the slow corner), so
that slice registers land within 12 to 20 ps of the top's mean arrival (limit 50 ps). The top's clock reads 543.5 ps
of insertion and 46.1 ps of skew at the slow corner.

ECO
---

The routed database is repaired in two scripted passes, setup with the slow corner alone and hold with the fast
corner alone, because with both corners loaded the fast corner takes the slow corner's clock latencies. Each pass
routes again only the nets of the cells that it changed.

On the final layout the setup pass routed 9 nets again and took the slow corner from -4.4 to +7.7 ps, and the hold
pass put in 1,708 hold buffers for 11 failing ends (the 10 ps hold margin reaches many near ones), routed 3,377 nets
again and took the fast corner from -3.5 to +14.3 ps, with no router violation. A first form of the ECO, which read
the extraction without writing and reading its SPEF and repaired with both corners loaded, re-sized 17,220 cells and
left -39 ps; that form was dropped. The last setup miss that the ECO could not reach, from ``axi_bvalid`` (500 ps of
input delay) to the enable of the AXI master's clock gate, which the tree clocks about 340 ps ahead of the registers,
was removed in the RTL (the term was redundant).

Power recovery after routing (low-threshold cells swapped back where slack allows, smaller tree buffers at the top)
was tried in a copy: it measured 16.2 % idle power on this layout against 17.8 %, and did not reach the 15 % limit,
so it is not in the flow.

Sign-off
--------

The slice's whole run, on the frozen RTL, ended in SIGNOFF PASS (slice-4), and then the top's::

   PASS  slack        54 of 54 items passed
           setup/func/SS 0.00808 ns, axi_wready to u_axi_master.axi_wlast
           hold/func/SS 0.035374 ns
   PASS  ir           2 of 2 items passed
           drop/VDD 1.3499 % (at most 2), drop/VSS 1.3437 % (at most 2)
   PASS  mutants      29 of 30 caught, 18 of 20 in control logic
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       build/signoff/dtu_slice/report.json says PASS
   SIGNOFF PASS sirente_dtu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

That run wrote the top's figures into runs/signoff.csv (``--record``). The IR drop is the top's own with the slices
taken at their pins, fed at bumps of 16 um modelled as five points along each M9 strap; with one point a bump the
first run read 4.59 % on VDD, and M8 at half the M9 pitch took the rest under 2 %. The top is timed by the slices'
views; flat timing of both levels on the same layout (``make flat-timing``) meets setup by 11.8 ps and hold by
11.1 ps, every boundary and slice clock gate included.

What stays open: idle standard-cell power at 17.8 % of full load at SS against 15 % (``make idle-power``), the
plan's cut rule (``make channel-cuts``: 560 nets against 259 at the worst cut), and the rate with a quarter of
bitmap victims (R3-6). ``make signoff`` then ran once in a clean checkout, rebuilding both levels: the slice ended in SIGNOFF PASS, the
top in SIGNOFF PASS with 30 checks passed (its record now compared with runs/signoff.csv), and 16 of the 19 steps
passed. The steps that failed were ``channel-cuts`` and ``idle-power`` (the misses above, with the same figures) and
``outline``, which read the slice's abstract from the folder of the placed-slice views that a clean build no longer
writes. The path was corrected, and the check then passed on that build (28 of 28).
