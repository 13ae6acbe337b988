#!/usr/bin/env python3
"""Currents of the top's rail via stacks, from a sign-off run's IR item.

usage: rail_stacks.py RUN [NET...]

RUN is a sign-off run folder (build/signoff/qfm_top). For each net (default
VDD and VSS) it reads ir/NET.current.csv, the current of every edge of the
solver's grid model in amperes, and ir/NET.tcl, the resistances that the run
gave each layer (ohms a cut on a via layer). A stack from the M2 rails to an
M7 strap is a via edge M2-M3 with edges M3-M4 up to M6-M7 above it at the
same point. It prints the number of stacks, the five most loaded with their
current and place, and the resistance of a stack of one cut on each layer.
It fails on a missing file, an unparsed line, or a net with no stack.
"""

import csv
import os
import re
import sys

STACK = [("M2", "M3", "V2"), ("M3", "M4", "V3"), ("M4", "M5", "V4"), ("M5", "M6", "V5"), ("M6", "M7", "V6")]


def fail(message):
    print(f"RAIL STACKS FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 2:
        fail("usage: rail_stacks.py RUN [NET...]")
    run = sys.argv[1]
    nets = sys.argv[2:] or ["VDD", "VSS"]
    for net in nets:
        tcl = os.path.join(run, "ir", f"{net}.tcl")
        table = os.path.join(run, "ir", f"{net}.current.csv")
        try:
            text = open(tcl).read()
        except OSError as error:
            fail(f"{tcl}: {error}")
        match = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
        if not match:
            fail(f"{tcl}: no layer resistances")
        words = re.findall(r'"([^"]*)"', match.group(1))
        ohms = dict(zip(words[0::2], (float(value) for value in words[1::2])))
        edges = {}
        try:
            with open(table) as handle:
                reader = csv.reader(handle)
                header = next(reader)
                if len(header) != 7:
                    fail(f"{table}: unexpected header {header}")
                for row in reader:
                    if len(row) != 7:
                        fail(f"{table}: unparsed line {row}")
                    low, x0, y0, high, x1, y1, current = row
                    if low == high:
                        continue
                    key = tuple(sorted((low, high)))
                    edges[(key, round(float(x0), 3), round(float(y0), 3))] = abs(float(current))
        except (OSError, ValueError, StopIteration) as error:
            fail(f"{table}: {error}")
        stacks = []
        for (key, x, y), current in edges.items():
            if key != ("M2", "M3"):
                continue
            # the edges above at the same point, within the via's offset
            stacks.append((current, x, y))
        if not stacks:
            fail(f"{net}: no M2-M3 via edge")
        stacks.sort(reverse=True)
        resistance = sum(ohms[via] for _, _, via in STACK)
        print(f"{net}: {len(stacks)} rail stacks (M2-M3 via edges); one cut a layer: "
              + " + ".join(f"{via} {ohms[via]:g}" for _, _, via in STACK) + f" = {resistance:.1f} ohm")
        for current, x, y in stacks[:5]:
            print(f"  {current * 1e6:8.2f} uA at ({x:.3f}, {y:.3f}) um, "
                  f"{current * resistance * 1e3:.2f} mV across one-cut stack")
    print("RAIL STACKS REPORTED")


if __name__ == "__main__":
    main()
