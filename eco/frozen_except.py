#!/usr/bin/env python3
import re
import sys
from pathlib import Path

BEGIN = "    # MOVED CELLS"
END = "]"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_except.py CHANGES_TXT ECO_TOML")
    changes, config = Path(sys.argv[1]), Path(sys.argv[2])
    lines = changes.read_text().splitlines()
    if not lines or not lines[0].startswith("base "):
        sys.exit(f"frozen_except: {changes} has no summary line")
    moved = []
    for line in lines[1:]:
        match = re.fullmatch(r"(added|moved|resized|removed) (\S+)", line)
        if not match:
            sys.exit(f"frozen_except: unparsed line in {changes}: {line!r}")
        if match.group(1) == "moved":
            moved.append(match.group(2))
        elif match.group(1) == "removed":
            sys.exit(f"frozen_except: the ECO removed {match.group(2)}, which the frozen table does not allow for")

    text = config.read_text()
    start = text.find(BEGIN)
    if start < 0:
        sys.exit(f"frozen_except: no '{BEGIN.strip()}' line in {config}")
    stop = text.find(END, start)
    entries = [f'{BEGIN}, written by eco/frozen_except.py from the ECO\'s change report\n']
    entries += [f'    "{name}",\n' for name in sorted(moved)]
    config.write_text(text[:start] + "".join(entries) + text[stop:])
    print(f"frozen_except: {len(moved)} moved cells listed in {config}")


if __name__ == "__main__":
    main()
