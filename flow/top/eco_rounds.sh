#!/bin/bash
# ============================================================================
# eco_rounds.sh : top ECO rounds on the routed, extracted top
# ============================================================================

set -euo pipefail

build=$TOP_BUILD
rounds=${TOP_ECO_ROUNDS:-3}
# Setup miss (ps) that the finishing swaps take on, as in eco_finish.tcl
finish_margin=3
openroad="openroad -no_init -no_splash -exit"
input=5_3_fill
rm -f "$build"/5_4_eco_round*.* "$build"/5_4_eco_finish*.* "$build"/5_4_eco_patch*.tcl \
      "$build"/5_4_eco_*_reroute.tcl "$build"/5_3_fill_reroute.tcl "$build"/5_3_balance*.* \
      "$build"/5_3_fill.v "$build"/5_3_fill_columns.tcl

# The detailed router can write a net with a segment missing while its own
# check passes (top-r18: htree_root_net after round 1), so every layout
# that this stage writes is checked for open nets on its extraction. An
# open net loses its wires and is routed again on its guides, twice at
# most; a layout still open stops the stage. Sets $input to the connected
# layout.
connected() {
  local layout=$1 attempt
  for attempt in 1 2 3; do
    if TOP_CHECK_IN=$layout TOP_CHECK_PATCH=${layout}_reroute.tcl \
        $openroad flow/top/check_opens.tcl > "$build/logs/check_opens_$layout.log" 2>&1; then
      grep -E '^no open net' "$build/logs/check_opens_$layout.log"
      input=$layout
      return 0
    fi
    grep -E '^open net' "$build/logs/check_opens_$layout.log" || true
    if ! grep -q '^eco_reroute' "$build/${layout}_reroute.tcl" 2>/dev/null || [ "$attempt" = 3 ] \
       || [ "$layout" = 5_3_fill ]; then
      tail -5 "$build/logs/check_opens_$layout.log"
      echo "open nets in $layout: the ECO stops"
      exit 1
    fi
    TOP_ECO_IN=$layout TOP_ECO_PATCH=${layout}_reroute.tcl TOP_ECO_OUT=${layout}_rerouted \
      $openroad flow/top/eco_route.tcl > "$build/logs/6_final_${layout}_rerouted.log" 2>&1
    echo "$layout: open nets routed again into ${layout}_rerouted"
    layout=${layout}_rerouted
  done
}

# The routed top itself must be connected
connected 5_3_fill

# The delay lines are balanced against the lanes' flops in flat timing at
# SS before any repair, by flavour swaps that keep every wire
# (flow/top/balance.tcl). The rounds then repair the top on that layout.
TOP_BALANCE_IN=$input $openroad flow/top/balance_columns.tcl > "$build/logs/5_3_balance_columns.log" 2>&1
TOP_BALANCE_IN=$input TOP_BALANCE_LANE=$TOP_BALANCE_LANE TOP_BALANCE_PATCH=5_3_balance_patch.tcl \
  sta -no_init -no_splash -exit flow/top/balance.tcl > "$build/logs/5_3_balance.log" 2>&1
grep -E '^balance' "$build/logs/5_3_balance.log"
if grep -q '^eco_swap ' "$build/5_3_balance_patch.tcl"; then
  TOP_ECO_IN=$input TOP_ECO_PATCH=5_3_balance_patch.tcl TOP_ECO_OUT=5_3_balance \
    $openroad flow/top/eco_route.tcl > "$build/logs/5_3_balance_route.log" 2>&1
  connected 5_3_balance
fi

# Each round is timed afresh on the previous round's extraction. On top-r14
# the patch's route took 15 ps of hold from pbus_in[235], whose unchanged
# path the ECO's session had timed at +5.0 ps.
for round in $(seq 1 "$rounds"); do
  patch=5_4_eco_patch_$round.tcl
  output=5_4_eco_round$round
  TOP_ECO_IN=$input TOP_ECO_PATCH=$patch \
    $openroad flow/top/eco.tcl > "$build/logs/5_4_eco_$round.log" 2>&1
  grep -E '^ECO (input|patch)' "$build/logs/5_4_eco_$round.log" | sed "s/^/round $round: /"
  if grep -q 'nothing to repair' "$build/$patch"; then
    break
  fi

  # A routed round costs the nets that it rewires their extracted wires,
  # and their new routes read worse than the session timed them (top-r19:
  # round 3 rewired the 50 loads of net13271 and took setup from -0.9 to
  # -11.6 ps). A swap of a capture register to SLVT keeps every wire and
  # takes about 5 ps of setup time. An input that misses setup by no more
  # than the finishing step's margin, and misses nothing else, is left to
  # that step.
  if awk -v margin="$finish_margin" '
      /^ECO input / {
        if (!match($0, /setup -?[0-9.]+ ps, hold -?[0-9.]+ ps, [0-9]+ slew and [0-9]+ capacitance misses$/)) exit 2
        split(substr($0, RSTART, RLENGTH), f, /[ ,]+/)
        found = 1
        near = (f[2] + 0 >= -margin && f[5] + 0 >= 0 && f[7] + 0 == 0 && f[10] + 0 == 0)
      }
      END { if (!found) exit 2; exit near ? 0 : 1 }' "$build/logs/5_4_eco_$round.log"; then
    echo "round $round: setup within $finish_margin ps and nothing else missed, left to the finishing swaps unrouted"
    break
  elif [ $? -eq 2 ]; then
    echo "round $round: no ECO input line understood in $build/logs/5_4_eco_$round.log"
    exit 1
  fi
  TOP_ECO_IN=$input TOP_ECO_PATCH=$patch TOP_ECO_OUT=$output \
    $openroad flow/top/eco_route.tcl > "$build/logs/6_final_$round.log" 2>&1
  connected "$output"
done

# Flavour swaps for the last misses, timed exactly and applied without
# routing
TOP_ECO_IN=$input TOP_ECO_PATCH=5_4_eco_patch_finish.tcl \
  $openroad flow/top/eco_finish.tcl > "$build/logs/5_4_eco_finish.log" 2>&1
grep -E '^finishing swaps' "$build/logs/5_4_eco_finish.log"
TOP_ECO_IN=$input TOP_ECO_PATCH=5_4_eco_patch_finish.tcl TOP_ECO_OUT=5_4_eco_finish \
  $openroad flow/top/eco_route.tcl > "$build/logs/6_final_finish.log" 2>&1
connected 5_4_eco_finish

# The finished layout is the final top
for suffix in odb def spef; do
  cp "$build/$input.$suffix" "$build/6_final.$suffix.partial"
done
cp "$build/$input.v" "$build/pcl_final.v"
for suffix in def spef odb; do
  mv "$build/6_final.$suffix.partial" "$build/6_final.$suffix"
done
echo "final top from $input"
