# ============================================================================
# tap_table.py : lane tap arrivals at SS and FF as a hand-off table
# ============================================================================

import os
import sys


def read_taps(path):
    taps = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            taps[name] = float(value)
    return taps


slow_path, fast_path, out_path = sys.argv[1:4]
run = os.environ.get("TOP_RUN", "unnamed")
slow = read_taps(slow_path)
fast = read_taps(fast_path)
lanes = sorted(slow, key=lambda name: int(name.removeprefix("u_lane")))

rule = "=" * 12 + "  " + "=" * 10 + "  " + "=" * 10
lines = [
    "..  " + "=" * 75,
    "..  tap_arrivals.rst : lane clock tap arrivals at SS and FF",
    "..  " + "=" * 75,
    "",
    "=================",
    "Lane tap arrivals",
    "=================",
    "",
    "1 Arrivals",
    "==========",
    "",
    f"The clock arrival at each lane's ``clk`` pin, counted from the top's ``clk``",
    f"pin, is given below for run {run}. The neighbouring blocks and the lane's",
    "own timing views take these figures as the lane's clock source latency.",
    "",
    rule,
    f"{'Lane':<12}  {'SS (ps)':<10}  {'FF (ps)':<10}",
    rule,
]
for lane in lanes:
    lines.append(f"{'``' + lane + '``':<12}  {slow[lane]:<10.1f}  {fast[lane]:<10.1f}")
lines.append(f"{'Spread':<12}  {max(slow.values()) - min(slow.values()):<10.1f}  "
             f"{max(fast.values()) - min(fast.values()):<10.1f}")
lines += [rule, ""]

with open(out_path, "w") as handle:
    handle.write("\n".join(line.rstrip() for line in lines))
print(f"tap arrivals of {run} written to {out_path}")
