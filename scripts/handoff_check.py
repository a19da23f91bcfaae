"""Checks the hand-off views: abstract pins, standalone constraints and the load test's report."""

import argparse
import re
import sys

EPSILON = 0.0015

# Commands that a written SDC holds, and those that may stand in its brackets.
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_gating_check",
    "set_propagated_clock", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_min_pulse_width", "set_ideal_network", "set_sense",
    "set_logic_zero", "set_logic_one", "set_fanout_load", "set_operating_conditions", "set_wire_load_mode",
    "set_wire_load_model", "group_path", "set_data_check", "set_max_time_borrow",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}


# ABSTRACT PINS

def read_lef_pins(path):
    """{pin: (direction, use, {layer: [rect]})} of the one macro in a LEF."""
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2 and name is None:
                name = words[1]
                pins[name] = ["", "SIGNAL", {}]
            elif name is None:
                continue
            elif words == ["END", name]:
                name = None
            elif words[0] == "DIRECTION":
                pins[name][0] = words[1]
            elif words[0] == "USE":
                pins[name][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[name][2].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return pins


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def_pins(path):
    """{pin: (direction, use, [(layer, rect)])} from a DEF's PINS, in microns."""
    units = 1000.0
    entries = []
    in_pins = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                stripped = line.strip()
                if stripped.startswith("- "):
                    entries.append(stripped)
                elif entries:
                    entries[-1] += " " + stripped
    if not in_pins:
        raise SystemExit(f"{path}: no PINS section")

    pins = {}
    for entry in entries:
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[1]
        direction, use = "", "SIGNAL"
        shapes, pending = [], []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "DIRECTION":
                direction = tokens[index + 1]
            elif token == "USE":
                use = tokens[index + 1]
            elif token == "LAYER":
                layer = tokens[index + 1]
                start = tokens.index("(", index)
                x0, y0 = float(tokens[start + 1]), float(tokens[start + 2])
                x1, y1 = float(tokens[start + 5]), float(tokens[start + 6])
                pending.append((layer, (x0, y0, x1, y1)))
                index = start + 7
                continue
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y = float(tokens[index + 2]), float(tokens[index + 3])
                orientation = tokens[index + 5]
                for layer, (x0, y0, x1, y1) in pending:
                    ax, ay = orient(x0, y0, orientation)
                    bx, by = orient(x1, y1, orientation)
                    shapes.append((layer, tuple(value / units for value in
                                                (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))))
                pending = []
                index += 6
                continue
            index += 1
        if pending:
            raise SystemExit(f"{path}: pin {name} has shapes but no placement")
        pins[name] = (direction, use, shapes)
    return pins


def read_lib_pins(path):
    """{pin: direction} of the cell in a Liberty file written for a block."""
    pins = {}
    current = None
    pin = re.compile(r'(?<![\w])pin\s*\(\s*"?([^")]+)"?\s*\)')
    direction = re.compile(r"^\s*direction\s*:\s*(\w+)")
    with open(path) as lib:
        for line in lib:
            match = pin.search(line)
            if match:
                current = match.group(1)
                continue
            match = direction.match(line)
            if match and current is not None and current not in pins:
                pins[current] = match.group(1).upper()
    return pins


def covered(rect, rects):
    x0, y0, x1, y1 = rect
    return any(a0 - EPSILON <= x0 and b0 - EPSILON <= y0 and x1 <= a1 + EPSILON and y1 <= b1 + EPSILON
               for a0, b0, a1, b1 in rects)


def check_pins(args):
    lef = read_lef_pins(args.lef)
    placed = read_def_pins(args.def_file)
    faults = []
    for name, (direction, use, shapes) in sorted(placed.items()):
        if name not in lef:
            faults.append(f"{name}: in the DEF, not in the LEF")
            continue
        lef_direction, lef_use, lef_rects = lef[name]
        if direction and direction != lef_direction:
            faults.append(f"{name}: direction {direction} in the DEF, {lef_direction} in the LEF")
        if use != lef_use:
            faults.append(f"{name}: use {use} in the DEF, {lef_use} in the LEF")
        for layer, rect in shapes:
            if not covered(rect, lef_rects.get(layer, [])):
                faults.append(f"{name}: DEF shape {layer} {' '.join(f'{value:g}' for value in rect)} "
                              "lies outside the LEF pin")
    for name in sorted(set(lef) - set(placed)):
        faults.append(f"{name}: in the LEF, not in the DEF")

    signals = {name: direction for name, (direction, use, _) in lef.items() if use not in ("POWER", "GROUND")}
    for lib in args.lib:
        modelled = read_lib_pins(lib)
        for name in sorted(set(signals) | set(modelled)):
            if name not in modelled:
                faults.append(f"{name}: in the LEF, not in {lib}")
            elif name not in signals:
                faults.append(f"{name}: in {lib}, not among the LEF's signal pins")
            elif modelled[name] != signals[name]:
                faults.append(f"{name}: direction {modelled[name]} in {lib}, {signals[name]} in the LEF")

    for fault in faults[:20]:
        print(f"pins: {fault}")
    if len(faults) > 20:
        print(f"pins: and {len(faults) - 20} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"pins: {len(lef)} in {args.lef}, {len(placed)} in the DEF, {len(args.lib)} Liberty views: "
          f"{len(faults)} mismatches: {verdict}")
    return 1 if faults else 0


# STANDALONE CONSTRAINTS

def sdc_commands(path):
    """(line number, text) of each command, continuation lines joined and comments left out."""
    commands = []
    text, start = "", 0
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.rstrip("\n")
            if not text:
                start = number
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
            if line.endswith("\\"):
                text += line[:-1] + " "
                continue
            text += line
            commands.append((start, text))
            text = ""
    if text:
        commands.append((start, text))
    return commands


def brackets(text):
    """First word of each bracketed command, or None where the brackets do not balance."""
    words = []
    depth = 0
    in_braces = 0
    for index, char in enumerate(text):
        if char == "{":
            in_braces += 1
        elif char == "}":
            in_braces -= 1
        elif in_braces:
            continue
        elif char == "[":
            depth += 1
            match = re.match(r"\s*([^\s\]]+)", text[index + 1:])
            words.append(match.group(1) if match else "")
        elif char == "]":
            depth -= 1
        if depth < 0 or in_braces < 0:
            return None
    if depth or in_braces:
        return None
    return words


def check_sdc(args):
    path_pattern = re.compile(r"(^|[\s{\"\[])(/[A-Za-z0-9_.+-]+)+")
    local = [prefix.rstrip("/") for prefix in args.forbid]
    status = 0
    for path in args.sdc:
        faults = []
        try:
            commands = sdc_commands(path)
        except OSError as error:
            print(f"sdc: {path}: {error}: FAIL")
            status = 1
            continue
        for number, text in commands:
            words = text.split()
            command = words[0]
            if command == "source":
                faults.append(f"line {number}: sources a file")
            elif command == "set" and words[1:2] == ["sdc_version"]:
                pass
            elif command not in SDC_COMMANDS:
                faults.append(f"line {number}: {command} is no SDC command (a procedure or Tcl)")
            inner = brackets(text)
            if inner is None:
                faults.append(f"line {number}: unbalanced brackets or braces")
            else:
                for word in inner:
                    if word not in SDC_QUERIES:
                        faults.append(f"line {number}: [{word} ...] is no SDC query (a procedure or Tcl)")
            if "$" in re.sub(r"\{[^{}]*\}", "", text):
                faults.append(f"line {number}: a variable outside braces")
            match = path_pattern.search(text)
            if match or any(prefix in text for prefix in local):
                faults.append(f"line {number}: names a path of this machine")
        if not commands:
            faults.append("no command")
        for fault in faults[:20]:
            print(f"sdc: {path}: {fault}")
        verdict = "FAIL" if faults else "PASS"
        print(f"sdc: {path}: {len(commands)} commands, {len(faults)} faults: {verdict}")
        status |= 1 if faults else 0
    return status


# LOAD TEST REPORT

def figures_of(text):
    """Worst setup and hold slack and total negative slack in a timing report."""
    figures = {}
    for key, pattern in (("setup", r"worst slack max (\S+)"), ("hold", r"worst slack min (\S+)"),
                         ("tns", r"tns max (\S+)")):
        match = re.search(pattern, text)
        if match:
            try:
                figures[key] = float(match.group(1))
            except ValueError:
                pass
    return figures


CROSSING = re.compile(r"^crossing (\S+) (\S+) (\S+) (setup|hold) (\S+): (max delay|min delay|clock edges), slack (\S+)$")


def crossing_faults(body, expected):
    """Faults of the crossings that a flat section lists, and a summary: every endpoint of a path
    between two clocks must be bounded by a max delay and have no hold check, and the partition
    copies must hold the expected number of them."""
    listed = re.search(r"^(\d+) crossing endpoints$", body, re.MULTILINE)
    if not listed:
        return ["no list of crossing endpoints"], ""
    found = [CROSSING.match(line).groups() for line in body.split("\n") if CROSSING.match(line)]
    if len(found) != int(listed.group(1)):
        return [f"{listed.group(1)} crossing endpoints announced, {len(found)} listed"], ""
    faults = [f"{pin} ({launch} to {capture}): timed by the clock edges, no max delay"
              for _, launch, capture, check, pin, bound, _ in found if check == "setup" and bound != "max delay"]
    faults += [f"{pin} ({launch} to {capture}): a hold check between the clocks"
               for _, launch, capture, check, pin, _, _ in found if check == "hold"]
    setup = [item for item in found if item[0] != "top" and item[3] == "setup"]
    bounded = sum(1 for item in setup if item[5] == "max delay")
    if len(setup) != expected:
        faults.append(f"{len(setup)} crossing endpoints in the partitions, {expected} expected")
    summary = f"{bounded} of {expected} crossing endpoints in the partitions bounded by a max delay"
    return faults, summary


CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIGNOFF_TOLERANCE_PS = 2.0


def signoff_figures(path):
    """{(mode, corner): {"setup": ps, "hold": ps}} from a sign-off report."""
    import json

    with open(path) as file:
        report = json.load(file)
    figures = report["checks"]["slack"]["figures"]
    found = {}
    for name, figure in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", name)
        if match:
            kind, mode, corner = match.groups()
            found.setdefault((mode, corner), {})[kind] = float(figure["value"]) * 1000.0
    return found


def read_explained(path):
    """{(level, mode, corner, kind): (path end, cause)} of the differences that have a written cause."""
    causes = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 5)
            if len(words) < 6 or words[3] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: not 'LEVEL MODE CORNER setup|hold PATH_END cause'")
            causes[tuple(words[:4])] = (words[4], words[5])
    return causes


