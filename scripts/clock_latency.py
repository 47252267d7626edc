#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_latency.py
# Clock latency at the ports, from the clock-tree arcs of timing views
# ---------------------------------------------------------------------------
#
# Reads the min_clock_tree_path and max_clock_tree_path arcs of each clock
# pin in the Liberty files named, and prints the rising-edge latency at one
# input transition, interpolated in the arc's table. A file without both
# arcs on a named clock, or a table that cannot be read, stops the script
# with an error, so a table is never printed with a gap.
#
#   clock_latency.py --transition 20 --clocks clk ring_clk \
#       LEVEL:CORNER=FILE ...

import argparse
import re
import sys


def fail(message):
    print(f"clock_latency: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def templates(text):
    """index_1 of every one-dimensional table template"""
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", body)
        if index and "index_2" not in body:
            found[name] = numbers(index.group(1))
    return found


def group_end(text, position):
    """Position after the brace that closes the group opened before position"""
    depth = 1
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    if depth:
        fail("unbalanced braces")
    return position


def pin_body(text, pin):
    """The text of one pin group"""
    start = re.search(r"\bpin\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), text)
    if not start:
        return None
    return text[start.end():group_end(text, start.end()) - 1]


def timing_groups(body):
    """The text of every timing group in a pin"""
    for start in re.finditer(r"\btiming\(\s*\)\s*\{", body):
        yield body[start.end():group_end(body, start.end()) - 1]


def interpolate(index, values, at):
    if len(index) != len(values) or len(index) < 2:
        fail("table and template differ in length")
    if at <= index[0]:
        low = 0
    elif at >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= at)
    x0, x1 = index[low], index[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (at - x0) / (x1 - x0)


def latency(path, clock, transition):
    with open(path) as handle:
        text = handle.read()
    tables = templates(text)
    body = pin_body(text, clock)
    if body is None:
        fail(f"{path}: no pin {clock}")
    result = {}
    for block in timing_groups(body):
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r"cell_rise\((\w+)\)\s*\{\s*values\(\s*\"([^\"]*)\"\s*\)", block)
        if not rise:
            fail(f"{path}: {clock} {kind.group(1)} has no cell_rise table")
        if rise.group(1) not in tables:
            fail(f"{path}: template {rise.group(1)} not found")
        result[kind.group(1)[:3]] = interpolate(tables[rise.group(1)], numbers(rise.group(2)), transition)
    if set(result) != {"min", "max"}:
        fail(f"{path}: {clock} lacks a clock-tree arc ({sorted(result)} found)")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--transition", type=float, default=20.0)
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("views", nargs="+", help="LEVEL:CORNER=FILE")
    arguments = parser.parse_args()

    rows = {}
    corners = []
    for view in arguments.views:
        match = re.fullmatch(r"(\w+):(\w+)=(.+)", view)
        if not match:
            fail(f"cannot read {view}")
        level, corner, path = match.groups()
        if corner not in corners:
            corners.append(corner)
        for clock in arguments.clocks:
            rows.setdefault((level, clock), {})[corner] = latency(path, clock, arguments.transition)

    header = ["Level", "Clock"] + [f"{corner} {bound} (ps)" for corner in corners for bound in ("min", "max")]
    print("\t".join(header))
    for (level, clock), by_corner in rows.items():
        missing = [corner for corner in corners if corner not in by_corner]
        if missing:
            fail(f"{level} {clock}: no view at {missing}")
        cells = [f"{by_corner[c][b]:.1f}" for c in corners for b in ("min", "max")]
        print("\t".join([level, clock] + cells))


if __name__ == "__main__":
    main()
