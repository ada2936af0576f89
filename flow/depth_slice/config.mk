PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(PROJECT_ROOT)/flow/depth_slice

export DESIGN_NAME = depth_slice
export DESIGN_NICKNAME = depth_slice
export PLATFORM = asap7

# The flow writes the SDC back without its derates, so every stage that times
# reads this one again.
export FLOW_SDC = $(PROJECT_ROOT)/constraints/depth_slice/flow.sdc

# LIBRARIES
# LVT comes first, so flops, tie cells and taps are LVT. The banks and the
# summary store have a typical view only, read at every corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACRO_NAMES = fakeregfile_64x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file, hence the override.
# DFFHQx4 has no scan twin, so the odb swap could not replace it.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export DONT_USE_CELLS

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && python3 flow/rtl_files.py depth_slice))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/depth_slice/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Each module is mapped on its own, which gives the compare lanes a far
# shallower comparator than the flat netlist did (loop slack before placement
# +222 ps against -434 ps), and the area script maps for delay.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1

# Mapping leaves SLVT out, and timing repair swaps it in only where a path
# needs it, within the specification's 35% of cells.
do-yosys: override DONT_USE_CELLS += *_ASAP7_75t_SL

# FLOORPLAN
# The outline gives 52% utilization on the base netlist. Cells after scan
# insertion, with taps, took 4,331 um2 at global placement, and the macros
# 2,492 um2, so the core is 4,331 / 0.52 + 2,492 = 10,821 um2, a square of
# 103.95 um (385 rows). Pins sit in a margin of four rows around it.
export DIE_AREA = 0 0 106.11 106.11
export CORE_AREA = 1.08 1.08 105.03 105.03
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/constraints.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/place.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/constraints.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/connect.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/lib/constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/constraints.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/repair.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Routed wires slew more than the estimates: a BUFx24 from placement repair
# drove 98 loads at 0.37 to 0.41 ns after routing, against 0.32 ns. Repair
# aims 15% under the limits.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# CLOCK TREE
# The tree builder moves each clock gate to the centre of its registers and
# hangs the gates' clock pins on a tree of their own, padded to the free
# registers. In clusters of up to 12 gates within 30 um, in place of 4 within
# 94 um, register skew at the slow corner fell from 46.7 to 37.8 ps and the
# mean insertion delay from 352 to 344 ps. CTS_ARGS replaces the stock flags,
# so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -macro_clustering_size 12 -macro_clustering_max_diameter 30 -repair_clock_nets
export PRE_CTS_TCL = $(SLICE_FLOW)/clock.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold in the slice read 4 to 6 ps worse in flat timing than alone, so 8 ps
# is kept. A margin of 15 ps doubled the hold endpoints to repair.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
# The SDC written between stages has lost the derates, which repair at
# global route needs.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/derates.tcl

# FINISH
# The banks have no layout, only an abstract, as has the summary store.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(SLICE_FLOW)/final_report.tcl
