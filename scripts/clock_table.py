#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_table.py  Routed clock arrivals per region against the trunk plan
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path
from statistics import mean

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["SS", "FF"]
MEMBERS = [f"u_member{index}" for index in range(4)]

# =============================================================================
# Limits of the specification (ps)
# =============================================================================

CORE_INSERTION = 600
CORE_SKEW      = 100
GATE_SPREAD    = 30
RX_INSERTION   = 350
RX_SKEW        = 80


class InputError(Exception):
    pass


# =============================================================================
# Trunk plan
# =============================================================================

def read_plan(path):
    if not path.is_file():
        raise InputError(f"missing trunk plan {path}")
    decimal = r"-?\d+(?:\.\d+)?"
    site = rf"(?:{decimal}|(?:strip|clk[0-3]|mid01|mid23|port)(?:[-+]{decimal})?)"
    forms = {
        "node":    rf"node\s+(\S+)\s+(\S+)\s+({site})\s+({site})\s+(\S+)",
        "tap":     rf"tap\s+(\S+)\s+(\S+)\s+({site})\s+({site})\s+(\S+)",
        "gate":    rf"gate\s+(\S+)\s+(\S+)\s+({site})\s+({site})\s+(\S+)",
        "block":   rf"block\s+(\S+)\s+(core_clk|rx_clk[0-3])\s+({decimal})\s+({decimal})",
        "window":  rf"window\s+(\S+)\s+(core_clk|rx_clk[0-3])\s+(gates|top|u_member[0-3])\s+(port|top|entry)"
                   rf"\s+({decimal})\s+({decimal})\s+({decimal})\s+({decimal})\s+({decimal})",
    }
    gates = []
    regions = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        keyword = text.split()[0]
        match = re.fullmatch(forms[keyword], text) if keyword in forms else None
        if not match:
            raise InputError(f"{path}:{line_number}: cannot parse: {line}")
        if keyword == "gate":
            gates.append(match.group(1))
        elif keyword == "window":
            region, clock, scope, reference, ss_early, ss_late, ff_early, ff_late, limit = match.groups()
            regions.append({"region": region, "clock": clock, "scope": scope, "reference": reference,
                            "planned": {"SS": (float(ss_early), float(ss_late)),
                                        "FF": (float(ff_early), float(ff_late))},
                            "limit": float(limit)})
    if len(gates) != 5:
        raise InputError(f"{path}: {len(gates)} gate lines, five expected")
    if not regions:
        raise InputError(f"{path}: no window lines")
    for entry in regions:
        ceiling = CORE_INSERTION if entry["clock"] == "core_clk" else RX_INSERTION
        if entry["limit"] > ceiling:
            raise InputError(f"{path}: region {entry['region']} allows {entry['limit']:g} ps, "
                             f"beyond the specification's {ceiling} ps")
        if entry["scope"] == "gates" and entry["clock"] != "core_clk":
            raise InputError(f"{path}: region {entry['region']} puts the gates on {entry['clock']}")
        if entry["reference"] != "port" and entry["clock"] != "core_clk":
            raise InputError(f"{path}: region {entry['region']} counts {entry['clock']} from the top's core_clk")
        if entry["reference"] != "port" and entry["scope"] == "top":
            raise InputError(f"{path}: region {entry['region']} counts the top from itself")
    if not any(entry["scope"] == "top" and entry["clock"] == "core_clk" for entry in regions):
        raise InputError(f"{path}: no window for the top's core_clk registers")
    return gates, regions


# =============================================================================
# Partition latency
# =============================================================================

def read_latency(path):
    if not path.is_file():
        raise InputError(f"missing partition latency {path}")
    text = path.read_text().strip()
    decimal = r"-?\d+(?:\.\d+)?"
    match = re.fullmatch(rf"block\s+fxt_member\s+core_clk\s+({decimal})\s+({decimal})", text)
    if not match:
        raise InputError(f"{path}: cannot parse: {text}")
    return {"SS": float(match.group(1)), "FF": float(match.group(2))}


# =============================================================================
# Arrivals from the flat session
# =============================================================================

