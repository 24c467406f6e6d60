SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place-slice
export FLOW_HOME ?= /opt/orfs/flow

# a level's settings, for the generic steps below
ifneq ($(LEVEL),)
include flow/$(LEVEL)/config.mk
export RESULTS_DIR := build/$(LEVEL)
export VERILOG_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(LEVEL).json)
endif

# the top's spare cells by name, for the checks that read the top without its settings
ifndef SPARE_CELLS
SPARE_CELLS := $(shell sed -n 's/^export SPARE_CELLS = //p' flow/sirente_dtu/config.mk)
endif

include $(wildcard tools/*.mk)
OPENROAD ?= openroad
.PHONY: model
include model/model.mk
include signoff.mk
include handoff.mk
include plan.mk
include release_table.mk
include noise_margin.mk
include crosstalk.mk

# A step runs only when the content of its inputs, or its own command, has changed since its last run.
# $(1): step name, $(2): input files, $(3): output files, $(4): command
define step
	@mkdir -p $(RESULTS_DIR)
	@sum=$$( { sha256sum $(2); echo '$(subst ','"'"',$(4))'; echo '$(TOOL_VERSIONS)'; } | sha256sum | cut -c1-64 ); \
	stamp=$(RESULTS_DIR)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ] && ls $(3) > /dev/null 2>&1; then \
		echo "$(LEVEL) $(1): up to date"; \
	else \
		rm -f $$stamp; echo "$(LEVEL) $(1): running"; \
		if $(4); then echo "$$sum" > $$stamp; echo "$(LEVEL) $(1): done"; \
		else echo "$(LEVEL) $(1): failed, see $(RESULTS_DIR)/$(1).log"; tail -n 40 $(RESULTS_DIR)/$(1).log; exit 1; fi; \
	fi
endef

# scripts that both levels source
LOAD_INPUTS = flow/common/load.tcl flow/$(LEVEL)/load.tcl
COMMON_FLOW = $(filter-out flow/common/image.tcl,$(wildcard flow/common/*))

FLOORPLAN_INPUTS = $(LOAD_INPUTS) flow/$(LEVEL)/config.mk flow/$(LEVEL)/floorplan.tcl \
	$(MAKE_TRACKS) $(MACRO_PLACEMENT_TCL) $(IO_CONSTRAINTS) $(TAPCELL_TCL) $(PDN_TCL) $(POST_FLOORPLAN_TCL)
PLACE_INPUTS = $(LOAD_INPUTS) flow/$(LEVEL)/config.mk flow/$(LEVEL)/place.tcl \
	flow/$(LEVEL)/checks.tcl flow/$(LEVEL)/report.tcl flow/common/scan_defined.tcl $(POST_GLOBAL_PLACE_TCL) $(SPARE_TCL) $(REPEATER_TCL) \
	$(wildcard constraints/$(LEVEL)/*.sdc)

.PHONY: synth floorplan place equivalence floorplan-check floorplan-check-bad clock-report-bad
synth:
	$(call step,synth,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl flow/$(LEVEL)/config.mk,\
		$(RESULTS_DIR)/synth.v,$(call synthesize,synth))

floorplan: synth
	$(call step,floorplan,$(RESULTS_DIR)/synth.v $(SDC_FILE) $(FLOORPLAN_INPUTS),\
		$(RESULTS_DIR)/floorplan.odb $(RESULTS_DIR)/floorplan.def,$(call layout,flow/$(LEVEL)/floorplan.tcl,floorplan))

place: floorplan
	$(call step,place,$(RESULTS_DIR)/floorplan.odb $(SDC_FILE) $(PLACE_INPUTS),\
		$(RESULTS_DIR)/place.odb $(RESULTS_DIR)/place.def $(RESULTS_DIR)/place.v,\
		$(call layout,flow/$(LEVEL)/place.tcl,place) && $(call layout,flow/$(LEVEL)/report.tcl,place_report))

equivalence: place
	$(call step,equivalence,$(RESULTS_DIR)/place.v $(VERILOG_FILES) $(RESULTS_DIR)/synth.v tools/equivalence.sh,\
		$(RESULTS_DIR)/equivalence/report.json,$(call prove,$(RESULTS_DIR),equivalence))

CTS_INPUTS = $(LOAD_INPUTS) flow/common/repair.tcl flow/$(LEVEL)/config.mk flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/sram_clock.tcl \
	$(CLOCK_TREE_TCL) scripts/clock_report.tcl $(wildcard constraints/$(LEVEL)/*.sdc)
ROUTE_INPUTS = $(COMMON_FLOW) flow/$(LEVEL)/config.mk flow/$(LEVEL)/load.tcl flow/$(LEVEL)/route.tcl \
	$(wildcard constraints/$(LEVEL)/*.sdc)
FINAL_FILES = $(RESULTS_DIR)/route.odb $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v \
	$(RESULTS_DIR)/final.gds

.PHONY: cts route views image
cts: place
	$(call step,cts,$(RESULTS_DIR)/place.odb $(CTS_INPUTS),$(RESULTS_DIR)/cts.odb $(RESULTS_DIR)/cts.def,\
		$(call layout,flow/$(LEVEL)/cts.tcl,cts))

# the GDS merge runs in KLayout on the routed DEF
route: cts
	$(call step,route,$(RESULTS_DIR)/cts.odb $(ROUTE_INPUTS),$(FINAL_FILES),\
		$(call layout,flow/$(LEVEL)/route.tcl,route) && \
		python3 flow/common/gds.py $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.gds > $(RESULTS_DIR)/gds.log 2>&1)

# Each view is written in a session with its corner alone, from the constraints less their port drivers, which
# would count in every arc.
VIEWS = $(RESULTS_DIR)/views
VIEW_FILES = $(foreach corner,SS TT FF,$(VIEWS)/$(DESIGN_NAME)_$(corner).lib) $(VIEWS)/$(DESIGN_NAME).lef
corner_view = VIEW_CORNER=$(1) CORNERS=$(2) $(call layout,flow/$(LEVEL)/views.tcl,views_$(1))
views: route
	$(call step,views,$(RESULTS_DIR)/final.odb $(SDC_FILE) $(LOAD_INPUTS) flow/common/extract.tcl flow/$(LEVEL)/config.mk \
		flow/$(LEVEL)/views.tcl scripts/clock_report.tcl,$(VIEW_FILES),\
		mkdir -p $(VIEWS) && grep -v '^ *set_driving_cell' $(SDC_FILE) > $(VIEWS)/$(DESIGN_NAME)_view.sdc && \
		$(call corner_view,SS,slow) && $(call corner_view,TT,typical) && $(call corner_view,FF,fast))

# the picture comes from OpenROAD, which reads the routed DEF
draw = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_FILE=$(2) IMAGE_RESOLUTION=$(3) \
	$(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(RESULTS_DIR)/$(4).log 2>&1
image: route
	$(call step,image,$(RESULTS_DIR)/final.def flow/common/image.tcl,$(RESULTS_DIR)/route.png,\
		$(call draw,$(RESULTS_DIR)/final.def,$(RESULTS_DIR)/route.png,0.25,image))

# the placed level by default, or any layout of it given by FLOORPLAN_DEF and FLOORPLAN_NETLIST
FLOORPLAN_STEP ?= place
FLOORPLAN_DEF ?= $(RESULTS_DIR)/place.def
FLOORPLAN_NETLIST ?= $(RESULTS_DIR)/place.v
FLOORPLAN_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
FLOORPLAN_REPORT ?= $(RESULTS_DIR)/check_floorplan.txt
FLOORPLAN_CHAIN_SPREAD ?= 1
FLOORPLAN_LEVEL = $(if $(filter dtu_slice,$(LEVEL)),slice,top)
floorplan-check: $(FLOORPLAN_STEP)
	python3 scripts/check_floorplan.py --level $(FLOORPLAN_LEVEL) --def $(FLOORPLAN_DEF) --chains $(FLOORPLAN_CHAINS) \
		--netlist $(FLOORPLAN_NETLIST) --chain-spread $(FLOORPLAN_CHAIN_SPREAD) --report $(FLOORPLAN_REPORT)

# the placed slice, whose clock net has no tree, must fail the clock report
clock-report-bad: place
	@mkdir -p $(RESULTS_DIR)/faults
	! RESULTS_DIR=$(RESULTS_DIR)/faults $(call layout,tests/cases/clock_report_bad.tcl,faults/clock_report_bad)
	grep -q '^FAIL slow: port register' $(RESULTS_DIR)/faults/clock_report_bad.txt

BAD_FLOORPLAN = tests/cases/floorplan_bad
floorplan-check-bad:
	@mkdir -p $(RESULTS_DIR)
	! python3 scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/place.def --chains $(BAD_FLOORPLAN)/scan_chains.txt \
		--netlist $(BAD_FLOORPLAN)/place.v --report $(RESULTS_DIR)/check_floorplan_bad.txt
	grep -q '^FAIL macro bitmap_hi' $(RESULTS_DIR)/check_floorplan_bad.txt
	grep -q '^FAIL pins' $(RESULTS_DIR)/check_floorplan_bad.txt
	grep -q '^FAIL chain length' $(RESULTS_DIR)/check_floorplan_bad.txt
	grep -q '^FAIL chains in the netlist' $(RESULTS_DIR)/check_floorplan_bad.txt

# The routed top's floorplan and chains, read from its final layout and netlist. $(1): folder of the routed top
routed_floorplan = $(MAKE) --no-print-directory LEVEL=sirente_dtu FLOORPLAN_STEP= FLOORPLAN_DEF=$(1)/final.def \
	FLOORPLAN_NETLIST=$(1)/final.v FLOORPLAN_CHAINS=$(1)/scan_chains.txt
TOP_FLOORPLAN = $(call routed_floorplan,build/sirente_dtu)
.PHONY: check-floorplan-top check-floorplan-top-bad check-floorplan-top-spare-bad check-floorplan-top-spare-used-bad
check-floorplan-top: route-top
	@$(TOP_FLOORPLAN) floorplan-check

# the placed top as CI builds it, its chain list and netlist from the place step. $(1): folder of the placed top
placed_floorplan = $(MAKE) --no-print-directory LEVEL=sirente_dtu FLOORPLAN_STEP= FLOORPLAN_DEF=$(1)/place.def \
	FLOORPLAN_NETLIST=$(1)/place.v FLOORPLAN_CHAINS=$(1)/scan_chains.txt
.PHONY: check-floorplan-top-placed check-floorplan-top-pins-bad check-floorplan-top-layers-bad
check-floorplan-top-placed: place-top
	@$(call placed_floorplan,build/sirente_dtu) FLOORPLAN_REPORT=build/sirente_dtu/check_floorplan_placed.txt floorplan-check

# A copy of the placed top's DEF with a fault, checked with more settings.
# $(1): folder of the placed top, $(2): folder of the case, $(3): fault, $(4): settings
TOP_FLOORPLAN_FAULTS = tests/cases/floorplan_top_bad/make_bad.py
define floorplan_top_fault
	@rm -rf $(2) && mkdir -p $(2)
	python3 $(TOP_FLOORPLAN_FAULTS) --def $(1)/place.def --fault $(3) --out $(2)/place.def
	! $(call placed_floorplan,$(1)) FLOORPLAN_DEF=$(2)/place.def FLOORPLAN_REPORT=$(2)/report.txt $(4) \
		floorplan-check > /dev/null
	grep -v '^PASS' $(2)/report.txt
endef

# the axi_ pins moved to the south edge and the reg_ pins to the north edge
check-floorplan-top-pins-bad: place-top
	$(call floorplan_top_fault,build/sirente_dtu,build/sirente_dtu/check_floorplan_pins_bad,pins,)
	grep -q '^FAIL axi_ pins: 577 of 577 misplaced, such as axi_[^ ]* on the south edge' \
		build/sirente_dtu/check_floorplan_pins_bad/report.txt
	grep -q '^FAIL west pins: 85 of [0-9]* misplaced, such as reg_[^ ]* on the north edge' \
		build/sirente_dtu/check_floorplan_pins_bad/report.txt

# M8 as the top routing layer, a signal wire that climbs to M8 and the VDD straps of M8 drawn on M4
check-floorplan-top-layers-bad: place-top
	$(call floorplan_top_fault,build/sirente_dtu,build/sirente_dtu/check_floorplan_layers_bad,layers,MAX_ROUTING_LAYER=M8)
	grep -q '^FAIL routing layers: signals M2 to M8' build/sirente_dtu/check_floorplan_layers_bad/report.txt
	grep -q '^FAIL signal wires: 2 wires or vias reach above M7' build/sirente_dtu/check_floorplan_layers_bad/report.txt
	grep -q '^FAIL power layers: 21 off .* VDD stripe on M4' build/sirente_dtu/check_floorplan_layers_bad/report.txt
	grep -q '^FAIL power mesh: no VDD straps on M8' build/sirente_dtu/check_floorplan_layers_bad/report.txt

CI_EXTRA_STEPS += check-floorplan-top-placed check-floorplan-top-pins-bad check-floorplan-top-layers-bad

# A copy of the routed top with its first scan flop turned into a flop without scan, and a copy of its chain list
# without the last flop of its last chain and with the first two flops of its first chain exchanged.
# $(1): folder of the routed top, $(2): folder of the case
define floorplan_bad
	@mkdir -p $(2)
	sed '0,/ SDFHx1_ASAP7_75t_R /s// DFFHQNx1_ASAP7_75t_R /' $(1)/final.def > $(2)/final.def
	sed '$$d' $(1)/scan_chains.txt | awk -F '\t' -v OFS='\t' \
		'NR == 2 { held = $$3; next } NR == 3 { print $$1, 1, $$3, $$4; $$3 = held } { print }' \
		> $(2)/scan_chains.txt
	! $(call routed_floorplan,$(1)) FLOORPLAN_DEF=$(2)/final.def FLOORPLAN_CHAINS=$(2)/scan_chains.txt \
		FLOORPLAN_REPORT=$(2)/report.txt floorplan-check > /dev/null
	cat $(2)/report.txt
	grep -q '^FAIL scan flops: 1 flops outside SCAN_EXCLUDE without scan' $(2)/report.txt
	grep -q '^FAIL chain members: [0-9]* stitched of [0-9]* scan flops' $(2)/report.txt
	grep -q '^FAIL chains in the netlist: 2 differ' $(2)/report.txt
endef
TOP_FLOORPLAN_BAD = build/sirente_dtu/check_floorplan_bad
check-floorplan-top-bad: route-top
	$(call floorplan_bad,build/sirente_dtu,$(TOP_FLOORPLAN_BAD))

# a copy of the routed top's chain list with a free spare flop stitched at the head of its first chain
define floorplan_spare_bad
	@mkdir -p $(2)
	spare=$$(python3 scripts/spare_cells.py --netlist $(1)/final.v --spares '$(SPARE_CELLS)' --free \
		| awk '$$2 ~ /^SDFH/ && !name { name = $$1 } END { print name }'); \
	test -n "$$spare"; \
	awk -F '\t' -v OFS='\t' -v spare="$$spare" 'NR == 2 { first = $$1; print first, 1, spare, $$4 } \
		NR > 1 && $$1 == first { $$2++ } { print }' $(1)/scan_chains.txt > $(2)/scan_chains.txt
	! $(call routed_floorplan,$(1)) FLOORPLAN_CHAINS=$(2)/scan_chains.txt FLOORPLAN_REPORT=$(2)/report.txt \
		floorplan-check > /dev/null
	cat $(2)/report.txt
	grep -q '^FAIL spare flops: 1 on a chain of [0-9]* spare flops, such as $(SPARE_CELLS:*=)' $(2)/report.txt
endef
TOP_SPARE_BAD = build/sirente_dtu/check_floorplan_spare_bad
check-floorplan-top-spare-bad: route-top
	$(call floorplan_spare_bad,build/sirente_dtu,$(TOP_SPARE_BAD))

# Copies of the routed top's netlist and chain list with free spare flops put to use: one on no chain, which must
# fail as a scan flop in no chain, one stitched into the shortest clk chain, which must pass, and the longest clk
# chain made two flops longer than the shortest, which must fail the chain length.
SPARE_CASES = tests/cases/spare_chain_bad/make_cases.py
# $(1): folder of the routed top, $(2): folder of the cases, $(3): case
spare_case = $(call routed_floorplan,$(1)) FLOORPLAN_NETLIST=$(2)/$(3)/final.v \
	FLOORPLAN_CHAINS=$(2)/$(3)/scan_chains.txt FLOORPLAN_REPORT=$(2)/$(3)/report.txt floorplan-check > /dev/null
define floorplan_spare_used_bad
	@rm -rf $(2) && mkdir -p $(2)
	python3 $(SPARE_CASES) --netlist $(1)/final.v --chains $(1)/scan_chains.txt --spares '$(SPARE_CELLS)' --out $(2)
	$(call spare_case,$(1),$(2),stitched)
	! $(call spare_case,$(1),$(2),off_chain)
	! $(call spare_case,$(1),$(2),spread)
	grep 'chain members\|chain length\|spare flops' $(2)/*/report.txt
	grep -q '^PASS chain members: [0-9]* stitched of [0-9]* scan flops with [0-9]* spare flops in use$$' \
		$(2)/stitched/report.txt
	grep -q '^PASS chain length: ' $(2)/stitched/report.txt
	grep -q '^FAIL chain members: .* 1 scan flops in no chain (such as $(SPARE_CELLS:*=)' $(2)/off_chain/report.txt
	grep -q '^FAIL chain length: ' $(2)/spread/report.txt
endef
TOP_SPARE_USED_BAD = build/sirente_dtu/check_floorplan_spare_used_bad
check-floorplan-top-spare-used-bad: route-top
	$(call floorplan_spare_used_bad,build/sirente_dtu,$(TOP_SPARE_USED_BAD))

# slice
SLICE = $(MAKE) --no-print-directory LEVEL=dtu_slice
SLICE_DIR = build/dtu_slice

.PHONY: cts-slice route-slice views-slice-routed image-slice
cts-slice:
	@$(SLICE) cts
route-slice:
	@$(SLICE) route
views-slice-routed:
	@$(SLICE) views
image-slice:
	@$(SLICE) image
	cp $(SLICE_DIR)/route.png doc/images/dtu_slice_routed.png

.PHONY: synth-slice floorplan-slice place-slice equivalence-slice early-slice check-floorplan check-floorplan-bad check-clock-report-bad check-flow-faults ci-slice
synth-slice:
	@$(SLICE) synth
floorplan-slice:
	@$(SLICE) floorplan
place-slice:
	@$(SLICE) place
equivalence-slice:
	@$(SLICE) equivalence

early-slice: place-slice
	signoff run signoff/dtu_slice.toml --early $(SLICE_DIR)/place.def --out build/signoff_slice_early

check-floorplan:
	@$(SLICE) floorplan-check

check-clock-report-bad:
	@$(SLICE) clock-report-bad

# a slice with a macro turned the wrong way, a pin on the north edge, a chain of 1,600 flops and a netlist whose chains break
check-floorplan-bad:
	@$(SLICE) floorplan-check-bad

# The flow must stop on a constraint that matches nothing, an unconstrained endpoint, a macro turned a quarter and an
# open supply pin. Each case runs the slice flow in a folder of its own.
FLOW_FAULTS = tests/cases/flow_faults
check-flow-faults:
	@for case in "unmatched SDC_FILE=$(FLOW_FAULTS)/unmatched.sdc matches nothing" \
			"unconstrained SDC_FILE=$(FLOW_FAULTS)/unconstrained.sdc unconstrained:" \
			"macro MACRO_PLACEMENT_TCL=$(FLOW_FAULTS)/macros_turned.tcl is turned R90" \
			"supply PDN_TCL=$(FLOW_FAULTS)/supply_open.tcl VSS is open"; do \
		set -- $$case; name=$$1; setting=$$2; shift 2; folder=$(SLICE_DIR)/faults/$$name; \
		rm -rf $$folder; mkdir -p $$folder; \
		if $(SLICE) RESULTS_DIR=$$folder $$setting place > $$folder/make.log 2>&1; then \
			echo "FAIL $$name: the flow went through"; exit 1; \
		elif grep -q "$$*" $$folder/*.log; then \
			echo "PASS $$name: the flow stopped, saying '$$*'"; \
		else \
			echo "FAIL $$name: the flow stopped for another reason"; tail -n 20 $$folder/make.log; exit 1; \
		fi; \
	done

ci-slice: place-slice equivalence-slice early-slice check-floorplan check-floorplan-bad check-clock-report-bad check-flow-faults

# both levels, once each has a sign-off configuration
LEVELS = $(basename $(notdir $(filter-out %.limits.toml,$(wildcard signoff/*.toml))))
design-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/ci_$*

# The benches build for minutes on one core each, so they run beside the layout steps.
CI_BENCHES ?= $(addprefix design-,$(LEVELS))
CI_STEPS ?= place-slice equivalence-slice early-slice check-floorplan check-floorplan-bad check-clock-report-bad check-flow-faults $(CI_EXTRA_STEPS)

.PHONY: ci
ci:
	@mkdir -p build/ci; rm -f build/ci/*.log build/ci/*.rc; \
	run() { local status=0; $(MAKE) --no-print-directory $$1 > build/ci/$$1.log 2>&1 || status=$$?; echo $$status > build/ci/$$1.rc; }; \
	for step in $(CI_BENCHES); do run $$step & done; \
	for step in $(CI_STEPS); do run $$step; done; \
	wait; passed=0; failed=0; \
	for step in $(CI_BENCHES) $(CI_STEPS); do \
		if [ "$$(cat build/ci/$$step.rc 2>/dev/null)" = 0 ]; then \
			passed=$$((passed + 1)); echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step"; tail -n 30 build/ci/$$step.log | sed 's/^/    /'; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Tables of the integration manual and the test pin description, from the routed build of both levels as it stands.
# Nothing is rebuilt, and a missing or unreadable file fails the target. DOC_RUNS names the runs that built it.
DOC_TABLES ?= doc/generated
DOC_RUNS ?= slice-4 and top-18
TOP_SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/sirente_dtu/report.json
.PHONY: doc-tables doc-tables-bad
doc-tables:
	python3 scripts/scan_table.py --top $(TOP_BUILD)/final.v --slice $(SLICE_BUILD)/final.v --runs "$(DOC_RUNS)" \
		--spares '$(SPARE_CELLS)' --output $(DOC_TABLES)/scan_chains.rst
	python3 scripts/integration_tables.py --top-def $(TOP_BUILD)/final.def --slice-def $(SLICE_BUILD)/final.def \
		$(foreach report,final_clock_slow final_clock_fast final_clock_reg_clk_slow final_clock_reg_clk_fast,\
			--clock top=$(TOP_BUILD)/$(report).txt) \
		$(foreach corner,SS TT FF,--clock slice=$(SLICE_BUILD)/views/clock_$(corner).txt) \
		--ir slice=$(SIGNOFF_DIR)/dtu_slice/report.json --ir top=$(TOP_SIGNOFF_REPORT) \
		--runs "$(DOC_RUNS)" --out $(DOC_TABLES)

# a slice netlist cut off in an instance, a slice whose chain 1 stops after one flop, and a netlist that is not there
DOC_TABLES_BAD = build/doc_tables_bad
SCAN_TABLE_BAD = tests/cases/scan_table_bad
scan_table_bad = python3 scripts/scan_table.py --top $(SCAN_TABLE_BAD)/sirente_dtu.v --slice $(1) \
	--output $(DOC_TABLES_BAD)/scan_chains.rst >> $(DOC_TABLES_BAD)/report.txt
doc-tables-bad:
	@rm -rf $(DOC_TABLES_BAD) && mkdir -p $(DOC_TABLES_BAD)
	! $(call scan_table_bad,$(SCAN_TABLE_BAD)/dtu_slice_truncated.v)
	! $(call scan_table_bad,$(SCAN_TABLE_BAD)/dtu_slice_cut.v)
	! $(call scan_table_bad,$(SCAN_TABLE_BAD)/dtu_slice_missing.v)
	cat $(DOC_TABLES_BAD)/report.txt
	grep -q '^FAIL $(SCAN_TABLE_BAD)/dtu_slice_truncated.v: 1 modules begin and 0 end' $(DOC_TABLES_BAD)/report.txt
	grep -q '^FAIL dtu_slice: the chain from scan_in\[1\] stops at net q2 after 1 flops' $(DOC_TABLES_BAD)/report.txt
	grep -q '^FAIL cannot read $(SCAN_TABLE_BAD)/dtu_slice_missing.v' $(DOC_TABLES_BAD)/report.txt
	test ! -e $(DOC_TABLES_BAD)/scan_chains.rst

CI_EXTRA_STEPS += doc-tables-bad
