# SLICE BACK END
SLICE_FLOW_DIR := flow/depth_slice
SLICE_ROUTED := $(SLICE_RESULTS)/6_final.odb
SLICE_SPEF := $(SLICE_RESULTS)/6_final.spef

$(eval $(call slice_stamp,cts,$(SLICE_TCL_COMMON) $(SLICE_FLOW_DIR)/clock.tcl flow/lib/scan_order.tcl $(SLICE_SDC) --config $(SLICE_CONFIG) --section LIBRARIES --section "CLOCK TREE"))
$(eval $(call slice_stamp,grt,$(SLICE_FLOW_DIR)/derates.tcl --config $(SLICE_CONFIG) --section LIBRARIES --section "GLOBAL ROUTE"))
$(eval $(call slice_stamp,finish,$(SLICE_FLOW_DIR)/derates.tcl $(SLICE_FLOW_DIR)/final_report.tcl flow/lib/via_resistance.tcl --config $(SLICE_CONFIG) --section LIBRARIES --section FINISH))
$(eval $(call slice_stamp,final_report,$(SLICE_FLOW_DIR)/final_timing.tcl $(SLICE_TCL_COMMON) $(SLICE_SDC) $(SLICE_MODE_SDC)))
$(eval $(call slice_stamp,routed_views,flow/lib/views.tcl flow/lib/merge_views.py $(SLICE_SDC) $(SLICE_MODE_SDC)))

# CLOCK TREE
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts
	$(SLICE_ORFS) do-4_1_cts do-4_cts

# GLOBAL ROUTE
# The router stops with an error while any overflow is left.
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/grt
	$(SLICE_ORFS) do-5_1_grt
	grep -A12 "Final congestion report" $(SLICE_LOGS)/5_1_grt.log | tail -n +1

# DETAILED ROUTE
# Every marker that the router leaves stops the flow here. The routed
# database keeps its own name, and the ECO writes 5_route.odb.
$(SLICE_RESULTS)/5_route_unrepaired.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	markers=$$(grep -c "^violation type" $(SLICE_REPORTS)/5_route_drc.rpt || true); \
		echo "detailed route: $$markers markers"; test "$$markers" -eq 0
	mv $(SLICE_RESULTS)/5_route.odb $@

# ECO
# A flavour round first: cells on paths under the margin take the SL flavour
# of their own layout, and clock buffers change flavour to narrow the
# register spread to 2 ps inside the project's 47 ps, so no wire moves.
# Rounds of repair with incremental placement and a new detailed route
# follow only while timing is missed (flow/lib/eco.tcl).
$(eval $(call slice_stamp,eco,flow/lib/eco.tcl flow/lib/via_resistance.tcl $(SLICE_FLOW_DIR)/final_timing.tcl $(SLICE_TCL_COMMON) $(SLICE_SDC) $(SLICE_MODE_SDC) --config $(SLICE_CONFIG) --section LIBRARIES --section PLACEMENT --section "CLOCK TREE"))

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_route_unrepaired.odb $(SLICE_STAMPS)/eco
	ECO_INPUT=$(CURDIR)/$< ECO_OUTPUT=$(CURDIR)/$@ ECO_SDC=constraints/depth_slice/flow.sdc \
		ECO_SETUP_MARGIN=20 ECO_SKEW_PS=45 \
		ECO_TIMING_SCRIPT=$(CURDIR)/$(SLICE_FLOW_DIR)/final_timing.tcl ECO_TIMING_SDC="$(SLICE_MODE_SDC)" \
		$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null
	grep "^ECO" $(SLICE_LOGS)/eco.log | tee $(SLICE_REPORTS)/eco.txt

# FINISH
# Antenna repair runs in the router's stage, and ASAP7 has no antenna rules.
# Extraction, the final netlist and the IR drop come from the flow's report.
$(SLICE_ROUTED): $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/finish
	QT_QPA_PLATFORM=offscreen $(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SLICE_RESULTS)/6_final.gds: $(SLICE_ROUTED)
	$(SLICE_ORFS) do-gds

