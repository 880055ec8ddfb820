#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# figures.py  Prints rates, buffer fill and packer figures
# ---------------------------------------------------------------------------

import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fill
import fxt_model
import schedule

PPM = 100.0
CYCLES = 24000


def rule(title):
    print()
    print(title)
    print("-" * len(title))


# ---------------------------------------------------------------------------
# Workload rates
# ---------------------------------------------------------------------------

def workload_rates():
    rule("Workload schedule (slotmap_half, R = 1023, +100 ppm, pull every cycle)")
    table = schedule.build_schedule([104, 104, 104, 104])
    gblocks = schedule.member_gblocks([10] * 4, ppm=PPM)
    needed = schedule.words_per_frame(gblocks)
    print(f"{'member':<8}{'Gblocks/s':>12}{'words/frame':>14}{'entries':>10}{'read margin':>14}")
    for member in range(4):
        entries = schedule.member_entries(table, member)
        print(f"{member:<8}{gblocks:>12.5f}{needed:>14.3f}{entries:>10}{entries / needed - 1:>13.2%}")
    capacity = 4 * 104 * schedule.BLOCKS_PER_WORD / schedule.ENTRIES
    print(f"{'total':<8}{4 * gblocks:>12.5f}{4 * needed:>14.3f}{4 * 104:>10}")
    print(f"line capacity 16 Gblocks/s, provisioned {4 * gblocks:.4f} Gblocks/s "
          f"({4 * gblocks / 16:.2%}), scheduled reads {capacity:.3f} Gblocks/s")
    print(f"nominal clocks: {4 * schedule.member_gblocks([10] * 4, ppm=0.0):.4f} Gblocks/s")
    print(f"spreading rule faults: {len(schedule.check_table(table, [needed] * 4))}")


# ---------------------------------------------------------------------------
# Worst fill
# ---------------------------------------------------------------------------

def derivation(title, entries, slots):
    words_per_ns, terms = fill.derivation(entries, slots, ppm=PPM)
    rule(title)
    print(f"arrival rate {words_per_ns:.6f} words/ns, "
          f"{schedule.words_per_frame(words_per_ns * 8):.3f} words a frame, {entries} entries")
    for name, value in terms.items():
        print(f"  {name:<22}{value:>8.2f}")
    total = sum(terms.values())
    print(f"  {'bound':<22}{total:>8.2f}   of {fill.DEPTH} words")
    return total


def simulated(title, table, slot_mask):
    arrivals = fill.word_arrivals([slot_mask] * 4, 1023, [0, 0, 0, 0], CYCLES)
    worst = fill.worst_over_phases(table, 0, arrivals, steps=16)
    print(f"  {title:<34} fill {worst['max_fill']:>3}  write view {worst['max_write_view']:>3}"
          f"  read view {worst['max_read_view']:>3}  overflows {worst['overflows']:>4}"
          f"  empty reads {worst['empty_reads']:>4} of {worst['reads']}")
    return worst


def worst_fill():
    derivation("Worst fill, one full member (201 entries, spreading rule)", 201, [20] * 4)
    worst = schedule.worst_schedule(0, 201)
    table_gap = fill.table_deficit(worst, 0, schedule.member_gblocks([20] * 4, ppm=PPM) / 8, frames=2)
    print(f"  schedule gap of sched_worst.hex alone {table_gap:.2f} words")

    derivation("Worst fill, half member (104 entries, slots 0-9)", 104, [10] * 4)
    derivation("Worst fill, twelve-slot member (121 entries)", 121, [12] * 4)

    rule(f"Simulated, {CYCLES} rx cycles, 16 start entries x 2 rx phases, lag {fill.LAG} cycles, start level {fill.START_LEVEL}")
    simulated("sched_worst (201, full)", worst, 0xFFFFF)
    simulated("workload member 0 (104, half)", schedule.build_schedule([104] * 4), 0x003FF)
    simulated("201 bunched (full)", schedule.bunched_schedule(0, 201), 0xFFFFF)
    simulated("sched_bunched (121, twelve)", schedule.bunched_schedule(0, 121), 0x00FFF)


# ---------------------------------------------------------------------------
# Packer accumulator
# ---------------------------------------------------------------------------

def packer_check():
    rule("Packer accumulator")
    most = 0
    for held, arriving in itertools.product(range(8), range(9)):
        most = max(most, held + arriving)
    print(f"  every held count 0-7 and arrival 0-8: at most {most} blocks")

    packer = fxt_model.Packer()
    for count in fxt_model.random_survivor_counts(200000, seed=7):
        packer.step([(0, 0, 0)] * count)
    print(f"  200000 random cycles: at most {packer.most} blocks")

    packer = fxt_model.Packer()
    for cycle in range(CYCLES):
        count = fill.kept_blocks([0x003FF] * 4, 1023, [0, 3, 7, 11], cycle)
        packer.step([(0, 0, 0)] * count)
    print(f"  slotmap_half stream, {CYCLES} cycles: at most {packer.most} blocks")


# ---------------------------------------------------------------------------
# Count words
# ---------------------------------------------------------------------------

def count_words():
    rule("Count words (far end)")
    for title, entries, slots, mask in (("full member, sched_worst", 201, [20] * 4, 0xFFFFF),
                                        ("half member, workload", 104, [10] * 4, 0x003FF)):
        arrivals = fill.word_arrivals([mask] * 4, 1023, [0, 0, 0, 0], 200000)
        table = (schedule.worst_schedule(0, 201) if entries == 201
                 else schedule.build_schedule([104] * 4))
        result = fill.simulate(table, 0, arrivals, ppm=PPM)
        snapshots = result["snapshots"][1:]
        per_frame = sorted({8 * (after - before) for before, after in zip(snapshots, snapshots[1:])})
        frames = len(snapshots) - 1
        blocks = 8 * (snapshots[-1] - snapshots[0])
        ppm = fxt_model.restored_ppm(blocks, frames, slots)
        print(f"  {title:<26} blocks a frame {per_frame}, {frames} frames, restored {ppm:+.1f} ppm")


if __name__ == "__main__":
    workload_rates()
    worst_fill()
    packer_check()
    count_words()
