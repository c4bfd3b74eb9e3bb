#!/bin/bash
# Self-test of the layout check

set -u
work=${CHECK_LAYOUT_WORK:-build/check_layout_selftest}
lane=${CHECK_LAYOUT_LANE:-build/lane_partition/place.odb}
lane_routed=${CHECK_LAYOUT_LANE_ROUTED:-build/lane_partition/grt.odb}
top=${CHECK_LAYOUT_TOP:-build/skew_partitioner/place.odb}
openroad="timeout 900 openroad -exit -no_splash -threads 1"
cases=0
failed=0
mkdir -p "$work"

# Alter a copy of a database with a case script
make_case() {
  local name=$1 input=$2 script=$3
  shift 3
  rm -f "$work/$name.odb"
  if [ ! -f "$input" ] || ! env CASE_INPUT="$input" CASE_OUTPUT="$work/$name.odb" "$@" \
    $openroad "tests/cases/$script" > "$work/$name.case.log" 2>&1; then
    echo "selftest: $name could not be made from $input"
    tail -5 "$work/$name.case.log" 2>/dev/null
    cases=$((cases + 1))
    failed=$((failed + 1))
    return 1
  fi
  grep "^layout_" "$work/$name.case.log" | sed "s/^/selftest: $name: /"
}

# Run the check and compare one item's verdict
expect() {
  local name=$1 level=$2 database=$3 verdict=$4 item=$5
  local log="$work/$name.log" status line
  cases=$((cases + 1))
  CHECK_LEVEL=$level CHECK_DATABASE=$database $openroad scripts/check_layout.tcl > "$log" 2>&1
  status=$?
  line=$(grep -m 1 -E "^$item +$verdict " "$log")
  if [ -z "$line" ] || { [ "$verdict" = FAIL ] && [ $status -eq 0 ]; }; then
    echo "selftest: $name UNEXPECTED, wanted $item $verdict, exit $status"
    grep -E "^$item " "$log" || tail -5 "$log"
    failed=$((failed + 1))
  else
    echo "selftest: $name as expected (exit $status): $line"
  fi
}

# Inputs as built
expect lane_as_built lane_partition "$lane" PASS slvt_share
expect lane_utilization_as_built lane_partition "$lane" PASS utilization
expect lane_pins_as_built lane_partition "$lane" PASS pin_sides
expect lane_supply_as_built lane_partition "$lane" PASS supply_layers
expect top_channels_as_built skew_partitioner "$top" PASS channels
expect top_pins_as_built skew_partitioner "$top" PASS pin_order
expect top_order_as_built skew_partitioner "$top" PASS tuple_order
expect top_mesh_as_built skew_partitioner "$top" PASS supply_layers
expect lane_rails_as_built lane_partition "$lane" PASS rail_vias
expect top_rails_as_built skew_partitioner "$top" PASS rail_vias

# Wires are judged on a detailed-routed database only
expect lane_global_route lane_partition "$lane_routed" FAIL signal_wires
expect lane_global_route_layers lane_partition "$lane_routed" FAIL signal_layers

# Missing inputs
expect missing_database lane_partition "$work/missing.odb" FAIL database
expect unknown_level lane "$lane" FAIL level

# SLVT share just above the limit
make_case slvt_share "$lane" layout_slvt_share.tcl CASE_SHARE=36 \
  && expect slvt_share lane_partition "$work/slvt_share.odb" FAIL slvt_share

# Utilization just above the band
make_case utilization "$lane" layout_utilization.tcl CASE_UTILIZATION=62.5 \
  && expect utilization lane_partition "$work/utilization.odb" FAIL utilization

# Channel just over the limit
make_case channel "$top" layout_channel.tcl CASE_INSTANCE=u_lane3 CASE_SHIFT_UM=1.3 \
  && expect channel skew_partitioner "$work/channel.odb" FAIL channels

# Two tuple bits swapped, and a crossing pin on the wrong edge
make_case pin_swap "$top" layout_pin_swap.tcl "CASE_PINS=in0_key[0] in0_key[1]" \
  && expect pin_swap_order skew_partitioner "$work/pin_swap.odb" FAIL pin_order \
  && expect pin_swap_tuples skew_partitioner "$work/pin_swap.odb" FAIL tuple_order
make_case pin_side "$lane" layout_pin_side.tcl CASE_PIN=accept \
  && expect pin_side lane_partition "$work/pin_side.odb" FAIL pin_sides

# Stand-in wires: clean, above the top layer, on M1 outside and inside a pin, and one net left open
make_case wires "$lane_routed" layout_wires.tcl \
  && expect wires_clean lane_partition "$work/wires.odb" PASS signal_layers \
  && expect wires_routed lane_partition "$work/wires.odb" PASS signal_wires
make_case wires_m7 "$lane_routed" layout_wires.tcl CASE_STRAY=M7 \
  && expect wires_m7 lane_partition "$work/wires_m7.odb" FAIL signal_layers
make_case wires_m1 "$lane_routed" layout_wires.tcl CASE_STRAY=M1 \
  && expect wires_m1 lane_partition "$work/wires_m1.odb" FAIL signal_layers
make_case wires_m1_pin "$lane_routed" layout_wires.tcl CASE_STRAY=M1_PIN \
  && expect wires_m1_pin lane_partition "$work/wires_m1_pin.odb" PASS signal_layers
make_case wires_open "$lane_routed" layout_wires.tcl CASE_UNROUTED=accept \
  && expect wires_open lane_partition "$work/wires_open.odb" FAIL signal_wires

# Supply stripe above a partition, and a top mesh without M9
make_case supply_strap "$lane" layout_supply_strap.tcl CASE_NET=VDD CASE_LAYER=M7 \
  && expect supply_strap lane_partition "$work/supply_strap.odb" FAIL supply_layers
make_case mesh_missing "$top" layout_mesh_missing.tcl CASE_NET=VSS CASE_LAYER=M9 \
  && expect mesh_missing skew_partitioner "$work/mesh_missing.odb" FAIL supply_layers

# A rail without its vias, in a lane and at the top
make_case rail_vias "$lane" layout_rail_vias.tcl CASE_NET=VSS \
  && expect rail_vias lane_partition "$work/rail_vias.odb" FAIL rail_vias
make_case top_rail_vias "$top" layout_rail_vias.tcl CASE_NET=VDD \
  && expect top_rail_vias skew_partitioner "$work/top_rail_vias.odb" FAIL rail_vias

echo "check_layout_selftest: $cases cases, $failed unexpected"
[ $failed -eq 0 ]
