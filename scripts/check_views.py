#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1].attributes[name] = value
            position += 3
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = args
        else:
            position += 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def children(group, kind):
    return [child for child in group.groups if child.kind == kind]


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


def at_load(table, load):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    index = numbers(table.attributes["index_1"])
    if load <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if load <= high:
            return first + (second - first) * (load - low) / (high - low)
    return values[-1]


def read_view(path, load):
    libraries = children(parse_liberty(path.read_text()), "library")
    if len(libraries) != 1:
        raise ValueError("expected one library")
    cells = children(libraries[0], "cell")
    if len(cells) != 1:
        raise ValueError("expected one cell")
    pins = {}
    arcs = {}
    groups = children(cells[0], "pin") + [pin for bus in children(cells[0], "bus") for pin in children(bus, "pin")]
    for pin in groups:
        name = pin.args[0]
        pins[name] = pin.attributes.get("direction")
        for timing in children(pin, "timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    arcs[(name, timing.attributes.get("related_pin"), kind, table.kind)] = at_load(table, load)
    return pins, arcs


def netlist_ports(path):
    ports = {}
    with path.open() as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, left, right, name = match.groups()
                if left is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(left), int(right)), max(int(left), int(right)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire|sky130|endmodule)", line):
                break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--typical", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    parser.add_argument("--supply", action="append", default=[], help="supply pin that a view may list")
    parser.add_argument("--load-pf", type=float, default=0.02)
    args = parser.parse_args()

    failures = []
    ports = netlist_ports(args.netlist)
    if not ports:
        sys.exit(f"check_views: FAIL no ports read from {args.netlist}")

    # PORTS OF EVERY VIEW
    views = {}
    for label, path in (("slow", args.slow), ("typical", args.typical), ("fast", args.fast)):
        try:
            views[label] = read_view(path, args.load_pf)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"{label} view {path} cannot be read: {error}")
            continue
        pins = views[label][0]
        for name, direction in sorted(ports.items()):
            if name not in pins:
                failures.append(f"{label} view has no pin {name}")
            elif pins[name] != direction:
                failures.append(f"{label} view has {name} as {pins[name]}, the netlist as {direction}")
        for name in sorted(set(pins) - set(ports) - set(args.supply)):
            failures.append(f"{label} view has pin {name}, which the netlist lacks")

    # CLOCK TO OUTPUT, FAST AGAINST SLOW
    # A view written with several corners loaded carries the slow corner's
    # clock-to-output at the fast corner, which hides hold misses at the top.
    compared = 0
    if "slow" in views and "fast" in views:
        slow = views["slow"][1]
        fast = views["fast"][1]
        if not slow:
            failures.append("slow view has no clock-to-output arc")
        for key in sorted(set(slow) | set(fast)):
            pin, clock, edge, table = key
            if key not in fast or key not in slow:
                failures.append(f"{pin} {table} from {clock} is in only one of the slow and fast views")
                continue
            compared += 1
            if fast[key] >= slow[key]:
                failures.append(f"{pin} {table} from {clock}: fast {fast[key]:.4f} ns is not below slow {slow[key]:.4f} ns")

    if failures:
        for failure in failures:
            print(f"check_views: FAIL {failure}")
        sys.exit(1)
    ratio = max(views["fast"][1][key] / views["slow"][1][key] for key in views["slow"][1])
    print(f"check_views: {len(ports)} ports in every view, {compared} clock-to-output arcs faster at the fast corner "
          f"(at most {ratio:.2f} of slow, at {args.load_pf} pF)")


if __name__ == "__main__":
    main()
