#!/usr/bin/env bash
# Every CI step runs, and the summary counts them.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# FUNCTION
step model_tests python3 -m pytest -q model
step bench signoff run signoff/depth_merge.toml --only lock,design,bench,mutants --out build/ci/signoff_bench
step coverage make coverage
step bench_checks make skid-checks reload-checks
# The slice at 4 and 6 lanes, and the bank rotation's fault that only they see.
step lane_counts make lanes-checks lanes-cases

# FINAL REVISION
# The patched copy of the sources, its model tests and its bench.
step final_sources make final-sources
step final_model_tests python3 -m pytest -q build/final/src/model
step final_bench signoff run signoff/depth_slice_final.toml --only lock,design,bench --out build/ci/signoff_final_bench

# SLICE THROUGH GLOBAL PLACEMENT
step slice_flow make ci-flow
step slice_early signoff run signoff/depth_slice.toml --early "$(make -s print-slice-gp-odb)" --out build/ci/early_slice

# LAYOUT CHECKS WITHOUT A LAYOUT
# The metal spacing check on drawn layouts: at its rules it passes, 1 nm
# short of each it fails.
step spacing_cases make metal-spacing-cases

# TOP
# The top's synthesis reads trial views of the globally placed slice.
step slice_views make slice-trial-views
step top_synth make top-synth TOP_SLICE_VIEWS="$PWD/build/depth_slice/base/trial_views"
step top_early signoff run signoff/depth_merge.toml -D slice_views=trial_views \
  --early build/depth_merge/base/results/asap7/depth_merge/base/1_2_yosys.v --out build/ci/early_top

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
