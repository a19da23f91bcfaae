"""Writes the shapes of a text file (layer, then x0 y0 x1 y1 in um) into a one-cell GDS."""

import argparse

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes")
    parser.add_argument("gds")
    args = parser.parse_args()
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("metal_spacing_case")
    with open(args.shapes) as shapes:
        for line in shapes:
            words = line.split("#")[0].split()
            if not words:
                continue
            layer = layout.layer(LAYERS[words[0]], 0)
            cell.shapes(layer).insert(db.DBox(*(float(word) for word in words[1:5])))
    layout.write(args.gds)


if __name__ == "__main__":
    main()
