# The project's own checks on the release 1.1 top, an ECO of the routed release 1.0 top in a build folder of its own.
# Each target runs the release's check with the ECO's top, design description and patched sources, and writes under
# ECO_CHECKS. The slice in every slice is the routed release 1.0 slice.
ECO_BUILD ?= build/sirente_dtu_eco
ECO_DESIGN ?= designs/sirente_dtu_eco.json
ECO_CONSTRAINTS ?= constraints/sirente_dtu
ECO_SIGNOFF_CONFIG ?= signoff/sirente_dtu_eco.toml
ECO_SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/sirente_dtu_eco/report.json
ECO_CHECKS ?= build/eco
ECO_DOC_RUNS ?= slice-7 and eco-1

# The steps that build the ECO top and its sources come before these checks. Nothing here builds them, and a check
# whose input is missing fails.
ECO_TOP_STEPS ?=
ECO_STEPS = views-slice-routed $(ECO_TOP_STEPS)

ECO_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(ECO_BUILD) TOP_DESIGN=$(ECO_DESIGN) TOP_SOURCES=$(ECO_SOURCES) \
	TOP_CONSTRAINTS=$(ECO_CONSTRAINTS) 'TOP_STEPS=$(ECO_STEPS)'

# The ECO has only a routed netlist, whose clock tree has no delay in simulation, so the flops' outputs get 10 ps.
ECO_FLOP_DELAY = 0.01
ECO_SIMULATION = SIMULATION_DIR=$(ECO_CHECKS)/scan_reset SIMULATION_TOP_NETLIST=$(ECO_BUILD)/final.v \
	SIMULATION_SLICE_NETLIST=$(SLICE_BUILD)/final.v SIMULATION_FLOP_DELAY=$(ECO_FLOP_DELAY) \
	'SIMULATION_STEPS=$(ECO_STEPS)' RESET_LEVELS=top

ECO_SIGNOFF_STEPS = flat-timing-eco idle-power-eco power-breakdown-eco rate-envelope-eco slvt-share-eco outline-eco \
	check-floorplan-eco scan-shift-eco reset-sim-eco reset-sim-netlist-eco latency-eco
ECO_HANDOFF_STEPS = doc-tables-eco handoff-eco handoff-check-eco
ECO_BAD_STEPS = flat-timing-eco-bad idle-power-eco-bad check-floorplan-eco-bad scan-shift-eco-bad \
	reset-sim-netlist-eco-bad handoff-check-eco-bad

.PHONY: $(ECO_SIGNOFF_STEPS) $(ECO_HANDOFF_STEPS) $(ECO_BAD_STEPS)
flat-timing-eco:
	@$(ECO_MAKE) FLAT_DIR=$(ECO_CHECKS)/flat_timing flat-timing

idle-power-eco:
	@$(ECO_MAKE) POWER_DIR=$(ECO_CHECKS)/idle_power idle-power

power-breakdown-eco:
	@$(ECO_MAKE) POWER_DIR=$(ECO_CHECKS)/idle_power power-breakdown

rate-envelope-eco:
	@$(ECO_MAKE) RATE_DIR=$(ECO_CHECKS)/rate_envelope rate-envelope

slvt-share-eco:
	@$(ECO_MAKE) SLVT_DIR=$(ECO_CHECKS)/slvt_share slvt-share

outline-eco:
	@$(ECO_MAKE) OUTLINE_DIR=$(ECO_CHECKS)/outline outline

# The top's floorplan and chains, read from the routed layout and netlist, because the ECO has no placed ones.
# The watermark's 66 flops are stitched into one chain, so that one chain link of the release changes. That chain
# stays shorter than the slices' chains of 1,012 cells, which set the shift time, so the top's clk chains may differ
# by those flops.
ECO_CHAIN_SPREAD = 67
ECO_FLOORPLAN = $(MAKE) --no-print-directory LEVEL=sirente_dtu FLOORPLAN_STEP= FLOORPLAN_NETLIST=$(ECO_BUILD)/final.v \
	FLOORPLAN_CHAIN_SPREAD=$(ECO_CHAIN_SPREAD)
check-floorplan-eco: $(ECO_STEPS)
	@mkdir -p $(ECO_CHECKS)
	@$(ECO_FLOORPLAN) FLOORPLAN_DEF=$(ECO_BUILD)/final.def FLOORPLAN_CHAINS=$(ECO_BUILD)/scan_chains.txt \
		FLOORPLAN_REPORT=$(ECO_CHECKS)/check_floorplan.txt floorplan-check

scan-shift-eco:
	@$(ECO_MAKE) $(ECO_SIMULATION) scan-shift-top

