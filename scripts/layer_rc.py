#!/usr/bin/env python3
"""The set-up's layer R and C against OpenRCX on the routed block, fitted per layer over the signal nets."""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]
TOLERANCE = 0.05
SHORTEST_NET_UM = 50.0


def setup_table(path):
    """Layer R (ohm/um) and C (fF/um) of a set_layer_rc script."""
    table = {}
    for layer, capacitance, resistance in re.findall(
            r"set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)", Path(path).read_text()):
        table[layer] = (float(resistance) * 1e3, float(capacitance) * 1e3)
    missing = [layer for layer in LAYERS if layer not in table]
    if missing:
        sys.exit(f"layer_rc: {path} has no RC for {missing}")
    return table


def via_cuts(tech_lef):
    """Cut layer of every via of the technology LEF."""
    cuts, name = {}, None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["VIA"]:
            name = words[1]
        elif name and words[:1] == ["LAYER"] and words[1].rstrip(";") in CUTS + ["via4"]:
            cuts[name] = words[1].rstrip(";")
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
    return cuts


def routed_nets(def_path, cuts):
    """Per signal net: wire length by layer (um) and vias by cut layer, from the DEF's routes."""
    text = Path(def_path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"layer_rc: {def_path} has no NETS")
    for entry in re.findall(r"^\s*-\s.*?;\s*$", section.group(1), re.S | re.M):
        if "ROUTED" not in entry or "+ USE CLOCK" in entry or "NONDEFAULTRULE" in entry:
            continue
        name = entry.split()[1].replace("\\", "")
        lengths = dict.fromkeys(LAYERS + ["other"], 0.0)
        vias = dict.fromkeys(CUTS + ["other"], 0)
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
            tokens = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)|RECT\s*\([^)]*\)|[A-Za-z]\w*", segment)
            layer, point = tokens[0], None
            for token in tokens[1:]:
                if token.startswith("("):
                    values = token.strip("() ").split()
                    x = point[0] if values[0] == "*" else int(values[0]) / scale
                    y = point[1] if values[1] == "*" else int(values[1]) / scale
                    if point is not None:
                        lengths[layer if layer in lengths else "other"] += abs(x - point[0]) + abs(y - point[1])
                    point = (x, y)
                elif token.startswith("RECT") or token in ("TAPER", "VIRTUAL", "SHAPE", "STYLE", "MASK", "USE"):
                    continue
                elif token in cuts:
                    vias[cuts[token] if cuts[token] in vias else "other"] += 1
                    layer = "other"
        yield name, lengths, vias


def spef_nets(path):
    """Per net of a SPEF: total capacitance (fF) and the sum of its resistors (ohm)."""
    text = Path(path).read_text()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    to_femto = float(unit.group(1)) * {"PF": 1e3, "FF": 1.0}[unit.group(2).upper()]
    resistance_unit = re.search(r"^\*R_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    to_ohm = float(resistance_unit.group(1)) * {"OHM": 1.0, "KOHM": 1e3}[resistance_unit.group(2).upper()]
    names = {}
    name_map = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|D_NET)", text, re.S | re.M)
    if name_map:
        for index, name in re.findall(r"^(\*\d+)\s+(\S+)", name_map.group(1), re.M):
            names[index] = name.replace("\\", "")
    for block in re.findall(r"^\*D_NET\s.*?^\*END", text, re.S | re.M):
        header = block.split("\n", 1)[0].split()
        name = names.get(header[1], header[1].replace("\\", ""))
        resistors = re.search(r"^\*RES\s*$(.*?)^\*END", block, re.S | re.M)
        total_resistance = 0.0
        if resistors:
            for line in resistors.group(1).strip().splitlines():
                words = line.split()
                if len(words) != 4:
                    sys.exit(f"layer_rc: cannot read this resistor of {name} in {path}: {line.strip()}")
                total_resistance += float(words[3])
        yield name, float(header[2]) * to_femto, total_resistance * to_ohm


def fit(rows, columns, target):
    matrix = numpy.array([[row[column] for column in columns] for row in rows], dtype=float)
    values = numpy.array([row[target] for row in rows], dtype=float)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    if rank < len(columns):
        sys.exit(f"layer_rc: the nets do not separate {columns} ({target} fit of rank {rank})")
    residual = values - matrix @ solution
    explained = 1 - residual.var() / values.var()
    return dict(zip(columns, solution)), explained


