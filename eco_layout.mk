# Release 1.3 is a metal-only change on the routed top of release 1.2: the edit rewires spare cells and a few start
# pins, every cell keeps its master and place, and only the nets whose pins moved are routed again.
ECO_LAYOUT = $(MAKE) --no-print-directory LEVEL=sirente_dtu RESULTS_DIR=build/sirente_dtu_eco NUM_CORES=4

.PHONY: eco-layout eco-layout-bad
eco-layout:
	@$(ECO_LAYOUT) eco-layout-netlist eco-layout-route eco-layout-finish eco-layout-image

# edits that name a missing pin, make a cell or leave a used spare's input tied, and a route with a wire on M8
eco-layout-bad:
	@$(ECO_LAYOUT) eco-layout-edit-bad eco-layout-held-bad

ifeq ($(RESULTS_DIR),build/sirente_dtu_eco)
export ECO_START = build/sirente_dtu
ECO_EDIT ?= eco/ring_full_event.tcl
export ECO_EDIT

# only M1 to M7 and V1 to V6 may change
export ECO_HELD_LAYERS = M8 M9 V7 V8 V9 Pad

ECO_FLOW = $(LOAD_INPUTS) flow/sirente_dtu/config.mk eco_layout.mk flow/sirente_dtu_eco/common.tcl
ECO_TIMING = $(SDC_FILE) $(wildcard constraints/sirente_dtu/*.sdc) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
ECO_RECORD = $(addprefix $(RESULTS_DIR)/,start_cells.txt start_wires.txt netlist_rewired.txt netlist_nets.txt \
	netlist_spares.txt)

.PHONY: eco-layout-netlist eco-layout-route eco-layout-finish eco-layout-image eco-layout-edit-bad eco-layout-held-bad
eco-layout-netlist:
	$(call step,netlist,$(ECO_START)/final.odb $(ECO_EDIT) $(ECO_FLOW) flow/sirente_dtu_eco/netlist.tcl,\
		$(RESULTS_DIR)/netlist.odb $(ECO_RECORD),$(call layout,flow/sirente_dtu_eco/netlist.tcl,netlist))

eco-layout-route: eco-layout-netlist
	$(call step,route,$(RESULTS_DIR)/netlist.odb $(ECO_RECORD) $(ECO_FLOW) $(ECO_TIMING) flow/sirente_dtu_eco/route.tcl,\
		$(addprefix $(RESULTS_DIR)/,route.odb route_nets.txt route_layers.txt),\
		$(call layout_corners,flow/sirente_dtu_eco/route.tcl,route))

ECO_FINAL = $(addprefix $(RESULTS_DIR)/,final.odb final.def final.v final.gds scan_chains.txt final_nets.txt \
	final_layers.txt) $(foreach corner,$(LAYOUT_CORNERS),$(addprefix $(RESULTS_DIR)/,final_$(corner).spef \
	final_setup_$(corner).txt final_hold_$(corner).txt final_spare_clock_$(corner).txt))
eco-layout-finish: eco-layout-route
	$(call step,finish,$(RESULTS_DIR)/route.odb $(ECO_RECORD) $(ECO_START)/scan_chains.txt $(ECO_FLOW) $(ECO_TIMING) \
		flow/sirente_dtu_eco/finish.tcl flow/sirente_dtu_eco/spef.tcl flow/common/gds.py flow/common/extract.tcl \
		flow/sirente_dtu/spef.tcl flow/sirente_dtu/slice_latency.tcl scripts/clock_report.tcl $(SLICE_GDS),$(ECO_FINAL),\
		$(call layout,flow/sirente_dtu_eco/finish.tcl,finish) && \
		python3 flow/common/gds.py $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.gds > $(RESULTS_DIR)/gds.log 2>&1 \
		$(foreach corner,$(LAYOUT_CORNERS),&& $(call layout_corner,$(corner),flow/sirente_dtu_eco/spef.tcl,spef_$(corner))))

eco-layout-image: eco-layout-finish
	$(call step,image,$(RESULTS_DIR)/final.def flow/common/image.tcl,$(RESULTS_DIR)/route.png,\
		$(call draw,$(RESULTS_DIR)/final.def,$(RESULTS_DIR)/route.png,0.25,image))

# Each faulty edit must stop the netlist step with its own message, in a folder of its own.
ECO_LAYOUT_BAD = tests/cases/eco_layout_bad
ECO_LAYOUT_FAULTS = $(RESULTS_DIR)/faults
eco-layout-edit-bad:
	@for case in "missing_pin no pin spare_04_nand2x1_0/C" \
			"new_cell is not make_net, disconnect_pin or connect_pin" \
			"tied_input spare spare_04_nand2x1_1 is used with input B on spare_04_low"; do \
		set -- $$case; name=$$1; shift; folder=$(ECO_LAYOUT_FAULTS)/$$name; \
		rm -rf $$folder; mkdir -p $$folder; \
		if RESULTS_DIR=$$folder ECO_EDIT=$(ECO_LAYOUT_BAD)/$$name.tcl \
				$(call layout,flow/sirente_dtu_eco/netlist.tcl,faults/$$name/netlist); then \
			echo "FAIL $$name: the netlist step went through"; exit 1; \
		elif grep -q "$$*" $$folder/netlist.log; then \
			echo "PASS $$name: the netlist step stopped, saying '$$*'"; \
		else \
			echo "FAIL $$name: the netlist step stopped for another reason"; tail -n 5 $$folder/netlist.log; exit 1; \
		fi; \
	done

# the routed change with a wire added on M8, which the wiring comparison must fail
eco-layout-held-bad: eco-layout-route
	@mkdir -p $(ECO_LAYOUT_FAULTS)
	! $(call layout,$(ECO_LAYOUT_BAD)/held_layer.tcl,faults/held_layer)
	grep -q '^wiring: FAIL held layers changed: M8$$' $(ECO_LAYOUT_FAULTS)/held_layer.log
	@echo "PASS held_layer: $$(grep -m1 '^M8' $(ECO_LAYOUT_FAULTS)/held_layer_layers.txt)"
endif
