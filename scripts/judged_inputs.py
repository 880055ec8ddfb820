#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# judged_inputs.py  Build files unchanged since sign-off read them
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path, help="sign-off output folders")
    arguments = parser.parse_args()

    failed = 0
    for folder in arguments.reports:
        report_path = folder / "report.json"
        try:
            inputs = json.loads(report_path.read_text())["inputs"]
        except (OSError, ValueError, KeyError) as error:
            print(f"judged inputs: cannot read the inputs of {report_path}: {error}")
            failed += 1
            continue

        # Only build results can change under a clean checkout
        built = {name: value for name, value in inputs.items() if name.startswith("build/")}
        if not built:
            print(f"judged inputs: {report_path} names no build file")
            failed += 1
            continue

        changed = 0
        for name, value in sorted(built.items()):
            path = ROOT / name
            if not path.is_file():
                print(f"judged inputs: {name} is missing since {folder.name} was judged")
                changed += 1
            elif digest(path) != value:
                print(f"judged inputs: {name} changed since {folder.name} was judged")
                changed += 1
        print(f"judged inputs: {folder.name}: {len(built) - changed} of {len(built)} build files as judged")
        failed += changed

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
