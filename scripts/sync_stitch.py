#!/usr/bin/env python3
"""Fan-out of every synchronizer stage but the last in a layout netlist, scan connections included."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

BASE_DESIGN = Path(__file__).resolve().parent.parent / "design.json"
FLIP_FLOP = re.compile(r"sky130_fd_sc_hd__(s|e|se)?df\w+$")
STAGE = re.compile(r"^(?P<synchronizer>.+)\.stage(?P<index>\d+)(?!\d)(?P<bit>\[\d+\])?")
OUTPUTS = ("Q", "Q_N")
NEXT_PINS = {"D", "SCD"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")


class NetlistError(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, top):
    """Cells with every pin's net, the connections of each net, and the port names."""
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise NetlistError(f"no module {top}")
    header, _, statements = body.group(1).partition(";")
    ports = {net_name(port) for port in header.strip().strip("()").split(",")}
    cells = {}
    nets = {}
    for statement in statements.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"'{' '.join(statement.split())[:80]}' is neither an instance nor a declaration")
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if CONNECTION.sub("", pins).replace(",", "").strip():
            raise NetlistError(f"cannot read the pins of {name}")
        connections = {}
        for pin, value in CONNECTION.findall(pins):
            # Bus pins are kept bit by bit, most significant bit first as written.
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{}").split(",")]
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif value:
                connections[pin] = net_name(value)
        cells[name] = (master, connections)
        for pin, net in connections.items():
            nets.setdefault(net, []).append((name, pin))
    return text, cells, nets, ports


def find_stages(cells):
    """Flip-flops named as synchronizer stages, keyed by synchronizer, stage number and bit."""
    stages = {}
    for name, (master, _) in cells.items():
        match = STAGE.match(name)
        if match and FLIP_FLOP.match(master):
            key = (match.group("synchronizer"), int(match.group("index")), match.group("bit") or "")
            stages[key] = name
    return stages


def check_stage(name, key, cells, nets, ports, stages):
    """Loads of one stage's outputs, its next stage, and what is wrong, if anything."""
    synchronizer, index, bit = key
    connections = cells[name][1]
    outputs = [connections[pin] for pin in OUTPUTS if pin in connections]
    if not outputs:
        return [], None, "Q is not connected"

    loads = {}
    for net in outputs:
        for inst, pin in nets[net]:
            if not (inst == name and pin in OUTPUTS):
                loads.setdefault(inst, []).append(pin)
    on_ports = [net for net in outputs for port in ports if net == port or net.startswith(port + "[")]
    listed = [f"{inst} ({', '.join(sorted(pins))})" for inst, pins in sorted(loads.items())]
    listed += [f"port {net}" for net in on_ports]

    # Stage N feeds stage N+1 where there is one, else the synchronizer's output register.
    expected = stages.get((synchronizer, index + 1, bit))
    followers = [inst for inst, pins in loads.items() if "D" in pins and FLIP_FLOP.match(cells[inst][0])]
    if not followers:
        return listed, None, "no flip-flop has its D on the Q net"
    follower = expected if expected in followers else followers[0]
    if expected and follower != expected:
        return listed, follower, f"feeds {follower} instead of {expected}"
    if not expected and not follower.startswith(synchronizer + "."):
        return listed, follower, f"feeds {follower}, which is outside {synchronizer}"
    if len(listed) > 1:
        others = len(listed) - 1
        return listed, follower, f"feeds {others} {'load' if others == 1 else 'loads'} besides its next stage"
    if not set(loads[follower]) <= NEXT_PINS:
        return listed, follower, f"reaches its next stage at {', '.join(sorted(set(loads[follower]) - NEXT_PINS))}"
    return listed, follower, None


