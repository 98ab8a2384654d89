#!/usr/bin/env python3
"""Stage margins on this block: each stage meets its margin, no class loses more than that margin to the next
stage, and the next stage stays positive, in both modes, with hold at the fast corner met from placement on."""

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
MODES = ["func", "shift"]
# Hold is repaired from placement on; the floorplan has neither wires nor repair.
HOLD_STAGES = ["placement", "clock_tree", "global_route", "routed"]
CLASSES = GROUPS + ["shift setup"]


def classes(stage):
    """The classes whose loss to the next stage the stage's margin must cover. The synthesis estimate times
    core_clk alone, and the shift mode is judged from placement on, where its chains and scan_en tree are made."""
    if stage == "synthesis":
        return GROUPS[:2]
    return CLASSES if stage in HOLD_STAGES else GROUPS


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


def mode_report(path, stage):
    """Lines such as 'stage placement shift setup 6.302 hold 0.153', one for each mode."""
    figures = {mode: (float(setup), float(hold)) for mode, setup, hold in
               re.findall(rf"^stage {stage} (\w+) setup (-?[\d.]+) hold (-?[\d.]+)$", Path(path).read_text(), re.M)}
    missing = [mode for mode in MODES if mode not in figures]
    if missing:
        sys.exit(f"stage_margins: no {' or '.join(missing)} setup and hold line in {path}")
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


def mode_table(modes):
    lines = [".. list-table:: Worst setup slack at ss_100C_1v60 and hold slack at ff_n40C_1v95 (ns), both modes",
             "   :header-rows: 1", "",
             "   * - Stage", "     - func setup", "     - func hold", "     - shift setup", "     - shift hold"]
    for stage in STAGES:
        lines.append(f"   * - {TITLES[stage]}")
        for mode in MODES:
            if stage in modes:
                lines += [f"     - {modes[stage][mode][0]:+.3f}", f"     - {modes[stage][mode][1]:+.3f}"]
            else:
                lines += ["     - not measured", "     - not measured"]
    return lines


def loss_table(losses, stage_margins):
    lines = [".. list-table:: Loss of setup slack (ns) to the next stage at ss_100C_1v60, by class",
             "   :header-rows: 1", "",
             "   * - Stage", "     - Margin", *[f"     - {name}" for name in CLASSES],
             "     - Largest", "     - Within margin"]
    for stage, following in zip(STAGES, STAGES[1:]):
        measured = [losses[stage, name] for name in classes(stage)]
        cells = [f"{TITLES[stage]} to {TITLES[following]}", f"{stage_margins[stage]:.2f}"]
        for name in CLASSES:
            if name not in classes(stage):
                cells.append("")
            elif losses[stage, name] is None:
                cells.append("not measured")
            else:
                cells.append(f"{losses[stage, name]:.3f}" if losses[stage, name] > 0 else "gain")
        if None in measured:
            cells += ["", "not measured"]
        else:
            largest = max(measured)
            cells += [f"{largest:.3f}" if largest > 0 else "none",
                      "yes" if round(largest, 3) <= stage_margins[stage] else "no"]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines


def class_losses(figures, modes):
    """Loss of each class from each stage to the next, a gain counting as none, and None where either stage
    lacks the figure."""
    slack = {stage: dict(figures.get(stage, {})) for stage in STAGES}
    for stage in HOLD_STAGES:
        if stage in modes:
            slack[stage]["shift setup"] = modes[stage]["shift"][0]
    losses = {}
    for stage, following in zip(STAGES, STAGES[1:]):
        for name in classes(stage):
            if name in slack[stage] and name in slack[following]:
                losses[stage, name] = max(slack[stage][name] - slack[following][name], 0.0)
            else:
                losses[stage, name] = None
    return losses


