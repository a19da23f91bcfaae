import re
from pathlib import Path

PLACED = ("PLACED", "FIXED", "COVER")


class LayoutError(Exception):
    pass


# Class and size in um of each LEF macro
def read_masters(lef_paths):
    masters = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": None, "height": None}
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words == ["END", name]:
                name = None
    return masters


# Name, master and placement of each component
def read_components(def_path):
    text = Path(def_path).read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise LayoutError(f"{def_path} has no COMPONENTS section")
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{def_path}: unparsed component '{' '.join(words[:6])}'")
        placed = any(word in PLACED for word in words[3:])
        components.append((words[1].replace("\\", ""), words[2], placed))
    if len(components) != int(match.group(1)):
        raise LayoutError(f"{def_path} declares {match.group(1)} components and lists {len(components)}")
    return components


# Logic cells only, without taps, fillers, decaps and antenna diodes
def standard_cells(components, masters):
    cells = []
    for name, master, placed in components:
        if master not in masters:
            raise LayoutError(f"master {master} of {name} is in none of the LEF files")
        kind = masters[master]["class"].split()
        if kind[:1] != ["CORE"] or kind[1:] in (["WELLTAP"], ["SPACER"], ["ANTENNACELL"]):
            continue
        if not placed:
            raise LayoutError(f"{name} is not placed")
        cells.append((name, master))
    if not cells:
        raise LayoutError("no placed standard cells")
    return cells
