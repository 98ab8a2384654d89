#!/usr/bin/env python3
"""Spare cells of a metal-only change: the used ones changed, every other one as inserted, and the reach left."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
USED_HEADER = ["spare", "kind", "cluster", "cone", "function"]
INSERTED_HEADER = ["instance", "cell", "x_um", "y_um", "orient"]
KINDS = {kind for kind, _, _ in spares.MIX} | {"tie"}
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;\s*$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Placed components and the pins of every net, from a DEF. A line that fits none of the forms fails."""

    def __init__(self, path, sizes):
        self.path = Path(path)
        self.die = None
        self.components = {}
        self.nets = {}
        self.raw_names = {}
        declared = {}
        scale = None
        section, net, in_pins = None, None, False
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                if section is None:
                    words = line.split()
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        scale = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                        if scale is None or len(numbers) < 4:
                            self.unreadable(number, line)
                        self.die = [value / scale for value in numbers[:4]]
                    elif words[:1] in (["COMPONENTS"], ["NETS"]):
                        if len(words) < 2 or not words[1].isdigit() or scale is None:
                            self.unreadable(number, line)
                        section = words[0]
                        declared[section] = int(words[1])
                    continue

                if line.startswith("END "):
                    if net is not None or line.split()[1:2] != [section]:
                        self.unreadable(number, line)
                    section = None
                    continue

                if section == "COMPONENTS":
                    match = COMPONENT.match(line)
                    if not match:
                        self.unreadable(number, line)
                    name, master, status, x, y, orient = match.groups()
                    if master not in sizes:
                        raise Unreadable(f"{self.path}: no LEF size for {master}")
                    width, height = sizes[master]
                    if orient not in ("N", "S", "FN", "FS"):
                        width, height = height, width
                    x, y = int(x) / scale, int(y) / scale
                    self.components[plain(name)] = (master, status, orient, (x, y, x + width, y + height))
                    continue

                # Nets: the name and pins, then options and wires up to the semicolon
                text = line.strip()
                if not text:
                    continue
                if net is None:
                    words = text.split(None, 2)
                    if words[0] != "-" or len(words) < 2:
                        self.unreadable(number, line)
                    net = plain(words[1])
                    if net in self.nets:
                        raise Unreadable(f"{self.path}: net {net} is defined twice (line {number})")
                    self.nets[net], self.raw_names[net] = [], words[1]
                    text, in_pins = (words[2] if len(words) > 2 else ""), True
                if in_pins:
                    pins, plus, rest = text.partition("+")
                    ended = False
                    if not plus and pins.rstrip().endswith(";"):
                        pins, ended = pins.rstrip()[:-1], True
                    if PIN.sub("", pins).strip():
                        self.unreadable(number, line)
                    self.nets[net].extend((plain(inst), pin) for inst, pin in PIN.findall(pins))
                    if plus:
                        in_pins, ended = False, rest.rstrip().endswith(";")
                elif text.startswith(("+", "NEW", ";")):
                    ended = text.endswith(";")
                else:
                    self.unreadable(number, line)
                if ended:
                    net = None

        if self.die is None or "COMPONENTS" not in declared or "NETS" not in declared:
            raise Unreadable(f"{self.path}: no DIEAREA, COMPONENTS or NETS section")
        if section is not None:
            raise Unreadable(f"{self.path}: the {section} section has no END")
        for section, count in (("COMPONENTS", len(self.components)), ("NETS", len(self.nets))):
            if declared[section] != count:
                raise Unreadable(f"{self.path}: {section} declares {declared[section]} and holds {count}")

        self.pins_of = {}
        for name, pins in self.nets.items():
            for inst, pin in pins:
                self.pins_of.setdefault(inst, {})[pin] = name

    def unreadable(self, number, line):
        raise Unreadable(f"{self.path}: cannot read line {number}: {line.strip()[:100]}")


