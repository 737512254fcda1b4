#!/usr/bin/env bash
# ============================================================================
# run.sh : hand-off checks on good and broken inputs
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.." || exit 2

cases=tests/cases/handoff
work=${HANDOFF_TEST_BUILD:-build/handoff_test}
tech=${FLOW_HOME:-}/platforms/asap7/KLayout/asap7.lyt
klayout_python=${PYTHON_EXE:-}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# One case: its name, pass or fail, the message a failure must print, and
# the command. A check that crashes or fails for another reason fails the case.
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ "$status" -eq 0 ]; } ||
     { [ "$want" = fail ] && [ "$status" -eq 1 ] && grep -qF -- "$pattern" "$log"; }; then
    passed=$((passed + 1))
    echo "ok      $name"
  else
    failed=$((failed + 1))
    echo "WRONG   $name: expected $want${pattern:+ ($pattern)}, exit $status"
    sed 's/^/        /' "$log" | tail -n 8
  fi
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

chains="python3 flow/handoff/scan_chains.py"
expect chain_good    pass ""                            $chains $cases/chain_good.txt $work/lane_scan.txt
expect chain_broken  fail "broken after f0"             $chains $cases/chain_broken.txt $work/broken.txt
expect chain_fork    fail "forks after f0"              $chains $cases/chain_fork.txt $work/fork.txt
expect chain_crossed fail "ends at scan_out[1]"         $chains $cases/chain_crossed.txt $work/crossed.txt
expect chain_loose   fail "1 scan flops on no chain"    $chains $cases/chain_loose.txt $work/loose.txt
expect chain_limit   fail "over the limit of 2"         $chains $cases/chain_good.txt $work/limit.txt --limit 2
expect top_good      pass ""                            $chains $cases/top_good.txt $work/top_scan.txt \
                                                          --block pcl_lane=$work/lane_scan.txt --block-chains 2
expect top_crossed   fail "not lane 0 chain 0"          $chains $cases/top_crossed.txt $work/top_crossed.txt \
                                                          --block pcl_lane=$work/lane_scan.txt --block-chains 2

# ----------------------------------------------------------------------------
# Tap arrival table
# ----------------------------------------------------------------------------

taps="python3 tests/clock/tap_table.py"
good_taps="$cases/taps_good.txt $cases/taps_good.txt $cases/taps_good.txt"
expect taps_good       pass ""                          $taps $good_taps $cases/lane_clock.txt $work/taps.rst
expect taps_short      fail "holds 7 lane taps"          $taps $cases/taps_short.txt $cases/taps_good.txt \
                                                          $cases/taps_good.txt $cases/lane_clock.txt $work/taps_short.rst
expect taps_garbled    fail "line 4 not understood"      $taps $cases/taps_good.txt $cases/taps_good.txt \
                                                          $cases/taps_garbled.txt $cases/lane_clock.txt $work/taps_garbled.rst
expect taps_lane_ff    fail "no ff flop row"             $taps $good_taps $cases/lane_clock_no_ff.txt $work/taps_no_ff.rst

# ----------------------------------------------------------------------------
# Layouts, drawn here because no GDS is kept in the repository
# ----------------------------------------------------------------------------

if [ -z "$klayout_python" ] || [ ! -f "$tech" ]; then
  failed=$((failed + 1))
  echo "WRONG   gds: PYTHON_EXE or FLOW_HOME is not set, so the layout cases cannot run"
