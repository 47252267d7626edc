#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_count.py
# ECO changes of a routed level against its start
# ---------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys

# Instances are cells and macros; fill, decap and taps are not counted
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\(\s*[^\s\d*+-]\S*\s+\S+\s*\)")


def sections(path):
    """Die area, component records, and a digest of the pin and supply sections."""
    die = None
    components = {}
    digests = {"PINS": hashlib.sha256(), "SPECIALNETS": hashlib.sha256()}
    section = None
    record = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                die = stripped
                continue
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
            if match:
                section = match.group(1)
                continue
            if stripped.startswith("END ") and stripped[4:] == section:
                section = None
                continue
            if section == "SPECIALNETS":
                # The grid's wires count, not the cells that join it
                digests[section].update(CONNECTION.sub("", stripped).encode())
            elif section in digests:
                digests[section].update(stripped.encode())
            elif section == "COMPONENTS":
                record += " " + stripped
                if stripped.endswith(";"):
                    add_component(components, record, path)
                    record = ""
    if die is None or not components:
        sys.exit(f"error: {path}: no die area or no components")
    return die, components, {name: digest.hexdigest() for name, digest in digests.items()}


def add_component(components, record, path):
    match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*);$", record)
    if not match:
        sys.exit(f"error: {path}: unread component record: {record.strip()[:120]}")
    name, master, rest = match.groups()
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
    if not place:
        sys.exit(f"error: {path}: component {name} is not placed")
    components[name] = (master, place.group(2), place.group(3), place.group(4))


def is_macro(master):
    return not FLAVOUR.search(master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the A-stepping layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--limit-pct", type=float, default=4.0)
    args = parser.parse_args()

    start_die, start, start_digest = sections(args.start)
    final_die, final, final_digest = sections(args.final)
    start_cells = {name: record for name, record in start.items() if not FILL.match(record[0])}
    final_cells = {name: record for name, record in final.items() if not FILL.match(record[0])}

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized, swapped, moved = [], [], []
    for name in sorted(set(start_cells) & set(final_cells)):
        start_master, *start_place = start_cells[name]
        final_master, *final_place = final_cells[name]
        if start_master != final_master:
            if FLAVOUR.sub("", start_master) == FLAVOUR.sub("", final_master):
                swapped.append(name)
            else:
                resized.append(name)
        if start_place != final_place:
            moved.append(name)

    changed = set(added) | set(removed) | set(resized) | set(swapped) | set(moved)
    limit = args.limit_pct * len(start_cells) / 100.0
    share = 100.0 * len(changed) / len(start_cells)

    failures = []
    if len(changed) > limit:
        failures.append(f"{len(changed)} changed instances, over {args.limit_pct:g}% ({limit:.0f})")
    if start_die != final_die:
        failures.append("outline changed")
    for section, label in (("PINS", "pins"), ("SPECIALNETS", "power grid")):
        if start_digest[section] != final_digest[section]:
            failures.append(f"{label} changed")
    macros_moved = [name for name in changed if name in start_cells and is_macro(start_cells[name][0])]
    if macros_moved:
        failures.append(f"macros changed: {' '.join(sorted(macros_moved))}")

    print(f"{'level':<14}{'instances':>10}{'added':>8}{'resized':>9}{'swapped':>9}{'moved':>7}"
          f"{'removed':>9}{'changed':>9}{'share':>8}{'limit':>8}")
    print(f"{args.level:<14}{len(start_cells):>10}{len(added):>8}{len(resized):>9}{len(swapped):>9}"
          f"{len(moved):>7}{len(removed):>9}{len(changed):>9}{share:>7.2f}%{args.limit_pct:>7.1f}%")
    for kind, names in (("added", added), ("resized", resized), ("swapped", swapped),
                        ("moved", moved), ("removed", removed)):
        for name in names[:50]:
            print(f"  {kind:<8} {name}")
        if len(names) > 50:
            print(f"  {kind:<8} ... {len(names) - 50} more")
    if failures:
        for failure in failures:
            print(f"FAIL {args.level}: {failure}")
        return 1
    print(f"PASS {args.level}: outline, pins, power grid and macros unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
