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

# The stage takes hours, and a run that stops in it takes up again after
# the last step that it finished, if the stage's inputs are the same.
# TOP_ECO_STAMP is the stage's stamp, the hash of every input that make
# names for it; the progress file starts with it and lists each finished
# step with the layout that it left as $input. Each step is a function of
# the files before it at the pinned thread counts, so a run taken up again
# writes what one run would. A step that stopped part way is run again from
# its start, and every file that it writes is written again.
stamp=$(cat "${TOP_ECO_STAMP:?the stage stamp TOP_ECO_STAMP is not set}")
progress=$build/6_final_progress.txt
if [ -f "$progress" ] && [ "$(head -n 1 "$progress")" = "stamp $stamp" ]; then
  echo "taken up again after $(grep -c '^done ' "$progress") finished steps on the same inputs"
else
  rm -f "$build"/5_4_eco_round*.* "$build"/5_4_eco_finish*.* "$build"/5_4_eco_patch*.tcl \
        "$build"/5_4_eco_*_reroute.tcl "$build"/5_3_fill_reroute.tcl "$build"/5_3_balance*.* \
        "$build"/5_3_fill.v "$build"/5_3_fill_columns.tcl "$build"/5_3_fill_rerouted.* \
        "$build"/6_final_step_*.out "$progress"
  echo "stamp $stamp" > "$progress"
fi

# step NAME FUNCTION: runs FUNCTION unless the progress file lists NAME as
# finished, and prints what it printed then or now; $input is the layout
# that it left. A step that fails prints its output before the stage stops.
step_out=
trap '[ -z "$step_out" ] || cat "$step_out"' EXIT
step() {
  local name=$1 done_line
  shift
  done_line=$(grep -m 1 "^done $name " "$progress" || true)
  if [ -n "$done_line" ]; then
    input=${done_line##* }
  else
    step_out=$build/6_final_step_$name.out
    "$@" > "$step_out"
    step_out=
    echo "done $name $input" >> "$progress"
  fi
  cat "$build/6_final_step_$name.out"
}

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
step check_5_3_fill connected 5_3_fill

# The delay lines are balanced against the lanes' flops in flat timing at
# SS before any repair, by flavour swaps that keep every wire
# (flow/top/balance.tcl). The rounds then repair the top on that layout.
balance() {
  TOP_BALANCE_IN=$input $openroad flow/top/balance_columns.tcl > "$build/logs/5_3_balance_columns.log" 2>&1
  TOP_BALANCE_IN=$input TOP_BALANCE_LANE=$TOP_BALANCE_LANE TOP_BALANCE_PATCH=5_3_balance_patch.tcl \
    sta -no_init -no_splash -exit flow/top/balance.tcl > "$build/logs/5_3_balance.log" 2>&1
  grep -E '^balance' "$build/logs/5_3_balance.log"
}
balance_route() {
  TOP_ECO_IN=$input TOP_ECO_PATCH=5_3_balance_patch.tcl TOP_ECO_OUT=5_3_balance \
    $openroad flow/top/eco_route.tcl > "$build/logs/5_3_balance_route.log" 2>&1
  connected 5_3_balance
}
step balance balance
if grep -q '^eco_swap ' "$build/5_3_balance_patch.tcl"; then
  step balance_route balance_route
fi

eco_session() {
  TOP_ECO_IN=$input TOP_ECO_PATCH=$2 \
    $openroad flow/top/eco.tcl > "$build/logs/5_4_eco_$1.log" 2>&1
  grep -E '^ECO (input|patch)' "$build/logs/5_4_eco_$1.log" | sed "s/^/round $1: /"
}
eco_round_route() {
  TOP_ECO_IN=$input TOP_ECO_PATCH=$2 TOP_ECO_OUT=$3 \
    $openroad flow/top/eco_route.tcl > "$build/logs/6_final_$1.log" 2>&1
  connected "$3"
}

# Each round is timed afresh on the previous round's extraction. On top-r14
# the patch's route took 15 ps of hold from pbus_in[235], whose unchanged
# path the ECO's session had timed at +5.0 ps.
for round in $(seq 1 "$rounds"); do
  patch=5_4_eco_patch_$round.tcl
  output=5_4_eco_round$round
  step "eco_$round" eco_session "$round" "$patch"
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
  step "route_$round" eco_round_route "$round" "$patch" "$output"
done

# Flavour swaps for the last misses, timed exactly and applied without
# routing
finish() {
  TOP_ECO_IN=$input TOP_ECO_PATCH=5_4_eco_patch_finish.tcl \
    $openroad flow/top/eco_finish.tcl > "$build/logs/5_4_eco_finish.log" 2>&1
  grep -E '^finishing swaps' "$build/logs/5_4_eco_finish.log"
}
finish_route() {
  TOP_ECO_IN=$input TOP_ECO_PATCH=5_4_eco_patch_finish.tcl TOP_ECO_OUT=5_4_eco_finish \
    $openroad flow/top/eco_route.tcl > "$build/logs/6_final_finish.log" 2>&1
  connected 5_4_eco_finish
}
step finish finish
step finish_route finish_route

# The finished layout is the final top
for suffix in odb def spef; do
  cp "$build/$input.$suffix" "$build/6_final.$suffix.partial"
done
cp "$build/$input.v" "$build/pcl_final.v"
for suffix in def spef odb; do
  mv "$build/6_final.$suffix.partial" "$build/6_final.$suffix"
done
echo "final top from $input"
