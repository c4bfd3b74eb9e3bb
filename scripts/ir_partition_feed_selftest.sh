#!/bin/bash
# Self-test of the partition feed check

set -u
work=${IR_FEED_OUT:-build/ir_feed/selftest}
database=${IR_FEED_DATABASE:-build/skew_partitioner/final.odb}
openroad="timeout 900 openroad -exit -no_splash -threads 1"
cases=0
failed=0
mkdir -p "$work"

# Alter a copy of the database with a case script
make_case() {
  local name=$1 script=$2
  shift 2
  rm -f "$work/$name.odb"
  if [ ! -f "$database" ] || ! env CASE_INPUT="$database" CASE_OUTPUT="$work/$name.odb" "$@" \
    $openroad "tests/cases/$script" > "$work/$name.case.log" 2>&1; then
    echo "selftest: $name could not be made from $database"
    tail -5 "$work/$name.case.log" 2>/dev/null
    cases=$((cases + 1))
    failed=$((failed + 1))
    return 1
  fi
  grep "^ir_feed_" "$work/$name.case.log" | sed "s/^/selftest: $name: /"
}

# Run the check and compare its verdict
expect() {
  local name=$1 verdict=$2 pattern=$3
  shift 3
  local log="$work/$name.log" status line
  cases=$((cases + 1))
  echo "selftest: $name"
  python3 scripts/ir_partition_feed.py --out "$work/$name" "$@" > "$log" 2>&1
  status=$?
  line=$(grep -m 1 -E "$pattern" "$log")
  if [ -z "$line" ] || { [ "$verdict" = FAIL ] && [ $status -eq 0 ]; } || { [ "$verdict" = PASS ] && [ $status -ne 0 ]; }; then
    echo "selftest: $name UNEXPECTED, wanted $verdict matching '$pattern', exit $status"
    tail -5 "$log"
    failed=$((failed + 1))
  else
    echo "selftest: $name as expected (exit $status): $line"
  fi
}

# Database as built
expect as_built PASS "^ir_partition_feed: PASS" --database "$database" --no-cells

# Inputs that stop the check
expect missing_database FAIL "FAIL database .* not found" --database "$work/missing.odb" --no-cells
expect missing_power FAIL "FAIL no power_mw figure for sketch_partition" --database "$database" --no-cells \
  --power tests/cases/ir_feed_power_missing.csv
expect missing_cell_power FAIL "FAIL cell power table .* not found" --database "$database" \
  --cell-power "$work/missing.tsv"

# Sketch fed through one via of each rail, and through none
make_case single_site ir_feed_single_site.tcl CASE_INSTANCE=u_sketch CASE_KEEP=1 \
  && expect single_site FAIL "^VDD +FAIL .* at u_sketch" --database "$work/single_site.odb" --no-cells
make_case no_site ir_feed_single_site.tcl CASE_INSTANCE=u_sketch CASE_KEEP=0 \
  && expect no_site FAIL "FAIL VDD: no M6 to M7 via site found on u_sketch" --database "$work/no_site.odb" --no-cells

# Mesh joined to M9 at its outer straps only
make_case mesh_vias ir_feed_mesh_vias.tcl \
  && expect mesh_vias FAIL "^VSS +FAIL " --database "$work/mesh_vias.odb" --no-cells

echo "ir_partition_feed_selftest: $cases cases, $failed unexpected"
[ $failed -eq 0 ]
