#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# TARGETS
UTILIZATION = 0.46          # cells, taps and macros over the core
UTILIZATION_SPAN = 0.01     # a frozen core may run this much over
ASPECT = 1.6                # die width over die height
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CORE_MARGIN_X = 22 * SITE_WIDTH
CORE_MARGIN_Y = 4 * ROW_HEIGHT
TAP_SHARE = 0.46 / 28.0     # one 0.46 um tap every 28 um of each row

# Port buffering and repair added about a fifth to the cell area of the first
# full netlist by the end of placement, so the outline allows for it.
REPAIR_ALLOWANCE = 0.20

# MACRO ARRANGEMENT
ROW_START = 50.0            # west edge of the core to the first sample macro
ROW_CHANNEL = 60.0          # between sample macros
STRIP_HEIGHT = 300.0        # north and south strips, nominal
STRIP_MIN = 200.0
CENTRE_CLEARANCE = 120.0    # above and below the prior and extrinsic macros
CENTRE_CHANNEL = 60.0       # between the prior and extrinsic macros
EAST_STRIP_MIN = 120.0
HALO = 5.0                  # rows are cut this far around each macro

# A macro whose top edge lies 0.8 um above a multiple of 6.9 um routed
# cleanly on sky130hd, while other offsets overflowed at its pins.
TOP_EDGE_GRID = 6.9
TOP_EDGE_OFFSET = 0.8

# PINS
PIN_PITCH_MAX = 10.0
CORNER_CLEARANCE = 50.0
PIN_LAYER = {"west": "met3", "east": "met3", "south": "met2", "north": "met2"}


