#!/usr/bin/env python3
"""Path delay at global route against extracted delay, on the worst setup endpoints."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SLOW_LIB = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
TOLERANCE = 0.08
MAX_CHANGED = 0.10


def session(args, name, environment):
    environment = dict(os.environ, LIB_FILES=" ".join([str(SLOW_LIB)] + args.sram_lib),
                       MODE_SDC=str(ROOT / "constraints/func.sdc"), SIGNOFF_ROLE="slow", **environment)
    log = args.build / f"{name}.log"
    try:
        result = subprocess.run(shlex.split(args.pnr) + [str(ROOT / "scripts/route_timing.tcl")], env=environment,
                                cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"route_correlation: the {name} session ran over {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "route timing done" not in lines:
        sys.exit(f"route_correlation: the {name} session failed, see {log}")
    paths = []
    for line in lines:
        words = line.split()
        if words[:1] and words[0] in ("path", "path_rise", "path_fall"):
            paths.append({"kind": words[0], "delay": float(words[1]), "slack": float(words[2]), "start": words[3],
                          "end": words[4], "cells": set(words[5].split(",")) if len(words) > 5 else set()})
    worst = {" ".join(words[1:3]): float(words[3]) for words in map(str.split, lines)
             if words[:1] == ["worst"] and words[3] != "none"}
    missing = [line for line in lines if line.startswith("missing ")]
    return paths, worst, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt-odb", type=Path, required=True, help="database after global routing")
    parser.add_argument("--guides", type=Path, required=True, help="its route guides")
    parser.add_argument("--routed-odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True, help="OpenRCX SPEF of the routed layout, max corner")
    parser.add_argument("--layer-rc", type=Path, required=True, help="the set-up's RC script for the slow corner")
    parser.add_argument("--sram-lib", action="append", default=[])
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--changed", type=Path, required=True,
                        help="journal of the cells added or resized after global route")
    parser.add_argument("--endpoints", type=int, default=200)
    parser.add_argument("--json", type=Path, help="figures for the stage-margin table")
    parser.add_argument("--build", type=Path, default=Path("build/checks/route_correlation"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--self-test", action="store_true",
                        help="expect a failure with the global-route estimate at three times the set-up's C")
    args = parser.parse_args()

    for path in [args.grt_odb, args.guides, args.routed_odb, args.spef, args.layer_rc, args.changed] + args.sram_lib:
        if not Path(path).exists():
            sys.exit(f"route_correlation: {path} is missing")
    args.build = (ROOT / args.build).resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    if args.json and args.json.exists():
        args.json.unlink()

    layer_rc = args.layer_rc.resolve()
    if args.self_test:
        text = layer_rc.read_text()
        layer_rc = args.build / "tripled_c.tcl"
        layer_rc.write_text(re.sub(r"-capacitance (\S+)", lambda m: f"-capacitance {3 * float(m.group(1)):.6e}", text))

    # Worst endpoints at global route
    estimated, _, _ = session(args, "global_route", {
        "CHECK_ODB": str(args.grt_odb.resolve()), "LAYER_RC": str(layer_rc), "PARASITICS": "global_route",
        "GUIDES": str(args.guides.resolve()), "ENDPOINTS": str(args.endpoints)})
    chosen, seen = [], set()
    for path in sorted(estimated, key=lambda p: p["slack"]):
        if path["end"] not in seen:
            seen.add(path["end"])
            chosen.append(path)
    chosen = chosen[:args.endpoints]
    if len(chosen) < args.endpoints:
        sys.exit(f"route_correlation: only {len(chosen)} endpoints at global route")
    pairs = args.build / "pairs.txt"
    pairs.write_text("".join(f"{{{p['start']}}} {{{p['end']}}}\n" for p in chosen))

    # The same paths at global route and on extracted parasitics, ending in a rise and in a fall. The worst
    # path of an endpoint can end in a rise at one stage and in a fall at the other, so each transition
    # is compared with its own.
    estimated_pairs, _, estimated_missing = session(args, "global_route_pairs", {
        "CHECK_ODB": str(args.grt_odb.resolve()), "LAYER_RC": str(layer_rc), "PARASITICS": "global_route",
        "GUIDES": str(args.guides.resolve()), "PAIRS": str(pairs)})
    extracted, worst, missing = session(args, "extracted", {
        "CHECK_ODB": str(args.routed_odb.resolve()), "LAYER_RC": str(args.layer_rc.resolve()),
        "PARASITICS": "extracted", "SPEF": str(args.spef.resolve()), "PAIRS": str(pairs)})
    by_end = {(p["kind"], p["start"], p["end"]): p for p in extracted}
    missing = sorted(set(missing) - set(estimated_missing))
    failures = [f"{len(missing)} paths of global route not found after extraction, such as {missing[0]}"] if missing else []

    # A path through a cell that routing or the ECO stage added or resized is no longer the path that global
    # route estimated (in run r28 the ECO stage's hold repair put a buffer on res_ready's path), so it is left
    # out and counted.
    changed_cells = set()
    for number, line in enumerate(args.changed.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 4 or words[1] not in ("added", "resized"):
            sys.exit(f"route_correlation: {args.changed}:{number}: not a journal line: {line}")
        changed_cells.add(words[2].replace("\\", ""))
    differences, changed = [], set()
    for path in estimated_pairs:
        other = by_end.get((path["kind"], path["start"], path["end"]))
        if other is None:
            continue
        if {cell.replace("\\", "") for cell in other["cells"]} & changed_cells:
            changed.add((path["start"], path["end"]))
            continue
        difference = path["delay"] / other["delay"] - 1 if other["delay"] > 0 else 0.0
        differences.append((difference, path, other))
    compared = len({(path["start"], path["end"]) for _, path, _ in differences} | changed)
    if not differences:
        sys.exit("route_correlation: no path could be compared")
    over = [d for d in differences if abs(d[0]) > TOLERANCE]
    low = min(differences, key=lambda d: d[0])
    high = max(differences, key=lambda d: d[0])
    mean = sum(d[0] for d in differences) / len(differences)
    print(f"{compared} of the {args.endpoints} worst endpoints at global route, {len(differences)} paths by their "
          f"transition at the endpoint, ss_100C_1v60, functional mode")
    if compared < len(chosen):
        failures.append(f"only {compared} of the {len(chosen)} endpoints compared")
    if changed:
        print(f"{len(changed)} endpoints left out, their extracted path runs through a cell changed after global "
              f"route: {', '.join(sorted(end for _, end in changed)[:5])}")
    if len(changed) > MAX_CHANGED * len(chosen):
        failures.append(f"{len(changed)} of the {len(chosen)} endpoints changed after global route, over "
                        f"{100 * MAX_CHANGED:.0f}%")
    print(f"global-route delay against extracted: mean {100 * mean:+.1f}%, from {100 * low[0]:+.1f}% "
          f"({low[1]['end']}, {low[1]['kind'][5:]}) to {100 * high[0]:+.1f}% ({high[1]['end']}, {high[1]['kind'][5:]}), "
          f"limit {100 * TOLERANCE:.0f}%")
    slack_shift = [other["slack"] - path["slack"] for _, path, other in differences]
    print(f"slack after extraction minus slack at global route: {min(slack_shift):+.3f} to {max(slack_shift):+.3f} ns")
    for group, value in sorted(worst.items()):
        print(f"extracted worst {group}: {value:+.3f} ns")
    if over:
        failures.append(f"{len(over)} paths differ by more than {100 * TOLERANCE:.0f}%, worst "
                        f"{100 * max(over, key=lambda d: abs(d[0]))[0]:+.1f}%")

    if args.self_test:
        if not failures:
            sys.exit("route_correlation: self-test passed a global-route estimate at three times the capacitance")
        print(f"route_correlation: self-test failed as it must: {failures[-1]}")
        return 0
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps({"worst_extracted": worst, "mean_difference": mean,
                                         "lowest_difference": low[0], "highest_difference": high[0]}, indent=1))
    for failure in failures:
        print("FAIL", failure)
    print(f"route_correlation: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