def run_sessions(top_out, member_out, work):
    for folder in (top_out, member_out):
        if not folder.is_dir():
            raise InputError(f"missing out folder {folder}")
    jobs = {}
    for corner in CORNERS:
        environment = dict(os.environ, FLAT_TOP_OUT=str(top_out), FLAT_MEMBER_OUT=str(member_out),
                           FLAT_MODE="func", FLAT_CORNER=corner, FLAT_WORK=str(work))
        (work / f"arrivals_{corner}.txt").unlink(missing_ok=True)
        log = open(work / f"arrivals_{corner}.log", "w")
        jobs[corner] = (subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit",
                                          str(ROOT / "scripts" / "clock_arrival.tcl")],
                                         stdout=log, stderr=subprocess.STDOUT, env=environment), log)
    failed = []
    for corner, (process, log) in jobs.items():
        process.wait()
        log.close()
        if process.returncode:
            lines = (work / f"arrivals_{corner}.log").read_text(errors="replace").splitlines()
            reasons = [line for line in lines if line.startswith(("flat session:", "Error"))][:3]
            failed.append(f"{corner} session failed (exit {process.returncode}): " + " | ".join(reasons))
    if failed:
        raise InputError("; ".join(failed))


def read_arrivals(path, corner, gate_names):
    if not path.is_file():
        raise InputError(f"missing arrivals {path}")
    slack = r"(-?\d+\.\d+|untimed)"
    gates = {}
    sinks = []
    total = None
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(rf"session func {corner}", lines[0]):
        raise InputError(f"{path}:1: not a func {corner} session")
    for number, line in enumerate(lines[1:], 2):
        if total is not None:
            raise InputError(f"{path}:{number}: text after the sink count: {line}")
        if match := re.fullmatch(rf"gate (\S+) (-?\d+\.\d+) setup {slack} hold {slack}", line):
            name, arrival, setup, hold = match.groups()
            gates[name] = {"arrival": float(arrival), "setup": setup, "hold": hold}
        elif match := re.fullmatch(r"sink (\S+) (\S+) (-?\d+\.\d+)", line):
            sinks.append((match.group(1), match.group(2), float(match.group(3))))
        elif match := re.fullmatch(r"sinks (\d+)", line):
            total = int(match.group(1))
        else:
            raise InputError(f"{path}:{number}: cannot parse: {line}")
    if total is None:
        raise InputError(f"{path}: no sink count at the end, the file is truncated")
    if total != len(sinks):
        raise InputError(f"{path}: {len(sinks)} sinks listed, {total} counted")
    missing = [name for name in gate_names if name not in gates]
    if missing:
        raise InputError(f"{path}: no arrival for the gates {' '.join(missing)}")
    return gates, sinks


def scope_of(pin):
    head = pin.split("/", 1)[0]
    return head if head in MEMBERS and "/" in pin else "top"


# =============================================================================
# Table
# =============================================================================

def spread(values):
    return max(values) - min(values)


def region_values(entry, gates, sinks, gate_names):
    if entry["scope"] == "gates":
        values = [gates[name]["arrival"] for name in gate_names if name.startswith("u_member_gate")]
    else:
        values = [arrival for clock, pin, arrival in sinks
                  if clock == entry["clock"] and scope_of(pin) == entry["scope"]]
    if not values:
        raise InputError(f"no sinks of {entry['clock']} in {entry['scope']} at this corner")
    return values


