# the project's own checks on both levels together
.PHONY: flat-timing flat-timing-bad idle-power idle-power-bad power-breakdown power-breakdown-bad rate-envelope rate-envelope-bad slvt-share slvt-share-bad outline outline-bad
OWN_THREADS ?= 4
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_corner_libs = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))) \
	$(KIT_LIBS)/fakeram7_64x256.lib

# Each level's final netlist and layout. Until the top is routed its placed ones stand in, and the figures are estimates.
# The top under check, its design description, the folder holding its rtl/ and tb/, its constraints and the steps
# that build it can be given, so that the same checks can run on another build of the top.
SLICE_BUILD = build/dtu_slice
TOP_BUILD ?= build/sirente_dtu
TOP_DESIGN ?= designs/sirente_dtu.json
TOP_SOURCES ?= .
TOP_CONSTRAINTS ?= constraints/sirente_dtu
TOP_STEPS ?= route-slice place-top
TOP_ROUTED = $(wildcard $(TOP_BUILD)/final.v)
TOP_NETLIST ?= $(if $(TOP_ROUTED),$(TOP_BUILD)/final.v,$(TOP_BUILD)/place.v)
TOP_DEF ?= $(if $(TOP_ROUTED),$(TOP_BUILD)/final.def,$(TOP_BUILD)/place.def)
TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.txt

# wire estimates of the placed top, with and without its clock nets
ESTIMATE ?= build/top_estimate
top_estimate = mkdir -p $(ESTIMATE) && TOP_DB=$(TOP_BUILD)/place.odb FLAT_LIBS="$(call kit_corner_libs,SS)" \
	SLICE_VIEW=$(TOP_BUILD)/views/dtu_slice_SS.lib SET_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	TOP_SDC=$(TOP_CONSTRAINTS)/func.sdc TOP_SPEF=$(ESTIMATE)/sirente_dtu.spef \
	TOP_SPEF_IDEAL_CLOCKS=$(ESTIMATE)/sirente_dtu_ideal_clocks.spef \
	$(call own_session,scripts/flat_parasitics.tcl,$(ESTIMATE)/estimate)
# the routed top's extraction of each corner; power takes the slow corner's at both corners
timing_spef = $(if $(TOP_ROUTED),$(TOP_BUILD)/final_$(1).spef,$(ESTIMATE)/sirente_dtu_ideal_clocks.spef)
POWER_SPEF = $(if $(TOP_ROUTED),$(TOP_BUILD)/final_slow.spef,$(ESTIMATE)/sirente_dtu.spef)

# flat timing, a session for each corner and mode
# $(1): folder, $(2): corner, $(3): kit corner, $(4): mode, $(5): constraints folder
flat_session = rm -f $(1)/rows_$(2)_$(4).txt && NUM_CORES=$(OWN_THREADS) FLAT_CORNER=$(2) FLAT_MODE=$(4) FLAT_OUT=$(1) \
	FLAT_LIBS="$(call kit_corner_libs,$(3))" FLAT_SDC_DIR=$(5) SLICE_NETLIST=$(SLICE_BUILD)/final.v \
	TOP_NETLIST=$(TOP_NETLIST) TOP_NAME=sirente_dtu SLICE_NAME=dtu_slice TOP_SPEF=$(call timing_spef,$(2)) \
	SLICE_SPEF=$(SLICE_BUILD)/final.spef TOP_TREE=$(if $(TOP_ROUTED),1,0) \
	$(call own_session,scripts/flat_timing.tcl,$(1)/$(2)_$(4))
# $(1): folder, $(2): constraints folder, $(3): modes
flat_timing = mkdir -p $(1) && $(if $(TOP_ROUTED),,$(top_estimate) &&) \
	for mode in $(3); do \
		$(call flat_session,$(1),slow,SS,$$mode,$(2)) || true; \
		$(call flat_session,$(1),fast,FF,$$mode,$(2)) || true; \
	done; \
	python3 scripts/flat_timing.py --out $(1) --modes $(3) --top-netlist $(TOP_NETLIST) --top-spef $(call timing_spef,slow) \
		$(if $(TOP_ROUTED),,--estimate) --report $(1)/report.txt

