#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_link_hold.py  Flow against sign-off hold slack on scan links
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

THRESHOLDS = [0, 5, 10, 15]
MODES = ["shift", "func"]

FLOW_COLUMNS = ["endpoint", "kind", "clock", "start", "hold_buffers", "buffer_delay",
                "other_cells", "slack_slow", "slack_fast", "bare", "launch_clock",
                "clock_to_output", "capture_clock", "hold_time", "crpr", "uncertainty",
                "wire"]
FLOP_COLUMNS = ["launch_clock", "clock_to_output", "capture_clock", "hold_time", "crpr",
                "uncertainty"]
KINDS = {"flop": "SI", "port": "scan_out", "partition": "member scan_in"}


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


# =============================================================================
# Flow table
# =============================================================================

def read_flow(path):
    if not path.is_file():
        raise InputError(f"missing flow table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != FLOW_COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(FLOW_COLUMNS)}")
    links = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(FLOW_COLUMNS):
            raise InputError(f"{where}: cannot parse: {line}")
        row = dict(zip(FLOW_COLUMNS, fields))
        if row["kind"] not in KINDS or row["bare"] not in ("0", "1"):
            raise InputError(f"{where}: cannot parse: {line}")
        for key in ["hold_buffers", "buffer_delay", "other_cells", "slack_slow", "slack_fast"]:
            row[key] = number(row[key], where)
        row["bare"] = row["bare"] == "1"
        row["from_flop"] = row["launch_clock"] != "-"
        if row["bare"] and not row["from_flop"]:
            raise InputError(f"{where}: a bare link without its flop figures")
        for key, given in [*[(key, row["from_flop"]) for key in FLOP_COLUMNS], ("wire", row["bare"])]:
            if given:
                row[key] = number(row[key], where)
            elif row[key] != "-":
                raise InputError(f"{where}: {key} given for a link that has none")
            else:
                row[key] = None
        row["slack_flow"] = min(row["slack_slow"], row["slack_fast"])
        if "/" not in row["start"]:
            source = "scan_in"
        elif re.match(r"u_member[0-3]/scan_out\[", row["start"]):
            source = "member scan_out"
        else:
            source = "QN"
        row["group"] = f"{source} to {KINDS[row['kind']]}"
        if row["endpoint"] in links:
            raise InputError(f"{where}: {row['endpoint']} listed twice")
        links[row["endpoint"]] = row
    if not links:
        raise InputError(f"{path} lists no scan link")
    return links


# =============================================================================
# Sign-off figures
# =============================================================================

# The sign-off command writes one slack line per endpoint and side, and an
# end line once its session has finished.
def read_signoff(path):
    if not path.is_file():
        raise InputError(f"missing sign-off figures {path}")
    slacks = {}
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or fields[1] != "min":
            continue
        where = f"{path}:{line_number}"
        if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
            raise InputError(f"{where}: cannot parse: {line}")
        slack = number(fields[4], where) * 1000.0
        endpoint, start = fields[5], fields[6]
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, start)
    if not ended:
        raise InputError(f"{path} has no end line, so its session did not finish")
    return slacks


# =============================================================================
# Statistics
# =============================================================================

def percentile(ordered, fraction):
    position = fraction * (len(ordered) - 1)
    below = int(position)
    above = min(below + 1, len(ordered) - 1)
    return ordered[below] + (ordered[above] - ordered[below]) * (position - below)


def spread(values):
    if not values:
        return None
    ordered = sorted(values)
    return {"count": len(ordered), "mean": sum(ordered) / len(ordered),
            "median": percentile(ordered, 0.5), "p5": percentile(ordered, 0.05),
            "p95": percentile(ordered, 0.95), "min": ordered[0], "max": ordered[-1]}


SPREAD_HEADER = f"{'count':>6} {'mean':>8} {'median':>8} {'p5':>8} {'p95':>8} {'min':>8} {'max':>8}"


def spread_text(figures, digits=2):
    values = " ".join(f"{figures[key]:>8.{digits}f}" for key in ["mean", "median", "p5", "p95", "min", "max"])
    return f"{figures['count']:>6} {values}"


# =============================================================================
# Report
# =============================================================================

