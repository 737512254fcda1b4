#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of the lane or the top
# ============================================================================

set -o pipefail

mode=${1:-}
if [[ $mode != lane && $mode != top ]]; then
  echo "usage: bash tests/scan/run.sh lane|top" >&2
  exit 2
fi

fail() {
  echo "SCAN FAIL chain - $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

LANE_BUILD=${LANE_BUILD:-build/pcl_lane}
TOP_BUILD=${TOP_BUILD:-build/pcl}
SCAN_BUILD=${SCAN_BUILD:-build/scan_sim}
SCAN_LANE_ODB=${SCAN_LANE_ODB:-$LANE_BUILD/6_final.odb}
SCAN_TOP_ODB=${SCAN_TOP_ODB:-$TOP_BUILD/6_final.odb}
LANE_CHAINS=${LANE_CHAINS:-$LANE_BUILD/scan_chains.txt}
TOP_CHAINS=${TOP_CHAINS:-$TOP_BUILD/scan_chains.txt}
KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog/stdcell

work=$SCAN_BUILD/$mode
mkdir -p "$work" || exit 2
rm -f "$work"/*.v "$work"/*.mem "$work"/*.vh "$work"/*.log "$work"/scan_sim.vvp

for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# ----------------------------------------------------------------------------
# Routed netlists
# ----------------------------------------------------------------------------

# The netlist is the hand-off's own, written from the final database
write_netlist() {
  local odb=$1 netlist=$2 log=$3
  local start=$SECONDS
  [[ -f $odb ]] || fail "$odb is missing, the level is not routed"
  HANDOFF_ODB=$odb HANDOFF_NETLIST=$netlist openroad -no_init -no_splash -exit -threads 4 \
    flow/handoff/netlist.tcl > "$log" 2>&1 || { tail -20 "$log"; fail "netlist from $odb not written"; }
  [[ -s $netlist ]] || fail "netlist from $odb is empty"
  echo "netlist: $netlist from $odb ($((SECONDS - start)) s)"
}

package=rtl/pcl_pkg.sv
lane_chain_count=$(sed -nE 's/.*LANE_SCAN_CHAINS *= *([0-9]+).*/\1/p' $package)
top_chain_count=$(sed -nE 's/.*TOP_SCAN_CHAINS *= *([0-9]+).*/\1/p' $package)
lanes=$(sed -nE 's/.*localparam int LANES *= *([0-9]+).*/\1/p' $package)
[[ -n $lane_chain_count && -n $top_chain_count && -n $lanes ]] || fail "chain counts not found in $package"

[[ -f $LANE_CHAINS ]] || fail "$LANE_CHAINS is missing"
if [[ -n ${SCAN_LANE_NETLIST:-} ]]; then
  lane_netlist=$SCAN_LANE_NETLIST
  [[ -s $lane_netlist ]] || fail "$lane_netlist is missing"
  echo "netlist: $lane_netlist as given"
else
  lane_netlist=$work/pcl_lane_scan.v
  write_netlist "$SCAN_LANE_ODB" "$lane_netlist" "$work/write_lane_netlist.log"
fi

top_arguments=()
if [[ $mode == top ]]; then
  [[ -f $TOP_CHAINS ]] || fail "$TOP_CHAINS is missing"
  top_netlist=$work/pcl_scan.v
  write_netlist "$SCAN_TOP_ODB" "$top_netlist" "$work/write_top_netlist.log"
  top_arguments=(--top-netlist "$top_netlist" --top-chains "$TOP_CHAINS" --top-chain-count "$top_chain_count")
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. The netlist uses LVT and SLVT, whose
# function is the same, so each file is copied under both suffixes. The
# primitives are guarded by the kit's own ifdefs and are compiled once.
# The flops get 10 ps of clock to output, so that no flop samples a
# neighbour's new state while the zero-delay clock tree is still settling.
cells=$work/asap7_cells.v
: > "$cells"
for model in "$KIT_VERILOG"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$KIT_VERILOG"/empty.v; do
  [[ -f $model ]] || fail "cell model $model is missing"
  for flavour in L SL; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^([ \t]*)buf \((QN?),/\1buf #0.01 (\2,/' "$model" >> "$cells"
  done
done
grep -q 'buf #0.01 (QN,' "$cells" || fail "no flop output found in the kit's models"

# ----------------------------------------------------------------------------
# Bench tables and simulation
# ----------------------------------------------------------------------------

start=$SECONDS
python3 tests/scan/make_bench.py --mode "$mode" --lane-netlist "$lane_netlist" --lane-chains "$LANE_CHAINS" \
  --lane-chain-count "$lane_chain_count" --lanes "$lanes" "${top_arguments[@]}" --out "$work" || exit 1

sources=("$cells" models/macros/*.v "$work/pcl_lane_flat.v" "$work/pcl_lane_wrapper.v")
[[ $mode == top ]] && sources+=("$top_netlist")
sources+=("$work/scan_probe.v" "$work/scan_macro_probe.v" "$work/scan_gate_hold.v" tests/scan/scan_tb.sv)

# The kit models' specify blocks are not used, so their warnings are dropped
iverilog -g2012 -o "$work/scan_sim.vvp" -s scan_tb -I "$work" "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | grep -i -e error -e warning | head -20
[[ $status -eq 0 ]] || fail "bench did not compile, see $work/compile.log"
echo "compile: $((SECONDS - start)) s"

start=$SECONDS
(cd "$work" && vvp -n scan_sim.vvp +seed=${SCAN_SEED:-1}) | tee "$work/sim.log"
echo "simulation: $((SECONDS - start)) s"

verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)
[[ $verdict == "SCAN PASS"* ]] || { [[ -n $verdict ]] || fail "no verdict from the bench"; exit 1; }
exit 0
