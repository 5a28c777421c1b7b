#!/usr/bin/env python3
# ==============================================================================
#  group_power.py                    Flop power of each register group
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(")
FLOP_CELL = re.compile(r"sg13g2_(s?df|dlh|dll)")


def netlist_flops(path):
    """Register bit of every flop instance in the netlist, by instance name."""
    flops = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or not FLOP_CELL.match(match.group(1)):
                continue
            name = match.group(2).lstrip("\\")
            flops[name] = name.split("$", 1)[0]
    return flops


def read_groups(path):
    groups = []
    with open(path) as inventory:
        header = inventory.readline().rstrip("\n").split("\t")
        for line in inventory:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            prefixes = [f"{row['unit']}.{register}" for register in row["registers"].split()]
            groups.append((row, prefixes))
    return groups


def owner(bit, index):
    """Group of a register bit: the longest register name that it starts with."""
    name = bit
    while True:
        if name in index:
            return index[name]
        cut = name.rfind("[")
        if cut <= 0:
            return None
        name = name[:cut]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inventory", required=True, help="register groups, one a line")
    parser.add_argument("--power", required=True, help="sign-off power table of the instances")
    parser.add_argument("--netlist", required=True, help="netlist of the layout that the table was taken on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = read_groups(args.inventory)
    index = {}
    for number, (row, prefixes) in enumerate(groups):
        for prefix in prefixes:
            index[prefix] = number
    flops = netlist_flops(args.netlist)

    # sum the flops of each group
    count = [0] * len(groups)
    internal = [0.0] * len(groups)
    total = [0.0] * len(groups)
    unassigned = []
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            bit = flops.get(row["instance"])
            if bit is None:
                continue
            number = owner(bit, index)
            if number is None:
                unassigned.append(bit)
                continue
            count[number] += 1
            internal[number] += float(row["internal_w"])
            total[number] += float(row["total_w"])

    with open(args.out, "w") as out:
        out.write("group\tunit\twidth\tflops\tinternal_mw\ttotal_mw\n")
        for number, (row, prefixes) in enumerate(groups):
            out.write(f"{row['group']}\t{row['unit']}\t{row['width']}\t{count[number]}\t"
                      f"{internal[number] * 1e3:.3f}\t{total[number] * 1e3:.3f}\n")

    print(f"{sum(count)} of {len(flops)} flops in {len(groups)} groups, "
          f"{sum(internal) * 1e3:.2f} mW internal, {sum(total) * 1e3:.2f} mW total")
    for bit in unassigned[:40]:
        print(f"no group: {bit}")
    mismatched = [row["group"] for number, (row, prefixes) in enumerate(groups) if count[number] != int(row["width"])]
    for group in mismatched:
        print(f"width differs from the netlist: {group}")
    return 1 if unassigned else 0


if __name__ == "__main__":
    sys.exit(main())
