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
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+\S+\s*\(", re.MULTILINE)


def result(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")
    return ok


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

    # every scan flop of the netlist on a chain
    flops = len(SCAN_FLOP.findall(netlist))
    listed = sum(length for _, length in chains.values())
    ok = result(flops == listed and flops > 0, "flop_count",
                f"{flops} scan flops in the netlist, {listed} on the chains") and ok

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
