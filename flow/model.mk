# MURPHI MODELS
MODEL_DIR := build/model
MODEL_CC := gcc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur --pack-state off

tile_protocol_DEADLOCK := stuck
slice_pipeline_DEADLOCK := off

# Each rejected rule must still produce its counterexample
tile_protocol-fault1_EXPECT := deadlock
tile_protocol-fault2_EXPECT := deadlock
tile_protocol-fault3_EXPECT := every lane holds the same word of one tile
slice_pipeline-fault1_EXPECT := summary minimum is conservative
slice_pipeline-fault2_EXPECT := idle slice matches sequential execution
slice_pipeline-fault3_EXPECT := compare sees the sequential value
slice_pipeline-fault4_EXPECT := compare sees the sequential value

MODEL_NAMES := tile_protocol slice_pipeline
MODEL_FAULTS := tile_protocol-fault1 tile_protocol-fault2 tile_protocol-fault3
MODEL_FAULTS += slice_pipeline-fault1 slice_pipeline-fault2 slice_pipeline-fault3 slice_pipeline-fault4

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass) $(MODEL_FAULTS:%=$(MODEL_DIR)/%.fails)

$(MODEL_DIR)/%.pass: murphi/%.m
	mkdir -p $(MODEL_DIR)
	$(MODEL_RUMUR) --threads 2 --deadlock-detection $($*_DEADLOCK) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log
	touch $@

# A fault run passes when the checker stops on the expected property, never on a time-out
$(MODEL_DIR)/%.fails: $(MODEL_NAMES:%=murphi/%.m)
	mkdir -p $(MODEL_DIR)
	sed 's/^  FAULT : 0;/  FAULT : $(lastword $(subst -fault, ,$*));/' murphi/$(firstword $(subst -fault, ,$*)).m > $(MODEL_DIR)/$*.m
	grep -q '^  FAULT : [1-9];' $(MODEL_DIR)/$*.m
	$(MODEL_RUMUR) --threads 1 --deadlock-detection $($(firstword $(subst -fault, ,$*))_DEADLOCK) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1
	grep -qF "$($*_EXPECT)" $(MODEL_DIR)/$*.log
	grep -A2 "error trace for" $(MODEL_DIR)/$*.log | tail -1
	touch $@
