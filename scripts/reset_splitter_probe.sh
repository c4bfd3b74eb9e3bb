#!/bin/sh
# Core reset skew probe

set -u
out=${1:-build/reset_splitter_probe}
commit=${2:-}
design=designs/skew_partitioner.json
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
buffer_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
probe=tests/cases/reset_splitter_probe.sv

# Check the inputs
for file in "$design" "$probe" "$cell_model" "$buffer_model"; do
  if [ ! -f "$file" ]; then
    echo "reset_splitter_probe: FAIL $file is missing (run from the project's root)"
    exit 1
  fi
done
mkdir -p "$out"

# Take rtl/ and macros/ of the given commit, else of the working tree
rtl_root=.
if [ -n "$commit" ]; then
  if ! git rev-parse --verify --quiet "$commit^{commit}" > /dev/null; then
    echo "reset_splitter_probe: FAIL commit $commit not found"
    exit 1
  fi
  rtl_root=$out/rtl_$commit
  echo "reset_splitter_probe: exporting rtl and macros of $commit to $rtl_root"
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  git archive "$commit" rtl macros | tar -x -C "$rtl_root"
  if [ ! -d "$rtl_root/rtl" ] || [ ! -d "$rtl_root/macros" ]; then
    echo "reset_splitter_probe: FAIL git archive of $commit gave no rtl and macros"
    exit 1
  fi
fi

# List the design's files, the macro models and the bench's files
if ! sources=$(python3 - "$design" "$rtl_root" <<'EOF'
import glob
import json
import os
import sys

with open(sys.argv[1]) as design_file:
    design = json.load(design_file)
sources = []
patterns = [os.path.join(sys.argv[2], pattern) for pattern in design["files"] + ["macros/*.v"]]
patterns += design["bench"]["files"]
for pattern in patterns:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"no file matches {pattern}")
    sources += [path for path in matches if path not in sources]
print(" ".join(sources))
EOF
); then
  echo "reset_splitter_probe: FAIL the file list of $design cannot be read"
  exit 1
fi
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Build the bench under the probe top with the sign-off bench's settings
# An outer make's job server is kept away from the build.
echo "reset_splitter_probe: building with Verilator, 4 threads, log $out/build.log"
rm -rf "$out/obj"
if ! MAKEFLAGS= timeout 2400 verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module reset_splitter_probe --Mdir "$out/obj" -o probe \
    $sources "$cell_model" "$buffer_model" "$probe" > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -20
  echo "reset_splitter_probe: FAIL build error or time-out, see $out/build.log"
  exit 1
fi
if [ ! -x "$out/obj/probe" ]; then
  echo "reset_splitter_probe: FAIL the build made no program, see $out/build.log"
  exit 1
fi

# Run the test with the skew applied
echo "reset_splitter_probe: running +test=reset_splitter, log $out/simulation.log"
timeout 300 "$out/obj/probe" +verilator+seed+1 +test=reset_splitter +seed=1 "+period_ns=$period_ns" \
  > "$out/simulation.log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "reset_splitter_probe: FAIL the run ran past 300 s, see $out/simulation.log"
  exit 1
fi

# Expect the bench's pass line and the probe's count of skewed resets
grep "reset_splitter: skew" "$out/simulation.log"
grep "reset_splitter_probe:" "$out/simulation.log"
if grep -q "%Error" "$out/simulation.log" || grep -q "^BENCH FAIL$" "$out/simulation.log"; then
  grep "%Error" "$out/simulation.log" | head -20
  echo "reset_splitter_probe: FAIL the bench failed (exit $status), see $out/simulation.log"
  exit 1
fi
if ! grep -q "^BENCH PASS$" "$out/simulation.log" || [ "$status" -ne 0 ]; then
  tail -5 "$out/simulation.log"
  echo "reset_splitter_probe: FAIL the bench did not reach its end (exit $status), see $out/simulation.log"
  exit 1
fi
if ! grep -q "reset_splitter_probe: [1-9][0-9]* core resets reached the skewed partitions late, 0 did not" \
    "$out/simulation.log"; then
  echo "reset_splitter_probe: FAIL the skew did not reach the partitions, see $out/simulation.log"
  exit 1
fi
echo "reset_splitter_probe: PASS every splitter write that met a skewed core reset ended as its response says"
