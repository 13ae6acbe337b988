#!/usr/bin/env python3
"""Check the pin limits of a level's timing view against its netlist.

Reads the view (Liberty written by flow/pnr/views.tcl), the level's Verilog
netlist, its SPEF and the Liberty files of the same corner, and recomputes
each port's limit on its own, without the flow's database:

  input   max_transition  = the smallest max_transition of the cell pins on
                            the port's net (a pin without one takes its
                            library's default_max_transition), or the kit's
                            default when the net drives no cell pin
  output  max_capacitance = the driving cell pin's max_capacitance, less the
                            net's total capacitance in the SPEF and the pin
                            capacitance of the other cell pins on the net

It fails when a port of the netlist is missing from the view, when a port's
pin lacks its limit, when a limit differs from the recomputed one by more
than the tolerance (rounding), when a view pin is neither a port nor a
supply, and when a file cannot be read or parsed. Each miss is one line:

  VIEW LIMIT FAIL <view> <pin>: <reason>

and the last line is VIEW LIMITS PASS or VIEW LIMITS FAIL.

usage: check_view_limits.py --corner slow|typical|fast --view LIB
           --netlist V --spef SPEF [--macro-view LIB]... [--tolerance 0.005]
           [LIBERTY...]

The corner names the kit's Liberty files, the same groups and threshold
voltage classes that the flow reads, and the memories' views; --macro-view
adds a hardened partition's view of that corner (at the top).
"""

import argparse
import gzip
import os
import re
import sys

SUPPLIES = {"VDD", "VSS"}
KIT_GROUPS = ["AO_{}_nldm_211120.lib.gz", "INVBUF_{}_nldm_220122.lib.gz",
              "OA_{}_nldm_211120.lib.gz", "SIMPLE_{}_nldm_211120.lib.gz",
              "SEQ_{}_nldm_220123.lib"]
MEMORIES = ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def kit_liberty(corner):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_" + group.format(f"{vt}_{CORNERS[corner]}"))
             for vt in ("RVT", "LVT", "SLVT") for group in KIT_GROUPS]
    return files + [os.path.join(folder, f"{memory}.lib") for memory in MEMORIES]
KIT_PREFIX = "asap7sc7p5t_"


class CheckError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def groups(text, start, end, keyword):
    """(name, start, end) of each keyword(NAME) { ... } group in
    text[start:end], at the first nesting level below the enclosing group."""
    pattern = re.compile(r"\b" + keyword + r'\s*\(\s*"?([^")\s]*)"?\s*\)\s*\{')
    result = []
    pos = start
    while True:
        match = pattern.search(text, pos, end)
        if not match:
            return result
        depth = 1
        index = match.end()
        for token in BRACES.finditer(text, match.end(), end):
            depth += 1 if token.group() == "{" else -1
            if depth == 0:
                index = token.end()
                break
        if depth:
            raise CheckError(f"unbalanced group {keyword}({match.group(1)})")
        result.append((match.group(1), match.end(), index - 1))
        pos = index


BRACES = re.compile(r"[{}]")


def top_attributes(text, start, end):
    """Simple attributes NAME : VALUE ; of a group, outside its subgroups."""
    attributes = {}
    depth = 0
    line_start = start
    for token in TOKENS.finditer(text, start, end):
        char = token.group()
        index = token.start()
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            line_start = index + 1
        elif depth == 0:
            statement = text[line_start:index]
            match = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*$', statement, re.S)
            if match:
                attributes.setdefault(match.group(1), match.group(2).strip())
            line_start = index + 1
    return attributes


TOKENS = re.compile(r"[{};]")


def unit_scales(text):
    time = re.search(r'time_unit\s*:\s*"?1(ns|ps)"?', text)
    cap = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.I)
    if not time or not cap:
        raise CheckError("library without time_unit or capacitive_load_unit")
    return (1000.0 if time.group(1) == "ns" else 1.0,
            1000.0 if cap.group(1).lower() == "pf" else 1.0)


