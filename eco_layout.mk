# Release 1.1 is placed and routed on the routed top of release 1.0. Every start cell keeps its place, and only
# the patch's cells, the nets they touch and the repairs after them are placed and routed.
ECO_LAYOUT = $(MAKE) --no-print-directory LEVEL=sirente_dtu RESULTS_DIR=build/sirente_dtu_eco

.PHONY: eco-top eco-top-check eco-patch-bad
eco-top:
	@$(ECO_LAYOUT) eco-netlist eco-place eco-route eco-repair eco-finish eco-image eco-report

# a patch that wires a pin the cell does not have, which must stop the netlist step
eco-patch-bad:
	@$(ECO_LAYOUT) eco-netlist-bad

# Sign-off of the ECO layout against its start, on a scratch configuration. The frozen check counts no fill, and
# fails an exception that matches no change, so the removed fill is not listed there.
ECO_CHECK_CONFIG = build/eco_check.toml
ECO_CHECK_GROUPS = placement,routing,frozen,slack,electrical,clocks
eco-top-check: eco-top
	python3 -c 'import sys; \
		base, out = sys.argv[1:3]; text = open(base).read(); \
		text = text.replace("build/sirente_dtu/final.def", "build/sirente_dtu_eco/final.def"); \
		text = text.replace("build/sirente_dtu/final.gds", "build/sirente_dtu_eco/final.gds"); \
		text += "\n[frozen]\nstart = \"build/sirente_dtu/final.def\"\nkeep = [\"pins\", \"pin_order\", \"outline\", \"placement\"]\n"; \
		open(out, "w").write(text)' \
		signoff/sirente_dtu.toml $(ECO_CHECK_CONFIG)
	signoff run $(ECO_CHECK_CONFIG) --only $(ECO_CHECK_GROUPS) --out build/eco_check

ifeq ($(RESULTS_DIR),build/sirente_dtu_eco)
export ECO_START = build/sirente_dtu
export ECO_PATCH ?= eco/ring_watermark.tcl

# netlist: the patch parks the new cells' clock, scan enable and test enable pins on these nets
export ECO_CLOCK_NET = eco_clock
export ECO_SCAN_ENABLE_NET = eco_scan_enable
export ECO_TEST_MODE_NET = eco_test_mode

# place: nets of more pins than this do not pull the new cells
export ECO_PLACE_FANOUT = 40
export ECO_PLACE_PASSES = 20
export ECO_FILL_PREFIX = ECO_FILLER_

# clock: the largest leaf that the tree builder made holds 33 sinks, and new registers farther than the reach
# from their leaf's driver, in um, get a buffer of their own
export ECO_CLOCK_PORT = clk
export ECO_CLOCK_LEAF_FANOUT = 33
export ECO_CLOCK_REACH = 25
export ECO_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL
export ECO_CLOCK_BUF_CELL = BUFx12f_ASAP7_75t_SL
export ECO_GATE_GROUP = 11

# report: ends whose slack moved by more than this, in ps
export ECO_SLACK_SHIFT = 2

