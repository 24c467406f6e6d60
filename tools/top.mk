TOP = $(MAKE) --no-print-directory LEVEL=sirente_dtu
TOP_DIR = build/sirente_dtu
OPENROAD ?= openroad

# The top reads the routed slice's own views. CI, which does not route the slice, has the top write them from the
# placed slice.
export SLICE_VIEWS_FROM ?= routed
ci: export SLICE_VIEWS_FROM = placed

.PHONY: views-slice synth-top floorplan-top place-top equivalence-top equivalence-top-bad cts-top groute-top route-top channel-cuts channel-cuts-bad route-overflow-bad clock-boundary-bad image-top image-top-placed early-top ci-top
ifeq ($(SLICE_VIEWS_FROM),placed)
views-slice: place-slice
	@$(TOP) top-views
else
views-slice: views-slice-routed
endif
synth-top: views-slice
	@$(TOP) top-synth
floorplan-top: synth-top
	@$(TOP) top-floorplan
place-top: floorplan-top
	@$(TOP) top-place
cts-top: place-top
	@$(TOP) top-cts
groute-top: cts-top
	@$(TOP) top-groute
route-top: groute-top
	@$(TOP) top-route

# the nets at each cut of the central channel in the global route, a figure of the floorplan
channel-cuts: groute-top
	@$(TOP) top-channel-cuts

# a guide file cut off in the middle of a line, and a guide file that is missing
channel-cuts-bad:
	@$(TOP) top-channel-cuts-bad

# a global route that overflows, which must stop the route step ahead of the router
route-overflow-bad:
	@$(TOP) top-route-overflow-bad

# slices whose registers the top's tree reaches 100 ps after its own
clock-boundary-bad: cts-top
	@$(TOP) top-clock-boundary-bad

image-top: route-top
	@$(TOP) top-image
image-top-placed: place-top
	@$(TOP) top-image-placed

# the placed top against its synthesized netlist, and a copy of it with two read data bits crossed, which must fail
equivalence-top: place-top
	@$(TOP) top-equivalence
equivalence-top-bad: place-top
	@$(TOP) top-equivalence-bad

early-top: place-top
	signoff run signoff/sirente_dtu.toml --early $(TOP_DIR)/place.def --out build/signoff_top_early

ci-top: place-top equivalence-top equivalence-top-bad channel-cuts channel-cuts-bad route-overflow-bad early-top

ifeq ($(LEVEL),sirente_dtu)
export REPAIR_PARTS_TCL = tools/repair_parts.tcl
VIEW_FILES = $(SLICE_LEF) $(foreach corner,SS TT FF,$(SLICE_VIEWS)/$(SLICE_NAME)_$(corner).lib)
view = VIEW_CORNER=$(1) $(call layout,flow/sirente_dtu/slice_view.tcl,views_$(1))
report = REPORT_MODE=$(1) $(call layout,flow/sirente_dtu/report.tcl,place_report_$(1))

.PHONY: top-views top-synth top-floorplan top-place top-equivalence top-equivalence-bad top-cts top-groute top-route top-channel-cuts top-channel-cuts-bad top-route-overflow-bad top-clock-boundary-bad top-image top-image-placed

# The views are timed from the slice's constraints less its port drivers, which would count in every arc.
top-views:
	$(call step,views,$(SLICE_DB) $(SLICE_SDC) flow/sirente_dtu/slice_view.tcl flow/sirente_dtu/config.mk,\
		$(VIEW_FILES),mkdir -p $(SLICE_VIEWS) && grep -v '^ *set_driving_cell' $(SLICE_SDC) > $(SLICE_VIEWS)/dtu_slice_view.sdc \
		&& $(call view,SS) && $(call view,TT) && $(call view,FF))

