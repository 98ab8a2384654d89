#!/usr/bin/env python3
"""Stage margins on this block: at every stage each class of paths loses no more than its own margin to the
next stage, the class that repair works on (core_clk registers) meets its margin, and the next stage stays
positive, in both modes, with hold at the fast corner met from placement on."""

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
    """The classes that have a margin at the stage. The synthesis estimate times core_clk alone, and the
    shift mode is judged from placement on, where its chains and scan_en tree are made."""
    if stage == "synthesis":
        return GROUPS[:2]
    return CLASSES if stage in HOLD_STAGES else GROUPS


def variable(stage, name=None):
    """Make variable of the stage's repair margin, or of one class's margin at the stage."""
    suffix = "_" + name.upper().replace(" ", "_") if name else ""
    return f"MARGIN_{stage.upper()}{suffix}"


def shown(path):
    """A path as the reader finds it from the repository root."""
    relative = os.path.relpath(os.path.abspath(path), Path(__file__).resolve().parent.parent)
    return relative if not relative.startswith("..") else str(path)


def read_margins(text):
    """The repair margin of each stage, the margin of each class at each stage, and the variables missing."""
    found = {name: float(value) for name, value in re.findall(r"^(MARGIN_\w+)\s*=\s*(-?[\d.]+)", text, re.M)}
    wanted = []
    for stage in STAGES[:-1]:
        wanted += [variable(stage)] + [variable(stage, name) for name in classes(stage)]
    missing = [name for name in wanted if name not in found]
    repair = {stage: found.get(variable(stage)) for stage in STAGES[:-1]}
    limits = {(stage, name): found.get(variable(stage, name)) for stage in STAGES[:-1] for name in classes(stage)}
    return repair, limits, missing


def margins(path):
    repair, limits, missing = read_margins(Path(path).read_text())
    if missing:
        sys.exit(f"stage_margins: {path} has no {', '.join(missing)}")
    return repair, limits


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


def read_run(reports, routed_path):
    figures, modes = {}, {}
    for stage in STAGES:
        path = Path(reports) / f"stage_{stage}.log"
        if not path.exists():
            sys.exit(f"stage_margins: {path} is missing")
        figures[stage] = stage_report(path, stage)
        if stage != "synthesis":
            modes[stage] = mode_report(path, stage)
    # The routed groups come from the route correlation where it ran, on the same extraction.
    if routed_path and Path(routed_path).exists():
        figures["routed"] = routed(routed_path)
    return figures, modes


def table(rows, repair):
    lines = [".. list-table:: Worst setup slack (ns) at ss_100C_1v60, functional mode",
             "   :header-rows: 1", "",
             "   * - Stage", "     - Repair margin", *[f"     - {group}" for group in GROUPS],
             "     - Worst", "     - Loss to next", "     - Margins met", "     - Next stage positive"]
    for stage, figures, worst, loss, met, positive in rows:
        cells = [TITLES[stage], f"{repair[stage]:.2f}" if stage in repair else ""]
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


def loss_table(slack, losses, limits):
    lines = [".. list-table:: Setup slack, margin and loss to the next stage (ns) at ss_100C_1v60, by class",
             "   :header-rows: 1", "",
             "   * - Stage", "     - Class", "     - Margin", "     - Slack", "     - Margin met",
             "     - Loss to next", "     - Within margin"]
    for stage in STAGES[:-1]:
        for name in classes(stage):
            margin = limits[stage, name]
            here = slack[stage].get(name)
            loss = losses[stage, name]
            cells = [TITLES[stage], name, f"{margin:.2f}"]
            if here is None:
                cells += ["not measured", ""]
            else:
                cells += [f"{here:+.3f}", "yes" if here >= margin else "no"]
            if loss is None:
                cells += ["not measured", ""]
            else:
                cells += [f"{loss:.3f}" if loss > 0 else "gain", "yes" if round(loss, 3) <= margin else "no"]
            lines.append(f"   * - {cells[0]}")
            lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines


def class_slack(figures, modes):
    slack = {stage: dict(figures.get(stage, {})) for stage in STAGES}
    for stage in HOLD_STAGES:
        if stage in modes:
            slack[stage]["shift setup"] = modes[stage]["shift"][0]
    return slack


def class_losses(slack):
    """Loss of each class from each stage to the next, a gain counting as none, and None where either stage
    lacks the figure."""
    losses = {}
    for stage, following in zip(STAGES, STAGES[1:]):
        for name in classes(stage):
            if name in slack[stage] and name in slack[following]:
                losses[stage, name] = max(slack[stage][name] - slack[following][name], 0.0)
            else:
                losses[stage, name] = None
    return losses


