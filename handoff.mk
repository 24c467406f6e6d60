# hand-off views of both routed levels
.PHONY: handoff handoff-check handoff-check-bad
HANDOFF ?= build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift mbist

# The routed levels are reached with the settings of the whole sign-off, so that their steps stay up to date.
handoff: export ALLOW_ROUTE_CONGESTION = 1
handoff: export DETAIL_ROUTE_TIME_LIMIT = 2400
HANDOFF_STEPS ?= route-top
handoff: $(HANDOFF_STEPS)
	@$(TOP) top-handoff

ifeq ($(LEVEL),sirente_dtu)
.PHONY: top-handoff
HANDOFF_LOGS = $(HANDOFF)/logs
SLICE_VIEW_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/$(SLICE_NAME)_$(corner).lib)
SLICE_VIEW_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/$(SLICE_NAME)_$(corner).spef)

HANDOFF_COPIES = $(foreach level,$(DESIGN_NAME) $(SLICE_NAME),$(HANDOFF)/$(level).gds) $(HANDOFF)/$(DESIGN_NAME).v \
	$(HANDOFF)/$(SLICE_NAME).lef $(foreach corner,SS FF,$(HANDOFF)/$(DESIGN_NAME)_$(corner).spef) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(SLICE_NAME)_$(corner).lib $(HANDOFF)/$(SLICE_NAME)_$(corner).spef)
HANDOFF_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib) \
	$(HANDOFF)/$(DESIGN_NAME)_TT.spef $(HANDOFF)/$(DESIGN_NAME).lef
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN_NAME)_$(mode).sdc)

# The flat netlist is the top's routed netlist followed by the slice's, whose module serves all eight placements.
handoff_copy = mkdir -p $(HANDOFF) && cp $(TOP_BUILD)/final.gds $(HANDOFF)/$(DESIGN_NAME).gds && \
	cp $(SLICE_DIR)/final.gds $(HANDOFF)/$(SLICE_NAME).gds && \
	cat $(TOP_BUILD)/final.v $(SLICE_DIR)/final.v > $(HANDOFF)/$(DESIGN_NAME).v && \
	cp $(TOP_BUILD)/final_slow.spef $(HANDOFF)/$(DESIGN_NAME)_SS.spef && \
	cp $(TOP_BUILD)/final_fast.spef $(HANDOFF)/$(DESIGN_NAME)_FF.spef && \
	cp $(SLICE_LEF) $(SLICE_VIEW_LIBS) $(SLICE_VIEW_SPEFS) $(HANDOFF)/

# Each timing view is written in a session with its corner alone, from the functional constraints less their port
# drivers, which would count in every arc. $(1): view corner, $(2): layout corner, $(3): settings
handoff_view = VIEW_CORNER=$(1) CORNERS=$(2) $(3) HANDOFF_DIR=$(HANDOFF) TOP_DB=$(TOP_BUILD)/final.odb \
	VIEW_SDC=$(HANDOFF_LOGS)/$(DESIGN_NAME)_view.sdc $(call layout,flow/sirente_dtu/handoff_views.tcl,views_$(1))
handoff_views = grep -v '^ *set_driving_cell' $(TOP_CONSTRAINTS)/func.sdc > $(HANDOFF_LOGS)/$(DESIGN_NAME)_view.sdc && \
	$(call handoff_view,TT,typical,TYPICAL_LIB_FILES="$(TT_LIB_FILES) $(SLICE_VIEWS)/$(SLICE_NAME)_TT.lib") && \
	$(call handoff_view,SS,slow,VIEW_SPEF=$(TOP_BUILD)/final_slow.spef) && \
	$(call handoff_view,FF,fast,VIEW_SPEF=$(TOP_BUILD)/final_fast.spef)

handoff_sdc = CORNERS=slow HANDOFF_MODE=$(1) HANDOFF_DIR=$(HANDOFF) TOP_DB=$(TOP_BUILD)/final.odb \
	TOP_SPEF=$(TOP_BUILD)/final_slow.spef $(call layout,flow/sirente_dtu/handoff_sdc.tcl,sdc_$(1))

top-handoff: RESULTS_DIR = $(HANDOFF_LOGS)
top-handoff:
	$(call step,handoff_copy,$(TOP_BUILD)/final.gds $(SLICE_DIR)/final.gds $(TOP_BUILD)/final.v $(SLICE_DIR)/final.v \
		$(TOP_BUILD)/final_slow.spef $(TOP_BUILD)/final_fast.spef $(SLICE_LEF) $(SLICE_VIEW_LIBS) $(SLICE_VIEW_SPEFS),\
		$(HANDOFF_COPIES),$(handoff_copy))
	$(call step,handoff_views,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final_slow.spef $(TOP_BUILD)/final_fast.spef \
		$(SLICE_VIEW_LIBS) $(TOP_CONSTRAINTS)/func.sdc $(LOAD_INPUTS) flow/sirente_dtu/extract.tcl flow/sirente_dtu/extract_session.tcl \
		flow/sirente_dtu/config.mk flow/sirente_dtu/handoff_views.tcl,$(HANDOFF_VIEWS),$(handoff_views))
	$(call step,handoff_sdc,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final_slow.spef $(SLICE_VIEWS)/$(SLICE_NAME)_SS.lib \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN_NAME)/$(mode).sdc) $(LOAD_INPUTS) \
		flow/sirente_dtu/config.mk flow/sirente_dtu/handoff_sdc.tcl,$(HANDOFF_SDC),\
		$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode)) &&) true)
endif

