#!/usr/bin/env python3
import re
import sys
from pathlib import Path

report = Path(sys.argv[1]).read_text()
cells = re.findall(r"^\s*(\d+)\s+[\d.E+-]*\s*cells\s*$", report, re.M)
area = re.findall(r"Chip area for (?:top )?module .*?:\s*([\d.]+)", report)
if not cells or not area:
    sys.exit(f"cell_count: no cell count or area in {sys.argv[1]}")
print(f"synthesis: {cells[-1]} cells, {float(area[-1]):.0f} um2 with macros")
