#!/usr/bin/env python3
"""Power breakdown tables of every level, from power_breakdown.tcl's tables.

usage: power_table.py BANK.tsv MERGE.tsv TOP.tsv > breakdown.rst

The top's own table holds its own cells; sign-off counts each partition with
the power of its own run, so the whole top here is its own cells, four banks
and the merge partition. Prints reStructuredText: one table of parts per
level with each part's share, the leakage by threshold voltage class, and
the three largest parts of each level. It fails on a missing or unparsed
table, and when a table's parts do not add up to its total.
"""

import sys

PARTS = [
    ("clock_buffer", "Clock tree buffers"),
    ("clock_gate", "Clock gates"),
    ("register_clock", "Register clock pins (internal)"),
    ("register", "Registers (rest)"),
    ("combinational", "Combinational logic"),
    ("memory", "Memory macros (Liberty)"),
    ("memory_stated", "Memory macros (stated macro_mw)"),
    ("physical", "Fill and tap cells"),
]
VTS = [("leakage_R", "R"), ("leakage_L", "L"), ("leakage_SL", "SL")]


def read(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["part", "cells"]:
                raise ValueError("no header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise ValueError(f"unparsed line: {line.strip()}")
                rows[fields[0]] = fields[1:]
    except (OSError, ValueError) as error:
        sys.exit(f"POWER TABLE FAIL {path}: {error}")
    for key in [key for key, _ in PARTS] + ["partition", "total"] + [key for key, _ in VTS]:
        if key not in rows:
            sys.exit(f"POWER TABLE FAIL {path}: no row {key}")
    try:
        for key in [key for key, _ in PARTS] + ["partition"]:
            internal, switching, leakage, part_total = (float(value) for value in rows[key][1:])
            if abs(internal + switching + leakage - part_total) > 2e-4:
                sys.exit(f"POWER TABLE FAIL {path}: {key} parts do not add up to {part_total}")
        total = float(rows["total"][4])
        parts = sum(float(rows[key][4]) for key, _ in PARTS + [("partition", "")])
    except ValueError as error:
        sys.exit(f"POWER TABLE FAIL {path}: {error}")
    if abs(parts - total) > 1e-3:
        sys.exit(f"POWER TABLE FAIL {path}: parts {parts:.4f} against total {total:.4f}")
    return rows


def table(title, columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    line = "  ".join("=" * width for width in widths)
    out = [title, "", line, "  ".join(str(c).ljust(w) for c, w in zip(columns, widths)), line]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    out += [line, ""]
    return "\n".join(out)


def level(name, parts, vts):
    """parts: {key: (cells, internal, switching, leakage)} in mW"""
    total = sum(sum(value[1:]) for value in parts.values())
    rows = []
    for key, label in PARTS:
        cells, internal, switching, leakage = parts[key]
        part_total = internal + switching + leakage
        rows.append([label, cells, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                     f"{part_total:.3f}", f"{100 * part_total / total:.1f}%"])
    rows.append(["Total", "", "", "", "", f"{total:.3f}", "100%"])
    text = table(f"{name}", ["Part", "Cells", "Internal mW", "Switching mW", "Leakage mW",
                             "Total mW", "Share"], rows)
    vt_rows = []
    vt_total = sum(value[1] for value in vts.values())
    for key, label in VTS:
        cells, leakage = vts[key]
        vt_rows.append([label, cells, f"{leakage:.4f}",
                        f"{100 * leakage / vt_total:.1f}%" if vt_total else "-"])
    text += "\n" + table(f"{name}: standard cell leakage by threshold voltage class",
                         ["Class", "Cells", "Leakage mW", "Share"], vt_rows)
    ranked = sorted(((sum(parts[key][1:]), label) for key, label in PARTS), reverse=True)[:3]
    text += "\nLargest parts: " + "; ".join(
        f"{label} {value:.3f} mW ({100 * value / total:.1f}%)" for value, label in ranked) + "\n"
    return text, total


def parts_of(rows, count=1):
    result = {}
    for key, _ in PARTS:
        cells, internal, switching, leakage, _ = rows[key]
        result[key] = (int(cells) * count, float(internal) * count,
                       float(switching) * count, float(leakage) * count)
    vts = {key: (int(rows[key][0]) * count, float(rows[key][3]) * count) for key, _ in VTS}
    return result, vts


def add(*levels):
    parts = {}
    vts = {}
    for level_parts, level_vts in levels:
        for key, value in level_parts.items():
            old = parts.get(key, (0, 0.0, 0.0, 0.0))
            parts[key] = tuple(a + b for a, b in zip(old, value))
        for key, value in level_vts.items():
            old = vts.get(key, (0, 0.0))
            vts[key] = tuple(a + b for a, b in zip(old, value))
    return parts, vts


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    bank, merge, top = (read(path) for path in sys.argv[1:])
    out = []
    for name, rows in (("qfm_bank", bank), ("qfm_merge", merge), ("qfm_top, own cells", top)):
        text, _ = level(name, *parts_of(rows))
        out.append(text)
    whole = add(parts_of(top), parts_of(bank, 4), parts_of(merge))
    text, total = level("qfm_top, whole (own cells, four banks, merge partition)", *whole)
    out.append(text)
    print("\n".join(out))


if __name__ == "__main__":
    main()
