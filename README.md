# Sirente-DTU

Sirente-DTU is the DMA dirty-page tracker of a DPU's host interface. It takes one inbound DMA write record per cycle, splits it into 4 KB page records, keeps dirty-page summaries of 2 MB huge pages in eight tracking slices, and writes evicted and harvested summaries to a log ring in host memory over a 512-bit AXI4 write master, so that live migration can copy only the pages that changed. It is implemented in ASAP7 at 1.0 GHz as a top level `sirente_dtu` holding eight placements of the hardened slice `dtu_slice`, each with three 64x256 SRAM macros.

![routed top level](doc/images/sirente_dtu_routed.png)

The picture is the routed top with its eight slices (run top-23), drawn by OpenROAD from the final DEF. The routed slice (run slice-7) is in `doc/images/dtu_slice_routed.png`, and the placed top in `doc/images/sirente_dtu_placed.png`.

**Status: signed off at release 1.0** (commit 9a96917, tag `v1.0`), with one flow item open, the top's global-route overflow (see Release 1.0 below).

## Targets

Figures are from the release run (runs slice-7 and top-23) at the slow corner with 5 % OCV, unless named. Every path through an SRAM rests on the macro's typical-only timing view, derated by 10 %, so such figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slice | 0 ps | +51.4 ps SS, extracted | slice-7 |
| hold, every mode, slice | 0 ps | +10.2 ps FF, extracted | slice-7 |
| setup, every mode, top | 0 ps | +64.3 ps SS, extracted, slices by their views | top-23 |
| hold, every mode, top | 0 ps | +0.8 ps FF, extracted (a scan hop between clock gates) | top-23 |
| setup and hold flat across both levels | 0 ps | setup +36.5 ps SS, hold +3.7 ps FF, every boundary and slice clock gate met | `make flat-timing`, top-23 |
| slice utilization | 52 % | 52.2 % of the core | slice-7 |
| channels and margins | 12 um at most | 11.664 um vertical, 11.880 um central, margins 10.368 to 11.664 um | `make outline` |
| die area | 143,480 um2 top, 14,025 um2 slice | 143,477 um2 and 14,022 um2 | top-23, slice-7 |
| SLVT share | 28 % of cells at most | 0.0 % slice, 7.7 % top, 2.3 % whole (41 % of the leakage at SS) | `make slvt-share`, top-23 |
| static IR drop | 1.0 % slice, 2.0 % top | 0.21 % slice; 1.29 % VDD and 1.35 % VSS top | slice-7, top-23 |
| idle standard-cell power | 15 % of full load at most | 12.2 % at SS (3.41 of 28.00 mW) | `make idle-power`, top-23 |
| page record to summary write | 8 cycles at most | 7 (summary write at 6, sub-bitmap write at 7) | `tests/latency` |
| March test | 5,000 cycles, names a faulty macro | 1,433 cycles; the injected fault is named | bench `mbist`, `mbist_fault`, on RTL and netlists |
| sustained writes | 1.0 per cycle | 1.000; at least 0.999 up to a fifth of bitmap victims, 0.944 at a quarter, where the log is at capacity | bench `workload`, `make rate-envelope` (run rate-1) |
| scan chain length | 1,500 flops at most | 1,012 slice; 657 or 658 top `clk`; 85 `reg_clk` | `make check-floorplan`, `make doc-tables` |
| coverage | 90 % of lines and branches | 100 % and 100 % at both levels | top-23, slice-7 |
| global route overflow (flow guard, not a specification target) | none | 5 tracks in 5 gcells; detailed route clean | top-23 |
| cells | 44,000 slice, 32,000 top (1.5 times at synthesis) | 13,508 slice, 33,463 top | slice-7, top-23 |

## Release 1.0

