# The ECO netlist of release 1.1: the patched top synthesized again with the release's settings, and the network
# edits that bring the routed release 1.0 top to it.
ECO_DIR = build/sirente_dtu_eco
ECO_EDIT = eco/ring_watermark.tcl
ECO_TOP = $(MAKE) --no-print-directory LEVEL=sirente_dtu RESULTS_DIR=$(ECO_DIR) NUM_CORES=4

.PHONY: eco-synth eco-edit eco-equivalence eco-equivalence-bad
eco-synth: eco-sources
	@$(ECO_TOP) eco-top-synth

eco-edit: eco-synth
	@$(ECO_TOP) eco-top-edit

eco-equivalence: eco-synth
	@$(ECO_TOP) eco-top-equivalence

# the edit with the watermark's read data bits 0 and 1 crossed on their way to the register block
eco-equivalence-bad: eco-synth
	@$(ECO_TOP) eco-top-equivalence-bad

ifeq ($(LEVEL),sirente_dtu)
.PHONY: eco-top-synth eco-top-edit eco-top-equivalence eco-top-equivalence-bad

# the release's file list, with the patched copies of the changed files and the new module ahead of the top
ECO_CHANGED = rtl/dtu_axi_master.sv rtl/dtu_registers.sv rtl/sirente_dtu.sv
ECO_NEW = rtl/dtu_ring_watermark.sv
ECO_VERILOG_FILES = $(foreach file,$(VERILOG_FILES),$(if $(filter rtl/sirente_dtu.sv,$(file)),$(addprefix $(ECO_SOURCES)/,$(ECO_NEW)))\
	$(if $(filter $(ECO_CHANGED),$(file)),$(ECO_SOURCES)/$(file),$(file)))

RELEASE_DIR = build/sirente_dtu

eco-top-synth:
	$(call step,synth,$(ECO_VERILOG_FILES) $(SDC_FILE) $(wildcard constraints/$(LEVEL)/*.sdc) tools/synth.tcl \
		flow/$(LEVEL)/config.mk $(ADDITIONAL_LIBS),$(RESULTS_DIR)/synth.v,\
		VERILOG_FILES="$(ECO_VERILOG_FILES)" $(call synthesize,synth))

eco-top-edit:
	$(call step,edit,$(RELEASE_DIR)/final.v $(RESULTS_DIR)/synth.v scripts/eco_netlist.py $(LIB_FILES),\
		$(RESULTS_DIR)/ring_watermark.tcl $(RESULTS_DIR)/ring_watermark.txt,\
		python3 scripts/eco_netlist.py --release $(RELEASE_DIR)/final.v --resynthesized $(RESULTS_DIR)/synth.v \
		--liberty $(LIB_FILES) --target eco-edit --output $(RESULTS_DIR)/ring_watermark.tcl \
		--summary $(RESULTS_DIR)/ring_watermark.txt > $(RESULTS_DIR)/edit.log 2>&1)
	@if cmp -s $(RESULTS_DIR)/ring_watermark.tcl $(ECO_EDIT); then \
		echo "PASS $(ECO_EDIT) is the generated edit"; \
	else \
		echo "FAIL $(ECO_EDIT) differs from the generated $(RESULTS_DIR)/ring_watermark.tcl"; \
		diff $(ECO_EDIT) $(RESULTS_DIR)/ring_watermark.tcl | head -n 20; exit 1; \
	fi

# The edit is applied to the routed release in a session of its own, and the netlist written there, with each
# placeholder net joined to the net it stands for, is proved equal to the resynthesized netlist.
# $(1): edit, $(2): folder, $(3): step name
eco_proof = mkdir -p $(2) && ECO_DB=$(RELEASE_DIR)/final.odb ECO_TCL=$(1) ECO_NETLIST=$(2)/eco.v \
	$(call layout,scripts/eco_apply.tcl,$(3)_apply) && \
	$(call prove_netlists,$(RESULTS_DIR)/synth.v,$(2)/eco.v,$(2)/proof,$(3))

eco-top-equivalence:
	$(call step,equivalence,$(ECO_EDIT) $(RELEASE_DIR)/final.odb $(RESULTS_DIR)/synth.v scripts/eco_apply.tcl \
		tools/eco_equivalence.sh,$(RESULTS_DIR)/equivalence/proof/report.json,\
		$(call eco_proof,$(ECO_EDIT),$(RESULTS_DIR)/equivalence,equivalence))

# Only a difference that the checker finds passes here: a refused input or an undecided proof fails.
ECO_BAD = tests/cases/eco_netlist_bad
eco-top-equivalence-bad:
	@rm -rf $(RESULTS_DIR)/faults && mkdir -p $(RESULTS_DIR)/faults
	python3 $(ECO_BAD)/cross_bits.py $(ECO_EDIT) $(RESULTS_DIR)/faults/ring_watermark.tcl
	status=0; $(call eco_proof,$(RESULTS_DIR)/faults/ring_watermark.tcl,$(RESULTS_DIR)/faults,faults/equivalence) || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $(RESULTS_DIR)/faults/proof/report.json; then \
		echo "PASS the crossed read data fails the proof: $$(grep -o 'the designs differ at [^;"]*' $(RESULTS_DIR)/faults/proof/report.json)"; \
	else \
		echo "FAIL the proof of the crossed read data ended with exit $$status"; tail -n 5 $(RESULTS_DIR)/faults/equivalence.log; exit 1; \
	fi
endif
