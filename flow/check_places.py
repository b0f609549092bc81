#!/usr/bin/env python3
# Fixed cells of the routed layout against the final layout

import re
import sys

# A fixed cell may shift by legalization after the ECO sizes it, never by rows
LIMIT_UM = 0.5

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED|FIRM|COVER|UNPLACED)\b(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?")


def components(path):
    units = None
    cells = {}
    inside = False
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                found = COMPONENT.match(line)
                if not found:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                name, master, status, x, y = found.groups()
                place = (int(x), int(y)) if x is not None else None
                cells[name] = (master, status, place)
    if units is None or not cells:
        raise ValueError(f"{path}: no units or no components")
    return units, cells


def main(routed_path, final_path):
    units, routed = components(routed_path)
    final_units, final = components(final_path)
    if final_units != units:
        raise ValueError(f"{final_path}: {final_units} units a micron against {units}")
    fixed = {name: cell for name, cell in routed.items() if cell[1] == "FIXED"}
    if not fixed:
        raise ValueError(f"{routed_path}: no fixed cells")
    failures = []
    resized = 0
    worst = (0.0, "")
    for name, (master, _, place) in sorted(fixed.items()):
        if name not in final:
            failures.append(f"{name} is missing from the final layout")
            continue
        final_master, final_status, final_place = final[name]
        if final_status != "FIXED":
            failures.append(f"{name} is {final_status} in the final layout")
            continue
        moved = (abs(final_place[0] - place[0]) + abs(final_place[1] - place[1])) / units
        if moved > worst[0]:
            worst = (moved, name)
        if moved > LIMIT_UM:
            failures.append(f"{name} moved {moved:.3f} um")
        if final_master != master:
            resized += 1
            print(f"resized: {name} {master} -> {final_master}, moved {moved:.3f} um")
    print(f"{len(fixed)} fixed cells, {resized} resized, the farthest moved {worst[0]:.3f} um ({worst[1] or 'none'})")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} fixed cells moved or lost their fixed status")
        return 1
    print(f"pass: every fixed cell within {LIMIT_UM} um of its routed place")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_places.py ROUTED_DEF FINAL_DEF")
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
