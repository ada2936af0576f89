SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := slice-place
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# SLICE
REVISION ?= base
SLICE_THREADS := 8
SLICE_WORK := build/depth_slice/$(REVISION)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/depth_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/depth_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/depth_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_VIEWS := $(SLICE_WORK)/views
SLICE_CONFIG := flow/depth_slice/config.mk
SLICE_RTL = $(shell $(PYTHON) flow/rtl_files.py depth_slice)

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(CURDIR)/$(SLICE_WORK) \
	FLOW_VARIANT=base NUM_CORES=$(SLICE_THREADS)

SLICE_OPENROAD = openroad -no_splash -no_init -threads $(SLICE_THREADS) -exit
SLICE_PYTHON_ODB = openroad -no_splash -no_init -threads $(SLICE_THREADS) -exit -python

# Sessions of the project's own scripts run in the stages' environment.
SLICE_RUN = $(SLICE_ORFS) run

# CONTENT STAMPS
# Every stage depends on a stamp that changes only with the content of the
# stage's own inputs, since a fresh checkout gives every file a new date.
SLICE_TCL_COMMON := flow/lib/setup.tcl flow/depth_slice/setup.tcl
SLICE_SDC := constraints/depth_slice/interface.sdc constraints/depth_slice/flow.sdc
SLICE_MODE_SDC := constraints/depth_slice/func.sdc constraints/depth_slice/scan.sdc

define slice_stamp
$(SLICE_STAMPS)/$(1): FORCE
	@$(PYTHON) flow/stamp.py $$@ $(2)
endef

$(eval $(call slice_stamp,synth,$$(SLICE_RTL) $(SLICE_SDC) flow/rtl_files.py --config $(SLICE_CONFIG) --section LIBRARIES --section SYNTHESIS))
$(eval $(call slice_stamp,floorplan,$(SLICE_TCL_COMMON) flow/lib/scan.tcl flow/lib/constraints.tcl flow/depth_slice/floorplan.tcl --config $(SLICE_CONFIG) --section LIBRARIES --section FLOORPLAN))
$(eval $(call slice_stamp,pdn,flow/depth_slice/pdn.tcl --config $(SLICE_CONFIG) --section LIBRARIES --section FLOORPLAN))
$(eval $(call slice_stamp,place,$(SLICE_TCL_COMMON) flow/lib/scan.tcl flow/lib/connect.tcl flow/lib/constraints.tcl flow/lib/repair.tcl flow/depth_slice/place.tcl --config $(SLICE_CONFIG) --section LIBRARIES --section PLACEMENT))
$(eval $(call slice_stamp,gate,flow/lib/gate.tcl $(SLICE_SDC) $(SLICE_MODE_SDC)))
$(eval $(call slice_stamp,report,flow/lib/report_timing.tcl $(SLICE_TCL_COMMON)))

# SYNTHESIS
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/cell_count.py $(SLICE_RESULTS)/1_2_yosys.v --stat $(SLICE_REPORTS)/synth_stat.txt \
		$(foreach macro,fakeregfile_64x64 fakeram7_64x256,--macro-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib) \
		| tee $(SLICE_REPORTS)/cell_count.txt

# FLOORPLAN
# Pins, macros and the scan flop swap come in the first step. The macro placer
# then finds every macro fixed and leaves it.
$(SLICE_RESULTS)/2_1_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan
	$(SLICE_ORFS) do-2_1_floorplan