top-synth:
	$(call step,synth,$(VERILOG_FILES) $(SDC_FILE) $(wildcard constraints/$(LEVEL)/*.sdc) tools/synth.tcl flow/$(LEVEL)/config.mk \
		$(ADDITIONAL_LIBS),$(RESULTS_DIR)/synth.v,$(call synthesize,synth))

top-floorplan:
	$(call step,floorplan,$(RESULTS_DIR)/synth.v $(SDC_FILE) $(FLOORPLAN_INPUTS) $(SLICE_LEF) $(ADDITIONAL_LIBS),\
		$(RESULTS_DIR)/floorplan.odb $(RESULTS_DIR)/floorplan.def,$(call layout,flow/$(LEVEL)/floorplan.tcl,floorplan))

top-place:
	$(call step,place,$(RESULTS_DIR)/floorplan.odb $(SDC_FILE) $(PLACE_INPUTS) $(REPAIR_PARTS_TCL),\
		$(RESULTS_DIR)/place.odb $(RESULTS_DIR)/place.def $(RESULTS_DIR)/place.v,\
		$(call layout,flow/$(LEVEL)/place.tcl,place) && $(call report,func) && $(call report,mbist) && $(call report,shift))

top-equivalence:
	$(call step,equivalence,$(RESULTS_DIR)/synth.v $(RESULTS_DIR)/place.v tools/netlist_equivalence.sh,\
		$(RESULTS_DIR)/equivalence/report.json,\
		$(call prove_netlists,$(RESULTS_DIR)/synth.v,$(RESULTS_DIR)/place.v,$(RESULTS_DIR)/equivalence,equivalence))

# From the tree on, both corners are timed in one session, and each corner's extraction has a session of its own.
layout_corners = CORNERS="$(LAYOUT_CORNERS)" $(call layout,$(1),$(2))
layout_corner = CORNERS=$(1) $(call layout,$(2),$(3))
TOP_FLOW = $(LOAD_INPUTS) $(REPAIR_PARTS_TCL) flow/common/repair.tcl $(HOLD_REPAIR_TCL) flow/$(LEVEL)/config.mk flow/$(LEVEL)/slice_latency.tcl \
	scripts/clock_report.tcl $(wildcard constraints/$(LEVEL)/*.sdc) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(SLICE_CLOCK_REPORTS)

top-cts:
	$(call step,cts,$(RESULTS_DIR)/place.odb $(TOP_FLOW) flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/slice_clock_balance.tcl $(CLOCK_TREE_TCL),\
		$(RESULTS_DIR)/cts.odb $(RESULTS_DIR)/cts.def,$(call layout_corners,flow/$(LEVEL)/cts.tcl,cts))

# The global route keeps its overflow and its guides, for the channel count. The route step stops ahead of the
# router on overflow, unless ALLOW_ROUTE_CONGESTION is 1; DETAIL_ROUTE_TIME_LIMIT bounds the router in seconds.
top-groute:
	$(call step,groute,$(RESULTS_DIR)/cts.odb $(TOP_FLOW) flow/common/groute_repair.tcl flow/$(LEVEL)/groute.tcl,\
		$(RESULTS_DIR)/groute.odb $(RESULTS_DIR)/groute.def $(RESULTS_DIR)/route.guide $(RESULTS_DIR)/groute_overflow.txt,\
		$(call layout_corners,flow/$(LEVEL)/groute.tcl,groute))

# A trial route that is let through with congestion keeps its shorts, and extraction then takes them as warnings.
ifeq ($(ALLOW_ROUTE_CONGESTION),1)
export EXTRACT_ARGS = -allow_connection_faults
endif

# The routed top's glitch screen at each corner, with the crosstalk check's session and screen on the flow's own
# extraction and constraints, and the stronger drivers that it asks for, which the ECO's slow pass puts in.
# $(1): the flow's corner, $(2): the kit's corner
top_glitch_screen = CORNERS=$(1) $(call layout,flow/$(LEVEL)/glitch_extract.tcl,glitch_extract_$(1)) && \
	rm -rf $(RESULTS_DIR)/glitch_$(2) && mkdir -p $(RESULTS_DIR)/glitch_$(2) && \
	XT_OUT=$(RESULTS_DIR)/glitch_$(2) XT_LEVEL=top XT_NETS=1 XT_SIDES= \
	XT_LIBS="$(call kit_corner_libs,$(2)) $(XT_SLICE_VIEWS)/dtu_slice_$(2).lib" \
	XT_LEFS="$(XT_CELL_LEFS) $(XT_SLICE_VIEWS)/dtu_slice.lef" XT_DEF=$(RESULTS_DIR)/route.def \
	XT_SPEF=$(RESULTS_DIR)/glitch_$(1).spef XT_SDC=$(SDC_FILE) \
	timeout $(XT_TIMEOUT) $(call own_session,tools/crosstalk.tcl,$(RESULTS_DIR)/glitch_$(2)/session) && \
	{ python3 scripts/crosstalk.py glitch --level sirente_dtu --label "flow $(2)" --session $(RESULTS_DIR)/glitch_$(2) \
		--spef $(RESULTS_DIR)/glitch_$(1).spef --libs $(call kit_corner_libs,$(2)) $(XT_SLICE_VIEWS)/dtu_slice_$(2).lib \
		--margin-data $(GLITCH_SIZING_MARGIN_DATA) --margin-tight $(GLITCH_SIZING_MARGIN_TIGHT) --port-driver $(XT_PORT_DRIVER) \
		--tie-driver $(XT_TIE_DRIVER) --macro-derate $(XT_MACRO_DERATE) --supply VDD VSS \
		--tight-macro-pin '$(XT_SLICE_TIGHT_PINS)' --data-macro-pin '$(XT_SLICE_DATA_PINS)' \
		--report $(RESULTS_DIR)/glitch_$(2)/glitch.txt > /dev/null; test -s $(RESULTS_DIR)/glitch_$(2)/glitch_nets.tsv; }
# The hold readings with and without the crosstalk term under each mode's constraints, ahead of an ECO pass.
# $(1): the flow's corner, $(2): the pass's starting database
top_hold_modes = $(foreach mode,$(XT_HOLD_MODES),CORNERS=$(1) XT_HOLD_FROM=$(2) XT_HOLD_SDC=constraints/$(LEVEL)/$(mode).sdc \
	XT_HOLD_OUT=eco_$(1)_$(mode)_hold $(call layout,flow/$(LEVEL)/crosstalk_hold_mode.tcl,eco_$(1)_$(mode)_hold) &&) true
GLITCH_FLOW = flow/$(LEVEL)/extract.tcl flow/$(LEVEL)/extract_session.tcl flow/$(LEVEL)/glitch_extract.tcl flow/$(LEVEL)/crosstalk_hold_mode.tcl tools/crosstalk.tcl scripts/crosstalk.py scripts/glitch_sizing.py scripts/rule_tracks.py $(CROSSTALK_HOLD_TCL)

top-route:
	$(call step,route,$(RESULTS_DIR)/groute.odb $(RESULTS_DIR)/groute_overflow.txt $(TOP_FLOW) $(COMMON_FLOW) flow/$(LEVEL)/route.tcl \
		flow/$(LEVEL)/eco.tcl $(ECO_REPAIR_TCL) flow/$(LEVEL)/spef.tcl $(SLICE_GDS) $(GLITCH_FLOW),$(FINAL_FILES) $(foreach corner,$(LAYOUT_CORNERS),$(RESULTS_DIR)/final_$(corner).spef),\
		ALLOW_ROUTE_CONGESTION=$(ALLOW_ROUTE_CONGESTION) DETAIL_ROUTE_TIME_LIMIT=$(DETAIL_ROUTE_TIME_LIMIT) \
		$(call layout_corners,flow/$(LEVEL)/route.tcl,route) && \
		$(call top_glitch_screen,slow,SS) && $(call top_glitch_screen,fast,FF) && \
		python3 scripts/glitch_sizing.py --session SS $(RESULTS_DIR)/glitch_SS --session FF $(RESULTS_DIR)/glitch_FF \
			--libs SS $(call kit_corner_libs,SS) --libs FF $(call kit_corner_libs,FF) --keep $(foreach pattern,$(GLITCH_SIZING_KEEP),'$(subst *,.*,$(pattern))') --margins $(GLITCH_SIZING_MARGINS) \
			--rule-margins $(GLITCH_RULE_MARGINS) --rule-out $(RESULTS_DIR)/glitch_rule.txt --out $(RESULTS_DIR)/glitch_sizing.tsv --report $(RESULTS_DIR)/glitch_sizing.txt > /dev/null && \
		python3 scripts/rule_tracks.py --def $(RESULTS_DIR)/route.def --nets $(RESULTS_DIR)/glitch_rule.txt --tech-lef $(TECH_LEF) \
			--slice-lef $(SLICE_LEF) --slice-master $(SLICE_NAME) --spacing $(subst *,,$(GLITCH_RULE_SPACING)) --width $(subst *,,$(GLITCH_RULE_WIDTH)) \
			--report $(RESULTS_DIR)/glitch_rule_tracks.txt > /dev/null && \
		$(call top_hold_modes,slow,route) && \
		ECO_FROM=route ECO_TO=eco_setup $(call layout_corner,slow,flow/$(LEVEL)/eco.tcl,eco_slow) && \
		$(call top_hold_modes,fast,eco_setup) && \
		ECO_FROM=eco_setup ECO_TO=eco_hold $(call layout_corner,fast,flow/$(LEVEL)/eco.tcl,eco_fast) && \
		ECO_FROM=eco_hold ECO_TO=final ECO_RESTORE=1 $(call layout_corner,slow,flow/$(LEVEL)/eco.tcl,eco_restore) && \
		python3 flow/common/gds.py $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.gds > $(RESULTS_DIR)/gds.log 2>&1 \
		$(foreach corner,$(LAYOUT_CORNERS),&& $(call layout_corner,$(corner),flow/$(LEVEL)/spef.tcl,spef_$(corner))))

top-channel-cuts:
	python3 scripts/channel_cuts.py --def $(RESULTS_DIR)/groute.def --guides $(RESULTS_DIR)/route.guide \
		--lef $(SLICE_LEF) --tech-lef $(TECH_LEF) --layers $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) \
		--report $(RESULTS_DIR)/channel_cuts.txt

BAD_CUTS = tests/cases/channel_cuts_bad
top-channel-cuts-bad:
	@mkdir -p $(TOP_DIR)
	! python3 scripts/channel_cuts.py --def $(BAD_CUTS)/route.def --guides $(BAD_CUTS)/route.guide \
		--lef $(BAD_CUTS)/dtu_slice.lef --tech-lef $(TECH_LEF) --report $(TOP_DIR)/channel_cuts_bad.txt \
		2> $(TOP_DIR)/channel_cuts_bad.log
	grep -q 'route.guide:[0-9]*: cannot read' $(TOP_DIR)/channel_cuts_bad.log
	! python3 scripts/channel_cuts.py --def $(BAD_CUTS)/route.def --guides $(BAD_CUTS)/missing.guide \
		--lef $(BAD_CUTS)/dtu_slice.lef --tech-lef $(TECH_LEF) --report $(TOP_DIR)/channel_cuts_bad.txt \
		2> $(TOP_DIR)/channel_cuts_missing.log
	grep -q 'cannot read .*missing.guide' $(TOP_DIR)/channel_cuts_missing.log

FAULTS = $(RESULTS_DIR)/faults
top-route-overflow-bad:
	@mkdir -p $(FAULTS)/overflow
	cp tests/cases/groute_overflow_bad.txt $(FAULTS)/overflow/groute_overflow.txt
	! RESULTS_DIR=$(FAULTS)/overflow ALLOW_ROUTE_CONGESTION=0 $(call layout,flow/$(LEVEL)/route.tcl,faults/overflow/route)
	grep -q 'global route overflows by 12 in 3 gcells' $(FAULTS)/overflow/route.log

EQUIVALENCE_BAD = tests/cases/equivalence_top_bad
top-equivalence-bad:
	@rm -rf $(FAULTS)/equivalence && mkdir -p $(FAULTS)/equivalence
	python3 $(EQUIVALENCE_BAD)/cross_bits.py $(RESULTS_DIR)/place.v $(FAULTS)/equivalence/place.v
	status=0; $(call prove_netlists,$(RESULTS_DIR)/synth.v,$(FAULTS)/equivalence/place.v,$(FAULTS)/equivalence/proof,faults/equivalence/proof) \
		|| status=$$?; test $$status -eq 1
	grep -q '"verdict": *"NOT-EQUIVALENT"' $(FAULTS)/equivalence/proof/report.json

top-clock-boundary-bad:
	@mkdir -p $(FAULTS)
	! RESULTS_DIR=$(FAULTS) CORNERS="$(LAYOUT_CORNERS)" $(call layout,tests/cases/clock_boundary_bad.tcl,faults/clock_boundary_bad)
	grep -q '^FAIL slow: block u_slice0 is +[0-9.]* ps from the mean' $(FAULTS)/clock_boundary_bad.txt

# the pictures come from OpenROAD, which reads the DEF
top-image:
	$(call step,image,$(RESULTS_DIR)/final.def flow/common/image.tcl,$(RESULTS_DIR)/route.png,\
		$(call draw,$(RESULTS_DIR)/final.def,$(RESULTS_DIR)/route.png,0.25,image))

top-image-placed:
	$(call step,image_placed,$(RESULTS_DIR)/place.def flow/common/image.tcl,$(RESULTS_DIR)/place.png,\
		$(call draw,$(RESULTS_DIR)/place.def,$(RESULTS_DIR)/place.png,0.5,image_placed))
endif

# top in CI
CI_EXTRA_STEPS += place-top equivalence-top equivalence-top-bad early-top channel-cuts-bad route-overflow-bad
