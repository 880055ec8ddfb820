#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stamps.py  Flow stages rerun on content, not dates
# -----------------------------------------------------------------------------
#
# ORFS decides from file dates, and a fresh checkout dates every script after
# the results that a cached build folder still holds. Before each ORFS run,
# 'check' compares the content of each stage's inputs with the stamp that
# 'record' wrote after the stage last ran. When every stage up to the one
# asked for is unchanged, nothing is touched and make skips ORFS (status 0),
# because some ORFS targets always run, and the GDS merge would write the
# final GDS again with a new date in its header. Otherwise (status 10) the
# unchanged stages have their results dated in stage order, so that make keeps
# them, and the first stage that changed loses its results and those of every
# later stage, so that make runs them again, whatever the dates say.

import argparse
import hashlib
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Inputs of each stage beyond those of the stages before it, as paths under
# the checkout. Every file under flow/ must be listed for some stage. The
# make files and this script are not inputs: what they pass to ORFS is in
# the settings that every stamp holds.
COMMON = []
NOT_STAGE_INPUTS_MAKE = {"flow/flow.mk", "flow/stamps.py"}

STAGES = {
    "fxt_member": [
        ("synth",     "1_", "1_synth.odb",
         ["flow/fxt_member/config.mk", "flow/synth.tcl", "rtl/common/*.sv", "rtl/member/*.sv",
          "constraints/fxt_member/*", "flow/outline.py"]),
        ("floorplan", "2_", "2_floorplan.odb",
         ["flow/fxt_member/floorplan.tcl", "flow/fxt_member/macros.tcl", "flow/fxt_member/pdn.tcl",
          "flow/scan_insert.tcl", "flow/pins.tcl"]),
        ("place",     "3_", "3_place.odb",
         ["flow/scan_stitch.tcl", "flow/supplies.tcl", "flow/report_placed.tcl"]),
        ("cts",       "4_", "4_cts.odb",
         ["flow/pre_cts.tcl", "flow/post_cts.tcl", "flow/align.tcl", "flow/scan_order.tcl",
          "flow/repair.tcl"]),
        ("route",     "5_", "5_route.odb", ["flow/pre_grt.tcl"]),
        ("finish",    "6_", "6_final.odb", []),
    ],
    "gimli_fxt": [
        ("synth",     "1_", "1_synth.odb",
         ["flow/gimli_fxt/config.mk", "flow/synth.tcl", "rtl/common/*.sv", "rtl/member/*.sv",
          "rtl/top/*.sv", "constraints/gimli_fxt/*", "flow/outline.py",
          "build/flow/abstract/fxt_member.lef", "build/flow/abstract/fxt_member_*.lib"]),
        ("floorplan", "2_", "2_floorplan.odb",
         ["flow/gimli_fxt/floorplan.tcl", "flow/gimli_fxt/macros.tcl", "flow/gimli_fxt/pdn.tcl",
          "flow/scan_insert.tcl", "flow/pins.tcl"]),
        ("place",     "3_", "3_place.odb",
         ["flow/gimli_fxt/gate_sites.tcl", "flow/gimli_fxt/trunk_plan.tcl",
          "flow/gimli_fxt/trunk_plan.txt", "flow/scan_stitch.tcl", "flow/supplies.tcl",
          "flow/report_placed.tcl"]),
        ("cts",       "4_", "4_cts.odb",
         ["flow/gimli_fxt/trunk.tcl", "flow/gimli_fxt/post_cts.tcl", "flow/post_cts.tcl",
          "flow/align.tcl", "flow/scan_order.tcl", "flow/repair.tcl",
          "build/flow/abstract/fxt_member_latency.txt"]),
        ("route",     "5_", "5_route.odb", ["flow/pre_grt.tcl", "flow/pre_drt.tcl"]),
        ("finish",    "6_", "6_final.odb", ["build/flow/results/asap7/fxt_member/base/6_final.gds"]),
    ],
}

# Files under flow/ that no ORFS stage reads. The ECOs are make targets of
# their own, rerun on their inputs' content, and the hand-off runs when asked.
NOT_STAGE_INPUTS = {"flow/abstract.tcl", "flow/image.py", "flow/image_cells.py", "flow/report_clocks.tcl",
                    "flow/write_netlist.tcl", "flow/gimli_fxt/eco.tcl", "flow/handoff.tcl",
                    "flow/handoff.py"}


# Exit status of 'check' when ORFS must run
RUN_ORFS = 10


class StampError(Exception):
    pass


def expand(pattern, work):
    # A build result that a later stage reads may not exist yet, and then
    # that stage cannot be kept. A missing source is an error.
    if pattern.startswith("build/flow/"):
        return sorted(work.glob(pattern[len("build/flow/"):]))
    paths = sorted(ROOT.glob(pattern))
    if not paths:
        raise StampError(f"no input matches {pattern}")
    return paths


