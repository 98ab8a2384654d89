#!/usr/bin/env python3
"""Spare-cell clusters: the plan for the flow, the reach check of a routed layout, and the hand-off map."""

import argparse
import csv
import json
import re
import sys
from array import array
from collections import deque
from pathlib import Path

# One cluster, by kind: cell and count. Sizes are chosen so that every logic kind drives the reach at ss.
MIX = [
    ("inv", "sky130_fd_sc_hd__inv_4", 2),
    ("nand2", "sky130_fd_sc_hd__nand2_4", 1),
    ("nor2", "sky130_fd_sc_hd__nor2_4", 1),
    ("aoi21", "sky130_fd_sc_hd__a21oi_4", 1),
    ("oai21", "sky130_fd_sc_hd__o21ai_4", 1),
    ("xor2", "sky130_fd_sc_hd__xor2_4", 1),
    ("mux2", "sky130_fd_sc_hd__mux2_4", 1),
    ("buf4", "sky130_fd_sc_hd__buf_4", 1),
    ("buf8", "sky130_fd_sc_hd__buf_8", 1),
    ("delay", "sky130_fd_sc_hd__dlygate4sd3_1", 2),
    ("sdfrtp", "sky130_fd_sc_hd__sdfrtp_2", 1),
    ("sdfxtp", "sky130_fd_sc_hd__sdfxtp_2", 1),
]
TIE = "sky130_fd_sc_hd__conb_1"
# One tie cell a cluster: the logic kinds' inputs on its low output, those of buffers, delay cells and
# flip-flops on its high output, 15 loads each
TIED_HIGH = {"buf4", "buf8", "delay", "sdfrtp", "sdfxtp"}
PREFIX = "spare_"
# Master name of a port's pin in the plan's cell list, and the test pins, whose nets global route repairs
# again after the plan (flow/post_global_route.tcl)
PORT = "port"
TEST_PINS = {"scan_en", "test_mode"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}

# Route distance from any logic cell to the nearest free spare of each kind
REACH_UM = 200.0
# The plan keeps 20 um in hand for the spread of a cluster's cells around its point.
PLAN_REACH_UM = 180.0
STEP_UM = 5.0

NOT_LOGIC = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)|sky130_sram_")
SRAM = re.compile(r"sky130_sram_")
SPARE_NAME = re.compile(r"spare_(c\d+)_(\w+?)_(\d+)$")


class Grid:
    """Die on a grid of STEP_UM; SRAMs block every routing layer that signals use."""

    def __init__(self, die, srams):
        self.x0, self.y0 = die[0], die[1]
        self.nx = int((die[2] - die[0]) / STEP_UM) + 1
        self.ny = int((die[3] - die[1]) / STEP_UM) + 1
        self.blocked = bytearray(self.nx * self.ny)
        for x_low, y_low, x_high, y_high in srams:
            for ix in range(self.nx):
                x = self.x0 + (ix + 0.5) * STEP_UM
                if not x_low < x < x_high:
                    continue
                for iy in range(self.ny):
                    y = self.y0 + (iy + 0.5) * STEP_UM
                    if y_low < y < y_high:
                        self.blocked[iy * self.nx + ix] = 1

    def node(self, x, y):
        ix = min(self.nx - 1, max(0, int((x - self.x0) / STEP_UM)))
        iy = min(self.ny - 1, max(0, int((y - self.y0) / STEP_UM)))
        return iy * self.nx + ix

    def distances(self, points):
        """Route distance in um from the nearest of the points to every node, around the SRAMs."""
        far = 1 << 30
        steps = array("i", [far]) * (self.nx * self.ny)
        queue = deque()
        for x, y in points:
            node = self.node(x, y)
            if steps[node]:
                steps[node] = 0
                queue.append(node)
        nx, blocked = self.nx, self.blocked
        size = len(steps)
        while queue:
            node = queue.popleft()
            step = steps[node] + 1
            ix = node % nx
            for other in (node - nx, node + nx, node - 1 if ix else -1, node + 1 if ix < nx - 1 else -1):
                if 0 <= other < size and steps[other] > step and not blocked[other]:
                    steps[other] = step
                    queue.append(other)
        return [step * STEP_UM if step < far else float("inf") for step in steps]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Plan

