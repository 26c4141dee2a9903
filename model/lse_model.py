#!/usr/bin/env python3
"""Transaction-level reference model of Horgen-LSE.

The model works on the accepted events in order and on the epoch boundaries.
It gives every table decision, sample, bucket, counter and export beat as the
specification states them.  Cycle timing is outside it, except for the
scrubber, which is applied at the quiet periods that a test declares.
"""

import argparse
import sys

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
SEED = 0x9E3779B97F4A7C15
KEY_BITS = 105
SCRUB_MARGIN_NS = 1 << 20
TIMEOUT_LIMIT = 1 << 31
TIMEOUT_DEFAULT = 0x4000_0000
EPOCH_LEN_DEFAULT = 0x0010_0000
EPOCH_LEN_MIN = 2048
SCRUB_DEFAULT = 0x0010_0000
SCRUB_MIN = 16

WAYS = 2
ROWS = 128
SLOTS = 4
STASH_SIZE = 8
MAX_STEPS = 4

OPEN_TYPES = (0, 2)
INSERT, DUPLICATE, DROP, SAMPLE, UNMATCHED = range(5)
OUTCOME_NAMES = ("insert", "duplicate", "drop", "sample", "unmatched")


def hash_columns():
    columns = []
    state = SEED
    for _ in range(KEY_BITS):
        state ^= (state << 13) & MASK64
        state ^= state >> 7
        state ^= (state << 17) & MASK64
        columns.append(state & ((1 << 37) - 1))
    return columns


COLUMNS = hash_columns()


def alternate_offset(tag):
    offset = (tag ^ (tag >> 7) ^ (tag >> 14) ^ (tag >> 21)) & 0x7F
    offset ^= (tag >> 28) & 0x3
    return offset if offset else 1


class Event:
    """One 160-bit event of the event port."""

    def __init__(self, src_ip, dst_ip, src_port, dst_port, protocol, timestamp, type_, service):
        self.src_ip = src_ip & MASK32
        self.dst_ip = dst_ip & MASK32
        self.src_port = src_port & 0xFFFF
        self.dst_port = dst_port & 0xFFFF
        self.protocol = protocol & 0xFF
        self.timestamp = timestamp & ((1 << 48) - 1)
        self.type = type_ & 3
        self.service = service & 63

    @classmethod
    def from_word(cls, word):
        return cls((word >> 128) & MASK32, (word >> 96) & MASK32, (word >> 80) & 0xFFFF,
                   (word >> 64) & 0xFFFF, (word >> 56) & 0xFF, (word >> 8) & ((1 << 48) - 1),
                   (word >> 6) & 3, word & 63)

    def word(self):
        return (self.src_ip << 128 | self.dst_ip << 96 | self.src_port << 80 | self.dst_port << 64
                | self.protocol << 56 | self.timestamp << 8 | self.type << 6 | self.service)

    @property
    def opening(self):
        return self.type in OPEN_TYPES

    @property
    def kind(self):
        return self.type >> 1

    def key(self):
        # closing events travel server to client
        if self.opening:
            client_ip, server_ip, client_port, server_port = self.src_ip, self.dst_ip, self.src_port, self.dst_port
        else:
            client_ip, server_ip, client_port, server_port = self.dst_ip, self.src_ip, self.dst_port, self.src_port
        return (self.kind | self.protocol << 1 | server_port << 9 | client_port << 25
                | server_ip << 41 | client_ip << 73)


def hash_key(key):
    value = 0
    bit = 0
    while key:
        if key & 1:
            value ^= COLUMNS[bit]
        key >>= 1
        bit += 1
    index0 = value & 0x7F
    tag = value >> 7
    return index0, tag, index0 ^ alternate_offset(tag)


def bucket_of(latency, shift):
    value = (latency & MASK32) >> (shift & 31)
    if value < 4:
        return value
    power = value.bit_length() - 1
    if power >= 17:
        return 63
    return 4 * (power - 1) + ((value >> (power - 2)) & 3)


class Entry:
    __slots__ = ("kind", "tag", "timestamp", "index0")

    def __init__(self, kind, tag, timestamp, index0):
        self.kind = kind
        self.tag = tag
        self.timestamp = timestamp & MASK32
        self.index0 = index0

    def index_in(self, way):
        return self.index0 if way == 0 else self.index0 ^ alternate_offset(self.tag)


