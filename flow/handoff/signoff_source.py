# ============================================================================
# signoff_source.py : sign-off run made on the released database
# ============================================================================

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_folder")
    parser.add_argument("odb")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.run_folder, "report.json")
    if not os.path.isfile(report_path):
        print(f"FAIL signoff source: no {report_path}")
        sys.exit(1)
    if not os.path.isfile(arguments.odb):
        print(f"FAIL signoff source: no {arguments.odb}")
        sys.exit(1)
    with open(report_path) as handle:
        report = json.load(handle)

    # The SPEF must come from an extraction of the very database released
    wanted = sha256(arguments.odb)
    databases = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".odb")}
    if wanted not in databases.values():
        read = ", ".join(f"{path} {digest[:12]}" for path, digest in databases.items()) or "none"
        print(f"FAIL signoff source: {arguments.run_folder} read {read}, "
              f"not {arguments.odb} {wanted[:12]}")
        sys.exit(1)
    print(f"sign-off {report.get('name')} in {arguments.run_folder}: {report.get('verdict')} "
          f"on {arguments.odb} {wanted[:12]}")


if __name__ == "__main__":
    main()
