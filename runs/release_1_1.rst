Release 1.1 (slice-7, eco-1)
============================

Release 1.1 adds the log ring's fill watermark (Interface, section Fill watermark) to the top by a functional ECO on the routed layout of release 1.0. The slice is that of release 1.0 (run slice-7). The top's layout is run eco-1: the routed top of release 1.0 (run top-23), rebuilt by the unchanged flow, with the ECO stage of ``make eco-top`` on it. Release 1.1 is commit 2ced867. From a clean checkout of it, with an empty build folder, the release run made ``make signoff``, then ``make doc-tables-eco``, ``make handoff-eco`` and ``make handoff-check-eco``, then ``signoff run --release`` on the slice and on the ECO's configuration.

Verdicts
--------

::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu_eco: 32 passed; not applicable: antenna, rebuilt
   0 of 22 steps failed

Every step of ``make signoff`` passed: the slice to GDS and its views, its whole sign-off, its floorplan and chain check, its scan shift and the reset simulations of release 1.0's RTL; the release 1.0 top rebuilt to GDS and held to the release's files; the ECO edit generated again and equal to the committed one, and proved; the ECO stage; the whole sign-off of the ECO's configuration, with ``frozen``, the goals, the faults, the record and the lock compared; and on the ECO's top flat timing, idle power and its breakdown, the rate envelope, the threshold-voltage shares, the outline, the floorplan and chain check, scan shift through all 45 chains, the reset simulations on the patched RTL and the routed netlist, and latency. ``make doc-tables-eco`` wrote the committed tables again with no difference, ``make handoff-eco`` built every view of release 1.1 and ``make handoff-check-eco`` passed its 49 items.

The ``--release`` runs, which hold the release bars and allow nothing open on the sign-off command's own list, ended so::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu_eco: 32 passed; not applicable: antenna, rebuilt

Their figures equal those recorded in ``runs/signoff.csv`` (ECO top setup 35.7 ps, hold 1.8 ps, 130.92 mW at TT on the workload, 686,673 um of wire; slice setup 51.4 ps, hold 10.2 ps). The ECO's final DEF of the release run was byte for byte the one of the layout on which the figures were recorded. Commits after 2ced867 change records, documents and a failure case of release 1.0's reset simulation.

The start of the ECO equals release 1.0. ``make release-1-0-views`` holds the rebuilt routed top (final DEF, netlist and GDS) and the whole slice (DEF, netlist, GDS, abstract and the three timing views) to the digests of the files that the release 1.0 run built from a clean checkout of tag ``v1.0`` (``runs/release_1_0_digests.txt``), with the dates in the GDS headers cleared, and all ten were equal. The slice's layout, abstract and timing views are therefore those of release 1.0, and its own sign-off run gave the figures of slice-7 again.

The change
----------

The watermark's RTL, reference model and bench are patches (``eco/rtl.patch``, ``eco/bench.patch``) that ``make eco-sources`` applies to a copy of the sources. The patched top was synthesized again with the release's settings (33,251 cells against 33,463, since the whole top is mapped afresh), and the ECO edit (``eco/ring_watermark.tcl``, from ``scripts/eco_netlist.py``) takes from it the 421 cells in the fan-in of the 66 new flip-flops and their clock gate, and adds an OR term with its NOR3 on each of the 21 read data inputs of ``u_registers.access_rdata``. The equivalence checker proved the edited release netlist equal to the resynthesized one, register by register (``make eco-equivalence``, 8 s), and an edit with two read data bits crossed fails the proof (``make eco-equivalence-bad``).

The ECO stage locked every start cell, placed the 463 new cells in the sites of 880 fill cells beside the cells that they connect to, and hung the new flops of the ungated clock on two leaves of the ungated ``clk`` tree (``clknet_leaf_30_clk``, ``clknet_leaf_32_clk``) through a buffer each, and the new clock gate on a third (``clknet_leaf_25_clk``), which drives other gates, with four buffers below it for its 43 flops. No new sink is on the register block's bus gate. The 66 new flops went into chain 24, between ``u_ingest.func_mask[189]`` and ``u_ingest.func_mask[192]``, which now holds 723 cells. The touched nets were routed incrementally, slew and setup were repaired with 129 new buffers, hold with 7, and 579 new fill cells took the sites left empty. No start cell was moved, resized or removed.