def read_liberty(path, cells, kit_default, needed):
    """Adds CELL -> {pins, default} of the needed cells of one Liberty file
    to cells."""
    text = strip_comments(read_text(path))
    try:
        time_scale, cap_scale = unit_scales(text)
    except CheckError as error:
        raise CheckError(f"{path}: {error}")
    library = groups(text, 0, len(text), "library")
    if len(library) != 1:
        raise CheckError(f"{path}: expected one library group")
    _, lib_start, lib_end = library[0]
    lib_attributes = top_attributes(text, lib_start, lib_end)
    default = lib_attributes.get("default_max_transition")
    default = float(default) * time_scale if default is not None else None
    if default is not None and path.split("/")[-1].startswith(KIT_PREFIX):
        kit_default.append(default)
    starts = [match for match in CELL.finditer(text, lib_start, lib_end)]
    for number, match in enumerate(starts):
        if match.group(1) not in needed:
            continue
        chunk_end = starts[number + 1].start() if number + 1 < len(starts) else lib_end
        found = groups(text, match.start(), chunk_end, "cell")
        if len(found) != 1:
            raise CheckError(f"{path}: cell {match.group(1)} not parsed")
        cell, start, end = found[0]
        pins = {}
        for keyword in ("pin", "bus"):
            for pin, pin_start, pin_end in groups(text, start, end, keyword):
                attributes = top_attributes(text, pin_start, pin_end)
                entry = {"direction": attributes.get("direction")}
                if "max_transition" in attributes:
                    entry["max_transition"] = float(attributes["max_transition"]) * time_scale
                if "max_capacitance" in attributes:
                    entry["max_capacitance"] = float(attributes["max_capacitance"]) * cap_scale
                caps = [float(attributes[name]) * cap_scale
                        for name in ("capacitance", "rise_capacitance", "fall_capacitance")
                        if name in attributes]
                entry["capacitance"] = max(caps) if caps else 0.0
                pins[pin] = entry
                # bus members (pin groups inside a bus) inherit the bus's values
                if keyword == "bus":
                    for member, member_start, member_end in groups(text, pin_start, pin_end, "pin"):
                        member_attributes = top_attributes(text, member_start, member_end)
                        member_entry = dict(entry)
                        for name in ("max_transition", "max_capacitance"):
                            if name in member_attributes:
                                scale = time_scale if name == "max_transition" else cap_scale
                                member_entry[name] = float(member_attributes[name]) * scale
                        pins[member] = member_entry
        cells[cell] = {"pins": pins, "default": default}


CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]*)"?\s*\)\s*\{')


