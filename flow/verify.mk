# VERIFICATION
# Scan shift and four-state reset simulations of both levels, and RTL
# coverage. The layout netlists are written from the databases as they stand,
# so these targets never start a flow stage. Point the databases elsewhere
# with VERIFY_SLICE_ODB and VERIFY_TOP_ODB (for example at 6_final.odb).
VERIFY_WORK := build/verif3
VERIFY_THREADS := 2
VERIFY_SLICE_ODB ?= $(SLICE_RESULTS)/3_place.odb
VERIFY_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
VERIFY_SLICE_SYNTH ?= $(SLICE_RESULTS)/1_2_yosys.v
VERIFY_TOP_SYNTH ?= $(TOP_RESULTS)/1_2_yosys.v
VERIFY_CELLS := $(VERIFY_WORK)/cells.v
VERIFY_MODELS := $(VERIFY_CELLS) sim/fakeregfile_64x64.sv sim/fakeram7_64x256.sv
VERIFY_OPENROAD := openroad -no_splash -no_init -threads $(VERIFY_THREADS) -exit
VERIFY_CASES := tests/cases/verify
VERIFY_EXPECT := $(PYTHON) tests/cases/flow_checks/expect_failure.py

# CELL MODELS
$(VERIFY_CELLS): verify/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) verify/cell_models.py $@

# LAYOUT NETLISTS AND TRACED CHAINS
# Rewritten on every run, because the databases come from outside this file.
define verify_layout
$(VERIFY_WORK)/$(1)/layout.v: FORCE
	@test -f $(2) || { echo "error: no database $(2)"; exit 1; }
	mkdir -p $$(@D)
	NETLIST_ODB=$(2) NETLIST_VERILOG=$$@ $(VERIFY_OPENROAD) verify/write_netlist.tcl > $$(@D)/layout.log
	$(VERIFY_OPENROAD) -python verify/scan_chains.py $(2) $(VERIFY_WORK)/$(1)/chains.json | grep -v '^\[INFO'
endef

$(eval $(call verify_layout,slice,$(VERIFY_SLICE_ODB)))
$(eval $(call verify_layout,top,$(VERIFY_TOP_ODB)))

# COVERAGE
.PHONY: coverage
coverage:
	signoff run signoff/depth_merge.toml -j $(VERIFY_THREADS) --only coverage --out $(VERIFY_WORK)/coverage

# SCAN SHIFT
# Chain 8 + 8s + k of the top is chain k of slice s.
.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-cases
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(VERIFY_CELLS) $(VERIFY_WORK)/slice/layout.v
	$(PYTHON) verify/scan_shift.py --name slice --top depth_slice --count 8 \
		--chains $(VERIFY_WORK)/slice/chains.json --netlists $(VERIFY_WORK)/slice/layout.v \
		--models $(VERIFY_MODELS) --work $(VERIFY_WORK)/scan_slice | tee $(VERIFY_WORK)/scan_slice.txt

scan-shift-top: $(VERIFY_CELLS) $(VERIFY_WORK)/slice/layout.v $(VERIFY_WORK)/top/layout.v
	$(PYTHON) verify/scan_shift.py --name top --top depth_merge --count 72 --slice-chains-from 8 \
		--chains $(VERIFY_WORK)/top/chains.json --block-chains $(VERIFY_WORK)/slice/chains.json \
		--netlists $(VERIFY_WORK)/top/layout.v $(VERIFY_WORK)/slice/layout.v \
		--models $(VERIFY_MODELS) --work $(VERIFY_WORK)/scan_top | tee $(VERIFY_WORK)/scan_top.txt