def judge(figures, modes, stage_margins):
    """The table rows, the losses by class and the failures: the functional groups and the shift mode's setup
    against each margin, their losses to the next stage against the margin, the next stage positive, and hold
    at ff in both modes from placement on."""
    worst = {stage: min(figures[stage].values()) if stage in figures else None for stage in STAGES}
    losses = class_losses(figures, modes)

    # Largest drop of any functional path group, gains included, for the first table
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

        for name in classes(stage):
            if losses[stage, name] is None:
                failures.append(f"{TITLES[stage]} to {TITLES[following]}: {name} is not measured at both stages")
            elif round(losses[stage, name], 3) > stage_margins[stage]:
                failures.append(f"{TITLES[stage]} to {TITLES[following]}: {name} lost {losses[stage, name]:.3f} ns "
                                f"against a margin of {stage_margins[stage]:.2f} ns")

    for stage in STAGES:
        if stage not in modes:
            continue
        setup = modes[stage]["shift"][0]
        # The chains and the scan_en tree are made at placement, so before it the shift mode has an
        # unbuffered scan_en on every flip-flop, and its figure is shown but not judged.
        if stage not in HOLD_STAGES:
            pass
        elif stage in stage_margins and setup < stage_margins[stage]:
            failures.append(f"{TITLES[stage]}: shift setup {setup:+.3f} ns against a margin of "
                            f"{stage_margins[stage]:.2f} ns")
        elif stage not in stage_margins and setup < 0:
            failures.append(f"{TITLES[stage]}: shift setup {setup:+.3f} ns")
        for mode in MODES:
            hold = modes[stage][mode][1]
            if stage in HOLD_STAGES and hold < 0:
                failures.append(f"{TITLES[stage]}: {mode} hold {hold:+.3f} ns at ff")
    return rows, losses, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margins", required=True, help="the set-up's margins.mk")
    parser.add_argument("--reports", required=True, help="folder of stage_synthesis.log and the later stages")
    parser.add_argument("--routed", help="extracted figures of the routed layout (JSON of the route correlation)")
    parser.add_argument("--out", help="reStructuredText table to write")
    parser.add_argument("--self-test", action="store_true",
                        help="expect a failure when the clock tree's figures are taken 1 ns lower, when the "
                             "floorplan's obs_clk registers lose 0.5 ns more to placement, and when the shift "
                             "mode's hold at global route is taken under 0")
    args = parser.parse_args()

    stage_margins = margins(args.margins)
    figures, modes = {}, {}
    for stage in STAGES:
        path = Path(args.reports) / f"stage_{stage}.log"
        if not path.exists():
            sys.exit(f"stage_margins: {path} is missing")
        figures[stage] = stage_report(path, stage)
        if stage != "synthesis":
            modes[stage] = mode_report(path, stage)
    # The routed groups come from the route correlation where it ran, on the same extraction.
    if args.routed and Path(args.routed).exists():
        figures["routed"] = routed(args.routed)

    # Each broken copy must fail, and on its own fault: the clock tree 1 ns lower, the floorplan's obs_clk
    # registers 0.5 ns higher, which only their loss to placement can catch, and the shift mode's hold at
    # global route 0.01 ns under 0.
    if args.self_test:
        broken_tree = {**figures, "clock_tree": {group: value - 1.0 for group, value in figures["clock_tree"].items()}}
        broken_loss = {**figures, "floorplan": {**figures["floorplan"],
                                                "obs_clk registers": figures["floorplan"]["obs_clk registers"] + 0.5}}
        broken_hold = {**modes, "global_route": {**modes["global_route"],
                                                 "shift": (modes["global_route"]["shift"][0], -0.01)}}
        for name, case, fault in (
                ("clock tree 1 ns lower", judge(broken_tree, modes, stage_margins), "clock tree"),
                ("floorplan's obs_clk registers 0.5 ns higher", judge(broken_loss, modes, stage_margins),
                 "obs_clk registers lost"),
                ("shift hold at global route -0.010 ns", judge(figures, broken_hold, stage_margins), "shift hold")):
            failures = [failure for failure in case[-1] if fault in failure]
            if not failures:
                sys.exit(f"stage_margins: self-test passed a copy with the {name}")
            print(f"stage_margins: self-test failed as it must, {name}: {failures[0]}")
        return 0

    rows, losses, failures = judge(figures, modes, stage_margins)
    lines = table(rows, stage_margins)
    print("\n".join(lines))
    print()
    print("\n".join(loss_table(losses, stage_margins)))
    print()
    print("\n".join(mode_table(modes)))
    for failure in failures:
        print("FAIL", failure)

    if args.out:
        document = [
            "Stage margins on this block", "===========================", "",
            ".. Generated by scripts/stage_margins.py (make stage-margins). Do not edit.", "",
            "This table is generated from the timing reports of one run of the flow. Each stage",
            "must meet the setup margin that the set-up gives it, and the stage after it must",
            "stay positive. Slack is the worst of the groups that the stage reports, at",
            "ss_100C_1v60 in functional mode.", "",
            *lines, "",
            "The margin of a stage must also cover what every class loses from that stage to the next,",
            "so that a design meeting the margin stays positive at the next stage. The classes are the",
            "four path groups above and the shift mode's setup, which is judged from placement on. The",
            "synthesis estimate times core_clk alone. A gain counts as no loss.", "",
            *loss_table(losses, stage_margins), "",
            "The shift mode's setup is held to the same margins from placement on, where the scan chains and",
            "the scan_en tree are made. Hold at ff_n40C_1v95 must be met in both modes from placement on,",
            "because every stage from placement on repairs it last.", "",
            *mode_table(modes), "",
            "The sources of each row are these:", "",
            "- synthesis: the synthesis tool's estimate of the layout (wires, clock tree, buffers at the",
            "  ports), with the synthesis margin that it counts as setup uncertainty added back",
            "- floorplan: the netlist with its scan flip-flops, no wires, ideal clocks",
            "- placement: placement parasitics, ideal clocks",
            "- clock tree: placement parasitics, propagated clocks",
            "- global route: global-route parasitics, propagated clocks",
            "- routed: OpenRCX parasitics of the finished layout, max rules at ss and min rules at ff,",
            "  propagated clocks", "",
            "The reports read were these:", "",
            *[f"- ``{shown(Path(args.reports) / f'stage_{stage}.log')}``" for stage in STAGES],
            *([f"- ``{shown(args.routed)}``"] if "routed" in figures else []), "",
        ]
        document += ["Result", "------", ""]
        if failures:
            document += ["The margins did not hold on every stage:", ""] + [f"- {failure}" for failure in failures]
        else:
            document += ["Every stage met its margin, no class lost more than the margin to the next stage, and the",
                         "next stage stayed positive, in both modes. Hold at ff was met from placement on."]
        Path(args.out).write_text("\n".join(document) + "\n")
        print(f"stage_margins: wrote {args.out}")

    print(f"stage_margins: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
