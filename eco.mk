# Release 1.3 is a metal-only change on the routed top of release 1.2. The released RTL and bench stay as they are,
# and the change is a set of patches in eco/ that make applies to a copy of the sources.
ECO_SOURCES = build/eco_src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = designs/sirente_dtu_eco.json
ECO_CHECKS = build/eco

.PHONY: eco-sources
eco-sources:
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	done

# CI's design check of the change reads the patched copy, so the copy is made first
design-sirente_dtu_eco: eco-sources

# The base is release 1.2's slice and top as make rebuilds them from main, ahead of the change. Its final files,
# the slice's views that the top reads and the top's spare cell list must equal those of release 1.2's release run.
ECO_BASE_DIGESTS = runs/release_1_2_digests.txt
.PHONY: eco-base eco-base-bad
eco-base:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/release_digest.py --release 1.2 --reference $(ECO_BASE_DIGESTS) --root build \
		--report $(ECO_CHECKS)/base.txt

# the base linked file by file, with one spare cluster moved in its list, the slice GDS cut short and the slice's
# fast view missing
ECO_BASE_BAD = $(ECO_CHECKS)/base_bad
eco-base-bad:
	@rm -rf $(ECO_BASE_BAD) && mkdir -p $(ECO_BASE_BAD)
	for path in $$(grep -v '^#' $(ECO_BASE_DIGESTS) | awk '{ print $$2 }'); do \
		mkdir -p $(ECO_BASE_BAD)/$$(dirname $$path) && ln -s $(abspath build)/$$path $(ECO_BASE_BAD)/$$path; \
	done
	rm $(ECO_BASE_BAD)/sirente_dtu/spares.txt $(ECO_BASE_BAD)/dtu_slice/final.gds $(ECO_BASE_BAD)/dtu_slice/views/dtu_slice_FF.lib
	sed '2s/^\(spare_00\t\)[0-9.]*/\10.0/' build/sirente_dtu/spares.txt > $(ECO_BASE_BAD)/sirente_dtu/spares.txt
	head -c 4096 build/dtu_slice/final.gds > $(ECO_BASE_BAD)/dtu_slice/final.gds
	! python3 scripts/release_digest.py --release 1.2 --reference $(ECO_BASE_DIGESTS) --root $(ECO_BASE_BAD) \
		--report $(ECO_CHECKS)/base_bad.txt > /dev/null
	cat $(ECO_CHECKS)/base_bad.txt
	grep -q '^FAIL sirente_dtu/spares.txt: differs from release 1.2' $(ECO_CHECKS)/base_bad.txt
	grep -Eq '^FAIL dtu_slice/final.gds: .*(cut off|bad record length)' $(ECO_CHECKS)/base_bad.txt
	grep -q '^FAIL dtu_slice/views/dtu_slice_FF.lib: .*No such file' $(ECO_CHECKS)/base_bad.txt
	grep -q '^8 of 11 files equal to release 1.2$$' $(ECO_CHECKS)/base_bad.txt

# The bench's one random generator feeds every address, length and function of the workload run, so a draw added or
# moved ahead of the workload's end changes the traffic that the power check's fixed windows measure. The changed
# sources' workload run must give the fixed windows and release 1.2's activity at every port.
ECO_STIMULUS = $(ECO_CHECKS)/stimulus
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

.PHONY: eco-windows eco-port-activity port-activity-record eco-stimulus-bad
eco-windows: eco-sources
	@$(call workload_trace,$(ECO_STIMULUS)/windows,$(ECO_DESIGN),$(ECO_SOURCES))
	$(call windows_compare,$(ECO_STIMULUS)/windows)

eco-port-activity: eco-sources
	@$(call workload_trace,$(ECO_STIMULUS)/ports,$(ECO_DESIGN),$(ECO_SOURCES))
	$(call ports_compare,$(ECO_STIMULUS)/ports,$(ECO_SOURCES))

# release 1.2's bench on release 1.2's RTL, which main holds unchanged
port-activity-record:
	@$(call workload_trace,$(ECO_CHECKS)/release_1_2,designs/sirente_dtu.json,.)
	python3 scripts/workload_stimulus.py record --vcd $(ECO_CHECKS)/release_1_2/run.vcd --sources . --out $(PORT_ACTIVITY) \
		--origin "the RTL trace of the workload run of release 1.2's bench on release 1.2's RTL (commit 83c0862)"

# the changed sources with one more random draw in the bench's bring-up
STIMULUS_BAD = $(ECO_CHECKS)/stimulus_bad
eco-stimulus-bad: eco-sources
	@rm -rf $(STIMULUS_BAD) && mkdir -p $(STIMULUS_BAD)
	cp -r $(ECO_SOURCES) $(STIMULUS_BAD)/src
	patch -p1 -s -d $(STIMULUS_BAD)/src --no-backup-if-mismatch < tests/cases/stimulus_moved/bench.patch
	sed 's|"$(ECO_SOURCES)/|"$(STIMULUS_BAD)/src/|' $(ECO_DESIGN) > $(STIMULUS_BAD)/design.json
	@$(call workload_trace,$(STIMULUS_BAD),$(STIMULUS_BAD)/design.json,$(STIMULUS_BAD)/src)
	! { $(call windows_compare,$(STIMULUS_BAD)); } > /dev/null
	! $(call ports_compare,$(STIMULUS_BAD),$(STIMULUS_BAD)/src) > /dev/null
	cat $(STIMULUS_BAD)/windows.txt
	grep -v '^PASS' $(STIMULUS_BAD)/ports.txt
	grep -q '^FAIL full window: .*, not the fixed' $(STIMULUS_BAD)/windows.txt
	grep -q '^FAIL wr_addr: .*another value sequence' $(STIMULUS_BAD)/ports.txt
	grep -q '^FAIL reg_wdata: .*another value sequence' $(STIMULUS_BAD)/ports.txt
