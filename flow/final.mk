# FINAL REVISION SOURCES
# The final revision is a copy of the sources with every patch in eco/final
# applied in name order, so that the base RTL stays as frozen. The copy is
# made again from scratch whenever a source or a patch changes. A hunk that
# needs fuzz is rejected, and any reject stops the build. The bench cases
# are written again by the patched generator, not carried in the patch.
FINAL_WORK := build/final
FINAL_SOURCES := $(FINAL_WORK)/src
FINAL_TREES := rtl tb model tests sim verify
FINAL_PATCHES := $(sort $(wildcard eco/final/*.patch))
FINAL_INPUTS = $(shell find $(FINAL_TREES) -type f -not -path "*/__pycache__/*") $(FINAL_PATCHES)

$(FINAL_WORK)/sources.stamp: FORCE
	@$(PYTHON) flow/stamp.py $@ $(FINAL_INPUTS)

$(FINAL_WORK)/sources.done: $(FINAL_WORK)/sources.stamp
	rm -f $@
	rm -rf $(FINAL_SOURCES)
	mkdir -p $(FINAL_SOURCES)
	rsync -a --exclude __pycache__ $(FINAL_TREES) $(FINAL_SOURCES)/
	for patch in $(abspath $(FINAL_PATCHES)); do \
		echo "applying $$patch"; \
		patch -d $(FINAL_SOURCES) -p1 --no-backup-if-mismatch --forward --fuzz=0 \
			-i $$patch < /dev/null || exit 1; \
	done
	cd $(FINAL_SOURCES) && $(PYTHON) model/make_cases.py --revision final --out tests/cases > /dev/null
	touch $@

.PHONY: final-sources
final-sources: $(FINAL_WORK)/sources.done

# FINAL SLICE
include flow/depth_slice/final.mk
