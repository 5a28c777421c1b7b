#!/usr/bin/env python3
# ==============================================================================
#  eco1_names.py                     Base decode cells of ECO 1 after synthesis
# ==============================================================================
# Synthesis numbers its cells afresh on every run, so the decode cells that
# eco/eco1_map.tcl names in one netlist have other names in the next. Each
# named cell's output is simulated on random words over its fan-in cone,
# which ends at registers, macros and ports that keep their names, and the
# new netlist's cell that computes the same word is reported in its place.
#
#   eco1_names.py OLD.v NEW.v LIBERTY CELL...

import random
import re
import sys

WORDS = 4
WIDTH = 64
MASK = (1 << WIDTH) - 1


# ------------------------------------------------------------------------------
#  Liberty functions
# ------------------------------------------------------------------------------
def read_functions(path):
    text = open(path).read()
    functions = {}
    sequential = set()
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = cell.group(1)
        start = cell.end()
        depth = 1
        position = start
        while depth:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            sequential.add(name)
            continue
        starts = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for index, pin in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
            found = re.search(r'\bfunction\s*:\s*"([^"]*)"', body[pin.end():end])
            if found:
                functions.setdefault(name, {})[pin.group(1)] = found.group(1)
    return functions, sequential


def to_python(expression):
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression.strip(), "<function>", "eval")


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    cells = {}
    assigns = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2)
        cells[name.lstrip("\\")] = (master, pins)
    for match in re.finditer(r"\n\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text):
        assigns.append((match.group(1).strip(), match.group(2).strip()))
    return cells, assigns


def build_drivers(cells, assigns, functions):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master in functions and pin in functions[master]:
                drivers[net] = (name, pin)
    for target, source in assigns:
        drivers[target] = ("=", source)
    return drivers


class Evaluator:
    def __init__(self, cells, assigns, functions, values):
        self.cells = cells
        self.functions = functions
        self.drivers = build_drivers(cells, assigns, functions)
        self.compiled = {}
        self.values = values
        self.cache = {}
        self.leaves = set()

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        if re.fullmatch(r"1'b0|1'h0", net):
            return 0
        if re.fullmatch(r"1'b1|1'h1", net):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.leaves.add(current)
                self.cache[current] = self.values(current)
                stack.pop()
                continue
            if driver[0] == "=":
                source = driver[1]
                if re.fullmatch(r"1'b[01]|1'h[01]", source):
                    self.cache[current] = MASK if source.endswith("1") else 0
                    stack.pop()
                elif source in self.cache:
                    self.cache[current] = self.cache[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            name, pin = driver
            master, pins = self.cells[name]
            inputs = [connected for other, connected in pins.items() if other != pin and connected]
            missing = [connected for connected in inputs if connected not in self.cache
                       and not re.fullmatch(r"1'b[01]|1'h[01]", connected)]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = to_python(self.functions[master][pin])
            values = {other: (self.cache[connected] if connected in self.cache
                              else (MASK if connected.endswith("1") else 0))
                      for other, connected in pins.items() if other != pin and connected}
            self.cache[current] = eval(self.compiled[key], {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.cache[net]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eco1_names.py OLD.v NEW.v LIBERTY CELL...")
    old_path, new_path, liberty, wanted = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    functions, sequential = read_functions(liberty)
    old_cells, old_assigns = read_netlist(old_path)
    new_cells, new_assigns = read_netlist(new_path)

    # leaves by name in each netlist: the net on an instance pin of a
    # register, macro or port, which both netlists share
    def leaf_nets(cells):
        names = {}
        for name, (master, pins) in cells.items():
            if master in functions:
                continue
            for pin, net in pins.items():
                names[net] = f"{name}/{pin}"
        return names

    old_leaves = leaf_nets(old_cells)
    new_leaves = leaf_nets(new_cells)
    for path, leaves in ((old_path, old_leaves), (new_path, new_leaves)):
        for port in re.findall(r"\n\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", open(path).read()):
            leaves[port] = "port:" + port
    failed = False
    for cell in wanted:
        if cell not in old_cells:
            print(f"eco1_names: no cell {cell} in {old_path}")
            failed = True
            continue
        master, pins = old_cells[cell]
        outputs = [pin for pin in pins if pin in functions.get(master, {})]
        if len(outputs) != 1:
            print(f"eco1_names: {cell} ({master}) has no single output")
            failed = True
            continue
        output = outputs[0]
        words = {}

        def draw(name):
            if name not in words:
                words[name] = [random.Random(f"{name}:{word}").getrandbits(WIDTH) for word in range(WORDS)]
            return words[name]

        signature = []
        leaves = None
        for word in range(WORDS):
            old = Evaluator(old_cells, old_assigns, functions,
                            lambda net: draw(old_leaves.get(net, "net:" + net))[word])
            signature.append(old.net(pins[output]))
            leaves = old.leaves
        named = sorted(old_leaves.get(net, "net:" + net) for net in leaves)
        unnamed = [name for name in named if name.startswith("net:")]
        if unnamed:
            print(f"eco1_names: {cell} reads nets with no register, macro or port: {' '.join(unnamed[:5])}")
            failed = True
            continue
        missing = [name for name in named if name not in new_leaves.values()]
        if missing:
            print(f"eco1_names: {cell} reads {' '.join(missing[:5])}, which the new netlist lacks")
            failed = True
            continue

        # candidates: every combinational output of the new netlist whose cone
        # ends on the same leaves, evaluated word by word
        matches = []
        evaluators = [Evaluator(new_cells, new_assigns, functions,
                                lambda net, word=word: draw(new_leaves.get(net, "net:" + net))[word])
                      for word in range(WORDS)]
        leaf_set = set(named)
        for name, (other_master, other_pins) in new_cells.items():
            for pin, net in other_pins.items():
                if pin not in functions.get(other_master, {}):
                    continue
                if all(evaluators[word].net(net) == signature[word] for word in range(WORDS)):
                    matches.append((name, pin, other_master))
        if not matches:
            print(f"eco1_names: {cell}/{output} ({master}) has no match over {len(named)} leaves")
            failed = True
            continue
        same = [match for match in matches if match[2] == master and match[1] == output]
        chosen = (same or matches)[0]
        print(f"{cell} {output} {master} -> {chosen[0]} {chosen[1]} {chosen[2]} "
              f"({len(matches)} cells compute it, {len(named)} leaves)")
        for extra in matches:
            if extra != chosen:
                print(f"    also {extra[0]} {extra[1]} {extra[2]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
