#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift bench on the routed lane and broken copies
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../../.." || exit 2

LANE_BUILD=${LANE_BUILD:-build/pcl_lane}
LANE_CHAINS=${LANE_CHAINS:-$LANE_BUILD/scan_chains.txt}
work=${SCAN_CASE_BUILD:-build/scan_cases}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# One case: its name, pass or fail, the line a failure must print, and the
# extra environment of the bench
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  env "$@" SCAN_BUILD=$work/$name LANE_BUILD=$LANE_BUILD LANE_CHAINS=$LANE_CHAINS \
    bash tests/scan/run.sh lane > "$log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ "$status" -eq 0 ]; } ||
     { [ "$want" = fail ] && [ "$status" -eq 1 ] && grep -qF -- "$pattern" "$log"; }; then
    passed=$((passed + 1))
    echo "ok      $name"
  else
    failed=$((failed + 1))
    echo "WRONG   $name: expected $want${pattern:+ ($pattern)}, exit $status"
  fi
  grep -E '^(SCAN|chain [0-9]+:)' "$log" | sed 's/^/        /'
}

flop_at() {
  awk -v chain="$1" -v position="$2" '$1 == chain && $2 == position { print $3 }' "$LANE_CHAINS"
}

# ----------------------------------------------------------------------------
# Routed lane as written
# ----------------------------------------------------------------------------

expect routed pass "" SCAN_LANE_ODB=${SCAN_LANE_ODB:-$LANE_BUILD/6_final.odb}
netlist=$work/routed/lane/pcl_lane_scan.v
if [ ! -s "$netlist" ]; then
  echo "WRONG   broken cases: no routed netlist in $netlist"
  echo "${passed} passed, $((failed + 1)) failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# One fault a copy
# ----------------------------------------------------------------------------

# A flop that captures D or an open SI breaks its chain from that flop on.
# A clock gate without its test enable stops every flop behind it, because
# the bench holds the functional enable off.
flop_se=$(flop_at 5 100)
flop_si=$(flop_at 11 200)
gate=$(grep -m 1 -oE '^ *ICG\w+ +(\\\S+|\w+)' "$netlist" | awk '{ sub(/^\\/, "", $2); print $2 }')
breaker="python3 tests/cases/scan/break_netlist.py $netlist"

$breaker "$work/se_tied.v" tie-se "$flop_se" > "$work/break_se.log" 2>&1
expect se_tied fail "lowest at position 100" SCAN_LANE_NETLIST=$work/se_tied.v

$breaker "$work/si_cut.v" cut-si "$flop_si" > "$work/break_si.log" 2>&1
expect si_cut fail "lowest at position 200" SCAN_LANE_NETLIST=$work/si_cut.v

$breaker "$work/gate_se_tied.v" tie-se "$gate" > "$work/break_gate.log" 2>&1
expect gate_se_tied fail "SCAN FAIL chain" SCAN_LANE_NETLIST=$work/gate_se_tied.v

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