class Result:
    __slots__ = ("outcome", "latency", "displacements", "reclaims", "stash_count", "service", "kind", "bucket")

    def __init__(self, outcome, service, kind):
        self.outcome = outcome
        self.service = service
        self.kind = kind
        self.latency = 0
        self.displacements = 0
        self.reclaims = 0
        self.stash_count = 0
        self.bucket = 0


class Engine:
    """Pending table, stash, pairing and bucket mapping, driven by accepted events."""

    def __init__(self, place_advances_pointer=False):
        # the specification leaves open whether the first placement of a chain moves the pointer
        self.place_advances_pointer = place_advances_pointer
        self.reset()

    def reset(self):
        self.table = [[[None] * SLOTS for _ in range(ROWS)] for _ in range(WAYS)]
        self.stash = [None] * STASH_SIZE
        self.pointer = 0
        self.timeout = TIMEOUT_DEFAULT
        self.shift = [0] * 4
        self.now = 0

    # configuration
    def set_timeout(self, value):
        self.timeout = min(value & MASK32, TIMEOUT_LIMIT)

    def set_shift(self, slice_index, value):
        self.shift[slice_index] = value & 0x1F1F

    def stash_count(self):
        return sum(entry is not None for entry in self.stash)

    def live_entries(self):
        return sum(entry is not None for way in self.table for row in way for entry in row) + self.stash_count()

    def expired(self, entry, timestamp):
        return ((timestamp - entry.timestamp) & MASK32) > self.timeout

    def matches(self, entry, kind, tag, index0, timestamp):
        return (entry is not None and entry.kind == kind and entry.tag == tag
                and entry.index0 == index0 and not self.expired(entry, timestamp))

    def free(self, entry, timestamp):
        return entry is None or self.expired(entry, timestamp)

    def find(self, kind, tag, index0, index1, timestamp):
        for way, row in ((0, index0), (1, index1)):
            for slot in range(SLOTS):
                if self.matches(self.table[way][row][slot], kind, tag, index0, timestamp):
                    return ("table", way, row, slot)
        for index, entry in enumerate(self.stash):
            if self.matches(entry, kind, tag, index0, timestamp):
                return ("stash", index)
        return None

    def first_free_slot(self, index0, index1, timestamp):
        for way, row in ((0, index0), (1, index1)):
            for slot in range(SLOTS):
                if self.free(self.table[way][row][slot], timestamp):
                    return way, row, slot
        return None

    def first_free_stash(self, timestamp):
        for index, entry in enumerate(self.stash):
            if self.free(entry, timestamp):
                return index
        return None

    def classify(self, event):
        """The decision an event would take, without changing the state."""
        index0, tag, index1 = hash_key(event.key())
        timestamp = event.timestamp & MASK32
        hit = self.find(event.kind, tag, index0, index1, timestamp)
        if not event.opening:
            return SAMPLE if hit else UNMATCHED
        if hit:
            return DUPLICATE
        if self.first_free_slot(index0, index1, timestamp):
            return INSERT
        if self.first_free_stash(timestamp) is not None:
            return "chain"
        return DROP

    def process(self, event):
        index0, tag, index1 = hash_key(event.key())
        timestamp = event.timestamp & MASK32
        self.now = timestamp
        result = Result(None, event.service, event.kind)
        hit = self.find(event.kind, tag, index0, index1, timestamp)
        if event.opening:
            if hit:
                result.outcome = DUPLICATE
            else:
                self.insert(Entry(event.kind, tag, timestamp, index0), timestamp, result)
        elif hit:
            result.outcome = SAMPLE
            entry = self.release(hit)
            result.latency = (timestamp - entry.timestamp) & MASK32
            shift = self.shift[event.service >> 4]
            result.bucket = bucket_of(result.latency, (shift >> 8) if event.kind else shift)
        else:
            result.outcome = UNMATCHED
        result.stash_count = self.stash_count()
        return result

    def place(self, location, entry, timestamp, result):
        if location[0] == "table":
            _, way, row, slot = location
            old = self.table[way][row][slot]
            self.table[way][row][slot] = entry
        else:
            old = self.stash[location[1]]
            self.stash[location[1]] = entry
        if old is not None:
            result.reclaims += 1

    def insert(self, entry, timestamp, result):
        result.outcome = INSERT
        index1 = entry.index_in(1)
        free = self.first_free_slot(entry.index0, index1, timestamp)
        if free:
            self.place(("table",) + free, entry, timestamp, result)
            return
        if self.first_free_stash(timestamp) is None:
            result.outcome = DROP
            return

        # displacement chain, one bucket read per step
        bucket = self.table[0][entry.index0]
        carried = bucket[self.pointer]
        bucket[self.pointer] = entry
        if self.place_advances_pointer:
            self.pointer = (self.pointer + 1) % SLOTS
        way = 0
        for _ in range(MAX_STEPS):
            way ^= 1
            row = carried.index_in(way)
            bucket = self.table[way][row]
            result.displacements += 1
            free_slot = next((slot for slot in range(SLOTS) if self.free(bucket[slot], timestamp)), None)
            if free_slot is not None:
                self.place(("table", way, row, free_slot), carried, timestamp, result)
                self.pointer = (self.pointer + 1) % SLOTS
                return
            victim = bucket[self.pointer]
            bucket[self.pointer] = carried
            carried = victim
            self.pointer = (self.pointer + 1) % SLOTS
        self.place(("stash", self.first_free_stash(timestamp)), carried, timestamp, result)

    def release(self, location):
        if location[0] == "stash":
            entry = self.stash[location[1]]
            self.stash[location[1]] = None
            return entry
        _, way, row, slot = location
        entry = self.table[way][row][slot]
        self.table[way][row][slot] = None

        # a stash entry of this bucket moves back into the freed slot
        for index, waiting in enumerate(self.stash):
            if waiting is not None and waiting.index_in(way) == row and not self.expired(waiting, self.now):
                self.table[way][row][slot] = waiting
                self.stash[index] = None
                break
        return entry

    def scrub(self, now_early, now_late):
        """Invalidate what the scrubber takes during a quiet period.

        An entry must be older than the limit at now_early or younger at now_late, otherwise the outcome would
        depend on the scrubber's timing and the test is rejected.
        """
        limit = self.timeout + SCRUB_MARGIN_NS
        reclaimed = 0

        def judge(entry):
            early = ((now_early - entry.timestamp) & MASK32) > limit
            late = ((now_late - entry.timestamp) & MASK32) > limit
            if early != late:
                raise ValueError(f"entry at {entry.timestamp:#x} crosses the scrub limit inside the quiet period")
            return early

        for way in self.table:
            for row in way:
                for slot in range(SLOTS):
                    if row[slot] is not None and judge(row[slot]):
                        row[slot] = None
                        reclaimed += 1
        for index, entry in enumerate(self.stash):
            if entry is not None and judge(entry):
                self.stash[index] = None
                reclaimed += 1
        self.now = now_late & MASK32
        return reclaimed

    def scrub_exposure(self, now):
        """Entries that the running scrubber could take at this time."""
        limit = self.timeout + SCRUB_MARGIN_NS
        entries = [entry for way in self.table for row in way for entry in row if entry is not None]
        entries += [entry for entry in self.stash if entry is not None]
        return sum(((now - entry.timestamp) & MASK32) > limit for entry in entries)


