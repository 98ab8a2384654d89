#!/usr/bin/env python3
"""Workload power by group and by unit, and clock-gating coverage, from the dumps of power_groups.tcl."""

import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ["clock network", "registers", "combinational logic", "SRAM macros", "leakage"]
FANOUT_LIMIT = 32
TREE_ROW = "clock tree ahead of the gates"
BUFFER_ROW = "repair and port buffers"
TOP_ROW = "top level"
SPARE_ROW = "spare cells"
PHYSICAL_ROW = "fill, tap and diode cells"
LEFT_ROW = "logic not attributed"


class PowerError(Exception):
    pass


def read_instances(path):
    instances = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "kind"]:
            raise PowerError(f"{path}: unexpected header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PowerError(f"{path}:{number}: {len(fields)} fields")
            name, cell, kind = fields[:3]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[3:])
            instances[name] = {"cell": cell, "kind": kind, "internal": internal, "switching": switching,
                               "leakage": leakage}
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


def read_nets(path):
    nets = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise PowerError(f"{path}:{number}: {len(fields)} fields")
            nets[fields[0]] = ([pin.rpartition(":") for pin in fields[1].split()],
                               [pin.rpartition(":") for pin in fields[2].split()])
    if not nets:
        raise PowerError(f"{path}: no nets")
    return nets


def read_activity(path):
    activity = {}
    with open(path) as file:
        file.readline()
        for line in file:
            pin, density, duty = line.split()
            activity[pin] = (float(density), float(duty))
    return activity


def read_summary(path):
    summary = {}
    for line in Path(path).read_text().splitlines():
        key, *values = line.split()
        summary[key] = [float(value) for value in values]
    for key in ("total_w", "macro_w", "pins", "unannotated"):
        if key not in summary:
            raise PowerError(f"{path}: no {key}")
    return summary


def home_unit(name):
    head = name.split(".")[0]
    if "." in name and head.startswith("u_"):
        return head
    if "$_" in head:
        return TOP_ROW
    if name.startswith("spare_"):
        return SPARE_ROW
    if re.match(r"(FILLER|TAP|PHY|ANTENNA|DECAP)", name):
        return PHYSICAL_ROW
    if re.fullmatch(r"_\d+_", name) or name.startswith("remap"):
        return None
    return BUFFER_ROW


def gate_unit(gate):
    return gate.split(".")[0]


def trace_clocks(clocks, instances, nets):
    """Follow each clock from its port through buffers, inverters and gates to the clock pins."""
    loads_of = {name: loads for name, (drivers, loads) in nets.items()}
    outputs = collections.defaultdict(list)
    for name, (drivers, loads) in nets.items():
        for instance, _, pin in drivers:
            outputs[instance].append((pin, name))

    tree, gates, registers, macros, stray = {}, {}, {}, collections.defaultdict(list), []
    clock_nets = set()
    for clock in clocks:
        if clock not in nets:
            raise PowerError(f"clock port {clock} has no net")
        queue = collections.deque([(clock, None)])
        while queue:
            net, gate = queue.popleft()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            for instance, _, pin in loads_of[net]:
                if instance == "port":
                    continue
                kind = instances[instance]["kind"]
                if kind in ("buffer", "inverter"):
                    tree[instance] = (clock, gate)
                    queue.extend((out, gate) for _, out in outputs[instance])
                elif kind == "gate" and pin == "CLK":
                    gates[instance] = clock
                    queue.extend((out, instance) for out_pin, out in outputs[instance] if out_pin == "GCLK")
                elif kind == "register":
                    registers[instance] = (clock, gate)
                elif kind == "macro":
                    macros[instance].append((clock, gate, pin))
                else:
                    stray.append(f"{instance}/{pin}")
    return tree, gates, registers, macros, stray, clock_nets