reset-sim-eco:
	@$(ECO_MAKE) $(ECO_SIMULATION) reset-sim

reset-sim-netlist-eco:
	@$(ECO_MAKE) $(ECO_SIMULATION) reset-sim-netlist

latency-eco:
	@$(ECO_MAKE) LATENCY_DIR=$(ECO_CHECKS)/latency latency

# The integration manual and the test pin description give the tables of the release 1.1 top.
ECO_DOC_TABLES ?= doc/generated
doc-tables-eco: $(ECO_STEPS)
	@mkdir -p $(ECO_DOC_TABLES)
	@$(ECO_MAKE) DOC_TABLES=$(ECO_DOC_TABLES) TOP_SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT) 'DOC_RUNS=$(ECO_DOC_RUNS)' \
		doc-tables

ECO_HANDOFF = $(ECO_MAKE) HANDOFF=$(ECO_CHECKS)/handoff 'HANDOFF_STEPS=$(ECO_STEPS)' TOP_SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)
handoff-eco:
	@$(ECO_HANDOFF) handoff

handoff-check-eco:
	@$(ECO_HANDOFF) handoff-check

# the release's failure cases on the ECO's top
flat-timing-eco-bad:
	@$(ECO_MAKE) FLAT_DIR=$(ECO_CHECKS)/flat_timing flat-timing-bad

idle-power-eco-bad:
	@$(ECO_MAKE) POWER_DIR=$(ECO_CHECKS)/idle_power idle-power-bad

# the slice's failure case on its routed netlist, with the flops' delay of the ECO's shift run
scan-shift-eco-bad:
	@$(ECO_MAKE) $(ECO_SIMULATION) scan-shift-bad

handoff-check-eco-bad:
	@$(ECO_HANDOFF) handoff-check-bad

# The ECO's netlist with the core reset never asserted must show unknown control outputs. The bench then waits out
# each phase on unknown outputs, which takes about 25 minutes.
ECO_RESET_BAD = $(ECO_CHECKS)/scan_reset/reset_netlist_bad
reset-sim-netlist-eco-bad: $(ECO_STEPS)
	@mkdir -p $(ECO_RESET_BAD)
	! { $(call reset_run,top,$(ECO_RESET_BAD),reset_top_tb,--netlist $(ECO_BUILD)/final.v \
		--slice-netlist $(SLICE_BUILD)/final.v --sources $(ECO_SOURCES) --flop-delay $(ECO_FLOP_DELAY),+skip_reset=core); } > /dev/null
	cat $(ECO_RESET_BAD)/report.txt
	grep -q '^FAIL wr_ready reset: unknown' $(ECO_RESET_BAD)/report.txt
	grep -q '^FAIL axi_bready reset: unknown' $(ECO_RESET_BAD)/report.txt

# A copy of the ECO's layout with its first scan flop turned into a flop without scan, and a copy of its chain list
# without the last flop of its last chain and with the first two flops of its first chain exchanged.
ECO_FLOORPLAN_BAD = $(ECO_CHECKS)/check_floorplan_bad
check-floorplan-eco-bad: $(ECO_STEPS)
	@mkdir -p $(ECO_FLOORPLAN_BAD)
	sed '0,/ SDFHx1_ASAP7_75t_R /s// DFFHQNx1_ASAP7_75t_R /' $(ECO_BUILD)/final.def > $(ECO_FLOORPLAN_BAD)/final.def
	sed '$$d' $(ECO_BUILD)/scan_chains.txt | awk -F '\t' -v OFS='\t' \
		'NR == 2 { held = $$3; next } NR == 3 { print $$1, 1, $$3, $$4; $$3 = held } { print }' \
		> $(ECO_FLOORPLAN_BAD)/scan_chains.txt
	! $(ECO_FLOORPLAN) FLOORPLAN_DEF=$(ECO_FLOORPLAN_BAD)/final.def FLOORPLAN_CHAINS=$(ECO_FLOORPLAN_BAD)/scan_chains.txt \
		FLOORPLAN_REPORT=$(ECO_FLOORPLAN_BAD)/report.txt floorplan-check > /dev/null
	cat $(ECO_FLOORPLAN_BAD)/report.txt
	grep -q '^FAIL scan flops: 1 flops outside SCAN_EXCLUDE without scan' $(ECO_FLOORPLAN_BAD)/report.txt
	grep -q '^FAIL chain members: [0-9]* stitched of [0-9]* scan flops' $(ECO_FLOORPLAN_BAD)/report.txt
	grep -q '^FAIL chains in the netlist: 2 differ' $(ECO_FLOORPLAN_BAD)/report.txt
