# ---------------------------------------------------------------------------
# fxt_model.py  Member receive path, line merge and count words
# ---------------------------------------------------------------------------
"""Reference model of the Gimli-FXT member path and line merge.

Blocks are integers of 66 bits: sync header at [65:64], payload at [63:0].
An rx word is eight blocks, block j at [66j+65:66j], block 0 first in the
stream. Lanes p and p+4 form lane pair p, which carries one FlexE instance,
so instance block 2t is lane p and block 2t+1 is lane p+4 of rx cycle t.

The model works a block at a time and has no pipeline latency. Values that
cross a clock boundary in the hardware (snapshots, counts) are exchanged by
plain calls here.

Decisions where the hardware description leaves a choice:
  * The marker that completes overhead lock is itself a locked block, so
    the first kept block of a pair is an overhead block 0. The third missed
    marker is not locked.
  * A missed marker in lock keeps the previous calendar in use, and the block
    at the marker position is still treated as overhead block 0.
  * A marker that turns up elsewhere while the first one awaits its
    confirmation is ignored. If the confirmation fails the pair searches again.
  * The CRC of an overhead frame is checked at its overhead block 2, in lock.
  * The word number of a word is the count of words written before it, so the
    first word after a write-side reset is number 0.
"""

import random

import schedule

SYNC_DATA = 0b01
SYNC_CONTROL = 0b10
MARKER_TYPE = 0x4B
OTHER_TYPE = 0x2D
O_CODE = 0x5
SLOTS = 20
OVERHEAD_SLOT = 31
LANES = 8
PAIRS = 4
CRC_POLY = 0x1021


# ---------------------------------------------------------------------------
# Block fields
# ---------------------------------------------------------------------------

def block_of(sync, payload):
    return (sync << 64) | payload


def sync_of(block):
    return block >> 64


def payload_of(block):
    return block & ((1 << 64) - 1)


def is_marker(block):
    payload = payload_of(block)
    return (sync_of(block) == SYNC_CONTROL and payload & 0xFF == MARKER_TYPE
            and (payload >> 32) & 0xF == O_CODE)


def pack_lanes(blocks):
    word = 0
    for lane, block in enumerate(blocks):
        word |= block << (66 * lane)
    return word


def unpack_lanes(word, count=LANES):
    return [(word >> (66 * lane)) & ((1 << 66) - 1) for lane in range(count)]