def cell_pin(cells, cell, pin):
    if cell not in cells:
        raise CheckError(f"cell {cell} is in no Liberty file given")
    pins = cells[cell]["pins"]
    if pin in pins:
        return pins[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in pins:
        return pins[base]
    raise CheckError(f"pin {cell}/{pin} is not in its Liberty cell")


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Ports {name: direction} and nets {net: [(cell, pin)]} of the first module."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    statements = body.split(";")
    nets = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = clean_name(name)
                if msb is None:
                    ports[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if re.match(r"(wire|reg|assign|supply0|supply1)\b", statement):
            if statement.startswith("assign"):
                raise CheckError(f"{path}: assign statements are not read: {statement[:60]}")
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
        cell = instance.group(1)
        for pin, net in CONNECTION.findall(instance.group(3)):
            if net.startswith("{"):
                # A bus pin's bits, most significant first
                bits = [clean_name(bit) for bit in net[1:-1].split(",")]
                pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                pairs = [(pin, clean_name(net))]
            for pin_name, net_name in pairs:
                if not net_name or re.match(r"\d+'[bh]", net_name):
                    continue
                nets.setdefault(net_name, []).append((cell, pin_name))
    return ports, nets


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)


def read_spef(path):
    """Total capacitance of each net in fF."""
    text = read_text(path)
    unit = re.search(r"\*C_UNIT\s+([0-9.]+)\s+(PF|FF)", text)
    if not unit:
        raise CheckError(f"{path}: no *C_UNIT")
    scale = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)
    names = {}
    section = re.search(r"\*NAME_MAP(.*?)\n\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.S)
    if section:
        for key, name in re.findall(r"^(\*\d+)\s+(\S+)", section.group(1), re.M):
            names[key] = name.replace("\\", "")
    caps = {}
    for key, value in re.findall(r"^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)", text, re.M):
        caps[names.get(key, key.replace("\\", ""))] = float(value) * scale
    if not caps:
        raise CheckError(f"{path}: no *D_NET")
    return caps


def read_view(path):
    """Pins {name: {direction, max_transition?, max_capacitance?}} of the view's cell."""
    text = strip_comments(read_text(path))
    library = groups(text, 0, len(text), "library")
    if len(library) != 1:
        raise CheckError(f"{path}: expected one library group")
    cells = groups(text, library[0][1], library[0][2], "cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell")
    _, start, end = cells[0]
    pins = {}
    for name, pin_start, pin_end in groups(text, start, end, "pin"):
        attributes = top_attributes(text, pin_start, pin_end)
        pins[name] = attributes
    for bus, bus_start, bus_end in groups(text, start, end, "bus"):
        for name, pin_start, pin_end in groups(text, bus_start, bus_end, "pin"):
            pins[name] = top_attributes(text, pin_start, pin_end)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--view", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--macro-view", action="append", default=[])
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("liberty", nargs="*")
    args = parser.parse_args()
    name = args.view.split("/")[-1]
    misses = []
    try:
        ports, nets = read_netlist(args.netlist)
        needed = {cell for connections in nets.values() for cell, _ in connections}
        cells = {}
        kit_default = []
        for path in kit_liberty(args.corner) + args.macro_view + args.liberty:
            read_liberty(path, cells, kit_default, needed)
        if not kit_default:
            raise CheckError("no standard cell library gives default_max_transition")
        caps = read_spef(args.spef)
        view = read_view(args.view)

        for pin in view:
            if pin not in ports and pin not in SUPPLIES:
                misses.append(f"{pin}: in the view but not a port of the netlist")
        checked = 0
        for port, direction in sorted(ports.items()):
            if port not in view:
                misses.append(f"{port}: port of the netlist missing from the view")
                continue
            attributes = view[port]
            connections = nets.get(port, [])
            if direction == "input":
                attribute = "max_transition"
                limits = []
                for cell, pin in connections:
                    entry = cell_pin(cells, cell, pin)
                    if entry["direction"] != "input":
                        continue
                    value = entry.get("max_transition", cells[cell]["default"])
                    if value is None:
                        raise CheckError(f"{cell}/{pin} has no max_transition and no default")
                    limits.append(value)
                expected = min(limits) if limits else kit_default[0]
            elif direction == "output":
                attribute = "max_capacitance"
                drivers = []
                load = 0.0
                for cell, pin in connections:
                    entry = cell_pin(cells, cell, pin)
                    if entry["direction"] == "output":
                        drivers.append((cell, pin, entry))
                    else:
                        load += entry["capacitance"]
                if len(drivers) != 1:
                    misses.append(f"{port}: {len(drivers)} driving cell pins in the netlist")
                    continue
                cell, pin, entry = drivers[0]
                if "max_capacitance" not in entry:
                    misses.append(f"{port}: driver {cell}/{pin} has no max_capacitance")
                    continue
                if port not in caps:
                    misses.append(f"{port}: net not in the SPEF")
                    continue
                expected = entry["max_capacitance"] - caps[port] - load
            else:
                misses.append(f"{port}: direction {direction} is not checked")
                continue
            if attribute not in attributes:
                misses.append(f"{port}: no {attribute} (netlist gives {expected:.4f})")
                continue
            try:
                value = float(attributes[attribute])
            except ValueError:
                misses.append(f"{port}: unparsed {attribute} '{attributes[attribute]}'")
                continue
            if abs(value - expected) > args.tolerance:
                misses.append(f"{port}: {attribute} {value:.4f} but netlist gives {expected:.4f}")
                continue
            checked += 1
    except CheckError as error:
        print(f"VIEW LIMIT FAIL {name}: {error}")
        print(f"VIEW LIMITS FAIL {name}")
        return 1
    for miss in misses:
        print(f"VIEW LIMIT FAIL {name} {miss}")
    if misses:
        print(f"VIEW LIMITS FAIL {name}: {len(misses)} misses, {checked} of {len(ports)} ports match")
        return 1
    print(f"VIEW LIMITS PASS {name}: {checked} of {len(ports)} ports match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