FLAT_DIR ?= build/flat_timing
flat-timing: $(TOP_STEPS)
	@$(call flat_timing,$(FLAT_DIR),$(TOP_CONSTRAINTS),func shift mbist)

# a 900 ps clock and 150 ps of hold uncertainty, which the layout must fail at both corners
flat-timing-bad: $(TOP_STEPS)
	@! { $(call flat_timing,$(FLAT_DIR)/bad,tests/cases/flat_timing_bad,func); } > /dev/null
	cat $(FLAT_DIR)/bad/report.txt
	grep -q '^FAIL setup every path: -[0-9.]* ps at slow in func' $(FLAT_DIR)/bad/report.txt
	grep -q '^FAIL hold every path: -[0-9.]* ps at fast in func' $(FLAT_DIR)/bad/report.txt

# Idle and full-load power: the activity of the workload run on the netlists in two fixed windows, and the power of
# each window. The windows are cycles derived once from the RTL trace and held in a test input (stimulus-record),
# because the derivation follows the slices' entry-gate enables, which a gating change moves. Bounds of release 1.2
# (specification, section Power recovery).
POWER_DIR ?= build/idle_power
WORKLOAD = +test=workload
POWER_WINDOWS = tests/cases/power_windows/windows.json
POWER_PLAN ?= $(POWER_WINDOWS)
POWER_BOUNDS = --bound full SS 23.9 --bound full TT 28.9 --bound idle SS 2.78
power_prepare = mkdir -p $(POWER_DIR) && $(if $(TOP_ROUTED),,$(top_estimate) &&) \
	python3 scripts/idle_power.py prepare --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_BUILD)/final.v \
		--design $(TOP_DESIGN) --sources $(TOP_SOURCES) --out $(POWER_DIR)
# $(1): folder, $(2): window, $(3): window plan
window_run = mkdir -p $(1)/$(2) && cp $(POWER_DIR)/netlist/files.f $(1)/$(2)/ && \
	$(call window_activity,$(1)/$(2),dtu_tb,$(WORKLOAD),dtu_tb.dut,\
		$$(python3 scripts/idle_power.py bound --plan $(3) --window $(2) --bound from),\
		$$(python3 scripts/idle_power.py bound --plan $(3) --window $(2) --bound to)) && \
	python3 scripts/idle_power.py pins --saif $(1)/$(2)/activity.saif --plan $(3) --window $(2) \
		--top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_BUILD)/final.v --out $(1)/$(2)/cells.saif
# $(1): folder, $(2): kit corner, $(3): window
power_session = NUM_CORES=$(OWN_THREADS) POWER_LIBS="$(call kit_corner_libs,$(2))" SLICE_NETLIST=$(SLICE_BUILD)/final.v \
	TOP_NETLIST=$(TOP_NETLIST) TOP_NAME=sirente_dtu SLICE_NAME=dtu_slice TOP_SPEF=$(POWER_SPEF) \
	SLICE_SPEF=$(SLICE_BUILD)/final.spef POWER_SDC=$(TOP_CONSTRAINTS)/func.sdc POWER_SCOPE=dtu_tb/dut \
	POWER_SAIF=$(1)/$(3)/activity.saif \
	POWER_CELL_SAIF=$(1)/$(3)/cells.saif POWER_REPORT=$(1)/$(3)/power_$(2) \
	$(call own_session,scripts/idle_power.tcl,$(1)/$(3)/power_$(2))
power_check = python3 scripts/idle_power.py check --plan $(2) --fixed $(POWER_WINDOWS) $(POWER_BOUNDS) \
	--corner SS $(1)/full/power_SS.json $(1)/idle/power_SS.json \
	--corner TT $(1)/full/power_TT.json $(1)/idle/power_TT.json $(if $(TOP_ROUTED),,--estimate) --report $(1)/report.txt
# $(1): folder, $(2): window plan, with the two windows simulated side by side
idle_power = mkdir -p $(1) && \
	{ $(call window_run,$(1),full,$(2)); } & full=$$!; { $(call window_run,$(1),idle,$(2)); } & idle=$$!; \
	status=0; wait $$full || status=1; wait $$idle || status=1; [ $$status = 0 ] && \
	$(call power_session,$(1),SS,full) && $(call power_session,$(1),SS,idle) && \
	$(call power_session,$(1),TT,full) && $(call power_session,$(1),TT,idle) && \
	$(call power_check,$(1),$(2))

