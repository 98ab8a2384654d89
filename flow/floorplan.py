#!/usr/bin/env python3
"""Floorplan of a level from its synthesized netlist: outline, SRAM rows, channels, blockages and pins."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.45
ASPECT = 1.5
CHANNEL = 60.0
CORE_MARGIN = 10.0
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
LEAST_ROW_STRIP = 14.0
# Routing over the SRAMs came through where each top edge sat 0.8 um above a 6.9 um line.
TOP_EDGE_GRID = 6.9
TOP_EDGE_OFFSET = 0.8
HALO = 4.0
MOUTH_DEPTH = 120.0
# The wires that leave a channel turn along the band right at its mouth, and with cells packed up to
# the SRAM edges they overflowed there. The blockage therefore reaches into the band and flares past
# the channel on both sides.
MOUTH_BAND_DEPTH = 100.0
MOUTH_FLARE = 60.0
PIN_LAYER_SIDE = "met3"
PIN_LAYER_BOTTOM = "met2"

SRAM_256 = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_512 = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Each RAM by master and the hierarchy that holds it, in west-to-east order within its row.
SOUTH_ROW = [("window", SRAM_256, ["u_window"]),
             ("spectral_even", SRAM_512, ["u_spectral", "even"]),
             ("spectral_odd", SRAM_512, ["u_spectral", "odd"])]
NORTH_ROW = [("track_status", SRAM_256, ["u_assoc"]),
             ("track_carrier", SRAM_256, ["u_lanes"]),
             ("fifo", SRAM_256, ["u_fifo"])]

WEST_PORTS = ["core_rst_n", "res_valid", "res_ready", "res_i[*]", "res_q[*]", "res_signal[*]",
              "res_first", "res_last", "res_packet"]
EAST_PORTS = ["obs_rst_n", "obs_valid", "obs_data[*]", "obs_last", "obs_ready"]
SOUTH_PORTS = ["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]
# The scan outputs are placed by hand below their chains' ends, the other south pins by the flow.
FLOW_SOUTH_PORTS = ["scan_en", "test_mode", "scan_in[*]"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and name not in sizes:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_instances(path):
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    return [(master, name.lstrip("\\")) for master, name in pattern.findall(Path(path).read_text())]


def find_macro(instances, master, parts):
    """The one instance of master whose hierarchical name holds every part, in order."""
    found = [name for cell, name in instances
             if cell == master and re.search(".*".join(re.escape(p) for p in parts), name)]
    if len(found) != 1:
        sys.exit(f"floorplan: {master} under {'*'.join(parts)} matches {len(found)} instances: {found}")
    return found[0]


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid, 3)


def aligned_bottom(top_target, height, down=True):
    """Bottom edge near the target that puts the top edge TOP_EDGE_OFFSET above a TOP_EDGE_GRID line."""
    top = top_target
    lines = (top - TOP_EDGE_OFFSET) / TOP_EDGE_GRID
    line = math.floor(lines) if down else math.ceil(lines)
    return round(line * TOP_EDGE_GRID + TOP_EDGE_OFFSET - height, 3)


def plan(netlist, lefs, scan_twins, frozen_core=None):
    sizes = lef_sizes(lefs)
    instances = netlist_instances(netlist)

    cell_area = 0.0
    macro_area = 0.0
    for master, _ in instances:
        if master.startswith("sky130_sram"):
            macro_area += sizes[master][0] * sizes[master][1]
            continue
        short = master.replace("sky130_fd_sc_hd__", "")
        base = short.rsplit("_", 1)[0]
        if base in scan_twins:
            master = "sky130_fd_sc_hd__" + short.replace(base, scan_twins[base], 1)
        cell_area += sizes[master][0] * sizes[master][1]

    # Core from the target utilization at 3:2, widened if the south row and its channels need more.
    core_area = (cell_area + macro_area) / UTILIZATION
    width = math.sqrt(core_area * ASPECT)
    south_width = CHANNEL * (len(SOUTH_ROW) + 1) + sum(sizes[m][0] for _, m, _ in SOUTH_ROW)
    north_width = 2 * (CHANNEL / 2 + 2 * sizes[SRAM_256][0] + 2 * CHANNEL)
    widened = width < max(south_width, north_width)
    width = max(width, south_width, north_width)
    width = snap(width, SITE_WIDTH, up=True)
    height = snap(width / ASPECT, ROW_HEIGHT, up=True)
    sized = (width, height)
    # A level's core is fixed once its first netlist has sized it (flow/levels.mk), so that later
    # netlists are placed in the same outline and sign-off's outline goals hold.
    if frozen_core:
        if frozen_core[0] < max(south_width, north_width):
            sys.exit(f"floorplan: the SRAM rows need {max(south_width, north_width):.2f} um, more than the frozen core")
        width, height = frozen_core
    core = (CORE_MARGIN, CORE_MARGIN, snap(CORE_MARGIN + width, SITE_WIDTH), snap(CORE_MARGIN + height, 0.01))
    die = (0.0, 0.0, round(core[2] + CORE_MARGIN, 2), round(core[3] + CORE_MARGIN, 2))

    macros = []
    # South row, mirrored so that the bottom pin edge faces the band
    x = core[0] + CHANNEL
    for role, master, parts in SOUTH_ROW:
        w, h = sizes[master]
        bottom = aligned_bottom(core[1] + CHANNEL + h, h, down=False)
        macros.append({"role": role, "master": master, "name": find_macro(instances, master, parts),
                       "x": snap(x, SITE_WIDTH), "y": bottom, "orient": "MX", "width": w, "height": h})
        x += w + CHANNEL
    # North row: FIFO RAM at the east end, the track RAMs centred on the core
    w, h = sizes[SRAM_256]
    north_bottom = aligned_bottom(core[3] - CHANNEL, h, down=True)
    centre = (core[0] + core[2]) / 2
    north_x = {"track_status": centre - CHANNEL / 2 - w, "track_carrier": centre + CHANNEL / 2,
               "fifo": core[2] - CHANNEL - w}
    for role, master, parts in NORTH_ROW:
        macros.append({"role": role, "master": master, "name": find_macro(instances, master, parts),
                       "x": snap(north_x[role], SITE_WIDTH), "y": north_bottom, "orient": "R0",
                       "width": w, "height": h})

    south_top = max(m["y"] + m["height"] for m in macros if m["orient"] == "MX")
    north_bottom_edge = min(m["y"] for m in macros if m["orient"] == "R0")
    band = (core[0], south_top + CHANNEL, core[2], north_bottom_edge - CHANNEL)

    # Soft blockages in the channels between neighbouring SRAMs and where they open into the band
    mouths = []
    for row, edge in ((sorted((m for m in macros if m["orient"] == "MX"), key=lambda m: m["x"]), "south"),
                      (sorted((m for m in macros if m["orient"] == "R0"), key=lambda m: m["x"]), "north")):
        for left, right in zip(row, row[1:]):
            x0 = left["x"] + left["width"] + HALO
            x1 = right["x"] - HALO
            if edge == "south":
                y1 = min(left["y"] + left["height"], right["y"] + right["height"])
                mouths.append((round(x0, 2), round(y1 - MOUTH_DEPTH, 2), round(x1, 2), round(y1, 2)))
                mouths.append((round(x0 - MOUTH_FLARE, 2), round(y1 + HALO, 2), round(x1 + MOUTH_FLARE, 2),
                               round(y1 + MOUTH_BAND_DEPTH, 2)))
            else:
                y0 = max(left["y"], right["y"])
                mouths.append((round(x0, 2), round(y0, 2), round(x1, 2), round(y0 + MOUTH_DEPTH, 2)))
                mouths.append((round(x0 - MOUTH_FLARE, 2), round(y0 - MOUTH_BAND_DEPTH, 2), round(x1 + MOUTH_FLARE, 2),
                               round(y0 - HALO, 2)))

    # Narrow strips between a macro and the core edge get no tap: report them for the check
    strips = []
    for m in macros:
        gaps = {"west": m["x"] - core[0], "east": core[2] - m["x"] - m["width"],
                "south": m["y"] - core[1], "north": core[3] - m["y"] - m["height"]}
        strips += [(m["role"], side, round(gap, 2)) for side, gap in gaps.items() if 0 < gap < LEAST_ROW_STRIP]

    return {"generated_by": "flow/floorplan.py", "die": die, "core": core, "band": band,
            "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
            "utilization_target": UTILIZATION, "widened": widened, "sized_core": sized,
            "frozen_core": frozen_core, "lefs": [str(p) for p in lefs[1:]],
            "utilization_planned": round((cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1])), 4),
            "channel_um": CHANNEL, "halo_um": HALO, "macros": macros, "mouths": mouths, "narrow_strips": strips,
            "pins": {"west": WEST_PORTS + ["core_clk"], "east": EAST_PORTS + ["obs_clk"], "south": SOUTH_PORTS},
            "pin_layers": {"west": PIN_LAYER_SIDE, "east": PIN_LAYER_SIDE, "south": PIN_LAYER_BOTTOM}}


def macro_tcl(floorplan):
    lines = ["# SRAM placement, generated by flow/floorplan.py", "set block [ord::get_db_block]", ""]
    lines += [
        "proc find_macro {block master name} {",
        "    set found {}",
        "    foreach inst [$block getInsts] {",
        "        if {[[$inst getMaster] getName] eq $master && [$inst getName] eq $name} { lappend found $inst }",
        "    }",
        "    if {[llength $found] != 1} { error \"no single $master named $name\" }",
        "    return [lindex $found 0]",
        "}",
        "",
    ]
    for m in floorplan["macros"]:
        lines.append(f"# {m['role']}")
        lines.append(f"set inst [find_macro $block {m['master']} {{{m['name']}}}]")
        lines.append(f"place_macro -macro_name [$inst getName] -location {{{m['x']} {m['y']}}} -orientation {m['orient']}")
        lines.append("$inst setPlacementStatus FIRM")
        lines.append("")
    lines.append("# Soft blockages in the channel mouths")
    for x0, y0, x1, y1 in floorplan["mouths"]:
        lines.append(f"set blockage [odb::dbBlockage_create $block {um(x0)} {um(y0)} {um(x1)} {um(y1)}]")
        lines.append("$blockage setSoft")
    return "\n".join(lines) + "\n"


def um(value):
    return int(round(value * 1000))


def pins_tcl(floorplan):
    core = floorplan["core"]
    die = floorplan["die"]
    band = floorplan["band"]
    middle = (die[1] + die[3]) / 2
    layers = floorplan["pin_layers"]
    lines = ["# Pins by edge, generated by flow/floorplan.py", ""]
    lines.append("# Clocks at the middle of the west and east edges")
    lines.append(f"place_pin -pin_name core_clk -layer {layers['west']} -location {{{die[0]} {middle:.2f}}} -force_to_die_boundary")
    lines.append(f"place_pin -pin_name obs_clk -layer {layers['east']} -location {{{die[2]} {middle:.2f}}} -force_to_die_boundary")
    lines.append("")
    lines.append("# Residual port west and observable port east, facing the central band")
    lines.append(f"set_io_pin_constraint -pin_names {{{' '.join(WEST_PORTS)}}} -region left:{band[1]:.1f}-{band[3]:.1f}")
    lines.append(f"set_io_pin_constraint -pin_names {{{' '.join(EAST_PORTS)}}} -region right:{band[1]:.1f}-{band[3]:.1f}")
    lines.append("")
    lines.append("# Test pins on the south edge")
    lines.append(f"set_io_pin_constraint -pin_names {{{' '.join(FLOW_SOUTH_PORTS)}}} -region bottom:{core[0]:.1f}-{core[2]:.1f}")
    lines.append("")
    lines.append("# Each scan output below its chain's last flip-flop, found through the output buffer that the")
    lines.append("# stitch step puts between them. The pin then draws that buffer to the chain's end.")
    lines += [
        "set block [ord::get_db_block]",
        "set microns [expr {double([$block getDbUnitsPerMicron])}]",
        "foreach bterm [$block getBTerms] {",
        "    if {![string match {scan_out*} [$bterm getName]]} continue",
        "    set buffer [[[$bterm getNet] getFirstOutput] getInst]",
        "    set last [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]",
        "    set box [$last getBBox]",
        "    set x [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]",
        f"    set x [expr {{min(max($x, {core[0]:.1f}), {core[2]:.1f})}}]",
        f"    place_pin -pin_name [$bterm getName] -layer {layers['south']} -location [list $x {die[1]}] -force_to_die_boundary",
        "}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setup", required=True, help="setup.json of flow/setup.py")
    parser.add_argument("--level", required=True)
    parser.add_argument("--frozen-core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    setup = json.loads(Path(args.setup).read_text())
    floorplan = plan(args.netlist, args.lef, setup["scan_twins"], args.frozen_core)
    floorplan["level"] = args.level
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(floorplan, indent=2) + "\n")
    (out / "macros.tcl").write_text(macro_tcl(floorplan))
    (out / "pins.tcl").write_text(pins_tcl(floorplan))
    die, core = floorplan["die"], floorplan["core"]
    (out / "floorplan.mk").write_text(
        "# Outline, generated by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(str(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")
    print(f"floorplan: core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"cells {floorplan['cell_area_um2']:.0f} um2, macros {floorplan['macro_area_um2']:.0f} um2, "
          f"utilization {100 * floorplan['utilization_planned']:.1f}%")


if __name__ == "__main__":
    main()
