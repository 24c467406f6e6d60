# The project's own checks on the release 1.3 top, a metal-only change of the routed release 1.2 top on its spare
# cells, in a build folder of its own. Each target runs the release's check with the changed top, its design
# description and its patched sources, and writes under ECO_CHECKS. Every slice holds the routed release 1.2 slice.
ECO_BUILD ?= build/sirente_dtu_eco
ECO_DESIGN ?= designs/sirente_dtu_eco.json
ECO_SOURCES ?= build/eco_src
ECO_CONSTRAINTS ?= constraints/sirente_dtu
ECO_SIGNOFF_CONFIG ?= signoff/sirente_dtu_eco.toml
ECO_SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/sirente_dtu_eco/report.json
ECO_CHECKS ?= build/eco

# The steps that build the changed top and its sources come before these checks. Nothing here builds them, and a
# check whose input is missing fails.
ECO_TOP_STEPS ?=
ECO_STEPS = views-slice-routed $(ECO_TOP_STEPS)

ECO_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO_BUILD) TOP_DESIGN=$(ECO_DESIGN) TOP_SOURCES=$(ECO_SOURCES) \
	TOP_CONSTRAINTS=$(ECO_CONSTRAINTS) 'TOP_STEPS=$(ECO_STEPS)'

# The changed top has a routed netlist alone, whose clock tree has no delay in simulation, so the flops' outputs get
# a small delay. The slice is simulated on its routed netlist as well.
ECO_FLOP_DELAY = $(ROUTED_FLOP_DELAY)
ECO_SIMULATION = SIMULATION_DIR=$(ECO_CHECKS)/scan_reset SIMULATION_TOP_NETLIST=$(ECO_BUILD)/final.v \
	SIMULATION_SLICE_NETLIST=$(SLICE_BUILD)/final.v SIMULATION_FLOP_DELAY=$(ECO_FLOP_DELAY) \
	'SIMULATION_STEPS=$(ECO_STEPS)' RESET_LEVELS=top

ECO_SIGNOFF_STEPS = flat-timing-eco idle-power-eco power-breakdown-eco rate-envelope-eco slvt-share-eco outline-eco \
	check-floorplan-eco scan-shift-slice-eco scan-shift-eco reset-sim-eco reset-sim-netlist-eco \
	reset-sim-netlist-random-eco latency-eco
ECO_HANDOFF_STEPS = doc-tables-eco handoff-eco handoff-check-eco
ECO_BAD_STEPS = flat-timing-eco-bad idle-power-eco-bad check-floorplan-eco-bad check-floorplan-eco-spare-bad \
	check-floorplan-eco-spare-used-bad scan-shift-eco-bad scan-shift-spare-eco-bad reset-sim-netlist-eco-bad \
	handoff-check-eco-bad

.PHONY: eco-checks $(ECO_SIGNOFF_STEPS) $(ECO_HANDOFF_STEPS) $(ECO_BAD_STEPS)
flat-timing-eco:
	@$(ECO_MAKE) FLAT_DIR=$(ECO_CHECKS)/flat_timing flat-timing

idle-power-eco:
	@$(ECO_MAKE) POWER_DIR=$(ECO_CHECKS)/idle_power idle-power

power-breakdown-eco:
	@$(ECO_MAKE) POWER_DIR=$(ECO_CHECKS)/idle_power power-breakdown

rate-envelope-eco: $(ECO_STEPS)
	@$(ECO_MAKE) RATE_DIR=$(ECO_CHECKS)/rate_envelope rate-envelope

slvt-share-eco:
	@$(ECO_MAKE) SLVT_DIR=$(ECO_CHECKS)/slvt_share slvt-share

outline-eco:
	@$(ECO_MAKE) OUTLINE_DIR=$(ECO_CHECKS)/outline outline

# The top's floorplan and chains, read from the routed layout and netlist, because the change has no placed ones.
# The used spare flop joins one of the shorter clk chains, so the clk chains stay within one flop of each other.
ECO_FLOORPLAN = $(call routed_floorplan,$(ECO_BUILD))
check-floorplan-eco: $(ECO_STEPS)
	@mkdir -p $(ECO_CHECKS)
	@$(ECO_FLOORPLAN) FLOORPLAN_REPORT=$(ECO_CHECKS)/check_floorplan.txt floorplan-check

scan-shift-slice-eco: $(ECO_STEPS)
	@$(ECO_MAKE) $(ECO_SIMULATION) scan-shift-slice

scan-shift-eco:
	@$(ECO_MAKE) $(ECO_SIMULATION) scan-shift-top

reset-sim-eco: $(ECO_STEPS)
	@$(ECO_MAKE) $(ECO_SIMULATION) reset-sim

reset-sim-netlist-eco:
	@$(ECO_MAKE) $(ECO_SIMULATION) reset-sim-netlist

