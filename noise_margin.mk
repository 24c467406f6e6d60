# Receiver noise margins of the kit's cells, from its extracted netlists and models in ngspice, for the crosstalk
# screen. The Liberty files give each corner's supply and temperature.
.PHONY: noise-margins noise-margins-bad
NOISE_DIR ?= build/noise_margin
NOISE_RST ?= doc/generated/noise_margin.rst
NOISE_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/asap7
NOISE_NETLISTS = $(NOISE_KIT)/netlist
NOISE_MODELS = $(NOISE_KIT)/models/ngspice
NOISE_OSDI = $(NOISE_KIT)/models/osdi/bsimcmg.osdi
NOISE_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
NOISE_JOBS ?= 4

# $(1): build folder, $(2): table, then any further options
noise_margin = python3 scripts/noise_margin.py --netlists $(NOISE_NETLISTS) --models $(NOISE_MODELS) \
	--osdi $(NOISE_OSDI) --liberty $(NOISE_LIBERTY) --jobs $(NOISE_JOBS) --out $(1) --report $(1)/report.txt --rst $(2)
noise-margins:
	@rm -rf $(NOISE_DIR) && mkdir -p $(NOISE_DIR)
	$(call noise_margin,$(NOISE_DIR),$(NOISE_RST))
	grep -c '^PASS' $(NOISE_DIR)/report.txt

# A corner whose model file is missing, a model file without the SLVT p-channel card, a missing OSDI module, an
# INVx1 whose p-channel transistor is an n-channel one (no unity-gain point), and decks cut off by a short time limit.
# Each must stop the script with its own message and no table.
NOISE_BAD = build/noise_margin_bad
# $(1): case, then any further options
noise_bad = ! $(call noise_margin,$(NOISE_BAD)/$(1),$(NOISE_BAD)/$(1)/noise_margin.rst) --corners SS --no-dynamic \
	$(2) 2> $(NOISE_BAD)/$(1).log; cat $(NOISE_BAD)/$(1).log; test ! -e $(NOISE_BAD)/$(1)/noise_margin.rst
noise-margins-bad:
	@rm -rf $(NOISE_BAD) && mkdir -p $(NOISE_BAD)/models $(NOISE_BAD)/netlist
	ln -s $(abspath $(NOISE_MODELS))/7nm_TT.pm $(abspath $(NOISE_MODELS))/7nm_FF.pm $(NOISE_BAD)/models/
	awk '/^\.model/ { skip = /pmos_slvt/ } !skip' $(NOISE_MODELS)/7nm_SS.pm > $(NOISE_BAD)/models/7nm_no_card.pm
	mkdir -p $(NOISE_BAD)/card && ln -s $(abspath $(NOISE_BAD))/models/7nm_no_card.pm $(NOISE_BAD)/card/7nm_SS.pm
	awk '/^\.subckt INVx1_ASAP7_75t_R / { inside = 1 } inside && /^M1 / { sub(/pmos_rvt/, "nmos_rvt") } \
		/^\.ends/ { inside = 0 } { print }' $(NOISE_NETLISTS)/asap7sc7p5t_28_R.sp > $(NOISE_BAD)/netlist/asap7sc7p5t_28_R.sp
	$(call noise_bad,model_file,--models $(NOISE_BAD)/models --cells INVx1 --flavours R)
	$(call noise_bad,model_card,--models $(NOISE_BAD)/card --cells INVx1 --flavours SL)
	$(call noise_bad,osdi,--osdi $(NOISE_BAD)/missing/bsimcmg.osdi --cells INVx1 --flavours R)
	$(call noise_bad,curve,--netlists $(NOISE_BAD)/netlist --cells INVx1 --flavours R)
	$(call noise_bad,timeout,--timeout 0.05 --cells SDFHx1 --flavours R)
	grep -q '^FAIL deck .*/ramp_SS_R_INVx1_A.sp: ngspice exit 1: Error: Could not find include file .*/7nm_SS.pm$$' \
		$(NOISE_BAD)/model_file.log
	grep -q "^FAIL deck .*/ramp_SS_SL_INVx1_A.sp: ngspice exit 1: .*can't find model 'pmos_slvt'" \
		$(NOISE_BAD)/model_card.log
	grep -q '^FAIL deck .*/ramp_SS_R_INVx1_A.sp: ngspice exit 1: Error opening osdi lib ".*/missing/bsimcmg.osdi"' \
		$(NOISE_BAD)/osdi.log
	grep -q '^FAIL curve INVx1_ASAP7_75t_R A to net Y at SS: no unity-gain point' $(NOISE_BAD)/curve.log
	grep -q '^FAIL deck .*/ramp_SS_R_SDFHx1_CLK.sp: ngspice did not finish in 0.05 s$$' $(NOISE_BAD)/timeout.log

CI_EXTRA_STEPS += noise-margins-bad