def fail(message):
    sys.exit(f"floorplan: {message}")


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_near(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def top_edge_below(value):
    return snap_down(value - TOP_EDGE_OFFSET, TOP_EDGE_GRID) + TOP_EDGE_OFFSET


def scan_master(db, master):
    # Area of the scan flop that scan_replace will swap in.
    name = master.getName()
    match = re.match(r"(sky130_fd_sc_hd__)(e?df\w+?)_(\d+)$", name)
    if not match:
        return master
    prefix, family, drive = match.groups()
    for lib in db.getLibs():
        found = lib.findMaster(f"{prefix}s{family}_{drive}")
        if found:
            return found
    return master


def cell_areas(db, block, dbu):
    cells = 0.0
    scan = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            macros.append(inst)
            continue
        cells += area
        swap = scan_master(db, master)
        if swap is not master:
            scan += swap.getWidth() * swap.getHeight() / dbu**2 - area
    return cells, scan, macros


def solve_core(stdcell_area, macro_area):
    core_area = (stdcell_area + macro_area) / UTILIZATION
    for _ in range(30):
        taps = TAP_SHARE * (core_area - macro_area)
        core_area = (stdcell_area + taps + macro_area) / UTILIZATION
    taps = TAP_SHARE * (core_area - macro_area)

    # Die width over die height is the aspect ratio, margins included.
    mx, my = CORE_MARGIN_X, CORE_MARGIN_Y
    a = ASPECT
    b = 2 * my * a - 2 * mx
    core_height = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
    core_width = core_area / core_height
    core_width = snap_near(core_width, SITE_WIDTH)
    core_height = snap_near(core_height, ROW_HEIGHT)
    return core_width, core_height, taps


def macro_kind(name):
    clean = name.replace("\\", "")
    match = re.match(r"g_bank\[(\d)\]\.g_channel\[(\d)\]\.g_half\[(\d)\]\.u_mem\.u_macro$", clean)
    if match:
        return ("sample",) + tuple(int(v) for v in match.groups())
    if clean == "u_prior_mem.u_macro":
        return ("prior",)
    if clean == "u_extrinsic_mem.u_macro":
        return ("extrinsic",)
    return None


def place_macros(macros, core, macro_width, macro_height):
    lx, ly, ux, uy = core
    height = uy - ly
    centre_min = macro_height + 2 * CENTRE_CLEARANCE
    centre = max(centre_min, height - 2 * macro_height - 2 * STRIP_HEIGHT)
    strip = (height - 2 * macro_height - centre) / 2
    if strip < STRIP_MIN:
        fail(f"core height {height:.1f} um leaves {strip:.1f} um strips, under {STRIP_MIN:.0f} um")

    north_top = top_edge_below(uy - strip)
    south_top = top_edge_below(ly + strip + macro_height)
    north_y = north_top - macro_height
    south_y = south_top - macro_height

    band_low = south_top
    band_high = north_y
    centre_top = top_edge_below((band_low + band_high + macro_height) / 2)
    centre_y = centre_top - macro_height
    above = band_high - centre_top
    below = centre_y - band_low
    if min(above, below) < CENTRE_CLEARANCE:
        fail(f"prior and extrinsic macros get {below:.1f} um below and {above:.1f} um above, "
             f"under {CENTRE_CLEARANCE:.0f} um")

    pitch = math.ceil((macro_width + ROW_CHANNEL) / SITE_WIDTH - 1e-9) * SITE_WIDTH
    first = snap_near(lx + ROW_START, SITE_WIDTH, lx)
    row_x = [first + k * pitch for k in range(4)]
    row_end = row_x[3] + macro_width
    extrinsic_x = row_x[3]
    prior_x = extrinsic_x - math.ceil((macro_width + CENTRE_CHANNEL) / SITE_WIDTH - 1e-9) * SITE_WIDTH
    east_strip = ux - row_end
    if east_strip < EAST_STRIP_MIN:
        fail(f"east strip of {east_strip:.1f} um, under {EAST_STRIP_MIN:.0f} um: the rows do not fit")

    # Sample macros go west to east by bank and half, so that a bank's two
    # halves stand side by side. RHCP (channel 0) is the north row.
    placements = []
    for inst in macros:
        kind = macro_kind(inst.getName())
        if kind is None:
            fail(f"no place for macro {inst.getName()}")
        if kind[0] == "sample":
            _, bank, channel, half = kind
            column = 2 * bank + half
            if channel == 0:
                placements.append((inst.getName(), row_x[column], north_y, "MX"))
            else:
                placements.append((inst.getName(), row_x[column], south_y, "R0"))
        elif kind[0] == "prior":
            placements.append((inst.getName(), prior_x, centre_y, "MX"))
        else:
            placements.append((inst.getName(), extrinsic_x, centre_y, "R0"))
    if len(placements) != 10:
        fail(f"expected 10 SRAM macros, found {len(placements)}")

    geometry = {
        "strip_um": strip,
        "central_band_um": band_high - band_low,
        "north_row_y": north_y,
        "south_row_y": south_y,
        "centre_y": centre_y,
        "row_x": row_x,
        "row_end_x": row_end,
        "prior_x": prior_x,
        "extrinsic_x": extrinsic_x,
        "east_strip_um": east_strip,
        "clearance_above_um": above,
        "clearance_below_um": below,
    }
    return placements, geometry


def channels(geometry, macro_width, macro_height):
    # Soft blockages keep logic out of the channels between macros, whose
    # mouths otherwise overflow in global routing. Repair buffers may still
    # go there.
    boxes = []
    for y in (geometry["north_row_y"], geometry["south_row_y"]):
        for k in range(3):
            x1 = geometry["row_x"][k] + macro_width + HALO
            x2 = geometry["row_x"][k + 1] - HALO
            boxes.append((x1, y, x2, y + macro_height))
    x1 = geometry["prior_x"] + macro_width + HALO
    x2 = geometry["extrinsic_x"] - HALO
    y = geometry["centre_y"]
    boxes.append((x1, y, x2, y + macro_height))
    return boxes


def expand_pins(text):
    names = []
    for token in text.split():
        match = re.match(r"(\w+)\[(\d+):(\d+)\]$", token)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if first > last else 1
            names += [f"{base}[{i}]" for i in range(first, last + step, step)]
        else:
            names.append(token)
    return names


def zones(die, core, geometry, macro_height):
    width, height = die
    lx, ly, ux, uy = core
    north_y = geometry["north_row_y"]
    south_top = geometry["south_row_y"] + macro_height
    middle = width / 2
    return {
        "west": {
            "north_strip": (uy, north_y + macro_height),
            "central_band": (north_y, south_top),
            "south_strip": (geometry["south_row_y"], ly),
        },
        "east": {
            "upper": (height - CORNER_CLEARANCE, north_y),
        },
        "south": {
            "west": (lx + ROW_START, middle - 40.0),
            "middle": (middle - 20.0, middle + 20.0),
            "east": (middle + 40.0, ux - CORNER_CLEARANCE),
        },
    }


def place_pins(rows, spans, tech, block, dbu):
    # Pins run top to bottom on the west and east edges and west to east on
    # the south edge, in the file's order, centred in their zone.
    ports = {bterm.getName() for bterm in block.getBTerms()}
    groups = {}
    seen = set()
    for row in rows:
        edge, zone = row["edge"], row["zone"]
        if edge not in spans:
            fail(f"no pins may go on the {edge} edge")
        if zone not in spans[edge]:
            fail(f"unknown zone {zone} on the {edge} edge")
        for name in expand_pins(row["pins"]):
            if name not in ports:
                fail(f"pin {name} is not a port of the design")
            if name in seen:
                fail(f"pin {name} is listed twice")
            seen.add(name)
            groups.setdefault((edge, zone), []).append(name)
    missing = sorted(ports - seen)
    if missing:
        fail(f"ports without a place in the pin file: {' '.join(missing[:8])}")

    locations = {}
    for (edge, zone), names in groups.items():
        start, end = spans[edge][zone]
        layer = tech.findLayer(PIN_LAYER[edge])
        pitch = layer.getPitch() / dbu
        offset = layer.getOffset() / dbu
        span = abs(end - start)
        step = min(span / max(len(names), 1), PIN_PITCH_MAX)
        step = max(snap_down(step, pitch), pitch)
        if step * (len(names) - 1) > span:
            fail(f"{len(names)} pins do not fit the {span:.0f} um of zone {zone} on the {edge} edge")
        direction = 1 if end > start else -1
        first = (start + end) / 2 - direction * step * (len(names) - 1) / 2
        for index, name in enumerate(names):
            along = snap_near(first + direction * index * step, pitch, offset)
            locations[name] = (edge, along)
    return locations


def pin_commands(locations, die):
    width, height = die
    commands = []
    for name, (edge, along) in locations.items():
        layer = PIN_LAYER[edge]
        if edge == "west":
            x, y, size = 0.0, along, (1.0, 0.3)
        elif edge == "east":
            x, y, size = width, along, (1.0, 0.3)
        else:
            x, y, size = along, 0.0, (0.14, 1.0)
        commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                        f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--pins", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--assume-cell-area", type=float,
                        help="standard-cell area in um2 to size the outline by, in place of the netlist's")
    parser.add_argument("--core-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="core width and height in um, frozen with the RTL, in place of a size from the netlist")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()

    # AREA
    cells, scan, macros = cell_areas(db, block, dbu)
    sram = [inst for inst in macros if inst.getMaster().getName() == SRAM]
    if len(sram) != len(macros):
        fail("the netlist holds a macro other than the SRAM")
    if not sram:
        fail("the netlist holds no SRAM macro")
    macro_width = sram[0].getMaster().getWidth() / dbu
    macro_height = sram[0].getMaster().getHeight() / dbu
    macro_area = len(sram) * macro_width * macro_height
    stdcells = cells + scan
    repair = REPAIR_ALLOWANCE * stdcells
    if args.assume_cell_area:
        print(f"floorplan: netlist cells {cells:.0f} um2, sized for an assumed {args.assume_cell_area:.0f} um2")
        stdcells = args.assume_cell_area
        repair = 0.0

    # OUTLINE
    core_width, core_height, taps = solve_core(stdcells + repair, macro_area)
    if args.core_size:
        sized = core_width * core_height
        core_width, core_height = args.core_size
        taps = TAP_SHARE * (core_width * core_height - macro_area)
        print(f"floorplan: frozen core {core_width:.2f} x {core_height:.2f} um, "
              f"{100 * (core_width * core_height / sized - 1):+.2f}% of the core sized from the netlist")
    lx, ly = CORE_MARGIN_X, CORE_MARGIN_Y
    core = (lx, ly, lx + core_width, ly + core_height)
    die = (core_width + 2 * CORE_MARGIN_X, core_height + 2 * CORE_MARGIN_Y)
    utilization = (stdcells + repair + taps + macro_area) / (core_width * core_height)

    # A frozen core that the netlist has outgrown by more than a point of
    # utilization no longer meets the target, and the outline must be set again.
    if utilization > UTILIZATION + UTILIZATION_SPAN:
        fail(f"utilization {100 * utilization:.2f}% in the frozen core, over "
             f"{100 * (UTILIZATION + UTILIZATION_SPAN):.0f}%")

    # MACROS AND PINS
    placements, geometry = place_macros(sram, core, macro_width, macro_height)
    blockages = channels(geometry, macro_width, macro_height)
    with args.pins.open() as handle:
        rows = list(csv.DictReader(handle))
    spans = zones(die, core, geometry, macro_height)
    locations = place_pins(rows, spans, tech, block, dbu)

    # OUTPUT
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {die[0]:.2f} {die[1]:.2f}\n"
        f"export CORE_AREA = {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}\n"
        f"export MACRO_ROW_HALO = {HALO}\n")

    lines = ["set block [ord::get_db_block]", ""]
    for name, x, y, orientation in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
        lines.append(f"[$block findInst {{{name}}}] setPlacementStatus FIRM")
    lines.append("")
    dbu_of = lambda value: int(round(value * dbu))
    for x1, y1, x2, y2 in blockages:
        lines.append(f"[odb::dbBlockage_create $block {dbu_of(x1)} {dbu_of(y1)} {dbu_of(x2)} {dbu_of(y2)}] setSoft")
    (args.out / "macros.tcl").write_text("\n".join(lines) + "\n")

    (args.out / "pins.tcl").write_text("\n".join(pin_commands(locations, die)) + "\n")

    plan = {
        "die_um": die,
        "core_um": core,
        "stdcell_area_um2": stdcells,
        "scan_area_um2": scan,
        "repair_area_um2": repair,
        "tap_area_um2": taps,
        "macro_area_um2": macro_area,
        "utilization": utilization,
        "halo_um": HALO,
        "macros": [{"name": n, "x": x, "y": y, "orientation": o} for n, x, y, o in placements],
        "channels": blockages,
        "pins": {name: [edge, along] for name, (edge, along) in locations.items()},
        **geometry,
    }
    (args.out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")

    # SUMMARY
    print(f"floorplan: cells {stdcells:.0f} um2 (scan {scan:.0f}) and {repair:.0f} um2 for repair, "
          f"taps {taps:.0f} um2, macros {macro_area:.0f} um2")
    print(f"floorplan: die {die[0]:.2f} x {die[1]:.2f} um ({die[0] * die[1] / 1e6:.3f} mm2), "
          f"core {core_width:.2f} x {core_height:.2f} um ({core_width * core_height / 1e6:.3f} mm2), "
          f"utilization {100 * utilization:.1f}%")
    print(f"floorplan: strips {geometry['strip_um']:.1f} um, central band {geometry['central_band_um']:.1f} um, "
          f"clearance {geometry['clearance_below_um']:.1f} below and {geometry['clearance_above_um']:.1f} above")
    print(f"floorplan: rows end at x = {geometry['row_end_x']:.1f} um, width margin (east strip) "
          f"{geometry['east_strip_um']:.1f} um")


if __name__ == "__main__":
    main()
