#!/usr/bin/env bash
# ============================================================================
# run.sh : lane testbench at the lane's own pins
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${LANE_BENCH_RTL:-rtl}
build=${LANE_BENCH_BUILD:-build/lane_bench}
period_ns=0.833

fail() {
  echo "$1"
  echo "lane: 0 passed, 1 failed"
  exit 1
}

for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"

# ----------------------------------------------------------------------------
# Sources and runs, as the lane's sign-off configuration gives them
# ----------------------------------------------------------------------------

# The lane's RTL files come from designs/pcl_lane.json and the bench's files
# and runs from its [[extra_bench]], with the RTL folder replaced.
python3 - "$rtl_dir" "$build" <<'PY' || fail "cannot read the lane's design or sign-off files"
import json, pathlib, sys, tomllib
rtl_dir, build = sys.argv[1], pathlib.Path(sys.argv[2])
design = json.load(open("designs/pcl_lane.json"))
config = tomllib.load(open("signoff/pcl_lane.toml", "rb"))
benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == "pcl_lane_tb"]
if len(benches) != 1:
    sys.exit("signoff/pcl_lane.toml has no extra bench pcl_lane_tb")
rtl = [str(pathlib.Path(rtl_dir) / pathlib.Path(name).name) for name in design["files"]]
(build / "sources.txt").write_text("\n".join(rtl + benches[0]["files"]) + "\n")
(build / "runs.txt").write_text("\n".join(benches[0]["plusargs"]) + "\n")
PY

mapfile -t sources < "$build/sources.txt"
mapfile -t runs < "$build/runs.txt"
for file in "${sources[@]}" models/macros/*.v; do
  [ -f "$file" ] || fail "$file is missing"
done

# ----------------------------------------------------------------------------
# Build, with the options of the sign-off bench
# ----------------------------------------------------------------------------

start=$SECONDS
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$build/obj" --cc --main --exe --prefix Vbench \
     --top-module pcl_lane_tb -o bench --x-initial unique --x-assign unique -Itb -I"$rtl_dir" \
     models/macros/*.v "${sources[@]}" > "$build/build.log" 2>&1 ||
   ! make -s -C "$build/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1; then
  grep -E '%Error|error:' "$build/build.log" | head -20
  fail "the lane bench did not build, see $build/build.log"
fi
echo "built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$build/run.$name.log
  start=$SECONDS
  timeout 120 "$build/obj/bench" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "$name: BENCH PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "$name: $(grep -m 1 '^BENCH FAIL' "$log" || echo "exit $status, last line: $last")"
  fi
done

echo "lane: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq ${#runs[@]} ] && [ $passed -gt 0 ]
