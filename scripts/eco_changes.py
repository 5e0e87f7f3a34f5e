#!/usr/bin/env python3
"""Counts the standard cells that an ECO added, removed, resized or moved, against the database it started from"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from banned_cells import PHYSICAL_ONLY, ParseError, read_placements  # noqa: E402

BUDGET_PCT = 5.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
TAP = re.compile(r"^TAPCELL")


def kinds(placements):
    """Logic cells (with a signal pin), taps and macros by name; filler and decaps left out"""
    logic, taps, macros = {}, {}, {}
    for name, place in placements.items():
        master = place[0]
        if TAP.match(master):
            taps[name] = place
        elif PHYSICAL_ONLY.match(master):
            continue
        elif STANDARD_CELL.search(master):
            logic[name] = place
        else:
            macros[name] = place
    return logic, taps, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def", help="DEF of the closed database")
    parser.add_argument("eco_def", help="DEF of the database after the ECO")
    parser.add_argument("--max-pct", type=float, default=BUDGET_PCT, help="largest share of changed cells")
    arguments = parser.parse_args()

    try:
        start = read_placements(arguments.start_def)
        eco = read_placements(arguments.eco_def)
    except (OSError, ValueError, ParseError) as error:
        print(f"FAIL eco_changes {error}")
        return 1
    start_logic, start_taps, start_macros = kinds(start)
    eco_logic, eco_taps, eco_macros = kinds(eco)
    if not start_logic:
        print(f"FAIL eco_changes {arguments.start_def} holds no standard cell")
        return 1

    added = sorted(set(eco_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(eco_logic))
    resized, moved = [], []
    for name in sorted(set(start_logic) & set(eco_logic)):
        master, _, x, y, orientation = start_logic[name]
        new_master, _, new_x, new_y, new_orientation = eco_logic[name]
        if (x, y, orientation) != (new_x, new_y, new_orientation):
            moved.append(name)
        elif master != new_master:
            resized.append(name)
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(start_logic)

    # Taps and macros never change
    def master_and_place(place):
        return None if place is None else (place[0],) + place[2:]

    fixed_faults = []
    for label, before, after in (("tap", start_taps, eco_taps), ("macro", start_macros, eco_macros)):
        for name in sorted(set(before) | set(after)):
            if master_and_place(before.get(name)) != master_and_place(after.get(name)):
                fixed_faults.append(f"{label} {name} changed: {before.get(name)} to {after.get(name)}")

    print(f"counted: {len(start_logic)} standard cells with a signal pin in {arguments.start_def}; "
          f"{len(start_taps)} taps and {len(start_macros)} macros held unchanged; filler and decaps left out")
    print(f"added {len(added)}, removed {len(removed)}, resized (new master in place) {len(resized)}, "
          f"moved (new place, with or without a new master) {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:5]:
            print(f"  {label} {name}: {start_logic.get(name)} to {eco_logic.get(name)}")
    for fault in fixed_faults[:20]:
        print(f"  {fault}")
    ok = share <= arguments.max_pct and not fixed_faults
    print(f"{'PASS' if ok else 'FAIL'} eco_changes {changed} of {len(start_logic)} standard cells changed "
          f"({share:.2f}%), at most {arguments.max_pct:g}%; {len(fixed_faults)} taps or macros changed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
