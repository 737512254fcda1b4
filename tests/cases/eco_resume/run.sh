#!/usr/bin/env bash
# ============================================================================
# run.sh : the top ECO stage taken up again after a stop, on stub tools
# ============================================================================

# Runs flow/top/eco_rounds.sh with stand-ins for openroad and sta that
# write empty layouts and print the lines that the stage reads, and checks
# that:
#   full      one run from start to end makes each step once;
#   resumed   a run stopped in round 2's route, run again on the same
#             stamp, makes round 2's route and what follows and nothing
#             before it, and prints and writes what the full run did;
#   restamped a run on another stamp makes every step again;
#   unstamped the stage stops when TOP_ECO_STAMP is not set.
# The same cases run on a copy of the script that ignores the stamp, where
# 'restamped' must fail, so that the check is seen to fail on a bad stage.
# Needs bash and coreutils only; part of CI.

set -uo pipefail
cd "$(dirname "$0")/../../.." || exit 2
root=$PWD
work=${ECO_RESUME_BUILD:-build/eco_resume_cases}
rm -rf "$work"
mkdir -p "$work/bin"
work=$(cd "$work" && pwd)

# Stand-in for openroad and sta: the script is the last argument; each
# call is listed in $CALLS; FAIL_AT names an output layout whose route
# fails
cat > "$work/bin/openroad" <<'STUB'
#!/usr/bin/env bash
script=$(basename "${!#}" .tcl)
b=$TOP_BUILD
case $script in
  check_opens)    echo "$script $TOP_CHECK_IN" >> "$CALLS"; echo "no open net in $TOP_CHECK_IN" ;;
  balance_columns) echo "$script $TOP_BALANCE_IN" >> "$CALLS" ;;
  balance)        echo "$script $TOP_BALANCE_IN" >> "$CALLS"
                  echo "balance before -2.3 ps, after +1.0 ps"
                  echo "eco_swap x BUFx2_ASAP7_75t_SL" > "$b/$TOP_BALANCE_PATCH" ;;
  eco)            echo "$script $TOP_ECO_IN" >> "$CALLS"
                  n=$(echo "$TOP_ECO_PATCH" | sed 's/.*_\([0-9]*\)\.tcl$/\1/')
                  echo "ECO input $TOP_ECO_IN: setup -$((10 - n)).0 ps, hold 1.0 ps, 0 slew and 0 capacitance misses"
                  echo "ECO patch: $n new cells"
                  echo "eco_cell $n" > "$b/$TOP_ECO_PATCH" ;;
  eco_route)      echo "$script $TOP_ECO_IN $TOP_ECO_OUT" >> "$CALLS"
                  [ "${FAIL_AT:-}" != "$TOP_ECO_OUT" ] || exit 1
                  for s in odb def spef v; do echo "$TOP_ECO_IN + $TOP_ECO_PATCH" > "$b/$TOP_ECO_OUT.$s"; done ;;
  eco_finish)     echo "$script $TOP_ECO_IN" >> "$CALLS"
                  echo "finishing swaps: 0 made"
                  echo "# nothing" > "$b/$TOP_ECO_PATCH" ;;
  *)              echo "stub: unknown script $script" >&2; exit 9 ;;
esac
STUB
cp "$work/bin/openroad" "$work/bin/sta"
chmod +x "$work/bin/openroad" "$work/bin/sta"

passed=0
failed=0
verdict() {
  if [ "$2" = ok ]; then
    passed=$((passed + 1)); echo "PASS    $1"
  else
    failed=$((failed + 1)); echo "FAIL    $1: $2"
  fi
}

# A fresh build folder with a routed layout and a stamp
fresh() {
  rm -rf "$1"
  mkdir -p "$1/logs" "$1/stamps"
  for s in odb def spef v; do echo routed > "$1/5_3_fill.$s"; done
  echo "stamp-a" > "$1/stamps/6_final.sha"
}

# One stage run: build folder, script, log; FAIL_AT and CALLS from the caller
stage() {
  : > "$CALLS"
  ( export PATH="$work/bin:$PATH" TOP_BUILD=$1 TOP_ECO_ROUNDS=3 TOP_BALANCE_LANE=lane \
           TOP_ECO_STAMP=$1/stamps/6_final.sha
    bash "$2" ) > "$3" 2>&1
}

# Final files and printed stage lines of a build folder
result() {
  cat "$1"/6_final.odb "$1"/6_final.spef "$1"/pcl_final.v
  grep -E '^(balance|round|finishing|final|no open net)' "$2"
}