$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb: $(SLICE_RESULTS)/2_1_floorplan.odb
	$(SLICE_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/2_3_floorplan_tapcell.odb $(SLICE_STAMPS)/pdn
	$(SLICE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# GLOBAL PLACEMENT
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Unconstrained endpoints, names that match nothing, illegal macros and open
# supplies stop the flow here, in every mode.
SLICE_GATE_SDC := constraints/depth_slice/flow.sdc $(SLICE_MODE_SDC)

$(SLICE_REPORTS)/gate.txt: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_STAMPS)/gate
	status=0; for sdc in $(SLICE_GATE_SDC); do \
		GATE_ODB=$(CURDIR)/$< GATE_SDC=$$sdc $(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/gate.tcl \
			RUN_LOG_NAME_STEM=gate_$$(basename $$sdc .sdc) > /dev/null || status=1; \
		grep -h "^GATE" $(SLICE_LOGS)/gate_$$(basename $$sdc .sdc).log; \
	done > $@.log; cat $@.log; exit $$status
	mv $@.log $@

# DETAILED PLACEMENT
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_REPORTS)/gate.txt
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE_REPORTS)/place_timing.txt: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/report
	REPORT_ODB=$(CURDIR)/$< REPORT_SDC=constraints/depth_slice/flow.sdc REPORT_BLOCK_DIR=$(CURDIR)/flow/depth_slice \
		$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=place_timing > /dev/null
	cp $(SLICE_LOGS)/place_timing.log $@

# SLICE NUMBERS
# Utilization is measured before repair and the clock tree, on the globally
# placed database.
SLICE_CHECKS := checks/layout.py checks/utilization.py checks/vt_share.py checks/floorplan.py
SLICE_CHECK_ODB := $(SLICE_RESULTS)/3_3_place_gp.odb

$(SLICE_REPORTS)/checks.txt: $(SLICE_CHECK_ODB) $(SLICE_RESULTS)/3_place.odb $(SLICE_CHECKS)
	status=0; { \
		$(SLICE_PYTHON_ODB) checks/floorplan.py depth_slice $(SLICE_CHECK_ODB) --config $(SLICE_CONFIG) || status=1; \
		$(SLICE_PYTHON_ODB) checks/vt_share.py $(SLICE_RESULTS)/3_place.odb || status=1; \
	} > $@.log 2>&1; grep -v "^\[INFO" $@.log; exit $$status
	mv $@.log $@

$(SLICE_REPORTS)/ci_checks.txt: $(SLICE_CHECK_ODB) $(SLICE_CHECKS)
	status=0; { \
		$(SLICE_PYTHON_ODB) checks/floorplan.py depth_slice $(SLICE_CHECK_ODB) --config $(SLICE_CONFIG) || status=1; \
		$(SLICE_PYTHON_ODB) checks/vt_share.py $(SLICE_CHECK_ODB) || status=1; \
	} > $@.log 2>&1; grep -v "^\[INFO" $@.log; exit $$status
	mv $@.log $@

# PICTURE
$(SLICE_WORK)/depth_slice_placed.png: $(SLICE_RESULTS)/3_place.odb flow/lib/picture.py
	rm -f $@
	ODB_FILE=$< DEF_FILE=$(SLICE_RESULTS)/3_place.def $(SLICE_OPENROAD) $(FLOW_HOME)/scripts/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/lib/picture.py \
		-rd design=$(SLICE_RESULTS)/3_place.def -rd picture=$@ 2>&1 | grep -v "^Warning" || true
	test -s $@

# VIEWS
# The hand-off views come from the routed slice, with its clock tree, in
# flow/depth_slice/backend.mk.

# MODE VIEWS
# A block's Liberty view per corner carries both modes: the functional model,
# with the scan model's arcs added where the functional one has none (scan
# ports, scan_en, and test_mode at the top). Each mode and corner is written
# in a session of its own. $(1) level, $(2) corner, $(3) view, $(4) database
# and parasitics settings, $(5) ORFS run command, $(6) log name prefix.
VIEW_FREE_depth_merge := test_mode

define mode_views
	mkdir -p $(dir $(3))modes
	for mode in func scan; do \
		$(4) VIEW_CORNER=$(2) VIEW_SDC=constraints/$(1)/$$mode.sdc \
			VIEW_LIB=$(abspath $(dir $(3)))/modes/$(1)_$${mode}_$(2).lib \
			VIEW_FREE="$$(test $$mode = scan && echo $(VIEW_FREE_$(1)))" \
			$(5) RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=$(6)$${mode}_$(2) > /dev/null || exit 1; \
	done
	$(PYTHON) flow/lib/merge_views.py $(dir $(3))modes/$(1)_func_$(2).lib $(dir $(3))modes/$(1)_scan_$(2).lib $(3)
	cp $(dir $(3))modes/$(1)_func_$(2).latency $(basename $(3)).latency
