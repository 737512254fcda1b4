# ============================================================================
# release.py : compressed release set with its manifest
# ============================================================================

import argparse
import gzip
import hashlib
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_list(path):
    """Rows of name, source, generator, run and commit, tab separated."""
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not all(fields):
                raise ValueError(f"{path}:{number}: expected 5 fields, got {fields}")
            entries.append(dict(zip(("name", "source", "generator", "run", "commit"), fields)))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("out")
    parser.add_argument("--limit-mb", type=float, default=150.0)
    parser.add_argument("--header", action="append", default=[])
    parser.add_argument("--header-file")
    parser.add_argument("--manifest-copy")
    arguments = parser.parse_args()
    if arguments.header_file:
        with open(arguments.header_file) as handle:
            arguments.header += [line.rstrip("\n") for line in handle if line.strip()]

    entries = read_list(arguments.views)
    errors = []
    names = [entry["name"] for entry in entries]
    for name in sorted({name for name in names if names.count(name) > 1}):
        errors.append(f"{name} is listed twice")
    for entry in entries:
        source = entry["source"]
        if not os.path.isfile(source):
            errors.append(f"missing {source} (for {entry['name']})")
        elif os.path.getsize(source) == 0:
            errors.append(f"empty {source} (for {entry['name']})")
    if not entries:
        errors.append(f"no view listed in {arguments.views}")
    for error in errors:
        print(f"FAIL release: {error}")
    if errors:
        sys.exit(1)

    # The set is built beside its folder and moves in only when complete
    out = os.path.normpath(arguments.out)
    staging = out + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)

    # No name or time in the gzip header, so the same view gives the same hash
    rows = []
    total = 0
    for entry in entries:
        name = entry["name"] + ".gz"
        target = os.path.join(staging, name)
        with open(entry["source"], "rb") as source, open(target, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=6) as packed:
                shutil.copyfileobj(source, packed, 1 << 20)
        size = os.path.getsize(target)
        total += size
        rows.append((name, sha256(target), size, entry))

    limit = int(arguments.limit_mb * 1e6)
    if total > limit:
        shutil.rmtree(staging)
        print(f"FAIL release: {total / 1e6:.1f} MB compressed, over the limit of {arguments.limit_mb:g} MB")
        for name, _, size, _ in sorted(rows, key=lambda row: -row[2])[:5]:
            print(f"  {size / 1e6:8.1f} MB  {name}")
        sys.exit(1)

    width = max(len(row[0]) for row in rows)
    generator_width = max(len(row[3]["generator"]) for row in rows)
    run_width = max(len(row[3]["run"]) for row in rows)
    lines = [f"# {line}" for line in arguments.header]
    lines.append(f"# {len(rows)} files, {total} bytes compressed")
    lines.append(f"# {'file':<{width - 2}}  {'sha256':<64}  {'bytes':>10}  "
                 f"{'generator':<{generator_width}}  {'run':<{run_width}}  commit")
    for name, digest, size, entry in rows:
        lines.append(f"{name:<{width}}  {digest}  {size:>10}  {entry['generator']:<{generator_width}}  "
                     f"{entry['run']:<{run_width}}  {entry['commit']}")
    with open(os.path.join(staging, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    os.rename(staging, out)

    # Manifest copy for the repository, replaced only by a complete set
    copied = ""
    if arguments.manifest_copy:
        copy = arguments.manifest_copy
        if os.path.dirname(copy):
            os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(os.path.join(out, "MANIFEST"), copy + ".partial")
        os.replace(copy + ".partial", copy)
        copied = f", manifest copied to {copy}"
    print(f"PASS release: {len(rows)} files, {total / 1e6:.1f} MB compressed "
          f"(limit {arguments.limit_mb:g} MB), written to {out}{copied}")


if __name__ == "__main__":
    main()