def read_rows(path, header, required=None):
    """Rows of a CSV whose first line is exactly the header, with the first fields filled."""
    required = len(header) if required is None else required
    with open(path, newline="") as file:
        reader = csv.reader(file)
        first = next(reader, None)
        if first != header:
            raise Unreadable(f"{path}: the header is {first}, not {header}")
        rows = []
        for number, fields in enumerate(reader, 2):
            if not fields:
                continue
            if len(fields) != len(header) or not all(field.strip() for field in fields[:required]):
                raise Unreadable(f"{path}: cannot read line {number}: {','.join(fields)[:100]}")
            rows.append(dict(zip(header, (field.strip() for field in fields))))
    return rows


def read_inserted(path, plan_path):
    clusters = {row["cluster"] for row in read_rows(plan_path, ["cluster", "x_um", "y_um", "origin"])}
    inserted = {}
    for row in read_rows(path, INSERTED_HEADER):
        match = spares.SPARE_NAME.match(row["instance"])
        if not match or match.group(1) not in clusters or row["instance"] in inserted:
            raise Unreadable(f"{path}: {row['instance']} is not a spare of the plan {plan_path}, or is listed twice")
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise Unreadable(f"{path}: the location of {row['instance']} is not a number")
        row["cluster"], row["kind"] = match.group(1), match.group(2)
        inserted[row["instance"]] = row
    if not inserted:
        raise Unreadable(f"{path} lists no spares")
    return inserted


def read_used(path):
    """The change's list of used spares (spare,kind,cluster,cone,function); a header alone means none."""
    used = {}
    for row in read_rows(path, USED_HEADER, required=3):
        if row["spare"] in used:
            raise Unreadable(f"{path}: {row['spare']} is listed twice")
        if row["kind"] not in KINDS:
            raise Unreadable(f"{path}: {row['spare']} has the unknown kind {row['kind']}")
        used[row["spare"]] = row
    return used


def spare_changes(name, row, layout, inputs, outputs):
    """How a spare differs from its inserted state: each input on its cluster's tie, each output open."""
    pins = layout.pins_of.get(name, {})
    cluster, kind = row["cluster"], row["kind"]
    changes = []
    if kind == "tie":
        for pin, level in (("LO", "low"), ("HI", "high")):
            tie = f"{spares.PREFIX}{cluster}_{level}"
            if pins.get(pin) != tie:
                changes.append(f"output {pin} on {pins.get(pin, 'no net')}, not {tie}")
                continue
            outside = [f"{inst}/{load}" for inst, load in layout.nets[tie]
                       if not inst.startswith(f"{spares.PREFIX}{cluster}_")]
            if outside:
                changes.append(f"{tie} reaches {len(outside)} pins outside the cluster, such as {outside[0]}")
        return changes
    tie = f"{spares.PREFIX}{cluster}_{'high' if kind in spares.TIED_HIGH else 'low'}"
    for pin in sorted(inputs[row["cell"]]):
        if pins.get(pin) != tie:
            changes.append(f"input {pin} on {pins.get(pin, 'no net')}")
    for pin in sorted(outputs[row["cell"]]):
        if pin in pins:
            changes.append(f"output {pin} on {pins[pin]}")
    for pin in sorted(set(pins) - inputs[row["cell"]] - outputs[row["cell"]]):
        changes.append(f"pin {pin} on {pins[pin]}")
    return changes


