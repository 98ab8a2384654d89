#!/usr/bin/env python3
"""Run-time set-up over the installed sky130hd kit: cell lists, layer RC, SRAM views, derates and stage margins."""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = PDK_ROOT / "sky130A"
CELL_LIB_DIR = KIT / "libs.ref/sky130_fd_sc_hd/lib"
SRAM_DIR = KIT / "libs.ref/sky130_sram_macros"
RC_RULES = KIT / "libs.tech/openlane/rules.openrcx.sky130A.{}.calibre"
# Signal-layer capacitance that OpenRCX gives on a routed layout of this block, written by scripts/layer_rc.py
PLATFORM = FLOW_HOME / "platforms/sky130hd"
PREFIX = "sky130_fd_sc_hd__"

CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# Cell lists

# Flip-flops that have no plain scan twin and their scan versions, latches, tri-states and power-management
# cells are left out of synthesis and repair.
DONT_USE_PATTERNS = [
    r"probe.*", r"lpflow_.*", r"macro_sparecell",
    r"dfbb.*", r"dfrbp.*", r"dfsbp.*", r"dfxbp.*", r"dfrtn.*", r"edf.*",
    r"sdfbb.*", r"sdfrbp.*", r"sdfsbp.*", r"sdfxbp.*", r"sdfrtn.*", r"sedf.*",
    r"dl[rx].*", r"dlclkp.*",
    r"ebufn.*", r"einv.*",
    r"decap.*", r"fill.*", r"tapvpwrvgnd.*", r"diode.*",
]
# The cells of the clock network, each with its place in it. The flow fails on a cell that it wants for
# the trunk, the pads or the builder and does not find here.
CLOCK_TREE_CELLS = {
    "clkbuf_2": "the delay pads ahead of the early clock gates and taps",
    "clkbuf_16": "the trunk's taps, the buffer of the far gates and the buffers beside the FFT's word gates",
    "clkinv_8": "the trunk's middle and branch inverters and the tree builder",
    "clkinv_16": "the tree builder",
    "inv_12": "the tree builder",
    "inv_16": "the trunk's root at the clock pin and the tree builder",
}
# The only cells that hold repair is given: those it picks on both levels when it may take any cell,
# less clkbuf_2, which is left to the pads so that the two lists share no cell. Delay cells make the
# larger steps, and the buffers the fine ones and those into a heavy load.
HOLD_FIX_CELLS = [
    "dlygate4sd1_1", "dlygate4sd2_1", "dlygate4sd3_1", "clkdlybuf4s25_1", "clkdlybuf4s25_2", "clkdlybuf4s50_1",
    "buf_1", "buf_2", "buf_4", "clkbuf_1", "clkbuf_4",
]
# Kept out of logic synthesis only: the flow uses them where their own job needs them. Besides the clock
# and delay cells, these are the scan twins, which scan insertion puts in and repair may size, and the
# weakest drives, which repair takes for cells off the critical paths.
FLOW_ONLY_PATTERNS = [
    r"clkbuf_\d+", r"clkinv_\d+", r"clkinvlp.*", r"clkdlybuf.*", r"dlygate.*", r"dlymetal.*",
    r"sdfxtp.*", r"sdfrtp.*", r"sdfstp.*", r".*_0",
]
# Scan twins of the flip-flops that synthesis may use
SCAN_TWINS = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp"}


def lib_path(corner):
    return CELL_LIB_DIR / f"sky130_fd_sc_hd__{corner}.lib"


def cell_names(lib_text):
    return [name[len(PREFIX):] for name in re.findall(r'cell \("([^"]+)"\)', lib_text)]


def matching(names, patterns):
    return sorted(n for n in names if any(re.fullmatch(p, n) for p in patterns))


def listed(names, dont_use, cells, what):
    """A list's cells, each of which must be a cell of the kit that the don't-use list leaves."""
    for cell in cells:
        if cell not in names:
            sys.exit(f"set-up: {cell} of the {what} list is not a cell of the kit")
        if cell in dont_use:
            sys.exit(f"set-up: {cell} of the {what} list is on the don't-use list")
    return sorted(cells)


def write_list(path, names):
    path.write_text("".join(PREFIX + n + "\n" for n in names))


