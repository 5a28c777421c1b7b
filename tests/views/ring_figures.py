#!/usr/bin/env python3
# ==============================================================================
#  ring_figures.py                   Ring port timing from the Liberty views
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import Table, Unparsed, model_arcs, model_pins, parse_liberty  # noqa: E402

RING_CLOCK = "ring_clk"
OUTPUTS = ("ring_out_data", "ring_out_valid")
INPUTS = ("ring_in_data", "ring_in_valid")


def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def templates_of(library):
    return {group.args[0]: group for group in library.find("lu_table_template")}


def table_value(tables, kinds, point, where):
    values = []
    for kind in kinds:
        if kind not in tables:
            raise Unparsed(f"{where}: no {kind} table")
        table = tables[kind]
        missing = [variable for variable in table.variables if variable not in point]
        if missing:
            raise Unparsed(f"{where}: {kind} indexed by {', '.join(missing)}")
        values.append((table.at(**point), kind))
    return max(values)


# Worst clock-to-output of each output port, from the late groups (those
# without sdf_cond), and worst setup of each input port
def ring_figures(path, load):
    library = parse_liberty(path)
    templates = templates_of(library)
    _, pins = model_pins(library)
    figures = {}

    for name, pin in sorted(pins.items()):
        port = port_of(name)
        if port not in OUTPUTS + INPUTS:
            continue
        arcs = model_arcs(pin, templates)
        if port in OUTPUTS:
            key, kinds = (RING_CLOCK, "late"), ("cell_rise", "cell_fall")
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        else:
            key, kinds = (RING_CLOCK, "setup"), ("rise_constraint", "fall_constraint")
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        if key not in arcs:
            raise Unparsed(f"{path}: {name} has no {key[1]} arc from {RING_CLOCK}")
        value, kind = table_value(arcs[key], kinds, point, f"{path} {name}")
        if port not in figures or value > figures[port][0]:
            figures[port] = (value, name, kind)

    missing = [port for port in OUTPUTS + INPUTS if port not in figures]
    if missing:
        raise Unparsed(f"{path}: no pins of {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Ring port timing from the block's Liberty views")
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE",
                        help="timing view of one corner, for example slow=build/galangal_icp/views/galangal_icp_slow.lib")
    parser.add_argument("--load", type=float, default=0.020, help="output load in pF (default 0.020)")
    parser.add_argument("--period", type=float, default=50.0, help="ring_clk period in ns (default 50)")
    parser.add_argument("--out", help="file for the table as well as standard output")
    arguments = parser.parse_args()

    lines = [f"{'corner':8s}{'port':18s}{'figure':26s}{'ns':>8s}  worst pin, table"]
    status = 0
    for entry in arguments.lib:
        corner, _, path = entry.partition("=")
        if not path:
            corner, path = os.path.basename(entry), entry
        try:
            figures = ring_figures(path, arguments.load)
        except (OSError, Unparsed, KeyError, IndexError, ValueError) as error:
            print(f"FAIL  ring_figures  {corner}: {error}")
            status = 1
            continue

        load_ff = arguments.load * 1000
        for port in OUTPUTS:
            value, pin, kind = figures[port]
            lines.append(f"{corner:8s}{port:18s}{f'clock to output, {load_ff:g} fF':26s}{value:8.3f}  {pin}, {kind}")
        for port in INPUTS:
            value, pin, kind = figures[port]
            lines.append(f"{corner:8s}{port:18s}{'setup':26s}{value:8.3f}  {pin}, {kind}")

        # The chip's wire from one copy's ring_out to the next copy's ring_in
        # gets what the period leaves after both.
        output = max(figures[port][0] for port in OUTPUTS)
        setup = max(figures[port][0] for port in INPUTS)
        wire = arguments.period - output - setup
        lines.append(f"{corner:8s}{'ring wire':18s}{'period less both':26s}{wire:8.3f}  "
                     f"{arguments.period:g} - {output:.3f} - {setup:.3f}")

    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as channel:
            channel.write(text + "\n")
    if status == 0:
        print(f"PASS  ring_figures  {len(arguments.lib)} views read")
    return status


if __name__ == "__main__":
    sys.exit(main())