# The slice's layout netlist with chain 3 cut and one flop of chain 5 bypassed.
scan-shift-cases: $(VERIFY_CELLS) $(VERIFY_WORK)/slice/layout.v
	mkdir -p $(VERIFY_WORK)/cases
	$(PYTHON) $(VERIFY_CASES)/break_netlist.py $(VERIFY_WORK)/slice/layout.v $(VERIFY_WORK)/cases/slice_broken.v \
		--chains $(VERIFY_WORK)/slice/chains.json --cut 3 100 --bypass 5 200
	$(VERIFY_EXPECT) "never reached scan_out[3]" "shifts, not" "2 of 8 chains failed" -- \
		$(PYTHON) verify/scan_shift.py --name slice-broken --top depth_slice --count 8 \
		--chains $(VERIFY_WORK)/slice/chains.json --netlists $(VERIFY_WORK)/cases/slice_broken.v \
		--models $(VERIFY_MODELS) --work $(VERIFY_WORK)/cases/scan_slice

# FOUR-STATE RESET
# The top's ready and valid outputs must be low from the first edge after
# rst_n falls. The slice's registers take their reset two edges later,
# behind its own two stages, so its outputs are judged from the third edge.
VERIFY_TOP_OUTPUTS := quad0_ready quad1_ready reload_ready pass0_valid pass1_valid writeback_valid
VERIFY_SLICE_OUTPUTS := cmd_credit result_valid reload_credit writeback_valid
VERIFY_XPROP_TOP = $(PYTHON) verify/xprop.py --top depth_merge --outputs $(VERIFY_TOP_OUTPUTS) --judge-from 1 \
	--models $(VERIFY_MODELS)
VERIFY_XPROP_SLICE = $(PYTHON) verify/xprop.py --top depth_slice --outputs $(VERIFY_SLICE_OUTPUTS) --judge-from 3 \
	--models $(VERIFY_MODELS)

.PHONY: xprop xprop-slice xprop-top xprop-cases
xprop: xprop-slice xprop-top

xprop-slice: $(VERIFY_CELLS) $(VERIFY_WORK)/slice/layout.v
	@test -f $(VERIFY_SLICE_SYNTH) || { echo "error: no netlist $(VERIFY_SLICE_SYNTH)"; exit 1; }
	{ status=0; \
		$(VERIFY_XPROP_SLICE) --name slice-synth --netlists $(VERIFY_SLICE_SYNTH) \
			--work $(VERIFY_WORK)/xprop_slice_synth || status=1; \
		$(VERIFY_XPROP_SLICE) --name slice-layout --netlists $(VERIFY_WORK)/slice/layout.v \
			--work $(VERIFY_WORK)/xprop_slice_layout || status=1; \
		exit $$status; } | tee $(VERIFY_WORK)/xprop_slice.txt

xprop-top: $(VERIFY_CELLS) $(VERIFY_WORK)/slice/layout.v $(VERIFY_WORK)/top/layout.v
	@test -f $(VERIFY_TOP_SYNTH) || { echo "error: no netlist $(VERIFY_TOP_SYNTH)"; exit 1; }
	@test -f $(VERIFY_SLICE_SYNTH) || { echo "error: no netlist $(VERIFY_SLICE_SYNTH)"; exit 1; }
	{ status=0; \
		$(VERIFY_XPROP_TOP) --name top-synth --netlists $(VERIFY_TOP_SYNTH) $(VERIFY_SLICE_SYNTH) \
			--work $(VERIFY_WORK)/xprop_top_synth || status=1; \
		$(VERIFY_XPROP_TOP) --name top-layout --netlists $(VERIFY_WORK)/top/layout.v $(VERIFY_WORK)/slice/layout.v \
			--work $(VERIFY_WORK)/xprop_top_layout || status=1; \
		exit $$status; } | tee $(VERIFY_WORK)/xprop_top.txt

# The synthesized slice with the D pin of its first reset stage left open.
xprop-cases: $(VERIFY_CELLS)
	mkdir -p $(VERIFY_WORK)/cases
	$(PYTHON) $(VERIFY_CASES)/break_netlist.py $(VERIFY_SLICE_SYNTH) $(VERIFY_WORK)/cases/slice_unreset.v --unreset
	$(VERIFY_EXPECT) "unknown result_valid" "XPROP FAIL slice-unreset" -- \
		$(VERIFY_XPROP_SLICE) --name slice-unreset --netlists $(VERIFY_WORK)/cases/slice_unreset.v \
		--work $(VERIFY_WORK)/cases/xprop_slice