def crc16(payloads):
    crc = 0xFFFF
    for payload in payloads:
        for bit in range(64):
            feedback = ((crc >> 15) & 1) ^ ((payload >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= CRC_POLY
    return crc


def position_field(slot, repetition, calendar):
    return slot | (repetition << 5) | (calendar << 15)


def tag_field(instance, overhead, calendar):
    return instance | (overhead << 2) | (calendar << 3)


# ---------------------------------------------------------------------------
# Instance stream generator
# ---------------------------------------------------------------------------

class InstanceStream:
    """Blocks of one 100G FlexE instance, with overhead per FlexE frame.

    phase is the frame position of the first block and is counted in blocks
    from the start of a multiframe. calendar(frame) gives C for an overhead
    frame, and bad_crc holds overhead frame numbers whose CRC is corrupted.
    """

    def __init__(self, instance, reps=1023, phase=0, calendar=None, bad_crc=(),
                 drop_markers=()):
        self.instance = instance
        self.reps = reps
        self.length = SLOTS * reps + 1
        self.index = phase
        self.calendar = calendar or (lambda frame: 0)
        self.bad_crc = set(bad_crc)
        self.drop_markers = set(drop_markers)
        self.overhead = {}

    def truth(self, index):
        """Calendar position, overhead flag and C of stream block `index`."""
        flexe_frame, offset = divmod(index, self.length)
        overhead_frame, overhead_index = divmod(flexe_frame, 8)
        calendar = self.calendar(overhead_frame) & 1
        if offset == 0:
            return position_field(OVERHEAD_SLOT, overhead_index, calendar), 1, calendar
        slot = (offset - 1) % SLOTS
        repetition = (offset - 1) // SLOTS
        return position_field(slot, repetition, calendar), 0, calendar

    def overhead_payloads(self, overhead_frame):
        if overhead_frame in self.overhead:
            return self.overhead[overhead_frame]
        calendar = self.calendar(overhead_frame) & 1
        omf = 1 if overhead_frame % 32 >= 16 else 0
        marker = (MARKER_TYPE | (calendar << 8) | (omf << 9) | (calendar << 11)
                  | (calendar << 12) | (self.instance << 16) | (O_CODE << 32)
                  | ((overhead_frame & 0xFFFFFF) << 40))
        payloads = [marker]
        for overhead_index in range(1, 8):
            payloads.append(OTHER_TYPE | (overhead_index << 8) | (self.instance << 16)
                            | ((overhead_frame & 0xFFFFFF) << 24))
        checksum = crc16(payloads[:3])
        if overhead_frame in self.bad_crc:
            checksum ^= 0x0001
        payloads[2] |= checksum << 48
        if overhead_frame in self.drop_markers:
            payloads[0] = OTHER_TYPE
        self.overhead = {overhead_frame: payloads}
        return payloads

    def next_block(self):
        index = self.index
        self.index += 1
        flexe_frame, offset = divmod(index, self.length)
        if offset == 0:
            overhead_frame, overhead_index = divmod(flexe_frame, 8)
            return index, block_of(SYNC_CONTROL, self.overhead_payloads(overhead_frame)[overhead_index])
        return index, block_of(SYNC_DATA, (self.instance << 60) | (index & ((1 << 60) - 1)))


class MemberStream:
    """Four interleaved instances; pair_instance[p] is carried by lane pair p."""

    def __init__(self, streams):
        self.streams = streams

    def next_cycle(self):
        first = [stream.next_block() for stream in self.streams]
        second = [stream.next_block() for stream in self.streams]
        lanes = [block for _, block in first] + [block for _, block in second]
        indices = [index for index, _ in first] + [index for index, _ in second]
        return pack_lanes(lanes), indices


# ---------------------------------------------------------------------------
# Overhead tracker
# ---------------------------------------------------------------------------

class PairTracker:
    SEARCH, CONFIRM, LOCK = range(3)

    def __init__(self, reps=1023):
        self.restart(reps)
        self.crc_errors = [0] * 4

    def restart(self, reps):
        self.length = SLOTS * reps + 1
        self.state = self.SEARCH
        self.counter = 0
        self.misses = 0
        self.instance = 0
        self.calendar = 0
        self.saved = [0, 0, 0]
        self.last_omf = None
        self.since_change = None
        self.mf_lock = False
        self.mf_index = 0
        self.mf_mismatches = 0

    @property
    def locked(self):
        return self.state == self.LOCK

    def track_omf(self, omf):
        if self.mf_lock:
            self.mf_index = (self.mf_index + 1) % 32
            expected = 1 if self.mf_index >= 16 else 0
            if omf is not None and omf != expected:
                self.mf_mismatches += 1
                if self.mf_mismatches >= 2:
                    self.mf_lock = False
                    self.since_change = None
            elif omf is not None:
                self.mf_mismatches = 0
        elif omf is not None and self.last_omf is not None and omf != self.last_omf:
            if self.since_change == 15:
                self.mf_lock = True
                self.mf_index = 16 if omf else 0
                self.mf_mismatches = 0
            self.since_change = 0
        elif self.since_change is not None:
            self.since_change += 1
        if omf is not None:
            self.last_omf = omf

    def step(self, block):
        """Track one block; returns (locked, overhead, instance, position)."""
        marker = is_marker(block)
        payload = payload_of(block)

        if self.state == self.SEARCH:
            if marker:
                self.state = self.CONFIRM
                self.counter = 0
            return False, False, 0, 0

        self.counter = (self.counter + 1) % (8 * self.length)
        if self.state == self.CONFIRM:
            if self.counter != 0:
                return False, False, 0, 0
            if not marker:
                self.state = self.SEARCH
                return False, False, 0, 0
            self.state = self.LOCK
            self.misses = 0
            self.last_omf = None
            self.since_change = None
            self.mf_lock = False

        overhead_index, offset = divmod(self.counter, self.length)
        if offset == 0 and overhead_index == 0:
            if marker:
                self.misses = 0
                self.instance = (payload >> 16) & 3
                copies = ((payload >> 8) & 1) + ((payload >> 11) & 1) + ((payload >> 12) & 1)
                self.calendar = 1 if copies >= 2 else 0
                self.track_omf((payload >> 9) & 1)
            else:
                self.misses += 1
                self.track_omf(None)
                if self.misses >= 3:
                    self.restart((self.length - 1) // SLOTS)
                    return False, False, 0, 0

        if offset == 0:
            if overhead_index < 3:
                self.saved[overhead_index] = payload
            if overhead_index == 2:
                self.saved[2] &= (1 << 48) - 1
                if crc16(self.saved) != payload >> 48:
                    self.crc_errors[self.instance] = (self.crc_errors[self.instance] + 1) & 0xFF
            return True, True, self.instance, position_field(OVERHEAD_SLOT, overhead_index, self.calendar)

        slot = (offset - 1) % SLOTS
        repetition = (offset - 1) // SLOTS
        return True, False, self.instance, position_field(slot, repetition, self.calendar)


class TrackerBank:
    def __init__(self, reps=1023):
        self.pairs = [PairTracker(reps) for _ in range(PAIRS)]

    def reload(self, reps):
        for pair in self.pairs:
            pair.restart(reps)

    def step(self, rx_word):
        blocks = unpack_lanes(rx_word)
        lanes = [None] * LANES
        for pair in range(PAIRS):
            lanes[pair] = self.pairs[pair].step(blocks[pair])
            lanes[pair + 4] = self.pairs[pair].step(blocks[pair + 4])
        return blocks, lanes

    def status(self):
        oh_lock = mf_lock = calendar = 0
        crc = [0] * 4
        for pair in self.pairs:
            if pair.locked:
                oh_lock |= 1 << pair.instance
                mf_lock |= (1 << pair.instance) if pair.mf_lock else 0
                calendar |= pair.calendar << pair.instance
            for instance in range(4):
                crc[instance] = (crc[instance] + pair.crc_errors[instance]) & 0xFF
        return {"oh_lock": oh_lock, "mf_lock": mf_lock, "cal": calendar, "crc": crc}


# ---------------------------------------------------------------------------
# Slot filter and packer
# ---------------------------------------------------------------------------

def slot_available(slot_map, instance, calendar, slot):
    return (slot_map >> (40 * instance + 20 * calendar + slot)) & 1


def slot_filter(blocks, lanes, slot_map):
    """Survivors of one cycle in lane order as (block, tag, position)."""
    survivors = []
    for block, (locked, overhead, instance, position) in zip(blocks, lanes):
        if not locked:
            continue
        calendar = position >> 15
        slot = position & 0x1F
        if overhead or slot_available(slot_map, instance, calendar, slot):
            survivors.append((block, tag_field(instance, int(overhead), calendar), position))
    return survivors


class Packer:
    def __init__(self):
        self.pending = []
        self.most = 0

    def reset(self):
        self.pending = []

    def step(self, survivors):
        """Append one cycle of survivors; returns a word or None."""
        self.pending.extend(survivors)
        self.most = max(self.most, len(self.pending))
        if len(self.pending) < 8:
            return None
        oldest = self.pending[:8]
        self.pending = self.pending[8:]
        data = pack_lanes([block for block, _, _ in oldest])
        tags = 0
        for lane, (_, tag, _) in enumerate(oldest):
            tags |= tag << (4 * lane)
        return {"data": data, "tags": tags, "position": oldest[0][2],
                "positions": [position for _, _, position in oldest]}


# ---------------------------------------------------------------------------
# Elastic buffer write side
# ---------------------------------------------------------------------------

class BufferWrite:
    def __init__(self):
        self.reset()

    def reset(self):
        self.count = 0
        self.records = [0] * 4
        self.overflows = 0

    def write(self, word, full=False):
        """Stores a word; returns the stored word with its number, or None."""
        if full:
            self.overflows = (self.overflows + 1) & 0xFF
            return None
        number = self.count & 0xFF
        instance = word["tags"] & 3
        self.records[instance] = (number << 16) | word["position"]
        self.count = (self.count + 1) & 0xFFFF
        return dict(word, number=number)

    def snapshot(self):
        value = self.count
        for instance, record in enumerate(self.records):
            value |= record << (24 * instance + 16)
        return value


class MemberModel:
    """Receive path of one member from rx words to stored buffer words."""

    def __init__(self, reps=1023, slot_map=0):
        self.trackers = TrackerBank(reps)
        self.packer = Packer()
        self.buffer = BufferWrite()
        self.slot_map = slot_map

    def commit(self, slot_map, reps):
        self.slot_map = slot_map
        self.trackers.reload(reps)

    def step(self, rx_word):
        blocks, lanes = self.trackers.step(rx_word)
        word = self.packer.step(slot_filter(blocks, lanes, self.slot_map))
        if word is None:
            return None
        return self.buffer.write(word)


# ---------------------------------------------------------------------------
# Line merge
# ---------------------------------------------------------------------------

def half_tag(member, word):
    if word is None:
        return 0
    return (1 << 42) | (member << 40) | (word["number"] << 32) | word["tags"]


def line_merge(table, pulls, queues, valid=True, start_entry=0):
    """Line words for `pulls` pulls as lists of two (member, word) halves.

    queues[m] is a list of member m's buffered words, taken oldest first. A
    half is empty (None) when its entry names no member or the table is not
    valid, and carries (m, None) when member m had no word.
    """
    lines = []
    for pull in range(pulls):
        entry = table[(start_entry + pull) % schedule.ENTRIES]
        halves = []
        for member in schedule.decode_entry(entry):
            if member is None or not valid:
                halves.append(None)
            elif queues[member]:
                halves.append((member, queues[member].pop(0)))
            else:
                halves.append((member, None))
        lines.append(halves)
    return lines


def line_tag(halves):
    value = 0
    for half, item in enumerate(halves):
        if item is not None:
            value |= half_tag(item[0], item[1]) << (43 * half)
    return value


# ---------------------------------------------------------------------------
# Count words
# ---------------------------------------------------------------------------

def count_word(previous, snapshot):
    count = snapshot & 0xFFFF
    blocks = (8 * (count - (previous & 0xFFFF))) & 0xFFFF
    return blocks | (count << 16) | ((snapshot >> 16) << 32)


def count_fields(word):
    records = [(word >> (32 + 24 * instance)) & 0xFFFFFF for instance in range(4)]
    return {"blocks": word & 0xFFFF, "count": (word >> 16) & 0xFFFF,
            "records": [(record >> 16, record & 0xFFFF) for record in records]}


def next_position(position, reps, slot_mask):
    """Next kept position of an instance after `position` for one calendar."""
    slot = position & 0x1F
    repetition = (position >> 5) & 0x3FF
    calendar = position >> 15
    if slot == OVERHEAD_SLOT:
        overhead_index = repetition
        offset = 0
    else:
        overhead_index = None
        offset = 20 * repetition + slot + 1
    while True:
        offset += 1
        if offset > SLOTS * reps:
            return None
        slot = (offset - 1) % SLOTS
        if (slot_mask >> slot) & 1:
            return position_field(slot, (offset - 1) // SLOTS, calendar)


def restore_positions(words, anchor_number, anchor_position, instance, slot_maps, reps):
    """Positions of one instance's blocks from the anchored word onward.

    words are a member's words in line order as (number, tags) pairs, and the
    anchor is one position record of a count word. Word numbers wrap at 256,
    so the first word with the anchor's number is taken and the caller passes
    words from around the snapshot. The calendar bit of each
    block's tag picks the slot map. An overhead block whose index can't be
    known yet (anchor on a calendar block) is restored as None.
    """
    numbers = [number for number, _ in words]
    if anchor_number not in numbers:
        return []
    start = numbers.index(anchor_number)

    restored = []
    position = None
    overhead_index = None
    for _, tags in words[start:]:
        for lane in range(8):
            tag = (tags >> (4 * lane)) & 0xF
            if tag & 3 != instance:
                continue
            calendar = tag >> 3

            if position is None:
                position = anchor_position
                if position & 0x1F == OVERHEAD_SLOT:
                    overhead_index = (position >> 5) & 7
                restored.append(position)
                continue

            if tag & 4:
                if overhead_index is not None:
                    overhead_index = (overhead_index + 1) % 8
                position = position_field(OVERHEAD_SLOT, overhead_index or 0, calendar)
                restored.append(None if overhead_index is None else position)
                continue

            position = next_position(position, reps, slot_maps[instance][calendar])
            restored.append(position)
    return restored


def restored_ppm(blocks_written, frames, slots_per_instance, reps=1023, pull_period_ns=1.0):
    """Member clock offset from count words, given the slot maps."""
    nominal = schedule.member_gblocks(slots_per_instance, reps, ppm=0.0)
    measured = blocks_written / (frames * schedule.ENTRIES * pull_period_ns)
    return (measured / nominal - 1.0) * 1e6


# ---------------------------------------------------------------------------
# Stream helpers
# ---------------------------------------------------------------------------

def random_survivor_counts(cycles, seed=1):
    generator = random.Random(seed)
    return [generator.randint(0, 8) for _ in range(cycles)]
