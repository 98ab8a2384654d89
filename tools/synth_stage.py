#!/usr/bin/env python3
"""Synthesis-stage setup slack from gatesyn's layout estimate (report_estimate in its log), written as the
stage lines that scripts/stage_margins.py reads. The estimate counts the synthesis margin as setup
uncertainty, so the margin is added back."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="gatesyn log of tools/synth.tcl")
    parser.add_argument("--margin", type=float, required=True, help="synthesis margin in the uncertainty")
    parser.add_argument("--clock", default="core_clk", help="the clock that the estimate times")
    arguments = parser.parse_args()

    text = Path(arguments.log).read_text()
    paths = re.findall(r"^Path from (\S+) to (\S+): starts at \S+, arrives at \S+, is needed at \S+, "
                       r"slack (-?[\d.]+)$", text, re.M)
    if not paths:
        sys.exit(f"synth_stage: no estimated paths in {arguments.log}")
    ports = {"registers": None, "ports": None}
    for start, end, slack in paths:
        group = "registers" if "/" in start and "/" in end else "ports"
        value = float(slack) + arguments.margin
        if ports[group] is None or value < ports[group]:
            ports[group] = value
    figure = {group: "none" if value is None else f"{value:.3f}" for group, value in ports.items()}
    print(f"stage synthesis {arguments.clock} registers {figure['registers']} ports {figure['ports']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
