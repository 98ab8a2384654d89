"""Scratch copy of the patched layout in which every net but the change's is special.

The router never moves special wiring, so the change's nets are routed against the released
wires and vias exactly as they lie. Run by OpenROAD's Python (openroad -python)."""

import os
import re
import sys

import odb

changed = {line.split()[0].replace("\\", ""): line.split()[1] for line in open(os.environ["CHANGED_NETS"])}


def patch_rects(def_path):
    """RECT patches of the regular wiring, which the path iterator leaves out, by net."""
    rects = {}
    in_nets = False
    net = None
    point = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1).replace("\\", "")
            if "RECT" not in line:
                continue
            match = point.search(line)
            if not match or line.count("RECT") != 1:
                sys.exit(f"hold_nets: cannot read this RECT of net {net}: {line.strip()}")
            layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            rects.setdefault(net, []).append((layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
    return rects


db = odb.dbDatabase.create()
odb.read_lef(db, os.environ["TECH_LEF"])
for lef in os.environ["LEFS"].split():
    odb.read_lef(db, lef)
chip = odb.read_def(db.getTech(), os.environ["PATCHED_DEF"])
if chip is None:
    sys.exit("hold_nets: the patched DEF was not read")
block = chip.getBlock()
tech = db.getTech()
rects = patch_rects(os.environ["PATCHED_DEF"])


def freeze(net, name):
    """The net's wiring as special wiring, shape for shape; returns the number of shapes."""
    wire = net.getWire()
    if wire is None:
        return 0
    count = 0
    swire = odb.dbSWire_create(net, "FIXED")
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bbox = via.getBBox()
                odb.dbSBox_create(swire, via, shape.xMin() - bbox.xMin(), shape.yMin() - bbox.yMin(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            count += 1
    for layer, x1, y1, x2, y2 in rects.get(name, []):
        odb.dbSBox_create(swire, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    return count


def new_pins():
    """Pins that the change joins to each net, from its connection list."""
    pins = {}
    with open(os.environ["CONNECTIONS"]) as table:
        next(table)
        for line in table:
            instance, pin, net = line.strip().split(",")
            pins.setdefault(net.replace("\\", ""), []).append((instance, pin))
    return pins


def branch(net, name, joined):
    """A net that keeps its wiring is held as special wiring. Its new pins go to a branch net with
    the net's driver, which the router joins to them; the splice adds the branch's wiring to the net,
    which then meets the old wiring at the driver's pin. A load pin as the meeting point was often
    shut in by the held wiring itself, where a driver's larger pin still had room."""
    new = [block.findInst(instance).findITerm(pin) for instance, pin in joined]
    old = [iterm for iterm in net.getITerms() if iterm not in new]
    if not new or not old:
        sys.exit(f"hold_nets: net {name} has {len(new)} new and {len(old)} old pins")
    drivers = [iterm for iterm in old if iterm.isOutputSignal()]
    if len(drivers) != 1:
        sys.exit(f"hold_nets: net {name} has {len(drivers)} drivers")
    anchor = drivers[0]
    branch_net = odb.dbNet_create(block, f"{name}__branch")
    for iterm in new + [anchor]:
        iterm.disconnect()
        iterm.connect(branch_net)
    print(f"hold_nets: {name} joins {len(new)} new pins at {anchor.getInst().getName()}/{anchor.getMTerm().getName()}")


# Nets of the change stay regular, so that the router joins their new pins.
joined_pins = new_pins()
held = 0
boxes = 0
seen = set()
for net in block.getNets():
    name = net.getName().replace("\\", "")
    if name in changed:
        seen.add(name)
        if changed[name] == "emptied":
            net.setSpecial()
            continue
        if (net.getWire() is not None) != (changed[name] == "extended"):
            sys.exit(f"hold_nets: changed net {name} ({changed[name]}) has the wrong wiring")
        if changed[name] == "extended":
            branch(net, name, joined_pins.get(name, []))
            boxes += freeze(net, name)
            net.setSpecial()
        continue
    if net.isSpecial() or name.endswith("__branch"):
        continue
    boxes += freeze(net, name)
    net.setSpecial()
    held += 1

missing = set(changed) - seen
if missing:
    sys.exit(f"hold_nets: changed nets not in the layout: {sorted(missing)}")
print(f"hold_nets: {held} nets held as special wiring ({boxes} shapes); the change's {len(seen)} nets are routed "
      "whole or by a branch")
odb.write_def(block, os.environ["HELD_DEF"])
