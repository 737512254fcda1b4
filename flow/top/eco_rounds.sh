#!/bin/bash
# ============================================================================
# eco_rounds.sh : top ECO rounds on the routed, extracted top
# ============================================================================

set -euo pipefail

build=$TOP_BUILD
rounds=${TOP_ECO_ROUNDS:-3}
openroad="openroad -no_init -no_splash -exit"
input=5_3_fill
rm -f "$build"/5_4_eco_round*.* "$build"/5_4_eco_finish.* "$build"/5_4_eco_patch*.tcl

# Each round is timed afresh on the previous round's extraction. On top-r14
# the patch's route took 15 ps of hold from pbus_in[235], whose unchanged
# path the ECO's session had timed at +5.0 ps.
for round in $(seq 1 "$rounds"); do
  patch=5_4_eco_patch_$round.tcl
  output=5_4_eco_round$round
  TOP_ECO_IN=$input TOP_ECO_PATCH=$patch \
    $openroad flow/top/eco.tcl > "$build/logs/5_4_eco_$round.log" 2>&1
  grep -E '^ECO (input|patch)' "$build/logs/5_4_eco_$round.log" | sed "s/^/round $round: /"
  TOP_ECO_IN=$input TOP_ECO_PATCH=$patch TOP_ECO_OUT=$output \
    $openroad flow/top/eco_route.tcl > "$build/logs/6_final_$round.log" 2>&1
  input=$output
  if grep -q 'nothing to repair' "$build/$patch"; then
    break
  fi
done

# Flavour swaps for the last misses, timed exactly and applied without
# routing
TOP_ECO_IN=$input TOP_ECO_PATCH=5_4_eco_patch_finish.tcl \
  $openroad flow/top/eco_finish.tcl > "$build/logs/5_4_eco_finish.log" 2>&1
grep -E '^finishing swaps' "$build/logs/5_4_eco_finish.log"
TOP_ECO_IN=$input TOP_ECO_PATCH=5_4_eco_patch_finish.tcl TOP_ECO_OUT=5_4_eco_finish \
  $openroad flow/top/eco_route.tcl > "$build/logs/6_final_finish.log" 2>&1
input=5_4_eco_finish

# The finished layout is the final top
for suffix in odb def spef; do
  cp "$build/$input.$suffix" "$build/6_final.$suffix.partial"
done
cp "$build/$input.v" "$build/pcl_final.v"
for suffix in def spef odb; do
  mv "$build/6_final.$suffix.partial" "$build/6_final.$suffix"
done
echo "final top from $input"
