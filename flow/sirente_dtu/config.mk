export DESIGN_NAME = sirente_dtu
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 8

# kit views by corner, every threshold voltage
corner_libs_of = $(foreach vt,$(2),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)))
corner_libs = $(call corner_libs_of,$(1),RVT LVT SLVT)
export SS_LIB_FILES = $(call corner_libs,SS)
export TT_LIB_FILES = $(call corner_libs,TT)
export FF_LIB_FILES = $(call corner_libs,FF)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = flow/sirente_dtu/tracks.tcl

# The slice is a hardened block, seen through the abstract and the timing views that the routed slice writes of
# itself. Where the slice is not routed, the top writes them from the placed slice, or else from its floorplan.
export SLICE_NAME = dtu_slice
ifeq ($(SLICE_VIEWS_FROM),placed)
export SLICE_DB = $(firstword $(wildcard build/dtu_slice/place.odb) build/dtu_slice/floorplan.odb)
export SLICE_SDC = constraints/dtu_slice/flow.sdc
export SLICE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLICE_VIEWS = build/sirente_dtu/views
export SLICE_CLOCK_REPORTS =
else
export SLICE_VIEWS = build/dtu_slice/views
export SLICE_CLOCK_REPORTS = $(foreach corner,SS FF,$(SLICE_VIEWS)/clock_$(corner).txt)
endif
export SLICE_LEF = $(SLICE_VIEWS)/dtu_slice.lef
export SLICE_GDS = build/dtu_slice/final.gds
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/dtu_slice_SS.lib
export CORNER = WC
export LIB_FILES = $(SS_LIB_FILES) $(ADDITIONAL_LIBS)

# From the clock tree on, the slow and fast corners are timed together, each with the slice's own view.
export LAYOUT_CORNERS = slow fast
export SLOW_LIB_FILES = $(SS_LIB_FILES) $(SLICE_VIEWS)/dtu_slice_SS.lib
export FAST_LIB_FILES = $(FF_LIB_FILES) $(SLICE_VIEWS)/dtu_slice_FF.lib

# synthesis of the top's own RTL; the slices are black boxes read from their timing view
export VERILOG_FILES = $(filter-out rtl/dtu_slice% rtl/dtu_sram_% rtl/dtu_bist_collar%,\
	$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/sirente_dtu.json))
export SDC_FILE = constraints/sirente_dtu/flow.sdc
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
export SYNTH_CLOCK_GATE_CELLS = ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_BITS = 8
# Synthesis drops the reset pins' path exceptions, which kept every enable behind a synchronous reset as a
# multiplexer, so that about 700 configuration and pointer bits get clock gates. The top gives power no weight: its
# shared gates moved a port register 61 ps from the clock's mean.
export SYNTH_RESET_INPUTS = rst_n reg_rst_n

# Synthesis and placement map to RVT alone. From the clock tree on, setup repair admits LVT and then SLVT, each only
# while ends still miss with the thresholds before it.
export VT_ORDER = R L SL
export SYNTH_LIB_FILES = $(call corner_libs_of,SS,RVT) $(ADDITIONAL_LIBS)

# floorplan: two rows of slices, channels and die margins at most 12 um
export SLICE_CHANNEL = 12
export DIE_MARGIN = 10.5
export CORE_MARGIN = 1.08
export SLICE_HALO = 1
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACEMENT_TCL = flow/sirente_dtu/slices.tcl
export IO_CONSTRAINTS = flow/sirente_dtu/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
# The AXI master stands in the north margin, so its pins spread along it and each bit climbs straight up.
export AXI_PIN_BAND = 300
export WR_PIN_BAND = 100
# the skid buffer's function registers, kept beside the function mask that they select in
export MASK_REGISTERS = u_ingest.func_mask*
export MASK_SELECT_REGISTERS = u_ingest.entry_func*
export TAPCELL_TCL = flow/sirente_dtu/taps.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PDN_TCL = flow/sirente_dtu/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = flow/sirente_dtu/scan_swap.tcl