# Liberty tables

def group_body(text, start):
    """Text of the brace group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced Liberty group")


def numbers(text):
    return [float(v) for v in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def parse_table(body, name):
    match = re.search(name + r"\s*\(\s*\"?[\w]+\"?\s*\)\s*\{", body)
    if not match:
        return None
    table = group_body(body, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table).group(1))
    rows = re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1)
    values = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", rows)]
    return index_1, index_2, values


def interpolate(table, slew, load):
    index_1, index_2, values = table

    def bracket(axis, x):
        for i in range(len(axis) - 1):
            if x <= axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    tx = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = values[i][j] * (1 - ty) + values[i][j + 1] * ty
    high = values[i + 1][j] * (1 - ty) + values[i + 1][j + 1] * ty
    return low * (1 - tx) + high * tx


def arc_delay(lib_text, cell, related, kind, slew, load):
    """Mean of rise and fall delay of the cell's arc from related, at one slew and load."""
    start = lib_text.index(f'cell ("{PREFIX}{cell}")')
    body = group_body(lib_text, start)
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        timing = group_body(body, match.start())
        if f'related_pin : "{related}"' not in timing:
            continue
        if kind and f'timing_type : "{kind}"' not in timing:
            continue
        delays = [interpolate(parse_table(timing, t), slew, load) for t in ("cell_rise", "cell_fall")]
        return sum(delays) / 2
    raise ValueError(f"{cell}: no arc from {related}")


# Cells whose arcs resemble the SRAM's own: a clock-to-output register and the output drivers.
COMPARABLE_ARCS = [
    ("dfxtp_1", "CLK", "rising_edge"), ("dfxtp_2", "CLK", "rising_edge"), ("dfrtp_1", "CLK", "rising_edge"),
    ("buf_2", "A", None), ("buf_4", "A", None), ("inv_2", "A", None), ("nand2_1", "A", None),
]
RATIO_SLEW_NS = 0.1
RATIO_LOAD_PF = 0.01
LEAST_SRAM_DERATE = 0.10


def corner_ratios(libs):
    rows = []
    for cell, pin, kind in COMPARABLE_ARCS:
        delays = {role: arc_delay(libs[role], cell, pin, kind, RATIO_SLEW_NS, RATIO_LOAD_PF) for role in CORNERS}
        rows.append({"cell": PREFIX + cell, "pin": pin,
                     "slow_ns": round(delays["slow"], 4), "typical_ns": round(delays["typical"], 4),
                     "fast_ns": round(delays["fast"], 4),
                     "slow_ratio": round(delays["slow"] / delays["typical"], 3),
                     "fast_ratio": round(delays["fast"] / delays["typical"], 3)})
    return rows


def sram_derates(rows):
    """Late and early derates of the SRAMs' typical view by role: the kit's corner ratio, never under 10%, plus 5% OCV."""
    slow = max(r["slow_ratio"] for r in rows)
    fast = min(r["fast_ratio"] for r in rows)
    ocv = 0.05
    late_least = 1 + LEAST_SRAM_DERATE + ocv
    early_least = 1 - LEAST_SRAM_DERATE - ocv
    return {
        "slow": {"late": math.ceil(max(slow + ocv, late_least) * 100) / 100, "early": round(early_least, 2)},
        "typical": {"late": round(late_least, 2), "early": round(early_least, 2)},
        "fast": {"late": round(late_least, 2), "early": math.floor(min(fast - ocv, early_least) * 100) / 100},
        "slow_ratio": slow, "fast_ratio": fast,
    }


# SRAM run-time views

def sram_liberty(source, target):
    """Copy of the typical view without the 0.04 ns slew limit on address and mask pins."""
    text = source.read_text()
    cleaned, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if count == 0:
        sys.exit(f"{source}: no 0.04 ns pin limit found")
    target.write_text(cleaned)
    return count


def sram_lef(source, target, gate_area):
    """Copy of the LEF with an antenna gate area on every input pin, which the kit's view lacks."""
    text = source.read_text()
    cleaned, count = re.subn(r"(DIRECTION INPUT ;)", r"\1\n      ANTENNAGATEAREA %.2f ;" % gate_area, text)
    target.write_text(cleaned)
    return count