def check_listing():
    listed = set(COMMON) | NOT_STAGE_INPUTS | NOT_STAGE_INPUTS_MAKE
    for stages in STAGES.values():
        for _, _, _, patterns in stages:
            for pattern in patterns:
                if pattern.startswith("flow/"):
                    listed |= {str(path.relative_to(ROOT)) for path in ROOT.glob(pattern)}
    unlisted = [str(path.relative_to(ROOT)) for path in sorted((ROOT / "flow").rglob("*"))
                if path.is_file() and "__pycache__" not in path.parts
                and str(path.relative_to(ROOT)) not in listed]
    if unlisted:
        raise StampError(f"flow files in no stage: {' '.join(unlisted)}")


def content(path):
    # The clock table alone reads the trunk plan's windows, so a window
    # changes no stage of the flow
    if path.name == "trunk_plan.txt":
        lines = path.read_text().splitlines(keepends=True)
        return "".join(line for line in lines if not line.startswith("window")).encode()
    return path.read_bytes()


def stage_hashes(design, settings, work):
    digest = hashlib.sha256(settings.encode())
    inputs = []
    hashes = []
    for name, prefix, key, patterns in STAGES[design]:
        for pattern in patterns:
            found = expand(pattern, work)
            if not found:
                digest.update(b"missing\0" + pattern.encode())
            for path in found:
                digest.update(pattern.encode() + b"\0" + path.name.encode() + b"\0" + content(path))
                inputs.append(path)
        hashes.append((name, prefix, key, digest.copy().hexdigest()))
    return hashes, max(path.stat().st_mtime for path in inputs)


def outputs(work, design, prefix):
    found = []
    for kind in ("results", "logs", "reports", "objects"):
        folder = work / kind / "asap7" / design / "base"
        if folder.is_dir():
            found += [path for path in folder.iterdir() if path.name.startswith(prefix) and path.is_file()]
    if prefix == "1_":
        found += [path for path in [work / "reports/asap7" / design / "base/synth_stat.txt",
                                    work / "outline" / f"{design}.mk"] if path.exists()]
    if prefix == "5_":
        found += [path for path in [work / "results/asap7" / design / "base/route.guide"] if path.exists()]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--design", required=True, choices=sorted(STAGES))
    parser.add_argument("--stage", help="stage that make asks for, or that it built")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "flow")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    results = work / "results/asap7" / arguments.design / "base"
    stamps = work / "stamps" / arguments.design
    settings = " ".join(f"{name}={os.environ.get(name, '')}" for name in ("NUM_CORES", "FXT_DONT_USE"))

    try:
        check_listing()
        hashes, newest = stage_hashes(arguments.design, settings, work)
    except StampError as error:
        print(f"stamps: {error}", file=sys.stderr)
        return 2

    names = [name for name, _, _, _ in hashes]
    if arguments.stage not in names:
        print(f"stamps: {arguments.action} needs --stage, one of {' '.join(names)}", file=sys.stderr)
        return 2

    # A run records the stages up to the one that it built. A later stage
    # keeps its stamp, so that a change to its own inputs still reruns it.
    if arguments.action == "record":
        stamps.mkdir(parents=True, exist_ok=True)
        (stamps / "settings").write_text(settings + "\n")
        for name, prefix, key, value in hashes[:names.index(arguments.stage) + 1]:
            if (results / key).exists():
                (stamps / name).write_text(value + "\n")
        return 0

    kept_stages = []
    for name, prefix, key, value in hashes:
        stamp = stamps / name
        if not (stamp.exists() and stamp.read_text().strip() == value and (results / key).exists()):
            break
        kept_stages.append(name)
    if arguments.stage in kept_stages:
        print(f"stamps: {arguments.design} unchanged through {arguments.stage}")
        return 0

    # Kept stages are dated one second apart, after every input
    base = max(newest + 1, time.time() - 60)
    stale = False
    for index, (name, prefix, key, value) in enumerate(hashes):
        stamp = stamps / name
        kept = name in kept_stages
        if kept:
            for path in outputs(work, arguments.design, prefix):
                os.utime(path, (base + index, base + index))
            continue
        if not stale:
            print(f"stamps: {arguments.design} reruns from {name}")
            recorded = stamps / "settings"
            if recorded.exists() and recorded.read_text().strip() != settings:
                print(f"stamps: settings were {recorded.read_text().strip()}, now {settings}")
        stale = True
        stamp.unlink(missing_ok=True)
        for path in outputs(work, arguments.design, prefix):
            path.unlink()
    return RUN_ORFS


if __name__ == "__main__":
    sys.exit(main())
