#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# prefix_modules.py
# Copies of an RTL set with prefixed module names
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--refer", action="append", default=[],
                        help="file that only names modules of the set, copied with the same renaming")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # modules of the set
    texts = {}
    names = {}
    for file in args.files:
        path = Path(file)
        if not path.is_file():
            sys.exit(f"prefix_modules: {file} is missing")
        if path.name in texts:
            sys.exit(f"prefix_modules: two files named {path.name}")
        texts[path.name] = path.read_text()
        for name in MODULE.findall(COMMENT.sub("", texts[path.name])):
            if name in names:
                sys.exit(f"prefix_modules: module {name} in {names[name]} and {file}")
            names[name] = file
    if not names:
        sys.exit("prefix_modules: no module found")

    # A prefixed name that is already taken would join two modules into one
    # without an error from the simulator.
    for name in names:
        if args.prefix + name in names:
            sys.exit(f"prefix_modules: {args.prefix + name} exists before renaming")

    for file in args.refer:
        path = Path(file)
        if not path.is_file():
            sys.exit(f"prefix_modules: {file} is missing")
        if path.name in texts:
            sys.exit(f"prefix_modules: two files named {path.name}")
        texts[path.name] = path.read_text()

    # renamed copies
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (out / name).write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        print(out / name)

    print(f"prefix_modules: {len(names)} modules prefixed with {args.prefix}", file=sys.stderr)


if __name__ == "__main__":
    main()
