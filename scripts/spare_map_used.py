#!/usr/bin/env python3
"""Spare map of a changed layout: release 1.1's map with a column that names each used spare's change."""

import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="the hand-off's spare map, rewritten in place")
    parser.add_argument("--used", required=True, help="the change's spares.csv")
    parser.add_argument("--change", required=True)
    args = parser.parse_args()

    lines = Path(args.map).read_text().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    used = {row["spare"]: row for row in csv.DictReader(open(args.used))}
    names = {row["instance"] for row in rows}
    missing = sorted(set(used) - names)
    if not rows or missing:
        sys.exit(f"spare_map_used: {args.map} has no rows or lacks {missing}")
    for row in rows:
        spare = used.get(row["instance"])
        row["use"] = f"{args.change}: {spare['function']}" if spare else "free"
    with open(args.map, "w", newline="") as out:
        for line in comments:
            out.write(line + "\n")
        out.write(f"# The use column marks the spares that the change {args.change} connects.\n")
        writer = csv.DictWriter(out, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    print(f"spare_map_used: {len(used)} of {len(rows)} spares marked as used by {args.change}")


if __name__ == "__main__":
    main()