idle-power: $(TOP_STEPS)
	@$(power_prepare)
	@$(call idle_power,$(POWER_DIR),$(POWER_PLAN))

# the windows as the RTL trace of this design's workload run gives them, to compare with the fixed ones
power-windows:
	@$(power_prepare)
	@$(call trace_windows,$(POWER_DIR)/rtl,dtu_tb,$(WORKLOAD))
	python3 scripts/idle_power.py windows --vcd $(POWER_DIR)/rtl/run.vcd --out $(POWER_DIR)/windows.json

# the idle window laid inside the traffic, which must fail the idle share and the fixed windows
idle-power-bad: $(TOP_STEPS)
	@$(power_prepare)
	@! { $(call idle_power,$(POWER_DIR)/bad,tests/cases/idle_power_bad/windows.json); } > /dev/null
	cat $(POWER_DIR)/bad/report.txt
	grep -q '^FAIL idle power at SS' $(POWER_DIR)/bad/report.txt
	grep -q '^FAIL full window: .*, not the fixed 31119.5 to 45048.5 ns' $(POWER_DIR)/bad/report.txt

# figures over the bounds at both corners, read from power reports of the check's own form, and the same figures
# with a window plan other than the fixed one
POWER_BOUNDS_BAD = tests/cases/power_bounds_bad
power_bounds_bad = python3 scripts/idle_power.py check --plan $(1) --fixed $(POWER_WINDOWS) $(POWER_BOUNDS) \
	--corner SS $(POWER_BOUNDS_BAD)/full_SS.json $(POWER_BOUNDS_BAD)/idle_SS.json \
	--corner TT $(POWER_BOUNDS_BAD)/full_TT.json $(POWER_BOUNDS_BAD)/idle_TT.json --report $(2) > /dev/null
power-bounds-bad:
	@mkdir -p $(POWER_DIR)
	! $(call power_bounds_bad,$(POWER_WINDOWS),$(POWER_DIR)/bounds_bad.txt)
	cat $(POWER_DIR)/bounds_bad.txt
	grep -q '^FAIL full power at SS: 24.05 mW, at most 23.9 mW' $(POWER_DIR)/bounds_bad.txt
	grep -q '^FAIL full power at TT: 29.10 mW, at most 28.9 mW' $(POWER_DIR)/bounds_bad.txt
	grep -q '^FAIL idle power at SS: 2.80 mW, at most 2.78 mW' $(POWER_DIR)/bounds_bad.txt
	grep -q '^PASS idle power at SS: 11.6 % of full load' $(POWER_DIR)/bounds_bad.txt
	! $(call power_bounds_bad,tests/cases/idle_power_bad/windows.json,$(POWER_DIR)/windows_bad.txt)
	grep -q '^FAIL full window: 6629.5 to 18629.5 ns, not the fixed 31119.5 to 45048.5 ns' $(POWER_DIR)/windows_bad.txt
	grep -q '^FAIL idle window: 10000.0 to 10549.0 ns, not the fixed 94.5 to 629.5 ns' $(POWER_DIR)/windows_bad.txt

CI_EXTRA_STEPS += power-bounds-bad

# the idle power check's two windows at SS and TT, broken down by level, class, threshold voltage and top unit
BREAKDOWN_DIR ?= $(POWER_DIR)/breakdown
# $(1): window, $(2): kit corner
breakdown_session = NUM_CORES=$(OWN_THREADS) POWER_LIBS="$(call kit_corner_libs,$(2))" SLICE_NETLIST=$(SLICE_BUILD)/final.v \
	TOP_NETLIST=$(TOP_NETLIST) TOP_NAME=sirente_dtu SLICE_NAME=dtu_slice TOP_SPEF=$(POWER_SPEF) \
	SLICE_SPEF=$(SLICE_BUILD)/final.spef POWER_SDC=$(TOP_CONSTRAINTS)/func.sdc POWER_SCOPE=dtu_tb/dut \
	POWER_SAIF=$(POWER_DIR)/$(1)/activity.saif \
	POWER_CELL_SAIF=$(POWER_DIR)/$(1)/cells.saif BREAKDOWN_ROWS=$(BREAKDOWN_DIR)/$(1)_$(2).tsv SPARE_CELLS='$(SPARE_CELLS)' \
	SPARE_USED=$(SPARES_USED) \
	$(call own_session,scripts/power_breakdown.tcl,$(BREAKDOWN_DIR)/$(1)_$(2))
