#!/usr/bin/env python3
# ============================================================================
# ir_budget.py : top drop at the lane pins plus the lane's own
# ============================================================================

import csv
import json
import sys
from pathlib import Path

SUPPLY_V = 0.7
LIMIT_PCT = 3.0


def lane_pin_drop(voltage_csv, net):
    worst = None
    with open(voltage_csv, newline="") as handle:
        for row in csv.DictReader(handle):
            if not row["Instance"].startswith("u_lane") or row["Terminal"] != net:
                continue
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"])
    return worst


def lane_own_drop(report, net):
    for item in json.loads(Path(report).read_text())["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{net}":
            return float(item["text"].split("%")[0])
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: ir_budget.py TOP_SIGNOFF_FOLDER LANE_SIGNOFF_REPORT_JSON")
        return 2
    top, lane_report = sys.argv[1:]
    failures = 0
    for net in ("VDD", "VSS"):
        pins = lane_pin_drop(Path(top) / "ir" / f"{net}.voltage.csv", net)
        own = lane_own_drop(lane_report, net)
        if pins is None or own is None:
            print(f"FAIL ir budget {net}: no lane pin voltage or no lane drop figure")
            failures += 1
            continue
        pins_pct = 100.0 * pins[0] / SUPPLY_V
        total = pins_pct + own
        passed = total <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} ir budget {net}: {pins_pct:.3f}% at the pins of {pins[1]}"
              f" plus {own:.3f}% inside the lane, {total:.3f}% against {LIMIT_PCT}%")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
