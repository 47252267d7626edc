#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bench_verdict.py
# Bench run verdict with its listed misses
# ---------------------------------------------------------------------------

"""Judge one bench log.

A run passes when its last verdict line is BENCH PASS. A run that ends
BENCH FAIL passes only when every error it printed is a listed miss of that
run, the error count matches the printed errors, and every miss listed for
the run still appears. Prints one line and exits 1 on a failure.
"""

import argparse
import re
import sys

VERDICT = re.compile(r"^BENCH (PASS|FAIL)(.*)$")
ERROR = re.compile(r"^BENCH ERROR [^:]*: (.*)$")
COUNT = re.compile(r"^ (\d+) errors$")


def read_misses(path, run):
    misses = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected a run name and an error text")
            if fields[0] == run:
                misses.append(fields[1].strip())
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--misses", required=True, help="listed misses, one 'RUN TEXT' a line")
    parser.add_argument("--run", required=True, help="test name of the run")
    parser.add_argument("log")
    args = parser.parse_args()

    misses = read_misses(args.misses, args.run)
    try:
        with open(args.log, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log if not line.startswith("- ")]
    except OSError as error:
        print(f"no log: {error}")
        return 1

    verdicts = [match for match in map(VERDICT.match, lines) if match]
    errors = [match.group(1) for match in map(ERROR.match, lines) if match]
    if not verdicts:
        print("no verdict")
        return 1
    verdict = verdicts[-1]

    if verdict.group(1) == "PASS":
        if misses:
            print(f"BENCH PASS, but {len(misses)} listed misses no longer fail")
            return 1
        print("BENCH PASS")
        return 0

    count = COUNT.match(verdict.group(2))
    if not count or int(count.group(1)) != len(errors):
        print(verdict.group(0))
        return 1
    unlisted = [error for error in errors if error not in misses]
    missing = [miss for miss in misses if miss not in errors]
    if unlisted or missing:
        print(f"{verdict.group(0)}, {len(unlisted)} not listed, {len(missing)} listed but not seen")
        return 1
    print(f"BENCH PASS but for {len(errors)} listed misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
