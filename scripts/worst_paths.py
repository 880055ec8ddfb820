#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_paths.py  Worst setup and hold path of each report
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def worst_path(report, path_type):
    # A path report starts at its Startpoint line and ends at its slack line
    text = report.read_text().splitlines()
    blocks = []
    current = None
    for line in text:
        if line.startswith("Startpoint:"):
            current = [line]
            continue
        if current is None:
            continue
        current.append(line)
        match = SLACK.match(line)
        if match:
            blocks.append((float(match.group(1)), current))
            current = None
    wanted = [(slack, block) for slack, block in blocks if f"Path Type: {path_type}" in block]
    if not wanted:
        raise ReportError(f"{report} holds no path of type {path_type}")
    return min(wanted, key=lambda item: item[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name for the heading")
    parser.add_argument("entries", nargs="+", metavar="TITLE=TYPE=REPORT",
                        help="TYPE is max (setup) or min (hold)")
    arguments = parser.parse_args()

    print(f"Worst paths of run {arguments.run}, written by scripts/worst_paths.py from the")
    print("reports named under each heading. Times are those of each report (ns for")
    print("sign-off's, ps for flat timing).")
    for entry in arguments.entries:
        try:
            title, path_type, report = entry.split("=", 2)
            if path_type not in ("max", "min"):
                raise ReportError(f"type {path_type} is neither max nor min")
            slack, block = worst_path(Path(report), path_type)
        except (ValueError, OSError, ReportError) as error:
            print(f"worst paths: {entry}: {error}", file=sys.stderr)
            return 1
        print()
        print("=" * 79)
        print(title)
        print(f"from {report}")
        print("=" * 79)
        print()
        print("\n".join(block))
    return 0


if __name__ == "__main__":
    sys.exit(main())
