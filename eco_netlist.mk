# The netlist of release 1.3: the patched top synthesized again with release 1.2's settings, and the edit that
# brings the routed release 1.2 top to it on its spare cells alone.
ECO_DIR = build/sirente_dtu_eco
ECO_EDIT = eco/ring_full_event.tcl
ECO_TOP = $(MAKE) --no-print-directory LEVEL=sirente_dtu RESULTS_DIR=$(ECO_DIR) NUM_CORES=4

.PHONY: eco-synth eco-edit eco-equivalence eco-equivalence-bad
eco-synth: eco-sources
	@$(ECO_TOP) eco-top-synth

eco-edit: eco-synth
	@$(ECO_TOP) eco-top-edit

eco-equivalence: eco-synth
	@$(ECO_TOP) eco-top-equivalence

# the edit with the next states of the event flop and of the read data bit that reads it crossed
eco-equivalence-bad: eco-synth
	@$(ECO_TOP) eco-top-equivalence-bad

ifeq ($(LEVEL),sirente_dtu)
.PHONY: eco-top-synth eco-top-edit eco-top-equivalence eco-top-equivalence-bad

# release 1.2's file list, with the patched copies of the changed files
ECO_CHANGED = rtl/dtu_axi_master.sv rtl/dtu_registers.sv rtl/sirente_dtu.sv
ECO_VERILOG_FILES = $(foreach file,$(VERILOG_FILES),$(if $(filter $(ECO_CHANGED),$(file)),$(ECO_SOURCES)/$(file),$(file)))

RELEASE_DIR = build/sirente_dtu

eco-top-synth:
	$(call step,synth,$(ECO_VERILOG_FILES) $(SDC_FILE) $(wildcard constraints/$(LEVEL)/*.sdc) tools/synth.tcl \
		flow/$(LEVEL)/config.mk $(ADDITIONAL_LIBS),$(RESULTS_DIR)/synth.v,\
		VERILOG_FILES="$(ECO_VERILOG_FILES)" $(call synthesize,synth))

# The edit is generated in three steps: the logic between the registers that the change adds or alters and the
# release's own nets, that logic mapped onto the spare cells' kinds alone, and each mapped cell bound to a spare.
# The committed edit must be the generated one.
SPARE_KINDS_LIB = $(RESULTS_DIR)/spare_kinds.lib
SPARE_KIND_NAMES = $(filter-out SDFH% $(shell seq 0 9),$(SPARE_KINDS))
ECO_EDIT_INPUTS = $(RELEASE_DIR)/final.v $(RELEASE_DIR)/final.def $(RELEASE_DIR)/scan_chains.txt $(RESULTS_DIR)/synth.v
eco-top-edit:
	$(call step,cut,$(RELEASE_DIR)/final.v $(RESULTS_DIR)/synth.v scripts/eco_spares.py $(LIB_FILES),\
		$(RESULTS_DIR)/patch.v $(RESULTS_DIR)/patch.json,\
		python3 scripts/eco_spares.py cut --release $(RELEASE_DIR)/final.v --resynthesized $(RESULTS_DIR)/synth.v \
		--liberty $(LIB_FILES) --spares '$(SPARE_CELLS)' --target eco-edit --module $(RESULTS_DIR)/patch.v \
		--description $(RESULTS_DIR)/patch.json > $(RESULTS_DIR)/cut.log 2>&1)
	$(call step,map,$(RESULTS_DIR)/patch.v scripts/eco_spares.py $(SLOW_LIB_FILES) tools/eco.mk,\
		$(RESULTS_DIR)/patch_mapped.v,\
		python3 scripts/eco_spares.py liberty --liberty $(SLOW_LIB_FILES) --kinds $(SPARE_KIND_NAMES) \
		--output $(SPARE_KINDS_LIB) > $(RESULTS_DIR)/map.log 2>&1 && \
		$(call map_spares,$(SPARE_KINDS_LIB),$(RESULTS_DIR)/patch.v,$(RESULTS_DIR)/patch_mapped.v,map_cells))
	$(call step,edit,$(ECO_EDIT_INPUTS) $(RESULTS_DIR)/patch_mapped.v $(RESULTS_DIR)/patch.json scripts/eco_spares.py,\
		$(RESULTS_DIR)/ring_full_event.tcl $(RESULTS_DIR)/ring_full_event.txt,\
		python3 scripts/eco_spares.py bind --release $(RELEASE_DIR)/final.v --def $(RELEASE_DIR)/final.def \
		--chains $(RELEASE_DIR)/scan_chains.txt --mapped $(RESULTS_DIR)/patch_mapped.v \
		--description $(RESULTS_DIR)/patch.json --liberty $(LIB_FILES) --spares '$(SPARE_CELLS)' --target eco-edit \
		--output $(RESULTS_DIR)/ring_full_event.tcl --summary $(RESULTS_DIR)/ring_full_event.txt \
		> $(RESULTS_DIR)/edit.log 2>&1)
	@if cmp -s $(RESULTS_DIR)/ring_full_event.tcl $(ECO_EDIT); then \
		echo "PASS $(ECO_EDIT) is the generated edit"; \
	else \
		echo "FAIL $(ECO_EDIT) differs from the generated $(RESULTS_DIR)/ring_full_event.tcl"; \
		diff $(ECO_EDIT) $(RESULTS_DIR)/ring_full_event.tcl | head -n 20; exit 1; \
	fi

# The edit is applied to the routed release in a session of its own, and the netlist written there is proved equal
# to the resynthesized netlist, with the used spare flop under the name of the register it holds.
# $(1): edit, $(2): folder, $(3): step name
eco_proof = mkdir -p $(2) && ECO_DB=$(RELEASE_DIR)/final.odb ECO_TCL=$(1) ECO_NETLIST=$(2)/eco.v \
	$(call layout,scripts/eco_apply.tcl,$(3)_apply) && \
	$(call prove_netlists,$(RESULTS_DIR)/synth.v,$(2)/eco.v,$(2)/proof,$(3))

eco-top-equivalence:
	$(call step,equivalence,$(ECO_EDIT) $(RELEASE_DIR)/final.odb $(RESULTS_DIR)/synth.v scripts/eco_apply.tcl \
		tools/netlist_equivalence.sh,$(RESULTS_DIR)/equivalence/proof/report.json,\
		$(call eco_proof,$(ECO_EDIT),$(RESULTS_DIR)/equivalence,equivalence))

# Only a difference that the checker finds passes here: a refused input or an undecided proof fails.
ECO_BAD = tests/cases/eco_edit_bad
eco-top-equivalence-bad:
	@rm -rf $(RESULTS_DIR)/faults && mkdir -p $(RESULTS_DIR)/faults
	python3 $(ECO_BAD)/cross_bits.py $(ECO_EDIT) $(RESULTS_DIR)/faults/ring_full_event.tcl
	status=0; $(call eco_proof,$(RESULTS_DIR)/faults/ring_full_event.tcl,$(RESULTS_DIR)/faults,faults/equivalence) || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $(RESULTS_DIR)/faults/proof/report.json; then \
		echo "PASS the crossed next states fail the proof: $$(grep -o 'the designs differ at [^;"]*' $(RESULTS_DIR)/faults/proof/report.json)"; \
	else \
		echo "FAIL the proof of the crossed next states ended with exit $$status"; tail -n 5 $(RESULTS_DIR)/faults/equivalence.log; exit 1; \
	fi
endif
