# ---------------------------------------------------------------------------
# fill.py  Elastic buffer fill against a schedule
# ---------------------------------------------------------------------------
"""Fill of one member's elastic buffer over time, and its worst case.

The simulation runs the write side on rx_clk and the read side on core_clk,
each seeing the other's pointer through a synchronizer that is `lag` cycles
of its own clock late. The framer pulls every core cycle, so core cycle c
reads schedule entry c mod 256. Fill is counted in words.
"""

import bisect
import math

import schedule

CORE_PERIOD_PS = 1000.0
RX_NOMINAL_PS = 1280.0
DEPTH = 64
START_LEVEL = 8
LAG = 3


# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

def kept_blocks(slot_map, reps, phases, cycle):
    """Blocks the filter keeps in one rx cycle (all four pairs in lock).

    slot_map[i] is a 20-bit mask for instance i, lane pair i carries instance i
    and phases[i] is that instance's frame position at cycle 0.
    """
    length = schedule.SLOTS * reps + 1
    kept = 0
    for instance in range(4):
        for half in range(2):
            position = (2 * cycle + half + phases[instance]) % length
            if position == 0 or (slot_map[instance] >> ((position - 1) % schedule.SLOTS)) & 1:
                kept += 1
    return kept


def word_arrivals(slot_map, reps, phases, cycles):
    """Per rx cycle, 1 when the packer emits a word, else 0."""
    pending = 0
    out = []
    for cycle in range(cycles):
        pending += kept_blocks(slot_map, reps, phases, cycle)
        if pending >= schedule.BLOCKS_PER_WORD:
            pending -= schedule.BLOCKS_PER_WORD
            out.append(1)
        else:
            out.append(0)
    return out


# ---------------------------------------------------------------------------
# Two-clock simulation
# ---------------------------------------------------------------------------

def simulate(table, member, arrivals, ppm=100.0, start_entry=0, rx_offset_ps=0.0,
             start_level=START_LEVEL, lag=LAG, depth=DEPTH):
    rx_period = RX_NOMINAL_PS / (1.0 + ppm * 1e-6)
    marks = schedule.member_marks(table, member)

    write_times = [-1e18]
    write_values = [0]
    read_times = [-1e18]
    read_values = [0]
    written = 0
    read = 0
    running = False
    result = {"overflows": 0, "empty_reads": 0, "reads": 0, "words": 0,
              "max_fill": 0, "max_write_view": 0, "max_read_view": 0, "snapshots": []}

    def value_at(times, values, when):
        return values[bisect.bisect_right(times, when) - 1]

    rx_cycle = 0
    core_cycle = 0
    while True:
        rx_time = rx_offset_ps + rx_cycle * rx_period
        core_time = core_cycle * CORE_PERIOD_PS
        if rx_cycle >= len(arrivals):
            break

        if rx_time <= core_time:
            if arrivals[rx_cycle]:
                seen_read = value_at(read_times, read_values, rx_time - lag * rx_period)
                view = written - seen_read
                if view >= depth:
                    result["overflows"] += 1
                else:
                    written += 1
                    result["words"] += 1
                    write_times.append(rx_time)
                    write_values.append(written)
                    result["max_write_view"] = max(result["max_write_view"], view + 1)
                    result["max_fill"] = max(result["max_fill"], written - read)
            rx_cycle += 1
        else:
            seen_written = value_at(write_times, write_values, core_time - lag * CORE_PERIOD_PS)
            if core_cycle % schedule.ENTRIES == 0:
                result["snapshots"].append(seen_written)
            level = seen_written - read
            result["max_read_view"] = max(result["max_read_view"], level)
            if not running and level >= start_level:
                running = True
            if running and marks[(core_cycle + start_entry) % schedule.ENTRIES]:
                result["reads"] += 1
                if level >= 1:
                    read += 1
                    read_times.append(core_time)
                    read_values.append(read)
                else:
                    result["empty_reads"] += 1
            core_cycle += 1
    return result


def worst_over_phases(table, member, arrivals, steps=32, **options):
    worst = None
    for step in range(steps):
        start_entry = step * schedule.ENTRIES // steps
        for offset in (0.0, 0.5):
            result = simulate(table, member, arrivals, start_entry=start_entry,
                              rx_offset_ps=offset * RX_NOMINAL_PS, **options)
            if worst is None or result["max_write_view"] > worst["max_write_view"]:
                worst = dict(result, start_entry=start_entry)
    return worst


# ---------------------------------------------------------------------------
# Bound from the spreading rule
# ---------------------------------------------------------------------------

def rule_min_reads(entries, span):
    """Fewest reads that any legal table can give in `span` consecutive pulls."""
    least = entries * schedule.WINDOW // schedule.ENTRIES
    frames, rest = divmod(span, schedule.ENTRIES)
    windows, tail = divmod(rest, schedule.WINDOW)
    gap = schedule.WINDOW - least
    return frames * entries + windows * least + max(0, tail - gap)


def schedule_deficit(entries, words_per_ns, frames=4):
    """Largest excess of arrivals over reads in any span, for a smooth arrival rate."""
    return max(words_per_ns * span - rule_min_reads(entries, span)
               for span in range(1, frames * schedule.ENTRIES))


def table_deficit(table, member, words_per_ns, frames=4):
    marks = schedule.member_marks(table, member) * (frames + 1)
    best = 0.0
    for start in range(schedule.ENTRIES):
        reads = 0
        for span in range(1, frames * schedule.ENTRIES):
            reads += marks[start + span - 1]
            best = max(best, words_per_ns * span - reads)
    return best


def burst_excess(arrivals, ppm=100.0):
    """Largest excess of arrived words over the mean rate in any span."""
    rate = sum(arrivals) / len(arrivals)
    excess = 0.0
    low = 0.0
    total = 0.0
    for cycle, word in enumerate(arrivals):
        total += word - rate
        excess = max(excess, total - low)
        low = min(low, total)
    return excess


def derivation(entries, slots_per_instance, reps=1023, ppm=100.0, start_level=START_LEVEL,
               lag=LAG, cycles=24000):
    gblocks = schedule.member_gblocks(slots_per_instance, reps, ppm)
    words_per_ns = gblocks / schedule.BLOCKS_PER_WORD
    rx_period_ns = RX_NOMINAL_PS / (1.0 + ppm * 1e-6) / 1000.0
    slot_map = [(1 << slots) - 1 for slots in slots_per_instance]
    arrivals = word_arrivals(slot_map, reps, [0, 0, 0, 0], cycles)

    terms = {
        "start level": float(start_level),
        "schedule gap": schedule_deficit(entries, words_per_ns),
        "slot burst": burst_excess(arrivals),
        "word granularity": 1.0,
        "write pointer lag": math.ceil(words_per_ns * lag),
        "read pointer lag": math.ceil(lag * rx_period_ns),
    }
    return words_per_ns, terms