# scan: the top's own chains follow the slices' 24, the last one on reg_clk and the others on clk
export SCAN_FIRST_CHAIN = 24
export SCAN_CHAINS_REG_CLK = 1
export SCAN_MAX_LENGTH = 1500
export SCAN_EXCLUDE = *.sync_meta$$* u_core_reset_sync.* u_port_reset_sync.*

# The channels leave no room for this density, so the placer takes the least that fits and spreads
# the cells as far as the channels let it.
export PLACE_DENSITY = 0.55
export CENTRAL_DENSITY = 25
export JUNCTION_LENGTH = 20
# the south margin over the write record pins, whose horizontal tracks overflowed beside them
export WR_BAND_DENSITY = 40
export POST_GLOBAL_PLACE_TCL = flow/sirente_dtu/scan_stitch.tcl

# planned repeaters of the die-wide broadcast nets, with the least delay per mm of the kit's buffers at SS
export REPEATER_TCL = flow/sirente_dtu/repeaters.tcl
export REPEATER_CELL = BUFx12f_ASAP7_75t_R
export REPEATER_NETS = scan_en test_mode

# spare cells for metal-only changes, placed after the chains are stitched and left out of them by name
export SPARE_TCL = flow/sirente_dtu/spares.tcl
export SPARE_CELLS = spare_*
export SPARE_CLUSTER_CELLS = 2000
export SPARE_KINDS = NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx2_ASAP7_75t_R 4 AOI22x1_ASAP7_75t_R 2 \
	OAI22x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R 2

export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
# The routed setup ECO aims past zero, because the hold ECO after it times the fast corner alone and can take
# back a few picoseconds of setup at the slow corner, and flat timing with the slices' netlists read the AXI
# master's worst path 15 ps below the top's own timing through the slices' views (run top-25).
export ECO_SETUP_MARGIN = 25

# clock tree
# The tree stays on LVT buffers. An RVT tree added about 120 ps of insertion delay, which the port budgets follow,
# and the paths from test_mode under their fixed maximum delay then missed by 159 ps after the tree.
# Every net behind a clock gate gets a root cell of its own, and most of them drive the eight registers of one
# inferred gate, so the root is sized by load like the rest of the tree. BUFx2 to BUFx4 stay out of it, because
# as the root at the clock pin they lengthen the trunk: with BUFx4 among the roots the tree's estimate at SS was
# 608 ps, without it 594 ps.
export CTS_BUF_CELL = $(foreach size,6f 8 12 16f,BUFx$(size)_ASAP7_75t_L)
export CTS_BUF_LIST = $(foreach size,2 3 4 6f 8 12 16f,BUFx$(size)_ASAP7_75t_L)
export CTS_WIRE_LAYER = M5
# Below 50 ps the builder pads the short branches up to the late ones, which adds about 50 ps of insertion.
export CTS_MAX_SKEW = 50
export SLICE_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R

