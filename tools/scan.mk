POPPY ?= poppy
SIMULATION_DIR ?= build/scan_reset
SIMULATION_THREADS = 4

# $(1): folder holding files.f, $(2): bench, $(3): more arguments
simulate = $(POPPY) sim -f $(1)/files.f --top $(2) --threads $(SIMULATION_THREADS) \
	--build-threads $(SIMULATION_THREADS) $(3) > $(1)/simulation.log 2>&1

# Netlists start from X on the kit's cell models. Their specify blocks are left out, because zero-delay timing
# checks would fire on every clock edge.
simulate_netlist = $(call simulate,$(1),$(2),-nospecify $(3))

# $(1): folder, $(2): bench
scan_simulate = $(call simulate_netlist,$(1),$(2),+stimulus=$(1)/stimulus.mem +result=$(1)/result.txt) \
	|| { tail -n 20 $(1)/simulation.log; exit 1; }

# The netlists simulated at the top, placed ones by default. A routed netlist's clock tree has no delay in simulation,
# so SIMULATION_FLOP_DELAY (ns, no less than the models' 10 ps resolution) then puts a small delay on the flops'
# outputs in the models.
SIMULATION_TOP_NETLIST ?= $(TOP_BUILD)/place.v
SIMULATION_SLICE_NETLIST ?= build/dtu_slice/place.v
SIMULATION_FLOP_DELAY ?= 0
SIMULATION_STEPS ?= place-slice place-top

# shift through every chain
.PHONY: scan-shift-slice scan-shift-top scan-shift-bad
scan-shift-slice: place-slice
	python3 scripts/scan_shift.py prepare --level slice --netlist $(SIMULATION_SLICE_NETLIST) \
		--chains build/dtu_slice/scan_chains.txt --flop-delay $(SIMULATION_FLOP_DELAY) --out $(SIMULATION_DIR)/scan_slice
	$(call scan_simulate,$(SIMULATION_DIR)/scan_slice,scan_slice_tb)
	python3 scripts/scan_shift.py check --out $(SIMULATION_DIR)/scan_slice | tee $(SIMULATION_DIR)/scan_slice/report.txt

# the top's netlist with the slice's netlist in each slice, so chains 0 to 23 run through real slice chains
scan-shift-top: $(SIMULATION_STEPS)
	python3 scripts/scan_shift.py prepare --level top --netlist $(SIMULATION_TOP_NETLIST) \
		--chains $(TOP_CHAINS) --slice-netlist $(SIMULATION_SLICE_NETLIST) \
		--slice-chains build/dtu_slice/scan_chains.txt --sources $(TOP_SOURCES) \
		--flop-delay $(SIMULATION_FLOP_DELAY) --spares '$(SPARE_CELLS)' --out $(SIMULATION_DIR)/scan_top
	$(call scan_simulate,$(SIMULATION_DIR)/scan_top,scan_top_tb)
	python3 scripts/scan_shift.py check --out $(SIMULATION_DIR)/scan_top | tee $(SIMULATION_DIR)/scan_top/report.txt

# a copy of the slice with two neighbours of chain 0 exchanged and chain 1 cut must fail, and chain 2 must pass
SCAN_BAD = $(SIMULATION_DIR)/scan_bad
scan-shift-bad: place-slice
	@mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_bad/make_bad.py --netlist $(SIMULATION_SLICE_NETLIST) \
		--chains build/dtu_slice/scan_chains.txt --out $(SCAN_BAD)/dtu_slice_bad.v
	python3 scripts/scan_shift.py prepare --level slice --netlist $(SCAN_BAD)/dtu_slice_bad.v \
		--chains build/dtu_slice/scan_chains.txt --flop-delay $(SIMULATION_FLOP_DELAY) --out $(SCAN_BAD)
	$(call scan_simulate,$(SCAN_BAD),scan_slice_tb)
	! python3 scripts/scan_shift.py check --out $(SCAN_BAD) > $(SCAN_BAD)/report.txt
	cat $(SCAN_BAD)/report.txt
	grep -q '^FAIL chain 0: .*order 2 of [0-9]* cells wrong, first at position 500' $(SCAN_BAD)/report.txt
	grep -Eq '^FAIL chain 1: .*walking one( never arrived|: scan_out stuck)' $(SCAN_BAD)/report.txt
	grep -q '^PASS chain 2:' $(SCAN_BAD)/report.txt
	grep -q '^1 passed, 2 failed$$' $(SCAN_BAD)/report.txt

