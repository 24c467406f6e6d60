Release 1.0 (slice-7, top-23)
=============================

Release 1.0 is commit 9a96917. From a clean checkout of it, with an empty build folder, the run made ``make signoff``, then ``make handoff`` and ``make handoff-check``, then ``signoff run --release`` at each level. The layout is the one on which the sign-off figures in ``runs/signoff.csv`` were recorded just before, and its final DEFs of both levels were byte for byte the same.

Verdicts
--------

::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   0 of 20 steps failed

Every step of ``make signoff`` passed: both levels to GDS, both whole sign-off runs with the record and the die-area goals compared, flat timing, idle power and its breakdown, the rate envelope, the threshold-voltage shares, the outline, the floorplan and chain check, scan shift at both levels, the reset simulations on RTL and netlists, and latency. ``make handoff`` built every view and ``make handoff-check`` passed all its items. The global route of the top reported 5 tracks of overflow in 5 gcells, and the route step ran on with ``ALLOW_ROUTE_CONGESTION=1``, which ``make signoff`` sets. The detailed route closed with no violation. That item stays in ``signoff/pending``.

The ``--release`` runs, which hold the release bars and allow nothing open on the sign-off command's own list, ended so::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal those recorded (top setup 64.3 ps, hold 0.8 ps, 130.8 mW at TT on the workload, 678,272 um of wire; slice setup 51.4 ps, hold 10.2 ps).

Worst paths
-----------

Slack from the sign-off command's timing check, with extracted parasitics and 5 % OCV. ``mbist`` gives the same paths as ``func`` at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup, SS
     - hold, FF
   * - ``dtu_slice``
     - ``func``, ``mbist``
     - +51.4 ps, ``u_issue.c_set[5]`` to ``u_lookup.pool[12]`` (the set address through the summary macro's typical view)
     - +10.2 ps, ``u_evict.words[15][110]`` to ``u_evict.words[2][110]/SI`` (a scan hop)
   * - ``dtu_slice``
     - ``shift``
     - +9,051 ps
     - +10.2 ps, the same scan hop
   * - ``sirente_dtu``
     - ``func``, ``mbist``
     - +64.3 ps, ``axi_wready`` to ``u_axi_master.spill_allowed``
     - +0.8 ps, ``u_ingest.entry_func[1][5]`` to ``u_registers.bus_wdata[4]/SI`` (a scan hop between two clock gates)
   * - ``sirente_dtu``
     - ``shift``
     - +738.9 ps, ``u_reg_port.hold_wdata[31]`` to ``u_reg_port.access_wdata[31]``
     - +0.8 ps, the same scan hop

Flat timing of both levels (``make flat-timing``) met setup by 36.5 ps at SS, into ``u_axi_master.axi_wlast``, and hold by 3.7 ps at FF. Every boundary and slice clock gate met with more.

The top's setup margin is set by ``axi_wready``. Its budget gives the NoC 500 ps of the cycle from the mean clock arrival, and the AXI master's spill and beat logic decides from it in the same cycle which beat moves, so the path starts at the north edge pins and ends in the AXI master beside them. In top-18 it met by 8.1 ps. The threshold-voltage plan, the hold repair and the test pins' bound into the register port gave the repair room, and it now meets by 64.3 ps. The next step would be a register on ``axi_wready`` at the north edge, so that the master's choice takes a registered ready and the port keeps a whole cycle. That changes the master's flow control and the Interface's ``wready`` timing, and was not done.

The thinnest hold is a scan hop between flops of two clock gates, +0.8 ps at FF. The routed hold ECO repairs the ends whose extracted slack is under 6 ps, the largest amount by which it read above the sign-off slack at any end in top-19, and this end read just above that. The derate on the clock paths below the two gates makes such hops the usual hold ends of the top (Top hold repair).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-18, slice-4
     - top-23, slice-7
   * - idle standard-cell power at SS
     - 17.8 % (5.23 of 29.40 mW), failed
     - 12.2 % (3.41 of 28.00 mW)
   * - leakage in the idle window at SS
     - 2.92 mW
     - 1.22 mW
   * - SLVT share of cells (slice, top, whole)
     - 4.5 %, 16.6 %, 8.5 %
     - 0.0 %, 7.7 %, 2.3 %
   * - hold cells (slice, top)
     - 299, 6,279
     - 622, 1,259
   * - global route overflow of the top
     - 8,624 tracks, central channel
     - 5 tracks in 5 gcells, one over in each
   * - top clock insertion and skew at SS
     - 543.6 ps, 46.0 ps
     - 539.2 ps, 68.8 ps, with 10 delay buffers ahead of the slice clock pins
   * - setup, sign-off (slice, top)
     - +106.0 ps, +8.1 ps
     - +51.4 ps, +64.3 ps
   * - hold, sign-off (slice, top)
     - +10.5 ps, +14.1 ps
     - +10.2 ps, +0.8 ps
   * - flat timing, setup and hold
     - +11.8 ps, +11.1 ps
     - +36.5 ps, +3.7 ps
   * - static IR drop (slice, top)
     - 0.24 %, 1.35 %
     - 0.21 %, 1.35 %
   * - rate at a quarter of bitmap victims (workload window)
     - 0.7888
     - 0.943
   * - synthesized cells (slice, top)
     - 13,393, 33,149
     - 13,508, 33,463

The idle power now lies mostly in the top's clock tree (45 % of the idle power, 1.54 mW), which runs on every edge to the units' gates. The own trunk of top-22 cut its switching by a quarter but added more leakage than it saved, and was not kept.

BIST and idle power in this run
-------------------------------

The sign-off command's gate-level runs on the routed netlists ran the bench's ``mbist`` and ``mbist_fault`` from three seeds and all ones. ``mbist`` reported ``FIGURE bist_cycles 1433`` against the limit of 5,000, and ``mbist_fault`` made bit 207 of row 52 of ``u_slice4.u_bitmap_lo`` stuck at 0 and read that macro's index (13) and its fail-map bit back, as the bench requires. The idle power figure above is that run's ``make idle-power``, at SS on the routed netlists with their extracted parasitics.

Not run
-------

No shift simulation ran on the routed netlists, only on the placed ones (the chains are traced in the routed netlists by ``make doc-tables``). The mutant and coverage checks ran on RTL as part of each sign-off run.