endef

# SCAN ARCS
# Every scan port must carry its arcs in a block's view: setup and hold on
# the inputs, clock-to-output on the outputs.
SCAN_ARCS_depth_slice := --inputs scan_en 'scan_in[*]' --outputs 'scan_out[*]'
SCAN_ARCS_depth_merge := --inputs scan_en test_mode 'scan_in[*]' --outputs 'scan_out[*]'
scan_arcs = $(PYTHON) checks/scan_arcs.py $(2) $(SCAN_ARCS_$(1))

# TRIAL VIEWS
# CI synthesizes the top and holds its constraints against views of the
# globally placed slice, with estimated wires and no clock tree. Their clock
# arcs mean nothing, and no figure comes from them.
SLICE_TRIAL_VIEWS := $(SLICE_WORK)/trial_views
SLICE_TRIAL_SOURCE := $(SLICE_RESULTS)/3_3_place_gp.odb
$(eval $(call slice_stamp,trial_views,flow/lib/views.tcl flow/lib/merge_views.py $(SLICE_SDC) $(SLICE_MODE_SDC)))

$(SLICE_TRIAL_VIEWS)/depth_slice.lef: $(SLICE_TRIAL_SOURCE) $(SLICE_STAMPS)/trial_views
	mkdir -p $(@D)
	VIEW_ODB=$(CURDIR)/$(SLICE_TRIAL_SOURCE) VIEW_LEF=$(CURDIR)/$@ \
		$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=trial_views_lef > /dev/null

$(SLICE_TRIAL_VIEWS)/depth_slice_%.lib: $(SLICE_TRIAL_SOURCE) $(SLICE_STAMPS)/trial_views flow/lib/merge_views.py
	$(call mode_views,depth_slice,$*,$@,VIEW_ODB=$(CURDIR)/$(SLICE_TRIAL_SOURCE),$(SLICE_RUN),trial_views_)

# The merged views pass, and the functional model alone fails.
$(SLICE_TRIAL_VIEWS)/scan_arcs.txt: $(addprefix $(SLICE_TRIAL_VIEWS)/,depth_slice_slow.lib depth_slice_typ.lib depth_slice_fast.lib) checks/scan_arcs.py
	for view in $(filter %.lib,$^); do $(call scan_arcs,depth_slice,$$view) || exit 1; done > $@.log
	$(SLICE_EXPECT) "scan_arcs FAIL" "scan_en (no setup or hold)" -- \
		$(call scan_arcs,depth_slice,$(SLICE_TRIAL_VIEWS)/modes/depth_slice_func_slow.lib) >> $@.log
	cat $@.log
	mv $@.log $@

.PHONY: slice-trial-views
slice-trial-views: $(addprefix $(SLICE_TRIAL_VIEWS)/,depth_slice.lef depth_slice_slow.lib depth_slice_typ.lib depth_slice_fast.lib scan_arcs.txt)

# BAD INPUTS
# Each of the project's own checks is shown failing on an input kept for it.
SLICE_CASES := tests/cases/flow_checks
SLICE_EXPECT := $(PYTHON) $(SLICE_CASES)/expect_failure.py

