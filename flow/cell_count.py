#!/usr/bin/env python3
# ==============================================================================
#  cell_count.py                     Cells per RTL unit of a flat netlist
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOP = "(top)"

# ------------------------------------------------------------------------------
#  Pin directions
# ------------------------------------------------------------------------------
def read_lef(paths):
    outputs = {}
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, blocks


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
# Statements are split at semicolons, which reads both the one pin a line of
# the synthesized netlist and the packed instances of the final one.
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression.strip("{} ").split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or "'" in part:
            continue
        names.append(part.lstrip("\\").strip())
    return names


def read_netlist(path, outputs):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    masters = {}
    loads = defaultdict(list)
    drives = defaultdict(list)
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "assign":
            sys.exit("cell_count: assign statements are not handled")
        if keyword == "output":
            match = PORT.match(" ".join(statement.split()))
            if match.group(1) is None:
                ports.add(match.group(3))
            else:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                ports.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
            continue
        if keyword in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit("cell_count: cannot read statement: " + statement[:80])
        master, name, body = match.groups()
        name = name.lstrip("\\")
        masters[name] = master
        for pin, expression in CONNECTION.findall(body):
            for net in net_names(expression):
                if pin in outputs.get(master, ()):
                    drives[name].append(net)
                else:
                    loads[net].append(name)
    return masters, loads, drives, ports


# ------------------------------------------------------------------------------
#  Units
# ------------------------------------------------------------------------------
# Registers and macros keep their hierarchical names through synthesis, the
# logic between them does not. A cell whose name holds a hierarchy path
# belongs to that unit. Any other cell belongs to the unit of the named cells
# and output ports that it drives through such cells, and where these lie in
# several units, to their lowest common level (the lane or the top level).
# Cells that drive nothing (fill cells in a layout) go to the top level.

# A generate scope is joined to the instance inside it (gen_lane[0].u_lane).
def split_path(name):
    return re.findall(r"(?:gen_\w+\[\d+\]\.)?[^.]+", name)


def name_unit(name):
    path = split_path(name)[:-1]
    return ".".join(path) if path else None


def common_level(units):
    paths = [[] if unit == TOP else split_path(unit) for unit in units]
    common = []
    for parts in zip(*paths):
        if len(set(parts)) > 1:
            break
        common.append(parts[0])
    return ".".join(common) if common else TOP


def assign_units(masters, loads, drives, ports):
    unit = {name: name_unit(name) for name in masters}
    reach = {}

    # Forward walk through unnamed cells, iterative to spare the stack
    for start in masters:
        if unit[start] is not None or start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            followers = []
            for net in drives[name]:
                followers.extend(loads[net])
            if not expanded:
                stack.append((name, True))
                for follower in followers:
                    if unit[follower] is None and follower not in reach:
                        stack.append((follower, False))
                continue
            found = set()
            for net in drives[name]:
                if net in ports:
                    found.add(TOP)
            for follower in followers:
                if unit[follower] is not None:
                    found.add(unit[follower])
                else:
                    found |= reach.get(follower, set())
            reach[name] = found

    shared = 0
    unreached = 0
    for name, found in reach.items():
        if not found:
            unit[name] = TOP
            unreached += 1
        elif len(found) == 1:
            unit[name] = next(iter(found))
        else:
            unit[name] = common_level(found)
            shared += 1
    return unit, shared, unreached


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the cells of each RTL unit in a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+", help="LEF files that give the pin directions")
    parser.add_argument("--units", help="also write each instance and its unit to this file")
    options = parser.parse_args()

    outputs, blocks = read_lef(options.lef)
    masters, loads, drives, ports = read_netlist(options.netlist, outputs)
    missing = sorted({master for master in masters.values() if master not in outputs})
    if missing:
        sys.exit("cell_count: no LEF gives the pins of " + " ".join(missing))
    unit, shared, unreached = assign_units(masters, loads, drives, ports)

    if options.units:
        with open(options.units, "w") as listing:
            for name in sorted(masters):
                listing.write(f"{name} {unit[name]}\n")

    macros = {name for name, master in masters.items() if master in blocks}
    own = defaultdict(int)
    total = defaultdict(int)
    for name, home in unit.items():
        if name in macros:
            continue
        own[home] += 1
        total[TOP] += 1
        if home != TOP:
            parts = split_path(home)
            for depth in range(1, len(parts) + 1):
                total[".".join(parts[:depth])] += 1

    named = sum(1 for name in masters if name_unit(name) is not None and name not in macros)
    print(f"netlist          {options.netlist}")
    print(f"instances        {len(masters)}")
    print(f"macros           {len(macros)} (not counted as cells)")
    print(f"cells            {total[TOP]}")
    print(f"  named          {named}")
    print(f"  by drive cone  {total[TOP] - named - shared - unreached}")
    print(f"  shared         {shared} (counted at the common level of their loads)")
    print(f"  driving none   {unreached} (counted at the top level)")
    print()
    print(f"{'unit':<48} {'own':>8} {'total':>8}")
    for home in sorted(total, key=lambda key: (key != TOP, key)):
        print(f"{home:<48} {own[home]:>8} {total[home]:>8}")


if __name__ == "__main__":
    main()
