# HAND-OFF
# Views of both levels and both revisions, each from its level's signed-off
# database, under build/handoff/REVISION/LEVEL/. The databases are named by
# absolute path, so make takes them as they stand and never starts a flow
# stage for them, and a missing one stops the hand-off with its name.
HANDOFF_WORK := build/handoff
HANDOFF_THREADS := 3
HANDOFF_REVISIONS := base final
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func scan

handoff_results = $(CURDIR)/build/$(2)/$(1)/results/asap7/$(2)/base
handoff_files = $(addprefix $(HANDOFF_WORK)/$(1)/$(2)/$(2),.gds .lef .v .spef \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

# SESSIONS
# $(1) revision, $(2) level, $(3) script in flow/lib, $(4) log name. The top
# is timed with the slice's own hand-off Liberty of the same revision and
# corner. Its configuration names no typical libraries, so they are given
# here.
HANDOFF_TOP_TYPICAL = $(shell $(TOP_ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p')

handoff_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base NUM_CORES=$(HANDOFF_THREADS) \
	WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/work/$(1)/$(2) \
	$(if $(filter depth_slice,$(2)),DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG), \
		DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) SLICE_VIEWS=$(CURDIR)/$(HANDOFF_WORK)/$(1)/depth_slice \
		TYP_LIB_FILES="$(HANDOFF_TOP_TYPICAL) $(CURDIR)/$(HANDOFF_WORK)/$(1)/depth_slice/depth_slice_typ.lib") \
	run RUN_SCRIPT=$(CURDIR)/flow/lib/$(3).tcl RUN_LOG_NAME_STEM=$(4)

# VIEWS
# $(1) revision, $(2) level. Each Liberty corner carries both modes
# (mode_views in the Makefile).
define handoff_views
$(HANDOFF_WORK)/$(1)/$(2)/$(2).gds: $(call handoff_results,$(1),$(2))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/$(1)/$(2)/$(2).lef: $(call handoff_results,$(1),$(2))/6_final.odb flow/lib/views.tcl
	mkdir -p $$(@D)
	VIEW_ODB=$$< VIEW_LEF=$(CURDIR)/$$@ $$(call handoff_run,$(1),$(2),views,lef) > /dev/null

$(HANDOFF_WORK)/$(1)/$(2)/$(2).v $(HANDOFF_WORK)/$(1)/$(2)/$(2).spef &: \
		$(call handoff_results,$(1),$(2))/6_final.odb flow/lib/handoff.tcl $(if $(filter depth_merge,$(2)),$(HANDOFF_WORK)/$(1)/depth_slice/depth_slice_slow.lib)
	mkdir -p $$(@D)
	HANDOFF_ODB=$$< HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(2)/$(2).v HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(2)/$(2).spef \
		$$(call handoff_run,$(1),$(2),handoff,netlist) > /dev/null

$(HANDOFF_WORK)/$(1)/$(2)/$(2)_%.lib: $(call handoff_results,$(1),$(2))/6_final.odb $(HANDOFF_WORK)/$(1)/$(2)/$(2).spef \
		flow/lib/views.tcl flow/lib/merge_views.py constraints/$(2)/func.sdc constraints/$(2)/scan.sdc \
		$(if $(filter depth_merge,$(2)),$(HANDOFF_WORK)/$(1)/depth_slice/depth_slice_%.lib)
	$$(call mode_views,$(2),$$*,$$@,VIEW_ODB=$$< VIEW_SPEF=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(2)/$(2).spef,$$(call handoff_run,$(1),$(2),views,liberty),liberty_)

$(HANDOFF_WORK)/$(1)/$(2)/$(2)_%.sdc: $(call handoff_results,$(1),$(2))/6_final.odb $(HANDOFF_WORK)/$(1)/$(2)/$(2).spef \
		flow/lib/handoff.tcl constraints/$(2)/%.sdc constraints/$(2)/interface.sdc \
		$(if $(filter depth_merge,$(2)),$(HANDOFF_WORK)/$(1)/depth_slice/depth_slice_slow.lib)
	HANDOFF_ODB=$$< HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(2)/$(2).spef HANDOFF_SDC=constraints/$(2)/$$*.sdc \
		HANDOFF_CONSTRAINTS=$(CURDIR)/$$@ $$(call handoff_run,$(1),$(2),handoff,sdc_$$*) > /dev/null

# Every scan port has its arcs in each corner's view.
$(HANDOFF_WORK)/$(1)/$(2)/scan_arcs.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/$(1)/$(2)/$(2)_%.lib) checks/scan_arcs.py
	for view in $$(filter %.lib,$$^); do $$(call scan_arcs,$(2),$$$$view) || exit 1; done > $$@.log
	cat $$@.log
	mv $$@.log $$@

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(call handoff_files,$(1),$(2)) $(HANDOFF_WORK)/$(1)/$(2)/scan_arcs.txt
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,depth_slice depth_merge, \
	$(eval $(call handoff_views,$(revision),$(level)))))

# TARGETS
# BAD INPUT
# The functional model of the base top alone lacks the scan arcs.
.PHONY: handoff-cases
handoff-cases: $(HANDOFF_WORK)/base/depth_merge/depth_merge_slow.lib
	$(SLICE_EXPECT) "scan_arcs FAIL" "146 of 146 scan ports without their arcs" "scan_en (no setup or hold)" -- \
		$(call scan_arcs,depth_merge,$(HANDOFF_WORK)/base/depth_merge/modes/depth_merge_func_slow.lib)

.PHONY: handoff handoff-base handoff-final
handoff-base: handoff-base-depth_slice handoff-base-depth_merge
handoff-final: handoff-final-depth_slice handoff-final-depth_merge
handoff: handoff-base handoff-final handoff-cases