reset-sim-netlist-random-eco:
	@$(ECO_MAKE) $(ECO_SIMULATION) reset-sim-netlist-random

latency-eco: $(ECO_STEPS)
	@$(ECO_MAKE) LATENCY_DIR=$(ECO_CHECKS)/latency latency

# The tables of the integration manual and the test pin description for the changed top. ECO_DOC_RUNS names the
# runs that built it, and ECO_DOC_TABLES=doc/generated writes them into the documents.
ECO_DOC_TABLES ?= $(ECO_CHECKS)/doc_tables
ECO_DOC_RUNS ?=
doc-tables-eco: $(ECO_STEPS)
	@test -n '$(ECO_DOC_RUNS)' || { echo "FAIL ECO_DOC_RUNS does not name the runs that built the changed top"; exit 1; }
	@mkdir -p $(ECO_DOC_TABLES)
	@$(ECO_MAKE) DOC_TABLES=$(ECO_DOC_TABLES) TOP_SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT) 'DOC_RUNS=$(ECO_DOC_RUNS)' \
		doc-tables

ECO_HANDOFF = $(ECO_MAKE) HANDOFF=$(ECO_CHECKS)/handoff 'HANDOFF_STEPS=$(ECO_STEPS)' \
	TOP_SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)
handoff-eco:
	@$(ECO_HANDOFF) handoff

handoff-check-eco:
	@$(ECO_HANDOFF) handoff-check

# the release's failure cases on the changed top
flat-timing-eco-bad:
	@$(ECO_MAKE) FLAT_DIR=$(ECO_CHECKS)/flat_timing flat-timing-bad

idle-power-eco-bad:
	@$(ECO_MAKE) POWER_DIR=$(ECO_CHECKS)/idle_power idle-power-bad

check-floorplan-eco-bad: $(ECO_STEPS)
	$(call floorplan_bad,$(ECO_BUILD),$(ECO_CHECKS)/check_floorplan_bad)

check-floorplan-eco-spare-bad: $(ECO_STEPS)
	$(call floorplan_spare_bad,$(ECO_BUILD),$(ECO_CHECKS)/check_floorplan_spare_bad)

check-floorplan-eco-spare-used-bad: $(ECO_STEPS)
	$(call floorplan_spare_used_bad,$(ECO_BUILD),$(ECO_CHECKS)/check_floorplan_spare_used_bad)

# the slice's failure case on its routed netlist, with the flops' delay of the changed top's shift run
scan-shift-eco-bad:
	@$(ECO_MAKE) $(ECO_SIMULATION) scan-shift-bad

scan-shift-spare-eco-bad:
	@$(ECO_MAKE) $(ECO_SIMULATION) 'SPARE_SCAN_STEPS=$(ECO_STEPS)' scan-shift-spare-bad

handoff-check-eco-bad:
	@$(ECO_HANDOFF) handoff-check-bad

# The changed top's netlist with the core reset never asserted must show unknown control outputs. The bench then
# waits out each phase on unknown outputs, which takes about 15 minutes.
ECO_RESET_BAD = $(ECO_CHECKS)/scan_reset/reset_netlist_bad
reset-sim-netlist-eco-bad: $(ECO_STEPS)
	@mkdir -p $(ECO_RESET_BAD)
	! { $(call reset_run,top,$(ECO_RESET_BAD),reset_top_tb,--netlist $(ECO_BUILD)/final.v \
		--slice-netlist $(SLICE_BUILD)/final.v --sources $(ECO_SOURCES) --flop-delay $(ECO_FLOP_DELAY),+skip_reset=core); } > /dev/null
	cat $(ECO_RESET_BAD)/report.txt
	grep -q '^FAIL wr_ready reset: unknown' $(ECO_RESET_BAD)/report.txt
	grep -q '^FAIL axi_bready reset: unknown' $(ECO_RESET_BAD)/report.txt

# Every check above on the changed top, each with its log in ECO_CHECKS/steps. Every step runs, and the target fails
# at the end if any failed.
ECO_CHECK_STEPS ?= $(ECO_SIGNOFF_STEPS) $(ECO_HANDOFF_STEPS) $(ECO_BAD_STEPS)
eco-checks: export ALLOW_ROUTE_CONGESTION = 1
eco-checks: export DETAIL_ROUTE_TIME_LIMIT = 2400
eco-checks:
	@mkdir -p $(ECO_CHECKS)/steps; rm -f $(ECO_CHECKS)/steps/*; failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
		if $(MAKE) --no-print-directory $$step > $(ECO_CHECKS)/steps/$$step.log 2>&1; then \
			echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step, see $(ECO_CHECKS)/steps/$$step.log"; \
		fi; \
	done; \
	echo "$$failed of $(words $(ECO_CHECK_STEPS)) steps failed"; \
	[ $$failed -eq 0 ]