cases() {
  local script=$1 tag=$2
  local full=$work/$tag-full resumed=$work/$tag-resumed

  # full
  fresh "$full"
  CALLS=$work/$tag-full.calls FAIL_AT= stage "$full" "$script" "$work/$tag-full.log"
  rc=$?
  expected=$'check_opens 5_3_fill\nbalance_columns 5_3_fill\nbalance 5_3_fill\neco_route 5_3_fill 5_3_balance\ncheck_opens 5_3_balance\neco 5_3_balance\neco_route 5_3_balance 5_4_eco_round1\ncheck_opens 5_4_eco_round1\neco 5_4_eco_round1\neco_route 5_4_eco_round1 5_4_eco_round2\ncheck_opens 5_4_eco_round2\neco 5_4_eco_round2\neco_route 5_4_eco_round2 5_4_eco_round3\ncheck_opens 5_4_eco_round3\neco_finish 5_4_eco_round3\neco_route 5_4_eco_round3 5_4_eco_finish\ncheck_opens 5_4_eco_finish'
  if [ $rc -ne 0 ]; then
    verdict "$tag full" "exit $rc ($(tail -1 "$work/$tag-full.log"))"
  elif [ "$(cat "$work/$tag-full.calls")" != "$expected" ]; then
    verdict "$tag full" "steps differ from the stage's order"
  else
    verdict "$tag full" ok
  fi

  # resumed: stopped in round 2's route, then run again
  fresh "$resumed"
  CALLS=$work/$tag-stop.calls FAIL_AT=5_4_eco_round2 stage "$resumed" "$script" "$work/$tag-stop.log"
  rc_stop=$?
  CALLS=$work/$tag-resumed.calls FAIL_AT= stage "$resumed" "$script" "$work/$tag-resumed.log"
  rc=$?
  first=$(head -1 "$work/$tag-resumed.calls")
  if [ $rc_stop -eq 0 ]; then
    verdict "$tag resumed" "the stopped run exited 0"
  elif ! grep -q "round 2: ECO patch" "$work/$tag-stop.log"; then
    verdict "$tag resumed" "the stopped run did not print the output of its last finished step"
  elif [ $rc -ne 0 ]; then
    verdict "$tag resumed" "exit $rc ($(tail -1 "$work/$tag-resumed.log"))"
  elif [ "$first" != "eco_route 5_4_eco_round1 5_4_eco_round2" ]; then
    verdict "$tag resumed" "first step made '$first'"
  elif ! diff -q <(result "$full" "$work/$tag-full.log") <(result "$resumed" "$work/$tag-resumed.log") >/dev/null; then
    verdict "$tag resumed" "final files or stage lines differ from the full run's"
  else
    verdict "$tag resumed" ok
  fi

  # restamped: the same folder with another stamp makes every step again
  echo "stamp-b" > "$resumed/stamps/6_final.sha"
  CALLS=$work/$tag-restamped.calls FAIL_AT= stage "$resumed" "$script" "$work/$tag-restamped.log"
  rc=$?
  if [ $rc -ne 0 ]; then
    verdict "$tag restamped" "exit $rc"
  elif [ "$(cat "$work/$tag-restamped.calls")" != "$expected" ]; then
    verdict "$tag restamped" "made $(wc -l < "$work/$tag-restamped.calls") of 17 steps"
  else
    verdict "$tag restamped" ok
  fi

  # unstamped
  fresh "$work/$tag-unstamped"
  : > "$work/$tag-unstamped.calls"
  ( export PATH="$work/bin:$PATH" TOP_BUILD=$work/$tag-unstamped CALLS=$work/$tag-unstamped.calls
    unset TOP_ECO_STAMP; bash "$script" ) > "$work/$tag-unstamped.log" 2>&1
  rc=$?
  if [ $rc -eq 0 ] || [ -s "$work/$tag-unstamped.calls" ]; then
    verdict "$tag unstamped" "ran without a stamp"
  else
    verdict "$tag unstamped" ok
  fi
}

cases "$root/flow/top/eco_rounds.sh" stage
good_passed=$passed good_failed=$failed

# The bad stage: a copy that takes up any earlier progress, whatever its stamp
sed 's/\[ "$(head -n 1 "$progress")" = "stamp $stamp" \]/true/' flow/top/eco_rounds.sh > "$work/eco_rounds_bad.sh"
if cmp -s flow/top/eco_rounds.sh "$work/eco_rounds_bad.sh"; then
  echo "WRONG   the bad copy is the same as the stage script"
  exit 1
fi
passed=0 failed=0
cases "$work/eco_rounds_bad.sh" bad
bad_failed=$failed

echo "stage script: $good_passed passed, $good_failed failed; bad copy: $bad_failed failed"
if [ "$good_failed" -ne 0 ] || [ "$good_passed" -ne 4 ]; then
  echo "ECO RESUME FAIL"
  exit 1
fi
if [ "$bad_failed" -eq 0 ]; then
  echo "ECO RESUME FAIL: the check passes a stage that ignores its stamp"
  exit 1
fi
echo "ECO RESUME PASS"
