#!/usr/bin/env python3
# =============================================================================
# ir_drop.py : static drop of the partitions and the top added up
# =============================================================================

import argparse
import hashlib
import json
import pathlib
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def fail(text):
    print(f"FAIL ir_drop: {text}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def drops(report_path):
    """Drop of each rail in % of the supply, from one level's sign-off report."""
    try:
        report = json.loads(pathlib.Path(report_path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot run, {report_path} cannot be read ({error})")

    # A report whose database has been rebuilt since no longer describes it
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if not databases:
        fail(f"cannot run, {report_path} names no database")
    for name in databases:
        if not pathlib.Path(name).exists() or digest(name) != report["inputs"][name]:
            fail(f"cannot run, {report_path} is not from the current {name}")

    items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = re.match(r"([-+0-9.eE]+) %", item["text"]) if item and item["status"] != "error" else None
        if not match:
            fail(f"cannot run, {report_path} has no measured drop on {rail}")
        found[rail] = float(match[1])
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--partition", action="append", required=True, help="report.json of a partition's run")
arguments = parser.parse_args()

# A partition's drop adds to the top's drop at its supply pins. The worst
# partition and the top's worst point are added, which bounds every cell.
top = drops(arguments.top)
partitions = {path: drops(path) for path in arguments.partition}
failed = False
for rail in RAILS:
    worst = max(partitions, key=lambda path: partitions[path][rail])
    total = top[rail] + partitions[worst][rail]
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    failed |= total > LIMIT_PCT
    print(f"{verdict} ir_drop {rail}: {total:.3f}% (at most {LIMIT_PCT:g}%), top {top[rail]:.3f}% "
          f"from {arguments.top}, partition {partitions[worst][rail]:.3f}% from {worst}")
sys.exit(1 if failed else 0)
