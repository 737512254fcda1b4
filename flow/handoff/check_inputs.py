# ============================================================================
# check_inputs.py : files of the release present and of the named runs
# ============================================================================

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*")
    parser.add_argument("--lane-run", default="")
    parser.add_argument("--top-run", default="")
    parser.add_argument("--tap-table", required=True)
    arguments = parser.parse_args()

    errors = []
    if not arguments.lane_run or not arguments.top_run:
        errors.append("no run names, give HANDOFF_LANE_RUN and HANDOFF_TOP_RUN")
    for path in arguments.files + [arguments.tap_table]:
        if not os.path.isfile(path):
            errors.append(f"missing {path}")
        elif os.path.getsize(path) == 0:
            errors.append(f"empty {path}")

    # The tap table names the run whose clock it measured
    if arguments.top_run and os.path.isfile(arguments.tap_table):
        with open(arguments.tap_table) as handle:
            text = " ".join(handle.read().split())
        named = re.findall(r"for run (\S+?)\.?(?:\s|$)", text)
        if named != [arguments.top_run]:
            errors.append(f"{arguments.tap_table} is of run {', '.join(named) or 'none'}, "
                          f"not {arguments.top_run}")

    for error in errors:
        print(f"FAIL inputs: {error}")
    if errors:
        sys.exit(1)
    print(f"PASS inputs: {len(arguments.files) + 1} files, tap table of {arguments.top_run}")


if __name__ == "__main__":
    main()
