# Crosstalk of each routed level and of both together (specification, section Crosstalk). The layout tool's sessions
# (tools/crosstalk.mk) take two timing readings that differ only in the crosstalk term; scripts/crosstalk.py judges
# each end against the sign-off timer's own slack and screens every net for glitches. The sign-off runs of both
# levels come first, since the check reads the parasitics that they wrote.
.PHONY: crosstalk crosstalk-bad crosstalk-judge crosstalk-classes

XT_DIR ?= build/crosstalk
XT_TOP_BUILD ?= $(TOP_BUILD)
XT_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/sirente_dtu
XT_SLICE_SIGNOFF ?= $(SIGNOFF_DIR)/dtu_slice
XT_TOP_CONSTRAINTS ?= $(TOP_CONSTRAINTS)
XT_MODES = func shift mbist
XT_CORNERS = SS FF
XT_LEVELS ?= dtu_slice sirente_dtu flat
XT_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
XT_CELL_LEFS = $(XT_KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(XT_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
XT_SLICE_VIEWS = $(SLICE_BUILD)/views

# settings of the judgement, derived in the specification
XT_TOLERANCE = 2.0
XT_TIMEOUT = 1800
XT_PORT_DRIVER = BUFx4_ASAP7_75t_R
XT_TIE_DRIVER = INVx1_ASAP7_75t_R
XT_MACRO_DERATE = 1.10
XT_CROSSING_FF = 0.0051
XT_MARGIN_DATA = 0.25,0.25
XT_MARGIN_TIGHT = 0.15,0.15
XT_SLICE_TIGHT_PINS = dtu_slice/scan_test_mode
XT_SLICE_DATA_PINS = dtu_slice/.*
XT_SRAM_CLOCK = fakeram7_64x256/clk
XT_SRAM_PINS = fakeram7_64x256/.*

xt_each = $(foreach corner,$(XT_CORNERS),$(foreach mode,$(XT_MODES),$(call $(1),$(corner),$(mode))))
XT_SESSIONS = $(foreach corner,$(XT_CORNERS),$(foreach mode,$(XT_MODES),$(mode):$(corner)))

# $(1): level, $(2): corner, $(3): mode, $(4): parasitics, $(5): libraries, $(6): the other level, $(7): options
xt_glitch = python3 scripts/crosstalk.py glitch --level $(1) --label "$(3) $(2)" --session $(XT_DIR)/$(1)/$(3)_$(2) \
	--spef $(4) --libs $(5) --margin-data $(XT_MARGIN_DATA) --margin-tight $(XT_MARGIN_TIGHT) \
	--port-driver $(XT_PORT_DRIVER) --tie-driver $(XT_TIE_DRIVER) --macro-derate $(XT_MACRO_DERATE) --supply VDD VSS \
	--over-slice $(XT_DIR)/overlap_$(if $(filter dtu_slice,$(1)),slice,top).tsv --other-nets $(XT_DIR)/$(strip $(6))/$(3)_$(2)/nets.tsv \
	--report $(XT_DIR)/$(1)/$(3)_$(2)/glitch.txt $(7) > /dev/null
xt_slice_glitch = $(call xt_glitch,dtu_slice,$(1),$(2),$(XT_SLICE_SIGNOFF)/parasitics/$(1).spef,$(call kit_corner_libs,$(1)),\
	sirente_dtu,--tight-macro-pin '$(XT_SRAM_CLOCK)' --data-macro-pin '$(XT_SRAM_PINS)')
xt_top_glitch = $(call xt_glitch,sirente_dtu,$(1),$(2),$(XT_TOP_SIGNOFF)/parasitics/$(1).spef,\
	$(call kit_corner_libs,$(1)) $(XT_SLICE_VIEWS)/dtu_slice_$(1).lib,dtu_slice,\
	--tight-macro-pin '$(XT_SLICE_TIGHT_PINS)' --data-macro-pin '$(XT_SLICE_DATA_PINS)')
xt_glitches = { $(call xt_slice_glitch,$(1),$(2)) || status=1; }; { $(call xt_top_glitch,$(1),$(2)) || status=1; };
xt_delay = python3 scripts/crosstalk.py delay --level $(1) --runs $(XT_DIR)/$(1) --sessions $(XT_SESSIONS) \
	$(if $(2),--reference $(2)) $(3) --tolerance $(XT_TOLERANCE) --report $(XT_DIR)/$(1)/delay.txt > /dev/null

crosstalk-judge:
	@status=0; \
	{ python3 scripts/crosstalk_overlap.py --top-def $(XT_TOP_BUILD)/final.def --slice-def $(SLICE_BUILD)/final.def \
		--slice-spef $(XT_SLICE_SIGNOFF)/parasitics/SS.spef --slice-master dtu_slice --crossing-fF $(XT_CROSSING_FF) \
		--top-out $(XT_DIR)/overlap_top.tsv --slice-out $(XT_DIR)/overlap_slice.tsv || status=1; }; \
	{ $(call xt_delay,dtu_slice,$(XT_SLICE_SIGNOFF)/timing) || status=1; }; \
	{ $(call xt_delay,sirente_dtu,$(XT_TOP_SIGNOFF)/timing) || status=1; }; \
	{ $(call xt_delay,flat,,--annotation-from $(XT_DIR)/dtu_slice $(XT_DIR)/sirente_dtu) || status=1; }; \
	$(call xt_each,xt_glitches) \
	python3 scripts/crosstalk_summary.py $(XT_DIR) > $(XT_DIR)/summary.txt || status=1; \
	cat $(XT_DIR)/summary.txt; \
	exit $$status

crosstalk: crosstalk-sessions
	@$(MAKE) --no-print-directory crosstalk-judge

# The check on built victims, each half of which must fail: a hold end that passes quiet and fails with its
# neighbours, a setup end beside strong aggressors, a clock gate's enable and a register's input held by weak
# drivers beside strong aggressors; and a session file cut short, which must stop the judgement.
XT_BAD = $(VICTIM_DIR)/check
crosstalk-bad: crosstalk-victim
	@rm -rf $(XT_BAD) && mkdir -p $(XT_BAD)
	@$(call xt_victim_sessions,$(XT_BAD))
	! python3 scripts/crosstalk.py delay --level crosstalk_victim --runs $(XT_BAD) --sessions func:SS func:FF \
		--reference $(VICTIM_DIR)/timing --tolerance $(XT_TOLERANCE) --report $(XT_BAD)/delay.txt
	grep -q 'crosstalk_victim func SS setup: 1 ends below 0, worst .* at setup_capture/D' $(XT_BAD)/delay.txt
	grep -q 'crosstalk_victim func FF hold: 1 ends below 0, worst .* at hold_capture/D' $(XT_BAD)/delay.txt
	! python3 scripts/crosstalk.py glitch --level crosstalk_victim --label "func SS" --session $(XT_BAD)/func_SS \
		--spef $(VICTIM_DIR)/parasitics/SS.spef --libs $(call victim_libs,SS) --margin-data $(XT_MARGIN_DATA) \
		--margin-tight $(XT_MARGIN_TIGHT) --port-driver $(XT_PORT_DRIVER) --tie-driver $(XT_TIE_DRIVER) \
		--macro-derate $(XT_MACRO_DERATE) --supply VDD VSS --report $(XT_BAD)/func_SS/glitch.txt > /dev/null
	grep -q 'crosstalk_victim func SS: glitch_enable .* (tight)' $(XT_BAD)/func_SS/glitch.txt
	grep -q 'crosstalk_victim func SS: glitch_data .* (data)' $(XT_BAD)/func_SS/glitch.txt
	@mkdir -p $(XT_BAD)/cut/func_SS
	cp $(XT_BAD)/func_SS/ends_coupled.tsv $(XT_BAD)/func_SS/ends_coupled_async.tsv $(XT_BAD)/cut/func_SS/
	head -n 20 $(XT_BAD)/func_SS/ends_quiet.tsv > $(XT_BAD)/cut/func_SS/ends_quiet.tsv
	! python3 scripts/crosstalk.py delay --level crosstalk_victim --runs $(XT_BAD)/cut --sessions func:SS \
		--reference $(VICTIM_DIR)/timing --tolerance $(XT_TOLERANCE) --report $(XT_BAD)/cut/delay.txt 2> $(XT_BAD)/cut/delay.log
	grep -q 'no end line, the session did not finish' $(XT_BAD)/cut/delay.log

CI_EXTRA_STEPS += crosstalk-bad

# Tables of the victims by class for the specification and the run records, from the check's folders of named runs.
XT_CLASS_RUNS ?= --run "release 1.4 (runs top-34 and slice-12)" build/crosstalk_1_4 \
	--run "release 1.3 (run eco-5r, on the slice of run slice-12)" build/crosstalk_1_3
XT_CLASS_TABLE ?= doc/generated/crosstalk_classes.rst
crosstalk-classes:
	python3 scripts/crosstalk_classes.py $(XT_CLASS_RUNS) \
		--generator "make crosstalk-classes" --out $(XT_CLASS_TABLE)
