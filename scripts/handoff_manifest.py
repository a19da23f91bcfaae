"""Writes the manifest of the hand-off folder: each file, its size, how it was made and the commit."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("ingress_port", "ingress_buffer")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift", "capture")

# Which delivered view serves which analysis at the chip level.
USES = [
    ("functional setup and hold of the chip",
     "ingress_buffer_func_slow.lib for setup, ingress_buffer_func_fast.lib for hold, "
     "ingress_buffer_func_typical.lib for power and typical timing; ingress_buffer.func.CORNER.sdc for the "
     "block's own budgets"),
    ("scan shift at the chip level (test_mode and scan_en high)",
     "ingress_buffer_shift_*.lib, whose arcs hold the scan ports against scan_clk and each reset pin past its "
     "synchronizer; ingress_buffer.shift.CORNER.sdc"),
    ("the capture cycle (test_mode high, scan_en low)",
     "ingress_buffer_capture_*.lib and ingress_buffer.capture.CORNER.sdc: setup at SS, hold at FF"),
    ("the block timed as a netlist (flat)",
     "ingress_buffer.v and ingress_port.v linked flat, ingress_buffer.spef and ingress_port.spef read under each "
     "partition instance, ingress_buffer.MODE.CORNER.sdc and then ingress_buffer.MODE.CORNER.flat.sdc, which adds "
     "the FIFO macro's derate and, in func, the bounds of the crossings inside the partitions; the top's "
     "constraints alone leave those crossings as paths between unrelated clocks"),
    ("timing of one partition alone, or the top with partitions as macros",
     "ingress_port_MODE_CORNER.lib and ingress_port.lef of the same mode and corner for all eight "
     "partitions; the top's sign-off itself read the func models in every mode"),
    ("physical integration: placement, routing, DRC and LVS",
     "ingress_buffer.lef, ingress_buffer.gds and ingress_buffer.pg.v"),
]

ROUTED = {
    "ingress_port": "the partition's routing stage (flow/route.tcl)",
    "ingress_buffer": "the top's finishing stage (flow/ingress_buffer/finish.tcl)",
}


def describe(level, name, sdcs, flat_sdcs):
    """How a delivered file was made, or None for a file that the hand-off does not know."""
    routed = ROUTED[level]
    match = re.fullmatch(rf"{level}\.(\w+)\.(slow|typical|fast)\.flat\.sdc", name)
    if match and match.group(1) in flat_sdcs and level == "ingress_buffer":
        mode, corner = match.groups()
        crossings = (" and the bounds of the crossings between each partition's MAC clock and the core clock"
                     if mode == "func" else "")
        return (f"Copy of {flat_sdcs[mode]}, which is plain SDC and the same at every corner: the FIFO macro's "
                f"derate{crossings}, as the partition's own constraints of {mode} hold them. It is read after "
                f"{level}.{mode}.{corner}.sdc when both netlists are linked flat.")
    if name == f"{level}.gds":
        merged = "the kit's cell layouts" + (" and the partition's GDS" if level == "ingress_buffer" else "")
        return f"Copy of final.gds, merged by the GDS step (flow/merge_gds.py) from the routed DEF with {merged}."
    if name == f"{level}.lef":
        if level == "ingress_port":
            return ("Copy of the partition's abstract from its view step (flow/views.tcl with "
                    "scripts/abstract_pins.py), written from the routed database.")
        return ("Abstract written from the routed database (flow/handoff_views.tcl) and closed layer by "
                "layer by scripts/handoff_abstract.py, with the supply straps and bumps as supply pins.")
    match = re.fullmatch(rf"{level}_(func|shift|capture)_(slow|typical|fast)\.lib", name)
    if match:
        mode, corner = match.groups()
        if level == "ingress_port":
            source = ("flow/views.tcl, ingress_port_" + ("" if mode == "func" else f"{mode}_") + f"{corner}.lib")
            return (f"Copy of the partition's timing model of {mode} at {CORNERS[corner]} from its view step "
                    f"({source}), with the library renamed; one mode and corner a session, from "
                    f"{sdcs[(level, mode)]} with its driving cells stood down and the routed SPEF of the "
                    "partition's flow. The top's sign-off read the func models.")
        return (f"Timing model of {mode} at {CORNERS[corner]} (flow/handoff_views.tcl), one mode and corner a "
                f"session, from {sdcs[(level, mode)]} with its driving cells stood down, the delivered SPEF and the "
                f"partition's delivered model of {mode} at {CORNERS[corner]} for each partition.")
    if name == f"{level}.v":
        return "Netlist written from the routed database (flow/handoff_views.tcl), fill and taps left out."
    if name == f"{level}.pg.v":
        return ("Netlist with supply connections, written from the routed database (flow/handoff_views.tcl), "
                "fill and taps left out.")
    if name == f"{level}.spef":
        return (f"Copy of the sign-off's extraction of the routed layout from {routed} (build/signoff/{level}/"
                "parasitics), the parasitics that the sign-off timed at every corner.")
    match = re.fullmatch(rf"{level}\.(\w+)\.(slow|typical|fast)\.sdc", name)
    if match and (level, match.group(1)) in sdcs:
        mode, corner = match.groups()
        return (f"Constraints of {mode} at {CORNERS[corner]} as applied (flow/handoff_constraints.tcl): "
                f"{sdcs[(level, mode)]} read on the routed database and the delivered SPEF at "
                f"{CORNERS[corner]} with propagated clocks, then written out with every number and "
                "reference pin resolved.")
    match = re.fullmatch(rf"{level}\.(\w+)\.arrivals\.txt", name)
    if match and (level, match.group(1)) in sdcs:
        return (f"Clock arrivals that the port delays of {level}.{match.group(1)}.CORNER.sdc count from: "
                "the mean at the level's registers and the reference pin's own, at SS, TT and FF "
                "(flow/handoff_constraints.tcl).")
    return None


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True, check=True)
    return result.stdout


def empty_cells(gds):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    return sorted(cell.name for cell in layout.each_cell() if cell.is_empty())


def abstract_summary(lef):
    """Obstruction layers, openings and supply ports of an abstract."""
    obstructions, notes, supply = [], [], {}
    section, pin = None, None
    port_class = None
    for line in lef.read_text().split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif section == "obs" and words[0] == "#":
            notes.append(" ".join(words[1:]))
        elif section == "obs" and words[0] == "LAYER":
            obstructions.append(words[1])
        elif section == "pin" and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            supply.setdefault(pin, {})
        elif section == "pin" and words[0] == "PORT":
            port_class = None
        elif section == "pin" and words[0] == "CLASS":
            port_class = words[1]
        elif section == "pin" and words[0] == "LAYER" and pin in supply:
            key = f"{port_class.lower()} ports" if port_class else words[1]
            supply[pin][key] = supply[pin].get(key, 0) + 1
        elif words == ["END", pin]:
            section = None
    pins = "; ".join(f"{name}: " + ", ".join(f"{count} {key}" if "ports" in key else key
                                             for key, count in ports.items())
                     for name, ports in supply.items())
    text = f"obstructions on {' '.join(obstructions)}; supply pins {pins}"
    if notes:
        text += "; " + "; ".join(notes)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--checks", type=Path, required=True)
    parser.add_argument("--rules", type=Path, required=True, help="the kit's extraction rules")
    parser.add_argument("--sdc", action="append", required=True, metavar="LEVEL/MODE=FILE")
    parser.add_argument("--flat-sdc", action="append", required=True, metavar="MODE=FILE",
                        help="the top's flat constraints of a mode")
    args = parser.parse_args()

    sdcs = {}
    for item in args.sdc:
        key, path = item.split("=", 1)
        sdcs[tuple(key.split("/"))] = path
    flat_sdcs = dict(item.split("=", 1) for item in args.flat_sdc)

    # FILES
    rows = []
    for level in LEVELS:
        folder = args.handoff / level
        names = sorted(path.name for path in folder.iterdir())
        if not names:
            raise SystemExit(f"{folder}: empty")
        for name in names:
            how = describe(level, name, sdcs, flat_sdcs)
            if how is None:
                raise SystemExit(f"{folder / name}: no description of how it was made")
            rows.append((f"{level}/{name}", (folder / name).stat().st_size, how))
    report = args.handoff / "load_test.rpt"
    rows.append(("load_test.rpt", report.stat().st_size,
                 "Load test (flow/handoff_load.tcl): for each level, mode and corner, a fresh session reads the "
                 "kit's LEFs and the corner's Liberty, the delivered abstract, timing model of the mode and corner, "
                 "netlist, SPEF and the mode's constraints (the top also the partition's delivered abstract and "
                 "model of the same mode and corner) and reports timing. The flat sessions, each mode at SS and "
                 "FF, link both delivered netlists with both SPEFs, read the top's constraints and then the flat "
                 "ones, report timing and list every endpoint of a path between two clocks with what bounds it."))
    table = args.handoff / "load_test_table.rst"
    rows.append(("load_test_table.rst", table.stat().st_size,
                 "The load test's worst setup and hold of each level, mode and corner beside the sign-off's "
                 "figures of the same (scripts/handoff_check.py), with the written cause of any difference over "
                 "2 ps (flow/handoff_differences.txt)."))
    for level in LEVELS:
        names = [f"{level}.lef", f"{level}.v", f"{level}.spef"]
        names += [f"{level}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
        names += [f"{level}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
        if level == "ingress_buffer":
            names += [f"{level}.{mode}.{corner}.flat.sdc" for mode in MODES for corner in CORNERS]
        for name in names:
            if not (args.handoff / level / name).is_file():
                raise SystemExit(f"{args.handoff / level / name}: missing")

    # COMMIT
    commit = git("rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain").split("\n") if line.strip()]

    # PARASITICS
    models = len(re.findall(r"^DensityModel \d+", args.rules.read_text(), re.MULTILINE))
    if models == 1:
        parasitics = (
            f"One SPEF for each level. The sign-off extracts a slow (max RC), a typical and a fast (min RC) "
            f"corner, and for ASAP7 takes all three from the one set of extraction rules that the kit has. "
            f"The kit's rules file ({args.rules.name}) holds {models} model, which is the only one that the "
            f"layout tool's extraction can choose, so a file for each corner would repeat the same values. "
            f"Each SPEF is the sign-off's own extraction of the routed database with those rules, with its "
            f"resistance of each via layer, and serves every corner.")
    else:
        parasitics = (
            f"The kit's rules file ({args.rules.name}) holds {models} models, and each SPEF is the flow's "
            f"extraction with the first. The other models were not extracted.")

    # LAYOUT
    layouts = []
    for level in LEVELS:
        empty = empty_cells(args.handoff / level / f"{level}.gds")
        if level in empty:
            raise SystemExit(f"{level}.gds: the top cell is empty")
        layouts.append(f"{level}.gds: cells without layout: {', '.join(empty) or 'none'}.")
    abstracts = [f"{level}.lef: {abstract_summary(args.handoff / level / f'{level}.lef')}." for level in LEVELS]

    prefix = f"{args.handoff}/"
    checks = [line.replace(prefix, "") for line in args.checks.read_text().split("\n") if line.strip()]
    if not checks or any(line.rstrip().endswith("FAIL") for line in checks):
        raise SystemExit(f"{args.checks}: no checks, or a failed one")

    # MANIFEST
    title = "Hand-off views of ingress_buffer"
    lines = [title, "=" * len(title), ""]
    state = f"with uncommitted changes in {', '.join(changes)}" if changes else "with a clean tree"
    lines += [f"The views were built from commit ``{commit}``{' (dirty)' if changes else ''}, {state}. "
              "They come from routed layouts that the hand-off did not rebuild. Each level's folder holds "
              "its own views, and the top's sessions took the partition's delivered views for its eight "
              "partitions.", ""]
    lines += ["Files", "-----", "", ".. list-table::", "   :header-rows: 1", "   :widths: 30 12 58", "",
              "   * - file", "     - bytes", "     - how it was made"]
    for name, size, how in rows:
        lines += [f"   * - ``{name}``", f"     - {size:,}", f"     - {how}"]
    lines += ["", "Which view serves which analysis", "--------------------------------", "",
              ".. list-table::", "   :header-rows: 1", "   :widths: 35 65", "",
              "   * - chip-level analysis", "     - views"]
    for use, views in USES:
        lines += [f"   * - {use}", f"     - {views}"]
    lines += ["", "Notes", "-----", ""]
    lines += [f"* {parasitics}", ""]
    lines += [f"* The memory macros (fakeram_256x128 at the top, fakeregfile_32x46 in the partition) have no "
              f"layout in the kit and stay empty cells in the GDS. {' '.join(layouts)}", ""]
    lines += [f"* {text}" for text in abstracts]
    lines += ["", "* The timing models leave out path exceptions given with -through or -to, so they can be "
              "tighter than the layout.", "",
              "* The load test times each level, mode and corner from the delivered files, and its worst setup "
              "and hold stand beside the sign-off's in load_test_table.rst. Its figures show that the views "
              "load and agree with the sign-off, and are no sign-off figures. The flat rows have no sign-off "
              "figure of their own. In their func sessions every endpoint of a path between two clocks must be "
              "bounded by a max delay and have no hold check, and the partition copies must hold the expected "
              "number of them, or the check fails.", ""]
    lines += ["Checks", "------", "", "::", ""] + [f"   {line}" for line in checks] + [""]

    manifest = args.handoff / "MANIFEST.rst"
    manifest.write_text("\n".join(lines))
    print(f"wrote {manifest}: {len(rows)} files, commit {commit[:12]}{' (dirty)' if changes else ''}")


if __name__ == "__main__":
    sys.exit(main())
