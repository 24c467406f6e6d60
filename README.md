# Sirente-DTU

Sirente-DTU is the DMA dirty-page tracker of a DPU's host interface. It takes one inbound DMA write record per cycle, splits it into 4 KB page records, keeps dirty-page summaries of 2 MB huge pages in eight tracking slices, and writes evicted and harvested summaries to a log ring in host memory over a 512-bit AXI4 write master, so that live migration can copy only the pages that changed. It is implemented in ASAP7 at 1.0 GHz as a top level `sirente_dtu` holding eight placements of the hardened slice `dtu_slice`, each with three 64x256 SRAM macros.

![routed top level](doc/images/sirente_dtu_routed.png)

The picture is the routed top of release 1.4 with its eight slices (run top-34), drawn by OpenROAD from the final DEF. Main's routed top (run top-51) is in `doc/images/sirente_dtu_routed_top51.png` and main's routed slice (run slice-13) in `doc/images/dtu_slice_routed.png`, release 1.3's routed top (run eco-5) in `doc/images/sirente_dtu_routed_1_3.png`, release 1.2's (run top-27) in `doc/images/sirente_dtu_routed_1_2.png`, release 1.1's (run eco-1) in `doc/images/sirente_dtu_routed_1_1.png`, release 1.0's (run top-23) in `doc/images/sirente_dtu_routed_1_0.png`, and the placed top of release 1.2 in `doc/images/sirente_dtu_placed.png`.

**Status: release 1.4 (commit c63a1fc) passes every check but one item, and is not signed off on that item.** Release 1.4 lays the top out again on a plan of its long nets, with release 1.3's function in its RTL and release 1.2's slice (specification, sections Long nets of the top and Release 1.4). From one clean-checkout `make signoff`, the slice (run slice-12) and the top (run top-34) end in SIGNOFF PASS, all 32 project steps pass and `signoff run --release` passes at both levels. The top's repair, planned repeater and hold cells fell from 20,283 to 11,059 (bound 14,000), its cell area from 9,155.9 to 8,289.3 um2 (goal 8,700), and the design's standard-cell power at full load from 21.80 to 20.40 mW at SS. The item open is the top's global route, which leaves 1 track over in 1 gcell (release 1.2 and 1.3: 20 in 19) after three attempts, so `make signoff` and `make handoff` still route with `ALLOW_ROUTE_CONGESTION=1` (`signoff/pending`); the detailed route closes it with no violation. Release 1.3 (commit ae40dfa, tag `v1.3`), 1.2 (83c0862, `v1.2`), 1.1 (2ced867, `v1.1`) and 1.0 (9a96917, `v1.0`) are kept as records (below). The release 1.4 record, with its generated before-and-after table against release 1.3, is `runs/release_1_4.rst`.

**Main is not a release.** Since release 1.4, main mends three faults of the RTL, each with a directed test in the bench (`runs/rtl_faults.rst`): a core reset during a register access's acknowledge no longer makes the register port start a request of its own (commit 3e05ce2), a re-arm with the log ring exactly full no longer lets the AXI master write past `RING_RD_PTR` (72b0181), and a slice takes a record every cycle while no record writes a macro, with five record credits a slice, a five-entry record FIFO and eviction space returned when a record's decision performs (c943af6). Both levels are laid out again from that RTL (runs slice-13 and top-51). A clean-checkout `make signoff` of commit c8145f5 (run mend-1) ends in SIGNOFF PASS at both levels. The power check's windows and the workload's activity at the top's ports are recorded from main's bench on main's RTL (commit a7bd5e2, run stim-2), and `make signoff` of commit 104f116 (run sweep-2) ends in SIGNOFF PASS at both levels with 1 of 33 project steps failing, `crosstalk`, listed in `signoff/pending` (`runs/register_port_resets.rst`). The top's `clk` insertion at SS reads 520.7 ps, within the 539 ps bound. The global route still leaves 1 track over in 1 gcell, as in release 1.4.

