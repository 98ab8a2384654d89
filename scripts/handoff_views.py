#!/usr/bin/env python3
"""Port slacks of the hand-off views against the block's own sign-off figures."""

import argparse
import re
import sys
from pathlib import Path

RESIDUAL_INPUTS = (["res_valid", "res_first", "res_last", "res_packet"]
                   + [f"res_i[{bit}]" for bit in range(8)] + [f"res_q[{bit}]" for bit in range(8)]
                   + [f"res_signal[{bit}]" for bit in range(4)])
OBSERVABLE_OUTPUTS = ["obs_valid", "obs_last"] + [f"obs_data[{bit}]" for bit in range(32)]
FIGURES = {
    "res_ready": ["res_ready"],
    "worst residual input": RESIDUAL_INPUTS,
    "obs_ready": ["obs_ready"],
    "worst observable output": OBSERVABLE_OUTPUTS,
}
OUTPUTS = {"res_ready"} | set(OBSERVABLE_OUTPUTS)

# The hand-off session times the netlist where sign-off times the database, with the same SPEF. On run
# r20 the setup figures agreed within 1 ps in both modes, and the flow's own SPEF moved them by 16 to
# 178 ps. On r22 the hold figures at ff agreed within 0.1 ps, and the slow cells moved them by 0.55 to
# 1.98 ns.
SIGNOFF_TOLERANCE_NS = 0.005
# The Liberty view tables each arc against slew and load. On r20 its figures lay within 2 ps of the flat
# netlist's under the same constraints, and those of the fast view 2.4 to 2.6 ns away. On r22 the fast
# view's hold figures lay within 0.6 ps, and those of the slow view 1.0 to 1.9 ns away.
MODEL_TOLERANCE_NS = 0.005


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number") from None


def worst(slacks, ports, source):
    missing = [port for port in ports if port not in slacks]
    if missing:
        raise Unreadable(f"{source}: no slack for {', '.join(missing[:4])}")
    return min(slacks[port] for port in ports)


# Sign-off lists only the worst setup and the worst hold path of each endpoint. An input's figure there
# is the worst of the endpoints whose worst path starts at it, and the session gives that figure beside
# the input's own worst path. On run r40's base layout res_valid's own worst path ended at ready_q, whose
# worst path came from port_ready, so the two differed by 0.55 ns.
def signoff_slacks(path, check):
    side = {"setup": "max", "hold": "min"}[check]
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: the table does not end, so sign-off's timing run did not finish")
    slacks = {}
    for line_number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Unreadable(f"{path}:{line_number}: unexpected slack line")
        delay, role, _, value, endpoint, startpoint = fields[1:]
        if delay != side:
            continue
        slack = number(value, f"{path}:{line_number}")
        port = endpoint if role == f"output {check}" else startpoint
        if role in (check, f"output {check}") and (port in OUTPUTS) == (role == f"output {check}"):
            slacks[port] = min(slack, slacks.get(port, slack))
    return slacks


def session_slacks(path, as_listed=False):
    """Each port's own worst slack, or with as_listed its figure as sign-off's table would give it."""
    slacks = {}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise Unreadable(f"{path}:{line_number}: unexpected line '{line}'")
        if as_listed and fields[3] == "-":
            continue
        slacks[fields[0]] = number(fields[3] if as_listed else fields[2], f"{path}:{line_number}")
    return slacks


# Budgets of the residual port in the constraints that the model was written with

def sdc_budgets(path, check):
    text = Path(path).read_text()
    delay, derate = {"setup": ("max", "late"), "hold": ("min", "early")}[check]

    def one(pattern, what):
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise Unreadable(f"{path}: {len(found)} lines give {what}")
        return float(found[0])

    budgets = {
        "period": one(r"^create_clock -name core_clk -period ([\d.]+) ", "the period of core_clk"),
        "uncertainty": one(rf"^set_clock_uncertainty -{check} ([\d.]+) core_clk$",
                           f"the {check} uncertainty of core_clk"),
        "derate": one(rf"^set_timing_derate -{derate} ([\d.]+)$", f"the {derate} derate"),
        "load": one(r"^set_load -pin_load ([\d.]+) \[get_ports \{res_ready\}\]$", "the load on res_ready"),
        "res_ready": one(rf"^set_output_delay ([\d.]+) -clock \[get_clocks \{{core_clk\}}\] -{delay} -add_delay "
                         r"\[get_ports \{res_ready\}\]$", f"the {delay} output delay of res_ready"),
    }
    for port in RESIDUAL_INPUTS:
        budgets[port] = one(rf"^set_input_delay ([\d.]+) -clock \[get_clocks \{{core_clk\}}\] -{delay} -add_delay "
                            rf"\[get_ports \{{{re.escape(port)}\}}\]$", f"the {delay} input delay of {port}")
    return budgets


# Liberty tables of the model

def group(text, start):
    opened = text.index("{", start)
    depth = 0
    for index in range(opened, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opened + 1:index]
    raise Unreadable("unbalanced Liberty group")


