#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO = 5.0
ROW_CHANNEL = 60.0
CENTRE_CLEARANCE = 120.0
CENTRE_MACROS = ("u_prior_mem.u_macro", "u_extrinsic_mem.u_macro")
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["met1", "met2", "met3", "met4", "met5"]
GRID_DIRECTION = {"met4": "vertical", "met5": "horizontal"}
CHAIN_COUNT = 8
CLOCK_PORTS = ("clk", "axi_clk", "fe_clk")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_")
LOCKUP_LATCH = re.compile(r"sky130_fd_sc_hd__dlxtn_")
SYNCHRONIZER_STAGE = re.compile(r"\.stage1(?!\w)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: no {section} section in the DEF")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        sys.exit("check_floorplan: no cell sizes in the LEF files")
    return sizes


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master, pin = words[1], None
                directions[master] = {}
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and len(words) == 2 and words[0] == "END" and words[1] == master:
                master = pin = None
    return directions


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit("check_floorplan: no units or die area in the DEF")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "rows": [], "components": [], "pins": {}, "wires": [],
              "directions": {}, "nets": []}

    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            name = item.split()[1] if len(item.split()) > 1 else item
            fail(f"component {name} is not placed")
            continue
        name, master, status, x, y, orientation = match.groups()
        design["components"].append((name.replace("\\", ""), master, status, int(x) / scale, int(y) / scale, orientation))

    for item in statements(text, "PINS"):
        name = item.split()[1].replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        design["directions"][name] = direction.group(1) if direction else "INOUT"
        if not layer or not place:
            fail(f"pin {name} is not placed")
            continue
        design["pins"][name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale,
                                use.group(1) if use else "SIGNAL")

    special = re.search(r"^SPECIALNETS\b.*?;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(\S+)\s+(\S+)\s*\S*\s*\)\s+(?:\(\s*(\S+)\s+(\S+)\s*\S*\s*\))?")
        for layer, x1, y1, x2, y2 in pattern.findall(special.group(1)):
            design["wires"].append((layer, x1, y1, x2, y2))

    for item in statements(text, "NETS"):
        connections = item.split(" + ")[0]
        design["nets"].append([(inst.replace("\\", ""), pin.replace("\\", ""))
                               for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)])
    return design


def read_pin_file(path):
    order = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            for token in row["pins"].split():
                match = re.match(r"(\w+)\[(\d+):(\d+)\]$", token)
                if match:
                    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                    step = -1 if first > last else 1
                    names = [f"{base}[{i}]" for i in range(first, last + step, step)]
                else:
                    names = [token]
                order += [(row["edge"], name) for name in names]
    return order


def read_north_pins(path):
    pins = []
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            pins.append((int(row["order"]), row["pin"], row["edge"], row["layer"], float(row["offset_um"])))
    for _, name, edge, _, _ in pins:
        if edge != "north":
            fail(f"pin {name} is listed for the {edge} edge in the north pin file")
    return sorted(pins)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlap(first, second, margin=0.0):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin
            and first[1] < second[3] + margin and second[1] < first[3] + margin)


def clock_name(clock):
    return f"{clock[0]} inverted" if clock[1] else clock[0]


