#!/usr/bin/env python3
# ============================================================================
# correlate.py : flow slack against sign-off slack, per mode and corner
# ============================================================================

import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 2.0
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
LINE = re.compile(r"^(lane|top) (\w+) (\w+): setup WNS (-?[\d.]+) ps.*hold WNS (-?[\d.]+) ps")


def flow_figures(logs, prefix):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(logs) / f"{prefix}_{mode}_{corner}.log"
            if not path.is_file():
                continue
            for line in path.read_text().splitlines():
                match = LINE.match(line)
                if match and match.group(2) == mode and match.group(3) == corner:
                    figures[mode, corner] = (float(match.group(4)), float(match.group(5)))
    return figures


def signoff_figures(report):
    figures = json.loads(Path(report).read_text())["figures"]
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            setup = figures.get(f"setup_slack_{mode}_{corner.upper()}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner.upper()}_ns")
            if setup is not None and hold is not None:
                found[mode, corner] = (setup * 1000.0, hold * 1000.0)
    return found


def main():
    if len(sys.argv) != 4:
        print("usage: correlate.py lane|top LOG_FOLDER SIGNOFF_REPORT_JSON")
        return 2
    prefix, logs, report = sys.argv[1:]
    flow = flow_figures(logs, prefix)
    signoff = signoff_figures(report)

    failures = 0
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            key = (mode, corner)
            if key not in flow or key not in signoff:
                rows.append(f"{mode:<6} {corner.upper():<6} {'missing':>10}")
                failures += 1
                continue
            (flow_setup, flow_hold), (so_setup, so_hold) = flow[key], signoff[key]
            setup_delta = flow_setup - so_setup
            hold_delta = flow_hold - so_hold
            bad = abs(setup_delta) > TOLERANCE_PS or abs(hold_delta) > TOLERANCE_PS
            failures += bad
            rows.append(f"{mode:<6} {corner.upper():<6} {flow_setup:10.1f} {so_setup:10.1f} {setup_delta:7.1f}"
                        f" {flow_hold:10.1f} {so_hold:10.1f} {hold_delta:7.1f}  {'FAIL' if bad else 'ok'}")

    print(f"{'Mode':<6} {'Corner':<6} {'Setup flow':>10} {'sign-off':>10} {'delta':>7}"
          f" {'Hold flow':>10} {'sign-off':>10} {'delta':>7}")
    print("\n".join(rows))
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} correlation {prefix}: {failures} of {len(MODES) * len(CORNERS)} rows off by more than"
          f" {TOLERANCE_PS} ps or missing")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
