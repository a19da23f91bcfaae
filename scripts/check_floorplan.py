#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


# SETTINGS

def read_settings(kit, settings):
    """Source the kit and design settings in tclsh and return their variables."""
    script = (
        f"source {kit}\nsource {settings}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive"
        " tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform auto_path"
        " errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    """Split a flat Tcl list (words and one level of braces)."""
    return [a or b for a, b in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


# LEF

def read_lefs(paths):
    """Return {master: (width, height, {pin: direction})} in microns."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, 0.0, {}]
            elif name and words[0] == "SIZE":
                masters[name][0] = float(words[1])
                masters[name][1] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name][2][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF

def def_sections(text):
    """Split a DEF into its header statements and its sections' statements."""
    sections = {"HEADER": []}
    current = "HEADER"
    for statement in re.split(r";\s*\n", text):
        words = statement.split()
        if not words:
            continue
        # Any section ends with END and its name on a line without a
        # semicolon, so that line joins the next statement; sections that are
        # not read here (NONDEFAULTRULES, for one) end the same way.
        while words and words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
            current = "HEADER"
            words = words[2:]
        if not words:
            continue
        if current == "HEADER" and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                                                "BLOCKAGES", "VIAS", "GROUPS", "REGIONS"):
            current = words[0]
            sections[current] = []
            continue
        sections.setdefault(current, []).append(words)
    return sections


def read_def(path):
    sections = def_sections(Path(path).read_text())
    layout = {"units": 1000.0, "die": None, "components": {}, "pins": {}, "nets": {},
              "special_layers": set()}
    for words in sections["HEADER"]:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            layout["die"] = [number / layout["units"] for number in numbers[:4]]
    scale = layout["units"]
    for words in sections.get("COMPONENTS", []):
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
                orient = words[index + 5]
        layout["components"][name] = {"master": master, "status": status, "x": x, "y": y,
                                      "orient": orient}
    for words in sections.get("PINS", []):
        pin = {"name": words[1], "net": None, "direction": None, "layers": set(), "at": None,
               "use": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "FIRM") and words[index + 1] == "(":
                pin["at"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        layout["pins"][pin["name"]] = pin
    for words in sections.get("NETS", []):
        text = " ".join(words[2:])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
        layout["nets"][words[1]] = connections
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text):
            layout["special_layers"].add(layer)
    for words in sections.get("SPECIALNETS", []):
        text = " ".join(words)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", text):
            layout["special_layers"].add(layer)
        for via in re.findall(r"\bVIA(\d)(\d)", text):
            layout["special_layers"].add(f"M{max(int(level) for level in via)}")
    return layout


# RULES

class Report:
    def __init__(self):
        self.failed = False

    def result(self, rule, ok, detail):
        print(f"{'pass' if ok else 'FAIL'} {rule}: {detail}")
        self.failed = self.failed or not ok


def layer_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def check_outline(layout, rules, report):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    outline = rules["outline"]
    ok = (abs(width - outline["width_um"]) <= outline["tolerance_um"]
          and outline["height_um"][0] <= height <= outline["height_um"][1])
    report.result("outline", ok, f"die {width:.2f} x {height:.2f} um, rule width "
                  f"{outline['width_um']} height {outline['height_um']}")