def read_cells(path):
    cells = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 6:
            sys.exit(f"spares: unreadable line in {path}: {line}")
        cells.append((words[0], words[1], tuple(float(word) for word in words[2:])))
    if not cells:
        sys.exit(f"spares: {path} lists no cells")
    return cells


def port_ways(cells, band, srams):
    """Points every STEP_UM on the straight way from each test pin south or north of the band into it,
    outside the SRAMs. The test pins' nets are repaired again at global route, after the plan, and their
    buffers stand along that way: in trial S12-3 a buffer of test_mode's net at the east end of the south
    row lay 340 um from every spare."""
    points = []
    for name, master, box in cells:
        if master != PORT or name not in TEST_PINS:
            continue
        x, y = centre(box)
        if y < band[1]:
            ys = [y + STEP_UM * step for step in range(int((band[1] - y) / STEP_UM) + 1)]
        elif y > band[3]:
            ys = [y - STEP_UM * step for step in range(int((y - band[3]) / STEP_UM) + 1)]
        else:
            continue
        for number, way_y in enumerate(ys):
            if not any(x_low <= x <= x_high and y_low <= way_y <= y_high for x_low, y_low, x_high, y_high in srams):
                points.append((f"{name}:way{number}", (x, way_y)))
    return points


def cover(grid, points, clusters, reach, origin):
    """Adds clusters until every point lies within the plan's reach; returns the reach of every node."""
    uncovered = [(name, point) for name, point in points if reach[grid.node(*point)] > PLAN_REACH_UM]
    while uncovered:
        farthest = max(uncovered, key=lambda cell: (reach[grid.node(*cell[1])], cell[0]))
        around = grid.distances([farthest[1]])
        near = [point for _, point in uncovered if around[grid.node(*point)] <= PLAN_REACH_UM]
        xs, ys = sorted(x for x, _ in near), sorted(y for _, y in near)
        middle = (xs[len(xs) // 2], ys[len(ys) // 2])
        spot = min(near, key=lambda point: abs(point[0] - middle[0]) + abs(point[1] - middle[1]))
        added = grid.distances([spot])
        if added[grid.node(*farthest[1])] > PLAN_REACH_UM:
            spot = farthest[1]
            added = grid.distances([spot])
        clusters.append((spot[0], spot[1], origin))
        reach = [min(old, new) for old, new in zip(reach, added)]
        uncovered = [(name, point) for name, point in uncovered if reach[grid.node(*point)] > PLAN_REACH_UM]
        if len(clusters) > 500:
            sys.exit("spares: the plan did not converge at 500 clusters")
    return reach


def band_grid(band):
    """Staggered grid over the band: rows and columns at most PLAN_REACH_UM apart, every other node taken,
    so that no point of the band is farther than PLAN_REACH_UM from a node."""
    width, height = band[2] - band[0], band[3] - band[1]
    columns = max(1, -int(-width // PLAN_REACH_UM))
    rows = max(1, -int(-height // PLAN_REACH_UM))
    return [(band[0] + column * width / columns, band[1] + row * height / rows)
            for row in range(rows + 1) for column in range(columns + 1) if (row + column) % 2 == 0]


def plan(args):
    floorplan = json.loads(Path(args.floorplan).read_text())
    cells = read_cells(args.cells)
    srams = [box for _, master, box in cells if SRAM.match(master)]
    logic = [(name, centre(box)) for name, master, box in cells
             if master != PORT and not NOT_LOGIC.match(master) and not name.startswith(PREFIX)]
    if len(srams) != len(floorplan["macros"]):
        sys.exit(f"spares: {len(srams)} SRAMs placed, the floorplan has {len(floorplan['macros'])}")
    grid = Grid(floorplan["die"], srams)

    # A regular grid over the band between the rows of SRAMs, its channels along them included, wherever
    # a node has logic within reach
    middle_y = (floorplan["die"][1] + floorplan["die"][3]) / 2
    band = (floorplan["core"][0], max(box[3] for box in srams if box[1] < middle_y),
            floorplan["core"][2], min(box[1] for box in srams if box[1] > middle_y))
    clusters = []
    for x, y in band_grid(band):
        if any(abs(px - x) + abs(py - y) <= PLAN_REACH_UM for _, (px, py) in logic):
            clusters.append((x, y, "band"))
    reach = grid.distances([(x, y) for x, y, _ in clusters])

    # Then, while a logic cell lies beyond the reach (in a channel or beside an SRAM), a cluster at the
    # middle of the uncovered cells within one reach of the farthest of them; and last the same for the
    # points on the pins' ways that are still beyond it, so that a plan whose clusters reach them already
    # is the plan of the placed cells alone
    reach = cover(grid, logic, clusters, reach, "channel")
    ways = port_ways(cells, band, srams)
    cover(grid, ways, clusters, reach, "way")

    # Spare instances: Tcl for the flow, and the plan for the reports
    lines = ["# Generated by scripts/spares.py plan: spare clusters, one line per instance",
             "# {name cell x_um y_um net}: a spare and the tie net of its inputs, or a tie and its low and high nets"]
    table = []
    for index, (x, y, origin) in enumerate(clusters):
        cluster = f"c{index:02d}"
        lines.append(f"lappend spare_ties {{{PREFIX}{cluster}_tie_0 {TIE} {x:.2f} {y:.2f} "
                     f"{PREFIX}{cluster}_low {PREFIX}{cluster}_high}}")
        for kind, master, count in MIX:
            level = "high" if kind in TIED_HIGH else "low"
            for number in range(count):
                lines.append(f"lappend spare_cells {{{PREFIX}{cluster}_{kind}_{number} {master} {x:.2f} {y:.2f} "
                             f"{PREFIX}{cluster}_{level}}}")
        table.append({"cluster": cluster, "x_um": f"{x:.2f}", "y_um": f"{y:.2f}", "origin": origin})
    Path(args.out).write_text("\n".join(lines) + "\n")
    with open(args.csv, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["cluster", "x_um", "y_um", "origin"])
        writer.writeheader()
        writer.writerows(table)
    per_cluster = sum(count for _, _, count in MIX) + 1
    band = sum(1 for _, _, origin in clusters if origin == "band")
    way = sum(1 for _, _, origin in clusters if origin == "way")
    print(f"spares: {len(clusters)} clusters ({band} on the band grid, {len(clusters) - band - way} in channels, "
          f"{way} on the pins' ways), {len(clusters) * per_cluster} cells for {len(logic)} logic cells "
          f"({100.0 * len(clusters) * per_cluster / len(logic):.2f}%) and {len(ways)} points on the pins' ways")


# Layout

def lef_cells(paths):
    """Size, signal and clock inputs, and outputs of each macro."""
    sizes, inputs, outputs, name, pin = {}, {}, {}, None, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, pin = words[1], None
                inputs[name], outputs[name] = set(), set()
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                {"INPUT": inputs, "OUTPUT": outputs}.get(words[1], {}).setdefault(name, set()).add(pin)
            elif name and pin and words[:1] == ["USE"] and words[1] not in ("SIGNAL", "CLOCK"):
                inputs[name].discard(pin)
                outputs[name].discard(pin)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return sizes, inputs, outputs


def read_def(path, sizes):
    """Die, placed components with their boxes, and the nets on each spare pin."""
    die, scale = None, None
    components, spare_pins = {}, {}
    section, entry, net = None, "", None
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = [number / scale for number in numbers[:4]]
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                entry += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 entry, re.S)
                entry = ""
                if not match:
                    continue
                name, master, status, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"spares: no LEF size for {master}")
                width, height = sizes[master]
                if orient not in ("N", "S", "FN", "FS"):
                    width, height = height, width
                x, y = int(x) / scale, int(y) / scale
                components[name.replace("\\", "")] = (master, status, orient, (x, y, x + width, y + height))
            elif section == "nets":
                if line.startswith("- "):
                    net = line.split()[1]
                if PREFIX in line:
                    for inst, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", line):
                        spare_pins[(inst, pin)] = net
    if die is None or not components:
        sys.exit(f"spares: {path} has no DIEAREA or no placed components")
    return die, components, spare_pins


def read_map(path, plan_path):
    """Spares as the flow inserted them, with cluster, kind and origin from their names and the plan."""
    origins = {}
    with open(plan_path, newline="") as file:
        for row in csv.DictReader(file):
            origins[row["cluster"]] = row["origin"]
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"spares: {path} lists no spares")
    for row in rows:
        match = SPARE_NAME.match(row["instance"])
        if not match or match.group(1) not in origins:
            sys.exit(f"spares: {row['instance']} in {path} is not a spare of the plan {plan_path}")
        row["cluster"], row["kind"], row["origin"] = match.group(1), match.group(2), origins[match.group(1)]
    return {row["instance"]: row for row in rows}


def reach(args):
    sizes, inputs, _ = lef_cells(args.lef)
    die, components, spare_pins = read_def(args.def_file, sizes)
    inserted = read_map(args.inserted, args.plan)
    faults = []

    # The spares as inserted: same cells, places and orientations, and nothing else named as one
    for name, row in inserted.items():
        if name not in components:
            faults.append(f"{name} is gone")
            continue
        master, status, orient, box = components[name]
        if (master, orient, status) != (row["cell"], row["orient"], "FIXED") or \
                abs(box[0] - float(row["x_um"])) > 0.001 or abs(box[1] - float(row["y_um"])) > 0.001:
            faults.append(f"{name} changed: {master} {status} {orient} at {box[0]:.3f} {box[1]:.3f}")
    extra = [name for name in components if name.startswith(PREFIX) and name not in inserted]
    if extra:
        faults.append(f"{len(extra)} spares not in the inserted map, such as {extra[0]}")

    srams = [component[3] for component in components.values() if SRAM.match(component[0])]
    grid = Grid(die, srams)
    if args.self_test:
        removed = self_test_cluster(grid, inserted, components)
        for name in [name for name, row in inserted.items() if row["cluster"] == removed]:
            components.pop(name)
        print(f"spares: self-test removes cluster {removed}")

    # Free spares: outputs open and every signal input on a tie of the spare cells. A used one (after an
    # ECO) drives a net; an input on no net at all is a fault.
    ties = {net for (inst, pin), net in spare_pins.items() if pin in ("LO", "HI") and "_tie_" in inst}
    pins_of = {}
    for (inst, pin), net in spare_pins.items():
        pins_of.setdefault(inst, {})[pin] = net
    free, used = {}, 0
    for name, row in inserted.items():
        if name not in components or row["kind"] == "tie":
            continue
        pins = pins_of.get(name, {})
        floating = sorted(inputs[row["cell"]] - set(pins))
        if floating:
            faults.append(f"{name} has inputs on no net: {' '.join(floating)}")
            continue
        if any(pin in OUTPUTS for pin in pins) or any(pins[pin] not in ties for pin in inputs[row["cell"]]):
            used += 1
            continue
        free.setdefault(row["kind"], []).append(centre(components[name][3]))

    logic = [(name, centre(component[3])) for name, component in components.items()
             if not NOT_LOGIC.match(component[0]) and not name.startswith(PREFIX)]
    print(f"spares: {len(logic)} logic cells, {len(srams)} SRAMs, reach {REACH_UM:.0f} um by route round the SRAMs")
    worst_all = 0.0
    for kind, master, count in MIX:
        points = free.get(kind, [])
        if not points:
            faults.append(f"no free spare of kind {kind}")
            continue
        distance = grid.distances(points)
        worst_name, worst = max(((name, distance[grid.node(*point)]) for name, point in logic), key=lambda item: item[1])
        beyond = sum(1 for _, point in logic if distance[grid.node(*point)] > REACH_UM)
        worst_all = max(worst_all, worst)
        print(f"spares: {kind:7s} {master:32s} {len(points):4d} free, farthest {worst:6.0f} um ({worst_name})"
              f"{f', {beyond} cells beyond the reach' if beyond else ''}")
        if worst > REACH_UM:
            faults.append(f"{beyond} logic cells lie over {REACH_UM:.0f} um from a free {kind}, the farthest "
                          f"{worst:.0f} um ({worst_name})")
    area = sum(sizes[row["cell"]][0] * sizes[row["cell"]][1] for row in inserted.values())
    clusters = len({row["cluster"] for row in inserted.values()})
    print(f"spares: {len(inserted)} spare cells in {clusters} clusters, {used} used, {area:.0f} um2; "
          f"farthest logic cell {worst_all:.0f} um from a free spare of its farthest kind")

    if args.self_test:
        if faults:
            print("spares: self-test failed as it must: " + faults[0])
            return 0
        print("spares: self-test passed a layout without one of its clusters")
        return 1
    for fault in faults:
        print("spares: FAIL " + fault)
    print("spares: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def self_test_cluster(grid, inserted, components):
    """The channel cluster whose loss leaves a logic cell farthest from the rest."""
    logic = [centre(component[3]) for name, component in components.items()
             if not NOT_LOGIC.match(component[0]) and not name.startswith(PREFIX)]
    points = {}
    for name, row in inserted.items():
        if row["kind"] == "inv" and name in components:
            points.setdefault(row["cluster"], []).append(centre(components[name][3]))
    channel = sorted({row["cluster"] for row in inserted.values() if row["origin"] == "channel"})
    if not channel:
        sys.exit("spares: self-test found no channel cluster")
    worst = {}
    for cluster in channel:
        rest = [point for other, cluster_points in points.items() if other != cluster for point in cluster_points]
        distance = grid.distances(rest)
        worst[cluster] = max(distance[grid.node(*point)] for point in logic)
    return max(channel, key=lambda cluster: (worst[cluster], cluster))


def spare_map(args):
    """Spare instances of the routed layout, with the cluster, kind and origin of the plan."""
    sizes, _, _ = lef_cells(args.lef)
    _, components, _ = read_def(args.def_file, sizes)
    origins = {}
    with open(args.plan, newline="") as file:
        for row in csv.DictReader(file):
            origins[row["cluster"]] = row["origin"]
    rows = []
    for name in sorted(components):
        match = SPARE_NAME.match(name)
        if not match:
            continue
        master, _, orient, box = components[name]
        rows.append({"instance": name, "cell": master, "kind": match.group(2), "cluster": match.group(1),
                     "origin": origins.get(match.group(1), ""), "x_um": f"{box[0]:.3f}", "y_um": f"{box[1]:.3f}",
                     "orient": orient})
    if not rows:
        sys.exit(f"spares: {args.def_file} holds no spare cells")
    with open(args.out, "w", newline="") as file:
        if args.header:
            file.write(f"# {args.header}\n")
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    kinds = {}
    for row in rows:
        kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
    print(f"spares: {len(rows)} spare cells written to {args.out}: " +
          ", ".join(f"{count} {kind}" for kind, count in kinds.items()))


def drive_netlist(args):
    """One spare of each kind with its output on a port, for timing the drive at the reach."""
    _, inputs, outputs = lef_cells(args.lef)
    ports, body = [], []
    for kind, master, _ in MIX:
        if master not in inputs or len(outputs[master]) != 1:
            sys.exit(f"spares: {master} is not in the LEF with one output")
        output = next(iter(outputs[master]))
        pins = [f".{pin}(a)" if index == 0 else f".{pin}(b)" for index, pin in enumerate(sorted(
            inputs[master], key=lambda pin: (pin not in ("A", "A0", "A1", "CLK"), pin)))]
        body.append(f"  {master} u_{kind} ({', '.join(pins)}, .{output}({kind}));")
        ports.append(kind)
    text = ["// Generated by scripts/spares.py drive-netlist: one spare of each kind",
            f"module spare_drive (a, b, {', '.join(ports)});",
            "  input a, b;", f"  output {', '.join(ports)};", *body, "endmodule", ""]
    Path(args.out).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plan", help="clusters for the placed cells of the flow")
    command.add_argument("--cells", required=True, help="name, cell and box in um of each instance")
    command.add_argument("--floorplan", required=True)
    command.add_argument("--out", required=True, help="Tcl list of the spare instances")
    command.add_argument("--csv", required=True, help="the clusters")
    command = commands.add_parser("map", help="spare instances of a layout")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--plan", required=True, help="the clusters of the plan")
    command.add_argument("--header", help="comment line for the top of the map")
    command.add_argument("--out", required=True)
    command = commands.add_parser("reach", help="untouched and free spares of every kind within the reach")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--inserted", required=True, help="the spares as the flow inserted them")
    command.add_argument("--plan", required=True, help="the clusters of the plan")
    command.add_argument("--self-test", action="store_true", help="must fail without one channel cluster")
    command = commands.add_parser("drive-netlist", help="one spare of each kind, for timing its drive")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "drive-netlist":
        drive_netlist(args)
    elif args.command == "plan":
        plan(args)
    elif args.command == "map":
        spare_map(args)
    else:
        sys.exit(reach(args))


if __name__ == "__main__":
    main()
