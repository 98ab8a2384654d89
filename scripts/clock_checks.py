#!/usr/bin/env python3
"""core_clk insertion delay and clock-path slew of a layout, from the timer's clock figures."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
RC_RULES = PDK_ROOT / "sky130A/libs.tech/openlane/rules.openrcx.sky130A.{}.calibre"
INSERTION_LIMIT_NS = 3.0
# The residual port's input registers share one tap and stay this close to each other
RESIDUAL_SPREAD_PS = 50

# Corner: cell library, SRAM derate role of the constraints, extraction rules and set-up RC table
CORNERS = {
    "ss_100C_1v60": ("slow", "max"),
    "tt_025C_1v80": ("typical", "nom"),
    "ff_n40C_1v95": ("fast", "min"),
}
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}


def session(args, corner, mode, sdc, log):
    """One timer session on the layout; returns the lines it printed."""
    role, rules = CORNERS[corner]
    environment = dict(os.environ, CHECK_ODB=str(args.odb), MODE=mode, MODE_SDC=str(sdc), SIGNOFF_ROLE=role,
                       LIB_FILES=" ".join([str(CELL_LIBS / f"sky130_fd_sc_hd__{corner}.lib")] + args.sram_lib),
                       LAYER_RC=str(Path(args.setup) / f"rc/{rules}.tcl"), RC_RULES=str(RC_RULES).format(rules),
                       EXTRACTED_SPEF=str(args.build / f"{corner}.spef"))
    if args.guides:
        environment["GUIDES"] = str(args.guides)
    command = shlex.split(args.pnr) + [str(ROOT / "scripts/clock_figures.tcl")]
    try:
        result = subprocess.run(command, env=environment, cwd=ROOT, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"clock_checks: the {corner} {mode} session ran over {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "clock figures done" not in lines:
        sys.exit(f"clock_checks: the {corner} {mode} session failed, see {log}")
    errors = [line for line in lines if line.startswith("[ERROR")]
    if errors:
        sys.exit(f"clock_checks: {errors[0]}")
    return lines


def parasitics(lines):
    return next((line.split()[1] for line in lines if line.startswith("parasitics ")), "unknown")


def tree_buffers(lines, clock):
    return next((int(line.split()[2]) for line in lines if line.startswith(f"buffers {clock} ")), 0)


def insertion(args):
    lines = session(args, "ss_100C_1v60", "func", args.sdc or ROOT / MODES["func"],
                    args.build / "insertion_ss_100C_1v60_func.log")
    print(f"ss_100C_1v60, functional mode, {parasitics(lines)} parasitics, late arrival with the constraints' derates")
    if tree_buffers(lines, "core_clk") == 0:
        print("FAIL core_clk has no clock tree in this layout")
        return False

    arrivals = {}
    for line in lines:
        words = line.split()
        if words[:3] == ["pin", "core_clk", "sink"]:
            arrivals[words[4]] = float(words[5])
    residual = {line.split()[2]: float(line.split()[1]) for line in lines if line.startswith("residual ")}
    ready = {line.split()[2]: float(line.split()[1]) for line in lines if line.startswith("ready ")}
    if not arrivals or not residual or not ready:
        print("FAIL no core_clk clock pins, no residual-port input registers or no res_ready register were found")
        return False

    latest = max(arrivals, key=arrivals.get)
    earliest = min(arrivals, key=arrivals.get)
    mean = sum(arrivals.values()) / len(arrivals)
    print(f"core_clk insertion delay: {len(arrivals)} clock pins, {arrivals[earliest]:.3f} to {arrivals[latest]:.3f} ns, "
          f"mean {mean:.3f} ns, limit {INSERTION_LIMIT_NS:.1f} ns")
    nominal = next((float(line.split()[2]) for line in lines if line.startswith("nominal core_clk ")), None)
    if nominal is None:
        print("FAIL the session gave no arrival without derates")
        return False
    print(f"  latest at {latest}, {nominal:.3f} ns without the derates")
    low, high = min(residual.values()), max(residual.values())
    print(f"residual port input registers: {len(residual)}, arrival {low:.3f} to {high:.3f} ns, "
          f"spread {1000 * (high - low):.0f} ps, mean {sum(residual.values()) / len(residual):.3f} ns")
    for name, arrival in sorted(ready.items()):
        print(f"res_ready register {name}: {arrival:.3f} ns, {arrival - mean:+.3f} ns from the mean")
    passed = True
    if arrivals[latest] > INSERTION_LIMIT_NS:
        print(f"FAIL core_clk insertion delay {arrivals[latest]:.3f} ns is over {INSERTION_LIMIT_NS:.1f} ns")
        passed = False
    if 1000 * (high - low) > RESIDUAL_SPREAD_PS:
        print(f"FAIL the residual port's input registers spread over {1000 * (high - low):.0f} ps, "
              f"more than {RESIDUAL_SPREAD_PS} ps")
        passed = False
    return passed


def sourced(path, seen=None):
    """The text of an SDC and of every file it sources."""
    seen = seen if seen is not None else set()
    path = Path(path).resolve()
    if path in seen or not path.exists():
        return ""
    seen.add(path)
    text = path.read_text()
    parts = [text]
    for target in re.findall(r"^\s*source\s+(.+)$", text, re.M):
        relative = re.match(r"\[file join \[file dirname \[info script\]\] (\S+)\]", target.strip())
        parts.append(sourced(path.parent / relative.group(1) if relative else Path(target.strip()), seen))
    return "\n".join(parts)


def clock_path_limits(text):
    """set_max_transition -clock_path lines: [(limit in ns, clocks or None for all)]."""
    limits = []
    for line in re.findall(r"^\s*set_max_transition\b.*$", text, re.M):
        if "-clock_path" not in line:
            continue
        words = line.split()[1:]
        value = next((float(word) for word in words if re.fullmatch(r"[\d.]+(e-?\d+)?", word)), None)
        if value is None:
            sys.exit(f"clock_checks: cannot read the limit of: {line.strip()}")
        clocks = re.search(r"get_clocks\s+\{?([^\]}]+)\}?", line)
        limits.append((value, clocks.group(1).split() if clocks and "all_clocks" not in line else None))
    return limits


def slew(args):
    modes = {"func": args.sdc} if args.sdc else {mode: ROOT / path for mode, path in MODES.items()}
    limits = {mode: clock_path_limits(sourced(path)) for mode, path in modes.items()}
    if not any(limits.values()):
        print("clock slew: the constraints set no clock-path slew limit (set_max_transition -clock_path) in any "
              "mode, so this check is not needed")
        return True

    passed = True
    for mode, mode_limits in limits.items():
        if not mode_limits:
            print(f"{mode}: no clock-path slew limit")
            continue
        for corner in CORNERS:
            lines = session(args, corner, mode, modes[mode], args.build / f"slew_{corner}_{mode}.log")
            worst, over, count = {}, [], 0
            for line in lines:
                words = line.split()
                if words[:1] != ["pin"] or words[2] == "port":
                    continue
                clock, value, pin = words[1], float(words[3]), words[4]
                bound = min((limit for limit, clocks in mode_limits if clocks is None or clock in clocks), default=None)
                if bound is None:
                    continue
                count += 1
                if value > worst.get(clock, (0.0, ""))[0]:
                    worst[clock] = (value, pin)
                if value > bound:
                    over.append((value, pin, bound))
            if count == 0:
                print(f"FAIL {corner} {mode}: no clock-tree pin was read")
                passed = False
                continue
            figures = ", ".join(f"{clock} {1000 * value:.0f} ps at {pin}" for clock, (value, pin) in sorted(worst.items()))
            print(f"{corner} {mode} ({parasitics(lines)} parasitics): {count} pins, worst {figures}")
            if over:
                passed = False
                value, pin, bound = max(over)
                print(f"FAIL {corner} {mode}: {len(over)} pins over the limit, worst {1000 * value:.0f} ps at {pin} "
                      f"against {1000 * bound:.0f} ps")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["insertion", "slew"])
    parser.add_argument("--odb", type=Path, required=True, help="layout database")
    parser.add_argument("--guides", type=Path, help="global-route guides, for a layout that is not yet routed")
    parser.add_argument("--setup", required=True, help="the set-up's output folder")
    parser.add_argument("--sram-lib", action="append", default=[])
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--sdc", type=Path, help="functional constraints in place of the project's")
    parser.add_argument("--build", type=Path, default=Path("build/checks/clock"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--self-test", action="store_true", help="expect a failure with --sdc")
    args = parser.parse_args()

    for path in [args.odb, args.setup, args.sdc] + args.sram_lib:
        if path and not Path(path).exists():
            sys.exit(f"clock_checks: {path} is missing")
    args.build = (ROOT / args.build).resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    args.odb = Path(args.odb).resolve()

    passed = insertion(args) if args.check == "insertion" else slew(args)
    if args.self_test:
        if passed:
            sys.exit(f"clock_checks: self-test passed {args.check} with {args.sdc}")
        print("clock_checks: self-test failed as it must")
        return 0
    print(f"clock_checks {args.check}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
