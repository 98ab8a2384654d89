#!/usr/bin/env python3
"""Release netlist with only the changed next-state cones taken from a new synthesis.

Every register, clock-gate, macro and output endpoint of the two flat netlists is compared by
random-vector signatures over shared sources. Endpoints that differ get their whole fan-in cone
from the new netlist, down to registers, macros and ports, and the gates that are left without
loads are swept. The result still needs a formal proof against the new RTL."""

import argparse
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(text):
    return text.strip().lstrip("\\").strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def read_liberty(paths):
    """Output functions of combinational cells; every other cell counts as sequential."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth, index = 1, match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[match.end():index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                depth, end = 1, pin.end()
                while depth:
                    depth += {"{": 1, "}": -1}.get(body[end], 0)
                    end += 1
                pin_body = body[pin.end():end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            buses = False
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)', body[bus.end():bus.end() + 4000])
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
                buses = True
            cells[match.group(1)] = (sequential or buses, pins)
    return cells


def direction(library, master, pin):
    pins = library[master][1]
    return pins.get(pin, pins.get(pin.split("[")[0], ("input", None)))[0]


def to_python(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!&|^*+']", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(expression)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        else:
            result = f'v["{token}"]'
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("&", "*") or (peek() is not None and (re.match(r"\w", peek()) or peek() in ("(", "!"))):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if position[0] != len(tokens):
        raise ValueError(expression)
    return result


class Netlist:
    def __init__(self, path, library):
        self.path = path
        text = Path(path).read_text()
        module = re.search(r"^module\s+(\w+)\b.*?;", text, re.S | re.M)
        if not module:
            sys.exit(f"cone_transplant: no module in {path}")
        self.header_end = module.end()
        self.text = text
        self.ports = {}
        self.wires = []
        self.cells = {}
        body = text[module.end():text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = plain(name)
                    bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
                    if kind == "wire":
                        self.wires.extend(bits)
                    else:
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) not in library:
                sys.exit(f"cone_transplant: cannot read this statement of {path}: {statement[:100]}")
            connections = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = plain(net)
            self.cells[plain(match.group(2))] = [match.group(1), connections]
        self.library = library
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if direction(self.library, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        return self.library[self.cells[name][0]][0]

    def endpoints(self):
        """Input pins of registers, clock gates and macros, and the output ports, with their nets."""
        found = {}
        for name, (master, connections) in self.cells.items():
            if self.sequential(name):
                for pin, net in connections.items():
                    if direction(self.library, master, pin) != "output":
                        found[f"{name}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[port] = port
        return found


class Signatures:
    def __init__(self, netlist, width, seed, biased):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.biased = biased
        self.values = {}
        self.compiled = {}

    def source(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        if key in self.biased:
            return self.biased[key]
        return generator.getrandbits(self.width)

    def value(self, net):
        stack = [net]
        netlist, mask = self.netlist, self.mask
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = mask
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.source(current)
                stack.pop()
                continue
            name, pin = driver
            master, connections = netlist.cells[name]
            sequential, pins = netlist.library[master]
            function = None if sequential else pins[pin][1]
            if function is None:
                self.values[current] = self.source(f"{name}/{pin}")
                stack.pop()
                continue
            inputs = set(re.findall(r"[A-Za-z_]\w*", function))
            waiting = [connections[p] for p in inputs if connections.get(p) is not None
                       and connections[p] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            if function not in self.compiled:
                self.compiled[function] = eval("lambda v, M: " + to_python(function))
            values = {p: self.values[connections[p]] if connections.get(p) is not None else 0 for p in inputs}
            self.values[current] = self.compiled[function](values, mask) & mask
            stack.pop()
        return self.values[net]


def biased_sources(patterns, width, seed):
    """Register bits of the given groups drawn from small sets of values, so that decodes fire."""
    generator = random.Random(seed)
    biased = {}
    for group, (bits, choices) in patterns.items():
        values = [generator.choice(choices) if generator.random() < 0.8 else generator.randrange(1 << bits)
                  for _ in range(width)]
        for bit in range(bits):
            word = 0
            for index, value in enumerate(values):
                if (value >> bit) & 1:
                    word |= 1 << index
            biased[f"{group}[{bit}]$/Q"] = word
    return biased


def register_sources(netlist, biased):
    """Source keys of biased register bits, by the instance that drives each named bit."""
    keys = {}
    for name in netlist.cells:
        for key, word in biased.items():
            bit = key[:-len("$/Q")]
            if name.startswith(bit + "$"):
                keys[f"{name}/Q"] = word
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--unit", required=True, help="instance prefix of the unit that may change, e.g. u_config.")
    parser.add_argument("--bias", action="append", default=[],
                        help="GROUP:BITS:V1,V2,... register group drawn mostly from these values")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    release = Netlist(args.release, library)
    new = Netlist(args.new, library)
    patterns = {}
    for item in args.bias:
        group, bits, values = item.split(":")
        patterns[group] = (int(bits), [int(value, 0) for value in values.split(",")])
    biased = biased_sources(patterns, args.width, 7)
    release_signatures = Signatures(release, args.width, 11, register_sources(release, biased))
    new_signatures = Signatures(new, args.width, 11, register_sources(new, biased))

    # Endpoints compared
    release_ends, new_ends = release.endpoints(), new.endpoints()
    changed, added, removed = [], [], []
    for key, net in new_ends.items():
        if key not in release_ends:
            added.append(key)
        elif new_signatures.value(net) != release_signatures.value(release_ends[key]):
            changed.append(key)
    removed = [key for key in release_ends if key not in new_ends]

    # Inside the unit an endpoint whose new cone holds a net that the release lacks is taken as
    # changed too, since a difference behind a rare condition (a carry, say) may not show.
    known = {}
    for net in list(release.driver) + list(release.ports):
        known.setdefault(release_signatures.value(net), net)
    novel = {net for net in new.driver if not new.sequential(new.driver[net][0])
             and new_signatures.value(net) not in known}
    for key, net in new_ends.items():
        if key in changed or key in added or not key.startswith(args.unit):
            continue
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in novel:
                changed.append(key)
                break
            driver = new.driver.get(current)
            if driver and not new.sequential(driver[0]):
                stack.extend(n for p, n in new.cells[driver[0]][1].items()
                             if direction(library, new.cells[driver[0]][0], p) != "output")
    outside = [key for key in changed + added + removed if not key.startswith(args.unit)]
    report = [f"release netlist {args.release}: {len(release.cells)} cells, {len(release_ends)} endpoints",
              f"new netlist {args.new}: {len(new.cells)} cells, {len(new_ends)} endpoints",
              f"signatures of {args.width} vectors; biased groups: {', '.join(patterns) or 'none'}",
              f"endpoints that differ: {len(changed)}, added: {len(added)}, removed: {len(removed)}, "
              f"outside {args.unit}*: {len(outside)}"]
    report += [f"  changed {key}" for key in sorted(changed)]
    report += [f"  added {key}" for key in sorted(added)]
    report += [f"  removed {key}" for key in sorted(removed)]
    if outside or removed:
        Path(args.report).write_text("\n".join(report) + "\n")
        sys.exit(f"cone_transplant: endpoints change outside {args.unit} or are removed; see {args.report}")

    # Each copied cone goes down to registers, macros and ports, so no gate of it is matched by
    # signature alone.
    mapped = {}
    copied = []

    def take(net):
        """The release's net for a net of the new netlist: a source by the cell pin that drives it,
        anything else as a copy of the new netlist's cone."""
        if net in mapped:
            return mapped[net]
        if net in new.ports or net.startswith("1'"):
            mapped[net] = net
            return net
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"cone_transplant: net {net} of the new netlist has no driver")
        name, pin = driver
        if new.sequential(name):
            if name not in release.cells or pin not in release.cells[name][1]:
                sys.exit(f"cone_transplant: source {name}/{pin} of the new netlist is not in the release")
            mapped[net] = release.cells[name][1][pin]
            return mapped[net]
        master, connections = new.cells[name]
        target = args.prefix + net
        mapped[net] = target
        copy = {}
        for cell_pin, cell_net in connections.items():
            output = direction(library, master, cell_pin) == "output"
            copy[cell_pin] = (target if cell_net == net else args.prefix + cell_net) if output else take(cell_net)
        release.cells[args.prefix + name] = [master, copy]
        copied.append(args.prefix + name)
        return target

    alive_before = set(release.cells)
    for key in sorted(added):
        instance = key.rpartition("/")[0]
        master, connections = new.cells[instance]
        if instance not in release.cells:
            release.cells[instance] = [master, {}]
            copied.append(instance)
            for cell_pin, cell_net in connections.items():
                if direction(library, master, cell_pin) == "output":
                    release.cells[instance][1][cell_pin] = cell_net
                    mapped[cell_net] = cell_net
    for key in sorted(changed) + sorted(added):
        instance, _, pin = key.rpartition("/")
        if not instance:
            sys.exit(f"cone_transplant: output port {key} changed; not handled")
        release.cells[instance][1][pin] = take(new_ends[key])
    release.index()

    # Gates left without loads
    swept = []
    while True:
        dead = [name for name, (master, connections) in release.cells.items()
                if name in alive_before and not release.sequential(name)
                and all(direction(library, master, pin) != "output"
                        or (not release.loads.get(net) and net not in release.ports)
                        for pin, net in connections.items())
                and any(direction(library, master, pin) == "output" for pin in connections)]
        if not dead:
            break
        for name in dead:
            del release.cells[name]
            swept.append(name)
        release.index()

    report += [f"cells copied from the new netlist: {len(copied)}", f"release cells swept: {len(swept)}",
               f"result: {len(release.cells)} cells"]
    report += [f"  copied {name} {release.cells[name][0]}" for name in copied]
    report += [f"  swept {name}" for name in swept]
    Path(args.report).write_text("\n".join(report) + "\n")

    nets = set(release.wires)
    for master, connections in release.cells.values():
        nets.update(net for net in connections.values() if not net.startswith("1'"))
    nets -= set(release.ports)
    def reference(net):
        return net if net.startswith("1'") or net in release.ports else escaped(net)

    lines = [release.text[:release.header_end], ""]
    header = release.text[release.header_end:]
    declarations = [line for line in header.splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
    lines += declarations
    lines += [f"  wire {escaped(net)};" for net in sorted(nets)]
    for name, (master, connections) in release.cells.items():
        grouped = {}
        for pin, net in connections.items():
            base, _, index = pin.partition("[")
            grouped.setdefault(base, []).append((int(index.rstrip("]")) if index else None, net))
        texts = []
        for base, bits in grouped.items():
            if bits[0][0] is None:
                texts.append(f"    .{base}({reference(bits[0][1])})")
            else:
                ordered = [reference(net) for _, net in sorted(bits, reverse=True)]
                texts.append(f"    .{base}({{ {', '.join(ordered)} }})")
        pins = ",\n".join(texts)
        lines.append(f"  {master} {escaped(name)} (\n{pins}\n  );")
    lines.append("endmodule")
    Path(args.out).write_text("/* Generated by scripts/cone_transplant.py */\n" + "\n".join(lines) + "\n")
    print("\n".join(report[:4]))
    print(f"cells copied {len(copied)}, swept {len(swept)}, result {len(release.cells)} cells")


if __name__ == "__main__":
    main()
