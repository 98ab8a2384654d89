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


# gatesyn messages that mean a constraint line was not run, or that the clock was out of reach and the
# tool aimed at what was in reach instead, easing the whole clock
SYNTHESIS_FAULTS = [
    (r"\[SDC-002\]", "a constraint line was not run"),
    (r"\[FLOW-042\]", "the clock was out of reach and was eased"),
    (r"^ERROR", "synthesis stopped with an error"),
]


def synthesis(log):
    """Fails on a synthesis log with a constraint line that was not run, an eased clock, or no summary."""
    if not log.exists():
        sys.exit(f"{log}: missing")
    text = log.read_text()
    failed = []
    for pattern, meaning in SYNTHESIS_FAULTS:
        hits = [line.strip() for line in text.splitlines() if re.search(pattern, line)]
        if hits:
            failed.append(f"{meaning}: {hits[0]} ({len(hits)} lines)")
    summary = [line for line in text.splitlines() if "[FLOW-040]" in line]
    if len(summary) != 1:
        failed.append(f"{len(summary)} summary lines (FLOW-040) where one was expected")
    else:
        print(summary[0])
    for fault in failed:
        print("FAIL", fault)
    sys.exit(1 if failed else 0)


def main():
    if sys.argv[1] == "--synthesis":
        synthesis(Path(sys.argv[2]))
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