# Copies of the routed top with free spare flops put to use, as the floorplan check's spare cases make them. The one
# stitched into a chain must shift through it, and the one on no chain must fail as a scan cell in no chain. Both
# read the routed netlists, so the flops' outputs get a small delay.
ROUTED_FLOP_DELAY = 0.01
SPARE_SCAN = $(SIMULATION_DIR)/scan_spare
SPARE_SCAN_STEPS ?= route-top
# $(1): case
spare_scan_prepare = python3 scripts/scan_shift.py prepare --level top --netlist $(SPARE_SCAN)/$(1)/final.v \
	--chains $(SPARE_SCAN)/$(1)/scan_chains.txt --slice-netlist $(SLICE_BUILD)/final.v \
	--slice-chains build/dtu_slice/scan_chains.txt --sources $(TOP_SOURCES) --flop-delay $(ROUTED_FLOP_DELAY) \
	--spares '$(SPARE_CELLS)' --out $(SPARE_SCAN)/$(1)/scan
.PHONY: scan-shift-spare-bad
scan-shift-spare-bad: $(SPARE_SCAN_STEPS)
	@rm -rf $(SPARE_SCAN) && mkdir -p $(SPARE_SCAN)
	python3 tests/cases/spare_chain_bad/make_cases.py --netlist $(TOP_BUILD)/final.v --chains $(TOP_CHAINS) \
		--spares '$(SPARE_CELLS)' --out $(SPARE_SCAN)
	$(call spare_scan_prepare,stitched)
	$(call scan_simulate,$(SPARE_SCAN)/stitched/scan,scan_top_tb)
	python3 scripts/scan_shift.py check --out $(SPARE_SCAN)/stitched/scan > $(SPARE_SCAN)/stitched/scan/report.txt
	$(call spare_scan_prepare,off_chain)
	$(call scan_simulate,$(SPARE_SCAN)/off_chain/scan,scan_top_tb)
	! python3 scripts/scan_shift.py check --out $(SPARE_SCAN)/off_chain/scan > $(SPARE_SCAN)/off_chain/scan/report.txt
	grep -v '^PASS chain' $(SPARE_SCAN)/*/scan/report.txt
	grep -q '^[0-9]* passed, 0 failed$$' $(SPARE_SCAN)/stitched/scan/report.txt
	grep -q '^FAIL sirente_dtu: 1 scan cells in no chain, first $(SPARE_CELLS:*=)' $(SPARE_SCAN)/off_chain/scan/report.txt

# Four-state reset simulation. The bench's own errors reach the check through the log, so the simulator's exit status
# is not used here.
# $(1): level, $(2): folder, $(3): bench, $(4): netlist or design arguments, $(5): plusargs
reset_run = python3 scripts/reset_sim.py prepare --level $(1) $(4) --out $(2) && \
	{ $(if $(findstring --netlist,$(4)),$(call simulate_netlist,$(2),$(3),$(5)),$(call simulate,$(2),$(3),$(5))) || true; } && \
	python3 scripts/reset_sim.py check --out $(2) | tee $(2)/report.txt

# Each level in RESET_LEVELS runs, and the target fails after them if any failed.
RESET_LEVELS ?= slice top
.PHONY: reset-sim reset-sim-netlist reset-sim-bad reset-sim-scan-bad
reset-sim:
	@mkdir -p $(foreach level,$(RESET_LEVELS),$(SIMULATION_DIR)/reset_$(level))
	status=0; \
	$(if $(filter slice,$(RESET_LEVELS)),$(call reset_run,slice,$(SIMULATION_DIR)/reset_slice,reset_slice_tb) || status=1;) \
	$(if $(filter top,$(RESET_LEVELS)),$(call reset_run,top,$(SIMULATION_DIR)/reset_top,reset_top_tb,\
		--design $(TOP_DESIGN) --sources $(TOP_SOURCES)) || status=1;) \
	exit $$status

reset-sim-netlist: $(SIMULATION_STEPS)
	@mkdir -p $(foreach level,$(RESET_LEVELS),$(SIMULATION_DIR)/reset_$(level)_netlist)
	status=0; \
	$(if $(filter slice,$(RESET_LEVELS)),$(call reset_run,slice,$(SIMULATION_DIR)/reset_slice_netlist,reset_slice_tb,\
		--netlist $(SIMULATION_SLICE_NETLIST) --flop-delay $(SIMULATION_FLOP_DELAY)) || status=1;) \
	$(if $(filter top,$(RESET_LEVELS)),$(call reset_run,top,$(SIMULATION_DIR)/reset_top_netlist,reset_top_tb,\
		--netlist $(SIMULATION_TOP_NETLIST) --slice-netlist $(SIMULATION_SLICE_NETLIST) --sources $(TOP_SOURCES) \
		--flop-delay $(SIMULATION_FLOP_DELAY)) || status=1;) \
	exit $$status

# The netlists again from random start states of their flops and latches, a run for each seed, because a start from
# X hides a state that the reset leaves as it was.
RESET_SEEDS ?= 1 2 3
.PHONY: reset-sim-netlist-random
reset-sim-netlist-random: $(SIMULATION_STEPS)
	status=0; \
	for seed in $(RESET_SEEDS); do \
		$(if $(filter slice,$(RESET_LEVELS)),$(call reset_run,slice,$(SIMULATION_DIR)/reset_slice_netlist_random_$$seed,\
			reset_slice_tb,--netlist $(SIMULATION_SLICE_NETLIST) --flop-delay $(SIMULATION_FLOP_DELAY),\
			-initreg random:$$seed) || status=1;) \
		$(if $(filter top,$(RESET_LEVELS)),$(call reset_run,top,$(SIMULATION_DIR)/reset_top_netlist_random_$$seed,\
			reset_top_tb,--netlist $(SIMULATION_TOP_NETLIST) --slice-netlist $(SIMULATION_SLICE_NETLIST) \
			--sources $(TOP_SOURCES) --flop-delay $(SIMULATION_FLOP_DELAY),-initreg random:$$seed) || status=1;) \
	done; \
	exit $$status

# the top's RTL with the core reset never asserted must show unknown control outputs
RESET_BAD = $(SIMULATION_DIR)/reset_bad
reset-sim-bad:
	@mkdir -p $(RESET_BAD)
	! { $(call reset_run,top,$(RESET_BAD),reset_top_tb,,+skip_reset=core); } > /dev/null
	cat $(RESET_BAD)/report.txt
	grep -q '^FAIL wr_ready reset: unknown' $(RESET_BAD)/report.txt
	grep -q '^FAIL axi_bready reset: unknown' $(RESET_BAD)/report.txt

# a copy of the placed slice whose scan_out[0] reads a flop without reset must show an unknown scan output
RESET_SCAN_BAD = $(SIMULATION_DIR)/reset_scan_bad
reset-sim-scan-bad: place-slice
	@mkdir -p $(RESET_SCAN_BAD)
	python3 tests/cases/scan_bad/end_unreset.py --netlist build/dtu_slice/place.v \
		--chains build/dtu_slice/scan_chains.txt --out $(RESET_SCAN_BAD)/dtu_slice_bad.v
	! { $(call reset_run,slice,$(RESET_SCAN_BAD),reset_slice_tb,--netlist $(RESET_SCAN_BAD)/dtu_slice_bad.v); } > /dev/null
	cat $(RESET_SCAN_BAD)/report.txt
	grep -q '^FAIL scan_out reset: unknown in 8 of 8 samples' $(RESET_SCAN_BAD)/report.txt
	grep -q '^PASS rec_credit reset:' $(RESET_SCAN_BAD)/report.txt

CI_EXTRA_STEPS += scan-shift-slice scan-shift-top scan-shift-bad reset-sim reset-sim-bad reset-sim-scan-bad
