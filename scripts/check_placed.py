#!/usr/bin/env python3
"""Holds the placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.005
PLACED_UTILIZATION_MAX = 0.60
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_TOLERANCE = 1.0
CLOCK_PIN_TOLERANCE = 0.05
CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["obs_clk"]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
ROW_ORIENT = {"south": "MX", "north": "R0"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|dlygate|dlymetal|inv|clkinv)_")
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


# LEF and DEF reading

def lef_cells(paths):
    """{master: (width, height, {pin: direction})}"""
    cells = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                cells[name] = [0.0, 0.0, {}]
            elif name and words[0] == "SIZE":
                cells[name][0], cells[name][1] = float(words[1]), float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name][2][pin] = words[1]
    return cells


def def_sections(text):
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {"master": master, "status": status, "x": int(x) / scale,
                                                  "y": int(y) / scale, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name.replace("\\", "")] = {"master": master, "status": "UNPLACED"}

    pins = {}
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in body.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pins[match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""), "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None, "y": int(place.group(2)) / scale if place else None,
            "direction": direction.group(1) if direction else None}

    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in body.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                                      re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]

    special_layers = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for entry in special.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                special_layers[match.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    return die, components, pins, nets, special_layers


# Checks

class Checks:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)


def make_value(config, name):
    match = re.search(rf"^export {name}\s*=\s*(.*)$", config, re.M)
    return match.group(1).strip() if match else None


def check(args, def_text):
    checks = Checks()
    floorplan = json.loads(Path(args.floorplan).read_text())
    lefs = [CELL_LEF] + [Path(p) for p in floorplan.get("lefs", [])] + [Path(p) for p in args.lef]
    cells = lef_cells(lefs)
    die, components, pins, nets, special_layers = def_sections(def_text)
    core = floorplan["core"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Outline and utilization
    checks.expect(abs(core_width / core_height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                  f"outline: core {core_width:.1f} x {core_height:.1f} um is not 3:2")
    planned = floorplan["utilization_planned"]
    # The outline is the one sized at RTL freeze; a netlist that has grown past its room fails, and one
    # that a later RTL change made smaller is placed in the same outline.
    checks.expect(floorplan.get("widened") or planned - UTILIZATION <= UTILIZATION_TOLERANCE,
                  f"utilization: planned {100 * planned:.1f}%, over the {100 * UTILIZATION:.0f}% of the outline")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in cells})
    checks.expect(not unknown, f"cells without a LEF: {unknown[:5]}")
    area = sum(cells[c["master"]][0] * cells[c["master"]][1] for c in components.values()
               if c["master"] in cells and not re.search(r"fill|decap", c["master"]))
    placed = area / (core_width * core_height)
    checks.expect(placed <= PLACED_UTILIZATION_MAX,
                  f"utilization: {100 * placed:.1f}% placed, over {100 * PLACED_UTILIZATION_MAX:.0f}%")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    checks.expect(not unplaced, f"placement: {len(unplaced)} cells unplaced, such as {unplaced[:3]}")

    # Macros: place, orientation, channels and halos
    macros = {}
    for planned_macro in floorplan["macros"]:
        placed_macro = components.get(planned_macro["name"])
        if not placed_macro or placed_macro["status"] == "UNPLACED":
            checks.expect(False, f"macro {planned_macro['role']}: {planned_macro['name']} is not placed")
            continue
        row = "south" if planned_macro["orient"] == "MX" else "north"
        orient = DEF_ORIENT.get(placed_macro["orient"], placed_macro["orient"])
        checks.expect(orient == ROW_ORIENT[row],
                      f"macro {planned_macro['role']}: orientation {orient}, {ROW_ORIENT[row]} planned")
        checks.expect(abs(placed_macro["x"] - planned_macro["x"]) <= MACRO_TOLERANCE and
                      abs(placed_macro["y"] - planned_macro["y"]) <= MACRO_TOLERANCE,
                      f"macro {planned_macro['role']}: at ({placed_macro['x']}, {placed_macro['y']}), "
                      f"planned ({planned_macro['x']}, {planned_macro['y']})")
        width, height = cells[placed_macro["master"]][:2]
        box = (placed_macro["x"], placed_macro["y"], placed_macro["x"] + width, placed_macro["y"] + height)
        checks.expect(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                      f"macro {planned_macro['role']}: outside the core")
        macros[planned_macro["role"]] = (box, row)

    channel = floorplan["channel_um"]
    for row in ("south", "north"):
        boxes = sorted((box for box, macro_row in macros.values() if macro_row == row), key=lambda b: b[0])
        for left, right in zip(boxes, boxes[1:]):
            checks.expect(right[0] - left[2] >= channel - MACRO_TOLERANCE,
                          f"channel: {right[0] - left[2]:.1f} um between {row} SRAMs, {channel} planned")
    for role, (box, row) in macros.items():
        gaps = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
        for side, gap in gaps.items():
            checks.expect(gap < 0.01 or gap >= 14.0,
                          f"macro {role}: {gap:.1f} um of rows on its {side} side, under the 14 um that takes a tap")

    halo = floorplan["halo_um"]
    intruders = []
    for name, component in components.items():
        if component["status"] == "UNPLACED" or component["master"].startswith("sky130_sram"):
            continue
        width, height = cells.get(component["master"], (0, 0, {}))[:2]
        x0, y0, x1, y1 = component["x"], component["y"], component["x"] + width, component["y"] + height
        for role, (box, _) in macros.items():
            if x1 > box[0] - halo + 0.01 and x0 < box[2] + halo - 0.01 and y1 > box[1] - halo + 0.01 and y0 < box[3] + halo - 0.01:
                intruders.append(f"{name} in {role}")
    checks.expect(not intruders, f"halo: {len(intruders)} cells inside a macro halo, such as {intruders[:3]}")

    # Pins by edge
    edges = {"west": lambda p: abs(p["x"] - die[0]) < 1.0, "east": lambda p: abs(p["x"] - die[2]) < 1.0,
             "south": lambda p: abs(p["y"] - die[1]) < 1.0}
    for side, patterns in floorplan["pins"].items():
        regex = re.compile("|".join(re.escape(p).replace(r"\*", ".*") for p in patterns) + "$")
        named = [name for name in pins if regex.match(name)]
        checks.expect(bool(named), f"pins: none of {patterns} found")
        wrong = [name for name in named if pins[name]["x"] is None or not edges[side](pins[name])]
        checks.expect(not wrong, f"pins: {wrong[:4]} not on the {side} edge")
    middle = (die[1] + die[3]) / 2
    for clock in ("core_clk", "obs_clk"):
        pin = pins.get(clock)
        checks.expect(pin is not None and pin["y"] is not None and
                      abs(pin["y"] - middle) <= CLOCK_PIN_TOLERANCE * (die[3] - die[1]),
                      f"pins: {clock} is not at the middle of its edge")
    wrong_layers = sorted({p["layer"] for name, p in pins.items() if name not in ("VDD", "VSS")} - SIGNAL_LAYERS)
    checks.expect(not wrong_layers, f"pins: on layers {wrong_layers}")

    # Routing layers of the flow
    config = Path(args.config).read_text()
    checks.expect(make_value(config, "MIN_ROUTING_LAYER") == "met1" and make_value(config, "MAX_ROUTING_LAYER") == "met4",
                  "layers: signals are not held to met1 to met4")
    for net, layers in special_layers.items():
        if "met5" in layers:
            checks.expect(net in ("VDD", "VSS"), f"layers: {net} uses met5, which carries power only")

    # Scan chains, traced through the nets
    driver_of = {}
    loads_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = "OUTPUT" if pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
            else:
                master = components.get(inst, {}).get("master")
                direction = cells.get(master, (0, 0, {}))[2].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver_of:
                return None
            source, pin = driver_of[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            net = net_of.get((source, "CLK" if "clkp" in master else "A"))
        return None

    def reached(net):
        """Scan inputs and ports that a net reaches through buffers only."""
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads_of.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SCD":
                    found.append(inst)
                elif pin == "A" and BUFFER.match(components[inst]["master"]):
                    queue.append(net_of.get((inst, "X"), net_of.get((inst, "Y"))))
        return found, ports

    chains = []
    for index in range(CHAINS):
        flops = []
        scan_loads, ports = reached(net_of.get(("PIN", f"scan_in[{index}]")))
        while len(scan_loads) == 1 and scan_loads[0] not in flops:
            flops.append(scan_loads[0])
            scan_loads, ports = reached(net_of.get((scan_loads[0], "Q")))
        chains.append(flops)
        checks.expect(bool(flops) and not scan_loads and ports == [f"scan_out[{index}]"],
                      f"chain {index}: scan_in to scan_out is not one connected chain")
        clocks = {clock_of(flop) for flop in flops}
        checks.expect(clocks == {CHAIN_CLOCKS[index]}, f"chain {index}: clocked by {sorted(map(str, clocks))}, "
                                                        f"{CHAIN_CLOCKS[index]} planned")
        checks.expect(bool(flops) and ".stage1" not in flops[-1], f"chain {index}: ends on synchronizer stage {flops[-1:]}")
    scan_flops = [n for n, c in components.items() if re.match(r"sky130_fd_sc_hd__s?df", c["master"])]
    plain = [n for n in scan_flops if not components[n]["master"].startswith("sky130_fd_sc_hd__sdf")]
    checks.expect(not plain, f"scan: {len(plain)} flip-flops without scan, such as {plain[:3]}")
    stitched = sum(len(c) for c in chains)
    checks.expect(stitched == len(scan_flops), f"scan: {stitched} of {len(scan_flops)} flip-flops on a chain")

    # scan_en reaches its loads through buffers only
    enable_loads = loads_of.get(net_of.get(("PIN", "scan_en")), [])
    checks.expect(len(enable_loads) <= 16, f"scan_en: the port drives {len(enable_loads)} loads, no buffer tree")

    return checks, {"utilization_placed": round(placed, 4), "chains": [len(c) for c in chains]}


def broken(def_text, floorplan):
    """The placed DEF with the first south-row SRAM turned to R0."""
    name = next(m["name"] for m in floorplan["macros"] if m["orient"] == "MX")
    escaped = re.escape(name).replace(r"\.", r"\\?\.")
    return re.sub(rf"(-\s+\\?{escaped}\s+\S+.*?\)\s+)FS", r"\1N", def_text, count=1, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--self-test", action="store_true", help="expect a failure on a turned SRAM")
    args = parser.parse_args()

    for path in (args.def_file, args.floorplan, args.config):
        if not Path(path).exists():
            sys.exit(f"check_placed: {path} is missing")
    def_text = Path(args.def_file).read_text()

    if args.self_test:
        floorplan = json.loads(Path(args.floorplan).read_text())
        bad = broken(def_text, floorplan)
        if bad == def_text:
            sys.exit("check_placed: self-test could not turn an SRAM in the DEF")
        checks, _ = check(args, bad)
        if not any("orientation" in f for f in checks.failures):
            sys.exit("check_placed: self-test passed a turned SRAM")
        print(f"check_placed: self-test failed as it must: {checks.failures[0]}")
        return

    checks, figures = check(args, def_text)
    for failure in checks.failures:
        print("FAIL", failure)
    print(f"check_placed: {checks.passed} passed, {len(checks.failures)} failed; "
          f"utilization {100 * figures['utilization_placed']:.1f}%, chains {figures['chains']}")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