def attribute_logic(instances, nets, clock_nets, units):
    """Give each cell without a unit name the unit of its nearest named neighbours through signal nets."""
    nets_of = collections.defaultdict(list)
    members = {}
    for name, (drivers, loads) in nets.items():
        if name in clock_nets or len(loads) > FANOUT_LIMIT:
            continue
        cells = [instance for instance, _, _ in drivers + loads if instance != "port"]
        members[name] = cells
        for instance in cells:
            nets_of[instance].append(name)

    passable = {name for name, unit in units.items() if unit in (None, BUFFER_ROW)}
    label = {name: unit for name, unit in units.items()
             if unit is not None and (unit.startswith("u_") or unit == TOP_ROW)}
    frontier = set(label)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance in frontier:
            for net in nets_of[instance]:
                for neighbour in members[net]:
                    if neighbour in passable and neighbour not in label:
                        votes[neighbour][label[instance]] += 1
        for instance, counter in votes.items():
            label[instance] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
        frontier = set(votes)
    return {name: label.get(name) for name, unit in units.items() if unit in (None, BUFFER_ROW)}


def tabulate(instances, nets, activity, summary, limits, tolerance):
    macro_mw = limits["power"]["macro_mw"]
    clocks = [clock["name"] for clock in limits["timing"]["clock"] if "func" in clock["modes"]]
    if summary["unannotated"][0] > 0:
        raise PowerError(f"{int(summary['unannotated'][0])} of {int(summary['pins'][0])} pins have no workload activity")

    tree, gates, registers, macros, stray, clock_nets = trace_clocks(clocks, instances, nets)
    units = {name: home_unit(name) for name in instances}
    attributed = attribute_logic(instances, nets, clock_nets, units)

    # Group and row of every instance
    groups = collections.Counter()
    rows = collections.defaultdict(collections.Counter)
    buffer_split = collections.Counter()
    for name, item in instances.items():
        dynamic = item["internal"] + item["switching"]
        if item["kind"] == "macro":
            if item["cell"] not in macro_mw:
                raise PowerError(f"no fixed power in the limits for {item['cell']} ({name})")
            group, value, row = "SRAM macros", macro_mw[item["cell"]], units[name]
            groups[group] += value
            rows[row][group] += value
            rows[row]["total"] += value
            continue
        if name in tree or item["kind"] == "gate":
            group = "clock network"
            gate = name if item["kind"] == "gate" else tree[name][1]
            row = gate_unit(gate) if gate else TREE_ROW
        else:
            group = "registers" if item["kind"] == "register" else "combinational logic"
            row = units[name]
            if row is None:
                row = attributed[name] or LEFT_ROW
                rows[row]["attributed"] += dynamic + item["leakage"]
            elif row == BUFFER_ROW:
                buffer_split[attributed[name] or LEFT_ROW] += dynamic + item["leakage"]
        groups[group] += dynamic
        groups["leakage"] += item["leakage"]
        rows[row][group] += dynamic
        rows[row]["leakage"] += item["leakage"]
        rows[row]["total"] += dynamic + item["leakage"]

    fixed_mw = sum(macro_mw[item["cell"]] for item in instances.values() if item["kind"] == "macro")
    timer_mw = summary["total_w"][3] * 1e3
    timer_macro_mw = summary["macro_w"][3] * 1e3
    total = timer_mw - timer_macro_mw + fixed_mw

    # Coverage of the gates
    coverage = {}
    for clock in clocks:
        on_clock = [gate for clock_of, gate in registers.values() if clock_of == clock]
        coverage[clock] = (len(on_clock), sum(1 for gate in on_clock if gate))
    ungated = collections.Counter(f"{home_unit(name)} ({clock})" for name, (clock, gate) in registers.items()
                                  if not gate)
    unclocked = sum(1 for name, item in instances.items() if item["kind"] == "register" and name not in registers)
    gate_rows = []
    for gate, clock in sorted(gates.items()):
        clock_density = activity.get(f"{gate}.CLK", (0, 0))[0]
        pulses = activity.get(f"{gate}.GCLK", (0, 0))[0]
        gate_duty = activity.get(f"{gate}.GATE", (0, 0))[1]
        if clock_density <= 0:
            raise PowerError(f"{gate}: no clock activity at its CLK pin")
        behind = [name for name, (_, owner) in registers.items() if owner == gate]
        buffers = [name for name, (_, owner) in tree.items() if owner == gate]
        branch_mw = sum(instances[name]["internal"] + instances[name]["switching"] + instances[name]["leakage"]
                        for name in buffers + [gate])
        gate_rows.append((gate, instances[gate]["cell"].split("__")[-1], clock, len(behind), len(buffers),
                          pulses / clock_density, gate_duty, branch_mw))

    problems = [f"group {group} is empty" for group in GROUPS if groups[group] <= 0]
    difference = sum(groups[group] for group in GROUPS) - total
    if abs(difference) > tolerance / 100 * total:
        problems.append(f"groups sum to {sum(groups[g] for g in GROUPS):.3f} mW against a total of {total:.3f} mW")
    return {"groups": groups, "rows": rows, "total": total, "difference": difference, "fixed_mw": fixed_mw,
            "timer_mw": timer_mw, "buffer_split": buffer_split, "ungated": ungated, "timer_macro_mw": timer_macro_mw, "coverage": coverage, "unclocked": unclocked,
            "gates": gate_rows, "stray": stray, "tree": len(tree), "problems": problems,
            "macros": {name: pins for name, pins in sorted(macros.items())}}


