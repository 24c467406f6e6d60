# Sirente-DTU

Sirente-DTU is the DMA dirty-page tracker of a DPU's host interface. It takes one inbound DMA write record per cycle, splits it into 4 KB page records, keeps dirty-page summaries of 2 MB huge pages in eight tracking slices, and writes evicted and harvested summaries to a log ring in host memory over a 512-bit AXI4 write master, so that live migration can copy only the pages that changed. It is implemented in ASAP7 at 1.0 GHz as a top level `sirente_dtu` holding eight placements of the hardened slice `dtu_slice`, each with three 64x256 SRAM macros.

![routed top level](doc/images/sirente_dtu_routed.png)

The picture is the routed top with its eight slices (run top-18), drawn by OpenROAD from the final DEF. The routed slice (run slice-4, `make image-slice`) is in `doc/images/dtu_slice_routed.png`, and the placed top in `doc/images/sirente_dtu_placed.png`.

**Status: not signed off.** The sign-off command passes at both levels: the slice's whole run and the top's each end in SIGNOFF PASS (runs slice-4 and top-18), and flat timing across both levels is met. Two of the project's own checks still miss their targets, so the design is not signed off: idle standard-cell power is 17.8 % of full load against 15 %, and the global route's channel cuts exceed the plan's rule of 60 % of the tracks, although the detailed route closes with no violation. The log path also falls short of one write per cycle when a quarter of the victims are bitmap records (review finding R3-6, open). Every open item stands in `signoff/pending` with its figure. `make signoff` ran in one go from a clean checkout: both levels ended in SIGNOFF PASS (the top with its record compared), and 16 of its 19 steps passed. The three that failed were the two misses above and the outline check, which read the slice's abstract from a folder that only an older build had; its path was corrected after that run and the check passes on that build.

**RTL freeze.** The RTL was frozen at commit 4f4002b (the clock gating for idle power). One change has come since, for a reason from a report: f55795e takes the late `axi_bvalid` out of the AXI master's clock-gate enable, after the top's sign-off slack report showed it missing setup.

**Outline.** Slice 119.664 x 117.180 um (core 117.504 x 115.020 um at 52.2 % utilization), die 535.680 x 267.840 um (2:1, long edges north and south), vertical channels 11.664 um, central channel 11.880 um, margins 10.368 um west, 11.664 um east, 10.530 um south and 11.070 um north (`make outline`). The specification's floorplan section derives them.

## Targets

Figures are from the runs named, at the slow corner with 5 % OCV. Every path through an SRAM rests on the macro's typical-only timing view, derated by 10 %, so such figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slice | 0 ps | +106.0 ps SS, extracted | slice-4 |
| hold, every mode, slice | 0 ps | +10.5 ps, extracted | slice-4 |
| setup, every mode, top | 0 ps | +8.1 ps SS, extracted, slices by their views | top-18 |
| hold, every mode, top | 0 ps | +14.1 ps, extracted | top-18 |
| setup and hold flat across both levels | 0 ps | setup +11.8 ps SS, hold +11.1 ps FF, every boundary and slice clock gate met | `make flat-timing` on top-18 |
| slice utilization | 52 % | 52.2 % of the core, 53 % placed | slice-4 |
| channels and margins | 12 um at most | 11.664 um vertical, 11.880 um central, margins 10.368 to 11.664 um | `make outline` |
| central-channel cut | 259 nets (60 % of M4 and M6) | 560 nets at the worst cut, 44 of 89 cuts over; detailed route clean | top-18 |
| SLVT share | 28 % of cells at most | 4.5 % slice, 16.6 % top, 8.5 % whole | `make slvt-share` on top-18 |
| static IR drop | 1.0 % slice, 2.0 % top | 0.24 % slice; 1.35 % top on each rail | slice-4, top-18 |
| idle standard-cell power | 15 % of full load at most | 17.8 % at SS (5.23 of 29.40 mW), failed | `make idle-power` on top-18 |
| page record to summary write | 8 cycles at most | 7 (summary write at 6, sub-bitmap write at 7) | `tests/latency` |
| March test | 5,000 cycles, names a faulty macro | 1,433 cycles; the injected fault is named | bench `mbist`, `mbist_fault` |
| sustained writes | 1.0 per cycle | 1.000; 0.7888 with a quarter of victims as bitmap records | bench `workload` |
| scan chain length | 1,500 flops at most | 1,012 slice; 759 top `clk`; 85 `reg_clk` | `make check-floorplan`, top-18 |
| coverage | 90 % of lines and branches | 100 % and 100 % slice; 100 % and 99.8 % top (one else arm of the packer not reached) | CI |
| cells | 44,000 slice, 32,000 top (1.5 times at synthesis) | 13,393 slice, 33,157 top | slice-4, top-18 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels, the slice flow through placement with its equivalence proof and early sign-off, the top flow through placement with its early sign-off, the floorplan check, and the failure cases of the project's own checks. `make signoff` rebuilds both levels and runs the sign-off command on each and the project's own checks. Other targets: `make place-slice`, `make views-slice-routed` (the slice to GDS and its views), `make place-top`, `make cts-top`, `make groute-top`, `make route-top` (which stops before detailed routing while the global route reports overflow, unless `ALLOW_ROUTE_CONGESTION=1` lets it through, as the top's runs need), `make channel-cuts`, the project's own checks `make flat-timing`, `make idle-power`, `make slvt-share`, `make outline`, `make scan-shift-slice scan-shift-top` and `make reset-sim-netlist`, `make handoff` with `make handoff-check` (below), `make model` (the protocol models, outside CI), and `python3 tests/latency/run_latency.py`.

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
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the review table (`design_review.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the latency bench and the inputs of the checks' failure cases |
