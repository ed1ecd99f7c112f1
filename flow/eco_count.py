#!/usr/bin/env python3
"""Count the cells that an ECO added, removed, resized and moved against its base DEF."""

import argparse
import os
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(text):
    print(f"eco count: FAIL, {text}")
    sys.exit(1)


def components(path):
    """Cells of a DEF by name: master, x, y and orientation."""
    cells = {}
    declared = None
    try:
        with open(path) as handle:
            inside = False
            statement = ""
            for line in handle:
                if not inside:
                    match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                    if match:
                        declared = int(match.group(1))
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                match = COMPONENT.match(statement.strip())
                statement = ""
                if not match:
                    fail(f"cannot read a component of {path}")
                name, master, rest = match.groups()
                place = PLACEMENT.search(rest)
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                cells[name] = (master, location)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if declared != len(cells):
        fail(f"{path} declares {declared} components and holds {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--limit", type=int, required=True, help="most cells of the base that may move")
    parser.add_argument("--fill", default=os.environ.get("FILL_CELLS", ""),
                        help="fill cell masters, left out of the counts")
    parser.add_argument("--list", help="file for the names of every cell counted")
    options = parser.parse_args()

    fill = set(options.fill.split())
    if not fill:
        fail("no fill cells named (FILL_CELLS)")
    base = {name: cell for name, cell in components(options.base).items() if cell[0] not in fill}
    eco = {name: cell for name, cell in components(options.eco).items() if cell[0] not in fill}

    added = sorted(name for name in eco if name not in base)
    removed = sorted(name for name in base if name not in eco)
    kept = [name for name in base if name in eco]
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1] != eco[name][1])

    if options.list:
        with open(options.list, "w") as out:
            for kind, names, source in (("added", added, eco), ("removed", removed, base),
                                        ("resized", resized, eco), ("moved", moved, eco)):
                for name in names:
                    detail = source[name][0]
                    if kind == "resized":
                        detail = f"{base[name][0]} {eco[name][0]}"
                    elif kind == "moved":
                        detail = f"{base[name][1]} {eco[name][1]}"
                    out.write(f"{kind} {name} {detail}\n")

    print(f"eco count: {len(added)} added, {len(removed)} removed, {len(resized)} resized "
          f"of {len(base)} cells, fill left out")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            more = f" and {len(names) - 5} more" if len(names) > 5 else ""
            print(f"eco count: {kind} {' '.join(names[:5])}{more}")
    print(f"eco count: {len(moved)} moved of {len(kept)} kept cells, at most {options.limit}")
    if len(moved) > options.limit:
        print(f"eco count: FAIL, {len(moved)} cells of the base moved")
        sys.exit(1)
    print("eco count: pass")


if __name__ == "__main__":
    main()
