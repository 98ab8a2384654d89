#!/usr/bin/env python3
"""Set-up folder of the hand-off: the set-up script, what it reads, what it wrote for this block, and an index."""

import argparse
import json
import shutil
import sys
from pathlib import Path

SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]


def lines(path):
    return sum(1 for line in path.read_text().splitlines() if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="the set-up's output folder of the run handed off")
    parser.add_argument("--stage-margins", required=True, help="the level's stage-margin record under runs/")
    parser.add_argument("--calibration", required=True, help="the level's wire capacitance file that the set-up read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    setup = Path(args.setup)
    out = Path(args.out)
    repository = Path(__file__).resolve().parent.parent
    calibration = Path(args.calibration)
    if not calibration.is_file():
        sys.exit(f"handoff setup: missing {calibration}")
    fit = json.loads(calibration.read_text())

    # Source, place in the folder, and what it is
    files = [
        (repository / "flow/setup.py", "setup.py",
         "The set-up script. It reads the kit under ``$PDK_ROOT`` and the two files below, and writes "
         "everything else in this folder."),
        (calibration, "layer_capacitance.json",
         f"Signal-layer capacitance (met1 to met4, fF/um) at the min, nom and max extraction corners, fitted "
         f"to OpenRCX on the routed layout of run {fit['run']} of this block, which setup.py reads with "
         f"``--calibration layer_capacitance.json``."),
        (repository / "constraints/common.sdc", "common.sdc",
         "The constraints common to both modes. They hold the SRAM derate by corner role, which "
         "``setup.py --sdc`` compares with the kit's corner ratios."),
        (setup / "setup.json", "setup.json",
         "Summary of the set-up: cell counts, corner ratios of comparable cells, SRAM derates, layer RC "
         "and the stage margins with the losses they come from."),
    ]
    if not (setup / "setup.json").is_file():
        sys.exit(f"handoff setup: missing {setup / 'setup.json'}")
    summary = json.loads((setup / "setup.json").read_text())
    places = summary["cells"].get("clock_tree_places")
    if not places:
        sys.exit(f"handoff setup: {setup / 'setup.json'} gives no place for the clock-tree cells")
    clock_tree = ", ".join(f"``{cell}`` for {place}" for cell, place in places.items())
    for name, text in [("allowed", "every cell that the flow may place"),
                       ("dont_use", "cells that neither synthesis nor repair may use"),
                       ("synth_dont_use", "the don't-use list plus every clock buffer, clock inverter and delay "
                                          "cell, which synthesis leaves to the clock tree and hold repair"),
                       ("clock_tree", "the cells of the clock network, and the only ones that the trunk, the "
                                      f"pads and the tree builder may take. Their places are these: {clock_tree}"),
                       ("hold_fix", "delay cells and buffers of drive 1 to 4, the only cells that hold repair is "
                                    "given at every stage and in the ECO")]:
        source = setup / f"cells/{name}.txt"
        files.append((source, f"cells/{name}.txt", f"{lines(source)} cells: {text}."))
    for corner, text in [("max", "used by the flow at the slow corner"), ("nom", "typical"), ("min", "fast")]:
        files.append((setup / f"rc/{corner}.tcl", f"rc/{corner}.tcl",
                      f"Layer and via R and C at the {corner} extraction corner, as ``set_layer_rc`` commands ({text})."))
    for sram in SRAMS:
        files.append((setup / f"sram/{sram}.lib", f"sram/{sram}.lib",
                      "Run-time copy of the SRAM's typical Liberty without the 0.04 ns slew limit on its "
                      "address and mask pins."))
        files.append((setup / f"sram/{sram}.lef", f"sram/{sram}.lef",
                      "Run-time copy of the SRAM's LEF with ``ANTENNAGATEAREA 0.06`` on every input pin."))
    files += [
        (setup / "margins.mk", "margins.mk", "Setup margin of each stage from synthesis to global route (ns)."),
        (Path(args.stage_margins), "stage_margins.rst",
         "Run record of the stage margins on this block: each stage's slack against its margin, and "
         "whether the next stage stayed positive."),
    ]

    missing = [str(source) for source, _, _ in files if not source.is_file()]
    if missing:
        sys.exit(f"handoff setup: missing {', '.join(missing)}")
    if out.exists():
        shutil.rmtree(out)
    for source, name, _ in files:
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, out / name)

    index = [
        "Sulafat-TRK set-up",
        "==================",
        "",
        "The set-up of the sky130hd flow as it was used on Sulafat-TRK. It only tightens or",
        "removes what the kit allows. It is run as follows, with ``PDK_ROOT`` and ``FLOW_HOME`` naming",
        "the kit and OpenROAD-flow-scripts::",
        "",
        "    python3 setup.py --out OUTPUT --sdc common.sdc --calibration layer_capacitance.json",
        "",
        "It also writes ``platform/``, a folder of links into the flow's sky130hd platform in which",
        "``setRC.tcl`` is the max table. The links name this machine's installation, so that folder",
        "is not handed off. The capacitance and the stage margins were measured on this block, and a",
        "new block must check both on its own layouts (Sulafat-TRK set-up, Using the set-up on a new",
        "block).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Contents",
    ]
    for _, name, text in files:
        index += [f"   * - ``{name}``", f"     - {text}"]
    (out / "README.rst").write_text("\n".join(index) + "\n")
    print(f"handoff setup: {len(files)} files in {out}")


if __name__ == "__main__":
    main()
