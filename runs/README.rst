Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV and 30 ps of setup uncertainty. Placed and global-route figures rest on ideal clocks or estimated parasitics and are estimates, and the routed slice is timed by the sign-off command on extracted parasitics with its clock tree. Hold is given at the fast corner (FF) where it was timed. The SRAM has a typical-corner timing view only, derated by 10 %, so every figure on a path through it is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - slice-1
     - ``dtu_slice``
     - placement
     - +72.7
     - 0
     - not timed
     - one cell edge at a trial global route
     - 
     - 14,541 placed (13,455 synthesized), 52.3 % utilization
     - ``slice_first_placement.rst``
   * - top-1
     - ``sirente_dtu``
     - global route
     - -91.5 (placed), -253 (global route)
     - -32.8 (placed)
     - not timed
     - congestion on about 5 % of the die, cuts up to 646 nets against 260
     - 
     - 48,151 synthesized, over the 48,000 limit
     - ``top_first_placement.rst``
   * - top-2
     - ``sirente_dtu``
     - global route
     - +31.0 (placed), -92.0 (global route)
     - 0 (placed), -7.98 (global route)
     - not timed
     - 11,547 congested cells, cuts up to 584 nets against 260
     - 
     - 44,235 placed (35,482 synthesized)
     - ``top_size_revision.rst``
   * - top-3 to top-10
     - ``sirente_dtu``
     - global route
     - +65.0 to -1,017.8 (placed)
     - 
     - not timed
     - worst cut 584 to 937 nets against 260 in every variant
     - 
     - 21,977 to 35,482 synthesized
     - ``top_channel_experiments.rst``
   * - slice-2
     - ``dtu_slice``
     - routed, GDS and whole sign-off
     - +93.6 (extracted)
     - 0
     - +10.6 ps at FF
     - none at global route
     - 0 router, 0 beyond stock blocks
     - 15,284 placed, 53.1 % utilization
     - ``slice_route.rst``
   * - top-11 to top-17
     - ``sirente_dtu``
     - global route
     - -117.8 to 0 (global route)
     - 
     - not timed
     - 72,914 falling to 4,603 gcell overflow (top-17); central channel still over
     - 
     - 32,623 synthesized (top-17)
     - ``top_channel_room.rst``
   * - slice-3
     - ``dtu_slice``
     - routed, GDS and whole sign-off
     - +63.6 (extracted)
     - 0
     - +11.0 ps
     - none at global route
     - 0 router, 0 beyond stock blocks
     - 15,271 placed, 53 % utilization, 119.664 x 117.180 um
     - ``slice_outline.rst``
   * - slice-4
     - ``dtu_slice``
     - routed, GDS and whole sign-off, SIGNOFF PASS
     - +106.0 (extracted)
     - 0
     - +10.5 ps
     - none at global route
     - 0 router, 0 beyond stock blocks
     - 13,393 synthesized, 52.2 % of the core, 119.664 x 117.180 um
     - ``top_route.rst``
   * - top-18
     - ``sirente_dtu``
     - routed, ECO, GDS and whole sign-off
     - +8.1 (extracted)
     - 0
     - +14.1 ps
     - 8,624 reported at global route, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 33,157 synthesized, die 535.680 x 267.840 um
     - ``top_route.rst``
   * - top-19
     - ``sirente_dtu``
     - routed, ECO, GDS and whole sign-off
     - +36.7 (extracted)
     - 0
     - +4.4 ps
     - 8,446 at global route, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 1,062 hold cells against 6,279 in top-18
     - ``top_hold_repair.rst``
   * - slice-5
     - ``dtu_slice``
     - routed, GDS and whole sign-off, SIGNOFF PASS
     - +105.3 (extracted)
     - 0
     - +10.8 ps
     - none at global route
     - 0 router, 0 beyond stock blocks
     - 13,393 synthesized, eviction pins on the east edge
     - ``top_global_route.rst``
   * - top-20
     - ``sirente_dtu``
     - routed, ECO, GDS and whole sign-off
     - +10.2 (extracted)
     - 0
     - +13.4 ps
     - 4 at global route, in the south margin, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 33,184 synthesized, die 535.680 x 267.840 um
     - ``top_global_route.rst``
   * - slice-6
     - ``dtu_slice``
     - routed, GDS and whole sign-off, every check passed but the record, which was then renewed
     - +45.9 (extracted)
     - 0
     - +11.1 ps
     - none at global route
     - 0 router
     - 13,467 synthesized, all RVT
     - ``threshold_voltages.rst``
   * - top-21
     - ``sirente_dtu``
     - routed, ECO, GDS, every check but record, goals and levels passed over three sign-off runs
     - +2.4 (extracted)
     - 0
     - +13.2 ps
     - 8,965 reported at global route, closed by the detailed route
     - 0 router
     - 33,318 synthesized on RVT, SLVT 2.1 % after repair
     - ``threshold_voltages.rst``
   * - top-22
     - ``sirente_dtu``
     - routed, ECO, GDS and whole sign-off, SIGNOFF FAIL (slack, clocks); not kept
     - -6.9 (extracted)
     - 
     - 
     - 12,546 at global route, closed by the detailed route
     - 0 router
     - own clock trunk on the top-18 inputs
     - ``top_clock_trunk.rst``
   * - rate-1
     - bench
     - ``+test=rate_envelope`` on the RTL of 3103840
     - 
     - 
     - 
     - 
     - 
     - 1.0000, 1.0000, 0.9994, 0.9442, 0.6476 writes a cycle at f = 0, 1/8, 1/5, 1/4, 1/2
     - ``release_1_0.rst``, Interface section Sustained rate
   * - slice-7
     - ``dtu_slice``
     - routed, GDS and whole sign-off from a clean checkout, SIGNOFF PASS
     - +51.4 (extracted)
     - 0
     - +10.2 ps
     - none at global route
     - 0 router, 0 beyond stock blocks
     - 13,508 synthesized, all RVT
     - ``release_1_0.rst``
   * - top-23
     - ``sirente_dtu``
     - routed, ECO, GDS and whole sign-off from a clean checkout, SIGNOFF PASS, release 1.0
     - +64.3 (extracted)
     - 0
     - +0.8 ps
     - 5 in 5 gcells at global route, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 33,463 synthesized, die 535.680 x 267.840 um
     - ``release_1_0.rst``
   * - eco-1
     - ``sirente_dtu`` (ECO)
     - functional ECO of release 1.1 on top-23's routed database, GDS and whole sign-off from a clean checkout, SIGNOFF PASS with ``frozen`` applying
     - +35.7 (extracted)
     - 0
     - +1.8 ps
     - incremental route on top-23's layout
     - 0 router, 0 beyond stock blocks
     - 605 added (463 of the edit, 6 clock buffers, 136 repair buffers; fill not counted), 0 moved, 1,593 nets rerouted
     - ``release_1_1.rst``
   * - top-24
     - ``sirente_dtu``
     - routed, new base of release 1.2 from release 1.1's folded RTL with release 1.1's flow settings (power 28.30 mW full load and 3.46 mW idle at SS)
     - +14.6 (extracted)
     - 0
     - +5.2 ps
     - 1 in 1 gcell
     - 0 router
     - 53,306 placed, 33,259 synthesized
     - ``release_1_2.rst``
   * - slice-8
     - ``dtu_slice``
     - routed, GDS and whole sign-off from a clean checkout, SIGNOFF PASS, release 1.2 (tree sized by load, power-weighted synthesis, gate for the pool and victim pointers)
     - +55.3 (extracted)
     - 0
     - +9.5 ps
     - none at global route
     - 0 router, 0 beyond stock blocks
     - 13,407 synthesized, 16,112 placed, all RVT
     - ``release_1_2.rst``
   * - top-25a
     - ``sirente_dtu``
     - routed, whole sign-off from a clean checkout of 7dc5cb9: SIGNOFF FAIL on port-register skew at TT and FF, the record and the slice's verdict; flat setup -4.2 ps (power 21.70 mW full load, 2.53 mW idle at SS)
     - +10.4 (extracted)
     - 0
     - +0.4 ps
     - 29 in 23 gcells, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 53,989 placed (384 spare), 32,753 synthesized
     - ``release_1_2.rst``
   * - top-25b
     - ``sirente_dtu``
     - routed, stopped after the route step: the ECO's port-register clock step estimated parasitics from the placement ahead of hold repair
     - +16.4 (extracted)
     - 0
     - -12.0 ps
     - 29 in 23 gcells
     - not read
     - as top-25a
     - ``release_1_2.rst``
   * - top-25
     - ``sirente_dtu``
     - routed, GDS and whole sign-off in the release run of 1.2, SIGNOFF OPEN on port-register skew at TT and FF; flat setup -3.9 ps (power 21.70 mW full load, 2.53 mW idle at SS, 26.30 mW at TT)
     - +10.4 (extracted)
     - 0
     - +0.4 ps
     - 29 in 23 gcells, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 53,989 placed (384 spare), 32,753 synthesized, die 535.680 x 267.840 um
     - ``release_1_2.rst``
   * - top-26
     - ``sirente_dtu``
     - routed, the top's sign-off and the project's checks in a working build: the skid buffer's function registers beside the function mask, the hold ECO keeping the cells of setup paths, ``reg_ack`` held low by the reset synchronizer; port skew passed at every corner; two wider placement moves and a synchronizer cleared by the pin were dropped
     - +38.9 (extracted)
     - 0
     - +2.3 ps
     - 20 in 19 gcells, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 54,539 placed (384 spare), 32,521 synthesized
     - ``release_1_2.rst``
   * - slice-9
     - ``dtu_slice``
     - routed, GDS and whole sign-off from a clean checkout of 83c0862, SIGNOFF PASS, and ``--release`` PASS; layout and views those of slice-8
     - +55.3 (extracted)
     - 0
     - +9.5 ps
     - none at global route
     - 0 router, 0 beyond stock blocks
     - 13,407 synthesized, 16,112 placed, all RVT
     - ``release_1_2.rst``
   * - top-27
     - ``sirente_dtu``
     - routed, GDS and whole sign-off in the release run of 1.2 (83c0862), SIGNOFF PASS, 0 of 24 steps failed, ``--release`` PASS; flat timing +27.5 ps setup and +2.3 ps hold (power 21.80 mW full load, 2.61 mW idle at SS, 26.50 mW at TT)
     - +38.9 (extracted)
     - 0
     - +2.3 ps
     - 20 in 19 gcells, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 54,539 placed (384 spare), 32,521 synthesized, die 535.680 x 267.840 um
     - ``release_1_2.rst``
   * - eco-2 to eco-4
     - ``sirente_dtu`` (release 1.3 change)
     - metal-only edit routed on the release 1.2 top; eco-2 and eco-3 missed setup (-115.9 and -177.9 ps, rst_n to ``u_registers.own_data[4]`` across clusters), eco-4 met
     - +24.7 (eco-4, flow timing)
     - 0
     - +6.2 ps (eco-4)
     - incremental route
     - 0 router
     - 0 added, 0 moved; 52 nets rerouted (eco-4)
     - ``release_1_3.rst``
   * - slice-10, eco-5
     - both (release 1.3)
     - release run of ae40dfa from a clean checkout: SIGNOFF PASS at both, 0 of 35 steps failed, ``--release`` PASS; frozen base layers and M8, M9, V7 to V9 unchanged; flat +24.7 ps setup, +0.1 ps hold
     - +36.8 (extracted)
     - 0
     - +2.4 ps
     - 20 in 19 gcells in the base, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 0 added, removed, resized or moved; 52 nets rerouted; 18 spares used
     - ``release_1_3.rst``
   * - slice-10r, eco-5r
     - both (release 1.3)
     - rebuild of ae40dfa from a clean checkout without the specification's lock beside it (lock not applicable), for release 1.3's digests: SIGNOFF PASS at both, 0 of 35 steps failed; every figure of both configurations equal to the release run's record, all 8 generated tables equal to those of the release run, the same tool versions
     - +36.8 (extracted)
     - 0
     - +2.4 ps
     - 20 in 19 gcells in the base
     - 0 router, 0 beyond stock blocks
     - as eco-5
     - ``release_1_3_digests.txt``
   * - top-28
     - ``sirente_dtu`` (release 1.4 trial)
     - routed; the folded top of release 1.4 with the router's noise cures off in every repair of the top, no planned repeater
     - +47.2 (flow timing)
     - 0
     - +10.0 ps
     - 2 in 2 gcells
     - 0 router
     - 10,876 in the repair and hold classes (release 1.3: 20,283)
     - ``release_1_4.rst``
   * - top-29
     - ``sirente_dtu`` (release 1.4 trial)
     - routed; top-28 with the planned repeaters of ``scan_en`` and ``test_mode`` (26)
     - +13.3 (flow timing)
     - 0
     - +5.1 ps
     - 2 in 2 gcells, south margin beside the write pins
     - 0 router
     - 10,347 in the three classes; cell area 8,253 um2
     - ``release_1_4.rst``
   * - top-30, top-30a to top-30c
     - ``sirente_dtu`` (release 1.4 trials)
     - global route; top-29 with the south margin over the write pins at 40 % density (top-30); with blockages at the vertical channels' margin ends as well (top-30a), with the north margin over the AXI pins at 50 % (top-30b), with 200 rounds for the last full route (top-30c)
     - -3.2, -7.2, -1.9, -3.2 (global route)
     - 
     - 
     - 1 in 1, 12 in 12, 13 in 12, 1 in 1
     - 
     - 
     - ``release_1_4.rst``
   * - top-31
     - ``sirente_dtu`` (release 1.4 candidate)
     - routed from a clean copy of the tree at top-30 in a whole ``make signoff``, stopped after the route: hold missed by 2.1 ps at SS from ``wr_addr[38]`` into the skid buffer
     - +25.1 (flow timing)
     - 0
     - -2.1 ps at SS, +6.1 ps at FF
     - 1 in 1 gcell
     - 0 router
     - 9,352 repair, 26 repeaters, 1,680 hold
     - ``release_1_4.rst``
   * - top-32
     - ``sirente_dtu`` (release 1.4 trial)
     - routed; top-31 with the ECO's setup pass padding the ends that miss hold at SS alone
     - +25.3 (flow timing)
     - 0
     - +9.8 ps at SS, +6.1 ps at FF
     - 1 in 1 gcell
     - 0 router
     - 1 hold buffer more than top-31
     - ``release_1_4.rst``
   * - slice-11, top-33
     - both (release 1.4, first release run)
     - release run of 4c8ca4c from a clean checkout beside the specification's lock: SIGNOFF PASS for the slice, SIGNOFF FAIL for the top on ``record`` alone (release 1.2's figures), 1 of 32 steps failed; ``make doc-tables`` stopped at a chain through a ``CKINVDCx20``
     - +20.5 (extracted)
     - 0
     - +1.6 ps FF, +1.1 ps SS
     - 1 in 1 gcell, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - 45,291 placed (384 spare, 26 repeaters), 32,653 synthesized; cell area 8,289.3 um2
     - ``release_1_4.rst``
   * - slice-12, top-34
     - both (release 1.4)
     - release run of c63a1fc from a clean checkout beside the specification's lock: SIGNOFF PASS at both, 0 of 32 steps failed, ``--release`` PASS at both, handoff-check 49 passed; flat timing +9.7 ps setup and +1.8 ps hold (power 20.40 mW full load, 2.30 mW idle at SS, 24.90 mW at TT)
     - +20.5 (extracted)
     - 0
     - +1.6 ps FF, +1.1 ps SS
     - 1 in 1 gcell, closed by the detailed route
     - 0 router, 0 beyond stock blocks
     - as top-33
     - ``release_1_4.rst``
   * - xt-1
     - both and flat (release 1.4)
     - crosstalk check on the release run's build of c63a1fc, before any change: every level fails
     - -416.1 top, -35.3 slice, -310.5 flat, with neighbours counted
     - 
     - -27.3 ps FF, -41.5 ps SS at the top with neighbours counted
     - 
     - 
     - 4,690 top and 828 slice nets over their glitch margin at SS
     - ``crosstalk.rst``
   * - xt-2
     - top and flat (release 1.3)
     - crosstalk check on the rebuild whose top is eco-5r, with the slice of xt-1
     - -295.6 top, -257.1 flat, with neighbours counted
     - 
     - -36.7 ps FF at the top with neighbours counted
     - 
     - 
     - 7,892 top nets over their glitch margin at SS
     - ``crosstalk.rst``
   * - top-35
     - ``sirente_dtu``
     - top-34's route and ECO again, with hold padded in each ECO pass under the coupled reading; not kept
     - -54.4 (sign-off), -524.8 with neighbours counted
     - 0.080
     - +4.7 ps (sign-off), no end below 0 with neighbours counted in func
     - 1 in 1 gcell
     - 
     - 467 more hold buffers; 9 pins over the slew limit
     - ``crosstalk.rst``
   * - top-36, xt-4
     - ``sirente_dtu``
     - route and ECO with the glitch screen, stronger drivers for every net over the flow's margin (3,507 cells) and crosstalk hold padding to 2 ps; sign-off passes every check but the record
     - +24.0 (sign-off), -290.0 with neighbours counted
     - 0
     - +5.1 ps FF, +22.6 ps SS (sign-off); with neighbours -0.9 ps top (2 ends), -11.2 ps flat (30 ends) at FF
     - 1 in 1 gcell
     - 0 router
     - cell area 8,582.8 um2; 4,231 top nets over their glitch margin at SS
     - ``crosstalk.rst``
   * - top-37
     - ``sirente_dtu``
     - padding to 6 ps, and 35 and 10 ps more at FF for ends launched from a slice or a port; ECO timing only
     - -38.5 (ECO)
     - 
     - 
     - 1 in 1 gcell
     - 
     - 3,293 padding buffers at FF
     - ``crosstalk.rst``
   * - top-38
     - ``sirente_dtu``
     - padding to 3 ps, 30 and 10 ps more; ECO timing only
     - -32.3 (ECO), -37.3 with every driver under 80 ps kept
     - 
     - 
     - 1 in 1 gcell
     - 
     - a 138.5 ps hold buffer on a merge chain net
     - ``crosstalk.rst``
   * - top-39
     - ``sirente_dtu``
     - as top-38 with every driver and net under 200 ps of setup slack kept during the padding; ECO timing only
     - +17.6 (ECO)
     - 
     - 
     - 1 in 1 gcell
     - 
     - 2,990 padding buffers at FF, 436 um2 of new cell area, past the area bound
     - ``crosstalk.rst``
   * - top-40, xt-5
     - ``sirente_dtu``
     - stronger drivers for clock-class nets alone (104 cells), padding to 2 ps with 25 and 10 ps more at FF, 200 ps kept; sign-off passes every check but the record, which the run then wrote
     - +14.8 (sign-off), -428.5 with neighbours counted
     - 0
     - +5.1 ps FF, +24.7 ps SS (sign-off); with neighbours +3.2 ps SS, -10.7 ps FF (8 top ends), -1.5 ps flat (2 ends)
     - 1 in 1 gcell
     - 0 router
     - cell area 8,470.8 um2; 4,673 top nets over their glitch margin at SS, 303 enables
     - ``crosstalk.rst``
   * - top-41, xt-6
     - ``sirente_dtu``
     - as top-40, with each ECO pass also reading hold under every mode's own constraints; sign-off parasitics and slack checks only
     - +14.7 (sign-off), -428.5 with neighbours counted
     - 0
     - +5.1 ps FF (sign-off); with neighbours -10.9 ps FF (8 top ends), -1.7 ps flat (1 end)
     - 1 in 1 gcell
     - 
     - 3 more registers padded
     - ``crosstalk.rst``
   * - top-42, xt-7
     - ``sirente_dtu``
     - as top-41, with the net into each padded pin free to take a buffer; sign-off parasitics and slack checks only
     - +5.2 (sign-off), -424.8 with neighbours counted
     - 0
     - +4.9 ps FF, +24.7 ps SS (sign-off); with neighbours +2.9 ps SS, +2.2 ps FF in func, -4.6 ps FF in shift (5 ends), -1.6 ps flat (1 end)
     - 1 in 1 gcell
     - 
     - 2,049 padding buffers; 4,696 top nets over their glitch margin at SS
     - ``crosstalk.rst``
   * - top-43, xt-8
     - ``sirente_dtu``
     - as top-42, with the slow pass's padding leaving 30 ps of setup and the fast pass keeping 70 ps at SS beyond the padding's delay; sign-off parasitics and slack checks, flat timing
     - +21.7 (sign-off), +10.0 flat, -436.8 with neighbours counted
     - 0
     - +5.0 ps FF, +24.6 ps SS (sign-off); with neighbours +4.5 ps SS, +2.1 ps FF in func, -4.2 ps FF in shift (5 ends), -0.3 ps flat (1 end)
     - 1 in 1 gcell
     - 
     - 2,034 padding buffers; 4,701 top nets over their glitch margin at SS, 302 enables
     - ``crosstalk.rst``
   * - xt-9
     - both and flat
     - clean-checkout ``make signoff`` of 87b9d20 beside the specification's lock: top equal to top-43, SIGNOFF PASS at both levels, 1 of 33 steps failed (``crosstalk``); flat timing +10.0 ps setup, +6.1 ps hold
     - +21.7 (sign-off), -436.8 with neighbours counted
     - 0
     - +5.0 ps FF (sign-off); with neighbours as xt-8
     - 1 in 1 gcell
     - 0 router, 0 beyond stock blocks
     - cell area 8,440.5 um2; buffer classes 13,086; power 20.50 mW full, 2.32 mW idle at SS
     - ``crosstalk.rst``
   * - top-44, xt-10
     - ``sirente_dtu``
     - the flow's extraction made as the sign-off run's; drivers sized to the check's glitch margins; a rule of double width and spacing on 389 clock-class victims; sign-off parasitics and slack checks
     - +26.3 (sign-off), -432.4 with neighbours counted
     - 0
     - +6.2 ps FF (sign-off); with neighbours +3.8 ps FF top, +1.6 ps flat
     - 1 in 1 gcell
     - 0 router
     - ruled wires drawn at the default width on M2 to M4; 4,531 top nets over their glitch margin at SS, 172 enables
     - ``crosstalk.rst``
   * - top-45, xt-11
     - ``sirente_dtu``
     - rule of double spacing alone, slice clock delay cell ``BUFx6f``; sign-off parasitics and slack checks, flat timing
     - +17.9 (sign-off), +14.1 flat, -333.2 with neighbours counted
     - 0
     - +6.1 ps FF (sign-off); with neighbours +2.5 ps FF top, +0.3 ps flat
     - 4 in 4 gcells
     - 0 router
     - 4,450 top nets over margin at SS, 131 enables, 0 clock pins
     - ``crosstalk.rst``
   * - top-46
     - ``sirente_dtu``
     - delay cell ``BUFx4``, the last one before each slice clock pin swapped to ``BUFx6f`` in the ECO; route step only
     - -13.3 (flow's final timing)
     - 
     - +6.4 ps FF (flow)
     - 1 in 1 gcell
     - 0 router
     - an ``HB2xp67`` padding cell of 135.5 ps at SS on ``u_ingest.entry_func[0][7]``
     - ``crosstalk.rst``
   * - top-47
     - ``sirente_dtu``
     - the fast pass checks each end's added hold slack against its setup slack; route step only
     - -13.3 (flow's final timing)
     - 
     - +6.4 ps FF (flow)
     - 1 in 1 gcell
     - 
     - the check read 30.9 ps of padding where the routed figure is 50.4 ps
     - ``crosstalk.rst``
   * - top-48, xt-12
     - ``sirente_dtu``
     - a third ECO pass at SS makes padding cells smaller in front of ends under 30 ps of setup; sign-off parasitics and slack checks, flat timing
     - +9.7 (sign-off), +8.1 flat, -431.1 with neighbours counted
     - 0
     - +6.4 ps FF (sign-off); with neighbours +3.7 ps FF top, -3.5 ps flat (3 ends)
     - 1 in 1 gcell
     - 0 router
     - buffer classes 14,065, over 14,000; 4,520 top nets over margin at SS
     - ``crosstalk.rst``
   * - top-49, xt-13
     - ``sirente_dtu``
     - as top-48 without the swap at the slice clock pins; sign-off parasitics and slack checks, flat timing
     - +12.7 (sign-off), +9.6 flat, -436.6 with neighbours counted
     - 0
     - +6.4 ps FF (sign-off); with neighbours +9.9 ps SS, +3.7 ps FF top, +0.9 ps flat
     - 1 in 1 gcell
     - 0 router
     - buffer classes 13,469; 4,526 top nets over margin at SS, 125 enables, 8 clock pins
     - ``crosstalk.rst``
   * - xt-14
     - both and flat
     - clean-checkout ``make signoff`` of 4c1511b beside the specification's lock: top equal to top-49, SIGNOFF PASS at both levels, 1 of 33 steps failed (``crosstalk``); flat timing +9.6 ps setup, +6.4 ps hold
     - +12.7 (sign-off), -436.6 with neighbours counted
     - 0
     - +6.4 ps FF (sign-off); with neighbours as xt-13
     - 1 in 1 gcell
     - 0 router, 0 beyond stock blocks
     - cell area 8,469.3 um2; buffer classes 13,469; power 20.30 mW full, 2.32 mW idle at SS, 123.20 mW top at TT; ``clk`` insertion 552.9 ps at SS
     - ``crosstalk.rst``
   * - rate-2
     - bench
     - ``+test=rate_envelope`` on main's RTL with the three RTL mends
     - 
     - 
     - 
     - 
     - 
     - 1.0000, 1.0000, 0.9998, 0.9641, 0.6367 writes a cycle at f = 0, 1/8, 1/5, 1/4, 1/2
     - ``rtl_faults.rst``, Interface section Sustained rate
   * - slice-13
     - ``dtu_slice``
     - routed and whole sign-off on main's RTL with the five-entry record FIFO and the earlier return of eviction space: SIGNOFF PASS
     - +47.9 (extracted)
     - 0
     - +8.7 ps FF
     - 
     - 0 router
     - 13,387 synthesized, cell area 2,597.1 um2, 52.7 % utilization, chains of 1,025 and 1,026
     - ``rtl_faults.rst``
   * - top-50
     - ``sirente_dtu``
     - routed on slice-13's views; sign-off command electrical check failed (4 pins over the 320 ps slew limit at SS behind the fast pass's padding cell hold22867), flat hold -5.0 ps at the write record ports' ends
     - +14.1 (sign-off)
     - 0
     - +6.2 ps FF (sign-off), -5.0 ps flat
     - 1 in 1 gcell
     - 0 router
     - ``clk`` insertion 520.9 ps at SS
     - ``rtl_faults.rst``
   * - top-51
     - ``sirente_dtu``
     - top-50's flow with the restore pass's slew repair and 20 ps more hold on the ends launched from the ``clk`` input ports; whole sign-off SIGNOFF PASS
     - +19.2 (sign-off), +12.8 flat
     - 0
     - +6.2 ps FF (sign-off), +6.2 ps flat
     - 1 in 1 gcell, north margin
     - 0 router
     - cell area 8,460.0 um2; buffer classes 13,349; ``clk`` insertion 520.7 ps at SS
     - ``rtl_faults.rst``
   * - xt-15
     - both and flat
     - ``make crosstalk`` on slice-13 and top-51
     - -463.5 top, -33.5 slice, -322.3 flat, with neighbours counted
     - 
     - with neighbours -2.0 ps top (shift, FF), +2.4 ps slice, -8.9 ps flat at FF
     - 
     - 
     - 4,156 top and 842 slice nets over their glitch margin at SS
     - ``rtl_faults.rst``
   * - stim-1
     - bench
     - ``make workload-windows port-activity`` with main's bench on release 1.4's RTL (rtl/ of f116297)
     - 
     - 
     - 
     - 
     - 
     - 4 of 4 windows and 32 of 32 ports equal to the references; main's RTL fails both (run mend-1)
     - ``rtl_faults.rst``
   * - xt-14r
     - both
     - rebuild of 4c1511b from a clean checkout on this machine, stopped after the top's sign-off run; flat timing, idle power, power breakdown and net inventory run on it
     - +12.7 (sign-off), +9.6 flat
     - 0
     - +6.4 ps FF
     - 1 in 1 gcell
     - 0 router
     - top equal to top-49 by digest, slice equal to release 1.2's (7 of 7); power 20.35 mW full, 2.32 mW idle at SS
     - ``rtl_faults.rst``
   * - mend-1
     - both
     - clean-checkout ``make signoff`` of c8145f5 beside the specification's lock: slice equal to slice-13, top equal to top-51, SIGNOFF PASS at both levels, 3 of 33 steps failed (``crosstalk``, ``workload-windows``, ``port-activity``)
     - +19.2 (sign-off), +12.8 flat
     - 0
     - +6.2 ps FF (sign-off), +6.2 ps flat
     - 1 in 1 gcell
     - 0 router, 0 beyond stock blocks
     - power 20.40 mW full, 2.45 mW idle (12.0 %) at SS, 123.23 mW top at TT; buffer classes 13,349; SLVT 5.5 % top
     - ``rtl_faults.rst``, ``rtl_faults_table.rst``
   * - mend-2
     - both
     - ``make signoff`` of 785c7bf from an empty build folder on a replaced machine: slice equal to slice-13, SIGNOFF PASS at both levels, 3 of 33 steps failed (``crosstalk``, ``workload-windows``, ``port-activity``)
     - +19.2 (sign-off), +12.8 flat
     - 0
     - +6.2 ps FF (sign-off), +6.2 ps flat
     - 1 in 1 gcell
     - 0 router
     - as mend-1
     - ``register_reset_sweep.rst``
   * - sweep-1
     - both
     - ``make signoff`` of the bench's sweep of the core reset over a held register access, on mend-2's build with no layout step redone: SIGNOFF PASS at both levels, the new cases passing on the synthesized and routed netlists, 5 of 5 planted faults caught, 3 of 33 steps failed as in mend-2
     - +19.2 (sign-off), +12.8 flat
     - 0
     - +6.2 ps FF (sign-off), +6.2 ps flat
     - 1 in 1 gcell
     - 0 router
     - as mend-1; coverage 100 %, mutants 100 % top and 29 of 30 slice
     - ``register_reset_sweep.rst``
   * - stim-2
     - bench
     - ``make stimulus-record`` at commit a7bd5e2: the power windows and the workload's port activity recorded from the RTL trace of that commit's bench on its RTL
     - 
     - 
     - 
     - 
     - 
     - full-load window 31,119.5 to 45,048.5 ns, idle window 94.5 to 629.5 ns, run end 48,308.9 ns; ``make stimulus-bad`` fails both checks
     - ``register_port_resets.rst``
   * - sweep-2
     - both
     - ``make signoff`` of 104f116 (the ``reset_reg`` sweeps of ``reg_rst_n`` and the references of run stim-2) on sweep-1's build with no layout step redone: SIGNOFF PASS at both levels, 7 of 7 planted faults caught, 1 of 33 steps failed (``crosstalk``)
     - +19.2 (sign-off), +12.8 flat
     - 0
     - +6.2 ps FF (sign-off), +6.2 ps flat
     - 1 in 1 gcell
     - 0 router
     - as mend-1; power 20.40 mW full and 2.45 mW idle at SS in the new windows; coverage 100 %, mutants 100 % top and 29 of 30 slice
     - ``register_port_resets.rst``