**Crosstalk is judged by the project's own check, `make crosstalk`, and not by the sign-off command**, whose help names no crosstalk, coupling or noise check and whose timing reads the couplings of its extraction as ground (specification, section Crosstalk; `signoff/pending`, row `crosstalk`). The check's first figures, on release 1.4 (run xt-1) and release 1.3 (run xt-2), fail at both levels: with neighbours counted, the top's setup reads -416.1 ps, the slice's -35.3 ps and flat -310.5 ps, the top's hold -41.5 ps, and 4,690 of the top's nets and 828 of the slice's are over their glitch margin. The top's flow now reads the sign-off run's extraction in its routed ECO, pads its hold against crosstalk there, and gives its clock-class nets over their glitch margin stronger drivers and a routing rule of double spacing. On release 1.4's RTL that top (run top-49) met hold with neighbours counted at every end of the top and of the flat run (run xt-13). On main's layout (run xt-15) setup with neighbours counted reads -463.5 ps at the top, -33.5 ps in the slice and -322.3 ps flat, hold reads -2.0 ps at one top end in shift and -8.9 ps at FF at eight flat ends (the write record ports into the skid buffer, whose setup leaves no room for more padding), and 4,156 of the top's nets and 842 of the slice's are over their glitch margin. The delay half needs shorter paths than the RTL now has, because the layout tool's crosstalk term roughly doubles cell delays whatever the spacing, and stronger drivers for every data net over its glitch margin did not lower the count (run top-36). Release 1.5, which is to close the design against crosstalk, is therefore not recorded (`runs/crosstalk.rst`).

## Targets

Figures are from the release run of 1.4 (runs slice-12 and top-34) and from the clean-checkout `make signoff` of main at commit c8145f5 (run mend-1, layouts slice-13 and top-51), at the slow corner with 5 % OCV, unless named. `runs/release_1_4.rst` compares release 1.4 with release 1.3 in a generated table, `runs/rtl_faults_table.rst` compares main's top with run top-49, and the records of the earlier releases give theirs. Every path through an SRAM rests on the macro's typical-only timing view, derated by 10 %, so such figures are estimates.