REPAIRED_CLASS = "core_clk registers"


def judge(figures, modes, limits):
    """The table rows, the slack and losses by class and the failures: the repaired class against its margin at
    the stage, each class's loss to the next stage against its own margin, the next stage positive, and hold at
    ff in both modes from placement on."""
    worst = {stage: min(figures[stage].values()) if stage in figures else None for stage in STAGES}
    slack = class_slack(figures, modes)
    losses = class_losses(slack)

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

        # Repair works to the core_clk registers' margin, so that class must meet it. The other classes' margins
        # bound their loss to the next stage alone.
        met = True
        here = slack[stage].get(REPAIRED_CLASS)
        if here is not None and here < limits[stage, REPAIRED_CLASS]:
            met = False
            failures.append(f"{TITLES[stage]}: {REPAIRED_CLASS} {here:+.3f} ns against a margin of "
                            f"{limits[stage, REPAIRED_CLASS]:.2f} ns")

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
            elif round(losses[stage, name], 3) > limits[stage, name]:
                failures.append(f"{TITLES[stage]} to {TITLES[following]}: {name} lost {losses[stage, name]:.3f} ns "
                                f"against a margin of {limits[stage, name]:.2f} ns")

    # The routed layout has no margin, and its shift setup must only be positive.
    if "routed" in modes and modes["routed"]["shift"][0] < 0:
        failures.append(f"{TITLES['routed']}: shift setup {modes['routed']['shift'][0]:+.3f} ns")
    for stage in HOLD_STAGES:
        if stage not in modes:
            continue
        for mode in MODES:
            hold = modes[stage][mode][1]
            if hold < 0:
                failures.append(f"{TITLES[stage]}: {mode} hold {hold:+.3f} ns at ff")
    return rows, slack, losses, failures


def loss_rows(slack, losses, run):
    """The run's losses as the rows of LOSS_TO_NEXT in flow/setup.py."""
    where = {**TITLES, "floorplan": "the floorplan", "clock_tree": "the clock tree", "routed": "the routed layout"}
    lines = ["LOSS_TO_NEXT = [", "    # stage, class, loss (ns), run, where it comes from"]
    for stage, following in zip(STAGES, STAGES[1:]):
        for name in classes(stage):
            loss = round(losses[stage, name], 3)
            reason = f"{slack[stage][name]:+.3f} at {where[stage]}, {slack[following][name]:+.3f} at {where[following]}"
            if loss == 0:
                reason = "gain, " + reason
            lines.append(f'    ("{stage}", "{name}", {loss}, "{run}", "{reason}"),')
    return lines + ["]"]