def check(def_path, lef_paths, inserted_path, plan_path, used_path):
    """Faults of the changed layout, and the free spares by kind with the logic cells."""
    sizes, inputs, outputs = spares.lef_cells(lef_paths)
    layout = Layout(def_path, sizes)
    inserted = read_inserted(inserted_path, plan_path)
    used = read_used(used_path)
    faults = []

    # Spares as inserted
    for name, row in inserted.items():
        if name not in layout.components:
            faults.append(f"{name} is missing")
            continue
        master, status, orient, box = layout.components[name]
        if master != row["cell"]:
            faults.append(f"{name} is a {master}, inserted as {row['cell']}")
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        if orient != row["orient"] or abs(box[0] - row["x_um"]) > 0.001 or abs(box[1] - row["y_um"]) > 0.001:
            faults.append(f"{name} moved to {box[0]:.3f} {box[1]:.3f} {orient}, inserted at "
                          f"{row['x_um']:.3f} {row['y_um']:.3f} {row['orient']}")
    extra = sorted(name for name in layout.components if name.startswith(spares.PREFIX) and name not in inserted)
    if extra:
        faults.append(f"{len(extra)} cells named as spares are not in the inserted list, such as {extra[0]}")

    # The change's list
    for name, row in used.items():
        if name not in inserted:
            faults.append(f"{name} is listed as used but is not an inserted spare")
        elif (row["kind"], row["cluster"]) != (inserted[name]["kind"], inserted[name]["cluster"]):
            faults.append(f"{name} is listed as {row['kind']} in {row['cluster']}, but is "
                          f"{inserted[name]['kind']} in {inserted[name]['cluster']}")

    # Used spares changed and connected, every other one untouched
    free = {}
    for name, row in inserted.items():
        if name not in layout.components:
            continue
        changes = spare_changes(name, row, layout, inputs, outputs)
        if name not in used:
            if changes:
                faults.append(f"{name} is not listed as used but changed: {'; '.join(changes[:3])}")
            elif row["kind"] != "tie":
                free.setdefault(row["kind"], []).append(spares.centre(layout.components[name][3]))
            continue
        if not changes:
            faults.append(f"{name} is listed as used but is still as inserted")
            continue
        if row["kind"] == "tie":
            continue
        pins = layout.pins_of.get(name, {})
        floating = sorted(inputs[row["cell"]] - set(pins))
        if floating:
            faults.append(f"{name} is used with inputs on no net: {' '.join(floating)}")
        driven = [pins[pin] for pin in outputs[row["cell"]] if pin in pins and len(layout.nets[pins[pin]]) > 1]
        if not driven:
            faults.append(f"{name} is used but its output drives nothing")

    # A used spare is logic now, so it counts among the cells that need a spare nearby.
    logic = [(name, spares.centre(box)) for name, (master, _, _, box) in layout.components.items()
             if not spares.NOT_LOGIC.match(master) and (not name.startswith(spares.PREFIX) or name in used)]
    srams = [box for master, _, _, box in layout.components.values() if spares.SRAM.match(master)]
    return faults, layout, inserted, used, free, logic, srams


def report_reach(layout, inserted, used, free, logic, srams):
    grid = spares.Grid(layout.die, srams)
    print(f"spare_change: {len(logic)} logic cells, {len(srams)} SRAMs, route round the SRAMs")
    print(f"spare_change: {'kind':7s} {'cell':32s} {'inserted':>8s} {'used':>5s} {'free':>5s}  farthest logic cell")
    for kind, master, _ in spares.MIX:
        count = sum(1 for row in inserted.values() if row["kind"] == kind)
        taken = sum(1 for name in used if name in inserted and inserted[name]["kind"] == kind)
        points = free.get(kind, [])
        if points:
            distance = grid.distances(points)
            name, farthest = max(((name, distance[grid.node(*point)]) for name, point in logic),
                                 key=lambda item: item[1])
            beyond = sum(1 for _, point in logic if distance[grid.node(*point)] > spares.REACH_UM)
            reach = f"{farthest:.0f} um ({name}), {beyond} cells past {spares.REACH_UM:.0f} um"
        else:
            reach = "none free"
        print(f"spare_change: {kind:7s} {master:32s} {count:8d} {taken:5d} {len(points):5d}  {reach}")
    ties = sum(1 for row in inserted.values() if row["kind"] == "tie")
    used_ties = sum(1 for name in used if name in inserted and inserted[name]["kind"] == "tie")
    print(f"spare_change: {len(inserted)} spare cells ({ties} ties), {len(used)} used ({used_ties} ties), "
          f"{sum(len(points) for points in free.values())} free besides the ties")