else
  gds="$klayout_python flow/handoff/check_gds.py"
  top_check="--top pcl --block pcl_lane --count 8 --block-gds $work/gds/lane.gds --tech $tech"
  expect gds_draw        pass "" "$klayout_python" tests/handoff/make_gds.py $work/gds
  expect gds_lane        pass ""                          $gds $work/gds/lane.gds --top pcl_lane --tech "$tech"
  expect gds_top         pass ""                          $gds $work/gds/top.gds $top_check
  expect gds_flat        fail "no cell pcl_lane"          $gds $work/gds/top_flat.gds $top_check
  expect gds_black_box   fail "holds no layout"           $gds $work/gds/top_black_box.gds $top_check
  expect gds_seven       fail "placed 7 times"            $gds $work/gds/top_seven.gds $top_check
  expect gds_stray_layer fail "outside the platform's map" $gds $work/gds/top_stray_layer.gds $top_check
  expect gds_other_lane  fail "differs in its shapes"     $gds $work/gds/top_other_lane.gds $top_check
  expect gds_wrong_top   fail "expected [pcl]"            $gds $work/gds/lane.gds $top_check
fi

# ----------------------------------------------------------------------------
# Inputs and sign-off source
# ----------------------------------------------------------------------------

inputs="python3 flow/handoff/check_inputs.py --lane-run case-r1"
expect inputs_good      pass ""                          $inputs --top-run top-r99 --tap-table $cases/tap_other_run.rst \
                                                           $cases/chain_good.txt
expect inputs_tap_run   fail "is of run top-r99, not top-r14" \
                                                         $inputs --top-run top-r14 --tap-table $cases/tap_other_run.rst \
                                                           $cases/chain_good.txt
expect inputs_missing   fail "missing $cases/no_such.odb" \
                                                         $inputs --top-run top-r99 --tap-table $cases/tap_other_run.rst \
                                                           $cases/no_such.odb
expect inputs_no_run    fail "no run names"              python3 flow/handoff/check_inputs.py \
                                                           --tap-table $cases/tap_other_run.rst $cases/chain_good.txt

mkdir -p "$work/signoff_same"
digest=$(sha256sum "$cases/chain_good.txt" | cut -d ' ' -f 1)
printf '{"name": "pcl_lane", "verdict": "FAIL", "inputs": {"build/pcl_lane/6_final.odb": "%s"}}\n' "$digest" \
  > "$work/signoff_same/report.json"
source_check="python3 flow/handoff/signoff_source.py"
expect signoff_same     pass ""                          $source_check $work/signoff_same $cases/chain_good.txt
expect signoff_other    fail "not $cases/chain_good.txt" $source_check $cases/signoff_other $cases/chain_good.txt
expect signoff_none     fail "no $work/no_such/report.json" $source_check $work/no_such $cases/chain_good.txt

# ----------------------------------------------------------------------------
# Release set
# ----------------------------------------------------------------------------

# The set goes to a build folder and its manifest to the repository's copy
release="python3 flow/handoff/release.py"
copy=$work/committed/MANIFEST
expect release_good     pass ""                          $release $cases/release_good.tsv $work/release --header "case" \
                                                           --manifest-copy $copy
expect release_manifest pass ""                          bash -c "cd $work/release && grep -v '^#' MANIFEST | awk '{print \$2\"  \"\$1}' | sha256sum -c"
expect release_copy     pass ""                          cmp $work/release/MANIFEST $copy
cp "$copy" "$work/committed_before"
expect release_missing  fail "missing tests/cases/handoff/no_such.spef" \
                                                         $release $cases/release_missing.tsv $work/release_missing \
                                                           --manifest-copy $copy
expect release_size     fail "over the limit of 0.0001 MB" \
                                                         $release $cases/release_good.tsv $work/release_size --limit-mb 0.0001 \
                                                           --manifest-copy $copy
if [ -e "$work/release_missing" ] || [ -e "$work/release_size" ]; then
  failed=$((failed + 1))
  echo "WRONG   release_left: a refused set left a folder behind"
fi
if ! cmp -s "$copy" "$work/committed_before" || [ -e "$copy.partial" ]; then
  failed=$((failed + 1))
  echo "WRONG   release_copy_kept: a refused set changed the manifest copy"
fi

echo "${passed} passed, ${failed} wrong"
[ "$failed" -eq 0 ]
