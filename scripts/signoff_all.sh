#!/usr/bin/env bash
# Sign-off of every level

set -u
out=${SIGNOFF_OUT:-build/signoff_all}
jobs=${SIGNOFF_JOBS:-4}
# With SIGNOFF_RECORD=1 each level's figures go to runs/signoff.csv
record_flag=${SIGNOFF_RECORD:+--record}
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failures=0

# Record one step's result
record() {
  local name=$1 status=$2 detail=$3
  printf '%-28s %-5s %s\n' "$name" "$status" "$detail" | tee -a "$summary"
  if [ "$status" != PASS ]; then
    failures=$((failures + 1))
  fi
}

# Run one step, logging its output
step() {
  local name=$1
  shift
  echo "signoff_all: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    record "$name" PASS "$(tail -1 "$out/$name.log")"
  else
    record "$name" FAIL "$(tail -1 "$out/$name.log")"
  fi
}

# Build every level to GDS
for level in lane_partition sketch_partition skew_partitioner; do
  step "build_$level" make "final-$level"
done
for level in lane_partition sketch_partition; do
  step "views_$level" make "views-$level"
done

# Run the sign-off command on each level
for level in lane_partition sketch_partition skew_partitioner; do
  echo "signoff_all: signoff $level"
  signoff run "signoff/$level.toml" -j "$jobs" $record_flag --out "$out/$level" > "$out/signoff_$level.log" 2>&1
  verdict=$(grep -E '^SIGNOFF ' "$out/signoff_$level.log" | tail -1)
  case $verdict in
    "SIGNOFF PASS"*) record "signoff_$level" PASS "$verdict" ;;
    *) record "signoff_$level" FAIL "${verdict:-no verdict, see $out/signoff_$level.log}" ;;
  esac
done

# Build the fairness ECO revision and run the sign-off command on it
step eco_synth make eco-synth
step eco_views_sketch_partition make eco-views
step eco_build_skew_partitioner make eco-top-gds
for level in sketch_partition skew_partitioner; do
  echo "signoff_all: signoff ${level}_eco"
  signoff run "signoff/${level}_eco.toml" -j "$jobs" $record_flag --out "$out/${level}_eco" \
    > "$out/signoff_${level}_eco.log" 2>&1
  verdict=$(grep -E '^SIGNOFF ' "$out/signoff_${level}_eco.log" | tail -1)
  case $verdict in
    "SIGNOFF PASS"*) record "signoff_${level}_eco" PASS "$verdict" ;;
    *) record "signoff_${level}_eco" FAIL "${verdict:-no verdict, see $out/signoff_${level}_eco.log}" ;;
  esac
done

# Run the project's own checks
step xcheck make xcheck XCHECK_OUT="$out/xcheck"
step scan_shift python3 scripts/scan_shift.py lane_partition sketch_partition skew_partitioner \
  --stage final --out "$out/scan_shift"
step scan_shift_eco python3 scripts/scan_shift.py sketch_partition --stage final \
  --netlist sketch_partition=build/sketch_partition_eco/final.v --out "$out/scan_shift_eco"
step layout_check make -k layout-check
step layout_check_selftest make layout-check-selftest
step flat_timing make flat-timing FLAT_TIMING_OUT="$out/flat_timing"
step flat_timing_eco make flat-timing-eco FLAT_TIMING_ECO_OUT="$out/flat_timing_eco"
step eco_bench make eco-bench ECO_OUT=build/eco
step eco_bench_base make eco-bench-base ECO_OUT=build/eco
step compare_traces make compare-traces COMPARE_TRACES_OUT="$out/compare_traces"
step hot_index_probe make hot-index-probe HOT_INDEX_PROBE_OUT="$out/hot_index_probe"
step ir_partition_feed make ir-partition-feed IR_FEED_OUT="$out/ir_feed" \
  IR_FEED_CELL_POWER="$out/skew_partitioner/power/instances.tsv"
step ir_partition_feed_selftest make ir-partition-feed-selftest IR_FEED_OUT="$out/ir_feed"

echo "signoff_all: $failures failed, summary in $summary"
[ "$failures" -eq 0 ]