# Layer RC from the kit's extraction rules

ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
# sky130 via resistance per cut in ohms, from the kit's Magic extraction section
VIA_OHMS = {"mcon": 9.3, "via": 4.5, "via2": 3.41, "via3": 3.41, "via4": 0.38}


def tech_pitches():
    text = (PLATFORM / "lef/sky130_fd_sc_hd.tlef").read_text()
    pitches = {}
    for match in re.finditer(r"LAYER (\S+)\s*\n(.*?)END \1", text, re.S):
        layer, body = match.groups()
        pitch = re.search(r"PITCH ([\d.]+)", body)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if pitch and width:
            pitches[layer] = (float(pitch.group(1)), float(width.group(1)))
    return pitches


def rule_tables(text):
    """{(metal, context): [(distance, coupling, fringe, resistance)]}, context such as 'OVER 1' or 'RESOVER 0'."""
    tables = {}
    for match in re.finditer(r"^Metal (\d) ([A-Z][A-Z0-9 ]*?)\s*\nDIST count \d+ width [\d.]+\n(.*?)END DIST", text, re.S | re.M):
        rows = [tuple(float(v) for v in line.split()) for line in match.group(3).strip().splitlines()]
        tables[(int(match.group(1)), match.group(2).strip())] = rows
    return tables


def row_at(rows, distance):
    """The table row at the first distance not below the one asked for."""
    for row in rows:
        if row[0] >= distance:
            return row
    return rows[-1]


def layer_rc(rules_text, pitches, calibration):
    """Per-um R (kohm) and C (pF) of each routing layer. R is the rule's own at minimum width. C of a signal
    layer is OpenRCX's on a routed layout of this block, where the calibration has it; otherwise, and for
    reference, the rule's at minimum width with a neighbour on each side one free track away, over the layer
    below it."""
    tables = rule_tables(rules_text)
    result = {}
    for number, layer in enumerate(ROUTING_LAYERS, start=1):
        pitch, width = pitches[layer]
        distance, coupling, fringe, _ = row_at(tables[(number, f"OVER {number - 1}")], 2 * pitch - width)
        resistance = tables[(number, "RESOVER 0")][0][3]
        context = 2 * coupling + fringe
        capacitance = calibration[layer] / 1000 if layer in calibration else context
        result[layer] = {"capacitance_pf_per_um": capacitance, "context_capacitance_pf_per_um": context,
                         "resistance_kohm_per_um": resistance, "spacing_um": distance}
    return result


def write_rc_tcl(path, rc, corner):
    lines = [f"# Layer RC at the {corner} extraction corner, generated by flow/setup.py"]
    for layer in ROUTING_LAYERS:
        values = rc[layer]
        lines.append(f"set_layer_rc -layer {layer} -capacitance {values['capacitance_pf_per_um']:.5e} "
                     f"-resistance {values['resistance_kohm_per_um']:.5e}")
    for via, ohms in VIA_OHMS.items():
        lines.append(f"set_layer_rc -via {via} -resistance {ohms / 1000:.5e}")
    lines += [
        "set_wire_rc -signal -layers {met1 met2 met3 met4}",
        "set_wire_rc -clock -layers {met3 met4}",
    ]
    path.write_text("\n".join(lines) + "\n")


# Stage margins

# Classes of paths with a margin at each stage. The synthesis estimate times core_clk alone, and the shift
# mode is judged from placement on, where its chains and scan_en tree are made.
FUNCTIONAL_CLASSES = ["core_clk registers", "core_clk ports", "obs_clk registers", "obs_clk ports"]
STAGE_CLASSES = {
    "synthesis": ["core_clk registers", "core_clk ports"],
    "floorplan": FUNCTIONAL_CLASSES,
    "placement": FUNCTIONAL_CLASSES + ["shift setup"],
    "clock_tree": FUNCTIONAL_CLASSES + ["shift setup"],
    "global_route": FUNCTIONAL_CLASSES + ["shift setup"],
}

