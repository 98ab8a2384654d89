#!/usr/bin/env python3
"""Outline, utilization and pin sides of a layout, read from its DEF."""

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.45
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
UTILIZATION_TOLERANCE = 0.005
EDGE_TOLERANCE_UM = 1.0
SCAN_TWINS = re.compile(r"sky130_fd_sc_hd__(df[xrs]tp_\d+)$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap)")
TAP = re.compile(r"sky130_fd_sc_hd__tapvpwrvgnd")

SIDES = {
    "west": ["core_clk", "core_rst_n", "res_valid", "res_ready", "res_i[*]", "res_q[*]", "res_signal[*]",
             "res_first", "res_last", "res_packet"],
    "east": ["obs_clk", "obs_rst_n", "obs_valid", "obs_ready", "obs_data[*]", "obs_last"],
    "south": ["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"],
}
SUPPLIES = {"VDD", "VSS"}


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, core (the rows), components with their masters, and pins with their places."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"layout_figures: {path} has no UNITS or DIEAREA")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, across, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, across * step / scale))
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        sys.exit(f"layout_figures: {path} has too few rows")
    core = [min(r[0] for r in rows), heights[0], max(r[0] + r[2] for r in rows), heights[-1] + heights[1] - heights[0]]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"layout_figures: {path} has no COMPONENTS")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"layout_figures: {path} has no PINS")
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        name = re.match(r"(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
    return die, core, components, pins


def netlist_masters(path):
    text = Path(path).read_text()
    return re.findall(r"^\s*(sky130_\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def outline(args):
    die, core, components, _ = read_def(args.def_file)
    sizes = lef_sizes([CELL_LEF] + args.lef)
    unknown = sorted({master for _, master in components if master not in sizes})
    if unknown:
        sys.exit(f"layout_figures: no LEF size for {unknown[:4]}")
    failures = []

    # Outline
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {width:.2f} x {height:.2f} um, "
          f"aspect {aspect:.4f} (3:2 within {100 * ASPECT_TOLERANCE:.0f}%)")
    if width <= height or abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        failures.append(f"outline: core aspect {aspect:.4f}, not 3:2 wider than tall")
    # The rows fill the level's frozen core to within a site across and a row up
    if args.core:
        print(f"frozen core {args.core[0]:.2f} x {args.core[1]:.2f} um")
        if abs(width - args.core[0]) > SITE_WIDTH + 0.005 or abs(height - args.core[1]) > ROW_HEIGHT + 0.005:
            failures.append(f"outline: rows {width:.2f} x {height:.2f} um, not the level's frozen core "
                            f"{args.core[0]:.2f} x {args.core[1]:.2f} um")

    # Utilization of the layout: cells, taps and macros over the core
    core_area = width * height
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for _, master in components:
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("sky130_sram"):
            areas["macros"] += area
        elif TAP.match(master):
            areas["taps"] += area
        elif not PHYSICAL.match(master):
            areas["cells"] += area
    layout = sum(areas.values()) / core_area
    print(f"layout: cells {areas['cells']:.0f} um2, taps {areas['taps']:.0f} um2, macros {areas['macros']:.0f} um2, "
          f"utilization {100 * layout:.1f}%")

    # Utilization at RTL freeze: the synthesized netlist, flip-flops as their scan twins, over this core
    if args.netlist:
        frozen = 0.0
        for master in netlist_masters(args.netlist):
            twin = SCAN_TWINS.match(master)
            master = f"sky130_fd_sc_hd__s{twin.group(1)}" if twin else master
            if master not in sizes:
                sys.exit(f"layout_figures: no LEF size for {master} of the netlist")
            frozen += sizes[master][0] * sizes[master][1]
        planned = frozen / core_area
        # The outline was sized at RTL freeze (45%) and is kept since, as sign-off's outline goals hold it.
        # A netlist that has grown past the outline's room fails; one that an RTL change after the freeze
        # made smaller (release 1.4's power recovery) is placed in the same outline and reported.
        print(f"netlist: {100 * planned:.2f}% of the core, sized at RTL freeze for {100 * UTILIZATION:.0f}%, "
              f"at most {100 * (UTILIZATION + UTILIZATION_TOLERANCE):.1f}%")
        if planned - UTILIZATION > UTILIZATION_TOLERANCE:
            failures.append(f"utilization: the netlist takes {100 * planned:.2f}% of the core, over the "
                            f"{100 * UTILIZATION:.0f}% it was sized for at RTL freeze")
    return failures


def pin_sides(args):
    die, _, _, pins = read_def(args.def_file)

    # A pin belongs to the edge nearest to it, which must be its own and within the tolerance.
    def edge(x, y):
        distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]),
                     "north": abs(y - die[3])}
        nearest = min(distances, key=distances.get)
        return nearest if distances[nearest] <= EDGE_TOLERANCE_UM else None

    failures = []
    assigned = set()
    for side, patterns in SIDES.items():
        regex = re.compile("|".join(re.escape(p).replace(r"\*", r"\d+") for p in patterns) + "$")
        named = sorted(name for name in pins if regex.match(name))
        assigned.update(named)
        missing = [p for p in patterns if not any(re.match(re.escape(p).replace(r"\*", r"\d+") + "$", n) for n in named)]
        wrong = [name for name in named if pins[name] is None or edge(*pins[name]) != side]
        print(f"{side}: {len(named) - len(wrong)} of {len(named)} pins on the edge")
        if missing:
            failures.append(f"{side}: no pin for {missing}")
        if wrong:
            failures.append(f"{side}: {len(wrong)} pins off the edge, such as "
                            + ", ".join(f"{n} at {pins[n]}" for n in wrong[:3]))
    others = sorted(set(pins) - assigned - SUPPLIES)
    if others:
        failures.append(f"pins with no side: {others[:5]}")
    return failures


