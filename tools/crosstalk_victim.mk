# crosstalk victims
# The sign-off command does not judge this design, so an sta session writes the per-end slacks in its place.
VICTIM_DIR = build/crosstalk_victim
VICTIM_CASE = tests/cases/crosstalk_victim
victim_libs = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_$(1)_nldm_2[12]*.lib*))

.PHONY: crosstalk-victim crosstalk-victim-readings
crosstalk-victim: $(VICTIM_DIR)/timing/func/SS/sta.tsv $(VICTIM_DIR)/timing/func/FF/sta.tsv

$(VICTIM_DIR)/victim.def: $(VICTIM_CASE)/victim.v $(VICTIM_CASE)/layout.tcl
	@mkdir -p $(VICTIM_DIR)
	VICTIM_DIR=$(VICTIM_DIR) $(LAYPNR) -no_init -no_splash -exit $(VICTIM_CASE)/layout.tcl \
		> $(VICTIM_DIR)/layout.log 2>&1 || { rm -f $@; tail -n 20 $(VICTIM_DIR)/layout.log; exit 1; }

$(VICTIM_DIR)/parasitics/SS.spef $(VICTIM_DIR)/parasitics/FF.spef &: $(VICTIM_DIR)/victim.def $(VICTIM_CASE)/extract.tcl
	VICTIM_DIR=$(VICTIM_DIR) $(OPENROAD) -no_init -no_splash -exit $(VICTIM_CASE)/extract.tcl \
		> $(VICTIM_DIR)/extract.log 2>&1 || { rm -f $(VICTIM_DIR)/parasitics/*.spef; tail -n 20 $(VICTIM_DIR)/extract.log; exit 1; }

$(VICTIM_DIR)/timing/func/%/sta.tsv: $(VICTIM_DIR)/parasitics/%.spef $(VICTIM_CASE)/func.sdc $(VICTIM_CASE)/reference.tcl
	VICTIM_DIR=$(VICTIM_DIR) VICTIM_CORNER=$* VICTIM_LIBS="$(call victim_libs,$*)" \
		$(OPENROAD) -no_init -no_splash -exit $(VICTIM_CASE)/reference.tcl > $(VICTIM_DIR)/reference_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VICTIM_DIR)/reference_$*.log; exit 1; }

# quiet and coupled readings of each victim in the layout tool, with the couplings of the victim nets
# $(1): corner
victim_readings = VICTIM_DIR=$(VICTIM_DIR) VICTIM_CORNER=$(1) VICTIM_LIBS="$(call victim_libs,$(1))" \
	$(LAYPNR) -no_init -no_splash -exit tools/crosstalk_victim_readings.tcl > $(VICTIM_DIR)/readings/$(1).log 2>&1 \
	|| { tail -n 20 $(VICTIM_DIR)/readings/$(1).log; exit 1; }; \
	sed -n '/^victims at/,$$p' $(VICTIM_DIR)/readings/$(1).log | grep -v '^\['

crosstalk-victim-readings: crosstalk-victim
	@mkdir -p $(VICTIM_DIR)/readings
	@$(call victim_readings,SS)
	@$(call victim_readings,FF)