# FINAL REPORTS
# Each mode is timed in a session of its own, on the extracted parasitics.
$(SLICE_REPORTS)/final_timing_%.txt: $(SLICE_ROUTED) $(SLICE_STAMPS)/final_report
	TIMING_ODB=$(CURDIR)/$(SLICE_ROUTED) TIMING_SPEF=$(CURDIR)/$(SLICE_SPEF) TIMING_SDC=constraints/depth_slice/$*.sdc \
		$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW_DIR)/final_timing.tcl RUN_LOG_NAME_STEM=final_timing_$* > /dev/null
	cp $(SLICE_LOGS)/final_timing_$*.log $@
	grep "^SUMMARY" $@

SLICE_FINAL_REPORTS := $(SLICE_REPORTS)/final_timing_func.txt $(SLICE_REPORTS)/final_timing_scan.txt

$(SLICE_WORK)/depth_slice_routed.png: $(SLICE_ROUTED) flow/lib/picture.py
	rm -f $@
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/lib/picture.py \
		-rd design=$(SLICE_RESULTS)/6_final.def -rd picture=$@ 2>&1 | grep -v "^Warning" || true
	test -s $@

# CLOCK REPORT
# Sign-off holds registers on port paths to 5% of the period or 30 ps from the
# mean arrival on ASAP7. We take the tighter 30 ps for the port registers, and
# 5% of the period (47 ps) for the spread of all registers and for the
# memories against their mean. scan_en is a static enable that reaches every
# register.
SLICE_CLOCK_LIMITS := --skew-ps 47 --port-offset-ps 30 --macro-offset-ps 47 --ignore-port scan_en
SLICE_SLOW_LIBS = $(shell $(SLICE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
SLICE_FAST_LIBS = $(shell $(SLICE_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
SLICE_CLOCK_REPORT = $(SLICE_PYTHON_ODB) checks/clock_tree.py

$(SLICE_REPORTS)/clock_tree_%.txt: $(SLICE_ROUTED) checks/clock_tree.py
	status=0; for corner in slow fast; do \
		libs="$(SLICE_SLOW_LIBS)"; test $$corner = fast && libs="$(SLICE_FAST_LIBS)"; \
		$(SLICE_CLOCK_REPORT) $(SLICE_ROUTED) --corner $$corner --sdc constraints/depth_slice/$*.sdc \
			--spef $(SLICE_SPEF) $$(printf -- "--liberty %s " $$libs) $(SLICE_CLOCK_LIMITS) || status=1; \
	done > $@.log 2>&1; grep "^clock_tree" $@.log | grep -v "macro .*arrival"; exit $$status
	mv $@.log $@

$(SLICE_REPORTS)/clock_tree_cts.txt: $(SLICE_RESULTS)/4_cts.odb checks/clock_tree.py
	status=0; for corner in slow fast; do \
		libs="$(SLICE_SLOW_LIBS)"; test $$corner = fast && libs="$(SLICE_FAST_LIBS)"; \
		$(SLICE_CLOCK_REPORT) $< --corner $$corner --sdc constraints/depth_slice/func.sdc \
			--rc-script $(FLOW_HOME)/platforms/asap7/setRC.tcl $$(printf -- "--liberty %s " $$libs) \
			$(SLICE_CLOCK_LIMITS) || status=1; \
	done > $@.log 2>&1; grep "^clock_tree" $@.log | grep -v "macro .*arrival"; exit $$status
	mv $@.log $@

# The report is shown failing on a copy of the tree with one port register
# moved behind a chain of buffers and one bank clock pin left open, and on a
# resistance script that does not exist.
.PHONY: clock-report-cases
clock-report-cases: $(SLICE_RESULTS)/4_cts.odb
	BREAK_INPUT=$< BREAK_OUTPUT=$(SLICE_RESULTS)/broken_clock.odb $(SLICE_OPENROAD) $(SLICE_CASES)/break_clock.tcl
	$(SLICE_EXPECT) "clock_tree FAIL" "port register" "gets no clock" -- \
		$(SLICE_CLOCK_REPORT) $(SLICE_RESULTS)/broken_clock.odb --corner slow --sdc constraints/depth_slice/func.sdc \
		--rc-script $(FLOW_HOME)/platforms/asap7/setRC.tcl $(foreach lib,$(SLICE_SLOW_LIBS),--liberty $(lib)) \
		$(SLICE_CLOCK_LIMITS)
	$(SLICE_EXPECT) "clock_tree FAIL: source" -- \
		$(SLICE_CLOCK_REPORT) $< --corner slow --sdc constraints/depth_slice/func.sdc \
		--rc-script $(SLICE_CASES)/absent_rc.tcl $(foreach lib,$(SLICE_SLOW_LIBS),--liberty $(lib)) \
		$(SLICE_CLOCK_LIMITS)

# VIEWS
# From the routed slice. Each Liberty corner and mode is written in a session
# of its own, because with several corners loaded every view gets the slow
# corner's clock-to-output.
SLICE_ROUTED_VIEWS := $(SLICE_VIEWS)/depth_slice.lef $(SLICE_VIEWS)/depth_slice_slow.lib \
	$(SLICE_VIEWS)/depth_slice_typ.lib $(SLICE_VIEWS)/depth_slice_fast.lib \
	$(SLICE_VIEWS)/depth_slice.v $(SLICE_VIEWS)/depth_slice.spef $(SLICE_VIEWS)/depth_slice.gds

$(SLICE_VIEWS)/depth_slice.lef: $(SLICE_ROUTED) $(SLICE_STAMPS)/routed_views
	mkdir -p $(@D)
	VIEW_ODB=$(CURDIR)/$(SLICE_ROUTED) VIEW_LEF=$(CURDIR)/$@ \
		$(SLICE_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_lef > /dev/null

$(SLICE_VIEWS)/depth_slice_%.lib: $(SLICE_ROUTED) $(SLICE_STAMPS)/routed_views
	$(call mode_views,depth_slice,$*,$@,VIEW_ODB=$(CURDIR)/$(SLICE_ROUTED) VIEW_SPEF=$(CURDIR)/$(SLICE_SPEF),$(SLICE_RUN),views_)
	$(call scan_arcs,depth_slice,$@)

$(SLICE_VIEWS)/depth_slice.v: $(SLICE_ROUTED)
	mkdir -p $(@D)
	cp $(SLICE_RESULTS)/6_final.v $@

$(SLICE_VIEWS)/depth_slice.spef: $(SLICE_ROUTED)
	mkdir -p $(@D)
	cp $(SLICE_SPEF) $@

$(SLICE_VIEWS)/depth_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# SIGN-OFF
# A run empties its folder first, so a run of a few checks takes a folder
# of its own (make slice-signoff SIGNOFF_ONLY=routing gives signoff_slice_routing).
SIGNOFF_ONLY ?=
SLICE_SIGNOFF_OUT = build/signoff_slice$(if $(SIGNOFF_ONLY),_$(subst $(comma),_,$(SIGNOFF_ONLY)))
comma := ,

.PHONY: slice-signoff
slice-signoff: $(SLICE_ROUTED) $(SLICE_RESULTS)/6_final.gds
	signoff run signoff/depth_slice.toml -j $(SLICE_THREADS) --out $(SLICE_SIGNOFF_OUT) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
		2>&1 | tee $(SLICE_SIGNOFF_OUT).log

# TARGETS
.PHONY: slice-cts slice-grt slice-route slice-final slice-views slice-clock-report
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_ROUTED) $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL_REPORTS) $(SLICE_WORK)/depth_slice_routed.png
slice-views: $(SLICE_ROUTED_VIEWS)
slice-clock-report: $(SLICE_REPORTS)/clock_tree_func.txt
