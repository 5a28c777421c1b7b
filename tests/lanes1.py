#!/usr/bin/env python3
# ==============================================================================
#  lanes1.py                         Reference model and RTL top at one lane
# ==============================================================================

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
import icp_model as icp  # noqa: E402

CASES = os.path.join(HERE, "cases")
GRID_FILES = ["grid_a.hex", "grid_b.hex", "grid_c.hex", "grid_d.hex"]
PARAMETER = re.compile(r"^(\s*parameter\s+LANES\s*=\s*)2(\s*)$", re.MULTILINE)


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle
                if line.strip() and not line.startswith("//")]


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

def check_model():
    """Every case result of the model at one lane against the committed results."""
    grids = [icp.load_model(read_hex(name))[0] for name in GRID_FILES]
    registers = read_hex("configs.hex")
    configs = [icp.Configuration({address: registers[32 * index + address]
                                  for address in range(32)})
               for index in range(len(registers) // 32)]
    points = read_hex("points.hex")
    windows = read_hex("windows.hex")
    expected = read_hex("expected.hex")
    if not windows or len(expected) != len(windows) * len(grids):
        print(f"FAIL  lanes1_model  {len(windows)} windows and {len(expected)} results in {CASES}")
        return False

    icp.LANES = 1
    differences = 0
    for index, entry in enumerate(windows):
        start = entry & 0xFFFFFFFF
        count = (entry >> 32) & 0xFFFF
        config = configs[(entry >> 48) & 0xFF]
        words = points[start:start + count]
        for grid_index, cells in enumerate(grids):
            word = icp.run_window(words, cells, config).word()
            if word != expected[index * len(grids) + grid_index]:
                differences += 1
                print(f"FAIL  lanes1_model  window {index}, grid {grid_index}: "
                      f"{word:040x} at one lane")

    bound = icp.pass_cycles_bound(icp.WINDOW_POINTS, lanes=1)
    latency = icp.POINT_LATENCY[1]
    if bound != 1204 or latency > icp.POINT_LATENCY_BOUND:
        print(f"FAIL  lanes1_model  iteration bound {bound}, point latency {latency}")
        return False
    if differences:
        return False
    print(f"PASS  lanes1_model  {len(expected)} results equal at one and two lanes, "
          f"iteration bound {bound} cycles, point latency {latency} cycles")
    return True


# ---------------------------------------------------------------------------
# RTL top
# ---------------------------------------------------------------------------

def write_top(source, copy):
    """Copy of the top with LANES = 1 as its default, since a testbench may
    not override the design's parameters."""
    with open(source) as handle:
        text = handle.read()
    changed, count = PARAMETER.subn(r"\g<1>1\g<2>", text)
    if count != 1:
        print(f"FAIL  lanes1_top  {count} declarations 'parameter LANES = 2' in {source}")
        return False
    os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(f"// Written by tests/lanes1.py from {source}, with LANES = 1.\n")
        handle.write(changed)
    print(f"PASS  lanes1_top  {copy}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/galangal_icp.v")
    parser.add_argument("--top-copy", required=True)
    args = parser.parse_args()
    model_passed = check_model()
    top_written = write_top(args.top, args.top_copy)
    return 0 if model_passed and top_written else 1


if __name__ == "__main__":
    sys.exit(main())
