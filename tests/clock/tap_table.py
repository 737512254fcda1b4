# ============================================================================
# tap_table.py : clock tap arrivals as a hand-off table
# ============================================================================

import os
import sys

CORNERS = ("ss", "tt", "ff")


def read_taps(path):
    lanes = {}
    spines = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) == 3 and fields[0] == "lane":
                lanes[fields[1]] = float(fields[2])
            elif len(fields) == 7 and fields[0] == "spine":
                spines[fields[1]] = [float(fields[2]), int(fields[3])] + [float(value) for value in fields[4:]]
            else:
                sys.exit(f"FAIL tap table: {path} line {number} not understood: {line.rstrip()}")
    if len(lanes) != 8 or len(spines) != 4:
        sys.exit(f"FAIL tap table: {path} holds {len(lanes)} lane taps and {len(spines)} spine taps, not 8 and 4")
    return lanes, spines


# Lane's flop arrivals from its clk pin: corner -> (min, mean, max)
def read_lane_report(path):
    flops = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 7 and fields[1] == "flops":
                flops[fields[0]] = tuple(float(value) for value in fields[3:6])
    for corner in ("ss", "ff"):
        if corner not in flops:
            sys.exit(f"FAIL tap table: no {corner} flop row in {path}")
    return flops


def table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


paths = dict(zip(CORNERS, sys.argv[1:4]))
lane_report, out_path = sys.argv[4:6]
run = os.environ.get("TOP_RUN", "unnamed")
taps = {corner: read_taps(path) for corner, path in paths.items()}
lane_flops = read_lane_report(lane_report)
lanes = sorted(taps["ss"][0], key=lambda name: int(name.removeprefix("u_lane")))
spines = sorted(taps["ss"][1])

lines = [
    "..  " + "=" * 75,
    "..  tap_arrivals.rst : clock tap arrivals, written by tests/clock/tap_table.py",
    "..  " + "=" * 75,
    "",
    "==================",
    "Clock tap arrivals",
    "==================",
    "",
    "1 Lane taps",
    "===========",
    "",
    "The clock arrival at each lane's ``clk`` pin, counted from the top's ``clk``",
    f"pin on extracted parasitics, is given below for run {run}. The neighbouring",
    "blocks and the lane's own timing views take these figures as the lane's",
    "clock source latency.",
    "",
]
rows = [[f"``{lane}``"] + [f"{taps[corner][0][lane]:.1f}" for corner in CORNERS] for lane in lanes]
rows.append(["Spread"] + [f"{max(taps[corner][0].values()) - min(taps[corner][0].values()):.1f}"
                          for corner in CORNERS])
lines += table(["Lane", "SS (ps)", "TT (ps)", "FF (ps)"], rows, [12, 10, 10, 10])

lines += [
    "2 Lane insertion behind each tap",
    "================================",
    "",
    "The lane's flops are clocked after its ``clk`` pin by the delays below,",
    "from the lane's routed clock report at SS and FF. The arrival at the",
    "lane's flops from the top's ``clk`` pin is the tap arrival plus these.",
    "",
]
rows = [[corner.upper()] + [f"{value:.1f}" for value in lane_flops[corner]] for corner in ("ss", "ff")]
lines += table(["Corner", "Min (ps)", "Mean (ps)", "Max (ps)"], rows, [8, 10, 10, 10])
lines += ["The mean arrival at each lane's flops from the top's ``clk`` pin follows.", ""]
rows = [[f"``{lane}``"] + [f"{taps[corner][0][lane] + lane_flops[corner][1]:.1f}" for corner in ("ss", "ff")]
        for lane in lanes]
lines += table(["Lane", "SS (ps)", "FF (ps)"], rows, [12, 10, 10])

lines += [
    "3 Spine taps",
    "============",
    "",
    "Each column's spine tap is the last buffer of its delay line, which drives",
    "the spine tree of the top's flops in that column. The arrival at the tap",
    "and the mean arrival at the column's flops are given below.",
    "",
]
rows = []
for spine in spines:
    row = [f"``{spine}``", str(taps["ss"][1][spine][1])]
    for corner in CORNERS:
        tap, _, low, average, high = taps[corner][1][spine]
        row += [f"{tap:.1f}", f"{average:.1f}"]
    rows.append(row)
lines += table(["Tap", "Flops", "SS tap", "SS flops", "TT tap", "TT flops", "FF tap", "FF flops"], rows,
               [16, 6, 8, 9, 8, 9, 8, 9])
lines += ["Every figure is in ps.", ""]

with open(out_path, "w") as handle:
    handle.write("\n".join(line.rstrip() for line in lines))
print(f"tap arrivals of {run} written to {out_path}")
