# GEOMETRY
# The final revision keeps the base's outlines, pins and slice placements.
# The databases are named by absolute path, so make takes them as they stand
# and never starts a flow stage for them, and a missing one stops the compare.
GEOMETRY_WORK := build/geometry
GEOMETRY_COMPARE := openroad -no_splash -no_init -threads 1 -exit -python checks/geometry.py
GEOMETRY_SLICE_BASE ?= $(CURDIR)/build/depth_slice/base/results/asap7/depth_slice/base/6_final.odb
GEOMETRY_SLICE_FINAL ?= $(CURDIR)/build/depth_slice/final/results/asap7/depth_slice/base/6_final.odb
GEOMETRY_TOP_BASE ?= $(CURDIR)/build/depth_merge/base/results/asap7/depth_merge/base/6_final.odb
GEOMETRY_TOP_FINAL ?= $(CURDIR)/build/depth_merge/final/results/asap7/depth_merge/base/6_final.odb

$(GEOMETRY_WORK)/depth_slice.txt: $(GEOMETRY_SLICE_BASE) $(GEOMETRY_SLICE_FINAL) checks/geometry.py checks/layout.py
	mkdir -p $(@D)
	status=0; $(GEOMETRY_COMPARE) $(GEOMETRY_SLICE_BASE) $(GEOMETRY_SLICE_FINAL) > $@.log 2>&1 || status=1; \
		grep "^geometry" $@.log; exit $$status
	mv $@.log $@

$(GEOMETRY_WORK)/depth_merge.txt: $(GEOMETRY_TOP_BASE) $(GEOMETRY_TOP_FINAL) checks/geometry.py checks/layout.py
	mkdir -p $(@D)
	status=0; $(GEOMETRY_COMPARE) $(GEOMETRY_TOP_BASE) $(GEOMETRY_TOP_FINAL) --block depth_slice > $@.log 2>&1 || status=1; \
		grep "^geometry" $@.log; exit $$status
	mv $@.log $@

# BAD INPUTS
# The base slice must match itself. A copy with one pin moved by a track, and
# a database that does not exist, must fail.
.PHONY: geometry geometry-cases
geometry: $(GEOMETRY_WORK)/depth_slice.txt $(GEOMETRY_WORK)/depth_merge.txt

geometry-cases: $(GEOMETRY_SLICE_BASE)
	mkdir -p $(GEOMETRY_WORK)
	$(GEOMETRY_COMPARE) $< $< | grep "^geometry"
	BREAK_INPUT=$< BREAK_OUTPUT=$(CURDIR)/$(GEOMETRY_WORK)/moved_pin.odb \
		openroad -no_splash -no_init -exit $(SLICE_CASES)/move_pin.tcl > $(GEOMETRY_WORK)/moved_pin.log
	$(SLICE_EXPECT) "pin cmd_take[0] lost its shape" "pin cmd_take[0] has a new shape" -- \
		$(GEOMETRY_COMPARE) $< $(GEOMETRY_WORK)/moved_pin.odb
	$(SLICE_EXPECT) "cannot read" -- $(GEOMETRY_COMPARE) $< $(GEOMETRY_WORK)/absent.odb
