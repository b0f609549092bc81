#!/usr/bin/env python3
# Placed slack against the pending list

import pathlib
import re
import sys

PENDING = pathlib.Path("signoff/pending")


def pending_keys():
    keys = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def worst_setup(report):
    # Take the first summary line, which the flow writes ahead of the paths.
    text = pathlib.Path(report).read_text()
    found = re.search(r"^worst slack max (-?[0-9.]+)\s*$", text, re.M)
    if not found:
        raise ValueError(f"{report}: no 'worst slack max' line")
    return float(found[1])


def main(reports):
    if not reports:
        print("usage: check_slack.py REPORT...")
        return 2
    keys = pending_keys()
    failures = 0
    for report in reports:
        level = pathlib.Path(report).parent.parent.name
        key = f"place_{level}_setup"
        try:
            slack = worst_setup(report)
        except (OSError, ValueError) as error:
            print(f"{report}: cannot read: {error}")
            failures += 1
            continue
        if slack >= 0:
            print(f"{level}: placed setup slack {slack:.1f} ps, met")
        elif key in keys:
            print(f"{level}: placed setup slack {slack:.1f} ps, listed as {key} in {PENDING}")
        else:
            print(f"{level}: placed setup slack {slack:.1f} ps, negative and not listed as {key} in {PENDING}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
