#!/usr/bin/env bash
# ============================================================================
# run.sh : the top's open-net check on the routed top and broken copies
# ============================================================================

# Needs a routed top (TOP_BUILD, default build/pcl, with 6_final.odb) and
# the lane views that it was routed with; not part of CI. Each copy is
# extracted again, which takes a few minutes at this size.

set -uo pipefail
cd "$(dirname "$0")/../../.." || exit 2

TOP_BUILD=${TOP_BUILD:-build/pcl}
LANE_VIEWS=${LANE_VIEWS:-build/pcl_lane}
work=${OPEN_CASE_BUILD:-build/open_cases}
openroad="openroad -no_init -no_splash -exit"
rm -rf "$work"
mkdir -p "$work"

for file in "$TOP_BUILD/6_final.odb" "$LANE_VIEWS/pcl_lane_ss.lib"; do
  if [ ! -s "$file" ]; then
    echo "WRONG   no $file"
    exit 1
  fi
done

passed=0
failed=0

# One case: its name, the fault, pass or fail, and the net a failure names
expect() {
  local name=$1 fault=$2 want=$3 net=$4
  local log=$work/$name.log
  OPEN_CASE_IN=$TOP_BUILD/6_final.odb OPEN_CASE_OUT=$work/$name OPEN_CASE=$fault \
    $openroad tests/cases/open_nets/break_layout.tcl > "$work/${name}_break.log" 2>&1 || {
      failed=$((failed + 1))
      echo "WRONG   $name: the copy was not made, see $work/${name}_break.log"
      return
    }
  TOP_BUILD=$work TOP_CHECK_IN=$name TOP_CHECK_PATCH=${name}_reroute.tcl \
    TOP_SDC=constraints/pcl.sdc LANE_LIB_SS=$LANE_VIEWS/pcl_lane_ss.lib \
    $openroad flow/top/check_opens.tcl > "$log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ "$status" -eq 0 ] && grep -q '^no open net' "$log"; } ||
     { [ "$want" = fail ] && [ "$status" -eq 3 ] && grep -qx "open net in $name: $net" "$log" &&
       grep -qx "eco_reroute $net" "$work/${name}_reroute.tcl"; }; then
    passed=$((passed + 1))
    echo "ok      $name"
  else
    failed=$((failed + 1))
    echo "WRONG   $name: expected $want${net:+ ($net)}, exit $status"
  fi
  grep -E '^(no )?open net' "$log" | sed 's/^/        /'
}

expect routed   none     pass ""
expect moved    moved    fail htree_root_net
expect unrouted unrouted fail htree_quarter0_net

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
