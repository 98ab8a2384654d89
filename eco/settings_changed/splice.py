#!/usr/bin/env python3
"""Wiring of the change's nets, routed in the scratch copy, spliced into the patched DEF."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def net_blocks(path):
    """Each net's statement in the NETS section, keyed by its name without escapes."""
    lines = Path(path).read_text().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"splice: no NETS section in {path}")
    blocks = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            blocks[current] = [line]
            order.append(current)
        elif current is not None:
            blocks[current].append(line)
        else:
            sys.exit(f"splice: cannot read line {index + 1} of {path}")
    return lines, start, end, blocks, order


def pins(text):
    return sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+")[0]))


def layer_faults(text, allowed, vias):
    """Wires on a layer or vias of a kind that the change may not use."""
    faults = []
    for statement in statements(text):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        names = [word for word in words[1:] if re.match(r"[A-Za-z_]", word) and word not in ("RECT", "TAPER")]
        if names:
            if not any(fnmatch.fnmatch(names[-1], pattern) for pattern in vias):
                faults.append(f"uses via {names[-1]}")
        elif words[0] not in allowed:
            faults.append(f"is routed on {words[0]}")
    return faults


def statements(text):
    """Wires and vias of a net's routing, one normalized string each."""
    body = text.split(";")[0]
    if "+ ROUTED" not in body:
        return []
    body = body.split("+ ROUTED", 1)[1]
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", body)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the change's nets, one a line with how it is routed")
    parser.add_argument("--layers", required=True, help="wire layers that the change may use, e.g. met1,met2")
    parser.add_argument("--vias", required=True, help="vias that the change may use, e.g. L1M1_PR*,M1M2_PR*")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    for line in Path(args.nets).read_text().splitlines():
        name, kind = line.split()
        kinds[name.replace("\\", "")] = kind
    changed = list(kinds)
    allowed = set(args.layers.split(","))
    vias = args.vias.split(",")
    lines, start, end, patched, order = net_blocks(args.patched)
    _, _, _, routed, _ = net_blocks(args.routed)
    faults = []
    for name in changed:
        source = name + "__branch" if kinds[name] == "extended" else name
        if name not in patched:
            faults.append(f"{name} is not in the patched DEF")
            continue
        if kinds[name] == "emptied":
            if "ROUTED" in "".join(patched[name]) or len(pins("".join(patched[name]))) != 1:
                faults.append(f"{name} should be left with one pin and no wiring")
            continue
        if source not in routed:
            faults.append(f"{source} is not routed")
            continue
        old, new = "".join(patched[name]), "".join(routed[source])
        if "ROUTED" not in new:
            faults.append(f"{source} has no wiring after routing")
        faults += [f"{source} {fault}" for fault in layer_faults(new, allowed, vias)]
        if kinds[name] == "extended":
            if not statements(old):
                faults.append(f"{name} has no wiring to keep")
            added = statements(new)
            text = old.rstrip()
            if not text.endswith(";"):
                faults.append(f"{name} does not end its statement")
            patched[name] = [text[:-1].rstrip() + "".join(f"\n      NEW {item}" for item in added) + " ;\n"]
            continue
        if "ROUTED" in old:
            faults.append(f"{name} still has wiring in the patched DEF")
        if pins(old) != pins(new):
            faults.append(f"{name} has other pins after routing")
        patched[name] = routed[name]
    if faults:
        sys.exit("splice: " + "; ".join(faults))

    body = [line for name in order for line in patched[name]]
    Path(args.out).write_text("".join(lines[:start + 1] + body + lines[end:]))
    print(f"splice: {len(changed)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
