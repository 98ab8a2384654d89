#!/usr/bin/env python3
"""Scan shift simulation of a metal-only change's netlist, with the spare flip-flops that it splices into chains."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402
import spares  # noqa: E402
from spare_change import Unreadable, read_used  # noqa: E402

CHAINS = scan_shift.CHAINS
FLOP_KINDS = {kind: master for kind, master, _ in spares.MIX if kind in ("sdfrtp", "sdfxtp")}
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")


def read_chain_report(path):
    """The change's chain report: exactly one line 'chain N CLOCK LENGTH FIRST LAST' for each chain."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 6 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit() \
                or int(words[1]) >= CHAINS or int(words[1]) in chains:
            raise Unreadable(f"{path}: cannot read line {number}: {line.strip()[:100]}")
        chains[int(words[1])] = {"clock": words[2], "length": int(words[3]),
                                 "first": words[4].replace("\\", ""), "last": words[5].replace("\\", "")}
    if sorted(chains) != list(range(CHAINS)):
        raise Unreadable(f"{path} reports chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def source(net, drivers, cells):
    """Port or cell that a net comes from, through buffers, inverters and clock gates, with its inversion."""
    inverted, seen = 0, set()
    while net in drivers and net not in seen:
        seen.add(net)
        inst = drivers[net]
        master, connections = cells[inst]
        if scan_shift.BUFFER.match(master):
            net = connections.get("A")
        elif scan_shift.INVERTER.match(master):
            net, inverted = connections.get("A"), 1 - inverted
        elif CLOCK_GATE.match(master):
            net = connections.get("CLK")
        else:
            return f"{inst} ({master})", inverted
    return net, inverted


def structure(cells, loads, report, used):
    """Chains as traced, and every fault of their structure against the report and the used spares."""
    chains, faults = scan_shift.trace_chains(cells, loads)
    for index, flops in enumerate(chains):
        entry = report[index]
        if len(flops) != entry["length"]:
            faults.append(f"chain {index}: {len(flops)} flip-flops traced, the chain report gives {entry['length']}")
        elif flops and (flops[0], flops[-1]) != (entry["first"], entry["last"]):
            faults.append(f"chain {index}: runs from {flops[0]} to {flops[-1]}, the chain report gives "
                          f"{entry['first']} to {entry['last']}")

    # Every scan flip-flop of the base on a chain, spares only where the change lists them
    on_chain = {flop: index for index, flops in enumerate(chains) for flop in flops}
    used_flops = {name for name, row in used.items() if row["kind"] in FLOP_KINDS}
    spare_flops = {name for name, (master, _) in cells.items()
                   if name.startswith(spares.PREFIX) and SCAN_FLOP.match(master)}
    base_flops = {name for name, (master, _) in cells.items()
                  if SCAN_FLOP.match(master) and name not in spare_flops}
    off_chain = sorted(base_flops - set(on_chain))
    if off_chain:
        faults.append(f"{len(off_chain)} of {len(base_flops)} scan flip-flops are on no chain, such as {off_chain[0]}")
    for name in sorted(spare_flops & set(on_chain) - used_flops):
        faults.append(f"spare flip-flop {name} is on chain {on_chain[name]} but not listed as used")
    for name in sorted(used_flops):
        if name not in cells:
            faults.append(f"{name} is listed as used but is not in the netlist")
        elif cells[name][0] != FLOP_KINDS[used[name]["kind"]]:
            faults.append(f"{name} is listed as {used[name]['kind']} but is a {cells[name][0]}")
        elif name not in on_chain:
            faults.append(f"used spare flip-flop {name} is on no chain, so full scan is lost")

    # Scan enable and clock of every chain member; the testbench's clocks rise together, so a flip-flop
    # on the other clock would still shift there.
    drivers = {net: name for name, (_, connections) in cells.items()
               for pin, net in connections.items() if pin in scan_shift.OUTPUT_PINS}
    wrong = []
    for index, flops in enumerate(chains):
        for flop in flops:
            connections = cells[flop][1]
            enable = source(connections.get("SCE"), drivers, cells)
            clock = source(connections.get("CLK"), drivers, cells)
            if enable != ("scan_en", 0):
                wrong.append(f"chain {index}: SCE of {flop} comes from {enable[0]}"
                             f"{' inverted' if enable[1] else ''}, not scan_en")
            if clock != (report[index]["clock"], 0):
                wrong.append(f"chain {index}: CLK of {flop} comes from {clock[0]}"
                             f"{' inverted' if clock[1] else ''}, not {report[index]['clock']}")
    if wrong:
        faults.append(f"{len(wrong)} scan enable or clock faults, such as {wrong[0]}")
    return chains, faults, on_chain, used_flops, spare_flops


def verilog(name):
    return name if SIMPLE.match(name) else "\\" + name + " "


def break_copy(text, cells, chains, on_chain, used_flops, build):
    """The netlist with the link through a spliced spare flip-flop broken: the next flip-flop's SCD
    bypasses it, or its own SCD is tied low when it ends its chain."""
    spliced = sorted(name for name in used_flops if name in on_chain)
    if spliced:
        victim = spliced[0]
    else:
        victim = chains[2][len(chains[2]) // 2]
        print(f"scan_shift_change: no spliced spare flip-flop, the self-test breaks the link at {victim} instead")
    index = on_chain[victim]
    position = chains[index].index(victim)
    incoming = cells[victim][1]["SCD"]
    if position + 1 < len(chains[index]):
        target, new = chains[index][position + 1], verilog(incoming)
        action = f"connects SCD of {target} to {incoming}, bypassing {victim}"
    else:
        target, new = victim, "1'b0"
        action = f"ties SCD of {victim} low"
    old = cells[target][1]["SCD"]
    pattern = re.compile(rf"(?<=\s)({re.escape(verilog(target))}\s*\([^;]*?)\.SCD\(\s*"
                         rf"{re.escape(verilog(old).strip())}\s*\)", re.S)
    broken, count = pattern.subn(lambda match: match.group(1) + f".SCD({new})", text, count=1)
    if count != 1:
        raise Unreadable(f"self-test cannot find SCD of {target} in the netlist")
    path = build / "broken.v"
    path.write_text(broken)
    print(f"scan_shift_change: self-test {action} on chain {index}")
    return path, index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the changed layout")
    parser.add_argument("--chains", required=True, help="the change's chain report")
    parser.add_argument("--used-spares", required=True, help="the change's spares.csv")
    parser.add_argument("--build", type=Path, default=Path("build/checks/scan_shift_change"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--self-test", action="store_true", help="must fail with the link through a spliced flop broken")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.used_spares):
        if not Path(path).is_file():
            sys.exit(f"scan_shift_change: FAIL {path} is missing")
    build = (scan_shift.ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    try:
        report = read_chain_report(args.chains)
        used = read_used(args.used_spares)
        text, cells, loads = scan_shift.read_netlist(args.netlist)
        chains, faults, on_chain, used_flops, spare_flops = structure(cells, loads, report, used)
    except Unreadable as error:
        sys.exit(f"scan_shift_change: FAIL {error}")

    spliced = sorted(name for name in used_flops if name in on_chain)
    print("scan_shift_change: chain lengths " + " ".join(str(len(flops)) for flops in chains))
    print(f"scan_shift_change: {len(spliced)} used spare flip-flops on the chains"
          f"{' (' + ', '.join(f'{name} on chain {on_chain[name]}' for name in spliced) + ')' if spliced else ''}, "
          f"{len(spare_flops) - len(spliced)} spare flip-flops off them")
    for fault in faults:
        print("FAIL", fault)
    if faults:
        sys.exit("scan_shift_change: FAIL" + (", so the self-test cannot start" if args.self_test else ""))

    if not args.self_test:
        if not scan_shift.simulate(build, args.netlist, chains, args.threads, args.timeout):
            sys.exit("scan_shift_change: FAIL")
        print("scan_shift_change: PASS")
        return 0

    # The broken copy is also simulated with the intended lengths, so the shift itself must show the break.
    try:
        netlist, broken_chain = break_copy(text, cells, chains, on_chain, used_flops, build)
        broken, faults = structure(*scan_shift.read_netlist(netlist)[1:], report, used)[:2]
    except Unreadable as error:
        sys.exit(f"scan_shift_change: FAIL {error}")
    print("scan_shift_change: broken copy, chain lengths " + " ".join(str(len(flops)) for flops in broken))
    for fault in faults:
        print("FAIL", fault)
    if not faults:
        sys.exit("scan_shift_change: self-test found no fault in the structure of the broken chain")
    if scan_shift.simulate(build, netlist, chains, args.threads, args.timeout):
        sys.exit("scan_shift_change: self-test shifted through the broken chain without a mismatch")
    log = build / "scan_shift.log"
    verdict = re.search(rf"^chain {broken_chain} length \d+ compared \d+ mismatches (\d+) unknown (\d+)$",
                        log.read_text() if log.exists() else "", re.M)
    if not verdict or verdict.group(1) == verdict.group(2) == "0":
        sys.exit(f"scan_shift_change: self-test failed, but not on chain {broken_chain}")
    print(f"scan_shift_change: self-test failed as it must, on the structure and in the shift of chain {broken_chain}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
