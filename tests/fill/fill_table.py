# ==============================================================================
#  fill_table.py                     Timing with and without fill, side by side
# ==============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

FILLS = ("without", "with")
CORNERS = ("slow", "typ", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Speed grades: functional SDC, sign-off configuration whose goals apply,
# and the setup target with the fill where it differs from that goal. At
# 140 MHz the layout must keep 0.00 ns with the fill, while sign-off keeps
# its +0.10 ns goal.
GRADES = {
    "128": {"sdc": "constraints/galangal_icp_func.sdc", "config": "signoff/galangal_icp.toml", "fill_setup": None},
    "140": {"sdc": "constraints/galangal_icp_func_140.sdc", "config": "signoff/galangal_icp_140.toml", "fill_setup": 0.0},
}

# Timings of the sessions: the functional mode at each grade, and the shift
# mode, whose constraints are the same at both grades and are judged
# against the tighter targets.
TIMINGS = {"func_128": ("func", "128"), "func_140": ("func", "140"), "shift": ("shift", "both")}


def read_part(path):
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+) (-?[0-9]+(?:\.[0-9]+)?)", line)
        if not match:
            raise ValueError(f"line not understood in {path}: {line}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def read_goals(config):
    goals = {}
    data = tomllib.loads(config.read_text())
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for table in [data] + [tomllib.loads(Path(name).read_text()) for name in includes]:
        for goal in table.get("goal", []):
            for side in ("min", "max"):
                if side in goal:
                    goals[goal["figure"]] = goal[side]
    return goals


def sdc_period(path):
    match = re.search(r"^set clk_period\s+([0-9.]+)", Path(path).read_text(), re.MULTILINE)
    if not match:
        raise ValueError(f"no clk_period in {path}")
    return float(match.group(1))


def read_tcl_values(path, pattern):
    values = {}
    for match in re.finditer(pattern, Path(path).read_text(), re.MULTILINE):
        values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--output", type=Path, help="folder of the table and the net list; default the parts'")
    parser.add_argument("--signoff", action="append", default=[],
                        help="GRADE=PATH, report.json of a sign-off run at that grade, shown beside")
    parser.add_argument("--setup-target", type=float, help="replaces the setup target of both grades")
    parser.add_argument("--hold-target", type=float, help="replaces the hold target of both grades")
    parser.add_argument("--net-margin-setup", type=float, default=0.0, help="ns above the setup target for the net list")
    parser.add_argument("--net-margin-hold", type=float, default=0.0, help="ns above the hold target for the net list")
    parser.add_argument("--net-margin-slew", type=float, default=0.0, help="points below the slew target for the net list")
    args = parser.parse_args()

    output = args.output or args.folder
    output.mkdir(parents=True, exist_ok=True)
    failures = []

    # Targets
    limits = read_tcl_values("tests/targets/targets.tcl", r"^set LIMIT\((\w+)\)\s+([0-9.]+)")
    goals, setup_targets, hold_targets, periods = {}, {}, {}, {}
    for grade, entry in GRADES.items():
        goals[grade] = read_goals(Path(entry["config"]))
        setup = entry["fill_setup"] if entry["fill_setup"] is not None else goals[grade]["setup_slack_ns"]
        setup_targets[grade] = args.setup_target if args.setup_target is not None else setup
        hold_targets[grade] = args.hold_target if args.hold_target is not None else goals[grade]["hold_slack_ns"]
        periods[grade] = sdc_period(entry["sdc"])
    setup_targets["both"] = max(setup_targets["128"], setup_targets["140"])
    hold_targets["both"] = max(hold_targets["128"], hold_targets["140"])

    # Parts
    parts = {}
    for fill in FILLS:
        for corner in CORNERS:
            path = args.folder / f"{fill}_{corner}.part"
            if not path.is_file():
                failures.append(f"no part for {fill} fill at {corner}, see {args.folder / f'{fill}_{corner}.log'}")
                continue
            parts[fill, corner] = read_part(path)
        for grade in GRADES:
            path = args.folder / f"{fill}_typ_power_{grade}.part"
            if not path.is_file():
                failures.append(f"no {grade} MHz power part for {fill} fill, see "
                                f"{args.folder / f'{fill}_power_{grade}.log'}")
            elif (fill, "typ") in parts:
                parts[fill, "typ"].update({f"{name}_{grade}": value for name, value in read_part(path).items()})

    # Each timing and power session must have read the period of its grade.
    for (fill, corner), part in parts.items():
        for grade, period in periods.items():
            names = [f"clk_period_func_{grade}"] + ([f"power_period_{grade}"] if corner == "typ" else [])
            for name in names:
                if name not in part:
                    failures.append(f"no {name} in the {fill} fill part at {corner}")
                elif abs(part[name] - period) > 1e-3:
                    failures.append(f"{name} {part[name]:.3f} ns in the {fill} fill part at {corner}, "
                                    f"{period:.2f} ns in {GRADES[grade]['sdc']}")

    # Settings of the layout that the sessions read, else the main flow's
    settings = read_tcl_values("flow/settings.tcl", r"^set (SRAM_CLOCK_ADVANCE|SRAM_ADVANCE_WINDOW)\s+([0-9.]+)")
    slow = parts.get(("with", "slow"), {})
    advance = slow.get("sram_advance_aim", settings["SRAM_CLOCK_ADVANCE"])
    window = slow.get("sram_advance_window", settings["SRAM_ADVANCE_WINDOW"])
    advance_low = advance - window
    advance_high = advance + window

    signoff, signoff_paths = {}, {}
    for entry in args.signoff:
        grade, _, name = entry.partition("=")
        if grade not in GRADES:
            parser.error(f"--signoff takes GRADE=PATH with GRADE one of {', '.join(GRADES)}")
        path = Path(name)
        if path.is_file():
            signoff[grade] = json.loads(path.read_text())["figures"]
            signoff_paths[grade] = path
            period = signoff[grade].get("period_clk_ns")
            if period is None or abs(period - periods[grade]) > 1e-3:
                failures.append(f"the {grade} MHz sign-off report {path} gives a clk period of {period} ns")
        else:
            print(f"fill-timing: no {grade} MHz sign-off report {path}, its column is left empty")

    # Rows: label, mode, grade, corner, figure, sign-off figure, unit, target text, judge
    rows = []

    def at_least(bound):
        return lambda value: value >= bound

    def at_most(bound):
        return lambda value: value <= bound

    for check, targets in (("setup", setup_targets), ("hold", hold_targets)):
        for corner in CORNERS:
            for timing, (mode, grade) in TIMINGS.items():
                target = targets[grade]
                rows.append((f"{check} slack", mode, grade, corner, f"{check}_{timing}",
                             f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns", "ns",
                             f">= {target:.2f}", at_least(target)))
                rows.append((f"{check} ends below 0", mode, grade, corner, f"{check}_violating_{timing}",
                             None, "", "0", at_most(0)))
    rows.append(("clock insertion", "func", "both", "slow", "clock_insertion", None, "ns",
                 f"<= {limits['clock_insertion']:.2f}", at_most(limits["clock_insertion"])))
    rows.append(("port register window", "func", "both", "slow", "port_register_window", None, "ns",
                 f"<= {limits['port_register_window']:.2f}", at_most(limits["port_register_window"])))
    for corner, judged in (("slow", True), ("fast", False)):
        for end in ("min", "max"):
            bound = advance_low if end == "min" else advance_high
            judge = (at_least(bound) if end == "min" else at_most(bound)) if judged else None
            text = (f">= {bound:.2f}" if end == "min" else f"<= {bound:.2f}") if judged else "not judged"
            rows.append((f"SRAM clock advance, {end}", "func", "both", corner, f"sram_advance_{end}", None, "ns",
                         text, judge))
    for corner in CORNERS:
        for mode in ("func", "shift"):
            rows.append(("slew to its limit", mode, "both", corner, f"slew_to_limit_{mode}", None, "%",
                         f"<= {limits['slew_to_limit']:.0f}", at_most(limits["slew_to_limit"])))
    rows.append(("clock pin slew", "func", "both", "typ", "clock_pin_slew", "clock_slew_ps", "ps",
                 f"<= {limits['clock_pin_slew']:.0f}", at_most(limits["clock_pin_slew"])))
    for grade in GRADES:
        rows.append(("power", "func", grade, "typ", f"power_{grade}", "power_mw", "mW",
                     f"<= {goals[grade]['power_mw']:.1f}", at_most(goals[grade]["power_mw"])))
        rows.append(("clock power", "func", grade, "typ", f"clock_power_{grade}", "clock_power_mw", "mW",
                     f"<= {goals[grade]['clock_power_mw']:.1f}", at_most(goals[grade]["clock_power_mw"])))
    for corner in CORNERS:
        rows.append(("fill shapes", "", "", corner, "fill_shapes", None, "", "> 0", lambda value: value > 0))

    def shown(value, unit, sign=""):
        if value is None:
            return "-"
        digits = {"": 0, "ps": 1, "%": 2, "mW": 2}.get(unit, 3)
        return f"{value:{sign}.{digits}f}"

    def grade_text(grade):
        return f"{grade} MHz" if grade in GRADES else grade

    table = []
    for label, mode, grade, corner, name, signoff_name, unit, target_text, judge in rows:
        values = {}
        for fill in FILLS:
            part = parts.get((fill, corner))
            if part is None:
                values[fill] = None
            elif name not in part:
                values[fill] = None
                failures.append(f"no {name} in the {fill} fill part at {corner}")
            else:
                values[fill] = part[name]
        change = None
        if values["without"] is not None and values["with"] is not None and name != "fill_shapes":
            change = values["with"] - values["without"]
        verdict = "-"
        if judge is not None and values["with"] is not None:
            verdict = "met" if judge(values["with"]) else "MISSED"
            if verdict == "MISSED":
                where = " ".join(item for item in (mode, grade_text(grade), corner) if item)
                failures.append(f"{label} {where}: {shown(values['with'], unit)} {unit} with fill, target {target_text}")
        # The sign-off column of a figure that does not depend on the grade
        # is the flow's grade, 140 MHz.
        source = signoff.get(grade if grade in GRADES else "140", {})
        reference = source.get(signoff_name) if signoff_name else None
        title = f"{label} ({unit})" if unit else label
        table.append([title, mode, grade_text(grade), corner, shown(values["without"], unit), shown(values["with"], unit),
                      shown(change, unit, "+"),
                      shown(reference, unit), target_text, verdict])

    # Nets short of their target with fill
    list_setup = min((part["list_setup"] for (fill, _), part in parts.items() if fill == "with"), default=None)
    list_hold = min((part["list_hold"] for (fill, _), part in parts.items() if fill == "with"), default=None)
    list_slew = max((part["list_slew"] for (fill, _), part in parts.items() if fill == "with"), default=None)
    if list_setup is not None and (list_setup < setup_targets["both"] + args.net_margin_setup
                                   or list_hold < hold_targets["both"] + args.net_margin_hold
                                   or list_slew > limits["slew_to_limit"] - args.net_margin_slew):
        failures.append("the sessions listed fewer paths or slews than the targets need")
    # The net list may keep a margin below the targets, for the flow's wider
    # fill spacing. Slews are listed by mode alone.
    list_slew_bound = limits["slew_to_limit"] - args.net_margin_slew
    short_nets = set()
    short_paths = 0
    short_slews = 0
    worst_paths = []
    for corner in CORNERS:
        path = args.folder / f"with_{corner}.tsv"
        if not path.is_file():
            continue
        lines = path.read_text().splitlines()
        for line in lines[1:]:
            fill, _, timing, check, value, start, end, nets = line.split("\t")
            value = float(value)
            if check == "slew":
                short = value > list_slew_bound
            else:
                mode, grade = TIMINGS[timing]
                bound = (setup_targets[grade] + args.net_margin_setup if check == "setup"
                         else hold_targets[grade] + args.net_margin_hold)
                short = value < bound
                worst_paths.append((check, mode, grade_text(grade), corner, value, start, end, len(nets.split())))
            if short:
                short_nets.update(nets.split())
                if check == "slew":
                    short_slews += 1
                else:
                    short_paths += 1
    (output / "fill_short_nets.txt").write_text("".join(f"{net}\n" for net in sorted(short_nets)))

    # Table
    headers = ["Figure", "Mode", "Grade", "Corner", "Without fill", "With fill", "Change", "Sign-off", "Target", "Verdict"]
    widths = [max(len(headers[index]), *(len(row[index]) for row in table)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Figures of the layout with and without its metal fill, on the project's",
             "extraction and the sign-off constraints of each mode and speed grade. The",
             "shift mode and the figures of the clock tree and slews are the same at",
             "both grades and are taken once.",
             ""]
    for grade, path in signoff_paths.items():
        lines[-1:-1] = ["", f"The {grade} MHz sign-off rows are taken from {path}."]
    lines += [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]

    lines += ["The worst paths with fill, by check, mode, grade and corner.", ""]
    picked = []
    for check, corner in (("setup", "slow"), ("setup", "fast"), ("hold", "fast"), ("hold", "slow")):
        for mode, grade in TIMINGS.values():
            key = (check, mode, grade_text(grade), corner)
            group = sorted((item for item in worst_paths if item[:4] == key), key=lambda item: item[4])
            picked += group[:3]
    path_rows = [[check, mode, grade, corner, f"{value:.3f}", start, end, str(count)]
                 for check, mode, grade, corner, value, start, end, count in picked]
    path_headers = ["Check", "Mode", "Grade", "Corner", "Slack (ns)", "Startpoint", "Endpoint", "Nets"]
    if path_rows:
        widths = [max(len(path_headers[index]), *(len(row[index]) for row in path_rows))
                  for index in range(len(path_headers))]
        rule = "  ".join("=" * width for width in widths)
        lines += [rule, "  ".join(header.ljust(width) for header, width in zip(path_headers, widths)), rule]
        for row in path_rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines += [rule, ""]
    lines.append(f"{len(short_nets)} nets lie on the {short_paths} paths and {short_slews} slews that miss "
                 f"their target with fill (setup {setup_targets['128']:.2f} ns at 128 MHz and "
                 f"{setup_targets['140']:.2f} ns at 140 MHz, hold {hold_targets['both']:.2f} ns, slew "
                 f"{limits['slew_to_limit']:.0f}% of its limit), listed in fill_short_nets.txt.")
    (output / "fill_timing.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    for failure in failures:
        print(f"FAIL  fill-timing  {failure}")
    if failures:
        return 1
    print(f"PASS  fill-timing  every figure with fill meets its target, {output / 'fill_timing.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
