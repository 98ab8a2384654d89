#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist: a pattern through every chain, checked at every scan_out."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BASE_DESIGN = ROOT / "design.json"
CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def level_top(top, design):
    """The top module: the one given, the design file's, or the base's."""
    if design:
        if not Path(design).is_file():
            sys.exit(f"scan_shift: {design} is missing")
        return json.loads(Path(design).read_text())["top"]
    return top or json.loads(BASE_DESIGN.read_text())["top"]


def read_netlist(path, top):
    """Cells and their single-bit connections, with the loads of each net."""
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"scan_shift: no module {top} in {path}")
    cells = {}
    loads = {}
    for statement in body.group(1).split(";"):
        match = INSTANCE.match(statement)
        if not match:
            if statement.strip() and not re.match(r"\s*(\(|input|output|inout|wire)\b", statement):
                sys.exit(f"scan_shift: cannot read this statement of {path}: {statement.strip()[:80]}")
            continue
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return text, cells, loads


def trace_chains(cells, loads):
    """Scan flip-flops of each chain in shift order, through buffers and inverter pairs."""

    def reached(net):
        found, ends, queue, seen = [], [], [(net, 0)], set()
        while queue:
            current, inverted = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                ends.append((current, inverted))
            for inst, pin in loads.get(current, []):
                master, connections = cells[inst]
                if pin == "SCD":
                    found.append((inst, inverted))
                elif pin == "A" and BUFFER.match(master):
                    queue.append((connections.get("X"), inverted))
                elif pin == "A" and INVERTER.match(master):
                    queue.append((connections.get("Y"), 1 - inverted))
        return found, ends

    chains, faults = [], []
    for index in range(CHAINS):
        flops = []
        found, ends = reached(f"scan_in[{index}]")
        while len(found) == 1 and found[0][0] not in flops:
            inst, inverted = found[0]
            if inverted:
                faults.append(f"chain {index}: an odd number of inverters before {inst}")
            flops.append(inst)
            found, ends = reached(cells[inst][1].get("Q"))
        if found or [end for end, _ in ends] != [f"scan_out[{index}]"] or any(inverted for _, inverted in ends):
            faults.append(f"chain {index}: not one path from scan_in to scan_out "
                          f"({len(flops)} flip-flops, then {len(found)} scan inputs and {[e for e, _ in ends]})")
        chains.append(flops)
    return chains, faults


def chain_report(path):
    """Lengths from the flow's chain report, lines such as 'chain 0 core_clk 1111 FIRST LAST'."""
    lengths = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "chain":
            lengths[int(words[1])] = int(words[3])
    return lengths


def break_copy(text, cells, chains, build):
    """The netlist with the scan enable of one flip-flop in the middle of chain 2 tied low."""
    victim = chains[2][len(chains[2]) // 2]
    enable = cells[victim][1]["SCE"]
    escaped = re.escape("\\" + victim if not re.fullmatch(r"\w+", victim) else victim)
    pattern = re.compile(rf"({escaped}\s*\((?:[^;]*?))\.SCE\(\s*{re.escape(enable)}\s*\)", re.S)
    broken, count = pattern.subn(r"\1.SCE(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"scan_shift: self-test cannot tie off the scan enable of {victim}")
    path = build / "broken.v"
    path.write_text(broken)
    print(f"scan_shift: self-test ties off SCE of {victim} on chain 2")
    return path


def simulate(build, netlist, top, chains, threads, timeout):
    lengths = " ".join(f"+length{index}={len(flops)}" for index, flops in enumerate(chains))
    command = ["make", "--no-print-directory", "-f", "tools/checks.mk", "scan-shift-sim", f"SCAN_BUILD={build}",
               f"SCAN_NETLIST={Path(netlist).resolve()}", f"SCAN_DUT={top}", f"SCAN_LENGTHS={lengths}",
               f"SCAN_THREADS={threads}"]
    try:
        result = subprocess.run(command, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"scan_shift: the simulation ran over {timeout} s")
        return False
    log = build / "scan_shift.log"
    lines = log.read_text().splitlines() if log.exists() else []
    verdicts = [line for line in lines if line.startswith(("chain ", "SCAN "))]
    for line in verdicts:
        print(line)
    reported = [line for line in verdicts if line.startswith("chain ")]
    return result.returncode == 0 and len(reported) == CHAINS and "SCAN PASS" in lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the layout (6_final.v)")
    parser.add_argument("--top", help="top module of the netlist (default: the base's, sulafat_trk)")
    parser.add_argument("--design", help="design file of the level, whose top is taken in place of --top")
    parser.add_argument("--chains", help="the flow's chain report, whose lengths must agree")
    parser.add_argument("--build", type=Path, default=Path("build/checks/scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--self-test", action="store_true", help="expect a failure with one scan enable tied low")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if path and not Path(path).exists():
            sys.exit(f"scan_shift: {path} is missing")
    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    top = level_top(args.top, args.design)
    text, cells, loads = read_netlist(args.netlist, top)
    chains, faults = trace_chains(cells, loads)
    print("scan_shift: chain lengths " + " ".join(str(len(flops)) for flops in chains))
    if args.chains:
        reported = chain_report(args.chains)
        if reported != {index: len(flops) for index, flops in enumerate(chains)}:
            faults.append(f"the flow's chain report gives {[reported.get(i) for i in range(CHAINS)]}")
    # Spare flip-flops stay out of the chains until a change splices one in.
    on_chain = {flop for chain in chains for flop in chain}
    spares = {name for name, (master, _) in cells.items() if name.startswith("spare_")}
    flops = sum(1 for name, (master, _) in cells.items()
                if re.match(r"sky130_fd_sc_hd__sdf", master) and name not in spares)
    if flops != len(on_chain - spares):
        faults.append(f"{len(on_chain - spares)} of {flops} scan flip-flops are on a chain")
    if on_chain & spares:
        faults.append(f"{len(on_chain & spares)} spare flip-flops are on a chain")
    print(f"scan_shift: {sum(1 for name in spares if re.match(r'sky130_fd_sc_hd__sdf', cells[name][0]))} "
          "spare flip-flops off the chains")
    for fault in faults:
        print("FAIL", fault)
    if faults:
        sys.exit("scan_shift: FAIL")

    netlist = break_copy(text, cells, chains, build) if args.self_test else args.netlist
    passed = simulate(build, netlist, top, chains, args.threads, args.timeout)

    if args.self_test:
        if passed:
            sys.exit("scan_shift: self-test passed a chain with a flip-flop out of scan")
        print("scan_shift: self-test failed as it must")
        return 0
    if not passed:
        sys.exit("scan_shift: FAIL")
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