class Epoch:
    """Counts and histograms of one epoch, built from the results of its events."""

    def __init__(self, number):
        self.number = number
        self.events = 0
        self.counts = [0] * 5
        self.reclaims = 0
        self.displacements = 0
        self.overruns = 0
        self.stash_count = 0
        self.histogram = {}

    def add(self, result):
        self.events += 1
        self.counts[result.outcome] += 1
        self.reclaims += result.reclaims
        self.displacements += result.displacements
        self.stash_count = result.stash_count
        if result.outcome == SAMPLE:
            key = (result.service, result.kind, result.bucket)
            self.histogram[key] = min(self.histogram.get(key, 0) + 1, MASK32)

    def header(self):
        fields = [
            (0, 32, self.number),
            (32, 32, self.events),
            (64, 32, self.counts[SAMPLE]),
            (96, 32, self.counts[DUPLICATE]),
            (128, 32, self.counts[DROP]),
            (160, 32, self.counts[UNMATCHED]),
            (192, 32, self.reclaims),
            (224, 16, min(self.displacements, 0xFFFF)),
            (240, 8, min(self.overruns, 0xFF)),
            (248, 4, self.stash_count),
        ]
        data = 0
        for low, width, value in fields:
            data |= (value & ((1 << width) - 1)) << low
        return data

    def beats(self, slice_index):
        """The 256 data beats of one slice in row order, as (tuser, tdata)."""
        beats = []
        for row in range(256):
            service = 16 * slice_index + (row >> 4)
            kind = (row >> 3) & 1
            data = 0
            for lane in range(8):
                count = self.histogram.get((service, kind, 8 * (row & 7) + lane), 0)
                data |= count << (32 * lane)
            beats.append((slice_index << 8 | row, data))
        return beats

    def export(self):
        """Header, then each slice's beats. Slices interleave freely on the stream, so they are kept apart."""
        return (1 << 10, self.header()), [self.beats(index) for index in range(4)]