def check_scan_chains(design, lef_pins):
    masters = {name: master for name, master, *_ in design["components"]}
    ports = design["directions"]
    net_of = {}
    drivers = {}
    loads = {}
    for index, connections in enumerate(design["nets"]):
        for inst, pin in connections:
            net_of[(inst, pin)] = index
            if inst == "PIN":
                direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin))
            else:
                direction = lef_pins.get(masters.get(inst), {}).get(pin)
            if direction == "OUTPUT":
                drivers.setdefault(index, []).append((inst, pin))
            elif direction == "INPUT":
                loads.setdefault(index, []).append((inst, pin))

    # CELL KINDS
    repeaters = {}
    for master, pins in lef_pins.items():
        inputs = sorted(pin for pin, direction in pins.items() if direction == "INPUT")
        outputs = sorted(pin for pin, direction in pins.items() if direction == "OUTPUT")
        if inputs == ["A"] and outputs in (["X"], ["Y"]):
            repeaters[master] = outputs[0] == "Y"
    flops = {name for name, master in masters.items() if "SCD" in lef_pins.get(master, {})}
    latches = {name for name, master in masters.items() if name.startswith("scan_lockup_") and LOCKUP_LATCH.match(master)}

    # CLOCK TRACE
    clock_cache = {}

    def trace_clock(start):
        if start in clock_cache:
            return clock_cache[start]
        net, inverted, seen = start, False, set()
        result = None
        while result is None:
            sources = drivers.get(net, [])
            if net is None or net in seen or len(sources) != 1:
                result = "an undriven or looped clock net"
                break
            seen.add(net)
            inst, pin = sources[0]
            master = masters.get(inst)
            if inst == "PIN":
                result = (pin, inverted) if pin in CLOCK_PORTS else f"port {pin}"
            elif master in repeaters:
                inverted ^= repeaters[master]
                net = net_of.get((inst, "A"))
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = net_of.get((inst, "CLK"))
            else:
                result = f"{inst} ({master} {pin})"
        clock_cache[start] = result
        return result

    reported = set()

    def clock_of(element):
        net = net_of.get((element, "GATE_N" if element in latches else "CLK"))
        result = trace_clock(net)
        if isinstance(result, str):
            if net not in reported:
                reported.add(net)
                fail(f"clock of {element} traces to {result}, not to {', '.join(CLOCK_PORTS)}")
            return None
        return result

    # CHAIN TRACE
    # A search from a chain net through buffers and inverters. Only scan data
    # pins, lockup latch inputs and scan outputs end a branch, so the flop's
    # functional loads are passed over.
    def next_elements(start):
        found = []
        pending = [(start, 0)]
        seen = {start}
        while pending:
            net, inversions = pending.pop()
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((pin, inversions))
                elif (pin == "SCD" and inst in flops) or (pin == "D" and inst in latches):
                    found.append((inst, inversions))
                elif masters.get(inst) in repeaters and pin == "A":
                    output = net_of.get((inst, "Y" if repeaters[masters[inst]] else "X"))
                    if output is not None and output not in seen:
                        seen.add(output)
                        pending.append((output, inversions + repeaters[masters[inst]]))
        return found

    inputs = sorted((name for name in ports if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda n: int(n[8:-1]))
    outputs = [name for name in ports if re.fullmatch(r"scan_out\[\d+\]", name)]
    if len(inputs) != CHAIN_COUNT or len(outputs) != CHAIN_COUNT:
        fail(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, not {CHAIN_COUNT} of each")

    owner = {}
    lengths = []
    for port in inputs:
        chain = port[8:-1]
        elements = []
        ending = None
        net = net_of.get(("PIN", port))
        while ending is None:
            found = next_elements(net)
            here = elements[-1] if elements else port
            if len(found) != 1:
                ending = "cut"
                if found:
                    fail(f"chain {chain} forks after {here} into {' '.join(name for name, _ in found[:3])}")
                else:
                    fail(f"chain {chain} is cut after {here}")
                break
            # Inverters must pair up within one hop. A single one would load the
            # flops behind it with complemented data, which neither the flush
            # bench nor the patterns allow for.
            name, inversions = found[0]
            if inversions % 2:
                fail(f"chain {chain} inverts the data between {here} and {name}")
            if name.startswith("scan_out["):
                ending = name
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {name}")
                break
            if name in owner:
                ending = "cut"
                fail(f"chain {chain} reaches {name} a second time" if owner[name] == chain
                     else f"{name} is on chain {owner[name]} and on chain {chain}")
                break
            owner[name] = chain
            elements.append(name)
            net = net_of.get((name, "Q"))

        # CLOCKS AND LOCKUP LATCHES
        clocks = []
        chain_latches = []
        ahead = None
        latched = False
        for element in elements:
            clock = clock_of(element)
            if element in latches:
                chain_latches.append(element)
                if ahead is None:
                    fail(f"lockup latch {element} has no flop ahead of it on chain {chain}")
                elif clock and ahead[1] and clock != ahead[1]:
                    fail(f"lockup latch {element} runs on {clock_name(clock)}, not on {clock_name(ahead[1])} of {ahead[0]} ahead of it")
                if ahead and SYNCHRONIZER_STAGE.search(ahead[0]):
                    fail(f"synchronizer stage {ahead[0]} drives lockup latch {element}")
                latched = True
                continue
            if clock and (not clocks or clocks[-1] != clock):
                if clocks and not latched:
                    fail(f"chain {chain} goes from {clock_name(clocks[-1])} at {ahead[0]} to {clock_name(clock)} at {element} "
                         f"without a lockup latch")
                clocks.append(clock)
            ahead = (element, clock)
            latched = False

        flop_count = sum(element in flops for element in elements)
        if ending != "cut":
            lengths.append(flop_count)
            if ahead and SYNCHRONIZER_STAGE.search(ahead[0]):
                fail(f"chain {chain} ends on synchronizer stage {ahead[0]}")
        names = " ".join(chain_latches) if chain_latches else "none"
        print(f"chain {chain}: {flop_count} flops, clocks {' > '.join(clock_name(c) for c in clocks) or 'none'}, "
              f"lockup latches {names}")

    # COVERAGE AND BALANCE
    missing = sorted(flops - set(owner))
    if missing:
        fail(f"{len(missing)} scan flops are on no chain ({' '.join(missing[:3])})")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths run from {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--north-pins", help="pin file of the ECO revision, whose pins alone may stand on the north edge")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen outline in um, which the die must match to the database unit")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    lef_pins = read_lef_pins(args.lef)
    design = read_def(args.def_file)
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    width, height = die_x2 - die_x1, die_y2 - die_y1

    # OUTLINE
    if args.die and (abs(width - args.die[0]) > 0.0005 or abs(height - args.die[1]) > 0.0005):
        fail(f"die is {width:.3f} x {height:.3f} um and not the frozen outline {args.die[0]:.3f} x {args.die[1]:.3f} um")
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        fail(f"die is {width:.1f} x {height:.1f} um, {width / height:.3f}:1 and not {ASPECT}:1")
    if not design["rows"]:
        fail("the DEF has no rows")
        return
    row_height = 2.72
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # UTILIZATION
    macros = []
    cells = []
    used = 0.0
    unknown = set()
    for name, master, status, x, y, orientation in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if master.startswith("sky130_fd_sc_hd__fill") or master.startswith("sky130_fd_sc_hd__decap"):
            continue
        used += w * h
        if master.startswith("sky130_sram"):
            macros.append((name, box, orientation, status))
        else:
            cells.append((name, box))
    if unknown:
        fail(f"no LEF size for {' '.join(sorted(unknown))}")
    utilization = 100.0 * used / core_area
    print(f"check_floorplan: die {width:.1f} x {height:.1f} um, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"utilization {utilization:.1f}%, {len(macros)} macros, {len(cells)} cells")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {UTILIZATION}%")

    # MACROS
    if len(macros) != 10:
        fail(f"{len(macros)} SRAM macros, not 10")
    for name, box, orientation, status in macros:
        if ORIENTATIONS.get(orientation) not in ("R0", "MX"):
            fail(f"macro {name} is placed {ORIENTATIONS.get(orientation, orientation)}, not R0 or MX")
        if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            fail(f"macro {name} leaves the core")
    for index, (name, box, _, _) in enumerate(macros):
        for other, other_box, _, _ in macros[index + 1:]:
            gap_x = max(other_box[0] - box[2], box[0] - other_box[2])
            gap_y = max(other_box[1] - box[3], box[1] - other_box[3])
            if gap_x < ROW_CHANNEL and gap_y < ROW_CHANNEL:
                fail(f"macros {name} and {other} are {max(gap_x, gap_y):.1f} um apart, under {ROW_CHANNEL:.0f} um")
            if name in CENTRE_MACROS or other in CENTRE_MACROS:
                if gap_x < 0 and gap_y < CENTRE_CLEARANCE:
                    fail(f"macros {name} and {other} leave {gap_y:.1f} um above or below, under {CENTRE_CLEARANCE:.0f} um")

    # KEEP-OUTS
    crowded = [(cell, macro) for macro, box, _, _ in macros for cell, cell_box in cells if overlap(cell_box, box, HALO)]
    for cell, macro in crowded[:10]:
        print(f"cell {cell} lies within {HALO} um of macro {macro}")
    if crowded:
        fail(f"{len(crowded)} cells lie within the {HALO} um keep-out of a macro")

    # PINS
    # The ECO revision moves the pins of its own pin file to the north edge,
    # in that file's order and at its offsets. Every other pin keeps its edge.
    expected = read_pin_file(args.pins)
    north_pins = read_north_pins(args.north_pins) if args.north_pins else []
    moved = {name for _, name, _, _, _ in north_pins}
    expected = [(edge, name) for edge, name in expected if name not in moved]
    expected += [("north", name) for _, name, _, _, _ in north_pins]
    tolerance = 1.0
    placed = {}
    for name, (layer, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if layer not in LAYERS:
            fail(f"pin {name} is on {layer}")
        if abs(y - die_y2) < tolerance:
            edge, along = "north", x
        elif abs(y - die_y1) < tolerance:
            edge, along = "south", x
        elif abs(x - die_x1) < tolerance:
            edge, along = "west", -y
        elif abs(x - die_x2) < tolerance:
            edge, along = "east", -y
        else:
            fail(f"pin {name} is not on the die edge")
            continue
        placed[name] = (edge, along)
    north = sorted(name for name, (edge, _) in placed.items() if edge == "north" and name not in moved)
    if north:
        fail(f"the north edge holds {len(north)} pins ({' '.join(north[:5])})")
    for _, name, _, layer, offset in north_pins:
        if name in placed and placed[name][0] == "north":
            if abs(placed[name][1] - offset) > tolerance:
                fail(f"pin {name} is at {placed[name][1]:.3f} um on the north edge, not at {offset:.3f} um")
            if design["pins"][name][0] != layer:
                fail(f"pin {name} is on {design['pins'][name][0]}, not on {layer}")
    listed = {name for _, name in expected}
    for name in sorted(set(placed) - listed):
        fail(f"pin {name} is not in the pin file")
    for edge_name in ("west", "east", "south", "north"):
        names = [name for edge, name in expected if edge == edge_name]
        for name in names:
            if name not in placed:
                fail(f"pin {name} is missing")
            elif placed[name][0] != edge_name:
                fail(f"pin {name} is on the {placed[name][0]} edge, not the {edge_name} edge")
        present = [name for name in names if name in placed and placed[name][0] == edge_name]
        along = [placed[name][1] for name in present]
        for first, second, a, b in zip(present, present[1:], along, along[1:]):
            if b <= a:
                fail(f"pins {first} and {second} are out of order on the {edge_name} edge")
                break

    # ROUTING LAYERS
    settings = read_settings(args.config)
    if settings.get("MIN_ROUTING_LAYER") != "met1" or settings.get("MAX_ROUTING_LAYER") != "met5":
        fail(f"routing layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not met1 to met5")
    for layer, x1, y1, x2, y2 in design["wires"]:
        if layer not in LAYERS:
            fail(f"supply wiring on {layer}")
            break
        if layer in GRID_DIRECTION and x2:
            direction = "vertical" if x2 == "*" or x2 == x1 else "horizontal"
            if direction != GRID_DIRECTION[layer]:
                fail(f"{layer} supply strap at ({x1} {y1}) runs {direction}")
                break

    # SCAN CHAINS
    check_scan_chains(design, lef_pins)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
