#!/usr/bin/env python3
# Flow slack and router violations against the pending list

import pathlib
import re
import sys

PENDING = pathlib.Path("signoff/pending")

# Stage reports name the stage after the number; hold counts once the clock tree is built
STAGES = {"3_place": ("place", False), "6_final": ("final", True)}


def pending_keys():
    keys = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def summary(report, kind):
    # Take the first summary line, which the flow writes ahead of the paths.
    text = pathlib.Path(report).read_text()
    found = re.search(rf"^worst slack {kind} (-?[0-9.]+)\s*$", text, re.M)
    if not found:
        raise ValueError(f"{report}: no 'worst slack {kind}' line")
    return float(found[1])


def violations(report):
    # Each violation in the router's report starts with its type.
    text = pathlib.Path(report).read_text()
    count = len(re.findall(r"^violation type:", text, re.M))
    if count == 0 and text.strip():
        raise ValueError(f"{report}: text without a violation type line")
    return count


def judge(level, what, value, good, key, keys):
    if good:
        print(f"{level}: {what} {value}, met")
        return 0
    if key in keys:
        print(f"{level}: {what} {value}, listed as {key} in {PENDING}")
        return 0
    print(f"{level}: {what} {value}, not met and not listed as {key} in {PENDING}")
    return 1


def main(reports):
    if not reports:
        print("usage: check_slack.py REPORT...")
        return 2
    keys = pending_keys()
    failures = 0
    for report in reports:
        path = pathlib.Path(report)
        level = path.parent.parent.name
        try:
            if path.name.endswith("_drc.rpt"):
                count = violations(path)
                failures += judge(level, "router violations", count, count == 0, f"route_{level}_drc", keys)
                continue
            if path.stem not in STAGES:
                raise ValueError(f"{report}: not a stage this check knows")
            stage, hold = STAGES[path.stem]
            setup = summary(path, "max")
            failures += judge(level, f"{stage} setup slack (ps)", f"{setup:.1f}", setup >= 0, f"{stage}_{level}_setup", keys)
            if hold:
                early = summary(path, "min")
                failures += judge(level, f"{stage} hold slack (ps)", f"{early:.1f}", early >= 0, f"{stage}_{level}_hold", keys)
        except (OSError, ValueError) as error:
            print(f"{report}: cannot read: {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
