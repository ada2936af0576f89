# TOP
TOP_REVISION ?= $(REVISION)
TOP_THREADS ?= 4
TOP_WORK := build/depth_merge/$(TOP_REVISION)
TOP_RESULTS := $(TOP_WORK)/results/asap7/depth_merge/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/depth_merge/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/depth_merge/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := flow/depth_merge/config.mk

# The slice's views from its own flow. A trial can point TOP_SLICE_VIEWS at
# another folder that holds the same four files.
TOP_SLICE_VIEWS ?= $(CURDIR)/build/depth_slice/$(TOP_REVISION)/views
TOP_SLICE_FILES = $(addprefix $(TOP_SLICE_VIEWS)/,depth_slice.lef depth_slice_slow.lib depth_slice_fast.lib)

include flow/depth_merge/modules.mk
TOP_RTL = $(foreach module,$(TOP_MODULES),rtl/$(module).sv)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
	FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) SLICE_VIEWS=$(TOP_SLICE_VIEWS)
TOP_RUN = $(TOP_ORFS) run
TOP_PYTHON_ODB = openroad -no_splash -no_init -threads $(TOP_THREADS) -exit -python

# CONTENT STAMPS
TOP_SDC := constraints/depth_merge/interface.sdc constraints/depth_merge/flow.sdc
TOP_MODE_SDC := constraints/depth_merge/func.sdc constraints/depth_merge/scan.sdc

define top_stamp
$(TOP_STAMPS)/$(1): FORCE
	@$(PYTHON) flow/stamp.py $$@ $(2)
endef

$(eval $(call top_stamp,synth,$$(TOP_RTL) flow/depth_merge/modules.mk flow/depth_merge/parasitics.tcl $(TOP_SDC) $$(TOP_SLICE_FILES) --config $(TOP_CONFIG) --section LIBRARIES --section SYNTHESIS))
$(eval $(call top_stamp,outline,flow/depth_merge/outline.py $(TOP_SLICE_VIEWS)/depth_slice.lef))
$(eval $(call top_stamp,floorplan,flow/depth_merge/floorplan.tcl flow/depth_merge/tapcell.tcl flow/depth_merge/pdn.tcl flow/depth_merge/route_layers.tcl --config $(TOP_CONFIG) --section LIBRARIES --section FLOORPLAN))
$(eval $(call top_stamp,place,flow/lib/setup.tcl flow/lib/scan.tcl flow/depth_merge/columns.tcl flow/depth_merge/place.tcl flow/depth_merge/repair.tcl --config $(TOP_CONFIG) --section LIBRARIES --section PLACEMENT))
$(eval $(call top_stamp,cts,flow/depth_merge/clock.tcl $(TOP_SDC) --config $(TOP_CONFIG) --section LIBRARIES --section CLOCK))
$(eval $(call top_stamp,gate,flow/lib/gate.tcl $(TOP_SDC) $(TOP_MODE_SDC)))
$(eval $(call top_stamp,report,flow/depth_merge/report.tcl flow/depth_merge/parasitics.tcl $(TOP_SDC)))

# SYNTHESIS
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# OUTLINE
# W, H, bands and slice origins follow from the slice's outline.
$(TOP_WORK)/outline.mk: $(TOP_STAMPS)/outline
	$(PYTHON) flow/depth_merge/outline.py $(TOP_SLICE_VIEWS)/depth_slice.lef \
		--make $@ --tcl $(TOP_WORK)/outline.tcl | tee $(TOP_WORK)/outline.txt

# FLOORPLAN
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/outline.mk $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan

# GLOBAL PLACEMENT
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

TOP_GATE_SDC := constraints/depth_merge/flow.sdc $(TOP_MODE_SDC)

$(TOP_REPORTS)/gate.txt: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_STAMPS)/gate
	status=0; for sdc in $(TOP_GATE_SDC); do \
		GATE_ODB=$(CURDIR)/$< GATE_SDC=$$sdc $(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/gate.tcl \
			RUN_LOG_NAME_STEM=gate_$$(basename $$sdc .sdc) > /dev/null || status=1; \
		grep -h "^GATE" $(TOP_LOGS)/gate_$$(basename $$sdc .sdc).log; \
	done > $@.log; cat $@.log; exit $$status
	mv $@.log $@

# DETAILED PLACEMENT
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_REPORTS)/gate.txt
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_REPORTS)/place_timing.txt: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/report
	REPORT_ODB=$(CURDIR)/$< REPORT_SDC=constraints/depth_merge/flow.sdc \
		$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/depth_merge/report.tcl RUN_LOG_NAME_STEM=place_timing > /dev/null
	cp $(TOP_LOGS)/place_timing.log $@