def run_check(netlist, top):
    try:
        _, cells, nets, ports = read_netlist(netlist, top)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"sync_stitch: cannot read {netlist}: {error}")
        return 1
    stages = find_stages(cells)

    # Every first stage, and every later stage that has a stage after it
    checked = sorted((name, key) for key, name in stages.items()
                     if key[1] == 1 or (key[0], key[1] + 1, key[2]) in stages)
    if not checked:
        print(f"sync_stitch: no synchronizer stage in {netlist}")
        return 1

    failed = 0
    for name, key in checked:
        listed, _, fault = check_stage(name, key, cells, nets, ports, stages)
        if fault:
            failed += 1
            print(f"FAIL {name}: {fault}; loads {', '.join(listed) or 'none'}")
        else:
            print(f"pass {name}: loads {', '.join(listed)}")
    print(f"sync_stitch: {len(checked)} synchronizer stages, {len(checked) - failed} feed their next stage alone, "
          f"{failed} fail")
    print(f"sync_stitch: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


def broken_copies(netlist, top, build):
    """Three copies that must fail, each with what was broken and the line that must appear in its output."""
    text, cells, nets, ports = read_netlist(netlist, top)
    stages = find_stages(cells)
    first = sorted((name, key) for key, name in stages.items() if key[1] == 1)
    if not first:
        sys.exit(f"sync_stitch: self-test finds no first stage in {netlist}")
    passing = [(name, key) for name, key in first if not check_stage(name, key, cells, nets, ports, stages)[2]]
    stage, _ = (passing or first)[0]
    stage_net = cells[stage][1]["Q"]

    # A scan flip-flop outside every synchronizer, moved on to the stage's Q net
    victims = [name for name, (master, connections) in sorted(cells.items())
               if FLIP_FLOP.match(master) and ".stage" not in name and not name.startswith("spare_")
               and connections.get("SCD") not in (None, stage_net)]
    if not victims:
        sys.exit("sync_stitch: self-test finds no scan flip-flop to reconnect")
    victim = victims[0]
    pattern = re.compile(rf"(^\s*\w+\s+{re.escape(verilog_name(victim).strip())}\s*\([^;]*?\.SCD\()[^)]*(\))",
                         re.S | re.M)
    extra_load, count = pattern.subn(lambda match: match.group(1) + verilog_name(stage_net) + match.group(2),
                                     text, count=1)
    if count != 1:
        sys.exit(f"sync_stitch: self-test cannot reconnect the SCD pin of {victim}")

    # Stage names gone, and an assign, which the reader does not take
    renamed = re.sub(r"\.stage(\d)", r".level\1", text)
    garbled = text.replace("\n wire ", "\n assign scan_out[0] = scan_in[0];\n wire ", 1)

    cases = [
        ("extra_load", extra_load, f"SCD of {victim} on the Q of {stage}",
         rf"^FAIL {re.escape(stage)}: .*{re.escape(victim)} \(SCD\)"),
        ("renamed", renamed, "no register named as a synchronizer stage",
         r"^sync_stitch: no synchronizer stage in "),
        ("garbled", garbled, "an assign statement",
         r"^sync_stitch: cannot read .* is neither an instance nor a declaration"),
    ]
    build.mkdir(parents=True, exist_ok=True)
    copies = []
    for label, copy, what, expected in cases:
        path = build / f"{label}.v"
        path.write_text(copy)
        copies.append((path, what, re.compile(expected, re.M)))
    return copies


def self_test(netlist, top, build):
    try:
        copies = broken_copies(netlist, top, build)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"sync_stitch: self-test cannot read {netlist}: {error}")
        return 1

    missed = 0
    for path, what, expected in copies:
        result = subprocess.run([sys.executable, __file__, "--netlist", str(path), "--top", top],
                                capture_output=True, text=True)
        path.with_suffix(".log").write_text(result.stdout + result.stderr)
        if result.returncode == 1 and expected.search(result.stdout):
            print(f"sync_stitch: self-test fails as it must with {what}")
        else:
            missed += 1
            print(f"sync_stitch: self-test did not fail as it must with {what} (exit {result.returncode}, "
                  f"see {path.with_suffix('.log')})")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the layout (6_final.v)")
    parser.add_argument("--top", help="top module of the netlist (default: the base's, sulafat_trk)")
    parser.add_argument("--design", help="design file of the level, whose top is taken in place of --top")
    parser.add_argument("--self-test", action="store_true", help="expect failures on broken copies of the netlist")
    parser.add_argument("--build", type=Path, default=Path("build/checks/sync_stitch_test"))
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        print(f"sync_stitch: {args.netlist} is missing")
        return 1
    design = Path(args.design) if args.design else None
    if design and not design.is_file():
        print(f"sync_stitch: {design} is missing")
        return 1
    top = json.loads(design.read_text())["top"] if design else args.top or json.loads(BASE_DESIGN.read_text())["top"]
    if args.self_test:
        return self_test(args.netlist, top, args.build)
    return run_check(args.netlist, top)


if __name__ == "__main__":
    sys.exit(main())