CELL_GROUPS = ["clock network", "registers", "combinational logic", "leakage"]
CELL_GOAL = "standard_cell_power_mw"


def cell_bound(config):
    """The bound on the standard cells' power: the sign-off configuration's goal of that name."""
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == CELL_GOAL]
    if len(goals) != 1 or "max" not in goals[0]:
        raise PowerError(f"the configuration has no single goal {CELL_GOAL} with a max")
    return float(goals[0]["max"])


def judge_cells(result, bound):
    """Standard cells (every group but the SRAMs) against the bound; a miss is a problem."""
    cells = sum(result["groups"][group] for group in CELL_GROUPS)
    result["cells_mw"] = cells
    result["cells_bound_mw"] = bound
    if cells > bound:
        result["problems"].append(f"standard cells take {cells:.3f} mW, over the bound of {bound:.3f} mW")
    return result


def render(result, run, corner):
    lines = [f"Workload power at {corner}, run {run}", ""]
    total = result["total"]
    lines.append(f"{'group':<22}{'mW':>9}{'share':>8}")
    for group in GROUPS:
        value = result["groups"][group]
        note = "  fixed per macro in the limits, an assumed input" if group == "SRAM macros" else ""
        lines.append(f"{group:<22}{value:9.3f}{value / total:8.1%}{note}")
    lines.append(f"{'sum of groups':<22}{sum(result['groups'][g] for g in GROUPS):9.3f}")
    lines.append(f"{'total':<22}{total:9.3f}")
    if "cells_mw" in result:
        verdict = "within" if result["cells_mw"] <= result["cells_bound_mw"] else "OVER"
        lines.append(f"{'standard cells':<22}{result['cells_mw']:9.3f}  {verdict} the bound of "
                     f"{result['cells_bound_mw']:.3f} mW (every group but the SRAMs)")
    lines.append("")
    lines.append(f"Timer's total with the macros' own Liberty power: {result['timer_mw']:.3f} mW, of which "
                 f"the macros {result['timer_macro_mw']:.3f} mW (typical-only views, not counted above).")
    lines.append("")

    columns = ["clock network", "registers", "combinational logic", "leakage", "SRAM macros"]
    heads = ["clock", "registers", "logic", "leakage", "SRAM", "total", "attributed"]
    lines.append(f"{'unit':<32}" + "".join(f"{head:>11}" for head in heads))
    order = sorted((row for row in result["rows"] if row.startswith("u_")), key=lambda row: -result["rows"][row]["total"])
    order += [row for row in (TOP_ROW, TREE_ROW, BUFFER_ROW, LEFT_ROW, SPARE_ROW, PHYSICAL_ROW) if row in result["rows"]]
    for row in order:
        values = result["rows"][row]
        cells = [values[column] for column in columns] + [values["total"], values["attributed"]]
        lines.append(f"{row:<32}" + "".join(f"{value:11.3f}" for value in cells))
    lines.append(f"{'sum of units':<32}" + " " * 55 + f"{sum(v['total'] for v in result['rows'].values()):11.3f}")
    lines.append("")
    lines.append("Attributed: cells without a unit name (synthesis numbers, remapped logic) given the unit of")
    lines.append(f"their nearest named cells through signal nets of at most {FANOUT_LIMIT} loads.")
    split = ", ".join(f"{unit} {value:.3f}" for unit, value in result["buffer_split"].most_common()
                      if value >= 0.0005)
    lines.append(f"The {BUFFER_ROW} by the same rule, in mW: {split}.")
    lines.append("")

    lines.append(f"{'clock':<10}{'registers':>10}{'gated':>8}{'coverage':>10}")
    for clock, (count, gated) in result["coverage"].items():
        lines.append(f"{clock:<10}{count:10d}{gated:8d}{(gated / count if count else 0):10.1%}")
    lines.append(f"{'no clock':<10}{result['unclocked']:10d}")
    ungated = ", ".join(f"{unit} {count}" for unit, count in sorted(result["ungated"].items()))
    lines.append(f"Registers on no gate: {ungated}.")
    for macro, pins in result["macros"].items():
        clocked = ", ".join(f"{pin} on {clock}" + (f" behind {gate}" if gate else "") for clock, gate, pin in pins)
        lines.append(f"SRAM {macro}: {clocked}.")
    lines.append("")
    lines.append(f"{'clock gate':<46}{'cell':<10}{'clock':<10}{'regs':>6}{'tree':>6}{'enable':>8}{'GATE':>7}{'mW':>8}")
    for gate, cell, clock, count, buffers, rate, duty, power in result["gates"]:
        lines.append(f"{gate:<46}{cell:<10}{clock:<10}{count:6d}{buffers:6d}{rate:8.1%}{duty:7.3f}{power:8.3f}")
    lines.append("")
    lines.append("enable: gated clock pulses per clock cycle in the workload. GATE: fraction of time the enable is high.")
    if result["stray"]:
        lines.append(f"Clock reaches {len(result['stray'])} pins of other logic: {' '.join(result['stray'][:5])}")
    return "\n".join(lines) + "\n"