# the top's repair, planned repeater and hold cells together, the specification's target of release 1.4
TOP_BUFFER_BOUND ?= 14000
# $(1): kit corner, $(2): report
breakdown = { $(call breakdown_session,full,$(1)); } & full=$$!; { $(call breakdown_session,idle,$(1)); } & idle=$$!; \
	status=0; wait $$full || status=1; wait $$idle || status=1; [ $$status = 0 ] && \
	python3 scripts/power_breakdown.py --full $(BREAKDOWN_DIR)/full_$(1).tsv --idle $(BREAKDOWN_DIR)/idle_$(1).tsv \
		--spares-used $(SPARES_USED) --buffer-bound $(TOP_BUFFER_BOUND) --corner $(1) --report $(2)
# It reads the activity that idle-power leaves, whether or not that check passed, and fails where there is none.
# The spare cells that the top's netlist has put to use are classed with its own cells.
SPARES_USED = $(BREAKDOWN_DIR)/spares_used.txt
power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR) && rm -f $(BREAKDOWN_DIR)/*.tsv $(SPARES_USED)
	@ls $(POWER_DIR)/full/activity.saif $(POWER_DIR)/full/cells.saif $(POWER_DIR)/idle/activity.saif \
		$(POWER_DIR)/idle/cells.saif > /dev/null
	@python3 scripts/spare_cells.py --netlist $(TOP_NETLIST) --spares '$(SPARE_CELLS)' --used $(SPARES_USED)
	@$(call breakdown,SS,$(BREAKDOWN_DIR)/report.txt)
	@$(call breakdown,TT,$(BREAKDOWN_DIR)/report_TT.txt)

# A row cut short, which the table must refuse. Then three sets of rows, each read as both windows: 14,040 cells in
# the top's three buffer classes, the same cells with 1,000 planned repeaters renamed as repair buffers, and 200
# planned repeaters without their name, which brings the three classes under the bound but leaves 200 buffers unclassed.
breakdown_case = python3 scripts/power_breakdown.py --full tests/cases/power_breakdown_bad/$(1).tsv \
	--idle tests/cases/power_breakdown_bad/$(1).tsv --buffer-bound $(TOP_BUFFER_BOUND) --corner SS \
	--report $(BREAKDOWN_DIR)/bad_$(1).txt > /dev/null
power-breakdown-bad:
	@mkdir -p $(BREAKDOWN_DIR)
	! python3 scripts/power_breakdown.py --full tests/cases/power_breakdown_bad/full.tsv \
		--idle tests/cases/power_breakdown_bad/idle.tsv --buffer-bound $(TOP_BUFFER_BOUND) --corner SS \
		--report $(BREAKDOWN_DIR)/bad.txt
	grep -q '^FAIL power breakdown: .*line 3: 7 fields' $(BREAKDOWN_DIR)/bad.txt
	! $(call breakdown_case,over)
	grep -x 'FAIL top buffers: 9740 repair, 3000 planned repeaters, 1300 hold, 14040 together, at most $(TOP_BUFFER_BOUND)' \
		$(BREAKDOWN_DIR)/bad_over.txt
	! $(call breakdown_case,moved)
	grep -x 'FAIL top buffers: 10740 repair, 2000 planned repeaters, 1300 hold, 14040 together, at most $(TOP_BUFFER_BOUND)' \
		$(BREAKDOWN_DIR)/bad_moved.txt
	! $(call breakdown_case,unclassed)
	grep -x 'PASS top buffers: 9740 repair, 2800 planned repeaters, 1300 hold, 13840 together, at most $(TOP_BUFFER_BOUND)' \
		$(BREAKDOWN_DIR)/bad_unclassed.txt
	grep '^FAIL unclassed buffers: 200 top cells of a buffer master (R)' $(BREAKDOWN_DIR)/bad_unclassed.txt

# The bench's rate envelope: a full cache, every write to a new huge page, at five shares of bitmap victims. Below
# the log path's capacity of two words a cycle the block must take one write a cycle.
RATE_DIR ?= build/rate_envelope
rate-envelope:
	@mkdir -p $(RATE_DIR)
	python3 scripts/rate_envelope.py prepare --design $(TOP_DESIGN) --sources $(TOP_SOURCES) --out $(RATE_DIR)
	$(call simulate,$(RATE_DIR),dtu_tb,+test=rate_envelope +period_ns=1) || true
	python3 scripts/rate_envelope.py check --log $(RATE_DIR)/simulation.log --report $(RATE_DIR)/report.txt

# a run cut short after three points, one of them below capacity at 0.91
rate-envelope-bad:
	@mkdir -p $(RATE_DIR)
	! python3 scripts/rate_envelope.py check --log tests/cases/rate_envelope_bad/simulation.log \
		--report $(RATE_DIR)/bad.txt > /dev/null
	grep -q '^FAIL point fifth: 0.9112' $(RATE_DIR)/bad.txt
	grep -q '^FAIL no figure for point half' $(RATE_DIR)/bad.txt
	grep -q '^FAIL the bench did not end in BENCH PASS' $(RATE_DIR)/bad.txt

SLVT_DIR ?= build/slvt_share
slvt-share: $(TOP_STEPS)
	@mkdir -p $(SLVT_DIR)
	python3 scripts/slvt_share.py --slice $(SLICE_BUILD)/final.v --top $(TOP_NETLIST) \
		--liberty $(call kit_corner_libs,SS) --corner SS $(if $(TOP_ROUTED),,--estimate) --report $(SLVT_DIR)/report.txt

# Slices with two cells in three on SLVT, and the RVT Liberty alone, which leaves the SLVT cells without leakage.
slvt-share-bad:
	@mkdir -p $(SLVT_DIR)
	! python3 scripts/slvt_share.py --slice tests/cases/slvt_bad/dtu_slice.v --top tests/cases/slvt_bad/sirente_dtu.v \
		--liberty $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_RVT_SS_nldm_2[12]*.lib*) \
		--report $(SLVT_DIR)/bad.txt > /dev/null
	cat $(SLVT_DIR)/bad.txt
	grep -q '^FAIL dtu_slice: 66.7 % SLVT' $(SLVT_DIR)/bad.txt
	grep -q '^FAIL whole design (2 slices and the top): 57.1 % SLVT' $(SLVT_DIR)/bad.txt
	grep -q '^FAIL leakage: no value at SS for 2 masters' $(SLVT_DIR)/bad.txt

OUTLINE_DIR ?= build/outline
outline: $(TOP_STEPS)
	@mkdir -p $(OUTLINE_DIR)
	python3 scripts/outline.py --slice-def $(SLICE_BUILD)/final.def --top-def $(TOP_DEF) \
		--lef $(SLICE_BUILD)/views/dtu_slice.lef --report $(OUTLINE_DIR)/report.txt

# a die 18 um too tall and one channel 3 um too wide
outline-bad:
	@mkdir -p $(OUTLINE_DIR)
	! python3 scripts/outline.py --slice-def tests/cases/outline_bad/dtu_slice.def \
		--top-def tests/cases/outline_bad/sirente_dtu.def --report $(OUTLINE_DIR)/bad.txt > /dev/null
	cat $(OUTLINE_DIR)/bad.txt
	grep -q '^FAIL aspect: height 280.000 um' $(OUTLINE_DIR)/bad.txt
	grep -q '^FAIL channel u_slice0 and u_slice1: 14.664 um' $(OUTLINE_DIR)/bad.txt
	grep -q '^FAIL margin u_slice0 and the north edge: 24.580 um' $(OUTLINE_DIR)/bad.txt

CI_EXTRA_STEPS += slvt-share-bad outline-bad power-breakdown-bad rate-envelope-bad

# The whole sign-off: both levels rebuilt to GDS, the sign-off command on each, and the project's own checks. Every
# step runs, and the target fails at the end if any failed.
SIGNOFF_DIR ?= build/signoff
SIGNOFF_STEPS ?= views-slice-routed image-slice signoff-dtu_slice slice-digests slice-digests-bad workload-windows \
	port-activity stimulus-bad groute-top image-top-placed route-top image-top signoff-sirente_dtu crosstalk flat-timing \
	idle-power power-breakdown rate-envelope slvt-share outline check-floorplan check-floorplan-top \
	check-floorplan-top-bad check-floorplan-top-spare-bad check-floorplan-top-spare-used-bad equivalence-top \
	scan-shift-slice scan-shift-top scan-shift-spare-bad reset-sim reset-sim-netlist reset-sim-netlist-random latency
SIGNOFF_LEVELS = dtu_slice sirente_dtu
.PHONY: signoff latency $(addprefix signoff-,$(SIGNOFF_LEVELS))
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml --out $(SIGNOFF_DIR)/$*

LATENCY_DIR ?= build/latency
latency:
	python3 tests/latency/run_latency.py --design $(TOP_DESIGN) --sources $(TOP_SOURCES) --out $(LATENCY_DIR)

# The top's global route still leaves a few tracks over in the south margin against capacity less its layer
# adjustments, and the detailed route closes them with no violation (run top-20), so the whole sign-off routes on.
signoff: export ALLOW_ROUTE_CONGESTION = 1
signoff: export DETAIL_ROUTE_TIME_LIMIT = 2400
signoff:
	@mkdir -p $(SIGNOFF_DIR)/steps; rm -f $(SIGNOFF_DIR)/steps/*; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/steps/$$step.log 2>&1; then \
			echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step, see $(SIGNOFF_DIR)/steps/$$step.log"; \
		fi; \
	done; \
	grep -h '^SIGNOFF' $(SIGNOFF_DIR)/steps/signoff-*.log || echo "no sign-off verdict"; \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	[ $$failed -eq 0 ]

# Every release is built from its own commit, in a checkout of its own. The final files of such a build are compared
# with the digests that the release run recorded, given the release and the build folder. Release 1.2 was the base
# of release 1.3, so its digests cover the slice's views as the top reads them and the top's spare cell list as well.
# Release 1.3 is a change of the routed release 1.2 top alone, so its digests cover the changed top and the spare
# cell list that it carries, which is its base's.
RELEASE ?= 1.3
RELEASE_DIGESTS = runs/release_$(subst .,_,$(RELEASE))_digests.txt
RELEASE_BUILD ?= build
RELEASE_CHECKS = build/release_digests
.PHONY: release-digests release-digests-bad release-digests-record
release-digests:
	@mkdir -p $(RELEASE_CHECKS)
	python3 scripts/release_digest.py --release $(RELEASE) --reference $(RELEASE_DIGESTS) --root $(RELEASE_BUILD) \
		--report $(RELEASE_CHECKS)/release_$(RELEASE).txt

# Written once, from the release run's build of a clean checkout of RELEASE_COMMIT, or from a rebuild of that commit
# whose figures were found equal to the release run's (RELEASE_REBUILD names the rebuild's run).
SLICE_RELEASE_FILES = dtu_slice/final.def dtu_slice/final.v dtu_slice/views/dtu_slice.lef \
	$(foreach corner,SS TT FF,dtu_slice/views/dtu_slice_$(corner).lib) dtu_slice/final.gds
RELEASE_FILES = $(if $(filter 1.3,$(RELEASE)),$(addprefix sirente_dtu_eco/,final.def final.v final.gds) sirente_dtu/spares.txt,\
	$(SLICE_RELEASE_FILES) $(addprefix sirente_dtu/,final.def final.v final.gds spares.txt))
comma = ,
RELEASE_RUN_ORIGIN = the build of the release run (clean checkout of commit $(RELEASE_COMMIT)$(comma) tag v$(RELEASE)$(comma) \
	run record Release $(RELEASE))
RELEASE_REBUILD_ORIGIN = a rebuild (run $(RELEASE_REBUILD)) of a clean checkout of commit $(RELEASE_COMMIT) whose \
	figures equal those of the release run (run record Release $(RELEASE))
RELEASE_ORIGIN = $(if $(RELEASE_REBUILD),$(RELEASE_REBUILD_ORIGIN),$(RELEASE_RUN_ORIGIN))
release-digests-record:
	test -n "$(RELEASE_COMMIT)"
	python3 scripts/release_digest.py --write --release $(RELEASE) --reference $(RELEASE_DIGESTS) --root $(RELEASE_BUILD) \
		--origin "$(strip $(RELEASE_ORIGIN))" $(RELEASE_FILES)

# Release 1.3's digests on a folder that holds its spare cell list with one cluster moved, a GDS cut off after the
# header, and nothing else.
RELEASE_BAD = tests/cases/release_digest_bad
release-digests-bad:
	@mkdir -p $(RELEASE_CHECKS)
	! python3 scripts/release_digest.py --release 1.3 --reference runs/release_1_3_digests.txt \
		--root $(RELEASE_BAD) --report $(RELEASE_CHECKS)/bad.txt > /dev/null
	cat $(RELEASE_CHECKS)/bad.txt
	grep -q '^FAIL sirente_dtu_eco/final.gds: .*no end of library' $(RELEASE_CHECKS)/bad.txt
	grep -q '^FAIL sirente_dtu/spares.txt: differs from release 1.3' $(RELEASE_CHECKS)/bad.txt
	grep -q '^FAIL sirente_dtu_eco/final.def: .*No such file' $(RELEASE_CHECKS)/bad.txt
	grep -q '^0 of 4 files equal to release 1.3$$' $(RELEASE_CHECKS)/bad.txt

CI_EXTRA_STEPS += release-digests-bad

# The slice that main builds must equal the slice whose digests runs/slice_digests.txt records: its final layout,
# netlist, GDS, abstract and the timing views that the top reads. A change of the slice's sources or scripts records
# it again, from the build of a run named in the record's first line.
SLICE_DIGESTS = runs/slice_digests.txt
SLICE_DIGEST_CHECKS = build/slice_digests
SLICE_RUN = slice-13
SLICE_DIGESTS_NAME = the slice of run $(SLICE_RUN)
slice_digests_compare = python3 scripts/release_digest.py --name "$(SLICE_DIGESTS_NAME)" --reference $(SLICE_DIGESTS) \
	--root $(1) --report $(2)
.PHONY: slice-digests slice-digests-bad slice-digests-record
slice-digests: views-slice-routed
	@mkdir -p $(SLICE_DIGEST_CHECKS)
	$(call slice_digests_compare,build,$(SLICE_DIGEST_CHECKS)/report.txt)

SLICE_DIGESTS_ORIGIN = the build of run $(SLICE_RUN) (main at commit $(SLICE_COMMIT))
slice-digests-record:
	test -n "$(SLICE_COMMIT)"
	python3 scripts/release_digest.py --write --reference $(SLICE_DIGESTS) --root $(RELEASE_BUILD) \
		--origin "$(SLICE_DIGESTS_ORIGIN)" $(SLICE_RELEASE_FILES)

# the slice's files linked one by one, with the abstract's last line taken off and the slow view missing
SLICE_DIGESTS_BAD = $(SLICE_DIGEST_CHECKS)/bad
slice-digests-bad: views-slice-routed
	@rm -rf $(SLICE_DIGESTS_BAD) && mkdir -p $(SLICE_DIGESTS_BAD)/dtu_slice/views
	for path in $(SLICE_RELEASE_FILES); do ln -s $(abspath build)/$$path $(SLICE_DIGESTS_BAD)/$$path; done
	rm $(SLICE_DIGESTS_BAD)/dtu_slice/views/dtu_slice.lef $(SLICE_DIGESTS_BAD)/dtu_slice/views/dtu_slice_SS.lib
	sed '$$d' build/dtu_slice/views/dtu_slice.lef > $(SLICE_DIGESTS_BAD)/dtu_slice/views/dtu_slice.lef
	! $(call slice_digests_compare,$(SLICE_DIGESTS_BAD),$(SLICE_DIGEST_CHECKS)/bad.txt) > /dev/null
	cat $(SLICE_DIGEST_CHECKS)/bad.txt
	grep -q '^FAIL dtu_slice/views/dtu_slice.lef: differs from $(SLICE_DIGESTS_NAME)$$' $(SLICE_DIGEST_CHECKS)/bad.txt
	grep -q '^FAIL dtu_slice/views/dtu_slice_SS.lib: .*No such file' $(SLICE_DIGEST_CHECKS)/bad.txt
	grep -q '^5 of 7 files equal to $(SLICE_DIGESTS_NAME)$$' $(SLICE_DIGEST_CHECKS)/bad.txt

# The bench's one random generator feeds every address, length and function of the workload run, so a draw added or
# moved ahead of the workload's end changes the traffic that the power check's fixed windows measure. The workload run
# must give the recorded windows and the recorded activity at every port.
STIMULUS_CHECKS = build/stimulus
PORT_ACTIVITY = tests/cases/power_windows/port_activity.tsv
# $(1): folder, $(2): design description, $(3): folder holding rtl/ and tb/
workload_trace = mkdir -p $(1) && python3 scripts/workload_stimulus.py prepare --design $(2) --sources $(3) --out $(1) && \
	{ $(call trace_windows,$(1),dtu_tb,$(WORKLOAD)) && grep -q '^BENCH PASS' $(1)/simulation.log \
		|| { tail -n 20 $(1)/simulation.log; exit 1; }; }
# $(1): folder
windows_compare = python3 scripts/idle_power.py windows --vcd $(1)/run.vcd --out $(1)/windows.json && \
	python3 scripts/workload_stimulus.py windows --plan $(1)/windows.json --fixed $(POWER_WINDOWS) --report $(1)/windows.txt
# $(1): folder, $(2): folder holding rtl/
ports_compare = python3 scripts/workload_stimulus.py ports --vcd $(1)/run.vcd --sources $(2) --reference $(PORT_ACTIVITY) \
	--report $(1)/ports.txt

.PHONY: workload-windows port-activity stimulus-record stimulus-bad
workload-windows:
	@$(call workload_trace,$(STIMULUS_CHECKS)/windows,$(TOP_DESIGN),$(TOP_SOURCES))
	$(call windows_compare,$(STIMULUS_CHECKS)/windows)

port-activity:
	@$(call workload_trace,$(STIMULUS_CHECKS)/ports,$(TOP_DESIGN),$(TOP_SOURCES))
	$(call ports_compare,$(STIMULUS_CHECKS)/ports,$(TOP_SOURCES))

# Both references from this checkout's bench on its RTL, which must be those of the commit that they name.
RECORD_COMMIT = $(shell git rev-parse --short HEAD)
RECORD_ORIGIN = the RTL trace of the workload run of the bench on the RTL of commit $(RECORD_COMMIT)
stimulus-record:
	git diff --quiet HEAD -- rtl tb designs
	@rm -rf $(STIMULUS_CHECKS)/record
	@$(call workload_trace,$(STIMULUS_CHECKS)/record,$(TOP_DESIGN),$(TOP_SOURCES))
	python3 scripts/idle_power.py windows --vcd $(STIMULUS_CHECKS)/record/run.vcd --out $(POWER_WINDOWS) \
		--origin "$(RECORD_ORIGIN)"
	python3 scripts/workload_stimulus.py record --vcd $(STIMULUS_CHECKS)/record/run.vcd --sources $(TOP_SOURCES) \
		--out $(PORT_ACTIVITY) --origin "$(RECORD_ORIGIN)"

# the sources with one more random draw in the bench's bring-up
STIMULUS_BAD = $(STIMULUS_CHECKS)/bad
stimulus-bad:
	@rm -rf $(STIMULUS_BAD) && mkdir -p $(STIMULUS_BAD)/src
	cp -r rtl tb $(STIMULUS_BAD)/src/
	patch -p1 -s -d $(STIMULUS_BAD)/src --no-backup-if-mismatch < tests/cases/stimulus_moved/bench.patch
	sed -E 's#"(rtl|tb)/#"$(STIMULUS_BAD)/src/\1/#' $(TOP_DESIGN) > $(STIMULUS_BAD)/design.json
	@$(call workload_trace,$(STIMULUS_BAD),$(STIMULUS_BAD)/design.json,$(STIMULUS_BAD)/src)
	! { $(call windows_compare,$(STIMULUS_BAD)); } > /dev/null
	! $(call ports_compare,$(STIMULUS_BAD),$(STIMULUS_BAD)/src) > /dev/null
	cat $(STIMULUS_BAD)/windows.txt
	grep -v '^PASS' $(STIMULUS_BAD)/ports.txt
	grep -q '^FAIL full window: .*, not the fixed' $(STIMULUS_BAD)/windows.txt
	grep -q '^FAIL wr_addr: .*another value sequence' $(STIMULUS_BAD)/ports.txt
	grep -q '^FAIL reg_wdata: .*another value sequence' $(STIMULUS_BAD)/ports.txt
