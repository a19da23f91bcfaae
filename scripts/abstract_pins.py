"""Rewrites a partition's abstract so that only its pin strips stay open on the pin layer."""

import argparse
import re

EPSILON = 0.0005


def read_rect(line):
    values = [float(value) for value in line.split()[1:5]]
    return tuple(values)


def clip(rect, low, high):
    x0, y0, x1, y1 = rect
    y0 = max(y0, low)
    y1 = min(y1, high)
    if y1 - y0 <= EPSILON:
        return None
    return (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--pin-layer", default="M5")
    parser.add_argument("--blocked", nargs="+", required=True)
    parser.add_argument("--strip", type=float, required=True)
    args = parser.parse_args()

    with open(args.lef_in) as lef:
        lines = lef.read().split("\n")

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        raise SystemExit(f"{args.lef_in}: no SIZE")
    width, height = size
    south_top = args.strip
    north_bottom = height - args.strip

    # PINS AND OBSTRUCTIONS OF THE PIN LAYER, EXTENT OF EVERY LAYER
    # The rails on the south and north edges and the grid's vias on them reach
    # past the outline, so each blocked layer is blocked as far as its shapes go.
    pin_rects = {}
    obstruction_rects = []
    extent = {}
    section = None
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            rect = read_rect(line)
            x0, y0, x1, y1 = extent.get(layer, (0.0, 0.0, width, height))
            extent[layer] = (min(x0, rect[0]), min(y0, rect[1]), max(x1, rect[2]), max(y1, rect[3]))
            if layer == args.pin_layer:
                if section == "pin":
                    pin_rects.setdefault(pin, []).append(rect)
                else:
                    obstruction_rects.append(rect)

    # A shape in a strip on a pin's track is that pin's own wire, so it joins
    # the pin. Every other shape in a strip stays an obstruction.
    added = {}
    strip_obstructions = []
    for rect in obstruction_rects:
        for low, high in ((-1e9, south_top), (north_bottom, 1e9)):
            part = clip(rect, low, high)
            if part is None:
                continue
            owner = None
            for name, rects in pin_rects.items():
                for px0, py0, px1, py1 in rects:
                    on_track = part[0] >= px0 - EPSILON and part[2] <= px1 + EPSILON
                    same_strip = (py1 <= south_top + EPSILON) == (part[3] <= south_top + EPSILON)
                    if on_track and same_strip:
                        owner = name
                        break
                if owner:
                    break
            if owner:
                added.setdefault(owner, []).append(part)
            else:
                strip_obstructions.append(part)

    # REWRITE
    output = []
    section = None
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if words and words[0] == "PIN" and len(words) == 2:
            section, pin = "pin", words[1]
        elif words and words[0] == "OBS":
            section = "obs"
            output.append(line)
            for blocked in args.blocked:
                x0, y0, x1, y1 = extent.get(blocked, (0.0, 0.0, width, height))
                output.append(f"    LAYER {blocked} ;")
                output.append(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
            output.append(f"    LAYER {args.pin_layer} ;")
            output.append(f"     RECT  0 {south_top:g} {width:g} {north_bottom:g} ;")
            for x0, y0, x1, y1 in strip_obstructions:
                output.append(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
            continue
        elif words and words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
            section = None
        elif words and words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words and words[0] == "LAYER":
            layer = words[1]
        if section == "obs":
            continue
        output.append(line)
        if section == "pin" and words and words[0] == "RECT" and layer == args.pin_layer and pin in added:
            indent = line[: len(line) - len(line.lstrip())]
            for x0, y0, x1, y1 in added.pop(pin):
                output.append(f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")

    with open(args.lef_out, "w") as lef:
        lef.write("\n".join(output))
    print(f"{len(pin_rects)} pins on {args.pin_layer}, {len(strip_obstructions)} obstructions in the pin strips")
    for blocked in args.blocked:
        x0, y0, x1, y1 = extent.get(blocked, (0.0, 0.0, width, height))
        past = max(-x0, -y0, x1 - width, y1 - height)
        if past > EPSILON:
            print(f"{blocked} blocked {past * 1000:.0f} nm past the outline")


if __name__ == "__main__":
    main()