def floats(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


def table_value(library, body, name, point):
    """The table's value at point ({template variable: value}), interpolated linearly on each index."""
    match = re.search(rf"\b{name}\s*\((\w+)\)\s*\{{", body)
    if not match:
        raise Unreadable(f"no {name} table")
    table = group(body, match.start())
    template = re.search(rf"lu_table_template\s*\({match.group(1)}\)\s*\{{", library)
    if not template:
        raise Unreadable(f"no template {match.group(1)}")
    template = group(library, template.start())
    axes = []
    for variable, axis in re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", template):
        index = (re.search(rf'index_{variable}\s*\("([^"]*)"\)', table)
                 or re.search(rf'index_{variable}\s*\("([^"]*)"\)', template))
        if not index or axis not in point:
            raise Unreadable(f"{name}: no index or no value for {axis}")
        axes.append((floats(index.group(1)), point[axis]))
    values = [floats(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]
    if len(axes) == 1:
        axes.insert(0, ([0.0], 0.0))
        values = [sum(values, [])]
    if len(axes) != 2 or len(values) != len(axes[0][0]) or any(len(row) != len(axes[1][0]) for row in values):
        raise Unreadable(f"{name}: table does not match its template")

    def bracket(axis, x):
        if len(axis) == 1:
            return 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for value in axis[1:-1] if value <= x)))
        return low, (x - axis[low]) / (axis[low + 1] - axis[low])

    (i, di), (j, dj) = bracket(*axes[0]), bracket(*axes[1])
    rows = values[i:i + 2] if len(axes[0][0]) > 1 else values[i:i + 1] * 2
    row = [r[j] + (r[j + 1] - r[j]) * dj if len(axes[1][0]) > 1 else r[j] for r in rows]
    return row[0] + (row[1] - row[0]) * di


def pin_arc(library, pin, kind, early=False):
    match = re.search(rf'pin\s*\("{re.escape(pin)}"\)\s*\{{', library)
    if not match:
        raise Unreadable(f"the model has no pin {pin}")
    body = group(library, match.start())
    for arc in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        timing = group(body, arc.start())
        # The groups with an sdf_cond hold the early times.
        if ("sdf_cond" in timing) != early:
            continue
        if 'related_pin : "core_clk"' in timing and f"timing_type : {kind};" in timing:
            return timing
    raise Unreadable(f"the model has no {kind} arc of {pin} from core_clk")


# A timer counts the pin's own capacitance into the load of the model's output, and applies the derate
# to the model's delay arcs, which the view holds without it. The setup and hold arcs hold it already.
def model_slacks(liberty_path, budgets, check):
    """Setup or hold slack of the residual port in the model, with ideal slews at the block's pins as in
    the constraints it was written with."""
    library = Path(liberty_path).read_text()
    pin = group(library, re.search(r'pin\s*\("res_ready"\)\s*\{', library).start())
    capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)\s*;", pin, re.M)
    if not capacitance:
        raise Unreadable("the model gives res_ready no capacitance")
    arc = pin_arc(library, "res_ready", "rising_edge", early=check == "hold")
    point = {"input_net_transition": 0.0,
             "total_output_net_capacitance": budgets["load"] + float(capacitance.group(1))}
    delays = [table_value(library, arc, name, point) * budgets["derate"] for name in ("cell_rise", "cell_fall")]
    constraint_point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    constraints = {}
    for port in RESIDUAL_INPUTS:
        arc = pin_arc(library, port, f"{check}_rising")
        constraints[port] = max(table_value(library, arc, name, constraint_point)
                                for name in ("rise_constraint", "fall_constraint"))

    if check == "setup":
        available = budgets["period"] - budgets["uncertainty"]
        slacks = {"res_ready": available - budgets["res_ready"] - max(delays)}
        for port in RESIDUAL_INPUTS:
            slacks[port] = available - budgets[port] - constraints[port]
        return slacks

    # Hold against the same clock edge
    slacks = {"res_ready": min(delays) + budgets["res_ready"] - budgets["uncertainty"]}
    for port in RESIDUAL_INPUTS:
        slacks[port] = budgets[port] - budgets["uncertainty"] - constraints[port]
    return slacks


def compare(title, reference_name, reference, measured_name, measured, tolerance, figures):
    print(f"{title} (ns), tolerance {tolerance * 1000:.0f} ps")
    print(f"  {'figure':26s} {measured_name:>10s} {reference_name:>10s} {'difference':>11s}")
    failed = 0
    for figure, ports in figures.items():
        value = worst(measured, ports, measured_name)
        expected = worst(reference, ports, reference_name)
        difference = value - expected
        verdict = "" if abs(difference) <= tolerance else f"  over the tolerance against {reference_name}"
        failed += bool(verdict)
        print(f"  {figure:26s} {value:+10.4f} {expected:+10.4f} {difference * 1000:+9.1f} ps{verdict}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    parser.add_argument("--slacks", required=True, help="hand-off session under the stand-alone SDC")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--model-slacks", help="hand-off session under the constraints of the Liberty view")
    parser.add_argument("--model-sdc", help="those constraints")
    parser.add_argument("--liberty", help="the Liberty view of the same corner")
    args = parser.parse_args()

    check = args.check
    try:
        failed = compare(f"Port {check} slack, hand-off views against sign-off", "sign-off",
                         signoff_slacks(args.signoff, check), "hand-off", session_slacks(args.slacks, True),
                         SIGNOFF_TOLERANCE_NS, FIGURES)
        if args.liberty:
            residual = {figure: ports for figure, ports in FIGURES.items() if ports[0].startswith("res_")}
            failed += compare(f"Residual port {check} slack, Liberty view against the flat netlist", "flat",
                              session_slacks(args.model_slacks), "Liberty",
                              model_slacks(args.liberty, sdc_budgets(args.model_sdc, check), check),
                              MODEL_TOLERANCE_NS, residual)
    except (Unreadable, OSError, AttributeError) as error:
        print(f"handoff views, {check}: cannot compare: {error}")
        sys.exit(1)
    if failed:
        print(f"handoff views, {check}: FAIL, {failed} figures over the tolerance")
        sys.exit(1)
    print(f"handoff views, {check}: PASS")


if __name__ == "__main__":
    main()