def compare(level, links, signoff_dir):
    lines = []
    summary = []

    def title(text):
        lines.extend(["=" * 79, text, "=" * 79, ""])

    report_path = signoff_dir / "report.json"
    if not report_path.is_file():
        raise InputError(f"missing sign-off report {report_path}")
    name = json.loads(report_path.read_text()).get("name")
    if name != level:
        raise InputError(f"{signoff_dir} is the sign-off of {name}, not {level}")
    signoff = {mode: read_signoff(signoff_dir / "timing" / mode / "FF" / "sta.tsv") for mode in MODES}

    # Endpoints
    groups = sorted({row["group"] for row in links.values()},
                    key=lambda group: -sum(1 for row in links.values() if row["group"] == group))
    title(f"{level}  scan-link endpoints")
    lines.append(f"{'Link':<28} {'Endpoints':>9} {'With hold buffers':>18} {'Bare links':>11}")
    for group in groups:
        rows = [row for row in links.values() if row["group"] == group]
        lines.append(f"{group:<28} {len(rows):>9} "
                     f"{sum(1 for row in rows if row['hold_buffers'] > 0):>18} "
                     f"{sum(1 for row in rows if row['bare']):>11}")
    lines.append(f"{'total':<28} {len(links):>9} "
                 f"{sum(1 for row in links.values() if row['hold_buffers'] > 0):>18} "
                 f"{sum(1 for row in links.values() if row['bare']):>11}")
    lines.append("")
    flow_worst = min(row["slack_flow"] for row in links.values())
    under_margin = sum(1 for row in links.values() if row["slack_flow"] < 15.0)
    lines.append(f"Flow timing, both corners: worst scan-link hold slack {flow_worst:.2f} ps, "
                 f"{under_margin} endpoints under the 15 ps repair margin")
    lines.append("")

    # Flow minus sign-off
    for mode in MODES:
        timed = {endpoint: signoff[mode][endpoint] for endpoint in links if endpoint in signoff[mode]}
        title(f"{level}  flow minus sign-off hold slack (ps), sign-off {mode} at FF")
        summary.append(f"link_endpoints level={level} mode={mode} timed={len(timed)} of={len(links)}")
        if not timed:
            lines.append(f"Sign-off times none of the {len(links)} scan-link endpoints in {mode} at FF,")
            lines.append("so there is no difference to give.")
            lines.append("")
            continue
        missing = sorted(set(links) - set(timed))
        if missing:
            raise InputError(f"sign-off {mode} at FF has no hold slack for {len(missing)} "
                             f"scan-link endpoints, first {missing[0]}")
        lines.append(f"{'Link':<28} {'Flow':<8} {SPREAD_HEADER}")
        for group, members in [("all", list(links)),
                               *[(group, [e for e in links if links[e]["group"] == group]) for group in groups]]:
            for flow_key, flow_label in [("slack_flow", "both"), ("slack_fast", "fast")]:
                figures = spread([links[e][flow_key] - timed[e][0] for e in members])
                lines.append(f"{group:<28} {flow_label:<8} {spread_text(figures, 3)}")
                if group == "all":
                    summary.append(f"link_difference level={level} mode={mode} flow={flow_label} "
                                   + " ".join(f"{key}={value:.3f}" if key != "count" else f"{key}={value}"
                                              for key, value in figures.items()))
        lines.append("")
        others = sum(1 for e in links if links[e]["start"] != timed[e][1])
        lines.append(f"Worst paths that start elsewhere in sign-off than in the flow: {others}")
        lines.append("")

        # Sign-off slack with and without the hold buffers
        lines.append(f"Endpoints with sign-off {mode} hold slack at FF above a threshold, with their")
        lines.append("hold buffers and with those buffers' cell delay taken off")
        lines.append(f"{'Threshold (ps)':<16} {'With buffers':>13} {'Without':>9}")
        for threshold in THRESHOLDS:
            with_buffers = sum(1 for e in links if timed[e][0] > threshold)
            without = sum(1 for e in links if timed[e][0] - links[e]["buffer_delay"] > threshold)
            lines.append(f"{threshold:<16} {with_buffers:>13} {without:>9}")
            summary.append(f"link_threshold level={level} mode={mode} above={threshold} "
                           f"with={with_buffers} without={without} of={len(links)}")
        lines.append("")
        buffered = [e for e in links if links[e]["hold_buffers"] > 0]
        if buffered:
            delays = spread([links[e]["buffer_delay"] for e in buffered])
            lines.append(f"Hold buffers' cell delay on the {len(buffered)} buffered links (ps): "
                         f"median {delays['median']:.2f}, p5 {delays['p5']:.2f}, p95 {delays['p95']:.2f}")
            lines.append("")

    # Links from a flop
    shift = signoff["shift"]

    def figure_table(rows, quantities, key):
        lines.append(f"{'Figure (ps)':<28} {SPREAD_HEADER}")
        for label, value in quantities:
            figures = spread([value(row) for row in rows])
            lines.append(f"{label:<28} {spread_text(figures)}")
            summary.append(f"link_{key} level={level} figure={re.sub(r'[^a-z0-9]+', '_', label.lower())} "
                           f"median={figures['median']:.3f} p5={figures['p5']:.3f} p95={figures['p95']:.3f}")
        lines.append("")

    def skew(row):
        return row["capture_clock"] - row["crpr"] - row["launch_clock"]

    title(f"{level}  bare QN to SI links at FF (flow timing, fast corner)")
    bare = [row for row in links.values() if row["bare"]]
    if not bare:
        lines.append("No scan link runs from QN to SI without a cell between.")
        lines.append("")
    else:
        figure_table(bare, [
            ("clock to output (QN)", lambda row: row["clock_to_output"]),
            ("wire QN to SI", lambda row: row["wire"]),
            ("SI hold time", lambda row: row["hold_time"]),
            ("hold uncertainty", lambda row: row["uncertainty"]),
            ("launch clock", lambda row: row["launch_clock"]),
            ("capture clock", lambda row: row["capture_clock"]),
            ("pessimism removed", lambda row: row["crpr"]),
            ("skew, pessimism removed", skew),
            ("slack at zero skew", lambda row: row["clock_to_output"] + row["wire"]
                                               - row["hold_time"] - row["uncertainty"]),
            ("flow slack, fast", lambda row: row["slack_fast"]),
            ("sign-off slack, shift", lambda row: shift[row["endpoint"]][0]),
        ], "bare")
        for clock in sorted({row["clock"] for row in bare}):
            rows = [row for row in bare if row["clock"] == clock]
            output = spread([row["clock_to_output"] for row in rows])
            hold = spread([row["hold_time"] for row in rows])
            lines.append(f"{clock}: {len(rows)} bare links, clock to output median {output['median']:.2f} ps, "
                         f"SI hold median {hold['median']:.2f} ps")
        lines.append("")

    # The buffers' own delay is taken off sign-off's slack, which leaves the
    # slack that the link would have had without them, wire load aside
    title(f"{level}  QN to SI links with hold buffers at FF (flow timing, fast corner)")
    buffered = [row for row in links.values() if row["from_flop"] and row["hold_buffers"] > 0]
    if not buffered:
        lines.append("No scan link from a flop has a hold buffer.")
        lines.append("")
    else:
        figure_table(buffered, [
            ("clock to output (QN)", lambda row: row["clock_to_output"]),
            ("SI hold time", lambda row: row["hold_time"]),
            ("pessimism removed", lambda row: row["crpr"]),
            ("skew, pessimism removed", skew),
            ("slack at zero skew, no wire", lambda row: row["clock_to_output"] - row["hold_time"]
                                                        - row["uncertainty"]),
            ("hold buffers' delay", lambda row: row["buffer_delay"]),
            ("sign-off slack, shift", lambda row: shift[row["endpoint"]][0]),
            ("same, buffers taken off", lambda row: shift[row["endpoint"]][0] - row["buffer_delay"]),
        ], "buffered")
        lines.append("Buffered links by the sign-off slack that they would have without their buffers")
        lines.append(f"{'Slack without buffers':<24} {'Links':>6} {'Skew median':>12} {'Skew p5':>8} "
                     f"{'Skew p95':>9} {'QN median':>10}")
        bands = [("under 0 ps", None, 0.0), ("0 to 15 ps", 0.0, 15.0), ("15 ps and more", 15.0, None)]
        for label, low, high in bands:
            rows = [row for row in buffered
                    if (low is None or shift[row["endpoint"]][0] - row["buffer_delay"] >= low)
                    and (high is None or shift[row["endpoint"]][0] - row["buffer_delay"] < high)]
            if not rows:
                lines.append(f"{label:<24} {0:>6}")
                summary.append(f"link_band level={level} band={label.replace(' ', '_')} links=0")
                continue
            skews = spread([skew(row) for row in rows])
            output = spread([row["clock_to_output"] for row in rows])
            lines.append(f"{label:<24} {len(rows):>6} {skews['median']:>12.2f} {skews['p5']:>8.2f} "
                         f"{skews['p95']:>9.2f} {output['median']:>10.2f}")
            summary.append(f"link_band level={level} band={label.replace(' ', '_')} links={len(rows)} "
                           f"skew_median={skews['median']:.3f} output_median={output['median']:.3f}")
        lines.append("")

    return lines + summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["fxt_member", "gimli_fxt"])
    parser.add_argument("--flow", required=True, type=Path, help="table of scan_link_hold.tcl")
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off output folder")
    parser.add_argument("--out", type=Path, help="report file")
    arguments = parser.parse_args()

    # A failed run must not leave an earlier report behind as if it were its own
    if arguments.out:
        arguments.out.unlink(missing_ok=True)
    try:
        lines = compare(arguments.level, read_flow(arguments.flow), arguments.signoff)
    except InputError as error:
        print(f"scan links: {error}", file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        arguments.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
