#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# outline.py  Partition and top outlines from synthesized area
# -----------------------------------------------------------------------------

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
RAIL_PITCH = 0.540

REGFILE_AREA = 8.36 * 28.0
RAM_AREA = 8.36 * 42.0

# Scan flop over plain flop (SDFHx1 against DFFHQNx1)
SCAN_FLOP_GROWTH = 0.3645 - 0.2916

# Clock tree, port buffers and repair on top of the scan netlist
REPAIR_GROWTH = 0.15

MEMBER_UTILIZATION = 0.54
MEMBER_ASPECT = 2.3
MEMBER_MARGIN = 1.08

# The 531 west pins on M4 alone need three 48 nm tracks each
MEMBER_MIN_HEIGHT = 531 * 3 * 0.048

TOP_ASPECT = 1.4
TOP_EDGE = 5.0
TOP_CHANNEL = 10.0
TOP_MARGIN = 1.08
TOP_STRIP_UTILIZATION = 0.54


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def read_stat(path):
    text = open(path).read()
    area = float(re.findall(r"Chip area for (?:top )?module .*?: ([0-9.]+)", text)[-1])
    counts = {}
    for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$", text, re.M):
        counts[cell] = counts.get(cell, 0) + int(count)
    return area, counts


def cells_matching(counts, pattern):
    return sum(count for cell, count in counts.items() if re.match(pattern, cell))


def projected_area(area, counts, macro_area):
    flops = cells_matching(counts, r"DFFHQN")
    logic = area - macro_area + flops * SCAN_FLOP_GROWTH
    return logic * (1 + REPAIR_GROWTH), flops


def member(args):
    area, counts = read_stat(args.stat)
    macros = cells_matching(counts, r"fakeregfile_64x64")
    macro_area = macros * REGFILE_AREA
    logic, flops = projected_area(area, counts, macro_area)

    # The die keeps the aspect ratio and the core inside its margin holds the
    # projected area at the target utilization: (a*h - 2m)(h - 2m) = core area.
    core_area = (logic + macro_area) / MEMBER_UTILIZATION
    margin = 2 * MEMBER_MARGIN
    a = MEMBER_ASPECT
    b = -margin * (a + 1)
    c = margin * margin - core_area
    die_height = max((-b + math.sqrt(b * b - 4 * a * c)) / (2 * a), MEMBER_MIN_HEIGHT)
    core_height = round((die_height - margin) / ROW_HEIGHT) * ROW_HEIGHT
    if core_height + margin < MEMBER_MIN_HEIGHT:
        core_height += ROW_HEIGHT
    die_height = round(core_height + margin, 3)
    die_width = round(round(die_height * MEMBER_ASPECT / SITE_WIDTH) * SITE_WIDTH, 3)

    core = (MEMBER_MARGIN, MEMBER_MARGIN, die_width - MEMBER_MARGIN, die_height - MEMBER_MARGIN)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    lines = [
        f"# synthesized area {area:.1f} um2, {macros} register files, {flops} flops",
        f"# projected placed area {logic + macro_area:.1f} um2, "
        f"utilization {100 * (logic + macro_area) / core_area:.1f}%",
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}",
        "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core),
    ]
    return lines


def lef_size(path):
    text = open(path).read()
    width, height = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups()
    return float(width), float(height)


def top(args):
    area, counts = read_stat(args.stat)
    rams = cells_matching(counts, r"fakeram7_256x32")
    member_width, member_height = lef_size(args.member)
    macro_area = rams * RAM_AREA
    logic, flops = projected_area(area, counts, macro_area)

    die_height = snap(2 * TOP_EDGE + 4 * member_height + 3 * TOP_CHANNEL, RAIL_PITCH)
    die_width = snap(die_height / TOP_ASPECT, SITE_WIDTH)
    strip_left = snap(TOP_EDGE + member_width + TOP_CHANNEL, SITE_WIDTH)
    strip_area = (die_width - strip_left - TOP_MARGIN) * (die_height - 2 * TOP_MARGIN)
    needed = (logic + macro_area) / TOP_STRIP_UTILIZATION
    if needed > strip_area:
        sys.exit(f"top strip holds {strip_area:.0f} um2, the top needs {needed:.0f} um2")

    member_x = snap(TOP_EDGE, SITE_WIDTH)
    member_y = [snap(TOP_EDGE + row * (member_height + TOP_CHANNEL), ROW_HEIGHT) for row in range(4)]
    core = (TOP_MARGIN, TOP_MARGIN, die_width - TOP_MARGIN, die_height - TOP_MARGIN)
    lines = [
        f"# synthesized area {area:.1f} um2, {rams} schedule RAMs, {flops} flops",
        f"# strip {die_width - strip_left:.1f} um wide, {needed:.0f} of {strip_area:.0f} um2 needed",
        f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}",
        "export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core),
        f"export FXT_MEMBER_X = {member_x:.3f}",
        "export FXT_MEMBER_Y = " + " ".join(f"{value:.3f}" for value in member_y),
        f"export FXT_STRIP_X  = {strip_left:.3f}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["member", "top"])
    parser.add_argument("--stat", required=True)
    parser.add_argument("--member")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = member(args) if args.level == "member" else top(args)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
