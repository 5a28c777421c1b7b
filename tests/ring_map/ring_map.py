#!/usr/bin/env python3
# ==============================================================================
#  ring_map.py                       Register map table to ring map bench input
# ==============================================================================

import argparse
import re
import sys

SECTION = "Register map"
TYPES = {"RO": 0, "RW": 1}
FIELD = re.compile(r"^(\d+)(?::(\d+))?\s+[A-Za-z`]")
ADDRESS = re.compile(r"^0x([0-9A-Fa-f]{2})$")
RESET = re.compile(r"^0x([0-9A-Fa-f]{4})$")
NAME = re.compile(r"^``([A-Z][A-Z0-9_]*)``$")

# What the bench compares each read-only register with once a result has
# been taken at the pose port, by the register's name in the map.
SOURCES = {
    "ID": 1, "STATUS": 2, "WINDOWS": 3, "INLIERS": 4, "RESIDUAL": 5, "PASSES": 6,
    "RESULT_A_LO": 7, "RESULT_A_HI": 8, "RESULT_B_LO": 9, "RESULT_B_HI": 10,
    "RESULT_TX_LO": 11, "RESULT_TX_HI": 12, "RESULT_TY_LO": 13, "RESULT_TY_HI": 14,
    "PASS_CYCLES": 15, "POINT_LATENCY": 16, "POSE_LATENCY": 17,
}


class MapError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------------------

def table_lines(lines):
    """Lines of the first simple table under the section heading."""
    for index, line in enumerate(lines):
        heading = re.sub(r"^[\d.]+\s+", "", line.strip())
        underline = lines[index + 1].strip() if index + 1 < len(lines) else ""
        if heading == SECTION and underline and set(underline) == {"-"}:
            break
    else:
        raise MapError(f"no section '{SECTION}'")

    rules = []
    for number in range(index + 2, len(lines)):
        text = lines[number].rstrip()
        if re.fullmatch(r"=+( +=+)+", text):
            rules.append(number)
            if len(rules) == 3:
                return lines[rules[0]], lines[rules[0] + 1], lines[rules[1] + 1:rules[2]]
        elif re.fullmatch(r"[-=~^]{3,}", text):
            break
    raise MapError(f"no complete table in section '{SECTION}'")


def columns(rule):
    spans = [match.span() for match in re.finditer(r"=+", rule)]
    starts = [start for start, _ in spans]
    return [(start, starts[k + 1] if k + 1 < len(starts) else None)
            for k, start in enumerate(starts)]


def cells(line, spans):
    return [line[start:end].strip() if end else line[start:].strip() for start, end in spans]


# ------------------------------------------------------------------------------
#  Registers
# ------------------------------------------------------------------------------

def split_items(text):
    """Comma-separated items of a Contents cell, outside parentheses. A comma
    inside a number (1,024) is not followed by a space."""
    items, depth, current = [], 0, ""
    for k, char in enumerate(text):
        depth += (char == "(") - (char == ")")
        if char == "," and depth == 0 and text[k + 1:k + 2] == " ":
            items.append(current.strip())
            current = ""
        else:
            current += char
    items.append(current.strip())
    return [item for item in items if item]


def field_mask(contents, name):
    mask = 0
    for item in split_items(contents):
        match = FIELD.match(item)
        if not match:
            continue
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) is not None else high
        if not 0 <= low <= high <= 15:
            raise MapError(f"{name}: field {item!r} outside bits 15:0")
        field = ((1 << (high - low + 1)) - 1) << low
        if mask & field:
            raise MapError(f"{name}: field {item!r} overlaps another")
        mask |= field
    return mask or 0xFFFF


def registers(text):
    header_rule, header, body = table_lines(text.splitlines())
    spans = columns(header_rule)
    titles = cells(header, spans)
    if titles != ["Address", "Name", "Type", "Reset", "Contents"]:
        raise MapError(f"table columns {titles}")

    rows = []
    for line in body:
        if not line.strip():
            continue
        row = cells(line, spans)
        if row[0]:
            rows.append(row)
        elif rows and not any(row[1:4]):
            rows[-1][4] = f"{rows[-1][4]} {row[4]}".strip()
        else:
            raise MapError(f"line not understood: {line.strip()!r}")
    if not rows:
        raise MapError("table holds no register")

    found = {}
    for address_text, name_text, kind, reset_text, contents in rows:
        address, name, reset = ADDRESS.match(address_text), NAME.match(name_text), \
            RESET.match(reset_text)
        if not address or not name or not reset:
            raise MapError(f"row not understood: {address_text} {name_text} {reset_text}")
        name = name.group(1)
        if kind not in TYPES:
            raise MapError(f"{name}: access type {kind} is not one the bench can check")
        if kind == "RO" and name not in SOURCES:
            raise MapError(f"{name}: read-only register that the bench has no value for")
        address, reset = int(address.group(1), 16), int(reset.group(1), 16)
        if address in found:
            raise MapError(f"{name}: address 0x{address:02X} also holds {found[address][0]}")
        mask = field_mask(contents, name)
        if reset & ~mask:
            raise MapError(f"{name}: reset 0x{reset:04X} sets bits outside its fields "
                           f"0x{mask:04X}")
        found[address] = (name, kind, reset, mask)
    return found


# ------------------------------------------------------------------------------
#  Bench input
# ------------------------------------------------------------------------------

def write_map(found, path, source):
    """One line per address: expected value (44:40), present (36), type (35:32),
    field mask (31:16) and reset value (15:0)."""
    with open(path, "w") as handle:
        handle.write(f"// Written by tests/ring_map/ring_map.py from {source}.\n")
        for address in range(256):
            if address in found:
                name, kind, reset, mask = found[address]
                source = SOURCES.get(name, 0) if kind == "RO" else 0
                word = source << 40 | 1 << 36 | TYPES[kind] << 32 | mask << 16 | reset
                handle.write(f"{word:012x} // {address:02X} {name} {kind}\n")
            else:
                handle.write(f"{0:012x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.doc) as handle:
            found = registers(handle.read())
    except (OSError, MapError) as error:
        print(f"FAIL  ring_map_table  {args.doc}: {error}")
        return 1
    write_map(found, args.out, args.doc)
    writable = sum(1 for entry in found.values() if entry[1] == "RW")
    print(f"PASS  ring_map_table  {len(found)} registers ({writable} RW) from {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