def self_test_copy(args, build):
    """Copy of the DEF with one input of a free, unlisted spare moved onto a used spare's output or a
    logic net."""
    sizes, inputs, outputs = spares.lef_cells(args.lef)
    layout = Layout(args.def_file, sizes)
    inserted = read_inserted(args.inserted, args.plan)
    used = read_used(args.used)

    clusters = {inserted[name]["cluster"] for name in used if name in inserted}
    candidates = [name for name, row in sorted(inserted.items())
                  if name not in used and row["kind"] in ("nand2", "inv") and name in layout.components
                  and not spare_changes(name, row, layout, inputs, outputs)]
    if not candidates:
        raise Unreadable("self-test: no free nand2 or inv spare to move")
    victim = next((name for name in candidates if inserted[name]["cluster"] in clusters), candidates[0])
    origin = spares.centre(layout.components[victim][3])

    target = None
    for name in sorted(used):
        row = inserted.get(name)
        pins = layout.pins_of.get(name, {})
        if row and row["kind"] != "tie":
            target = next((pins[pin] for pin in sorted(outputs[row["cell"]]) if pin in pins), None)
        if target:
            how = f"the output of {name}"
            break
    if target is None:
        def away(item):
            box = layout.components[item[0]][3]
            return abs(box[0] - origin[0]) + abs(box[1] - origin[1])
        drivers = [(inst, net) for net, pins in layout.nets.items() if len(pins) > 1
                   for inst, pin in pins if inst in layout.components and not inst.startswith(spares.PREFIX)
                   and not spares.NOT_LOGIC.match(layout.components[inst][0])
                   and pin in outputs.get(layout.components[inst][0], ())]
        if not drivers:
            raise Unreadable("self-test: no logic net to move a spare input onto")
        inst, target = min(drivers, key=away)
        how = f"the output of the logic cell {inst}"

    text = layout.path.read_text()
    nets_at = text.index("\nNETS ")
    pin_text = re.compile(rf"\(\s*{re.escape(victim)}\s+A\s*\) ?")
    if len(pin_text.findall(text, nets_at)) != 1:
        raise Unreadable(f"self-test: {victim} A is not on exactly one net")
    text = text[:nets_at] + pin_text.sub("", text[nets_at:], count=1)
    header = re.compile(rf"^(\s*-\s+{re.escape(layout.raw_names[target])})(?=\s)", re.M)
    match = header.search(text, nets_at)
    if not match:
        raise Unreadable(f"self-test: net {target} not found in the NETS section")
    text = text[:match.end()] + f" ( {victim} A )" + text[match.end():]
    copy = build / "moved_input.def"
    copy.write_text(text)
    print(f"spare_change: self-test moves {victim} A onto {target}, {how}")
    return copy, victim, target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--inserted", required=True, help="the spares as release 1.1 inserted them")
    parser.add_argument("--plan", required=True, help="the clusters of release 1.1's plan")
    parser.add_argument("--used", required=True, help="the change's spares.csv")
    parser.add_argument("--build", type=Path, default=Path("build/checks/spare_change"))
    parser.add_argument("--self-test", action="store_true",
                        help="must fail with an input of an unlisted spare moved onto a net of the change")
    args = parser.parse_args()

    for path in [args.def_file, args.inserted, args.plan, args.used, *args.lef]:
        if not Path(path).is_file():
            sys.exit(f"spare_change: FAIL {path} is missing")
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    try:
        if args.self_test:
            copy, victim, target = self_test_copy(args, build)
            faults = check(copy, args.lef, args.inserted, args.plan, args.used)[0]
        else:
            faults, *figures = check(args.def_file, args.lef, args.inserted, args.plan, args.used)
    except Unreadable as error:
        sys.exit(f"spare_change: FAIL {error}")

    if args.self_test:
        expected = [fault for fault in faults if fault.startswith(f"{victim} is not listed") and
                    f"input A on {target}" in fault]
        if not expected:
            print("\n".join(f"spare_change: {fault}" for fault in faults))
            sys.exit("spare_change: self-test did not fail on the moved input")
        print(f"spare_change: self-test failed as it must: {expected[0]}")
        return 0

    report_reach(*figures)
    for fault in faults:
        print("spare_change: FAIL " + fault)
    print("spare_change: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