.. list-table:: The ECO's own bounds, set in the specification before the first layout run
   :header-rows: 1

   * - figure (sign-off command)
     - bound
     - eco-1
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - at most 2,000
     - 605 (463 of the edit, 6 clock buffers, 129 slew and setup buffers, 7 hold buffers; fill is not counted)
   * - ``nets_rerouted``
     - at most 2,000
     - 1,593
   * - ``cells_removed``, ``cells_resized``
     - none of the start
     - 0 and 0 (the 880 fill cells removed are listed in ``build/sirente_dtu_eco/fill_removed.txt``)

Before and after
----------------

Figures from the sign-off command's reports of the release runs of 1.0 (top-23) and 1.1 (eco-1), and the idle power checks of both. Power is on the bench's workload at TT with the slices counted by their own runs, and IR is the worst rail.

.. Generated by scripts/release_compare.py from the release 1.0 run's build/signoff/sirente_dtu/report.json, its build/idle_power/report.txt,
   signoff/sirente_dtu_eco/report.json and eco/idle_power/report.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top-23)
     - release 1.1 (eco-1)
   * - sign-off verdict
     - PASS
     - PASS
   * - setup slack, func, SS (ps)
     - +64.3
     - +35.7
   * - hold slack, func, SS (ps)
     - +16.0
     - +16.0
   * - setup slack, func, FF (ps)
     - +213.6
     - +213.9
   * - hold slack, func, FF (ps)
     - +0.8
     - +1.8
   * - setup slack, shift, SS (ps)
     - +738.9
     - +738.9
   * - hold slack, shift, FF (ps)
     - +0.8
     - +1.8
   * - setup slack, mbist, SS (ps)
     - +64.3
     - +35.7
   * - hold slack, mbist, FF (ps)
     - +0.8
     - +1.8
   * - power on the workload at TT, macros included (mW)
     - 130.84
     - 130.92
   * - clock power on the workload at TT (mW)
     - 7.163
     - 7.212
   * - leakage on the workload at TT (mW)
     - 0.0983
     - 0.0990
   * - static IR drop, worst rail (%)
     - 1.352
     - 1.352
   * - wire length (um)
     - 678,272
     - 686,673
   * - vias
     - 573,964
     - 587,422
   * - placed cells
     - 52,018
     - 52,623
   * - cell area (um2)
     - 9,091.2
     - 9,164.8
   * - registers
     - 13,236
     - 13,302
   * - cells added
     - not measured
     - 605
   * - cells removed
     - not measured
     - 0
   * - cells resized
     - not measured
     - 0
   * - cells moved
     - not measured
     - 0
   * - nets rerouted
     - not measured
     - 1,593
   * - standard-cell power at SS, full load and idle (mW)
     - 28.00 and 3.41 (12.2 %)
     - 28.10 and 3.48 (12.4 %)
   * - standard-cell power at TT, full load and idle (mW)
     - 34.00 and 2.86 (8.4 %)
     - 34.00 and 2.93 (8.6 %)

The worst new path is stage 1 of the watermark, ``u_axi_master.write_line[7]`` through the subtractor to ``u_ring_watermark.fill[16]``, +35.7 ps at SS. It sets the top's setup slack, which fell from +64.3 ps on ``axi_wready``. Flat timing of both levels (``make flat-timing-eco``) meets setup by 12.1 ps into ``u_ring_watermark.watermark_event``, the compare of stage 2, against 36.5 ps in release 1.0, and hold by 5.2 ps (3.7 ps before). The new cells stand where fill was free, up to 44 um from the position that their pins would give, because the channel beside the register block is full, and that spread is the cause of these margins. The thinnest hold end is now ``u_reg_port.access_wdata[12]`` to ``u_registers.bus_wdata[12]/D`` at +1.8 ps at FF, 4.9 ps less than in release 1.0. Release 1.0's thinnest end, the scan hop into ``u_registers.bus_wdata[4]/SI`` at +0.8 ps, took a hold buffer in the repair of the ECO and now meets with more.

Ends that moved
---------------

The ECO stage compares every end's slack with release 1.0's, each on its own extracted wires, and lists in ``build/sirente_dtu_eco/eco_report.txt`` every end that moved by more than 2 ps, with the first cause found on its worst path. 32,387 ends moved at SS and 6,420 at FF:

.. list-table::
   :header-rows: 1

   * - cause
     - SS
     - FF
   * - a path from a port, whose budget follows the mean clock arrival at the port registers
     - 24,734
     - 342
   * - the port budget itself, at the mean clock arrival
     - 1,199
     - 21
   * - a path over a rerouted net
     - 6,093
     - 5,729
   * - a path through a new cell (mostly the slew buffers on the scan enable nets that took new pins)
     - 186
     - 176
   * - a pin that the ECO rewired (the 21 read data inputs and the chain link)
     - 44
     - 39
   * - a launch or capture clock leaf that took new sinks
     - 106
     - 90
   * - no path found to compare
     - 25
     - 23

Most moves come from the constraints, not from the paths. The port budgets are taken against the mean clock arrival at the port registers, and the new clock buffers moved that mean, so every port path moved by about 2.5 ps. Paths over rerouted nets moved with their nets' new coupling, by up to 65 ps on the AXI master's pointer and read-pointer registers (``u_axi_master.write_line``, ``read_line``), whose outputs feed the new logic. The largest single move is the chain link into ``u_ingest.func_mask[192]/SI`` (-111.7 ps, still +690 ps of setup).

Checks
------

Lines of the ECO configuration's sign-off log in the release run, and the items of three of its checks from its report::

   PASS  coverage     3 of 3 items passed, 143 s
   PASS  slack        54 of 54 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  frozen       4 of 4 items passed, 224 s
   PASS  rtl          6 of 6 items passed, 374 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  mutants      2 of 2 items passed, 791 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 109 s
   PASS  record       18 of 18 items passed, 0 s

   frozen/pins: 0 changes
   frozen/pin_order: 0 changes
   frozen/outline: 0 changes
   frozen/placement: 0 changes
   goals/bench_writes_per_cycle: 1 (at least 1)
   goals/bench_bist_cycles: 1433 (at most 5000)
   goals/die_area_um2: 1.4348e+05 (at most 1.4348e+05)
   goals/cells_moved: 0 (at most 0)
   goals/cells_added: 605 (at most 2000)
   goals/nets_rerouted: 1593 (at most 2000)
   mutants/all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants/control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Mutants and coverage on the patched RTL are at or above release 1.0's: 100 % of 30 mutants and 100 % of 20 in control logic (release 1.0: 96.7 % and 90 %), and 100 % of lines and branches. Release 1.0's surviving mutants got better tests in the bench patch, and the ECO's configuration plants four of them as faults, which the bench now fails (``gate_enable`` stuck at 1, ``u_sweep.active`` stuck at 1 in ``summary_ce``, the dispatch queue's ``write_pointer + 1'b1 == POINTER_BITS'(i)`` stuck at 1, and the merge's ``chosen_last`` stuck at 0). The fifth, ``u_fifo.busy`` stuck at 0 in the slice FIFO, is still not caught. ``busy`` feeds only the slice's entry gate enable, and every state that holds the FIFO's head back also holds another term of that enable high. A probe in a copy of the RTL, which fires whenever ``busy`` alone holds the gate open, never fired in 367,733 cycles over all twelve runs. An induction proof of that was tried and did not close, so the mutant stays listed as unreachable by simulation, not as proved equivalent.

What was not checked, and weaknesses
------------------------------------

- The equivalence proof of the edit holds ``test_mode`` at 0, as the sign-off command's ``equiv`` and ``rtl`` checks do, so the new clock gate's test enable and the test side of the reset term rest on the scan shift simulation and on the generator's truth table of the reset net.
- The bench checks the ``LEVEL`` delay of 2 edges only against the ``EVENTS`` clear, and the ``RING_RD_PTR`` delay not on its own: a design that delayed both by one more edge would pass.
- The shift and reset simulations of the ECO run on its routed netlist with 10 ps on the flops' outputs in a copy of the kit's models (the routed release top shifted correctly with and without it).
- The floorplan check allows the top's ``clk`` chains to differ by the 67 cells that chain 24 gained, because the watermark's flops are in one chain. The slices' chains of 1,012 cells still set the shift time.
- Release 1.0's failure case of the netlist reset simulation (``make reset-sim-scan-bad``) had stopped working: its fault script looked for an ``ev_data`` flop in chain 0, which holds none since the slices' eviction pins moved to their east edge. It now ends chain 2, which holds 122 of them, on one, and fails as it must, and it runs in CI. Its counterpart on the ECO's routed netlist (``make reset-sim-netlist-eco-bad``) takes about 25 minutes and ran once, on the release 1.0 top, failing as it must.
- The top's global route of release 1.0 keeps its 5 tracks of overflow (``signoff/pending``). The ECO routes incrementally on that layout, and its detailed route ended with no violation.
