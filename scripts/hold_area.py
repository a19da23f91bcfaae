import argparse
import re
import sys
from pathlib import Path

from def_cells import LayoutError, read_components, read_masters, standard_cells

# Hold repair names each buffer it inserts hold<N>.
HOLD_BUFFER = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()
    name = f"hold-area {args.level}"

    if not Path(args.def_path).exists():
        print(f"{name}: FAIL, no layout after hold repair ({args.def_path})")
        return 1
    try:
        masters = read_masters(args.lef)
        cells = standard_cells(read_components(args.def_path), masters)
    except (LayoutError, OSError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    def area(master):
        return masters[master]["width"] * masters[master]["height"]

    total = sum(area(master) for _, master in cells)
    holds = [(cell, master) for cell, master in cells if HOLD_BUFFER.match(cell)]
    odd = [cell for cell, master in holds if not re.match(r"^(BUF|HB)", master)]
    if odd:
        print(f"{name}: FAIL, {len(odd)} cells named as hold buffers are not buffers ({odd[0]})")
        return 1
    hold = sum(area(master) for _, master in holds)
    share = 100.0 * hold / total
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{name}: {len(holds)} hold buffers, {hold:.2f} of {total:.2f} um2 standard-cell area, "
          f"{share:.2f}% (limit {args.limit_pct:g}%): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