# Setup loss of each class from each stage to the next, in ns at the slow corner, with the run that measured
# it. A gain counts as no loss. The rows of a new run are printed by
#   python3 scripts/stage_margins.py --losses REPORTS ROUTED --run NAME
# Each row is the largest loss of trials S9-2, S9-4 and S9-6, layouts of sulafat_trk closed at core_clk 12.5 ns
# (the record of release 1.5; S9-6 ran that release's flow), of trial S10-D5, sulafat_trk4's first layout
# with the set-up as handed over, whose check found five rows over, of trials S12-3 and S12-4, both levels
# with placement's setup repair on the failing paths alone, and of trial S12-5, the base with the repair at
# placement and global route and a set-up capacitance fitted on those layouts, and of trial S12-9, the base
# with its spares planned at global route and that stage's slew repair at 30%. The larger losses come from the ideal clocks before the tree
# (core_clk ports, timed from the clock root, lose the tree's depth at placement), from placed wires on
# obs_clk's paths, from global route's wires and test-pin buffers on core_clk's registers, and, for the
# shift mode, from scan_en's tree to the flip-flops, which global route buffers.
LOSS_TO_NEXT = [
    # stage, class, loss (ns), run, where it comes from
    ("synthesis", "core_clk registers", 0.0, "S9-2, S9-4 and S9-6", "gain in all three"),
    ("synthesis", "core_clk ports", 0.0, "S9-2, S9-4 and S9-6", "gain in all three"),
    ("floorplan", "core_clk registers", 0.719, "S12-3", "the floorplan step sizes cells for the placement margin without wires, and placement's repair mends only the paths under its margin; +1.884 at the floorplan, +1.165 at placement; S12-4 lost 0.643; S10-D5 lost 0.502"),
    ("floorplan", "core_clk ports", 0.433, "S12-3", "placement's repair mends only the paths under its margin; +1.605 at the floorplan, +1.172 at placement; S12-4 lost 0.159; S9-2, S9-4 and S9-6 gained"),
    ("floorplan", "obs_clk registers", 1.294, "S9-2", "placed wires on obs_clk's registers; +8.108 at the floorplan, +6.814 at placement; S9-4 lost 1.201; S9-6 lost 1.201"),
    ("floorplan", "obs_clk ports", 1.496, "S12-3", "placed wires on obs_clk's port paths, which placement's repair no longer sizes; +7.073 at the floorplan, +5.577 at placement; S12-4 lost 1.419; S9-4 lost 0.801"),
    ("placement", "core_clk registers", 0.835, "S9-6", "the built tree's skew between units; +1.511 at placement, +0.676 at the clock tree; S9-2 lost 0.814; S9-4 lost 0.713"),
    ("placement", "core_clk ports", 1.483, "S9-2", "the tree's depth at the port registers, ideal before it; +1.611 at placement, +0.128 at the clock tree; S9-4 lost 1.37; S9-6 lost 1.383"),
    ("placement", "obs_clk registers", 0.026, "S12-3", "+7.156 at placement, +7.130 at the clock tree; S12-4 and the S9 trials gained"),
    ("placement", "obs_clk ports", 0.085, "S12-9", "+5.585 at placement, +5.500 at the clock tree; S12-5 lost 0.055; S12-3 lost 0.049; the S9 trials gained"),
    ("placement", "shift setup", 0.511, "S9-4", "the built tree on the shift paths; +5.744 at placement, +5.233 at the clock tree; S9-2 lost 0.376; S9-6 lost 0.0"),
    ("clock_tree", "core_clk registers", 0.535, "S9-2", "global route's wires and test-pin buffers; +0.859 at the clock tree, +0.324 at global route; S9-4 lost 0.262; S9-6 lost 0.028"),
    ("clock_tree", "core_clk ports", 0.034, "S9-4", "+0.131 at the clock tree, +0.097 at global route; S9-2 lost 0.0; S9-6 lost 0.021"),
    ("clock_tree", "obs_clk registers", 0.252, "S12-5", "global route's wires on obs_clk's registers; +7.162 at the clock tree, +6.910 at global route; S12-3 lost 0.176; S10-D5 lost 0.033"),
    ("clock_tree", "obs_clk ports", 0.246, "S12-4", "global route's wires on obs_clk's port paths; +5.806 at the clock tree, +5.560 at global route; S12-3 lost 0.116; S10-D5 lost 0.085"),
    ("clock_tree", "shift setup", 1.241, "S12-9", "scan_en's nets, buffered at global route with 30% of the slew limit in hand; +2.928 at the clock tree, +1.687 at global route; S12-5 lost 1.003; S12-4 lost 0.441"),
    ("global_route", "core_clk registers", 0.0, "S9-2, S9-4 and S9-6", "gain in all three"),
    ("global_route", "core_clk ports", 0.026, "S12-5", "+0.208 at global route, +0.182 at the routed layout; the earlier trials gained"),
    ("global_route", "obs_clk registers", 0.051, "S12-9", "+6.953 at global route, +6.902 at the routed layout; S12-3 lost 0.044; S9-6 lost 0.033"),
    ("global_route", "obs_clk ports", 0.016, "S12-5", "+5.450 at global route, +5.434 at the routed layout; the earlier trials gained"),
    ("global_route", "shift setup", 0.431, "S12-5", "routed wires on scan_en's tree; +3.133 at global route, +2.702 at the routed layout; S10-D5 lost 0.135"),
]
MARGIN_HEADROOM = 0.10

