# ============================================================================
# config.mk    ORFS settings of fcv_top on the slice abstract
# ============================================================================

FCV_ROOT            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FCV_TOP_BUILD       ?= $(FCV_ROOT)/build/top_flow
FCV_SLICE_VIEWS     ?= $(FCV_TOP_BUILD)/slice_abstract
FCV_SLICE_GDS       ?= $(FCV_ROOT)/build/fcv_slice/results/asap7/fcv_slice/base/6_final.gds

# ---------------------------------------------------------------- design
export PLATFORM        = asap7
export DESIGN_NAME     = fcv_top
export DESIGN_NICKNAME = fcv_top

# The slice comes from its Liberty view, so its RTL stays out. Slang keeps
# the RTL's parameters on a black box and the netlist then fails to link.
FCV_TOP_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FCV_ROOT)/designs/fcv_top.json'))['files']))")
export VERILOG_FILES = $(filter-out %/fcv_slice.sv,$(if $(strip $(FCV_TOP_FILES)),$(addprefix $(FCV_ROOT)/,$(FCV_TOP_FILES)),$(wildcard $(FCV_ROOT)/rtl/*.sv)))

# The flow reads its own SDC, with scan_en and test_mode left free for hold.
export SDC_FILE = $(FCV_ROOT)/constraints/fcv_top_place.sdc
export FCV_CONSTRAINTS = $(FCV_ROOT)/constraints

# ---------------------------------------------------------------- slice abstract
export ADDITIONAL_LEFS = $(FCV_SLICE_VIEWS)/fcv_slice.lef
export ADDITIONAL_LIBS = $(FCV_SLICE_VIEWS)/fcv_slice_slow.lib

# ---------------------------------------------------------------- synthesis
# The stock adder map builds the 32-bit counters as half-adder ripple chains
# that ABC cannot restructure; they missed 1 ns by 308 ps at placement. The
# slice's delay settings are used here too.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT       = LVT RVT SLVT
export ABC_AREA           = 0
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(FCV_SLICE_VIEWS)/fcv_slice_slow.lib
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(FCV_SLICE_VIEWS)/fcv_slice_fast.lib

# The base layout is release 1.3's, whose APB block has no ACCESS_ERROR
# register. The bit is added on that layout by the metal-only change.
export VERILOG_TOP_PARAMS = ACCESS_ERROR 0

# ---------------------------------------------------------------- floorplan
export FCV_TOP_FLOORPLAN_TCL = $(FCV_TOP_BUILD)/floorplan/floorplan.tcl
# The plan is generated after synthesis, from the synthesized area.
-include $(FCV_TOP_BUILD)/floorplan/floorplan.mk

export MACRO_PLACEMENT_TCL = $(FCV_ROOT)/flow/fcv_top/place_slices.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5

# ---------------------------------------------------------------- power grid
export PDN_TCL      = $(FCV_ROOT)/flow/fcv_top/pdn.tcl
export POST_PDN_TCL = $(FCV_ROOT)/flow/fcv_top/supply_pins.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY       = 0.62
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------- scan
# Flip-flops become SDFH after the floorplan and are stitched by location
# after global placement. The reset synchronizers keep their asynchronous
# flip-flops, which have no scan twin, and stay out of the chains.
export POST_FLOORPLAN_TCL    = $(FCV_ROOT)/flow/common/scan_swap.tcl
export FCV_SCAN_EXEMPT       = ^DFFASRHQN
export POST_GLOBAL_PLACE_TCL = $(FCV_ROOT)/flow/common/global_place_post.tcl
export FCV_SCAN_STITCH_TCL   = $(FCV_ROOT)/flow/fcv_top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FCV_ROOT)/flow/common/supply_connect.tcl

# ---------------------------------------------------------------- spares
# Spare clusters follow the scan stitch in the same hook. The distance is
# the spare reach of the specification, and a pitch of 33 um keeps every
# cell of the spine and the head inside it.
export FCV_SPARE_PITCH    = 33
export FCV_SPARE_DISTANCE = 35

# ---------------------------------------------------------------- timing repair
# Repair holds slew 20% under the limit, since routed wires read slower than
# the estimates that repair works on: sign-off of run top-r2 found
# 29 pins up to 0.330 ns besides test_mode, against 0.32 ns. The repair
# session after the tree (cts_repair.tcl) uses the same margin.
export SLEW_MARGIN        = 20

# Margins in ps, the unit of the ASAP7 libraries
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# ---------------------------------------------------------------- clock tree
# The register tree is a trunk from the clk port with one tap per spine
# column and one for the head (register_tree.tcl, before the builder), and
# the builder is given only the branch nets below the taps and the gated
# clocks, which the hook appends to CTS_ARGS as -clk_nets. The branches,
# taps and slice pins are balanced afterwards (tree_balance.tcl). Port
# budgets count from the tree's mean arrival, so timing is repaired after
# the tree, with the SDC read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FCV_ROOT)/flow/fcv_top/cts_pre.tcl
export POST_CTS_TCL           = $(FCV_ROOT)/flow/fcv_top/cts_post.tcl
export FCV_TOP_FLOW_SDC       = $(FCV_ROOT)/constraints/fcv_top_place.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 20
# The builder's default puts double spacing on the first half of each tree's
# levels, and every clock gate starts a tree of its own, so all 156 gated
# clocks of the report buffers and stages got the rule. The global router
# then spent its congestion iterations dropping it net by net (top-g2,
# runs/top_route.rst). The top's tree is built without the rule. CTS_ARGS
# replaces the stage's flags, so they are repeated here.
# The tree builder buffers its own long wires every 60 um, so that
# repair_clock_nets adds no buffer after the branches are balanced (runs
# top-c7 and top-c8, runs/top_route.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)} -apply_ndr none -distance_between_buffers 60

# ---------------------------------------------------------------- routing and GDS
# top-g1 kept an overflow over the 15.9 um spine of column 1 through 30
# congestion iterations, and top-g2, with overflow allowed after 10, did not
# converge (runs/top_route.rst). The spine is now sized for its wiring and
# the tree has no double-spacing rule, so overflow is not allowed through.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FCV_ROOT)/flow/fcv_top/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FCV_ROOT)/flow/fcv_top/grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FINAL_REPORT_TCL = $(FCV_ROOT)/flow/fcv_top/final_pre.tcl
export ADDITIONAL_GDS       = $(FCV_SLICE_GDS)
