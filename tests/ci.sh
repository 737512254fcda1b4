#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# One step: its name, then the command
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -n 40 "$log"
  fi
  tail -n 3 "$log" | sed 's/^/    /'
}

# Function
step lock_design_bench_pcl      signoff run signoff/pcl.toml --only lock,design,bench --out build/ci/signoff_pcl
step lock_design_bench_pcl_lane signoff run signoff/pcl_lane.toml --only lock,design,bench --out build/ci/signoff_pcl_lane
step lane_bench                 bash tests/lane/run.sh
step mutants_pcl                signoff run signoff/pcl.toml --only mutants --out build/ci/mutants_pcl
step mutants_pcl_lane           signoff run signoff/pcl_lane.toml --only mutants --out build/ci/mutants_pcl_lane
step coverage_pcl               signoff run signoff/pcl.toml --only coverage --out build/ci/coverage_pcl

# Four-state check of the control outputs after reset, on the RTL
step xcheck_rtl bash tests/xcheck/run.sh rtl

# Lane latency proof
step latency_proof bash -c 'cd formal && sby -f pcl_lane_latency.sby -d ../build/ci/latency_proof'

# Class word gate clock phase, equivalent under the ring's write timing
step gate_phase_proof bash -c 'cd formal && for task in hold lane top reach loose; do sby -f pcl_class_gate_phase.sby -d ../build/ci/gate_phase_$task $task || exit 1; done'

# Lane flow through placement, its checks and its early sign-off run
step lane_ci make lane-ci

# Top synthesis and its early sign-off run against the lane's views
step top_early bash -c 'make top-synth top-lane-views && signoff run signoff/pcl.toml --early build/pcl/1_synth.v -D lane_abstract=build/pcl/lane_placed -D lane_views=build/pcl/lane_placed --out build/ci/early_pcl'

# Hand-off checks on good and broken inputs
step handoff_checks bash tests/handoff/run.sh

# The top's ECO stage taken up again after a stop, on stub tools
step eco_resume bash tests/cases/eco_resume/run.sh

# Four-state check on the synthesised netlists of both levels
step xcheck_netlist bash tests/xcheck/run.sh netlist

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
