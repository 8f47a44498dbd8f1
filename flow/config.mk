export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = fellfield_ecc
export DESIGN_NICKNAME = fellfield_ecc
export PLATFORM = asap7
export VERILOG_FILES ?= $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' $(PROJECT_ROOT)/design.json $(PROJECT_ROOT))
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

export SRAM_MACROS = fakeregfile_32x46 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# The SDC models port drivers with the RVT BUFx4 that the specification names, so its
# Liberty is read beside the LVT and SLVT views. The flow never places RVT cells.
export DRIVER_SLOW_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export DRIVER_FAST_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(DRIVER_SLOW_LIB)

# corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(DRIVER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(DRIVER_FAST_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(FLOW_DIR)/scan_swap.tcl
export RESET_PORTS = rst_mc_n rst_safe_n

# floorplan
export DIE_WIDTH_UM = 278.64
export DIE_HEIGHT_UM = 185.76
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT = 1.5
export CORE_MARGIN_UM = 2.16
export MACRO_CHANNEL_MIN_UM = 8.64
export MACRO_GAP_UM = 2.16
export MACRO_HALO_UM = 2.16
export MIN_STRIP_UM = 14
# ABC builds its fanout trees without positions, and once placed they cross the core. In run 53
# the west-edge compares ran from fe_wr_addr through three of its buffers 20 to 90 um apart. The
# floorplan step removes them (11,535 cells), and the placement's repair_design builds the trees
# again from positions. The floorplan's own setup repair is then skipped, since without buffers
# it can only size drivers of whole fanouts up.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_X = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_UM)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
# The timing-driven placer repairs the design virtually in each timing iteration, and its first
# repair alone ran past 10 minutes here, against 8 for a whole repair_design.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# clock tree
# The stock stage reports time both corners after every stage, which took over ten minutes
# after the tree at this size. Timing is read from the project's own reports instead.
export SKIP_REPORT_METRICS = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# SLVT clock buffers: with LVT ones the tree's mean SS arrival was 335 ps, and the late offset
# groups came on top of it, against an insertion limit of 350 ps.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_MUX_CELL = AO21x2_ASAP7_75t_SL
export CLOCK_FANOUT_BUFFER = BUFx24_ASAP7_75t_SL
# A register tree net over this gets a second driver. It lies 15 ps inside the 60 ps clock slew
# limit, because global routing detoured some of these nets to twice their length and more.
export CLOCK_SLEW_TARGET_PS = 45
# Offsets stop 35 ps short of the 350 ps insertion limit, because global routing read the
# tree's latest registers 15 to 25 ps later than placement did.
export CLOCK_INSERTION_TARGET_PS = 315
export CLOCK_OFFSET_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_OFFSET_STEP_PS = 20
export MACRO_CLOCK_BUFFER = BUFx24_ASAP7_75t_SL
export MACRO_CLOCK_EARLY_PS = 60
export MACRO_CLOCK_STEP_PS = 14
export MACRO_CLOCK_WIRE_UM = 90
export MACRO_CLOCK_CLUSTER_UM = 40
export MACRO_CLOCK_DIRECT_CHAINS = 2
# Clock nets between buffers are routed on these layers only.
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_SAFE_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_SETUP_TNS_PERCENT = 5
export CTS_SETUP_ITERATIONS = 30

# routing
# Global routing detours some nets far past their bounding box, which placement parasitics do
# not show. Slew, capacitance, setup and hold are repaired again on global-routing parasitics,
# with one incremental reroute after each repair.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
# The router leaves the clock layers for some links between clock buffers in congested regions
# (flow/post_grt.tcl). Those links are given guides on them once every repair is done.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The route of this stage gives the eco stage's repair its extracted parasitics and nothing
# else: the eco stage removes every signal wire and routes again from the guides
# (flow/eco_route.tcl). So it stops after its first pass (pass 0), which lays every net, and the
# passes that only clear spacing violations, with the antenna repair, are left to the eco
# stage's route. Run 59's first pass took 62 minutes, and run 55's whole route of six passes
# 1 h 32 min.
export DETAILED_ROUTE_END_ITERATION = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# eco
# Hold repair with the shift-mode constraints, then slew, capacitance, setup and hold repair
# with the functional ones, on the extracted parasitics of the routed design, then a route of
# every signal net from its guides (flow/eco_route.tcl), extraction, and setup repair by
# threshold-voltage swaps. Setup is repaired at every failing endpoint with a 10 ps margin.
export RUN_SCRIPT = $(FLOW_DIR)/eco.tcl
export RUN_LOG_NAME_STEM = 5_4_eco
export ECO_SETUP_MARGIN = 10
export ECO_SETUP_ITERATIONS = 30
export ECO_TNS_END_PERCENT = 100
# The route of every signal net after the repair lengthened some repaired nets: 89 pins read up
# to 19% over the slew limit (run 39). Slew and capacitance are repaired 25% inside it.
export ECO_SLEW_MARGIN = 25
export ECO_CAP_MARGIN = 25
# Setup slack that the route takes back is repaired last, on the extracted routed design, by
# threshold-voltage swaps alone (flow/eco_vt.tcl), which need no route.
export ECO_VT_SETUP_MARGIN = 10
# The route of every net repeated the extracted slew of nets that the repair left alone, within
# 8% (run 42). Those still over 280 ps are split, and so are nets routed again that read over it
# on the incremental global route's estimate (flow/eco_repair.tcl).
export ECO_SLEW_SPLIT_PS = 280
export ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_L
# Links into macro clock pins are leaf nets, which the router keeps on the signal layers
# (flow/eco_guides.tcl).
export MACRO_CLOCK_LINK_LAYERS = M4-M5
# The first pass of detailed routing took about an hour at this size, and the fifth (number 4)
# under two minutes with 28 violations left (run 23). The eco stage's route stops at the pass
# numbered 16 or once none is left; what remains is counted at sign-off.
export ECO_ROUTE_END_ITERATION = 16

# finish