| target | limit | release 1.4 | main (mend-1) | how |
|---|---|---|---|---|
| setup, every mode, slice | 0 ps | +55.3 ps SS, extracted | +47.9 ps | sign-off command |
| hold, every mode, slice | 0 ps | +9.5 ps FF, extracted | +8.7 ps FF | sign-off command |
| setup, every mode, top | 0 ps | +20.5 ps SS, extracted, slices by their views | +19.2 ps | sign-off command |
| hold, every mode, top | 0 ps | +1.6 ps FF, +1.1 ps SS, extracted | +6.2 ps FF, +20.6 ps SS | sign-off command |
| setup and hold flat across both levels | 0 ps | setup +9.7 ps SS, hold +1.8 ps FF, every boundary and slice clock gate met | setup +12.8 ps, hold +6.2 ps, every boundary and slice clock gate met | `make flat-timing` |
| the top's repair, planned repeater and hold cells (release 1.4's bound) | 14,000 | 9,352, 26 and 1,681, 11,059 together | 9,239, 26 and 4,084, 13,349 together | `make power-breakdown` |
| the top's cell area (release 1.4's goal) | 8,700 um2 | 8,289.3 um2 | 8,460.0 um2 | sign-off command |
| standard-cell power at full load (release 1.2's bound) | 23.9 mW SS, 28.9 mW TT | 20.40 mW SS, 24.90 mW TT | 20.40 mW SS, 24.80 mW TT (run sweep-2) | `make idle-power` |
| idle standard-cell power | 2.78 mW SS (release 1.2's bound), 15 % of full load | 2.30 mW, 11.3 % at SS | 2.45 mW, 12.0 % at SS (run sweep-2) | `make idle-power` |
| power of the top on the workload at TT, macros included (release 1.2's goal) | 125.8 mW | 123.17 mW | 123.23 mW | sign-off command |
| top `clk` insertion at SS (release 1.2's bound) | 539 ps | 532.0 ps mean, skew 68.7 ps | 520.7 ps mean, skew 45.9 ps | route step's clock report |
| slice utilization | 52 % | 52.2 % of the core | 52.7 % | `make check-floorplan` |
| channels and margins | 12 um at most | 11.664 um vertical, 11.880 um central, margins 10.368 to 11.664 um | the same | `make outline` |
| die area | 143,480 um2 top, 14,025 um2 slice | 143,477 um2 and 14,022 um2 | the same | sign-off command |
| SLVT share | 28 % of cells at most | 0.0 % slice, 2.7 % top, 0.7 % whole | 0.0 % slice, 5.5 % top, 1.4 % whole | `make slvt-share` |
| static IR drop | 1.0 % slice, 2.0 % top | 0.20 % slice; 1.23 % top, worst rail | 0.20 % slice; 1.24 % top | sign-off command |
| page record to summary write | 8 cycles at most | 7 (summary write at 6, sub-bitmap write at 7) | 7 | `tests/latency` |
| March test | 5,000 cycles, names a faulty macro | 1,433 cycles; the injected fault is named | the same | bench `mbist+mbist_fault`, on RTL and netlists |
| sustained writes | 1.0 per cycle | 1.000; 0.943 at a quarter of bitmap victims, where the log is at capacity; 0.752 on one slice with no macro write, read on its RTL by the later `slice_rate` test | 1.000; 0.9443 at a quarter; 1.000 on one slice with no macro write; envelope 0.9998 at a fifth (rate-2) | bench `workload` and `pipeline+slice_rate`, `make rate-envelope` |
| scan chain length | 1,500 flops at most | 1,012 slice; 660 or 661 top `clk`, 85 `reg_clk`; spare flops on none | 1,025 or 1,026 slice; top as release 1.4 | `make check-floorplan`, `make check-floorplan-top` |
| coverage and mutants | 90 % of lines and branches; mutants not below release 1.3 | 100 % and 100 % at both levels; mutants 96.7 % slice (1 survivor) and 100 % top, control 100 % at both | the same, the same survivor | sign-off command |
| global route overflow | none (release 1.4's target) | 1 track in 1 gcell, pending after three attempts; detailed route clean | 1 track in 1 gcell, pending; detailed route clean | route step |
| crosstalk delay, setup at SS and hold at SS and FF with neighbours counted (release 1.5's target) | 0 ps at both levels and flat | setup -35.3 ps slice, -416.1 ps top, -310.5 ps flat; hold +7.8 ps slice, -41.5 ps top, -22.6 ps flat (run xt-1) | setup -33.5 ps slice, -463.5 ps top, -322.3 ps flat; hold +2.4 ps slice, -2.0 ps top, -8.9 ps flat (run xt-15) | `make crosstalk` |
| glitches (release 1.5's target) | no net over its margin (25 % of VDD at data inputs, 15 % at clock-class inputs) | 828 of 16,949 slice nets and 4,690 of 46,323 top nets at SS (run xt-1) | 842 of 17,488 slice nets and 4,156 of 48,560 top nets (run xt-15) | `make crosstalk` |
| cells | 44,000 slice, 32,000 top (1.5 times at synthesis) | 13,407 slice, 32,653 top synthesized; 45,291 placed in the top, 384 of them spare | 13,387 slice, 32,764 top synthesized | sign-off command |

## Release 1.4

Release 1.4 is commit c63a1fc. It is a new base of the top, laid out again from RTL that holds release 1.3's function, with the slice, the Interface, the pins, the outline and every budget unchanged (Integration, section Release 1.4). The plan of the top's long nets (specification, section Long nets of the top) traced the global-route stage's 9,753 repair buffers to the layout tool's own noise cures, which answer no limit of the kit or the constraints, and the top's repairs now run without them. `scan_en` and `test_mode` run as trunks of 26 planned repeaters, and the south margin over the write record pins is placed at a lower density. The slice built from main is held to release 1.2's digests (`make slice-digests`). The record, with the before-and-after table against release 1.3, the congestion pictures of both releases and what failed on the way, is `runs/release_1_4.rst`.

## Release 1.3

Release 1.3 is commit ae40dfa (tag `v1.3`) and is built from a checkout of that commit with `make signoff`. There, `make signoff` rebuilds release 1.2's slice and top, holds them to release 1.2's release-run digests (`make eco-base`), applies the patches in `eco/` to a copy of the sources, synthesizes the patched top, generates the metal-only edit on the spare cells (`make eco-edit`, committed as `eco/ring_full_event.tcl`), proves it equal to the resynthesized top (`make eco-equivalence`), lays it out on the routed release 1.2 top (`make eco-layout`), and runs the sign-off command on `signoff/sirente_dtu_eco.toml` and every project check on the changed top (`-eco` targets). `make handoff-eco` builds its views. These files are in commit ae40dfa and no longer on main, whose `rtl/` and `tb/` hold the patches. The integration manual (section Release 1.3) and `runs/release_1_3.rst` give what changed and what was found on the way.

## Release 1.2

Release 1.2 is commit 83c0862 (tag `v1.2`). It is a new base of both levels, synthesized, placed and clocked again from RTL that holds release 1.1's function, for the DPU's power budget. The Interface, the pins, the outline and every budget are release 1.1's, the bench is release 1.1's and is locked, and the top holds 16 clusters of spare cells for metal-only changes (Integration, sections Release 1.2 and Later changes). Three changes carry the power recovery: both clock trees built of cells sized by load, where every clock gate's net had a `BUFx12` of its own; clock gating where the power breakdown showed flops clocked while they hold their value (a gate of its own for the slice's victim pointers and sub-bitmap pool, gates that synthesis shares when it weighs power on the slice's workload, and gates for the top's registers with a synchronous reset); and the top's tree kept on LVT within release 1.1's insertion delay. Full-load power fell from 28.10 to 21.80 mW at SS and idle from 3.48 to 2.61 mW. The record, with its before-and-after table and what each change gained, is `runs/release_1_2.rst`.

The first release candidate, commit cadf33f (run top-25), did not sign off: one ingest port register stood 50.6 ps (TT) and 52.1 ps (FF) from the port registers' mean clock arrival, and flat timing missed setup by 3.9 ps. The register had been placed in the central channel, half way to the function mask that it selects in, and the routed ECO's hold pass had swapped an AXI input's buffer for a delay cell on a critical path. Three changes followed (run top-26): the skid buffer's function registers are kept beside the mask after global placement, the hold pass keeps the size of every cell on a path with less than 80 ps of setup slack, and `reg_ack` is held low by the register port's reset synchronizer, because the bench's `reg_rst_n` at bring-up (two or three edges, where the Interface asks for four cycles) can end before the port's flops see it, and one random start of the netlist simulation showed an acknowledge after the release.

The release run cloned the repository into an empty folder, checked out 83c0862 and ran `make signoff` (runs slice-9 and top-27): both levels ended in SIGNOFF PASS and 0 of 24 steps failed. `make doc-tables` wrote the generated tables, `make handoff` built the views of release 1.2, `make handoff-check` read them back (49 items, no failure), and `signoff run --release` ended in SIGNOFF PASS at both levels.

Also open: the slice's new clock gate is proved equal only to the changed RTL (a proof against release 1.1's RTL ended without a verdict), and the slice FIFO's `busy` stuck at 0 still survives as a mutant, as in release 1.1. The function mask stands beside the register decode in the north margin, not at the ingest as the specification's floorplan places it, because a region at the ingest overflowed the south margin.

## Release 1.1

Release 1.1 is commit 2ced867 (tag `v1.1`). It adds the log ring's fill watermark (`RING_WATERMARK` at 0x0058, `STATUS` bit 7, `EVENTS` bit 3; Interface, section Fill watermark) as a functional ECO on the routed top of release 1.0, as a block owner would take a change request after release. At release 1.1 the released RTL, bench and scripts were unchanged, so `make` rebuilt the release 1.0 database, and the change was a set of patches applied to a copy of the sources, an edit of the routed netlist derived from the resynthesized patched RTL and proved equal to it, and a scripted ECO stage on the routed database that placed the 463 new cells in free sites with every start cell locked, removed only the fill under them, stitched the 66 new flops into chain 24, routed the touched nets and repaired setup and hold with new cells only. The ECO had its own sign-off configuration with the top's locked limits, a `[frozen]` table that kept the pins, their order, the outline and the place of every start cell of release 1.0, and its own bounds as goals. These files are in commit 2ced867 and no longer on main. No pin, budget or mode changed for the integrator (Integration, section Release 1.1).

Release 1.1 is built from a checkout of commit 2ced867 with `make signoff`. From a clean checkout of 2ced867, that run rebuilt the slice and the release 1.0 top, found the slice's layout and views and the routed top equal to the release 1.0 run's files, generated and proved the ECO edit, ran the ECO stage, and ended in SIGNOFF PASS for the slice (run slice-7) and for the ECO's configuration of the top (run eco-1), with the `frozen` check applying, the ECO's goals met (no cell moved, 605 cells added, 1,593 nets rerouted), the die-area goals and the locked limits compared. All 22 steps passed, every project check on the ECO's top among them: flat timing, idle power and its breakdown, the threshold-voltage shares, the outline, the floorplan and chains, scan shift through all 45 chains, the reset simulations, latency and the rate envelope. `make handoff-eco` built the views of release 1.1 and `make handoff-check-eco` passed. `signoff run --release` ended in SIGNOFF PASS for the slice and for the ECO's configuration. The release run and the comparison with release 1.0 are recorded in `runs/release_1_1.rst`. The top's setup margin fell from +64.3 to +35.7 ps, now set by the watermark's fill register, and its hold margin rose from +0.8 to +1.8 ps. The item open is that of release 1.0, the top's global-route overflow (5 tracks in 5 gcells, `signoff/pending`), on which the ECO routes incrementally with no violation. One of release 1.0's five surviving mutants, the slice FIFO's `busy` stuck at 0, is still not caught; the record gives the reason.

## Release 1.0

Release 1.0 is commit 9a96917 (tag `v1.0`). From a clean checkout of that commit, `make signoff` rebuilt both levels to GDS, and each level's whole sign-off run ended in SIGNOFF PASS (runs slice-7 and top-23, with the outline's die-area goals and the locked limits compared). Every project check in that run passed: flat timing across both levels, idle power, the threshold-voltage shares, the outline, the floorplan and chain lengths, scan shift at both levels, the reset simulations, latency and the rate envelope. Every target of the specification is met. The one item open is the top's global route, which still reports 5 tracks of overflow in 5 gcells (one track over in each). The detailed route closes it with no violation, but the route step's own guard then needs `ALLOW_ROUTE_CONGESTION=1`, which `make signoff` sets. It stands in `signoff/pending` with its figure and cause. In the same run `make handoff` built every view and `make handoff-check` read them back with no failure, and `signoff run --release` ended in SIGNOFF PASS at both levels. BIST was measured there on the routed netlists (1,433 cycles, the injected fault named) and idle power at 12.2 %. The release run is recorded in `runs/release_1_0.rst`. Its top figures, kept here as a record: setup +64.3 ps and hold +0.8 ps, flat timing +36.5 ps and +3.7 ps, idle power 12.2 % at SS, SLVT 7.7 % of the top's cells, 33,463 synthesized cells. A checkout of commit 9a96917 (tag `v1.0`) rebuilds release 1.0 with its own `make signoff`, and release 1.1's `make signoff` rebuilds the same routed top and holds it to the release run's files.

**Rebuilding releases 1.0 to 1.4.** The specification's lock holds the two limits files alone, which every release holds unchanged, so `signoff lock` passes in a checkout of each of commits 9a96917, 2ced867, 83c0862, ae40dfa and c63a1fc beside the lock. That each release still builds is shown by the digests of its final files: `runs/release_1_0_digests.txt` (the routed top and the whole slice of 9a96917), `runs/release_1_1_digests.txt` (the ECO top's final DEF, netlist and GDS of 2ced867), `runs/release_1_2_digests.txt` (the whole slice with its views, the routed top and its spare cell list of 83c0862) and `runs/release_1_3_digests.txt` (the changed top's final DEF, netlist and GDS of ae40dfa and the spare cell list that it carries). The first three come from the release runs' builds; release 1.3's come from a rebuild of ae40dfa whose sign-off figures and generated tables equal the release run's, and its file says so. After `make signoff` in a checkout of one of these commits, main's `make release-digests RELEASE=1.3 RELEASE_BUILD=<that checkout>/build` (or `RELEASE=1.2`, `1.1`, `1.0`) compares its files with the recorded digests.

**RTL freeze.** The RTL was frozen at commit 4f4002b. Six changes have come since, each for a reason from a report, a review or a fault found on legal input: f55795e takes the late `axi_bvalid` out of the AXI master's clock-gate enable (the top's slack report), 3103840 gives the slices four eviction credits spent in the cycle they return and starts a bitmap record in the packer with three words at the centre (review finding R3-6, the rate envelope), 883d78c declares the eviction buffer's state ahead of its use (the review of that change), and 3e05ce2, 72b0181 and c943af6 mend the register port across a core reset, the re-arm with a full ring and one slice's record rate (`runs/rtl_faults.rst`).

**Outline.** Slice 119.664 x 117.180 um (core 117.504 x 115.020 um, 52.7 % utilization on main), die 535.680 x 267.840 um (2:1, long edges north and south), vertical channels 11.664 um, central channel 11.880 um, margins 10.368 um west, 11.664 um east, 10.530 um south and 11.070 um north (`make outline`). The specification's floorplan section derives them, and the die areas stand in the locked limits as goals.

**Flow.** The layout runs the project's own stage scripts (`flow/`) on the layout tool with OpenROAD-flow-scripts' ASAP7 platform and its variables, not through its make flow. The hierarchy needs steps that the make flow does not order: the top reads the routed slice's abstract and its timing views written one corner a session, its tree reaches each slice pin early by the slice's insertion delay, and its routed ECO repairs setup and hold at one corner each.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels beside the steps below. In CI the top reads slice views written from the placed slice into its own folder. The top's early sign-off looks for the slice's timing view where the routed slice's views lie, finds none in CI and says so in a note, so in CI it times no path through a slice.

| steps | what they run |
|---|---|
| `place-slice`, `equivalence-slice`, `early-slice` | the slice flow through placement, its equivalence proof and its early sign-off on the placed DEF |
| `check-floorplan` | the slice's floorplan check on the placed slice |
| `scan-shift-slice`, `scan-shift-top` | the scan shift through every chain of the placed slice and of the placed top |
| `reset-sim` | the reset simulation of both levels' RTL |
| `place-top`, `equivalence-top`, `early-top` | the top flow through placement, its equivalence proof against the top's synthesized netlist and its early sign-off on the placed DEF |
| `check-floorplan-top-placed` | the top's floorplan check on the placed top: pin groups on their edges and in their bands, routing layers in the settings and the DEF, the power grid's layers, the slices and the chains |
| `check-floorplan-bad`, `check-clock-report-bad`, `check-flow-faults`, `scan-shift-bad`, `reset-sim-bad`, `reset-sim-scan-bad`, `equivalence-top-bad`, `channel-cuts-bad`, `route-overflow-bad`, `power-bounds-bad`, `slvt-share-bad`, `outline-bad`, `power-breakdown-bad`, `rate-envelope-bad`, `release-digests-bad`, `repeater-pitch-bad`, `net-inventory-bad`, `release-table-bad`, `noise-margins-bad`, `crosstalk-bad`, `check-floorplan-top-pins-bad`, `check-floorplan-top-layers-bad`, `doc-tables-bad` | the failure cases of the project's own checks, each of which must see its check fail on a bad input |

`make signoff` rebuilds both levels to GDS from the sources on main, runs the sign-off command on each and runs the project's own checks. Other targets: `make place-slice`, `make views-slice-routed` (the slice to GDS and its views), `make place-top`, `make equivalence-top`, `make cts-top`, `make groute-top`, `make route-top` (which stops before detailed routing while the global route reports overflow, unless `ALLOW_ROUTE_CONGESTION=1` lets it through), `make channel-cuts` (a reported figure), the project's own checks `make flat-timing`, `make idle-power` with `make power-breakdown`, `make rate-envelope`, `make slvt-share`, `make outline`, `make check-floorplan-top` (the top's floorplan check on the routed top), `make scan-shift-slice scan-shift-top` and `make reset-sim-netlist`, `make handoff` with `make handoff-check` (below), `make doc-tables` (the generated tables of the integration manual and the test pin description), `make release-digests` (a release's rebuilt files against its recorded digests), `make slice-digests` (the slice against the recorded slice of run slice-13), `make workload-windows` and `make port-activity` (the workload run's power windows and port activity against the recorded ones, which `make stimulus-record` writes from a checkout without changes to its RTL or bench), the plan's derivations `make net-inventory` (the routed top's nets by class), `make repeater-pitch` (repeated lines at SS) and `make repair-causes` (what each repair buffer answers), `make release-table` and `make congestion-picture` (a run record's before-and-after table and global-route picture), `make crosstalk` (crosstalk of both levels and flat, after the sign-off runs; `make crosstalk-bad` runs it on built victims, which must fail, and `make crosstalk-classes` writes its tables by class), `make noise-margins` (the receivers' noise margins in circuit simulation), `make model` (the protocol models, outside CI), and `python3 tests/latency/run_latency.py`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, the ASAP7 kit's cell netlists and transistor models with ngspice for the noise margins, Verilator, Python 3 with NumPy and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst). Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

## Hand-off

`make handoff` writes the views into `build/handoff/` from the final databases of both levels, once `make signoff` has built them, and `make handoff-check` reads them back. In a checkout of commit 2ced867, `make handoff-eco` and `make handoff-check-eco` do the same for release 1.1. Its steps are stamped by content like the flow's, so it reruns only what a changed input touches, and it took about half a minute from an empty folder. `make handoff-check` reads every view back as an integrator would and writes `build/handoff/check/report.txt`, and `make handoff-check-bad` runs the same read-back on a spoiled copy of the views, which must fail.

| file | contents |
|---|---|
| `sirente_dtu.gds` | the top with the eight routed slices merged |
| `dtu_slice.gds` | the routed slice |
| `sirente_dtu.lef` | abstract of the top: outline, signal pins on M4, M6 and M7, `VDD` and `VSS` on the M9 straps that carry the bumps, and every layer from M1 to M9 blocked |
| `dtu_slice.lef` | the slice's abstract as the top reads it |
| `sirente_dtu_SS.lib`, `_TT.lib`, `_FF.lib` | timing views of the top in `func`, one corner a session, written without port drivers |
| `dtu_slice_SS.lib`, `_TT.lib`, `_FF.lib` | the slice's timing views as the top reads them |
| `sirente_dtu.v` | flat netlist: the top's routed netlist and the routed slice's module, with the SRAMs as `fakeram7_64x256` cells |
| `sirente_dtu_SS.spef`, `_TT.spef`, `_FF.spef` | extraction of the routed top |
| `dtu_slice_SS.spef`, `_TT.spef`, `_FF.spef` | extraction of the routed slice, to be read once for each placement |
| `sirente_dtu_func.sdc`, `_shift.sdc`, `_mbist.sdc` | constraints of each mode, written from the routed top with the reference register of each clock named, so that they need no helper script |

One set of extraction rules serves every corner, so the three extractions of a level differ only in rounding. The read-back check takes every view as an integrator would and requires the abstracts, the Liberty views, the netlist and the port tables of the interface document to agree, every bump point to lie on a supply pin, every loaded net to have parasitics, and every mode's constraints to match the objects they name. It also times the top's slow Liberty against the routed top at 31 ports of the `wr_`, `axi_`, `reg_` and `scan_` groups. The views, their corners and what they rest on are described in the integration manual (`doc/integration.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top bench, its reference model and the SRAM model with its fault hook |
| `model/` | the Murphi models of the harvest protocol and the slice pipeline |
| `constraints/` | SDC of each level by mode (`func`, `shift`, `mbist`) |
| `flow/` | floorplan, power grid, pins, scan and placement scripts of each level |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configuration, the specification's locked limits, and the pending list |
| `designs/` | the design description of each level for the sign-off command |
| `scripts/` | the project's own checks and the generators of the plan's and records' tables |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration manual with the budgets (`integration.rst`), the test pin description (`test.rst`) and the review table (`design_review.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the latency bench and the inputs of the checks' failure cases |
