import argparse
import sys
from pathlib import Path

from def_cells import LayoutError, read_components, read_masters, standard_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()
    name = f"slvt-share {args.level}"

    if not Path(args.def_path).exists():
        print(f"{name}: FAIL, no layout ({args.def_path})")
        return 1
    try:
        cells = standard_cells(read_components(args.def_path), read_masters(args.lef))
    except (LayoutError, OSError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    slvt = sum(1 for _, master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{name}: {slvt} of {len(cells)} placed cells are SLVT, {share:.1f}% "
          f"(limit {args.limit_pct:g}%): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