def self_test(figures, modes, margins_path):
    """Each broken copy of the run or of its margins must fail, and on its own fault."""
    text = Path(margins_path).read_text()
    _, limits, missing = read_margins(text)
    if missing:
        sys.exit(f"stage_margins: self-test needs a complete margins file, and {margins_path} has no "
                 f"{', '.join(missing)}")
    losses = class_losses(class_slack(figures, modes))
    floorplan_loss = round(losses["floorplan", "obs_clk registers"], 3)
    placement_slack = figures["placement"]["core_clk registers"]

    broken_tree = {**figures, "clock_tree": {group: value - 1.0 for group, value in figures["clock_tree"].items()}}
    broken_loss = {**figures, "floorplan": {**figures["floorplan"],
                                            "obs_clk registers": figures["floorplan"]["obs_clk registers"] + 0.5}}
    broken_hold = {**modes, "global_route": {**modes["global_route"],
                                             "shift": (modes["global_route"]["shift"][0], -0.01)}}
    # A class margin under the class's own loss, and one over its own slack, while the stage's repair margin
    # would pass both
    low_margin = {**limits, ("floorplan", "obs_clk registers"): floorplan_loss - 0.05}
    high_margin = {**limits, ("placement", "core_clk registers"): placement_slack + 0.05}
    copies = [
        ("clock tree 1 ns lower", judge(broken_tree, modes, limits), "clock tree"),
        ("floorplan's obs_clk registers 0.5 ns higher", judge(broken_loss, modes, limits), "obs_clk registers lost"),
        ("shift hold at global route -0.010 ns", judge(figures, broken_hold, limits), "shift hold"),
        ("floorplan's obs_clk registers margin 0.05 ns under their loss", judge(figures, modes, low_margin),
         "floorplan to placement: obs_clk registers lost"),
        ("placement's core_clk registers margin 0.05 ns over their slack", judge(figures, modes, high_margin),
         "placement: core_clk registers"),
    ]
    for name, case, fault in copies:
        failures = [failure for failure in case[-1] if fault in failure]
        if not failures:
            sys.exit(f"stage_margins: self-test passed a copy with the {name}")
        print(f"stage_margins: self-test failed as it must, {name}: {failures[0]}")

    # The margins with the stage lines alone, as a set-up of one margin per stage wrote them
    stage_lines = {variable(stage) for stage in STAGES[:-1]}
    kept = [line for line in text.splitlines()
            if not line.startswith("MARGIN_") or line.split("=")[0].strip() in stage_lines]
    missing = read_margins("\n".join(kept))[2]
    if variable("placement", "shift setup") not in missing or variable("synthesis", "core_clk registers") not in missing:
        sys.exit("stage_margins: self-test passed margins without the class lines")
    print(f"stage_margins: self-test failed as it must, margins without the class lines: no {missing[0]} "
          f"and {len(missing) - 1} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margins", help="the set-up's margins.mk")
    parser.add_argument("--reports", help="folder of stage_synthesis.log and the later stages")
    parser.add_argument("--routed", help="extracted figures of the routed layout (JSON of the route correlation)")
    parser.add_argument("--out", help="reStructuredText table to write")
    parser.add_argument("--self-test", action="store_true",
                        help="expect broken copies of the run and of its margins to fail, each on its own fault")
    parser.add_argument("--losses", nargs=2, metavar=("REPORTS", "ROUTED"),
                        help="print the run's losses by class as the rows of LOSS_TO_NEXT in flow/setup.py")
    parser.add_argument("--run", help="name of the run whose losses --losses prints")
    args = parser.parse_args()

    if args.losses:
        if not args.run:
            parser.error("--losses needs --run")
        reports, routed_path = args.losses
        if not Path(routed_path).exists():
            sys.exit(f"stage_margins: {routed_path} is missing")
        figures, modes = read_run(reports, routed_path)
        slack = class_slack(figures, modes)
        losses = class_losses(slack)
        unmeasured = [f"{stage} {name}" for (stage, name), loss in losses.items() if loss is None]
        if unmeasured:
            sys.exit(f"stage_margins: no loss for {', '.join(unmeasured)}")
        print("\n".join(loss_rows(slack, losses, args.run)))
        return 0

    if not args.margins or not args.reports:
        parser.error("--margins and --reports are needed")
    figures, modes = read_run(args.reports, args.routed)
    if args.self_test:
        self_test(figures, modes, args.margins)
        return 0

    repair, limits = margins(args.margins)
    rows, slack, losses, failures = judge(figures, modes, limits)
    lines = table(rows, repair)
    print("\n".join(lines))
    print()
    print("\n".join(loss_table(slack, losses, limits)))
    print()
    print("\n".join(mode_table(modes)))
    for failure in failures:
        print("FAIL", failure)

    if args.out:
        document = [
            "Stage margins on this block", "===========================", "",
            ".. Generated by scripts/stage_margins.py (make stage-margins). Do not edit.", "",
            "This table is generated from the timing reports of one run of the flow. Slack is the worst",
            "of each path group that the stage reports, at ss_100C_1v60 in functional mode. The repair",
            "margin is the core_clk registers margin, which the flow's setup repair used at the stage.",
            "Margins met is yes where the core_clk registers, the class that the repair works on, have at",
            "least their margin, and the stage after it must stay positive.", "",
            *lines, "",
            "Each class has a margin of its own at each stage, which must cover what the class loses",
            "from that stage to the next, so that a design meeting the margin stays positive at the next",
            "stage. The classes are the four path groups above and the shift mode's setup, which is",
            "judged from placement on, where the scan chains and the scan_en tree are made. The synthesis",
            "estimate times core_clk alone. A gain counts as no loss.", "",
            *loss_table(slack, losses, limits), "",
            "Hold at ff_n40C_1v95 must be met in both modes from placement on, because every stage from",
            "placement on repairs it last. The routed layout's shift setup must be positive.", "",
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
            "The files read were these:", "",
            f"- ``{shown(args.margins)}``",
            *[f"- ``{shown(Path(args.reports) / f'stage_{stage}.log')}``" for stage in STAGES],
            *([f"- ``{shown(args.routed)}``"] if args.routed and Path(args.routed).exists() else []), "",
        ]
        document += ["Result", "------", ""]
        if failures:
            document += ["The margins did not hold on every stage:", ""] + [f"- {failure}" for failure in failures]
        else:
            document += ["Every class met its own margin at every stage and lost no more than that margin to the",
                         "next stage, and the next stage stayed positive, in both modes. Hold at ff was met from",
                         "placement on."]
        Path(args.out).write_text("\n".join(document) + "\n")
        print(f"stage_margins: wrote {args.out}")

    print(f"stage_margins: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
