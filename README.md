# Sirente-DTU

Sirente-DTU is the DMA dirty-page tracker of a DPU's host interface. It takes one inbound DMA write record per cycle, splits it into 4 KB page records, keeps dirty-page summaries of 2 MB huge pages in eight tracking slices, and writes evicted and harvested summaries to a log ring in host memory over a 512-bit AXI4 write master, so that live migration can copy only the pages that changed. It is implemented in ASAP7 at 1.0 GHz as a top level `sirente_dtu` holding eight placements of the hardened slice `dtu_slice`, each with three 64x256 SRAM macros.

![placed top level](doc/images/sirente_dtu_placed.png)

The picture is the placed top with its eight slices (run top-15), drawn by `make image-top-placed`. The routed slice (run slice-3, `make image-slice`) is in `doc/images/dtu_slice_routed.png`.

**Status: not signed off.** The slice is routed to GDS and passes every check of a whole sign-off run except the record of its figures, which waits for RTL freeze (run slice-3). The top places at 1.0 GHz, but its global route still overflows the 12 um central channel (review finding R3-2, open), so it has no clock tree, detailed routing or GDS yet. The log path also falls short of one write per cycle when a quarter of the victims are bitmap records (finding R3-6, open), and idle power is over its limit. Every open item stands in `signoff/pending` with its figure.

## Targets

Figures are from the runs named, at the slow corner with 5 % OCV. Top figures rest on its placement and are estimates until it is routed and extracted, and every path through an SRAM rests on the macro's typical-only view.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slice | 0 ps | +63.6 ps SS, extracted | slice-3 |
| hold, every mode, slice | 0 ps | +11.0 ps, extracted | slice-3 |
| setup, every mode, top | 0 ps | 0 ps placed, -17.4 ps at global route | top-15 |
| setup and hold flat across both levels | 0 ps | setup +48.9 ps SS; hold -0.1 ps FF in `shift` at the register-port reset synchronizer, every boundary met (placed top) | `make flat-timing` |
| slice utilization | 52 % | 52.2 % core, 53 % placed | slice-3 |
| channels and margins | 12 um at most | 11.664 um vertical, 11.880 um central, margins 10.368 to 11.664 um; die 535.680 x 267.840 um, 2:1 | `make outline` |
| global route of the top | no overflow | overflow 12,937 (central channel 11,421) | top-15 |
| central-channel cut | 260 nets (60 % of M4 and M6) | over the limit | top-15 |
| SLVT share | 28 % of cells at most | 2.5 % slice, 10.4 % top (placed), 4.6 % whole | `make slvt-share` |
| static IR drop | 1.0 % slice, 2.0 % top | 0.24 % slice; top not measured | slice-3 |
| idle standard-cell power | 15 % of full load at most | 32.2 % at SS (placed top), failed | `make idle-power` |
| page record to summary write | 8 cycles at most | 7 (summary write at 6, sub-bitmap write at 7) | `tests/latency` |
| March test | 5,000 cycles, names a faulty macro | 1,433 cycles; the injected fault is named | bench `mbist`, `mbist_fault` |
| sustained writes | 1.0 per cycle | 1.000; 0.6964 with a quarter of victims as bitmap records | bench `workload` |
| scan chain length | 1,500 flops at most | 1,012 slice; 759 top `clk`; 85 `reg_clk` | `make check-floorplan`, top-15 |
| coverage | 90 % of lines and branches | 100 % and 100 % slice; 100 % and 99.8 % top | CI |
| cells | 44,000 slice, 32,000 top (1.5 times at synthesis) | 13,455 slice, 35,617 top | slice-3, top-15 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels, the slice flow through placement with its equivalence proof and early sign-off, the top flow through placement with its early sign-off, the floorplan check, and the failure cases of the project's own checks. Other targets: `make place-slice`, `make views-slice-routed` (the slice to GDS and its views), `make place-top`, `make cts-top`, `make groute-top`, `make route-top` (which stops before detailed routing while the global route overflows), `make channel-cuts`, the project's own checks `make flat-timing`, `make idle-power`, `make slvt-share`, `make outline`, `make scan-shift-slice scan-shift-top` and `make reset-sim-netlist`, `make model` (the protocol models, outside CI), and `python3 tests/latency/run_latency.py`.

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3 and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst). Only a `signoff run` that ends in SIGNOFF PASS signs a level off.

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