# The synthesis margin is also the synthesis tool's aim. On release 1.3's RTL its estimate met the aim at
# 1.10 ns; above about 1.15 ns it missed on res_ready's output path and then eased the whole clock. The
# FFT's word gates of release 1.4 put a second gate in the tool's estimate of the tree ahead of the FFT's
# registers: at 1.10 ns the estimate missed by 0.20 ns on res_ready and by 0.09 ns on a lane's multiplier
# (trial S7-11), and at 0.90 ns it met the aim with 0.001 ns to spare (trial S7-13).
SYNTHESIS_AIM = 0.90


def stage_margins():
    """Each class's margin covers its loss to the next stage with some headroom, rounded up to 0.05 ns, so
    a design that meets it stays positive at the next stage. The stage's own margin, which the flow's setup
    repair takes, is the core_clk registers margin, because the repair works on the core_clk paths."""
    rows = {}
    for stage, name, loss, run, reason in LOSS_TO_NEXT:
        if name not in STAGE_CLASSES.get(stage, []):
            sys.exit(f"set-up: LOSS_TO_NEXT has a row for {stage} {name}, which has no margin")
        if (stage, name) in rows:
            sys.exit(f"set-up: LOSS_TO_NEXT has two rows for {stage} {name}")
        if loss < 0:
            sys.exit(f"set-up: the {stage} {name} loss in LOSS_TO_NEXT is {loss} ns, and a gain counts as no "
                     f"loss (0.0)")
        rows[stage, name] = (loss, run, reason)
    missing = [f"{stage} {name}" for stage, names in STAGE_CLASSES.items() for name in names
               if (stage, name) not in rows]
    if missing:
        sys.exit(f"set-up: LOSS_TO_NEXT has no row for {', '.join(missing)}")

    stages = list(STAGE_CLASSES)
    margins = {}
    for index, stage in enumerate(stages):
        classes = {}
        for name in STAGE_CLASSES[stage]:
            loss, run, reason = rows[stage, name]
            margin = math.ceil(round((loss + MARGIN_HEADROOM) * 20, 6)) / 20
            if stage == "synthesis" and name.startswith("core_clk"):
                margin = max(margin, SYNTHESIS_AIM)
            classes[name] = {"margin_ns": round(margin, 2), "loss_to_next_ns": loss, "measured_in": run,
                             "reason": reason}
        margins[stage] = {"margin_ns": classes["core_clk registers"]["margin_ns"],
                          "next": stages[index + 1] if index + 1 < len(stages) else "extracted",
                          "classes": classes}
    return margins


def margin_lines(margins):
    lines = ["# Setup margins by stage and class, generated by flow/setup.py"]
    for stage, values in margins.items():
        lines.append(f"MARGIN_{stage.upper()} = {values['margin_ns']}")
        for name, figures in values["classes"].items():
            lines.append(f"MARGIN_{stage.upper()}_{name.upper().replace(' ', '_')} = {figures['margin_ns']}")
    return "\n".join(lines) + "\n"


# SDC consistency

