#!/usr/bin/env python3
"""Worst slack of each path group in a sign-off timing report.

usage: group_slack.py REPORT...

Reads setup.rpt or hold.rpt of a sign-off run's timing item
(build/signoff/NAME/timing/MODE/CORNER/) and prints, for each path group,
the path with the least slack: group, slack in ps, start and end. It fails
when a file cannot be read or a path has no slack line.
"""

import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"GROUP SLACK FAIL {path}: {error}")
            return 1
        worst = {}
        for block in text.split("Startpoint:")[1:]:
            start = block.split("\n")[0].strip()
            end = re.search(r"Endpoint: (\S+)", block)
            group = re.search(r"Path Group: (\S+)", block)
            slack = re.search(r"(-?[0-9.]+)\s+slack", block)
            if not (end and group and slack):
                print(f"GROUP SLACK FAIL {path}: unparsed path from {start}")
                return 1
            value = float(slack.group(1)) * 1000.0
            name = group.group(1)
            if name not in worst or value < worst[name][0]:
                worst[name] = (value, start, end.group(1))
        if not worst:
            print(f"GROUP SLACK FAIL {path}: no path")
            return 1
        for name, (value, start, end) in sorted(worst.items()):
            print(f"{path}: group {name}: {value:+.1f} ps, {start} to {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
