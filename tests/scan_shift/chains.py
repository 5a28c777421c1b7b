#!/usr/bin/env python3
# ==============================================================================
#  chains.py                         Scan chain report against the netlist
# ==============================================================================

import argparse
import re
import sys

CHAINS = 16
RING_CHAIN = 15
LINE = re.compile(r"^chain\s+(\d+)\s+(clk|ring_clk)\s+(\d+)\s+flops$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.MULTILINE)
SPARE_FLOP = re.compile(r"^spare_\d+_flop_\d+$")


def result(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")
    return ok


def scan_flops(netlist):
    """Scan flops of the netlist, and how many of them are unused spares.

    An unused spare flop has its clock and scan enable on a low tie and both
    outputs open. A net is open when no other pin and no port uses it.
    """
    cells = []
    uses = {}
    for match in INSTANCE.finditer(netlist):
        pins = dict(PIN.findall(match.group(3)))
        cells.append((match.group(1), match.group(2).strip(), pins))
        for value in pins.values():
            for net in value.strip("{}").split(","):
                net = net.strip()
                if net:
                    uses[net] = uses.get(net, 0) + 1
    ports = set(PORT.findall(netlist))
    low_ties = {pins.get("L_LO") for cell, _, pins in cells if cell == "sg13g2_tielo"}

    def is_open(net):
        return not net or (uses.get(net, 0) <= 1 and net.split("[")[0] not in ports)

    flops = 0
    spares = 0
    for cell, name, pins in cells:
        if not cell.startswith("sg13g2_sdf"):
            continue
        flops += 1
        if (SPARE_FLOP.match(name) and pins.get("CLK") in low_ties and pins.get("SCE") in low_ties
                and is_open(pins.get("Q")) and is_open(pins.get("Q_N"))):
            spares += 1
    return flops, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    # inputs
    try:
        report = open(args.report).read().splitlines()
        netlist = open(args.netlist).read()
    except OSError as error:
        result(False, "inputs", str(error))
        return 1

    # report lines
    ok = True
    chains = {}
    for line in report:
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            ok = result(False, "report", f"unparsed line: {line.strip()}")
            continue
        chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if chain in chains:
            ok = result(False, "report", f"chain {chain} listed twice")
        chains[chain] = (clock, length)

    if sorted(chains) != list(range(CHAINS)):
        ok = result(False, "chain_count", f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    else:
        result(True, "chain_count", f"{CHAINS} chains")

    # clocks of the chains
    wrong = [chain for chain, (clock, _) in chains.items()
             if clock != ("ring_clk" if chain == RING_CHAIN else "clk")]
    if wrong:
        ok = result(False, "chain_clocks", f"chains {wrong} on the wrong clock")
    else:
        result(True, "chain_clocks", f"chain {RING_CHAIN} on ring_clk, the rest on clk")

    empty = [chain for chain, (_, length) in chains.items() if length == 0]
    if empty:
        ok = result(False, "chain_lengths", f"empty chains {empty}")

    # every scan flop of the netlist on a chain but the unused spares
    flops, spares = scan_flops(netlist)
    listed = sum(length for _, length in chains.values())
    ok = result(flops - spares == listed and listed > 0, "flop_count",
                f"{flops - spares} scan flops in the netlist, {listed} on the chains, "
                f"{spares} unused spare flops apart") and ok

    if not ok:
        return 1

    with open(args.plusargs, "w") as output:
        for chain, (clock, length) in sorted(chains.items()):
            output.write(f"+length{chain}={length}\n")
        ring_mask = sum(1 << chain for chain, (clock, _) in chains.items() if clock == "ring_clk")
        output.write(f"+ring_chains={ring_mask:04x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