def check_sdc_derates(sdc, derates):
    text = sdc.read_text()
    missing = []
    for role in CORNERS:
        for side in ("late", "early"):
            pattern = rf"{role}\s*\{{[^}}]*{side}\s+{derates[role][side]:.2f}"
            if not re.search(pattern, text):
                missing.append(f"{role} {side} {derates[role][side]:.2f}")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", help="constraints file whose SRAM derates must match")
    parser.add_argument("--calibration", required=True,
                        help="the level's wire capacitance per layer, fitted on one of its routed layouts")
    args = parser.parse_args()
    out = Path(args.out)
    for sub in ("cells", "rc", "sram", "platform"):
        (out / sub).mkdir(parents=True, exist_ok=True)

    libs = {role: lib_path(corner).read_text() for role, corner in CORNERS.items()}
    names = cell_names(libs["slow"])
    dont_use = matching(names, DONT_USE_PATTERNS)
    clock_tree = listed(names, dont_use, CLOCK_TREE_CELLS, "clock-tree")
    hold_fix = listed(names, dont_use, HOLD_FIX_CELLS, "hold-fix")
    synth_dont_use = sorted(set(dont_use) | set(matching(names, FLOW_ONLY_PATTERNS)) - {"sdlclkp_1", "sdlclkp_2", "sdlclkp_4"})
    allowed = sorted(set(names) - set(dont_use))
    write_list(out / "cells/allowed.txt", allowed)
    write_list(out / "cells/dont_use.txt", dont_use)
    write_list(out / "cells/synth_dont_use.txt", synth_dont_use)
    write_list(out / "cells/clock_tree.txt", clock_tree)
    write_list(out / "cells/hold_fix.txt", hold_fix)

    ratios = corner_ratios(libs)
    derates = sram_derates(ratios)

    views = {}
    for sram in SRAMS:
        limits = sram_liberty(SRAM_DIR / f"lib/{sram}_TT_1p8V_25C.lib", out / f"sram/{sram}.lib")
        pins = sram_lef(SRAM_DIR / f"lef/{sram}.lef", out / f"sram/{sram}.lef", 0.06)
        views[sram] = {"slew_limits_removed": limits, "antenna_pins": pins}

    pitches = tech_pitches()
    calibration = json.loads(Path(args.calibration).read_text())["capacitance_ff_per_um"]
    rc = {}
    for extraction in ("max", "nom", "min"):
        rc[extraction] = layer_rc(Path(str(RC_RULES).format(extraction)).read_text(), pitches,
                                  calibration[extraction])
        write_rc_tcl(out / f"rc/{extraction}.tcl", rc[extraction], extraction)

    # Platform copy whose setRC.tcl is the derived slow-corner RC, since some flow steps source that file by name.
    platform = out / "platform"
    for entry in PLATFORM.iterdir():
        link = platform / entry.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if entry.name != "setRC.tcl":
            link.symlink_to(entry)
    (platform / "setRC.tcl").write_text((out / "rc/max.tcl").read_text())

    margins = stage_margins()
    summary = {"generated_by": "flow/setup.py", "cells": {"allowed": len(allowed), "dont_use": len(dont_use),
               "synth_dont_use": len(synth_dont_use), "clock_tree": clock_tree, "hold_fix": hold_fix,
               "clock_tree_places": {cell: CLOCK_TREE_CELLS[cell] for cell in clock_tree}},
               "scan_twins": SCAN_TWINS, "corner_ratios": ratios, "sram_derates": derates, "sram_views": views,
               "layer_rc": rc, "stage_margins": margins}
    (out / "setup.json").write_text(json.dumps(summary, indent=2) + "\n")
    (out / "margins.mk").write_text(margin_lines(margins))

    if args.sdc:
        missing = check_sdc_derates(Path(args.sdc), derates)
        if missing:
            sys.exit(f"{args.sdc}: SRAM derates differ from the kit's ratio, expected {', '.join(missing)}")
    print(f"set-up: {len(allowed)} cells allowed, SRAM derate late {derates['slow']['late']} at ss "
          f"(ratio {derates['slow_ratio']}), early {derates['fast']['early']} at ff (ratio {derates['fast_ratio']})")


if __name__ == "__main__":
    main()
