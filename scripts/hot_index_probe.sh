#!/bin/sh
# Hot-index assertion probe

set -u
out=${1:-build/hot_index_probe}
mkdir -p "$out"
sources="rtl/lib/skew_partitioner_pkg.sv rtl/lib/bit_synchronizer.sv rtl/lib/clock_gate.sv rtl/lib/keep_buffer.sv
  rtl/lib/counter_bank_ram.sv rtl/lib/reset_synchronizer.sv $(ls rtl/sketch/*.sv rtl/lane/*.sv rtl/top/*.sv)
  macros/fakeregfile_64x64.v tests/models/ICGx1_ASAP7_75t_R.v tests/models/BUFx2_ASAP7_75t_R.v tests/cases/hot_index_probe_tb.sv"
# Compile the top with the forcing bench
echo "hot_index_probe: compiling"
if ! iverilog -g2012 -s hot_index_probe_tb -o "$out/probe.vvp" $sources > "$out/compile.log" 2>&1; then
  echo "hot_index_probe: FAIL compile error, see $out/compile.log"
  exit 1
fi
# Simulate and expect the assertion's report
echo "hot_index_probe: simulating"
if ! timeout 300 vvp -n "$out/probe.vvp" > "$out/simulation.log" 2>&1; then
  echo "hot_index_probe: FAIL simulator exit or time-out, see $out/simulation.log"
  exit 1
fi
if ! grep -q "hot_index_probe: end of bench" "$out/simulation.log"; then
  echo "hot_index_probe: FAIL the bench did not reach its end"
  exit 1
fi
if grep -q "offers index 45" "$out/simulation.log"; then
  echo "hot_index_probe: FAIL the assertion reported an index without a hit"
  exit 1
fi
if ! grep -q "lane 0 offers index 17, beyond the hot set" "$out/simulation.log"; then
  echo "hot_index_probe: FAIL the assertion did not report the forced index"
  exit 1
fi
echo "hot_index_probe: PASS the assertion reported the forced index:"
grep "beyond the hot set" "$out/simulation.log"
