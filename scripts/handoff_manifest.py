#!/usr/bin/env python3
import argparse
import csv
import hashlib
import pathlib
import sys

RECORD = ["level", "file", "target", "script", "source", "note", "commit", "tree", "run"]
COLUMNS = ["file", "bytes", "sha256", "target", "script", "source", "commit", "tree", "run", "note"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--records", type=pathlib.Path, required=True)
    parser.add_argument("--out", default="MANIFEST.csv")
    parser.add_argument("--prune", action="store_true", help="remove files that no record names")
    args = parser.parse_args()

    # Each rule of the hand-off leaves one record for each file it writes.
    rows = {}
    errors = []
    for record in sorted(args.records.glob("*.rec")):
        fields = record.read_text().rstrip("\n").split("|")
        if len(fields) != len(RECORD):
            errors.append(f"{record} has {len(fields)} fields, not {len(RECORD)}")
            continue
        row = dict(zip(RECORD, fields))
        rows[row["file"]] = row

    for name, row in rows.items():
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            errors.append(f"{name} is missing or empty")
            continue
        row["bytes"] = path.stat().st_size
        row["sha256"] = sha256(path)
    unrecorded = sorted(path for path in args.folder.iterdir()
                        if path.is_file() and path.name != args.out and path.name not in rows)
    for path in unrecorded:
        if args.prune:
            path.unlink()
            print(f"manifest: removed {path}, which no rule of this hand-off wrote")
        else:
            errors.append(f"{path.name} has no record of the rule that wrote it")
    if not rows:
        errors.append(f"no records in {args.records}")
    if errors:
        for error in errors:
            print(f"manifest: {error}", file=sys.stderr)
        return 1

    with open(args.folder / args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, extrasaction="ignore")
        writer.writeheader()
        for name in sorted(rows):
            writer.writerow(rows[name])
    commits = sorted({f"{row['commit'][:12]} ({row['tree']})" for row in rows.values()})
    runs = sorted({f"{row['level']} {row['run']}" for row in rows.values()})
    print(f"manifest: {len(rows)} files in {args.folder / args.out}, commit {', '.join(commits)}, {', '.join(runs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