# CLOCK TREE
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_ORFS) do-4_1_cts do-4_cts

# ROUTE AND FINISH
# The top's GDS takes in the slice's own, from its finished database.
TOP_SLICE_GDS ?= $(CURDIR)/build/depth_slice/$(TOP_REVISION)/results/asap7/depth_slice/base/6_final.gds

$(eval $(call top_stamp,route,flow/depth_merge/global_route.tcl --config $(TOP_CONFIG) --section LIBRARIES --section ROUTING))
$(eval $(call top_stamp,finish,flow/depth_merge/final.tcl $(TOP_SLICE_GDS) --config $(TOP_CONFIG) --section LIBRARIES --section FINISHING))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route
	$(TOP_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/finish
	$(TOP_ORFS) SLICE_GDS=$(TOP_SLICE_GDS) do-finish do-gds

# GLOBAL ROUTE
# A trial route of the placed top, for overflow and the congestion map. Each
# of the router's extra rounds takes about two minutes here.
TOP_ROUTE_ROUNDS ?= 10

$(TOP_RESULTS)/grt.odb: $(TOP_RESULTS)/3_place.odb flow/depth_merge/congestion.tcl
	ROUTE_ODB=$(CURDIR)/$< ROUTE_RESULT=$(CURDIR)/$@ ROUTE_ITERATIONS=$(TOP_ROUTE_ROUNDS) \
		ROUTE_REPORT=$(CURDIR)/$(TOP_REPORTS)/congestion.rpt \
		ROUTE_PICTURE=$(CURDIR)/$(TOP_WORK)/depth_merge_congestion.png QT_QPA_PLATFORM=offscreen \
		$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/depth_merge/congestion.tcl RUN_LOG_NAME_STEM=grt > /dev/null
	grep -A12 "Final congestion report" $(TOP_LOGS)/grt.log

# CHECKS
$(TOP_REPORTS)/checks.txt: $(TOP_RESULTS)/3_place.odb checks/floorplan.py
	{ $(TOP_PYTHON_ODB) checks/floorplan.py depth_merge $(TOP_RESULTS)/3_place.odb --config $(TOP_CONFIG); \
	} 2>&1 | tee $@.log
	mv $@.log $@

# BAD INPUT
# The top's section of the floorplan check, shown failing on a broken copy of
# the placed top and a configuration that routes too high.
TOP_CASES := tests/cases/flow_checks

.PHONY: top-check-cases
top-check-cases: $(TOP_RESULTS)/3_place.odb
	BREAK_INPUT=$< BREAK_OUTPUT=$(TOP_RESULTS)/broken.odb \
		openroad -no_splash -no_init -exit $(TOP_CASES)/break_top.tcl
	$(PYTHON) $(TOP_CASES)/expect_failure.py "slice3 is MY, not R0" "channel between slices 6 and 7" "wall strip is" \
		"pin quad0_valid is on the west edge" "sit in the channels" "not under their slice" "MAX_ROUTING_LAYER is M8" -- \
		$(TOP_PYTHON_ODB) checks/floorplan.py depth_merge $(TOP_RESULTS)/broken.odb \
		--config $(TOP_CASES)/wrong_top_config.mk

# PICTURE
$(TOP_WORK)/depth_merge_placed.png: $(TOP_RESULTS)/3_place.odb flow/depth_merge/images.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -no_init -threads 1 -exit flow/depth_merge/images.tcl

# TARGETS
.PHONY: top-synth top-floorplan top-gp top-place top-cts top-route top-final top-grt top-checks top-pictures
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gp: $(TOP_REPORTS)/gate.txt
top-place: $(TOP_REPORTS)/place_timing.txt $(TOP_REPORTS)/checks.txt $(TOP_WORK)/depth_merge_placed.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-grt: $(TOP_RESULTS)/grt.odb
top-checks: $(TOP_REPORTS)/checks.txt
top-pictures: $(TOP_WORK)/depth_merge_placed.png $(TOP_RESULTS)/grt.odb