def worst_path_ends(body, kind, slack):
    """Start and end point of the reported path of the kind whose slack is the worst one."""
    path_type = "max" if kind == "setup" else "min"
    for block in body.split("Startpoint: ")[1:]:
        ending = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        found = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if ending and found and f"Path Type: {path_type}" in block and abs(float(found.group(1)) - slack) < 0.01:
            return block.split()[0], ending.group(1)
    return None


def check_report(args):
    try:
        with open(args.report) as report:
            text = report.read()
    except OSError as error:
        print(f"load test: {args.report}: {error}: FAIL")
        return 1
    sections = {}
    current = None
    for line in text.split("\n"):
        match = re.match(r"^== (\S+) (\S+) (\S+)$", line)
        if match:
            current = match.groups()
            sections[current] = []
        elif current:
            sections[current].append(line)
    references = dict(item.split("=", 1) for item in args.reference)
    bounded = {}
    for item in args.bounded:
        section, count = item.split("=", 1)
        bounded[section] = int(count)
        if section not in args.section:
            args.section.append(section)
    if not args.section:
        print("load test: no section named: FAIL")
        return 1
    status = 0
    signoff = {}
    for item in args.signoff:
        level, path = item.split("=", 1)
        try:
            signoff[level] = signoff_figures(path)
        except (OSError, ValueError, KeyError) as error:
            print(f"load test: sign-off figures of {level} ({path}): {error}: FAIL")
            status = 1
    causes = {}
    if args.explained:
        try:
            causes = read_explained(args.explained)
        except (OSError, ValueError) as error:
            print(f"load test: {error}: FAIL")
            status = 1

    rows = []
    for item in args.section:
        level, mode, corner = item.split("/")
        name = f"{level} {mode} {corner}"
        lines = sections.get((level, mode, corner))
        if lines is None:
            print(f"load test: {name}: no section: FAIL")
            status = 1
            continue
        body = "\n".join(lines)
        figures = figures_of(body)
        paths = len(re.findall(r"slack \((MET|VIOLATED)\)", body))
        missing = [key for key in ("setup", "hold", "tns") if key not in figures]
        if missing or not paths:
            print(f"load test: {name}: no {', '.join(missing) or 'path report'}: FAIL")
            status = 1
            continue
        summary = f"setup {figures['setup']:+.2f} ps, hold {figures['hold']:+.2f} ps, tns {figures['tns']:.2f} ps"
        verdict = "PASS"
        notes = []
        if figures["setup"] < 0 or figures["hold"] < 0:
            notes.append("negative slack")
            verdict = "FAIL"
        if item in references:
            try:
                with open(references[item]) as reference:
                    expected = figures_of(reference.read())
            except OSError as error:
                print(f"load test: {name}: {error}: FAIL")
                status = 1
                continue
            apart = [key for key in ("setup", "hold", "tns")
                     if key not in expected or abs(expected[key] - figures[key]) > args.tolerance]
            if apart:
                wanted = ", ".join(f"{key} {expected.get(key, 'none')}" for key in apart)
                notes.append(f"differs from the layout with the project's constraints ({wanted})")
                verdict = "FAIL"
            else:
                notes.append("as the layout with the project's constraints")
        row = [level, mode, CORNER_NAMES[corner], figures["setup"], None, figures["hold"], None, ""]
        if level in signoff:
            reference = signoff[level].get((mode, CORNER_NAMES[corner]))
            if reference is None or "setup" not in reference or "hold" not in reference:
                notes.append(f"the sign-off report has no figures of {mode} at {CORNER_NAMES[corner]}")
                verdict = "FAIL"
            else:
                row[4], row[6] = reference["setup"], reference["hold"]
                for kind in ("setup", "hold"):
                    difference = figures[kind] - reference[kind]
                    written = causes.get((level, mode, corner, kind))
                    cause = written[1] if written else None
                    if abs(difference) > SIGNOFF_TOLERANCE_PS:
                        ends = worst_path_ends(body, kind, figures[kind])
                        if cause is None:
                            notes.append(f"{kind} differs from the sign-off by {difference:+.2f} ps "
                                         f"({reference[kind]:+.2f} ps) and no cause is written")
                            verdict = "FAIL"
                        elif ends is None:
                            notes.append(f"no reported {kind} path has the worst slack, so the written cause "
                                         f"cannot be matched to it")
                            verdict = "FAIL"
                        elif written[0] not in ends:
                            notes.append(f"the written cause names {written[0]}, but the worst {kind} path runs "
                                         f"from {ends[0]} to {ends[1]}")
                            verdict = "FAIL"
                        else:
                            notes.append(f"{kind} {difference:+.2f} ps from the sign-off: {cause}")
                            row[7] = cause
                    else:
                        notes.append(f"{kind} within {SIGNOFF_TOLERANCE_PS:.0f} ps of the sign-off")
                        if cause is not None:
                            row[7] = f"(written cause no longer needed) {cause}"
        if item in bounded:
            faults, crossings = crossing_faults(body, bounded[item])
            for fault in faults[:10]:
                print(f"load test: {name}: {fault}")
            if len(faults) > 10:
                print(f"load test: {name}: and {len(faults) - 10} more crossing faults")
            if crossings:
                notes.append(crossings)
            if faults:
                notes.append(f"{len(faults)} crossing faults")
                verdict = "FAIL"
        if verdict == "FAIL":
            status = 1
            for note in notes:
                if "differs from the" in note and "by" in note:
                    print(f"load test: {level} {mode} {corner}: {note.split(' by ')[0]}")
        rows.append(row)
        print(f"load test: {name}: loaded and timed, {'; '.join([summary] + notes)}: {verdict}")

    if args.table:
        with open(args.table, "w") as table:
            table.write("Load test against the sign-off (worst slack, ps)\n")
            table.write("=================================================\n\n")
            table.write(".. list-table::\n   :header-rows: 1\n\n")
            header = ["level", "mode", "corner", "setup", "sign-off setup", "hold", "sign-off hold", "cause of a difference"]
            table.write("   * - " + "\n     - ".join(header) + "\n")
            for row in rows:
                cells = [row[0], row[1], row[2]] + [
                    "" if value is None else f"{value:+.2f}" for value in row[3:7]] + [row[7]]
                table.write("   * - " + "\n     - ".join(cell if cell else " " for cell in cells) + "\n")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="LEF pins against the DEF's and the Liberty views'")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--lib", action="append", default=[])
    sdc = commands.add_parser("sdc", help="constraints that stand alone")
    sdc.add_argument("sdc", nargs="+")
    sdc.add_argument("--forbid", action="append", default=[], help="a path that must not appear")
    report = commands.add_parser("report", help="a load test report with a section for each level, mode and corner")
    report.add_argument("report")
    report.add_argument("--section", action="append", default=[], metavar="LEVEL/MODE/CORNER")
    report.add_argument("--reference", action="append", default=[], metavar="LEVEL/MODE/CORNER=FILE",
                        help="slack of the same mode on the layout, which the section must repeat")
    report.add_argument("--bounded", action="append", default=[], metavar="LEVEL/MODE/CORNER=COUNT",
                        help="a flat section in which every endpoint of a path between two clocks must be "
                             "bounded by a max delay with no hold check, COUNT of them in the partition copies")
    report.add_argument("--tolerance", type=float, default=0.05, help="ps")
    report.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="the sign-off's report.json, whose setup and hold figures of each mode and corner "
                             "the section must come within 2 ps of, unless --explained gives the cause")
    report.add_argument("--explained", help="file of written causes: LEVEL MODE CORNER setup|hold PATH_END cause, "
                        "where PATH_END is the start or end point of the section's worst path of that kind")
    report.add_argument("--table", help="reStructuredText table of the comparison")
    args = parser.parse_args()
    check = {"pins": check_pins, "sdc": check_sdc, "report": check_report}[args.command]
    sys.exit(check(args))


if __name__ == "__main__":
    main()