def load(dumps):
    dumps = Path(dumps)
    for name in ("instances.tsv", "nets.tsv", "gates.tsv", "summary.txt"):
        if not (dumps / name).is_file():
            raise PowerError(f"{dumps / name} is missing")
    return (read_instances(dumps / "instances.tsv"), read_nets(dumps / "nets.tsv"),
            read_activity(dumps / "gates.tsv"), read_summary(dumps / "summary.txt"))


def self_test(data, limits, tolerance):
    instances, nets, activity, summary = data
    cases = {}
    registers_only_logic = {name: dict(item, kind="logic") if item["kind"] == "register" else item
                            for name, item in instances.items()}
    cases["registers taken for logic"] = ((registers_only_logic, nets, activity, summary), "group registers is empty")
    largest = sorted((name for name, item in instances.items() if item["kind"] == "logic"),
                     key=lambda name: -instances[name]["internal"] - instances[name]["switching"])[:200]
    short = {name: item for name, item in instances.items() if name not in largest}
    cases["200 largest logic cells lost"] = ((short, nets, activity, summary), "against a total")
    cases["bound under the cells' figure"] = ((instances, nets, activity, summary), "over the bound")
    failures = 0
    for case, (data, expected) in cases.items():
        try:
            result = tabulate(*data, limits, tolerance)
            if case == "bound under the cells' figure":
                cells = sum(result["groups"][group] for group in CELL_GROUPS)
                judge_cells(result, cells - 0.01)
        except (PowerError, KeyError) as error:
            result = {"problems": [str(error)]}
        caught = any(expected in problem for problem in result["problems"])
        print(f"self-test {case}: {'fails as it must' if caught else 'PASSED, which it must not'}")
        failures += not caught
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", help="sign-off configuration whose goal standard_cell_power_mw bounds the cells")
    parser.add_argument("--out")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        data = load(args.dumps)
        if args.self_test:
            return 0 if self_test(data, limits, args.tolerance_pct) else 1
        result = tabulate(*data, limits, args.tolerance_pct)
        if args.config:
            judge_cells(result, cell_bound(tomllib.loads(Path(args.config).read_text())))
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"power groups: {error}")
        return 1

    text = render(result, args.run, limits["power"]["corner"])
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    for problem in result["problems"]:
        print(f"power groups: {problem}")
    return 1 if result["problems"] else 0


if __name__ == "__main__":
    sys.exit(main())
