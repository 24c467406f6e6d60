GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# $(1): step name, for the log in RESULTS_DIR. Where power has a weight, the activity's digest enters the command, so
# that a new activity reruns the step.
synthesize = $(if $(SYNTH_POWER),SYNTH_ACTIVITY_DIGEST=$(firstword $(shell sha256sum $(SYNTH_ACTIVITY)))) \
	$(GATESYN) tools/synth.tcl > $(RESULTS_DIR)/$(1).log 2>&1

# Activity of the bench's workload run at the ports of a level, which synthesis reads where the level gives power a
# weight (SYNTH_POWER). A module beside the bench has the simulator dump these ports alone.
ACTIVITY_DIR = $(RESULTS_DIR)/activity
export SYNTH_ACTIVITY = $(if $(SYNTH_POWER),$(ACTIVITY_DIR)/ports.vcd)
ACTIVITY_DESIGN = designs/sirente_dtu.json
ACTIVITY_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	tb/models/dtu_sram_fault_pkg.sv tb/models/fakeram7_64x256.sv
activity_sources = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join(design["files"] + design["bench"]["files"]))' $(ACTIVITY_DESIGN))
activity_ports = python3 -c 'import json, sys; \
	ports = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]["ports"]; \
	names = ", ".join(sys.argv[3] + "." + name for name in ports); \
	print(f"module activity_ports;\n  initial begin\n    $$dumpfile(\"{sys.argv[4]}\");\n    $$dumpvars(0, {names});\n  end\nendmodule")' \
	$(ACTIVITY_DIR)/ports.json $(DESIGN_NAME) $(SYNTH_ACTIVITY_SCOPE) $(SYNTH_ACTIVITY) > $(ACTIVITY_DIR)/ports.sv
activity = mkdir -p $(ACTIVITY_DIR) && \
	$(GATESYN) ports --top $(DESIGN_NAME) -o $(ACTIVITY_DIR)/ports.json $(filter rtl/%,$(activity_sources)) \
		> $(ACTIVITY_DIR)/ports.log 2>&1 && \
	$(activity_ports) && \
	$(POPPY) sim $(ACTIVITY_MODELS) $(activity_sources) $(ACTIVITY_DIR)/ports.sv --top dtu_tb --top activity_ports \
		--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) +test=workload \
		> $(ACTIVITY_DIR)/simulation.log 2>&1 && \
	grep -q '^BENCH PASS' $(ACTIVITY_DIR)/simulation.log

.PHONY: synth-activity
synth-activity:
	$(call step,activity,$(ACTIVITY_MODELS) $(activity_sources),$(SYNTH_ACTIVITY),$(activity))

ifneq ($(SYNTH_POWER),)
synth top-synth: synth-activity
endif

# $(1): script, $(2): step name
layout = $(LAYPNR) -no_init -no_splash -exit $(1) > $(RESULTS_DIR)/$(2).log 2>&1

# the clock tree command with the layout tool's own bounds, sourced by each level's clock tree script
export CLOCK_TREE_TCL = tools/clock_tree.tcl

# the routed top's setup repair with the layout tool's own bound on the cells it changes
export ECO_REPAIR_TCL = tools/eco_repair.tcl

# hold repair that pads only the ends under its margin, for a level that names its hold cells
export HOLD_REPAIR_TCL = tools/hold_repair.tcl

# the routed top's hold readings with and without switching neighbours, for its crosstalk hold padding
export CROSSTALK_HOLD_TCL = tools/crosstalk_hold.tcl

# equivalence of the placed netlist with the RTL, in a folder of its own
prove = tools/equivalence.sh $(1) > $(RESULTS_DIR)/$(2).log 2>&1

# equivalence of two netlists of the top, registers paired by name
# $(1): golden netlist, $(2): candidate netlist, $(3): folder, $(4): step name
prove_netlists = tools/netlist_equivalence.sh $(1) $(2) $(3) > $(RESULTS_DIR)/$(4).log 2>&1

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version)
