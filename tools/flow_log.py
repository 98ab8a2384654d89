#!/usr/bin/env python3
"""Reads the placed-design checks of a laypnr session and fails on what the flow must not leave."""

import re
import sys
from pathlib import Path

# laypnr and OpenSTA messages that mean a constraint matched nothing, an endpoint is unconstrained,
# a macro or cell is illegally placed, or a supply is not connected.
FAULTS = [
    (r"\[WARNING STA-\d+\].*(not found|no match|matches nothing)", "a constraint matches nothing"),
    (r"There (?:is|are) \d+ unconstrained endpoints?", "unconstrained endpoints"),
    (r"\[ERROR DPL-\d+\]|Placement check failed|overlap", "illegal placement"),
    (r"\[(?:ERROR|WARNING) PSM-\d+\].*(unconnected|not connected|floating)", "unconnected supply"),
    (r"\[ERROR \w+-\d+\]", "a check stopped with an error"),
]


def main():
    log = Path(sys.argv[1])
    if not log.exists():
        sys.exit(f"{log}: missing")
    text = log.read_text()
    failed = []
    for pattern, meaning in FAULTS:
        hits = [match.group(0).strip() for match in re.finditer(f".*{pattern}.*", text, re.I)]
        if hits:
            failed.append(f"{meaning}: {hits[0]} ({len(hits)} lines)")
    if not re.search(r"^worst core_clk", text, re.M):
        failed.append("the timing summary is missing")
    for line in re.findall(r"^(?:worst|total) \S+ \S+$", text, re.M):
        print(line)
    for fault in failed:
        print("FAIL", fault)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
