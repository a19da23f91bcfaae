"""Measures every gap between metal shapes of a GDS, at edges of any length, over the whole die."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# LAYERS
# Drawing layer and smallest spacing (nm) in the ASAP7 design rule manual. The
# larger spacings of M1 to M3 apply to short edges, so no gap under 18 nm is legal
# there whatever the edges' lengths.
LAYERS = {
    "M1": (19, 0, 18),
    "M2": (20, 0, 18),
    "M3": (30, 0, 18),
    "M4": (40, 0, 24),
    "M5": (50, 0, 24),
    "M6": (60, 0, 32),
    "M7": (70, 0, 32),
}

SHOWN = 10


def gaps(layout, top, layer, datatype, spacing_nm, threads):
    """Edge pairs closer than spacing_nm on one layer, and the number of shapes read."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None, 0
    store = db.DeepShapeStore()
    store.threads = threads
    region = db.Region(top.begin_shapes_rec(index), store)
    shapes = region.count()
    distance = int(round(spacing_nm * 1e-3 / layout.dbu))

    # Euclidean, so that line ends, corners and notches count
    pairs = region.space_check(distance, False, db.Metrics.Euclidian)
    return list(pairs.each()), shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--name", required=True, help="name on the result lines")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="text file of every gap found")
    args = parser.parse_args()
    name = f"metal-spacing {args.name}"

    if not Path(args.gds).exists():
        print(f"{name}: FAIL, no GDS ({args.gds})", flush=True)
        return 1
    unknown = [layer for layer in args.layers if layer not in LAYERS]
    if unknown:
        print(f"{name}: FAIL, no rule for the layers {' '.join(unknown)}", flush=True)
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"{name}: FAIL, the GDS cannot be read: {error}", flush=True)
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"{name}: FAIL, the GDS has {len(tops)} top cells", flush=True)
        return 1
    top = tops[0]
    to_um = layout.dbu

    status = 0
    lines = []
    for layer in args.layers:
        number, datatype, spacing_nm = LAYERS[layer]
        pairs, shapes = gaps(layout, top, number, datatype, spacing_nm, args.threads)
        if pairs is None or shapes == 0:
            print(f"{name}: FAIL, {layer} ({number}/{datatype}) has no shape", flush=True)
            status = 1
            continue
        places = []
        for pair in pairs:
            box = pair.bbox()
            centre = box.center()
            gap_nm = pair.distance() * to_um * 1e3
            places.append((centre.y * to_um, centre.x * to_um, gap_nm))
        places.sort()
        for y, x, gap_nm in places:
            lines.append(f"{layer} {x:.3f} {y:.3f} {gap_nm:.1f}")
        if places:
            shown = "; ".join(f"({x:.3f}, {y:.3f}) {gap_nm:.1f} nm" for y, x, gap_nm in places[:SHOWN])
            more = f" and {len(places) - SHOWN} more" if len(places) > SHOWN else ""
            print(f"{name}: {layer} {len(places)} gaps under {spacing_nm} nm over {shapes} shapes: "
                  f"FAIL at {shown}{more}", flush=True)
            status = 1
        else:
            print(f"{name}: {layer} no gap under {spacing_nm} nm over {shapes} shapes: PASS", flush=True)

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("".join(f"{line}\n" for line in lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
