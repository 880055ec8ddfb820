#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py  Workload power of a level by group
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

GROUPS = ["macros", "partitions", "registers", "clock network", "logic", "hold buffers"]

# Leaf names that the clock tree, the trunk and its taps give their cells
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|trunk_|tap_)")
HOLD_NAMES = re.compile(r"^hold[0-9]+$")
REGISTER_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class PowerError(Exception):
    pass


def macro_settings(config):
    # The macro figure that sign-off adds to each instance, from the
    # configuration and the files that it includes
    settings = {}
    pending = [ROOT / config]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        settings.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include")
        if include:
            pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
    return settings


def group_of(instance, cell, partition_cells):
    leaf = re.split(r"[/.]", instance)[-1]
    if cell in partition_cells:
        return "partitions"
    if cell.startswith(("fakeregfile", "fakeram")):
        return "macros"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if cell.startswith("ICG") or CLOCK_NAMES.match(leaf):
        return "clock network"
    if HOLD_NAMES.match(leaf):
        return "hold buffers"
    return "logic"


def level_groups(folder, config, partition=None):
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    if "power_mw" not in figures:
        raise PowerError(f"{folder}/report.json has no power figure")
    added = macro_settings(config)

    counts = {group: 0 for group in GROUPS}
    liberty = {group: 0.0 for group in GROUPS}
    setting = {group: 0.0 for group in GROUPS}
    macro_cells = {}
    macro_liberty = {}
    partition_cells = {partition["cell"]} if partition else set()
    with open(folder / "power" / "instances.tsv", newline="") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            try:
                total_mw = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                raise PowerError(f"unparsed power line for {row.get('instance')}")
            if PHYSICAL_CELLS.match(row["cell"]):
                if total_mw:
                    raise PowerError(f"{row['instance']} ({row['cell']}) draws {total_mw} mW")
                continue
            group = group_of(row["instance"], row["cell"], partition_cells)
            counts[group] += 1
            liberty[group] += total_mw
            if group == "macros":
                if row["cell"] not in added:
                    raise PowerError(f"{row['cell']} has no macro figure in {config}")
                setting[group] += added[row["cell"]]
                macro_cells[row["cell"]] = macro_cells.get(row["cell"], 0) + 1
                macro_liberty[row["cell"]] = macro_liberty.get(row["cell"], 0.0) + total_mw
            if group == "partitions":
                setting[group] += partition["power_mw"]

    # Sign-off's total is the instances' Liberty power with each macro's
    # figure added, and each partition at its own run's power
    counted = sum(liberty.values()) + sum(setting.values())
    if abs(counted - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise PowerError(f"groups add up to {counted:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")
    return {"counts": counts, "liberty": liberty, "setting": setting, "figures": figures,
            "macro_cells": macro_cells, "macro_liberty": macro_liberty, "added": added}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--member", type=Path, required=True, help="sign-off folder of fxt_member")
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of gimli_fxt")
    arguments = parser.parse_args()

    try:
        member = level_groups(arguments.member, "signoff/fxt_member.toml")
        # The partition without its macros' Liberty power and the added
        # figure, for the count with the specification's macro power
        member_spec = (member["figures"]["power_mw"] - member["liberty"]["macros"]
                       - member["setting"]["macros"]
                       + sum(member["added"][cell] * count for cell, count in member["macro_cells"].items()))
        top = level_groups(arguments.top, "signoff/gimli_fxt.toml",
                           {"cell": "fxt_member", "power_mw": member["figures"]["power_mw"]})
    except (OSError, KeyError, ValueError, PowerError) as error:
        print(f"power groups: {error}", file=sys.stderr)
        return 1

    print("Workload power by group (mW), an estimate on the kit's typical Liberty and")
    print("the register files' and RAMs' own models.\n")
    header = f"{'Level':<11} {'Group':<14} {'Cells':>7} {'Sign-off':>9} {'Specification':>14}"
    print(header)
    print("-" * len(header))
    for name, level, spec_partition in (("fxt_member", member, None), ("gimli_fxt", top, member_spec)):
        spec_total = 0.0
        for group in GROUPS:
            if not level["counts"][group]:
                continue
            signoff_mw = level["liberty"][group] + level["setting"][group]
            if group == "macros":
                spec_mw = sum(level["added"][cell] * count for cell, count in level["macro_cells"].items())
            elif group == "partitions":
                spec_mw = spec_partition * level["counts"][group]
            else:
                spec_mw = signoff_mw
            spec_total += spec_mw
            print(f"{name:<11} {group:<14} {level['counts'][group]:>7,} {signoff_mw:>9.2f} {spec_mw:>14.2f}")
        print(f"{name:<11} {'total':<14} {sum(level['counts'].values()):>7,} "
              f"{level['figures']['power_mw']:>9.2f} {spec_total:>14.2f}")
        for cell, count in level["macro_cells"].items():
            print(f"{name:<11} {cell}: {level['macro_liberty'][cell] / count:.2f} mW each from Liberty, "
                  f"{level['added'][cell]} mW added by sign-off and taken by the specification")
        print(f"{name:<11} sign-off's clock {level['figures']['clock_power_mw']:.2f}, "
              f"sequential {level['figures']['sequential_power_mw']:.2f}, "
              f"combinational {level['figures']['combinational_power_mw']:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
