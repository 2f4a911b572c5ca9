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


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit("check_floorplan: no units or die area in the DEF")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "rows": [], "components": [], "pins": {}, "wires": []}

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    width, height = die_x2 - die_x1, die_y2 - die_y1

    # OUTLINE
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
    expected = read_pin_file(args.pins)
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
    north = sorted(name for name, (edge, _) in placed.items() if edge == "north")
    if north:
        fail(f"the north edge holds {len(north)} pins ({' '.join(north[:5])})")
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

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
