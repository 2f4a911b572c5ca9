#!/usr/bin/env python3
"""Clock wire length by routing layer, read from a routed DEF.

Sums the routed length of every net with USE CLOCK on each layer, and lists
the nets with the most wire on met1 and met2, whose resistance is about
0.89 ohm/um against 0.16 on met3 and met4. The report backs the clock lift
of the routed-database stage (flow/clock_layers.tcl). A DEF with no NETS
section, no clock net or a routing statement that cannot be read fails.
"""
import argparse
import re
import sys

POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)')
SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(li1|met\d)\b([^;]*?)(?=(?:\bNEW\b|;|$))')


def segment_length(text, units):
    """Length in um of one routing statement's path, vias excluded."""
    points = POINT.findall(text)
    if not points:
        raise ValueError(f'no point in routing statement: {text.strip()[:80]}')
    total = 0
    x, y = int(points[0][0]), int(points[0][1])
    for px, py in points[1:]:
        nx = x if px == '*' else int(px)
        ny = y if py == '*' else int(py)
        total += abs(nx - x) + abs(ny - y)
        x, y = nx, ny
    return total / units


def read_def(path):
    units = None
    nets = {}
    in_nets = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            stripped = line.strip()
            if stripped.startswith('- '):
                current = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(';') and current is not None:
                statement = ' '.join(text)
                if 'USE CLOCK' in statement:
                    layers = {}
                    for match in SEGMENT.finditer(statement):
                        layer = match.group(1)
                        layers[layer] = layers.get(layer, 0) + segment_length(match.group(2), units)
                    nets[current] = layers
                current = None
    if units is None:
        raise ValueError(f'{path}: no UNITS DISTANCE MICRONS line')
    if not in_nets:
        raise ValueError(f'{path}: no NETS section')
    if not nets:
        raise ValueError(f'{path}: no net with USE CLOCK')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--top', type=int, default=10, help='nets listed with the most met1 and met2 wire')
    args = parser.parse_args()
    try:
        nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f'clock_wire_layers: {error}', file=sys.stderr)
        return 1
    totals = {}
    for layers in nets.values():
        for layer, length in layers.items():
            totals[layer] = totals.get(layer, 0) + length
    whole = sum(totals.values())
    low = totals.get('met1', 0) + totals.get('met2', 0)
    print(f'clock nets: {len(nets)}')
    print(f'clock wire: {whole / 1000:.1f} mm, of it on met1 and met2: {low / 1000:.1f} mm ({100 * low / whole:.1f}%)')
    for layer in sorted(totals):
        print(f'  {layer}: {totals[layer] / 1000:.1f} mm')
    ranked = sorted(nets.items(), key=lambda item: -(item[1].get('met1', 0) + item[1].get('met2', 0)))
    print(f'nets with the most wire on met1 and met2:')
    for name, layers in ranked[:args.top]:
        share = layers.get('met1', 0) + layers.get('met2', 0)
        print(f'  {name}: {share:.0f} of {sum(layers.values()):.0f} um')
    return 0


if __name__ == '__main__':
    sys.exit(main())