def compare(spef, table, cuts, def_path, label):
    extracted = {name: (capacitance, resistance) for name, capacitance, resistance in spef_nets(spef)}
    if not extracted:
        sys.exit(f"layer_rc: no nets in {spef}")
    rows = []
    for name, lengths, vias in routed_nets(def_path, cuts):
        if name not in extracted or lengths["other"] > 0.01 * sum(lengths.values()):
            continue
        if sum(lengths[layer] for layer in LAYERS) < SHORTEST_NET_UM:
            continue
        row = {**{layer: lengths[layer] for layer in LAYERS}, **{f"cut {cut}": vias[cut] for cut in CUTS}}
        row["C"], row["R"] = extracted[name]
        rows.append(row)
    if len(rows) < 100:
        sys.exit(f"layer_rc: only {len(rows)} routed signal nets of {SHORTEST_NET_UM:.0f} um or more match the SPEF")

    columns = LAYERS + [f"cut {cut}" for cut in CUTS]
    capacitance, capacitance_fit = fit(rows, columns, "C")
    resistance, resistance_fit = fit(rows, columns, "R")
    print(f"{label}: {len(rows)} signal nets, fits explain {100 * capacitance_fit:.1f}% of C and "
          f"{100 * resistance_fit:.1f}% of R")
    print(f"  {'layer':6} {'length um':>11} {'C set-up':>9} {'C OpenRCX':>10} {'diff':>7} "
          f"{'R set-up':>9} {'R OpenRCX':>10} {'diff':>7}")
    failures = []
    for layer in LAYERS:
        length = sum(row[layer] for row in rows)
        setup_r, setup_c = table[layer]
        c_diff = setup_c / capacitance[layer] - 1
        r_diff = setup_r / resistance[layer] - 1
        print(f"  {layer:6} {length:11.0f} {setup_c:9.4f} {capacitance[layer]:10.4f} {100 * c_diff:+6.1f}% "
              f"{setup_r:9.4f} {resistance[layer]:10.4f} {100 * r_diff:+6.1f}%")
        for quantity, difference in (("C", c_diff), ("R", r_diff)):
            if abs(difference) > TOLERANCE:
                failures.append(f"{label} {layer} {quantity}: set-up {100 * difference:+.1f}% from OpenRCX")
    print("  vias (ohm a cut, OpenRCX): " + ", ".join(f"{cut} {resistance[f'cut {cut}']:.2f}" for cut in CUTS))
    return failures, {layer: round(capacitance[layer], 5) for layer in LAYERS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that was extracted")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--compare", nargs=3, action="append", required=True, metavar=("LABEL", "SETUP_TCL", "SPEF"),
                        help="a corner: its name, the set-up's RC script and the OpenRCX SPEF")
    parser.add_argument("--self-test", action="store_true",
                        help="expect a failure with the set-up's met2 capacitance taken 10%% lower")
    parser.add_argument("--calibration-out", metavar="JSON",
                        help="also write the fitted capacitance of each corner and layer, for the set-up")
    parser.add_argument("--run", default="", help="run name to record in the calibration file")
    args = parser.parse_args()

    for path in [args.def_file, args.tech_lef] + [p for _, setup, spef in args.compare for p in (setup, spef)]:
        if not Path(path).exists():
            sys.exit(f"layer_rc: {path} is missing")
    cuts = via_cuts(args.tech_lef)
    failures = []
    fitted = {}
    for label, setup, spef in args.compare:
        table = setup_table(setup)
        if args.self_test:
            resistance, capacitance = table["met2"]
            table["met2"] = (resistance, capacitance * 0.9)
        corner_failures, fitted[label] = compare(spef, table, cuts, args.def_file, label)
        failures += corner_failures

    if args.calibration_out:
        calibration = {
            "generated": "by scripts/layer_rc.py --calibration-out; do not edit",
            "run": args.run,
            "capacitance_ff_per_um": fitted,
        }
        Path(args.calibration_out).write_text(json.dumps(calibration, indent=2) + "\n")

    if args.self_test:
        if not any("met2 C" in failure for failure in failures):
            sys.exit("layer_rc: self-test passed a met2 capacitance 10% low")
        print("layer_rc: self-test failed as it must")
        return 0
    for failure in failures:
        print("FAIL", failure)
    print(f"layer_rc: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
