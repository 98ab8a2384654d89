#!/usr/bin/env python3
"""Stage margins on this block: each stage met its margin and the next stage stayed positive."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

STAGES = ["synthesis", "floorplan", "placement", "clock_tree", "global_route", "routed"]
TITLES = {"synthesis": "synthesis", "floorplan": "floorplan", "placement": "placement",
          "clock_tree": "clock tree", "global_route": "global route", "routed": "routed, extracted"}
GROUPS = ["core_clk registers", "core_clk ports", "obs_clk registers", "obs_clk ports"]


def shown(path):
    """A path as the reader finds it from the repository root."""
    relative = os.path.relpath(os.path.abspath(path), Path(__file__).resolve().parent.parent)
    return relative if not relative.startswith("..") else str(path)


def margins(path):
    text = Path(path).read_text()
    found = {name.lower(): float(value) for name, value in re.findall(r"^MARGIN_(\w+)\s*=\s*(-?[\d.]+)", text, re.M)}
    missing = [stage for stage in STAGES[:-1] if stage not in found]
    if missing:
        sys.exit(f"stage_margins: {path} gives no margin for {missing}")
    return found


def stage_report(path, stage):
    """Lines such as 'stage placement core_clk registers 1.478 ports 1.214'."""
    figures = {}
    for clock, registers, ports in re.findall(rf"^stage {stage} (\w+) registers (\S+)\s+ports (\S+)",
                                              Path(path).read_text(), re.M):
        for group, value in (("registers", registers), ("ports", ports)):
            if value != "none":
                figures[f"{clock} {group}"] = float(value)
    if not figures:
        sys.exit(f"stage_margins: no stage lines in {path}")
    return figures


def routed(path):
    data = json.loads(Path(path).read_text())
    figures = {group: data["worst_extracted"][group] for group in GROUPS if group in data.get("worst_extracted", {})}
    if not figures:
        sys.exit(f"stage_margins: no extracted slack in {path}")
    return figures


def table(rows, stage_margins):
    lines = [".. list-table:: Worst setup slack (ns) at ss_100C_1v60, functional mode",
             "   :header-rows: 1", "",
             "   * - Stage", "     - Margin", *[f"     - {group}" for group in GROUPS],
             "     - Worst", "     - Loss to next", "     - Margin met", "     - Next stage positive"]
    for stage, figures, worst, loss, met, positive in rows:
        cells = [TITLES[stage], f"{stage_margins[stage]:.2f}" if stage in stage_margins else ""]
        cells += [f"{figures[group]:+.3f}" if group in figures else "" for group in GROUPS]
        cells += [f"{worst:+.3f}" if worst is not None else "not measured", f"{loss:.3f}" if loss is not None else "",
                  met, positive]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margins", required=True, help="the set-up's margins.mk")
    parser.add_argument("--reports", required=True, help="folder of stage_synthesis.log and the later stages")
    parser.add_argument("--routed", help="extracted figures of the routed layout (JSON of the route correlation)")
    parser.add_argument("--out", help="reStructuredText table to write")
    parser.add_argument("--self-test", action="store_true",
                        help="expect a failure when the clock tree's figures are taken 1 ns lower")
    args = parser.parse_args()

    stage_margins = margins(args.margins)
    figures = {}
    for stage in STAGES[:-1]:
        path = Path(args.reports) / f"stage_{stage}.log"
        if not path.exists():
            sys.exit(f"stage_margins: {path} is missing")
        figures[stage] = stage_report(path, stage)
    if args.routed and Path(args.routed).exists():
        figures["routed"] = routed(args.routed)
    if args.self_test:
        figures["clock_tree"] = {group: value - 1.0 for group, value in figures["clock_tree"].items()}

    worst = {stage: min(figures[stage].values()) if stage in figures else None for stage in STAGES}

    # Largest drop of any path group from the stage to the next, which the margins are chosen from
    loss = {}
    for stage, following in zip(STAGES, STAGES[1:]):
        shared = [group for group in figures.get(stage, {}) if group in figures.get(following, {})]
        loss[stage] = max(figures[stage][group] - figures[following][group] for group in shared) if shared else None

    rows, failures = [], []
    for index, stage in enumerate(STAGES):
        following = STAGES[index + 1] if index + 1 < len(STAGES) else None
        if worst[stage] is None:
            rows.append((stage, {}, None, None, "", ""))
            continue
        if following is None:
            rows.append((stage, figures[stage], worst[stage], None, "", ""))
            continue
        met = worst[stage] >= stage_margins[stage]
        if not met:
            failures.append(f"{TITLES[stage]}: {worst[stage]:+.3f} ns against a margin of {stage_margins[stage]:.2f} ns")
        if worst[following] is None:
            positive = "not measured"
            failures.append(f"{TITLES[stage]} to {TITLES[following]}: the {TITLES[following]} stage is not measured")
        else:
            positive = "yes" if worst[following] >= 0 else "no"
            if worst[following] < 0:
                failures.append(f"{TITLES[stage]} to {TITLES[following]}: {worst[following]:+.3f} ns at "
                                f"{TITLES[following]}")
        rows.append((stage, figures[stage], worst[stage], loss[stage], "yes" if met else "no", positive))

    lines = table(rows, stage_margins)
    print("\n".join(lines))
    for failure in failures:
        print("FAIL", failure)

    if args.self_test:
        if not failures:
            sys.exit("stage_margins: self-test passed a clock tree 1 ns worse")
        print("stage_margins: self-test failed as it must")
        return 0

    if args.out:
        document = [
            "Stage margins on this block", "===========================", "",
            ".. Generated by scripts/stage_margins.py (make stage-margins). Do not edit.", "",
            "This table is generated from the timing reports of one run of the flow. Each stage",
            "must meet the setup margin that the set-up gives it, and the stage after it must",
            "stay positive. Slack is the worst of the groups that the stage reports, at",
            "ss_100C_1v60 in functional mode.", "",
            *lines, "",
            "The sources of each row are these:", "",
            "- synthesis: the synthesis tool's estimate of the layout (wires, clock tree, buffers at the",
            "  ports), with the synthesis margin that it counts as setup uncertainty added back",
            "- floorplan: the netlist with its scan flip-flops, no wires, ideal clocks",
            "- placement: placement parasitics, ideal clocks",
            "- clock tree: placement parasitics, propagated clocks",
            "- global route: global-route parasitics, propagated clocks",
            "- routed: OpenRCX parasitics of the finished layout, propagated clocks", "",
            "The reports read were these:", "",
            *[f"- ``{shown(Path(args.reports) / f'stage_{stage}.log')}``" for stage in STAGES[:-1]],
            *([f"- ``{shown(args.routed)}``"] if "routed" in figures else []), "",
        ]
        document += ["Result", "------", ""]
        if failures:
            document += ["The margins did not hold on every stage:", ""] + [f"- {failure}" for failure in failures]
        else:
            document += ["Every stage met its margin and the next stage stayed positive."]
        Path(args.out).write_text("\n".join(document) + "\n")
        print(f"stage_margins: wrote {args.out}")

    print(f"stage_margins: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