def moved_pin(def_text, name, die_top):
    """The DEF with one pin moved to the north edge."""
    pattern = re.compile(rf"(-\s+{re.escape(name)}\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+)(\w+)", re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)} {die_top}{m.group(4)}S", def_text, count=1)
    return moved if count == 1 else None


def fewer_rows(def_text, share):
    """The DEF without the rows in the top share of the core."""
    heights = [int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", def_text, re.M)]
    limit = min(heights) + (1 - share) * (max(heights) - min(heights))
    return re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", lambda m: "" if int(m.group(1)) > limit else m.group(0),
                  def_text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["outline", "pins"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization at RTL freeze")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="the level's frozen core")
    parser.add_argument("--self-test", type=Path, metavar="FOLDER",
                        help="expect a failure on a copy with a pin moved north or a tenth of the rows removed")
    args = parser.parse_args()

    for path in [args.def_file, args.netlist] + args.lef:
        if path and not Path(path).exists():
            sys.exit(f"layout_figures: {path} is missing")
    check = outline if args.check == "outline" else pin_sides

    if args.self_test:
        text = Path(args.def_file).read_text()
        if args.check == "pins":
            top = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1)
            bad = moved_pin(text, "res_ready", int(top))
            what = "res_ready on the north edge"
        else:
            bad = fewer_rows(text, 0.1)
            what = "a tenth of the rows removed"
        if bad is None or bad == text:
            sys.exit(f"layout_figures: self-test could not make a copy with {what}")
        args.self_test.mkdir(parents=True, exist_ok=True)
        args.def_file = args.self_test / f"{args.check}_broken.def"
        args.def_file.write_text(bad)
        failures = check(args)
        if not failures:
            sys.exit(f"layout_figures: self-test passed a layout with {what}")
        print(f"layout_figures: self-test failed as it must: {failures[0]}")
        return 0

    failures = check(args)
    for failure in failures:
        print("FAIL", failure)
    print(f"layout_figures {args.check}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
