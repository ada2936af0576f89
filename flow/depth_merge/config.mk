PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/depth_merge

export DESIGN_NAME = depth_merge
export DESIGN_NICKNAME = depth_merge
export PLATFORM = asap7

# LIBRARIES
# The slice is a hardened block, read through the views that its own flow
# writes from the placed slice. LVT comes first, as in the slice, so flops and
# clock buffers match its own.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/depth_slice/base/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/depth_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/depth_slice_slow.lib
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/depth_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/depth_slice_fast.lib

# The platform assigns DONT_USE_CELLS after this file, hence the override.
# DFFHQx4 has no scan twin, so the odb swap could not replace it.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export DONT_USE_CELLS

# SYNTHESIS
include $(TOP_FLOW)/modules.mk
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE = $(PROJECT_ROOT)/constraints/depth_merge/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# As in the slice: no stock adder map, whose half adders stop hold repair
# (ODB-1200 on HAxp5's second output), and the area script, which maps for
# delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# FLOORPLAN
# The L outline comes from the slice's size, derived by outline.py.
-include $(WORK_HOME)/outline.mk
export OUTLINE_TCL = $(WORK_HOME)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/route_layers.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2

# PLACEMENT
# Rows exist only in the bands, and every unit sits between its pins and the
# slices' edges, so the placer keeps each unit in its band without fences.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/columns.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/repair.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# The routability mode gains nothing here: over 12 to 15 rounds its estimated
# overflow fell only from 11,000 to 7,400, since the congestion lies over the
# slices and in the channels, and place.tcl rescales each unit's spread into
# its box afterwards. Its late rounds inflated the band cells by 77% and the
# placer diverged there (GPL-0305, run 22), so it is off.
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100

# Repair buffers that land in the notch or over a slice need more than the
# default reach to find a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# The column buffers carry the trunk over the slices and must stay.
export SKIP_BUFFER_REMOVAL = 1

# CLOCK
# The tree is the project's own (trunk.tcl), built in place of the stock
# tree builder. It balances each slice's clock pin with the mean latency of
# the slice's registers, which the slice's views give for each corner.
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
export SLICE_LATENCY_DIR = $(SLICE_VIEWS)
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(PROJECT_ROOT)/constraints/depth_merge/flow.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Signal layers and their adjustment are set with the power grid
# (route_layers.tcl). Detailed routing keeps to M2 to M7.
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# Should overflow remain, the route goes on with it and reports it, so that
# the congestion map can be read.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed routing runs to the router's own end (64 iterations). Runs 11 to
# 14 stopped after iteration 2 so that a database and a sign-off run existed
# while the wall strip's north end still overflowed.

# The kit has no antenna diode (GRT-0246), and the flow's antenna step after
# global routing left no route behind for the parasitics (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Setup and hold are repaired after the tree (clock.tcl), on estimated wires
# that over the slices are one straight M7 segment each. The estimate takes
# M4 to M7, and in the reorder box the router put a select net of 30 loads on
# M2 and M3 for 266 of its 332 um, which sign-off read at 0.88 ns of slew
# (2,495 pins over 0.32 ns, run 28). Slew, capacitance and setup are
# therefore repaired again on the global routes' parasitics; hold is not,
# since the global routes of slices 2 and 4's clock nets are not the wires
# that detailed routing takes (global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 0

# FINISHING
# The slice's GDS brings its macros as empty cells.
SLICE_GDS ?= $(PROJECT_ROOT)/build/depth_slice/base/results/asap7/depth_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
