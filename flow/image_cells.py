# -----------------------------------------------------------------------------
# image_cells.py  Cell boxes by unit for the layout picture
# -----------------------------------------------------------------------------

import collections
import json
import os
import re

# Runs under openroad -python, which provides this module
from openroad import Design, Tech

# =============================================================================
# Classes
# =============================================================================

# Each level's classes in the order of the key. A class holds the macros of
# its masters, the cells whose instance names start with one of its prefixes
# and the numbered registers that synthesis took from one of its source files.
CLASSES = {
    "fxt_member": [
        ("register files", "#f2f2f2", ["fakeregfile_64x64"], [], []),
        ("port registers", "#9c755f", [], [], ["fxt_member"]),
        ("trackers",       "#4e79a7", [], ["u_tracker_bank"],
         ["fxt_tracker_bank", "fxt_trk_pair", "fxt_trk_status", "fxt_oh_tracker",
          "fxt_crc16", "fxt_data_delay"]),
        ("slot filter",    "#f28e2b", [], ["u_slot_filter"], ["fxt_slot_filter"]),
        ("packer",         "#59a14f", [], ["u_packer"], ["fxt_packer"]),
        ("buffer write",   "#e15759", [], ["u_eb_write"], ["fxt_eb_write"]),
        ("buffer read",    "#c77dff", [], ["u_eb_read"], ["fxt_eb_read"]),
        ("config, sync",   "#edc948", [],
         ["u_config_rx", "u_sync_", "u_rx_reset", "u_core_reset", "u_member_reset_core"],
         ["fxt_config_rx"]),
    ],
    "gimli_fxt": [
        ("partitions",     "#3d5a80", ["fxt_member"], [], []),
        ("RAMs",           "#f2f2f2", ["fakeram7_256x32"], [], []),
        ("trunk",          "#ff2fd0", [], ["trunk_", "tap_"], []),
        ("clock gates",    "#00e5ff", [], ["u_member_gate", "u_merge_gate"], []),
        ("config",         "#edc948", [], ["u_cfg_engine"], ["fxt_cfg_engine"]),
        ("member regs",    "#9c755f", [], ["gen_member_regs"],
         ["fxt_member_regs", "fxt_clock_monitor"]),
        ("merge",          "#e15759", [], ["u_line_merge"], ["fxt_line_merge"]),
        ("pull pipe",      "#f28e2b", [], ["u_pull_pipe"], ["fxt_pull_pipe"]),
        ("count words",    "#59a14f", [], ["u_count_words"], ["fxt_count_words"]),
        ("schedule",       "#ff9da7", [], ["u_schedule"], ["fxt_schedule"]),
    ],
}
OTHER = ("other", "#6b6b6b")

# Classes drawn as markers, because their cells are a few pixels wide
MARKERS = {"trunk": "square", "clock gates": "diamond"}

# Nets with more pins than this are control fanout (resets, scan enable,
# selects) and carry no unit to the cells on them
MAX_NET_PINS = 24

tech = Tech()
design = Design(tech)
design.readDb(os.environ["FXT_ODB"])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
classes = CLASSES[block.getName()]

# =============================================================================
# Source files of unnamed registers
# =============================================================================

# Synthesis flattens the design. Most registers keep their hierarchical
# names, but the rest and all logic from ABC are numbered, so the source file
# of each numbered register is read from the synthesized netlist.
sources = {}
source = None
with open(os.environ["FXT_NETLIST"]) as netlist:
    for line in netlist:
        match = re.match(r'\s*\(\* src = "[^"]*?rtl/\w+/(\w+)\.sv:', line)
        if match:
            source = match.group(1)
            continue
        match = re.match(r"\s*\w+\s+(_\d+_)\s+\(", line)
        if match and source:
            sources[match.group(1)] = source
        source = None

# =============================================================================
# Seeds
# =============================================================================

by_master = {}
by_source = {}
prefixes = []
for name, _, masters, starts, files in classes:
    for master in masters:
        by_master[master] = name
    for file in files:
        by_source[file] = name
    for start in starts:
        prefixes.append((start, name))

label = {}
macros = []
drawn = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    if master.isBlock():
        macros.append(inst)
        continue
    drawn.append(inst)
    name = inst.getName()
    for start, unit in prefixes:
        if name.startswith(start):
            label[name] = unit
            break
    else:
        if name in sources and sources[name] in by_source:
            label[name] = by_source[sources[name]]
seeds = len(label)

# =============================================================================
# Logic by connection
# =============================================================================

# Logic is counted with the registers it feeds, as the RTL writes it in the
# module of the register that captures it. Each unlabelled cell takes the unit
# of most of its labelled loads, one ring of cells at a time back from the
# registers. Logic that feeds only ports and macros then takes the unit of
# most of its neighbours. Clock nets are skipped, which leaves the trees as
# other, and the marker classes lend their unit to no cell.
loads = collections.defaultdict(set)
neighbours = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "RESET", "SCAN"):
        continue
    cells = [iterm for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()]
    sinks = [iterm.getInst().getName() for iterm in cells if iterm.isInputSignal()]
    for iterm in cells:
        if iterm.isOutputSignal():
            loads[iterm.getInst().getName()].update(sinks)
    if len(cells) <= MAX_NET_PINS:
        names = [iterm.getInst().getName() for iterm in cells]
        for name in names:
            neighbours[name].update(names)

# A tie goes to the class first in the key, so that every run draws the same
order = {name: index for index, (name, *_) in enumerate(classes)}


def grow(pending, graph):
    while pending:
        ring = {}
        for name in pending:
            votes = collections.Counter(label[other] for other in graph[name]
                                        if other in label and label[other] not in MARKERS)
            if votes:
                ring[name] = max(votes, key=lambda unit: (votes[unit], -order[unit]))
        if not ring:
            break
        label.update(ring)
        pending = [name for name in pending if name not in ring]
    return pending


pending = grow([inst.getName() for inst in drawn if inst.getName() not in label], loads)
fed = len(label) - seeds
pending = grow(pending, neighbours)
print(f"{block.getName()}: {seeds} cells by name or source, {fed} by load, "
      f"{len(label) - seeds - fed} by neighbour, {len(pending)} other")

# =============================================================================
# Boxes
# =============================================================================


def microns(box):
    return [round(value / micron, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


boxes = {name: [] for name, *_ in classes}
boxes[OTHER[0]] = []
for inst in drawn:
    boxes[label.get(inst.getName(), OTHER[0])].append(microns(inst.getBBox()))
for inst in macros:
    boxes[by_master.get(inst.getMaster().getName(), OTHER[0])].append(microns(inst.getBBox()))

key = [{"name": name, "colour": colour, "shape": MARKERS.get(name, "area"),
        "macro": bool(masters), "boxes": boxes[name]}
       for name, colour, masters, *_ in classes]
key.append({"name": OTHER[0], "colour": OTHER[1], "shape": "area", "macro": False,
            "boxes": boxes[OTHER[0]]})
for entry in key:
    print(f"  {entry['name']:<16} {len(entry['boxes']):>6} boxes")

with open(os.environ["FXT_BOXES"], "w") as out:
    json.dump({"die": microns(block.getDieArea()), "classes": key}, out)