# The read-back takes the views as an integrator would: the abstracts and Liberty in the layout tool, each Liberty
# file alone in the timer, the flat netlist linked against the kit at each corner with its extraction, and the
# block's Liberty against the routed top's own timing at a few ports of each interface.
HANDOFF_CHECK = $(HANDOFF)/check
STA ?= sta
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_COMPARE_PORTS = wr_valid wr_addr[0] wr_addr[47] wr_len[12] wr_func[7] wr_ready \
	axi_awready axi_wready axi_bvalid axi_bresp[1] axi_awvalid axi_awaddr[47] axi_wdata[0] axi_wdata[511] axi_wlast \
	axi_bready reg_req reg_we reg_addr[15] reg_wdata[31] reg_ack reg_rdata[0] reg_rdata[31] \
	scan_in[0] scan_in[23] scan_in[24] scan_in[44] scan_out[0] scan_out[23] scan_out[24] scan_out[44]

# $(1): views, $(2): check folder, $(3): step, $(4): log, $(5): settings
handoff_session = READ_STEP=$(3) HANDOFF_IN=$(1) CHECK_DIR=$(2) TOP_NAME=sirente_dtu SLICE_NAME=dtu_slice \
	NUM_CORES=$(OWN_THREADS) $(5) $(call own_session,scripts/handoff_read.tcl,$(2)/$(4))
handoff_liberty = READ_STEP=liberty HANDOFF_IN=$(1) CHECK_DIR=$(2) TOP_NAME=sirente_dtu SLICE_NAME=dtu_slice \
	LIBERTY_FILE=$(1)/$(3)_$(4).lib LIBERTY_CELL=$(3) \
	$(STA) -no_init -no_splash -exit scripts/handoff_read.tcl > $(2)/liberty_$(3)_$(4).log 2>&1

# $(1): views, $(2): check folder. A session that fails leaves its dump out, and the check then fails on it.
handoff_check = rm -rf $(2) && mkdir -p $(2) && \
	{ $(call handoff_session,$(1),$(2),abstract,abstract,TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef \
		CELL_LEFS="$(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeram7_64x256.lef") \
		|| true; } && \
	for corner in $(HANDOFF_CORNERS); do \
		for cell in sirente_dtu dtu_slice; do $(call handoff_liberty,$(1),$(2),$${cell},$${corner}) || true; done; \
	done && \
	$(foreach corner,$(HANDOFF_CORNERS),{ $(call handoff_session,$(1),$(2),netlist,netlist_$(corner),READ_CORNER=$(corner) \
		NETLIST_LIBS="$(call kit_corner_libs,$(corner))" MACRO_NAME=fakeram7_64x256 MODES="$(HANDOFF_MODES)") || true; } &&) \
	{ $(call handoff_session,$(1),$(2),routed,routed,ROUTED_LIBS="$(call kit_corner_libs,SS) $(1)/dtu_slice_SS.lib" \
		TOP_DB=$(TOP_BUILD)/final.odb VIEW_SDC=$(HANDOFF)/logs/sirente_dtu_view.sdc \
		COMPARE_PORTS="$(HANDOFF_COMPARE_PORTS)") || true; } && \
	python3 scripts/handoff_check.py wrapper --netlist $(1)/sirente_dtu.v --top sirente_dtu --out $(2)/wrapper.v && \
	{ $(call handoff_session,$(1),$(2),model,model,VIEW_SDC=$(HANDOFF)/logs/sirente_dtu_view.sdc \
		COMPARE_PORTS="$(HANDOFF_COMPARE_PORTS)") || true; } && \
	$(PYTHON_EXE) scripts/handoff_check.py check --views $(1) --check-dir $(2) --top sirente_dtu --block dtu_slice \
		--copies 8 --macros 24 --interface doc/interface.rst --power $(TOP_SIGNOFF_CONFIG) \
		--top-def $(TOP_BUILD)/final.def --block-def $(SLICE_BUILD)/final.def \
		--view-sdc $(HANDOFF)/logs/sirente_dtu_view.sdc --block-view-sdc $(SLICE_BUILD)/views/dtu_slice_view.sdc \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --allow-empty 'fakeram7_*' --report $(2)/report.txt

PYTHON_EXE ?= python3
TOP_SIGNOFF_CONFIG ?= signoff/sirente_dtu.toml
handoff-check: handoff
	@$(call handoff_check,$(HANDOFF),$(HANDOFF_CHECK))

# A copy of the views with reg_ack left out of the abstract and wr_ready turned round, the supply straps moved off
# the bumps, M4 left open, axi_bvalid an output in the slow Liberty and three nets gone from the slice's slow
# extraction, which leaves 24 loaded drivers of the flat netlist without parasitics.
HANDOFF_BAD = $(HANDOFF)/bad
handoff-check-bad: handoff
	python3 tests/cases/handoff_bad/make_bad.py --views $(HANDOFF) --out $(HANDOFF_BAD)/views
	@! { $(call handoff_check,$(HANDOFF_BAD)/views,$(HANDOFF_BAD)/check); } > /dev/null
	grep -q '^FAIL pins sirente_dtu.lef (layout tool): missing reg_ack; direction of wr_ready input against output' \
		$(HANDOFF_BAD)/check/report.txt
	grep -q '^FAIL abstract sirente_dtu VDD at the bumps: 0 of 250' $(HANDOFF_BAD)/check/report.txt
	grep -q '^FAIL abstract sirente_dtu obstructions: .*not blocked over the whole outline: M4' $(HANDOFF_BAD)/check/report.txt
	grep -q '^FAIL pins sirente_dtu_SS.lib (timer, SS): direction of axi_bvalid output against input' \
		$(HANDOFF_BAD)/check/report.txt
	grep -q '^FAIL spef SS: .* 24 of them loaded' $(HANDOFF_BAD)/check/report.txt
	grep -q '^PASS spef TT' $(HANDOFF_BAD)/check/report.txt