# Hold is repaired only where it misses the margin. Before routing, the estimates stray from the routed timing by
# tens of picoseconds at single ends, in both directions, so no margin is kept there. The routed ECO keeps 6 ps, the
# most by which its extracted hold slack read above the sign-off slack at any end under 10 ps.
export HOLD_SLACK_MARGIN = 0
export ECO_HOLD_SLACK_MARGIN = 6
# Flat timing takes the port budgets' reference at the mean arrival over every register of clk, the slices' among
# them, and at FF that mean lies earlier than the mean over the top's own registers, which the top's sessions take.
# In run top-50 the write record ports' ends read 15.3 ps less hold flat than in the top, so the ECO's hold repair
# reads the ends launched from the clk input ports with this much more.
export ECO_HOLD_PORT_ALLOWANCE = 20
# The hold pass keeps the size of every cell on a path with less setup slack at SS than this. The ECO's own timing
# read such paths up to 20 ps better than sign-off and flat timing do, and a delay cell swapped in cost 45 ps.
export ECO_HOLD_KEEP_SLACK = 80
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Crosstalk hold padding in the ECO. A register's own hold uncertainty replaces the constraints' 8 ps, so it is set to
# 8 ps plus what the neighbours take. Each end keeps 2 ps with its neighbours counted, the crosstalk check's
# tolerance. At FF an end launched from a slice keeps 25 ps more and one launched from a port 10 ps more. In run
# top-36 every flat end that the flat reading with neighbours took below zero was launched from a slice or a port, and
# that reading fell up to 31.4 and 9.5 ps below the top's own at them. 25 ps more brings 80 of those 90 ends to zero
# and pads 160 slice ends, where 30 ps would pad 323 (run top-39 padded 1,365 registers with 3,002 buffers and missed
# the area bound). At SS every flat end kept 3.3 ps. The readings look at ends with up to 300 ps of quiet hold slack,
# three times the largest change seen (run xt-1). A hold buffer's delay at SS is about twice its delay at FF (HB1xp67,
# 26.4 against 13.3 ps at the tables' second point).
export HOLD_UNCERTAINTY = 8
export XT_HOLD_GUARD = 2
export XT_HOLD_SLICE_ALLOWANCE = 25
export XT_HOLD_PORT_ALLOWANCE = 10
export XT_HOLD_REACH = 300
export XT_HOLD_SS_FACTOR = 2.0
export XT_HOLD_SETUP_KEEP = 70
# An end padded at FF keeps 50 ps of setup at SS beyond the padding's delay there, the delay of one hold buffer at SS
# on a routed load, and 20 ps more, by which the ECO reads setup better than flat timing does (ECO_HOLD_KEEP_SLACK).
# In run top-40 three delay cells on one merge chain path, two of them from the slow pass, left flat setup at -0.1 ps,
# so the slow pass's padding leaves 30 ps of setup too.
export XT_HOLD_SETUP_MARGIN = 30
# The crosstalk padding keeps every driver and net on a path with less setup slack at SS than this, because its
# larger delay cells cost up to 139 ps at SS on one net (HB4xp67, run top-38).
export XT_HOLD_KEEP_SLACK = 200
# The flow's constraints leave the test pins free, and in run top-40 the check read 7 ends under zero in shift alone,
# where the coupled reading took 4 to 14 ps more than in func, so each pass also reads every mode's own. Alone that
# changed 3 registers (run top-41); most of those ends were kept from padding by the setup paths' nets (run top-42).
export XT_HOLD_MODES = func shift mbist

# The routed top's drivers are sized against the crosstalk check's glitch margins, on the same extraction as the
# sign-off run's. Spares and the planned repeaters keep their cells.
export GLITCH_SIZING_MARGIN_DATA = 0.25,0.25
export GLITCH_SIZING_MARGIN_TIGHT = 0.15,0.15
export GLITCH_SIZING_KEEP = $(SPARE_CELLS) repeater_*
# Only the nets into clock pins, clock gate enables and the slices' test mode get stronger drivers. Sizing the drivers
# of every net over margin as well (run top-36, 3,507 cells, 218 um2) brought 1,593 nets under the check's margin at
# SS, but the routes that the ECO made again put 1,144 others over it, and it left too little area for hold padding.
export GLITCH_SIZING_MARGINS = tight
# The same nets are routed again under a rule of double spacing on every layer, which keeps each neighbour one track
# further away. Double width as well made the router draw the wires at the default width and move them to the lower
# layers (run top-44).
export GLITCH_RULE_MARGINS = tight
export GLITCH_RULE_SPACING = *2
export GLITCH_RULE_WIDTH = *1

export CLOCK_PORT_SKEW_LIMIT = 50
export CLOCK_SLEW_LIMIT = 60
export CLOCK_SLEW_CORNER = typical

# routing
# Each layer's adjustment is the share of its tracks that via landings take in a gcell of the top's own area, on
# average over the routed top, rounded up to 0.05. The power grid is left out, because the global router takes
# fixed metal off the capacity itself. M2 carries the cells' pin access.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.30 M3 0.25 M4 0.15 M5 0.10 M6 0.05 M7 0.05
export MIN_CLOCK_ROUTING_LAYER = M4
export ALLOW_ROUTE_CONGESTION ?= 0
export FILL_CELLS = $(foreach vt,R L SL,$(foreach size,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(size)_ASAP7_75t_$(vt)))
export GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS)
export GDS_ALLOW_EMPTY =
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
