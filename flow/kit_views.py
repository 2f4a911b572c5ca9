#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def macro_lef(text):
    # The kit's LEF states no antenna values, so the router's antenna repair
    # would leave the nets into the macro unprotected.
    out = []
    count = 0
    for line in text.splitlines():
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;")
            count += 1
    if count == 0:
        sys.exit("kit_views: no input pin found in the macro LEF")
    return "\n".join(out) + "\n", count


def macro_lib(text):
    # The 0.04 ns limit on address and mask pins is met by no cell at ss and
    # stops repair_design. The SDC sets its own limit on those pins instead.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    result, count = pattern.subn("", text)
    if count == 0:
        sys.exit("kit_views: no 0.04 ns max_transition found in the macro Liberty")
    return result, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
    lef_in = kit / "lef" / f"{MACRO}.lef"
    lib_in = kit / "lib" / f"{MACRO}_TT_1p8V_25C.lib"
    args.out.mkdir(parents=True, exist_ok=True)

    lef, pins = macro_lef(lef_in.read_text())
    (args.out / f"{MACRO}.lef").write_text(lef)
    lib, limits = macro_lib(lib_in.read_text())
    (args.out / f"{MACRO}.lib").write_text(lib)

    # A second copy under its own library name serves the fast corner, since
    # OpenSTA keeps only the first of two libraries that share a name.
    fast = lib.replace("_TT_1p8V_25C_lib", "_TT_1p8V_25C_fast_lib", 1)
    (args.out / f"{MACRO}_fast.lib").write_text(fast)
    print(f"kit_views: {pins} input pins given an antenna gate area, {limits} pin limits removed")


if __name__ == "__main__":
    main()