Release 1.0 is commit 9a96917 (tag `v1.0`). From a clean checkout of that commit, `make signoff` rebuilt both levels to GDS, and each level's whole sign-off run ended in SIGNOFF PASS (runs slice-7 and top-23, with the outline's die-area goals and the locked limits compared). Every project check in that run passed: flat timing across both levels, idle power, the threshold-voltage shares, the outline, the floorplan and chain lengths, scan shift at both levels, the reset simulations, latency and the rate envelope. Every target of the specification is met. The one item open is the top's global route, which still reports 5 tracks of overflow in 5 gcells (one track over in each). The detailed route closes it with no violation, but the route step's own guard then needs `ALLOW_ROUTE_CONGESTION=1`, which `make signoff` sets. It stands in `signoff/pending` with its figure and cause. In the same run `make handoff` built every view and `make handoff-check` read them back with no failure, and `signoff run --release` ended in SIGNOFF PASS at both levels. BIST was measured there on the routed netlists (1,433 cycles, the injected fault named) and idle power at 12.2 %. The release run is recorded in `runs/release_1_0.rst`. Commits after 9a96917 change only records and documents.

**RTL freeze.** The RTL was frozen at commit 4f4002b. Three changes have come since, each for a reason from a report or a review: f55795e takes the late `axi_bvalid` out of the AXI master's clock-gate enable (the top's slack report), 3103840 gives the slices four eviction credits spent in the cycle they return and starts a bitmap record in the packer with three words at the centre (review finding R3-6, the rate envelope), and 883d78c declares the eviction buffer's state ahead of its use (the review of that change).

**Outline.** Slice 119.664 x 117.180 um (core 117.504 x 115.020 um at 52.2 % utilization), die 535.680 x 267.840 um (2:1, long edges north and south), vertical channels 11.664 um, central channel 11.880 um, margins 10.368 um west, 11.664 um east, 10.530 um south and 11.070 um north (`make outline`). The specification's floorplan section derives them, and the die areas stand in the locked limits as goals.

**Flow.** The layout runs the project's own stage scripts (`flow/`) on the layout tool with OpenROAD-flow-scripts' ASAP7 platform and its variables, not through its make flow. The hierarchy needs steps that the make flow does not order: the top reads the routed slice's abstract and its timing views written one corner a session, its tree reaches each slice pin early by the slice's insertion delay, and its routed ECO repairs setup and hold at one corner each.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels, the slice flow through placement with its equivalence proof and early sign-off, the top flow through placement with its early sign-off, the floorplan check, and the failure cases of the project's own checks. `make signoff` rebuilds both levels and runs the sign-off command on each and the project's own checks. Other targets: `make place-slice`, `make views-slice-routed` (the slice to GDS and its views), `make place-top`, `make cts-top`, `make groute-top`, `make route-top` (which stops before detailed routing while the global route reports overflow, unless `ALLOW_ROUTE_CONGESTION=1` lets it through), `make channel-cuts` (a reported figure), the project's own checks `make flat-timing`, `make idle-power` with `make power-breakdown`, `make rate-envelope`, `make slvt-share`, `make outline`, `make scan-shift-slice scan-shift-top` and `make reset-sim-netlist`, `make handoff` with `make handoff-check` (below), `make doc-tables` (the generated tables of the integration manual and the test pin description), `make model` (the protocol models, outside CI), and `python3 tests/latency/run_latency.py`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3 and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst). Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

## Hand-off

`make handoff` writes the views of the routed design into `build/handoff/` from the final databases of both levels, once `make signoff` has built them. Its steps are stamped by content like the flow's, so it reruns only what a changed input touches, and it took about half a minute from an empty folder. `make handoff-check` reads every view back as an integrator would and writes `build/handoff/check/report.txt`, and `make handoff-check-bad` runs the same read-back on a spoiled copy of the views, which must fail.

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
| `scripts/` | the project's own checks |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration manual with the budgets (`integration.rst`), the test pin description (`test.rst`) and the review table (`design_review.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the latency bench and the inputs of the checks' failure cases |