def build(plan_path, latency_path, work):
    gate_names, regions = read_plan(plan_path)
    latency = read_latency(latency_path)
    measured = {corner: read_arrivals(work / f"arrivals_{corner}.txt", corner, gate_names)
                for corner in CORNERS}

    # Reference points of the windows
    top_entry = next(entry for entry in regions if entry["scope"] == "top" and entry["clock"] == "core_clk")
    references = {}
    for corner in CORNERS:
        top_mean = mean(region_values(top_entry, *measured[corner], gate_names))
        references[corner] = {"port": 0.0, "top": top_mean, "entry": top_mean - latency[corner]}

    lines = []
    misses = []

    def check(label, corner, value, limit):
        state = "met" if value <= limit else "MISSED"
        lines.append(f"  {label:<44} {corner:<6} {value:>9.1f} {limit:>7.0f}  {state}")
        if state != "met":
            misses.append(f"{label} at {corner}: {value:.1f} ps against {limit:.0f} ps")

    # Regions against the trunk plan
    lines.append("Window references (ps)")
    lines.append("")
    lines.append(f"  {'corner':<6} {'top mean':>9} {'partition latency':>18} {'entry':>9}")
    for corner in CORNERS:
        lines.append(f"  {corner:<6} {references[corner]['top']:>9.1f} {latency[corner]:>18.1f} "
                     f"{references[corner]['entry']:>9.1f}")
    lines.append("")
    lines.append("Regions (clock arrival in ps, midway between early and late)")
    lines.append("")
    lines.append(f"  {'region':<14} {'clock':<9} {'scope':<10} {'corner':<6} {'sinks':>6} {'min':>7} {'mean':>7} "
                 f"{'max':>7} {'skew':>6} {'window':>13} {'limit':>6}  status")
    for entry in regions:
        for corner in CORNERS:
            values = region_values(entry, *measured[corner], gate_names)
            offset = references[corner][entry["reference"]]
            early, late = (offset + bound for bound in entry["planned"][corner])
            state = "met"
            if max(values) > entry["limit"]:
                state = "MISSED"
                misses.append(f"{entry['region']} at {corner}: {max(values):.1f} ps against {entry['limit']:.0f} ps")
            elif min(values) < early or max(values) > late:
                state = "OUTSIDE"
                misses.append(f"{entry['region']} at {corner}: {min(values):.1f} to {max(values):.1f} ps "
                              f"outside the planned {early:.0f} to {late:.0f} ps")
            window = f"{early:.0f}-{late:.0f}"
            lines.append(f"  {entry['region']:<14} {entry['clock']:<9} {entry['scope']:<10} {corner:<6} "
                         f"{len(values):>6} {min(values):>7.1f} {mean(values):>7.1f} {max(values):>7.1f} "
                         f"{spread(values):>6.1f} {window:>13} {entry['limit']:>6.0f}  {state}")

    # Limits across regions
    lines.append("")
    lines.append("Limits of the specification (ps)")
    lines.append("")
    lines.append(f"  {'check':<44} {'corner':<6} {'measured':>9} {'limit':>7}  status")
    for corner in CORNERS:
        gates, sinks = measured[corner]
        core = [arrival for clock, pin, arrival in sinks if clock == "core_clk"]
        if not core:
            raise InputError(f"no core_clk sinks at {corner}")
        check("core_clk insertion, every flop and macro", corner, max(core), CORE_INSERTION)
        check("core_clk skew, top and partitions", corner, spread(core), CORE_SKEW)
        regional = [name for name in gate_names if name.startswith("u_member_gate")]
        check("regional gate clock pins, spread", corner, spread([gates[name]["arrival"] for name in regional]), GATE_SPREAD)
        for index in range(4):
            clock = f"rx_clk{index}"
            rx = [arrival for name, pin, arrival in sinks if name == clock]
            if not rx:
                raise InputError(f"no {clock} sinks at {corner}")
            check(f"{clock} insertion", corner, max(rx), RX_INSERTION)
            check(f"{clock} skew", corner, spread(rx), RX_SKEW)

    # Gate enables
    lines.append("")
    lines.append("Gate enables (ps)")
    lines.append("")
    lines.append(f"  {'gate':<22} {'corner':<6} {'CLK arrival':>11} {'setup':>9} {'hold':>9}  status")
    for name in gate_names:
        for corner in CORNERS:
            gate = measured[corner][0][name]
            met = all(gate[side] != "untimed" and float(gate[side]) >= 0 for side in ("setup", "hold"))
            if not met:
                misses.append(f"{name} enable at {corner}: setup {gate['setup']}, hold {gate['hold']}")
            lines.append(f"  {name:<22} {corner:<6} {gate['arrival']:>11.1f} {gate['setup']:>9} {gate['hold']:>9}  "
                         f"{'met' if met else 'MISSED'}")

    lines.append("")
    lines.append(f"CLOCK TABLE FAIL: {len(misses)} checks missed, first {misses[0]}" if misses else "CLOCK TABLE PASS")
    return lines, bool(misses)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Per-region clock table of the routed hierarchy.")
    parser.add_argument("top_out", nargs="?", type=Path, help="sign-off out folder of gimli_fxt")
    parser.add_argument("member_out", nargs="?", type=Path, help="sign-off out folder of fxt_member")
    parser.add_argument("--plan", type=Path, default=ROOT / "flow" / "gimli_fxt" / "trunk_plan.txt")
    parser.add_argument("--latency", type=Path,
                        default=ROOT / "build" / "flow" / "abstract" / "fxt_member_latency.txt",
                        help="partition core_clk latency that the top's tree was built to")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "clock_table")
    parser.add_argument("--reuse", action="store_true", help="tabulate the arrivals already in --work")
    arguments = parser.parse_args()

    try:
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        read_plan(arguments.plan)
        if not arguments.reuse:
            if arguments.top_out is None or arguments.member_out is None:
                parser.error("give TOP_OUT and MEMBER_OUT, or --reuse")
            run_sessions(arguments.top_out.resolve(), arguments.member_out.resolve(), work)
        lines, missed = build(arguments.plan, arguments.latency.resolve(), work)
    except InputError as error:
        print(f"clock table: {error}", file=sys.stderr)
        return 2

    text = "\n".join(lines) + "\n"
    (work / "clock_table.txt").write_text(text)
    print(text, end="")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
