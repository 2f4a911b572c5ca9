#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CELLS = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$")
failures = []


def fail(message):
    failures.append(message)
    print(f"check_eco_sdc: FAIL {message}")


# OpenSTA resolves the SDC's variables, sources and reference pins, and
# write_sdc gives every port delay on a line of its own form.
def written_sdc(odb, sdc, work, pdk_root):
    written = work / "written.sdc"
    script = work / "read.tcl"
    script.write_text(
        f"read_liberty {pdk_root}/{CELLS}\n"
        f"read_liberty {SRAM}\n"
        f"read_db {odb}\n"
        f"read_sdc {sdc}\n"
        f"write_sdc -no_timestamp {written}\n"
        "foreach port [get_ports *] { puts \"PORT [get_full_name $port] [get_property $port direction]\" }\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1200)
    (work / "read.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not written.is_file():
        sys.exit(f"check_eco_sdc: FAIL openroad could not read {sdc} (see {work / 'read.log'})")
    ports = dict(re.findall(r"^PORT (\S+) (\w+)$", result.stdout, re.M))
    return written.read_text(), ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/eco/results/6_final.odb")
    parser.add_argument("--ports", default="dec_*")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--delay", type=float, default=7.0, help="least -max delay in ns, in and out")
    parser.add_argument("--pdk-root", default="/opt/pdk")
    parser.add_argument("sdc")
    args = parser.parse_args()
    args.odb = str(Path(args.odb).resolve())
    args.sdc = str(Path(args.sdc).resolve())
    os.chdir(Path(__file__).resolve().parent.parent)

    for path in (args.odb, args.sdc, SRAM, f"{args.pdk_root}/{CELLS}"):
        if not Path(path).is_file():
            sys.exit(f"check_eco_sdc: FAIL {path} missing")

    with tempfile.TemporaryDirectory(prefix="check_eco_sdc_") as folder:
        text, ports = written_sdc(Path(args.odb).resolve(), args.sdc, Path(folder), args.pdk_root)

    # DELAYS BY PORT
    delays = {}
    for line in text.splitlines():
        match = DELAY.match(line.strip())
        if not match:
            continue
        kind, value, options, braced, bare = match.groups()
        names = braced if braced is not None else bare
        clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", options)
        sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
        for name in names.split():
            for side in sides:
                delays.setdefault((name, kind, side), []).append((float(value), clock.group(1) if clock else None))

    # BUDGETS
    chosen = sorted(name for name in ports if fnmatch.fnmatchcase(name, args.ports))
    if not chosen:
        fail(f"no port matches {args.ports}")
    for name in chosen:
        kind = {"input": "input", "output": "output"}.get(ports[name])
        if kind is None:
            fail(f"port {name} is {ports[name]}")
            continue
        for side in ("max", "min"):
            values = [value for value, clock in delays.get((name, kind, side), []) if clock == args.clock]
            if not values:
                fail(f"{name} has no {kind} delay -{side} on {args.clock}")
            elif side == "max" and min(values) < args.delay - 1e-6:
                fail(f"{name} has an {kind} delay -max of {min(values):.3f} ns, under {args.delay:.3f} ns")
            elif side == "min" and max(values) > 1e-6:
                fail(f"{name} has an {kind} delay -min of {max(values):.3f} ns, over 0")

    if failures:
        print(f"check_eco_sdc: {len(failures)} failed in {args.sdc}")
        sys.exit(1)
    print(f"check_eco_sdc: passed, {len(chosen)} ports at {args.delay:.3f} ns on {args.clock} in {args.sdc}")


if __name__ == "__main__":
    main()
