#!/bin/sh
# Fairness ECO bench

set -u
root=${1:-build/eco}
revision=${2:-eco}
tests=${3:-fairness}
out=${4:-build/eco/bench}
expect=${5:-pass}
design=designs/skew_partitioner.json
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
buffer_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
probe=tests/cases/fairness_probe.sv

# Check the inputs
for file in "$design" "$probe" "$cell_model" "$buffer_model" "$root/rtl/sketch/accept_logic.sv"; do
  if [ ! -f "$file" ]; then
    echo "eco_bench: FAIL $file is missing (run from the project's root)"
    exit 1
  fi
done
case "$expect" in
  pass|fail) ;;
  *) echo "eco_bench: FAIL the last argument is pass or fail, not $expect"; exit 1 ;;
esac
mkdir -p "$out"

# List the design's files under the given root, the macro models and the bench's files
if ! sources=$(python3 - "$design" "$root" <<'EOF'
import glob
import json
import os
import sys

with open(sys.argv[1]) as design_file:
    design = json.load(design_file)
sources = []
patterns = [os.path.join(sys.argv[2], pattern) for pattern in design["files"]]
patterns += ["macros/*.v"] + design["bench"]["files"]
for pattern in patterns:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"no file matches {pattern}")
    sources += [path for path in matches if path not in sources]
print(" ".join(sources))
EOF
); then
  echo "eco_bench: FAIL the file list of $design cannot be read"
  exit 1
fi
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Build the bench under the probe top with the sign-off bench's settings
# An outer make's job server is kept away from the build.
echo "eco_bench: building $root/rtl with Verilator, 2 threads, log $out/build.log"
rm -rf "$out/obj"
if ! MAKEFLAGS= timeout 2400 verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module fairness_probe --Mdir "$out/obj" -o bench \
    $sources "$cell_model" "$buffer_model" "$probe" > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -20
  echo "eco_bench: FAIL build error or time-out, see $out/build.log"
  exit 1
fi
if [ ! -x "$out/obj/bench" ]; then
  echo "eco_bench: FAIL the build made no program, see $out/build.log"
  exit 1
fi

# Run each test with the revision's expectations
# The error limit lets a failing run reach its report of the accept checks.
passed=0
failed=0
differ=0
for test in $(echo "$tests" | tr ',' ' '); do
  log=$out/$test.log
  echo "eco_bench: running +test=$test +revision=$revision, log $log"
  timeout 900 "$out/obj/bench" +verilator+seed+1 +verilator+error+limit+100 "+test=$test" +seed=1 "+revision=$revision" \
    "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  grep -E "fairness: |^FIGURE " "$log"
  count=$(sed -n 's/.*cycles checked against the .* rule, \([0-9]*\) accepts differ from it.*/\1/p' "$log")
  if [ -n "$count" ] && [ "$count" -gt 0 ]; then
    differ=$((differ + 1))
  fi
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS$" "$log"; then
    echo "eco_bench: $test passed"
    passed=$((passed + 1))
  else
    grep "%Error" "$log" | head -5
    echo "eco_bench: $test failed (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

# Verdict
if [ "$expect" = fail ]; then
  if [ "$passed" -eq 0 ] && [ "$differ" -gt 0 ]; then
    echo "eco_bench: PASS the $revision rule's check failed on $root/rtl, as it must"
    exit 0
  fi
  echo "eco_bench: FAIL the $revision rule's check did not fail on $root/rtl ($passed passed, $differ with differing accepts)"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "eco_bench: FAIL $failed of $((passed + failed)) runs failed on $root/rtl with the $revision rule"
  exit 1
fi
echo "eco_bench: PASS $passed runs on $root/rtl with the $revision rule"
