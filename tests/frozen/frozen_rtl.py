#!/usr/bin/env python3
# ==============================================================================
#  frozen_rtl.py                     Prepares the frozen RTL copies
# ==============================================================================

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
SCAN_PORT = re.compile(r"\binput\s+(wire\s+)?scan_en\b")


def modules(folder):
    """Module name and its file, for every .v file of a folder."""
    found = {}
    for path in sorted(pathlib.Path(folder).glob("*.v")):
        for name in MODULE.findall(path.read_text()):
            found[name] = path
    return found


def after_parameters(text, position):
    """Index after a parameter list that starts at position, if there is one."""
    while text[position].isspace():
        position += 1
    if text[position] != "#":
        return position
    position = text.index("(", position)
    depth = 0
    while True:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1


def port_list_start(text, name):
    """Index just after the '(' that opens the port list of a module."""
    match = re.search(r"\bmodule\s+" + name + r"\b", text)
    position = after_parameters(text, match.end())
    return text.index("(", position) + 1


def instance_starts(text, name):
    """Indexes just after the '(' that opens each instance's connections."""
    starts = []
    for match in re.finditer(r"(?<!module )\b" + name + r"\b", text):
        position = after_parameters(text, match.end())
        instance = re.match(r"\s*\w+\s*\(", text[position:])
        if instance:
            starts.append(position + instance.end())
    return starts


def prefix(folder, word):
    """Renames every module of the folder and its instances."""
    names = modules(folder)
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for path in sorted(pathlib.Path(folder).glob("*.v")):
        path.write_text(pattern.sub(lambda match: word + match.group(1), path.read_text()))
    print(f"{len(names)} modules renamed with {word}")


def scan_ports(folder, gated):
    """Gives a frozen module the scan_en input of its gated twin, unused."""
    frozen = modules(folder)
    added = []
    for name, path in modules(gated).items():
        if name not in frozen or not SCAN_PORT.search(path.read_text()):
            continue
        text = frozen[name].read_text()
        if re.search(r"\bscan_en\b", text):
            continue
        start = port_list_start(text, name)
        frozen[name].write_text(text[:start] + "\n    input  wire scan_en," + text[start:])
        added.append(name)

    # connections of the new inputs
    connected = 0
    for path in set(frozen.values()):
        text = path.read_text()
        if not SCAN_PORT.search(text):
            continue
        starts = sorted(start for name in added for start in instance_starts(text, name))
        for start in reversed(starts):
            text = text[:start] + "\n        .scan_en (scan_en)," + text[start:]
        connected += len(starts)
        path.write_text(text)
    print(f"scan_en added to {len(added)} frozen modules and {connected} of their instances:",
          " ".join(sorted(added)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="frozen RTL, changed in place")
    parser.add_argument("--prefix", help="renames every module with this prefix")
    parser.add_argument("--scan-ports", metavar="GATED", help="gated RTL folder")
    args = parser.parse_args()
    if not modules(args.folder):
        print(f"FAIL  frozen_rtl  no modules in {args.folder}")
        return 1
    if args.scan_ports:
        scan_ports(args.folder, args.scan_ports)
    if args.prefix:
        prefix(args.folder, args.prefix)
    return 0


if __name__ == "__main__":
    sys.exit(main())