def abort_beat(epoch_number):
    return 1 << 10, 1 << 255 | (epoch_number & MASK32)


def bank_of(service, bucket):
    return (bucket & 7) ^ (service & 7)


def row_of(service, kind, bucket):
    return (service & 15) << 4 | kind << 3 | bucket >> 3


# vector records, 192 bits each
RECORD_EVENT, RECORD_GAP, RECORD_SEGMENT, RECORD_CONFIG, RECORD_PHASE = 0, 1, 2, 3, 4
RECORD_END = 15


def event_record(event, result):
    expect = (result.outcome | result.bucket << 3 | result.displacements << 9
              | min(result.reclaims, 15) << 12 | result.stash_count << 16)
    return RECORD_EVENT << 188 | expect << 160 | event.word()


def decode_record(word):
    kind = word >> 188
    if kind == RECORD_EVENT:
        expect = (word >> 160) & ((1 << 28) - 1)
        return kind, {"event": Event.from_word(word & ((1 << 160) - 1)), "outcome": expect & 7,
                      "bucket": (expect >> 3) & 63, "displacements": (expect >> 9) & 7,
                      "reclaims": (expect >> 12) & 15, "stash": (expect >> 16) & 15}
    if kind == RECORD_GAP:
        return kind, {"cycles": word & MASK32, "reclaims": (word >> 32) & 0xFFFF, "stash": (word >> 48) & 15,
                      "now_early": (word >> 64) & MASK32, "now_late": (word >> 96) & MASK32}
    if kind == RECORD_CONFIG:
        return kind, {"node": word & 0xFF, "address": (word >> 8) & 0xFF, "value": (word >> 16) & MASK32}
    if kind == RECORD_PHASE:
        return kind, {"code": word & 0xFF, "argument": (word >> 8) & MASK32}
    return kind, {"number": word & 0xFF}


def read_records(path):
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def replay(path, splits, place_advances_pointer=False):
    """Replay a vector file through the model, check its recorded expectations, and cut it into epochs."""
    engine = Engine(place_advances_pointer)
    segments = []
    results = []
    mismatches = 0
    for word in read_records(path):
        kind, fields = decode_record(word)
        if kind == RECORD_SEGMENT:
            engine.reset()
            results = []
            segments.append(results)
        elif kind == RECORD_CONFIG:
            if fields["node"] == 0 and fields["address"] == 2:
                engine.set_timeout(fields["value"])
            elif fields["node"] in (1, 2, 3, 4) and fields["address"] == 1:
                engine.set_shift(fields["node"] - 1, fields["value"])
        elif kind == RECORD_GAP:
            if fields["now_early"] or fields["now_late"]:
                engine.scrub(fields["now_early"], fields["now_late"])
        elif kind == RECORD_EVENT:
            result = engine.process(fields["event"])
            recorded = (fields["outcome"], fields["bucket"], fields["displacements"], fields["stash"])
            seen = (result.outcome, result.bucket, result.displacements, result.stash_count)
            if recorded != seen:
                mismatches += 1
                if mismatches <= 10:
                    print(f"segment {len(segments) - 1} event {len(results)}: file {recorded}, model {seen}")
            results.append(result)
    return segments, mismatches


def main():
    parser = argparse.ArgumentParser(description="Replay a vector file and print the expected export.")
    parser.add_argument("path")
    parser.add_argument("--segment", type=int, default=0)
    parser.add_argument("--epochs", default="", help="event counts of the epochs, comma separated")
    parser.add_argument("--place-advances-pointer", action="store_true")
    arguments = parser.parse_args()
    segments, mismatches = replay(arguments.path, None, arguments.place_advances_pointer)
    print(f"{len(segments)} segments, {mismatches} records differ from the model")
    results = segments[arguments.segment]
    counts = [int(text) for text in arguments.epochs.split(",") if text] or [len(results)]
    position = 0
    for number, count in enumerate(counts):
        epoch = Epoch(number)
        for result in results[position:position + count]:
            epoch.add(result)
        position += count
        header = epoch.header()
        print(f"epoch {number}: header {header:064x}")
        for slice_index, beats in enumerate(epoch.export()[1]):
            for tuser, data in beats:
                if data:
                    print(f"  slice {slice_index} row {tuser & 0xFF:3d} data {data:064x}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