.PHONY: check-cases
check-cases: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_EXPECT) "utilization FAIL" -- \
		$(SLICE_PYTHON_ODB) checks/utilization.py $(SLICE_CASES)/slice_wrong.def
	$(SLICE_EXPECT) "SLVT is" -- \
		$(SLICE_PYTHON_ODB) checks/vt_share.py $(SLICE_CASES)/slice_wrong.def
	$(SLICE_EXPECT) "not in the south-east corner" "two columns" "keep-out" "is on the east edge" \
		"chains, not 8" "MAX_ROUTING_LAYER" "above M6" -- \
		$(SLICE_PYTHON_ODB) checks/floorplan.py depth_slice $(SLICE_CASES)/slice_wrong.def \
		--config $(SLICE_CASES)/wrong_config.mk
	$(SLICE_EXPECT) "matches nothing: get_ports quad0_valid" "check_setup" -- \
		env GATE_ODB=$(CURDIR)/$< GATE_SDC=$(SLICE_CASES)/unmatched.sdc \
		$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/gate.tcl RUN_LOG_NAME_STEM=gate_unmatched
	BREAK_INPUT=$< BREAK_OUTPUT=$(SLICE_RESULTS)/broken.odb $(SLICE_OPENROAD) $(SLICE_CASES)/break_layout.tcl
	$(SLICE_EXPECT) "overlaps" "off their layer's routing tracks" "is not on a POWER net" -- \
		env GATE_ODB=$(CURDIR)/$(SLICE_RESULTS)/broken.odb GATE_SDC=constraints/depth_slice/flow.sdc \
		$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/gate.tcl RUN_LOG_NAME_STEM=gate_broken
	BREAK_INPUT=$< BREAK_OUTPUT=$(SLICE_RESULTS)/broken_pin.odb $(SLICE_OPENROAD) $(SLICE_CASES)/move_macro_pin.tcl
	$(SLICE_EXPECT) "off their layer's routing tracks" -- \
		env GATE_ODB=$(CURDIR)/$(SLICE_RESULTS)/broken_pin.odb GATE_SDC=constraints/depth_slice/flow.sdc \
		$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/gate.tcl RUN_LOG_NAME_STEM=gate_broken_pin

# TARGETS
.PHONY: slice-synth slice-floorplan slice-gp slice-place views ci-flow slice-checks slice-picture FORCE
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-gp: $(SLICE_REPORTS)/gate.txt
slice-place: $(SLICE_REPORTS)/place_timing.txt $(SLICE_REPORTS)/checks.txt $(SLICE_WORK)/depth_slice_placed.png
slice-checks: $(SLICE_REPORTS)/checks.txt
slice-picture: $(SLICE_WORK)/depth_slice_placed.png
views: slice-views
ci-flow: $(SLICE_REPORTS)/gate.txt $(SLICE_REPORTS)/ci_checks.txt
FORCE:

.PHONY: print-slice-gp-odb print-slice-place-odb
print-slice-gp-odb:
	@echo $(SLICE_RESULTS)/3_3_place_gp.odb
print-slice-place-odb:
	@echo $(SLICE_RESULTS)/3_place.odb

# TOP
include flow/depth_merge/block.mk

# BACK END, SCAN AND FLAT CHECKS
-include flow/depth_slice/backend.mk flow/verify.mk flow/flat.mk
-include verify/proofs/proofs.mk

# GEOMETRY AND HAND-OFF
include flow/geometry.mk flow/handoff.mk flow/spacing.mk

# MODELS
-include flow/model.mk $(wildcard murphi/*.mk)

# FINAL REVISION
include flow/final.mk

# CONTINUOUS INTEGRATION
# The README's test command: bench and mutants, the slice through global
# placement with its checks, and the early sign-off runs of both levels.
.PHONY: ci
ci:
	bash flow/ci.sh

# SLVT SHARE
# Every level of both revisions, on its finished database, since the ECOs'
# flavour rounds swap cells to SLVT after placement.
VT_SHARE_DATABASES = $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb \
	$(FINAL_SLICE_ROUTED) $(TOP_FINAL_RESULTS)/6_final.odb

.PHONY: vt-share
vt-share:
	mkdir -p build/vt_share
	status=0; for database in $(VT_SHARE_DATABASES); do \
		log=build/vt_share/$$(echo $$database | tr / _).log; \
		if test -f $$database; then \
			$(SLICE_PYTHON_ODB) checks/vt_share.py $$database > $$log 2>&1 || status=1; \
			echo "$$database: $$(grep "^vt_share" $$log | tr '\n' ' ')"; \
		else \
			echo "$$database: vt_share FAIL, no database"; status=1; \
		fi; \
	done > build/vt_share.txt; cat build/vt_share.txt; exit $$status

# SIGN-OFF
# Both levels of both revisions to GDS, each one's sign-off run, and the
# project's own checks on each revision.
.PHONY: signoff
signoff:
	bash flow/signoff.sh