def check_utilization(layout, masters, settings, rules, report):
    die = layout["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    used = 0.0
    missing = set()
    fill = settings.get("fill_cells", "").split()
    for component in layout["components"].values():
        # Filler cells of a routed layout only take up the free sites.
        if component["master"] in fill:
            continue
        if component["master"] not in masters:
            missing.add(component["master"])
            continue
        width, height, _ = masters[component["master"]]
        used += width * height
    utilization = used / die_area
    band = rules["utilization"]["placed"]
    report.result("utilization", not missing and band[0] <= utilization <= band[1],
                  f"{100 * utilization:.1f}% of the die, band {100 * band[0]:.0f} to "
                  f"{100 * band[1]:.0f}%" + (f"; no LEF for {sorted(missing)[:3]}" if missing else ""))
    # A fixed outline (the top) has no starting utilization to hold.
    if "start" in rules["utilization"]:
        start = float(settings.get("core_utilization", "nan"))
        report.result("starting_utilization", start == rules["utilization"]["start"],
                      f"floorplan set to {start:.2f}, rule {rules['utilization']['start']}")


def pin_side(point, die, tolerance=0.5):
    x, y = point
    sides = {"west": abs(x - die[0]), "east": abs(x - die[2]),
             "south": abs(y - die[1]), "north": abs(y - die[3])}
    side, distance = min(sides.items(), key=lambda item: item[1])
    return side if distance <= tolerance else "inside"


def check_pins(layout, rules, report):
    die = layout["die"]
    wrong = []
    unmatched = []
    bad_layer = []
    for pin in layout["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in rules["pins"]["sides"].items()
                    if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
        if not expected:
            unmatched.append(pin["name"])
            continue
        side = pin_side(pin["at"], die) if pin["at"] else "unplaced"
        if side != expected[0]:
            wrong.append(f"{pin['name']} on {side}, not {expected[0]}")
        layer = rules["pins"]["layer"]
        if isinstance(layer, dict):
            layer = layer.get(expected[0])
        if pin["layers"] != {layer}:
            bad_layer.append(f"{pin['name']} on {','.join(sorted(pin['layers'])) or 'no layer'}, not {layer}")
    report.result("pin_side", not wrong and not unmatched,
                  f"{len(wrong)} pins on the wrong edge, {len(unmatched)} with no rule"
                  + "".join(f"; {item}" for item in (wrong + unmatched)[:5]))
    report.result("pin_layer", not bad_layer,
                  f"{len(bad_layer)} signal pins off their side's layer"
                  + "".join(f"; {item}" for item in bad_layer[:5]))


def check_macros(layout, masters, macro_rules, report):
    die = layout["die"]
    height = die[3] - die[1]
    master = macro_rules["master"]
    found = [(name, component) for name, component in layout["components"].items()
             if component["master"] == master]
    report.result("macro_count", len(found) == macro_rules["count"],
                  f"{len(found)} {master}, rule {macro_rules['count']}")
    faults = []
    for name, component in found:
        width, macro_height, _ = masters[master]
        orient = ORIENTATIONS.get(component["orient"], component["orient"])
        turned = orient in ("R90", "R270", "MXR90", "MYR90")
        span_x, span_y = (macro_height, width) if turned else (width, macro_height)
        x0, y0 = component["x"], component["y"]
        if orient not in macro_rules["orientations"]:
            faults.append(f"{name} in {orient}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is {component['status']}")
        if x0 < die[0] or y0 < die[1] or x0 + span_x > die[2] or y0 + span_y > die[3]:
            faults.append(f"{name} leaves the die")
        band = macro_rules.get("band")
        if band and (y0 < die[1] + band[0] * height or y0 + span_y > die[1] + band[1] * height):
            faults.append(f"{name} outside the band {band} of the height")
    report.result("macro_placement", not faults,
                  f"{master}: upright, fixed and in place" if not faults else "; ".join(faults[:6]))


def check_layers(layout, settings, rules, report):
    top = rules["layers"]["max_routing"]
    setting = settings.get("max_routing_layer", "")
    report.result("routing_layer_setting", layer_level(setting) == layer_level(top),
                  f"flow routes up to {setting or 'nothing set'}, rule {top}")
    # Supply wires may rise above the signal layers (the top's M8 and M9 mesh).
    supply_top = rules["layers"].get("max_supply", top)
    signal = {layer for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND")
              for layer in pin["layers"]}
    supply = layout["special_layers"] | {layer for pin in layout["pins"].values()
                                         if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    above = sorted(layer for layer in signal if layer_level(layer) > layer_level(top))
    report.result("routing_layers", not above,
                  f"highest signal pin layer {max(signal, key=layer_level) if signal else 'none'}, rule {top}")
    above = sorted(layer for layer in supply if layer_level(layer) > layer_level(supply_top))
    report.result("supply_layers", not above,
                  f"highest supply layer {max(supply, key=layer_level) if supply else 'none'}, rule {supply_top}")


def check_keepouts(layout, masters, rules, report):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    for keepout in rules.get("keepouts", []):
        side = (keepout["area_share"] * width * height) ** 0.5
        center_x = die[0] + keepout["center"][0] * width
        center_y = die[1] + keepout["center"][1] * height
        box = (center_x - side / 2, center_y - side / 2, center_x + side / 2, center_y + side / 2)
        inside = []
        for name, component in layout["components"].items():
            if component["x"] is None or component["master"] not in masters:
                continue
            cell_width, cell_height, _ = masters[component["master"]]
            if (component["x"] < box[2] and component["x"] + cell_width > box[0]
                    and component["y"] < box[3] and component["y"] + cell_height > box[1]):
                inside.append(name)
        report.result("keepout", not inside,
                      f"{keepout['name']} ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}): "
                      f"{len(inside)} cells inside" + "".join(f"; {name}" for name in inside[:3]))


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_nets = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in layout["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = layout["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_nets[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.layout["components"].get(instance, {}).get("master", "")

    def direction(self, instance, pin):
        return self.masters.get(self.master(instance), (0, 0, {}))[2].get(pin)

    def through_buffers(self, net, forward):
        """Follow a net through buffers and inverters, forward to loads or back to a driver."""
        for _ in range(8):
            if forward:
                loads = self.loads.get(net, [])
                if len(loads) != 1 or not re.match(r"(BUF|HB|INV)", self.master(loads[0][0])):
                    return net
                net = self.pin_nets.get((loads[0][0], "Y"))
            else:
                driver = self.driver.get(net)
                if not driver or driver[0] == "PIN" or not re.match(r"(BUF|HB|INV)", self.master(driver[0])):
                    return net
                net = self.pin_nets.get((driver[0], "A"))
        return net

    def buffered_loads(self, net):
        """The loads of a net and of the buffers and inverters behind it."""
        found = []
        nets = [net]
        for _ in range(64):
            if not nets:
                break
            net = nets.pop()
            for instance, pin in self.loads.get(net, []):
                if re.match(r"(BUF|HB|INV)", self.master(instance)):
                    nets.append(self.pin_nets.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    def clock_port(self, instance):
        net = self.pin_nets.get((instance, "CLK"))
        for _ in range(32):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            net = self.pin_nets.get((driver[0], "CLK" if master.startswith("ICG") else "A"))
        return None


def check_scan(layout, masters, settings, rules, report):
    netlist = Netlist(layout, masters)
    scan_rules = rules["scan"]
    flops = [name for name, component in layout["components"].items()
             if component["master"].startswith("SDF")]
    plain = [name for name, component in layout["components"].items()
             if re.match(r"DFF|DHL|DLL", component["master"])]
    report.result("scan_flops", not plain and bool(flops),
                  f"{len(flops)} scan flops, {len(plain)} flops without scan")
    chains = []
    on_chain = set()
    broken = []
    for index in range(scan_rules["chains"]):
        source = layout["pins"].get(f"scan_in[{index}]", {}).get("net")
        target = layout["pins"].get(f"scan_out[{index}]", {}).get("net")
        if source is None or target is None:
            broken.append(f"chain {index} has no scan ports")
            continue
        net = netlist.through_buffers(source, forward=True)
        end = netlist.through_buffers(target, forward=False)
        chain = []
        while True:
            following = [instance for instance, pin in netlist.buffered_loads(net) if pin == "SI"]
            if net == end and not following:
                break
            if len(following) != 1 or following[0] in on_chain:
                broken.append(f"chain {index} breaks after {len(chain)} flops at net {net}")
                chain = None
                break
            chain.append(following[0])
            on_chain.add(following[0])
            net = netlist.pin_nets.get((following[0], "QN"))
        if chain is not None:
            chains.append((index, chain))
    missing = len(flops) - len(on_chain)
    report.result("scan_chains", not broken and missing == 0,
                  f"{len(chains)} chains traced from scan_in to scan_out, rule {scan_rules['chains']}; "
                  f"{missing} scan flops on no chain" + "".join(f"; {item}" for item in broken[:3]))
    long_chains = [f"chain {index}: {len(chain)}" for index, chain in chains
                   if len(chain) > scan_rules["max_flops"]]
    report.result("scan_length", not long_chains and bool(chains),
                  f"longest chain {max((len(chain) for _, chain in chains), default=0)} flops, "
                  f"rule {scan_rules['max_flops']}" + "".join(f"; {item}" for item in long_chains))
    mixed = []
    for index, chain in chains:
        ports = {netlist.clock_port(instance) for instance in chain}
        wanted = [port for port, indexes in scan_rules["domains"].items() if index in indexes]
        if len(ports) != 1 or ports != set(wanted):
            mixed.append(f"chain {index} clocked from {sorted(str(port) for port in ports)}, rule {wanted}")
    report.result("scan_domains", not mixed and bool(chains),
                  "each chain on its own clock domain" if not mixed else "; ".join(mixed[:4]))
    first_stage = re.compile(scan_rules["synchronizer_first_stage"])
    ends = [f"chain {index} ends on {chain[-1]}" for index, chain in chains
            if chain and first_stage.search(chain[-1])]
    report.result("scan_ends", not ends,
                  "no chain ends on a synchronizer's first stage" if not ends else "; ".join(ends))
    setting_chains = sum(len(tcl_list(indexes)) for indexes in tcl_list(settings.get("scan_chains", ""))[1::2])
    setting_most = int(settings.get("scan_max_flops", "0") or 0)
    report.result("scan_settings", setting_chains == scan_rules["chains"] and 0 < setting_most <= scan_rules["max_flops"],
                  f"flow sets {setting_chains} chains of at most {setting_most} flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and the flow's settings to the floorplan and scan rules.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--kit", default="flow/asap7.tcl", help="the kit's flow settings (Tcl)")
    parser.add_argument("--rules", required=True, help="the level's rules (JSON)")
    arguments = parser.parse_args()

    rules = json.loads(Path(arguments.rules).read_text())
    settings = read_settings(arguments.kit, arguments.settings)
    lefs = tcl_list(settings["tech_lef"]) + tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    masters = read_lefs(lefs)
    layout = read_def(arguments.def_file)

    report = Report()
    check_outline(layout, rules, report)
    check_utilization(layout, masters, settings, rules, report)
    check_pins(layout, rules, report)
    for macro_rules in rules.get("macros", []):
        check_macros(layout, masters, macro_rules, report)
    check_layers(layout, settings, rules, report)
    check_keepouts(layout, masters, rules, report)
    if "scan" in rules:
        check_scan(layout, masters, settings, rules, report)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
