"""Writes the project's own checks that miss into the pending list.

Each own check run by `make checks-routed` leaves NAME.status (pass or fail)
and NAME.log in a results folder. A failing check gets a row `NAME  reason`
in the pending list, its reason the first line of its log that says FAIL; a
passing one loses its row. Rows whose key holds a colon belong to the
sign-off command and are kept as they are. A check without a status or log
fails, and so does a failing check whose log gives no FAIL line.
"""

import argparse
import pathlib
import sys


def read_result(results, name):
    status_file = results / f"{name}.status"
    log_file = results / f"{name}.log"
    if not status_file.is_file() or not log_file.is_file():
        return "fail", f"no result in {results} (the check did not run)"
    status = status_file.read_text().strip()
    if status not in ("pass", "fail"):
        return "fail", f"unreadable status '{status}'"
    if status == "pass":
        return "pass", ""
    for line in log_file.read_text(errors="replace").splitlines():
        if "FAIL" in line:
            return "fail", " ".join(line.split())
    return "fail", f"failed without a FAIL line, see {log_file}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--check", action="append", required=True)
    args = parser.parse_args()

    kept = []
    if args.pending.is_file():
        for line in args.pending.read_text().splitlines():
            key = line.split()[0] if line.split() else ""
            if key in args.check:
                continue
            kept.append(line)

    rows = []
    failed = 0
    for name in args.check:
        status, reason = read_result(args.results, name)
        print(f"{name}: {status.upper()}" + (f", {reason}" if reason else ""))
        if status == "fail":
            failed += 1
            rows.append(f"{name:<24}{reason}")

    text = "\n".join(kept + rows).strip()
    if text:
        args.pending.write_text(text + "\n")
    elif args.pending.exists():
        args.pending.unlink()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
