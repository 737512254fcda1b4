#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state control check on RTL or netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-rtl}
case $mode in
  rtl | netlist) ;;
  *)
    echo "usage: bash tests/xcheck/run.sh [rtl|netlist]"
    exit 2
    ;;
esac

seed=${SEED:-1}
rtl_dir=${XCHECK_RTL:-rtl}
build=${XCHECK_BUILD:-build/xcheck/$mode}
bench=tests/xcheck/pcl_xcheck_tb.sv

fail() {
  echo "$1"
  echo "XCHECK FAIL $2"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

case $mode in
  rtl)
    [ -f "$rtl_dir/pcl_pkg.sv" ] || fail "no RTL in $rtl_dir" compile
    sources=("$rtl_dir/pcl_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -vx "$rtl_dir/pcl_pkg.sv") models/macros/*.v)
    ;;

  netlist)
    top_netlist=${XCHECK_TOP_NETLIST:-build/pcl/1_synth.v}
    lane_netlist=${XCHECK_LANE_NETLIST:-build/pcl_lane/1_synth.v}
    cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

    for file in "$top_netlist" "$lane_netlist"; do
      [ -f "$file" ] || fail "$file is missing, synthesize the top and the lane first" netlist
    done
    [ -d "$cells" ] || fail "no ASAP7 cell models under $cells" netlist

    # Copies, so that a synthesis running meanwhile cannot change them.
    # Yosys writes "module pcl_lane(" and OpenROAD "module pcl_lane (".
    cp "$top_netlist" "$build/pcl.v"
    sed -E 's/^module pcl_lane ?\(/module pcl_lane_netlist(/' "$lane_netlist" > "$build/pcl_lane_netlist.v"
    grep -q '^module pcl_lane_netlist(' "$build/pcl_lane_netlist.v" || fail "$lane_netlist holds no module pcl_lane" netlist

    # The lane netlist has one port per bit while the top connects buses,
    # so the lane is wrapped in a module with bus ports.
    awk '
      $1 == "input" || $1 == "output" {
        line = $0
        sub(/^[ \t]*(input|output)[ \t]+/, "", line)
        sub(/[ \t]*;[ \t]*$/, "", line)
        if (line ~ /^\\/) {
          name = substr(line, 2)
          base = name
          sub(/\[.*$/, "", base)
          position = name
          sub(/^[^[]*\[/, "", position)
          sub(/\].*$/, "", position)
          if (!(base in direction)) {
            order[++count] = base
            direction[base] = $1
            width[base] = 0
          }
          if (position + 1 > width[base]) {
            width[base] = position + 1
          }
          bits[base] = bits[base] sprintf("    .\\%s[%d] (%s[%d]),\n", base, position, base, position)
        } else if (line ~ /^\[/) {
          name = line
          sub(/^\[[^]]*\][ \t]*/, "", name)
          range = line
          sub(/\].*$/, "", range)
          sub(/^\[/, "", range)
          sub(/:.*$/, "", range)
          order[++count] = name
          direction[name] = $1
          width[name] = range + 1
          bits[name] = sprintf("    .%s (%s),\n", name, name)
        } else {
          order[++count] = line
          direction[line] = $1
          bits[line] = sprintf("    .%s (%s),\n", line, line)
        }
      }
      END {
        print "module pcl_lane ("
        for (i = 1; i <= count; i++) {
          printf "  %s%s\n", order[i], (i < count ? "," : "")
        }
        print ");"
        for (i = 1; i <= count; i++) {
          name = order[i]
          if (width[name] > 0) {
            printf "  %s [%d:0] %s;\n", direction[name], width[name] - 1, name
          } else {
            printf "  %s %s;\n", direction[name], name
          }
        }
        print "  pcl_lane_netlist u_netlist ("
        connections = ""
        for (i = 1; i <= count; i++) {
          connections = connections bits[order[i]]
        }
        sub(/,\n$/, "\n", connections)
        printf "%s", connections
        print "  );"
        print "endmodule"
      }' "$build/pcl_lane_netlist.v" > "$build/pcl_lane_wrapper.v"

    # The kit models are RVT. Each flavour in use gets a renamed copy, and
    # the flops get 10 ps of clock to output, which keeps zero-delay races
    # between flops and macro models out of the result.
    flavours=$(grep -ohE '_ASAP7_75t_[A-Z]+\b' "$build/pcl.v" "$build/pcl_lane_netlist.v" | sort -u | sed 's/_ASAP7_75t_//')
    [ -n "$flavours" ] || fail "no ASAP7 cells found in the netlists" netlist
    models=()
    for flavour in $flavours; do
      for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$cells"/empty.v; do
        copy="$build/$(basename "$file" .v)_$flavour.v"
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
        models+=("$copy")
      done
      for file in "$cells"/asap7sc7p5t_SEQ_RVT_*.v; do
        copy="$build/$(basename "$file" .v)_$flavour.v"
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\([ \t]*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' "$file" > "$copy"
        models+=("$copy")
      done
    done

    # Every cell of the netlists must have a model
    grep -ohE '^[ \t]*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$build/pcl.v" "$build/pcl_lane_netlist.v" \
      | tr -d ' \t' | sort -u > "$build/cells_used.txt"
    grep -ohE '^module [A-Za-z0-9]+_ASAP7_75t_[A-Z]+' "${models[@]}" | awk '{print $2}' | sort -u > "$build/cells_modelled.txt"
    missing=$(comm -23 "$build/cells_used.txt" "$build/cells_modelled.txt")
    [ -z "$missing" ] || fail "cells without a model: $(echo $missing)" netlist

    sources=(rtl/pcl_pkg.sv "${models[@]}" models/macros/*.v \
             "$build/pcl_lane_netlist.v" "$build/pcl_lane_wrapper.v" "$build/pcl.v")
    ;;
esac

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

start=$SECONDS

if ! iverilog -g2012 -o "$build/xcheck.vvp" -s pcl_xcheck_tb "${sources[@]}" $bench > "$build/compile.log" 2>&1; then
  grep -v 'constant selects in always_' "$build/compile.log" | sort -u | head -20
  fail "iverilog could not compile the $mode sources, see $build/compile.log" compile
fi
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$build/xcheck.vvp" +seed=$seed > "$build/sim.log" 2>&1
status=$?
grep -E '^XCHECK|FATAL|ERROR' "$build/sim.log"
echo "simulated in $((SECONDS - start)) s"

if [ $status -ne 0 ] || ! grep -qx 'XCHECK PASS' "$build/sim.log"; then
  grep -q '^XCHECK FAIL' "$build/sim.log" || echo "XCHECK FAIL simulation exit $status"
  exit 1
fi