# BENCH CHECKS
# The top's bench on every run of design.json, with assertions bound into
# every slice's skid buffer, and separately with the reload lane check bound
# into the top. Sign-off's bench stays without them, because its bench may
# not reach inside the design and its netlists have neither module.
BENCH_WORK := build/bench_checks
BENCH_THREADS := 3
BENCH_RUN = $(PYTHON) tb/bench_runs.py --models $(VERIFY_MODELS) --threads $(BENCH_THREADS)
BENCH_BREAK = $(PYTHON) $(VERIFY_CASES)/break_rtl.py

.PHONY: skid-checks reload-checks lanes-checks lanes-cases bench-cases
skid-checks: $(VERIFY_CELLS)
	mkdir -p $(BENCH_WORK)
	$(BENCH_RUN) --name skid --extra tb/skid_checks.sv --work $(BENCH_WORK)/skid | tee $(BENCH_WORK)/skid.txt

reload-checks: $(VERIFY_CELLS)
	mkdir -p $(BENCH_WORK)
	$(BENCH_RUN) --name reload --extra tb/reload_lane_checks.sv --work $(BENCH_WORK)/reload | tee $(BENCH_WORK)/reload.txt

# The slice at the other lane counts that the specification accepts (4 to 8;
# the design builds 8). The RTL is copied with depth_slice's LANES default
# changed, since the top instantiates every slice without an override. Every
# run but latency: that run's expected latencies are those of eight lanes
# (5 + n issue cycles, n counted in groups of eight samples), and fewer lanes
# take more issue cycles by design.
LANES_OTHER := 4 6

lanes-checks: $(VERIFY_CELLS)
	mkdir -p $(BENCH_WORK)
	for lanes in $(LANES_OTHER); do \
		$(BENCH_RUN) --name lanes$$lanes --lanes $$lanes --except latency --work $(BENCH_WORK)/lanes$$lanes || exit 1; \
	done | tee $(BENCH_WORK)/lanes.txt

# The bank rotation of fewer lanes with its group select inverted, so that
# each lane pair reads and writes the banks of the groups not in compare. The
# design's eight lanes never build that code, so only lanes-checks sees it.
lanes-cases: $(VERIFY_CELLS)
	mkdir -p $(BENCH_WORK)/cases
	$(BENCH_BREAK) rotated_group_inverted $(BENCH_WORK)/cases/rotated_group_inverted/rtl
	$(VERIFY_EXPECT) "random_a +seed=1: FAIL" "BENCH CHECKS FAIL rotated_group_inverted" -- \
		$(BENCH_RUN) --name rotated_group_inverted --rtl $(BENCH_WORK)/cases/rotated_group_inverted/rtl --lanes 4 \
		--except latency --work $(BENCH_WORK)/cases/rotated_group_inverted

