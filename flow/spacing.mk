# METAL SPACING
# M1 to M3 gaps at every edge length, over the whole of each finished layout
# (checks/metal_spacing.py). Sign-off's drc runs the flow's deck on some
# windows of a large die, and that deck drops each spacing marker that
# touches an edge of another length class, so a narrow gap at a wire's tip
# passes it. The layouts are named by absolute path, so make takes them as
# they stand and never starts a flow stage for them; a missing one fails.
SPACING_WORK := build/metal_spacing
# Any Python with the klayout module: $PYTHON_EXE where set, else python3.
SPACING_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
SPACING_CHECK := $(SPACING_PYTHON) checks/metal_spacing.py --threads 4
SPACING_CASES := $(SPACING_PYTHON) tests/cases/flow_checks/spacing_cases.py
SPACING_LAYOUTS := \
	depth_slice=$(CURDIR)/build/depth_slice/base/results/asap7/depth_slice/base/6_final.gds \
	depth_merge=$(CURDIR)/build/depth_merge/base/results/asap7/depth_merge/base/6_final.gds \
	depth_slice_final=$(CURDIR)/build/depth_slice/final/results/asap7/depth_slice/base/6_final.gds \
	depth_merge_final=$(CURDIR)/build/depth_merge/final/results/asap7/depth_merge/base/6_final.gds

.PHONY: metal-spacing metal-spacing-cases metal-spacing-layout-case
metal-spacing:
	mkdir -p $(SPACING_WORK)
	status=0; for entry in $(SPACING_LAYOUTS); do \
		name=$${entry%%=*}; gds=$${entry#*=}; \
		if test -f $$gds; then \
			$(SPACING_CHECK) $$gds --report $(SPACING_WORK)/$$name.gaps > $(SPACING_WORK)/$$name.txt 2>&1 || status=1; \
		else \
			echo "metal_spacing FAIL: no layout $$gds" > $(SPACING_WORK)/$$name.txt; status=1; \
		fi; \
		echo "$$name: $$(tail -n 1 $(SPACING_WORK)/$$name.txt)"; \
		grep -v ": 0 gaps" $(SPACING_WORK)/$$name.txt | grep -v "^metal_spacing \(PASS\|FAIL\)" | sed 's/^/  /' || true; \
	done > $(SPACING_WORK)/summary.txt; cat $(SPACING_WORK)/summary.txt; exit $$status

# BAD INPUTS
# Drawn layouts (tests/cases/flow_checks/spacing_cases.py): with every gap at
# its rule the check passes and measures nothing; with a gap of each class at
# 17 nm (15 nm tip to side) it fails on that class on M1, M2 and M3; with a
# gap 1 nm short of its class's value it fails for side to side (17 nm) and
# passes for the others, counting the gap among the measured ones. The
# flow's deck is run on the drawn layouts too, to show what it leaves out
# (its marker counts are printed, not judged). No layout is needed, so CI
# runs these.
metal-spacing-cases:
	mkdir -p $(SPACING_WORK)/cases
	$(SPACING_CASES) synthetic $(SPACING_WORK)/cases
	$(SPACING_CHECK) $(SPACING_WORK)/cases/at_rule.gds | tee $(SPACING_WORK)/cases/at_rule.txt
	grep -q "^metal_spacing PASS" $(SPACING_WORK)/cases/at_rule.txt
	test $$(grep -c "measured, not judged: S.2 (25 nm) 0; S.3 (27 nm) 0; S.4 (31 nm) 0; S.5 (31 nm) 0; S.6 (20 nm) 0$$" \
		$(SPACING_WORK)/cases/at_rule.txt) = 3
	for rule in S.1 S.2 S.3 S.4 S.5 S.6; do \
		$(SLICE_EXPECT) "M1.$$rule" "M2.$$rule" "M3.$$rule" "metal_spacing FAIL" -- \
			$(SPACING_CHECK) $(SPACING_WORK)/cases/under_$$rule.gds || exit 1; \
	done
	$(SLICE_EXPECT) "M1.S.1 17.0 nm" "M3.S.1 17.0 nm" "metal_spacing FAIL" -- \
		$(SPACING_CHECK) $(SPACING_WORK)/cases/short_S.1.gds
	for rule in S.2 S.3 S.4 S.5 S.6; do \
		$(SPACING_CHECK) $(SPACING_WORK)/cases/short_$$rule.gds > $(SPACING_WORK)/cases/short_$$rule.txt || exit 1; \
		test $$(grep -c "measured, not judged:.* $$rule ([0-9]* nm) 1, narrowest" $(SPACING_WORK)/cases/short_$$rule.txt) = 3 \
			|| { echo "short_$$rule.gds: the gap was not measured on every layer"; exit 1; }; \
		echo "short_$$rule.gds: passes, one gap measured under $$rule on each of M1, M2 and M3"; \
	done
	$(SLICE_EXPECT) "cannot read" -- $(SPACING_CHECK) $(SPACING_WORK)/cases/absent.gds
	sed -n '/<text>/,/<\/text>/p' $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc | sed '1s/.*<text>//; $$d' \
		| $(PYTHON) -c "import sys, html; print(html.unescape(sys.stdin.read()))" > $(SPACING_WORK)/cases/deck.drc
	for case in under_S.1 under_S.2 under_S.3 under_S.4 under_S.5 under_S.6 short_S.1; do \
		klayout -b -r $(SPACING_WORK)/cases/deck.drc -rd in_gds=$(SPACING_WORK)/cases/$$case.gds \
			-rd report_file=$(CURDIR)/$(SPACING_WORK)/cases/deck_$$case.lyrdb > $(SPACING_WORK)/cases/deck_$$case.log 2>&1 \
			|| { echo "the flow's deck did not run on $$case.gds"; exit 1; }; \
		echo "flow deck on $$case.gds: $$(grep -c '<item>' $(SPACING_WORK)/cases/deck_$$case.lyrdb || true) markers"; \
	done | tee $(SPACING_WORK)/cases/deck.txt

# The finished base slice with one M3 bar added 15 nm above a routed wire's
# tip, where nothing else on M3 lies within 100 nm: the check must name that
# gap.
metal-spacing-layout-case: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(SPACING_WORK)/cases
	$(SPACING_CASES) layout $< $(SPACING_WORK)/cases/slice_tip_bar.gds | tee $(SPACING_WORK)/cases/slice_tip_bar.txt
	$(SLICE_EXPECT) "metal_spacing FAIL" -- \
		$(SPACING_CHECK) $(SPACING_WORK)/cases/slice_tip_bar.gds --layers M3 --report $(SPACING_WORK)/cases/slice_tip_bar.gaps
	place=$$(sed -n 's/.* at \(([^)]*)\) um$$/\1/p' $(SPACING_WORK)/cases/slice_tip_bar.txt); \
		grep "^M3.S.2 15.0 25 " $(SPACING_WORK)/cases/slice_tip_bar.gaps | awk '{printf "(%.3f, %.3f)\n", $$4, $$5}' | grep -qxF "$$place" \
		&& echo "caught as expected: M3.S.2 15.0 nm at $$place" || { echo "NOT CAUGHT: no M3.S.2 gap of 15.0 nm at $$place"; exit 1; }