ECO_FLOW = $(LOAD_INPUTS) flow/sirente_dtu/config.mk eco_layout.mk flow/sirente_dtu_eco/common.tcl
ECO_TIMING = $(SDC_FILE) $(wildcard constraints/sirente_dtu/*.sdc) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

.PHONY: eco-netlist eco-netlist-bad eco-place eco-route eco-repair eco-finish eco-image eco-report
eco-netlist:
	$(call step,netlist,$(ECO_START)/final.odb $(ECO_PATCH) $(ECO_FLOW) flow/sirente_dtu_eco/netlist.tcl,\
		$(addprefix $(RESULTS_DIR)/,netlist.odb start_cells.txt start_wires.txt netlist_rewired.txt netlist_nets.txt),\
		$(call layout,flow/sirente_dtu_eco/netlist.tcl,netlist))

ECO_FAULTS = $(RESULTS_DIR)/faults
eco-netlist-bad:
	@mkdir -p $(ECO_FAULTS)/patch
	! RESULTS_DIR=$(ECO_FAULTS)/patch ECO_PATCH=tests/cases/eco_patch_bad.tcl \
		$(call layout,flow/sirente_dtu_eco/netlist.tcl,faults/patch/netlist)
	grep -q 'connect_pin _17923_ u_ring_watermark.stray/B: no such pin or net' $(ECO_FAULTS)/patch/netlist.log

eco-place: eco-netlist
	$(call step,place,$(RESULTS_DIR)/netlist.odb $(ECO_START)/scan_chains.txt $(ECO_FLOW) $(ECO_TIMING) \
		flow/sirente_dtu_eco/place.tcl,\
		$(addprefix $(RESULTS_DIR)/,place.odb place.def scan_chains.txt place_fill_removed.txt place_nets.txt \
			place_clock_nets.txt place_rewired.txt),\
		$(call layout,flow/sirente_dtu_eco/place.tcl,place))

eco-route: eco-place
	$(call step,route,$(RESULTS_DIR)/place.odb $(ECO_FLOW) $(ECO_TIMING) flow/sirente_dtu_eco/route.tcl,\
		$(RESULTS_DIR)/route.odb $(RESULTS_DIR)/route_nets.txt,\
		$(call layout,flow/sirente_dtu_eco/route.tcl,route))

eco-repair: eco-route
	$(call step,repair,$(RESULTS_DIR)/route.odb $(ECO_FLOW) $(ECO_TIMING) flow/common/extract.tcl \
		$(ECO_REPAIR_TCL) $(HOLD_REPAIR_TCL) flow/sirente_dtu_eco/repair.tcl,\
		$(addprefix $(RESULTS_DIR)/,repair_setup.odb repair.odb repair_slow_cells.txt repair_fast_cells.txt),\
		ECO_FROM=route ECO_TO=repair_setup $(call layout_corner,slow,flow/sirente_dtu_eco/repair.tcl,repair_slow) && \
		ECO_FROM=repair_setup ECO_TO=repair $(call layout_corner,fast,flow/sirente_dtu_eco/repair.tcl,repair_fast))

ECO_FINAL = $(addprefix $(RESULTS_DIR)/,final.odb final.def final.v final.gds fill_removed.txt cells_added.txt \
	nets_rerouted.txt) $(foreach corner,$(LAYOUT_CORNERS),$(RESULTS_DIR)/final_$(corner).spef)
eco-finish: eco-repair
	$(call step,finish,$(RESULTS_DIR)/repair.odb $(ECO_FLOW) $(ECO_TIMING) flow/sirente_dtu_eco/finish.tcl \
		flow/common/gds.py flow/common/extract.tcl flow/sirente_dtu/spef.tcl flow/sirente_dtu/slice_latency.tcl \
		scripts/clock_report.tcl $(SLICE_GDS),$(ECO_FINAL),\
		$(call layout,flow/sirente_dtu_eco/finish.tcl,finish) && \
		python3 flow/common/gds.py $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.gds > $(RESULTS_DIR)/gds.log 2>&1 \
		$(foreach corner,$(LAYOUT_CORNERS),&& $(call layout_corner,$(corner),flow/sirente_dtu/spef.tcl,spef_$(corner))))

eco-image: eco-finish
	$(call step,image,$(RESULTS_DIR)/final.def flow/common/image.tcl,$(RESULTS_DIR)/route.png,\
		$(call draw,$(RESULTS_DIR)/final.def,$(RESULTS_DIR)/route.png,0.25,image))

# each corner's ends, of the release and of the ECO, on their own extracted wires
ends = ENDS_DB=$(strip $(1)) ENDS_SPEF=$(strip $(2)) ENDS_FILE=$(strip $(3)) $(4) $(call layout_corner,$(5),flow/sirente_dtu_eco/ends.tcl,$(6))
eco-report: eco-finish
	$(call step,reference,$(ECO_START)/final.odb $(foreach corner,$(LAYOUT_CORNERS),$(ECO_START)/final_$(corner).spef) \
		$(ECO_FLOW) $(ECO_TIMING) flow/sirente_dtu_eco/ends.tcl,\
		$(foreach corner,$(LAYOUT_CORNERS),$(RESULTS_DIR)/release_ends_$(corner).txt),\
		true $(foreach corner,$(LAYOUT_CORNERS),&& $(call ends,$(ECO_START)/final.odb,$(ECO_START)/final_$(corner).spef,\
			$(RESULTS_DIR)/release_ends_$(corner).txt,,$(corner),release_ends_$(corner))))
	$(call step,report,$(ECO_FINAL) $(foreach corner,$(LAYOUT_CORNERS),$(RESULTS_DIR)/release_ends_$(corner).txt) \
		$(ECO_FLOW) $(ECO_TIMING) flow/sirente_dtu_eco/ends.tcl flow/sirente_dtu_eco/report.tcl,\
		$(RESULTS_DIR)/eco_report.txt,\
		true $(foreach corner,$(LAYOUT_CORNERS),&& $(call ends,$(RESULTS_DIR)/final.odb,$(RESULTS_DIR)/final_$(corner).spef,\
			$(RESULTS_DIR)/ends_$(corner).txt,ENDS_REFERENCE=release_ends_$(corner).txt \
			ENDS_MOVED=$(RESULTS_DIR)/moved_$(corner).txt,$(corner),ends_$(corner))) && \
		$(call layout,flow/sirente_dtu_eco/report.tcl,report))
endif