# Copies of the RTL with one fault each: the reload and writeback word counts
# kept through a reset, which the reset runs must catch, a skid entry opened
# over the head and a seventh command credit, which the skid assertions must
# catch, a summary bound saved one code off, a maximum tree compare that
# keeps the wrong operand and a lane pair active without coverage, which the
# coarse reject and forward parts must catch, two reload lane gates that
# open an edge late, which the reload lane check must catch, and a reload
# merge at half its rate, which the timed reloads of the latency run must
# catch.
bench-cases: $(VERIFY_CELLS)
	mkdir -p $(BENCH_WORK)/cases
	for fault in merge_index_unreset writeback_index_unreset; do \
		$(BENCH_BREAK) $$fault $(BENCH_WORK)/cases/$$fault/rtl; \
		$(VERIFY_EXPECT) "reset_short +seed=7: FAIL" "reset_long +seed=10 +test_mode=1: FAIL" -- \
			$(BENCH_RUN) --name $$fault --rtl $(BENCH_WORK)/cases/$$fault/rtl --runs reset_short reset_long \
			--work $(BENCH_WORK)/cases/$$fault || exit 1; \
	done
	$(BENCH_BREAK) skid_open_head $(BENCH_WORK)/cases/skid_open_head/rtl
	$(VERIFY_EXPECT) "config_order +seed=11: FAIL" "clocked while the count covers" -- \
		$(BENCH_RUN) --name skid_open_head --rtl $(BENCH_WORK)/cases/skid_open_head/rtl --extra tb/skid_checks.sv \
		--runs config_order --work $(BENCH_WORK)/cases/skid_open_head
	$(BENCH_BREAK) credit_seven $(BENCH_WORK)/cases/credit_seven/rtl
	$(VERIFY_EXPECT) "config_order +seed=11: FAIL" "is above its 6 entries" -- \
		$(BENCH_RUN) --name credit_seven --rtl $(BENCH_WORK)/cases/credit_seven/rtl --extra tb/skid_checks.sv \
		--runs config_order --work $(BENCH_WORK)/cases/credit_seven
	$(BENCH_BREAK) store_minimum_bit $(BENCH_WORK)/cases/store_minimum_bit/rtl
	$(VERIFY_EXPECT) "latency: FAIL" "offered after 6 cycles, expected 7" -- \
		$(BENCH_RUN) --name store_minimum_bit --rtl $(BENCH_WORK)/cases/store_minimum_bit/rtl \
		--runs latency --work $(BENCH_WORK)/cases/store_minimum_bit
	$(BENCH_BREAK) maximum_tree_bit $(BENCH_WORK)/cases/maximum_tree_bit/rtl
	$(VERIFY_EXPECT) "compare_functions +seed=8: FAIL" -- \
		$(BENCH_RUN) --name maximum_tree_bit --rtl $(BENCH_WORK)/cases/maximum_tree_bit/rtl \
		--runs compare_functions --work $(BENCH_WORK)/cases/maximum_tree_bit
	$(BENCH_BREAK) pair_active_uncovered $(BENCH_WORK)/cases/pair_active_uncovered/rtl
	$(VERIFY_EXPECT) "same_pixel +seed=4: FAIL" -- \
		$(BENCH_RUN) --name pair_active_uncovered --rtl $(BENCH_WORK)/cases/pair_active_uncovered/rtl \
		--runs same_pixel --work $(BENCH_WORK)/cases/pair_active_uncovered
	$(BENCH_BREAK) lane_gate_late $(BENCH_WORK)/cases/lane_gate_late/rtl
	$(VERIFY_EXPECT) "flush_reload +seed=5: FAIL" "but beat 0 accepted on edge" -- \
		$(BENCH_RUN) --name lane_gate_late --rtl $(BENCH_WORK)/cases/lane_gate_late/rtl \
		--extra tb/reload_lane_checks.sv --runs flush_reload --work $(BENCH_WORK)/cases/lane_gate_late
	$(BENCH_BREAK) lane_ready_late $(BENCH_WORK)/cases/lane_ready_late/rtl
	$(VERIFY_EXPECT) "random_b +seed=2: FAIL" "took reload word" -- \
		$(BENCH_RUN) --name lane_ready_late --rtl $(BENCH_WORK)/cases/lane_ready_late/rtl \
		--extra tb/reload_lane_checks.sv --runs random_b --work $(BENCH_WORK)/cases/lane_ready_late
	$(BENCH_BREAK) merge_half_rate $(BENCH_WORK)/cases/merge_half_rate/rtl
	$(VERIFY_EXPECT) "latency: FAIL" "in 511 cycles, above the 256 expected" -- \
		$(BENCH_RUN) --name merge_half_rate --rtl $(BENCH_WORK)/cases/merge_half_rate/rtl \
		--runs latency --work $(BENCH_WORK)/cases/merge_half_rate
