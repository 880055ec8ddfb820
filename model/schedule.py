# ---------------------------------------------------------------------------
# schedule.py  Line schedule tables, spreading rule and checks
# ---------------------------------------------------------------------------
"""Schedule tables of the line merge.

A table holds 256 entries, one per framer pull, and one pass of the table is
a line frame. Entry word (32 bits):

    [0]   half 0 used     [2:1] half 0 member
    [4]   half 1 used     [6:5] half 1 member
    other bits are stored and ignored

An entry that names one member in both halves leaves half 1 unused.

Spreading rule: for every member, any 32 consecutive entries (counted
cyclically, since the table repeats every frame) hold the member's share
n/8 rounded down or up, where n is its number of entries in the table.

Schedule files (tests/cases/sched_*.hex) are read with $readmemh. Lines that
start with // are comments. Every other line is one entry word as eight hex
digits, entry 0 first, 256 lines in all.
"""

import math

ENTRIES = 256
WINDOW = 32
MEMBERS = 4

BLOCKS_PER_WORD = 8
INSTANCE_GBLOCKS = 1.5625        # 100GBASE-R 66b blocks per ns
SLOTS = 20


# ---------------------------------------------------------------------------
# Entry encoding
# ---------------------------------------------------------------------------

def encode_entry(half0=None, half1=None):
    word = 0
    if half0 is not None:
        word |= 1 | (half0 << 1)
    if half1 is not None:
        word |= (1 << 4) | (half1 << 5)
    return word


def decode_entry(word):
    half0 = (word >> 1) & 3 if word & 1 else None
    half1 = (word >> 5) & 3 if (word >> 4) & 1 else None
    if half1 is not None and half1 == half0:
        half1 = None
    return half0, half1


def member_marks(table, member):
    return [1 if member in decode_entry(word) else 0 for word in table]


def member_entries(table, member):
    return sum(member_marks(table, member))


# ---------------------------------------------------------------------------
# Member rates
# ---------------------------------------------------------------------------

def member_gblocks(slots_per_instance, reps=1023, ppm=100.0):
    """Blocks per ns that reach the buffer for the given available slots."""
    frame = SLOTS * reps + 1
    scale = 1.0 + ppm * 1e-6
    return sum(INSTANCE_GBLOCKS * scale * (1 + slots * reps) / frame
               for slots in slots_per_instance)


def words_per_frame(gblocks, pull_period_ns=1.0):
    return gblocks * ENTRIES * pull_period_ns / BLOCKS_PER_WORD


def entries_needed(gblocks, pull_period_ns=1.0):
    return math.floor(words_per_frame(gblocks, pull_period_ns)) + 1


# ---------------------------------------------------------------------------
# Checker
# ---------------------------------------------------------------------------

def window_counts(marks, window=WINDOW):
    doubled = marks + marks[:window - 1]
    running = sum(doubled[:window])
    counts = [running]
    for start in range(1, len(marks)):
        running += doubled[start + window - 1] - doubled[start - 1]
        counts.append(running)
    return counts


def check_table(table, needed_words=None):
    """Return a list of faults; an empty list means the table is legal."""
    faults = []
    if len(table) != ENTRIES:
        faults.append(f"table has {len(table)} entries, not {ENTRIES}")
        return faults

    for index, word in enumerate(table):
        if word & 1 and (word >> 4) & 1 and ((word >> 1) & 3) == ((word >> 5) & 3):
            faults.append(f"entry {index} names member {(word >> 1) & 3} in both halves")

    for member in range(MEMBERS):
        marks = member_marks(table, member)
        total = sum(marks)
        if total == 0:
            continue
        low = total * WINDOW // ENTRIES
        high = -(-total * WINDOW // ENTRIES)
        for start, count in enumerate(window_counts(marks)):
            if count < low or count > high:
                faults.append(f"member {member}: entries {start}..{start + WINDOW - 1} "
                              f"hold {count}, share is {low}..{high}")
                break

    if needed_words is not None:
        for member, words in enumerate(needed_words):
            total = member_entries(table, member)
            if words > 0 and total <= words:
                faults.append(f"member {member}: {total} entries for {words:.3f} words a frame")
    return faults


# ---------------------------------------------------------------------------
# Generators
# ---------------------------------------------------------------------------

def spread_marks(entries, shift=0):
    """Evenly spread entries over the frame, rotated by shift."""
    marks = [((index + 1) * entries) // ENTRIES - (index * entries) // ENTRIES
             for index in range(ENTRIES)]
    return marks[-shift:] + marks[:-shift] if shift else marks


def build_schedule(entries):
    """Spread entries[m] reads of member m over the frame, two halves an entry.

    Every member gets an evenly spread sequence, which meets the spreading
    rule in any rotation. Members are placed largest first, each
    in the rotation that fills the fewest entries to two, and no entry may
    take a third member. Some mixes of rates find no rotation and raise.
    """
    if sum(entries) > 2 * ENTRIES or max(entries) > ENTRIES:
        raise ValueError("more reads than the table can hold")
    load = [0] * ENTRIES
    members = [[] for _ in range(ENTRIES)]

    for member in sorted(range(len(entries)), key=lambda m: -entries[m]):
        if entries[member] == 0:
            continue
        best = None
        for shift in range(ENTRIES):
            marks = spread_marks(entries[member], shift)
            if any(load[index] + marks[index] > 2 for index in range(ENTRIES)):
                continue
            full = sum(1 for index in range(ENTRIES) if load[index] + marks[index] == 2)
            if best is None or full < best[0]:
                best = (full, marks)
        if best is None:
            raise ValueError(f"member {member}: no rotation fits")
        for index, mark in enumerate(best[1]):
            if mark:
                load[index] += 1
                members[index].append(member)

    table = []
    for chosen in members:
        chosen = sorted(chosen) + [None] * (2 - len(chosen))
        table.append(encode_entry(chosen[0], chosen[1]))
    faults = check_table(table)
    if faults:
        raise ValueError("; ".join(faults))
    return table


def worst_schedule(member, entries):
    """Legal table whose gaps for one member are as long as the rule allows.

    Every 32-entry block starts with its gap. Blocks that must hold one extra
    entry are put last, so the blocks with the longest gaps run back to back.
    """
    least = entries * WINDOW // ENTRIES
    extra = entries - least * (ENTRIES // WINDOW)
    table = []
    for block in range(ENTRIES // WINDOW):
        ones = least + (1 if block >= ENTRIES // WINDOW - extra else 0)
        gap = WINDOW - ones
        for offset in range(WINDOW):
            table.append(encode_entry(member) if offset >= gap else 0)
    return table


def bunched_schedule(member, entries):
    return [encode_entry(member) if index < entries else 0 for index in range(ENTRIES)]


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_hex(path, words, comments):
    with open(path, "w") as handle:
        for line in comments:
            handle.write(f"// {line}\n")
        for word in words:
            handle.write(f"{word:08x}\n")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words
