#!/usr/bin/env bash
# Both levels of both revisions to GDS, sign-off of each, then the project's
# own checks on each revision. Every step runs, and the summary counts them.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  # A level is signed off only on SIGNOFF PASS; OPEN exits 0 too.
  if "$@" >"$log" 2>&1 && { [[ $name != *_signoff ]] || grep -q "^SIGNOFF PASS" "$log"; }; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -h "^SIGNOFF " "$log" | sed 's/^/   /' || true
}

slice_results=build/depth_slice/base/results/asap7/depth_slice/base
top_results=build/depth_merge/base/results/asap7/depth_merge/base
final_slice_results=build/depth_slice/final/results/asap7/depth_slice/base
final_top_results=build/depth_merge/final/results/asap7/depth_merge/base

# SLICE
step slice_signoff make slice-signoff
step slice_views make slice-views
step slice_clock make slice-clock-report

# TOP
step top_final make top-final
step top_checks make top-checks top-clock-rule
step top_signoff signoff run signoff/depth_merge.toml --out build/signoff_top

# FINAL REVISION
# The slice as an ECO on the base's routed slice, and the top as the base's
# routed top with the final slice's views.
step final_slice make slice-final-eco
step final_slice_signoff signoff run signoff/depth_slice_final.toml --out build/signoff_slice_final
step final_top make top-final-eco
step final_top_signoff signoff run signoff/depth_merge_final.toml --out build/signoff_top_final
step geometry make geometry
# M1 to M3 gaps at every edge length over each whole layout, which
# sign-off's deck and its windows leave out, and that check on a slice with
# one gap added.
step metal_spacing make metal-spacing
step metal_spacing_case make metal-spacing-layout-case

# OWN CHECKS
# Scan shift, four-state reset and flat timing on each revision's databases,
# and the SLVT share of every level of both.
step scan_shift make scan-shift VERIFY_SLICE_ODB="$slice_results/6_final.odb" VERIFY_TOP_ODB="$top_results/6_final.odb"
step xprop make xprop VERIFY_SLICE_ODB="$slice_results/6_final.odb" VERIFY_TOP_ODB="$top_results/6_final.odb"
step flat_timing make flat-timing
step scan_shift_final make scan-shift VERIFY_WORK=build/verif_final \
  VERIFY_SLICE_ODB="$final_slice_results/6_final.odb" VERIFY_TOP_ODB="$final_top_results/6_final.odb"
step xprop_final make xprop VERIFY_WORK=build/verif_final \
  VERIFY_SLICE_ODB="$final_slice_results/6_final.odb" VERIFY_TOP_ODB="$final_top_results/6_final.odb" \
  VERIFY_SLICE_SYNTH="$final_slice_results/1_2_yosys.v" VERIFY_TOP_SYNTH="$final_top_results/1_2_yosys.v"
step flat_timing_final make flat-timing FLAT_WORK=build/flat_final \
  FLAT_SLICE_RUN=build/signoff_slice_final FLAT_TOP_RUN=build/signoff_top_final
step vt_share make vt-share

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
