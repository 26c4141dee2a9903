#!/usr/bin/env python3
"""Write the testbench's vector files into tests/cases/ (python3 model/gen_cases.py)."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lse_model as model  # noqa: E402
from lse_model import Engine, Event, hash_key  # noqa: E402

QUEUE_DEPTH = 12
CARRY_SAMPLES = 1 << 16
CARRY_EPOCH_LEN = 0x31000
SLICE_SHIFT_ADDRESS = 1
EPOCH_LEN_ADDRESS, TIMEOUT_ADDRESS, SCRUB_ADDRESS = 1, 2, 3

# phase codes, read by the testbench
PHASE_ALIGN, PHASE_BURST_BEGIN, PHASE_BURST_END = 1, 2, 3
PHASE_RATE_BEGIN, PHASE_RATE_END, PHASE_STASH = 10, 11, 12
PHASE_BANK_BEGIN, PHASE_BANK_END = 20, 21
PHASE_COALESCE_BEGIN, PHASE_COALESCE_END = 22, 23
PHASE_MERGE_BEGIN, PHASE_MERGE_END = 24, 25
PHASE_FLOOD_BEGIN, PHASE_FLOOD_END = 30, 31
PHASE_SINK = 40
PHASE_PRELOAD = 50

# {records[47:32], passes[31:0]}, the testbench sends the records before it again
RECORD_REPEAT = 5


class Flow:
    __slots__ = ("client_ip", "server_ip", "client_port", "server_port", "protocol", "kind", "service",
                 "opened_at")

    def __init__(self, client_ip, server_ip, client_port, server_port, kind, service):
        self.client_ip = client_ip
        self.server_ip = server_ip
        self.client_port = client_port
        self.server_port = server_port
        self.protocol = 6
        self.kind = kind
        self.service = service
        self.opened_at = None

    def event(self, opening, timestamp):
        type_ = 2 * self.kind + (0 if opening else 1)
        if opening:
            return Event(self.client_ip, self.server_ip, self.client_port, self.server_port, self.protocol,
                         timestamp, type_, self.service)
        return Event(self.server_ip, self.client_ip, self.server_port, self.client_port, self.protocol,
                     timestamp, type_, self.service)

    def identity(self):
        return hash_key(self.event(True, 0).key())


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.records = []
        self.timestamp = 0x0000_0100_0000
        self.identities = set()
        self.owners = {}
        self.scrub_interval = model.SCRUB_DEFAULT
        self.watch_scrubber = False
        self.events = 0

    # records
    def segment(self):
        self.engine.reset()
        self.scrub_interval = model.SCRUB_DEFAULT
        self.records.append(model.RECORD_SEGMENT << 188 | (len(self.records) & 0xFF))

    def config(self, node, address, value):
        if node == 0 and address == TIMEOUT_ADDRESS:
            self.engine.set_timeout(value)
        if node == 0 and address == SCRUB_ADDRESS:
            self.scrub_interval = max(value, model.SCRUB_MIN)
        if node in (1, 2, 3, 4) and address == SLICE_SHIFT_ADDRESS:
            self.engine.set_shift(node - 1, value)
        self.records.append(model.RECORD_CONFIG << 188 | (value & model.MASK32) << 16 | address << 8 | node)

    def phase(self, code, argument=0):
        self.records.append(model.RECORD_PHASE << 188 | (argument & model.MASK32) << 8 | code)

    def gap(self, cycles, scrub=False):
        reclaims = 0
        early = late = 0
        if scrub:
            now = self.engine.now
            sweep = 128 * self.scrub_interval
            early = (now + (cycles - sweep - 300) * 8 // 9) & model.MASK32
            late = (now + (cycles + 400) * 8 // 9 + 1) & model.MASK32
            reclaims = self.engine.scrub(early, late)
        self.records.append(model.RECORD_GAP << 188 | late << 96 | early << 64 | self.engine.stash_count() << 48
                            | reclaims << 32 | cycles)
        return reclaims

    # flows
    def new_flow(self, service=None, kind=None):
        while True:
            flow = Flow(0x0A000000 | self.rng.getrandbits(24), 0xC0A80000 | self.rng.getrandbits(16),
                        self.rng.randrange(1024, 65536), self.rng.choice((80, 443, 8080, 3306, 6379)),
                        self.rng.randrange(2) if kind is None else kind,
                        self.rng.randrange(64) if service is None else service)
            index0, tag, _ = flow.identity()
            # tags stay unique in a file, so that a stash compare with or without the row gives one answer
            if (tag, flow.kind) not in self.identities:
                self.identities.add((tag, flow.kind))
                self.owners[(flow.kind, tag, index0)] = flow
                return flow

    def send(self, flow, opening, timestamp=None, step=None):
        if timestamp is None:
            self.timestamp += self.rng.randrange(1, 4) if step is None else step
        else:
            if timestamp < self.timestamp:
                raise ValueError(f"{self.name}: timestamps must not fall")
            self.timestamp = timestamp
        event = flow.event(opening, self.timestamp)
        result = self.engine.process(event)
        if self.watch_scrubber and self.engine.scrub_exposure((self.timestamp + 4096) & model.MASK32):
            raise ValueError(f"{self.name}: an entry could be scrubbed while traffic runs")
        if opening and result.outcome in (model.INSERT,):
            flow.opened_at = self.timestamp
        self.records.append(model.event_record(event, result))
        self.events += 1
        return result

    def flow_of(self, entry):
        return self.owners[(entry.kind, entry.tag, entry.index0)]

    def repeat(self, records, passes):
        self.records.append(RECORD_REPEAT << 188 | records << 32 | passes)
        self.events += records * passes

    def end(self):
        self.records.append(model.RECORD_END << 188)

    def write(self, folder):
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as stream:
            stream.write("// generated by python3 model/gen_cases.py, do not edit\n")
            for word in self.records:
                stream.write(f"{word:048x}\n")
        return path, len(self.records)


def random_traffic(case, events, live_target, duplicate=0.04, unmatched=0.04, back_to_back=0.05,
                   jump=0.01, services=None, live=None):
    live = [] if live is None else live
    closed = []
    for _ in range(events):
        draw = case.rng.random()
        service = None if services is None else case.rng.choice(services)
        if draw < back_to_back:
            flow = case.new_flow(service)
            pattern = case.rng.randrange(3)
            if pattern == 0:
                case.send(flow, True)
                case.send(flow, False)
            elif pattern == 1:
                case.send(flow, True)
                case.send(flow, True)
                case.send(flow, False)
                case.send(flow, False)
            else:
                case.send(flow, True)
                case.send(flow, False, step=1)
                case.send(flow, True, step=1)
                case.send(flow, False)
            closed.append(flow)
            continue
        draw = case.rng.random()
        if draw < jump:
            case.timestamp += case.rng.randrange(1, 1 << case.rng.choice((12, 16, 20)))
        draw = case.rng.random()
        if draw < duplicate and live:
            case.send(case.rng.choice(live), True)
        elif draw < duplicate + unmatched:
            flow = case.rng.choice(closed) if closed and case.rng.random() < 0.7 else case.new_flow(service)
            case.send(flow, False)
        elif live and (len(live) >= live_target or case.rng.random() < 0.45):
            flow = live.pop(case.rng.randrange(len(live)))
            case.send(flow, False)
            closed.append(flow)
        else:
            flow = case.new_flow(service)
            if case.send(flow, True).outcome == model.INSERT:
                live.append(flow)
        if len(closed) > 400:
            closed = closed[-200:]
    return live


def drain_flows(case, flows):
    for flow in flows:
        case.send(flow, False)


def workload(folder):
    case = Case("workload", 11)
    case.segment()
    case.config(0, EPOCH_LEN_ADDRESS, 2048)
    flows = []
    while len(flows) < 700:
        flow = case.new_flow()
        case.send(flow, True, step=1)
        flows.append(flow)
        if len(flows) == 1:
            # the stream is timed against the next epoch boundary, so the closes overlap its drain
            case.records.insert(len(case.records) - 1, model.RECORD_PHASE << 188 | (2048 - 700 + 200) << 8
                                | PHASE_ALIGN)
    case.rng.shuffle(flows)
    case.phase(PHASE_BURST_BEGIN)
    case.timestamp += 710
    for flow in flows:
        result = case.send(flow, False, step=1)
        assert result.outcome == model.SAMPLE
    case.phase(PHASE_BURST_END)
    case.end()
    return case


def random_case(folder, seed):
    case = Case(f"random_{seed}", 100 + seed)
    case.segment()
    if seed == 1:
        case.config(0, EPOCH_LEN_ADDRESS, 4096)
        case.config(0, SCRUB_ADDRESS, 16)
        live = random_traffic(case, 3600, 600)
    else:
        case.config(0, EPOCH_LEN_ADDRESS, 2048)
        case.config(0, SCRUB_ADDRESS, 40)
        for node, shift in zip((1, 2, 3, 4), (0x0000, 0x0703, 0x0205, 0x1F0A)):
            case.config(node, SLICE_SHIFT_ADDRESS, shift)
        live = []
        while len(live) < 900:
            flow = case.new_flow()
            if case.send(flow, True).outcome == model.INSERT:
                live.append(flow)
        live = random_traffic(case, 2600, 950, jump=0.02, live=live)
    drain_flows(case, live[: len(live) // 2])
    case.end()
    return case


def table_case(folder):
    case = Case("table", 21)
    case.segment()
    case.config(0, EPOCH_LEN_ADDRESS, 4096)
    flows = []

    # fill until the stash is full
    while case.engine.stash_count() < model.STASH_SIZE:
        flow = case.new_flow()
        if case.send(flow, True).outcome == model.INSERT:
            flows.append(flow)
        if case.rng.random() < 0.02 and flows:
            case.send(case.rng.choice(flows), True)
    case.phase(PHASE_STASH, case.engine.stash_count())

    # then only keys that find a free slot, up to a full table
    while case.engine.live_entries() < model.WAYS * model.ROWS * model.SLOTS + model.STASH_SIZE:
        flow = case.new_flow()
        if case.engine.classify(flow.event(True, case.timestamp + 1)) == model.INSERT:
            case.send(flow, True, step=1)
            flows.append(flow)
        else:
            case.identities.discard((flow.identity()[1], flow.kind))

    # a full table drops at the full event rate
    case.phase(PHASE_RATE_BEGIN, 1)
    for _ in range(400):
        if case.rng.random() < 0.1:
            result = case.send(case.rng.choice(flows), True, step=1)
            assert result.outcome == model.DUPLICATE
        else:
            result = case.send(case.new_flow(), True, step=1)
            assert result.outcome == model.DROP
    case.phase(PHASE_RATE_END, 1)
    case.phase(PHASE_STASH, case.engine.stash_count())

    # closes that free a slot of a stashed entry's bucket move it back
    moved = 0
    for index in range(model.STASH_SIZE):
        entry = case.engine.stash[index]
        if entry is None or moved >= 4:
            continue
        way = case.rng.randrange(2)
        row = entry.index_in(way)
        victim = case.flow_of(case.engine.table[way][row][case.rng.randrange(4)])
        before = case.engine.stash_count()
        assert case.send(victim, False).outcome == model.SAMPLE
        assert case.engine.stash_count() == before - 1
        flows.remove(victim)
        moved += 1
    case.phase(PHASE_STASH, case.engine.stash_count())

    # with room in the stash, full buckets start chains of four steps
    for _ in range(4):
        flow = case.new_flow()
        result = case.send(flow, True)
        assert result.outcome == model.INSERT and result.displacements == model.MAX_STEPS
        flows.append(flow)
    case.phase(PHASE_STASH, case.engine.stash_count())

    # close what sits in the stash, then everything
    for entry in list(case.engine.stash):
        if entry is not None:
            flow = case.flow_of(entry)
            assert case.send(flow, False).outcome == model.SAMPLE
            flows.remove(flow)
    case.rng.shuffle(flows)
    for flow in flows:
        case.send(flow, False)
    case.phase(PHASE_STASH, case.engine.stash_count())
    case.end()
    return case


def expiry_case(folder):
    case = Case("expiry", 31)
    case.segment()
    case.watch_scrubber = True
    case.config(0, EPOCH_LEN_ADDRESS, 4096)
    case.config(0, SCRUB_ADDRESS, 16)
    timeout = 100_000

    # a timeout above 2^31 acts as 2^31
    case.config(0, TIMEOUT_ADDRESS, 0xFFFF_FFFF)
    start = 0x0001_0000_1000
    first, second = case.new_flow(), case.new_flow()
    case.send(first, True, start)
    case.send(second, True, start + 10)
    for _ in range(10):
        flow = case.new_flow()
        case.send(flow, True)
        case.send(flow, False)
    assert case.send(first, False, start + (1 << 31) - 5000).outcome == model.SAMPLE
    assert case.send(second, False, start + (1 << 31) + 5000).outcome == model.UNMATCHED
    assert case.send(second, True, start + (1 << 31) + 5100).outcome == model.INSERT
    assert case.send(second, False, start + (1 << 31) + 5200).outcome == model.SAMPLE
    case.config(0, TIMEOUT_ADDRESS, timeout)
    case.gap(3000, scrub=True)

    # flows just below the wrap of the 32-bit timestamp, some with their close lost
    opened = 0x0001_FFFF_0000
    case.timestamp = opened
    lost = [case.new_flow() for _ in range(40)]
    normal = [case.new_flow() for _ in range(30)]
    for flow in lost + normal:
        case.send(flow, True, step=5)
    for flow in normal:
        case.send(flow, False, step=case.rng.randrange(1, 40))

    # older than the timeout by their own timestamps, yet short of the scrubber's margin
    case.timestamp = opened + timeout + 1000
    for flow in lost[:5]:
        assert case.send(flow, False).outcome == model.UNMATCHED
    for flow in lost[5:10]:
        assert case.send(flow, True).outcome == model.INSERT
    for flow in lost[5:10]:
        assert case.send(flow, False).outcome == model.SAMPLE
    for _ in range(5):
        flow = case.new_flow()
        case.send(flow, True)
        case.send(flow, False)

    # the scrubber needs the clock-advanced time during the quiet period to reach them
    clock = case.new_flow()
    case.watch_scrubber = False
    case.send(clock, False, opened + timeout + (1 << 20) - 400)
    reclaimed = case.gap(4000, scrub=True)
    assert reclaimed >= 30, reclaimed
    case.watch_scrubber = True

    # 2^32 ns later the stored timestamps look young again, but the entries are gone
    case.timestamp = opened + (1 << 32) + 500
    for flow in lost[10:30]:
        assert case.send(flow, True).outcome == model.INSERT
    for flow in lost[10:30]:
        assert case.send(flow, False, step=15).outcome == model.SAMPLE
    for flow in lost[30:]:
        assert case.send(flow, False).outcome == model.UNMATCHED

    # an entry just inside the scrubber's margin survives a sweep and still pairs once TIMEOUT is raised
    age = timeout + (1 << 20) - (1 << 18)
    clock_stamp = ((case.timestamp + age + 0x10_0000) & ~0xF_FFFF) + 0x1000
    kept = case.new_flow()
    case.send(kept, True, clock_stamp - age)
    case.watch_scrubber = False
    case.send(case.new_flow(), False, clock_stamp)
    case.gap(4000, scrub=True)
    case.config(0, TIMEOUT_ADDRESS, 1 << 31)
    assert case.send(kept, False).outcome == model.SAMPLE
    case.end()
    return case


def latency_for_bucket(bucket):
    if bucket < 4:
        return bucket
    power = bucket // 4 + 1
    return 1 << power | (bucket & 3) << (power - 2)


# Rows one service bit apart arrive while the first of them waits in queue slot 2, which a burst of one
# sample per cycle from an idle bank gives at these positions.
NEIGHBOUR_POSITIONS = ((6, 8), (7, 11), (9, 14), (10, 17), (12, 20), (13, 23))


def neighbour_order(rows, length, slice_index, rng):
    rows = list(rows)
    rng.shuffle(rows)
    order = [None] * length
    used = set()
    for index, (first, second) in enumerate(NEIGHBOUR_POSITIONS):
        flip = 1 << (index + slice_index) % 4
        held = 0 if slice_index % 2 else flip
        for service, bucket in rows:
            partner_service = service ^ flip
            partner = (partner_service, bucket & ~7 | (bucket ^ service ^ partner_service) & 7)
            if (service & flip) == held and partner in rows and not {(service, bucket), partner} & used:
                order[first], order[second] = (service, bucket), partner
                used |= {(service, bucket), partner}
                break
    spare = iter(row for row in rows if row not in used)
    return [row if row is not None else next(spare) for row in order]


# (service, bucket) pairs whose samples all go to one bank of one slice
def bank_rows(slice_index, bank):
    return [(16 * slice_index + service, 8 * high + (bank ^ (service & 7))) for high in range(3, 8)
            for service in range(16)]


# One flow for each pair, opened so that every close, one a cycle from the given lead on, gives the pair's
# bucket. The last `others` pairs may fall in other banks.
def bank_burst(case, pairs, bank, lead, begin=None, end=None, argument=0, others=0):
    flows = [case.new_flow(service, 0) for service, _ in pairs]
    base = case.timestamp + (1 << 17)
    closes = [base + lead + index for index in range(len(flows))]
    opens = sorted(((closes[index] - latency_for_bucket(bucket), index)
                    for index, (_, bucket) in enumerate(pairs)))
    for stamp, index in opens:
        case.send(flows[index], True, stamp)
    if begin is not None:
        case.phase(begin, argument)
    for index, flow in enumerate(flows):
        result = case.send(flow, False, closes[index])
        assert result.outcome == model.SAMPLE and result.bucket == pairs[index][1]
        assert index >= len(pairs) - others or model.bank_of(flow.service, result.bucket) == bank
    if end is not None:
        case.phase(end, argument)


def banks_case(folder):
    case = Case("banks", 41)
    case.segment()
    case.config(0, EPOCH_LEN_ADDRESS, 36864)

    bank = 3
    rows = bank_rows(0, bank)
    case.rng.shuffle(rows)

    def burst(pairs, bank, begin=None, end=None, argument=0, others=0):
        bank_burst(case, pairs, bank, 200, begin, end, argument, others)

    # distinct rows of one bank
    for length in list(range(2 * QUEUE_DEPTH - 4, 2 * QUEUE_DEPTH + 5)) + [6 * QUEUE_DEPTH]:
        burst(rows[:length], bank, PHASE_BANK_BEGIN, PHASE_BANK_END, length)
        case.rng.shuffle(rows)

    # one row, and two rows in turn, coalesce in the queue
    burst([rows[0]] * 64, bank, PHASE_COALESCE_BEGIN, PHASE_COALESCE_END, 64)
    burst([rows[1], rows[2]] * 32, bank, PHASE_COALESCE_BEGIN, PHASE_COALESCE_END, 64)

    # every bank of every slice a few samples past a full queue, then merges into the entry in the last slot;
    # the argument carries the slice in bits 17:16 and the merges in bits 27:20
    length = 2 * QUEUE_DEPTH + 4
    merges = 4
    for slice_index in range(4):
        for other_bank in range(8):
            order = neighbour_order(bank_rows(slice_index, other_bank), length, slice_index, case.rng)
            burst(order + [order[-1]] * merges, other_bank, PHASE_BANK_BEGIN, PHASE_BANK_END,
                  merges << 20 | slice_index << 16 | length)

    # A full queue, then samples of the neighbouring bank for the rows still waiting in it. They share the
    # update bus row with the waiting entries and must not add to them. Odd slices skip the four oldest
    # waiting rows, so that the sweep also passes the upper queue slots.
    for slice_index in range(4):
        for other_bank in range(8):
            order = bank_rows(slice_index, other_bank)
            case.rng.shuffle(order)
            order = order[:length]
            waiting = order[length - QUEUE_DEPTH + 4 * (slice_index % 2):]
            burst(order + [(service, bucket ^ 1) for service, bucket in waiting], other_bank,
                  others=len(waiting))

    # one latency for every service, then for every service of one slice
    for services, code in ((list(range(64)), 2), (list(range(16, 32)), 3)):
        flows = [case.new_flow(services[index % len(services)], index % 2) for index in range(512)]
        for flow in flows:
            case.send(flow, True, step=1)
        case.timestamp += 1000
        case.phase(PHASE_RATE_BEGIN, code)
        for flow in flows:
            case.send(flow, False, step=1)
        case.phase(PHASE_RATE_END, code)

    # A second sample for the row of the sample just before it, in a write-back cycle of the bank, finds that
    # row queued and not started. Placed every four samples from an idle bank, these merges meet queues of
    # 1 to 12 entries, so that each lands in a different queue slot.
    merges = QUEUE_DEPTH
    for other_bank in range(8):
        slice_index = other_bank % 4
        rows = bank_rows(slice_index, other_bank)
        case.rng.shuffle(rows)
        distinct = iter(rows)
        order = []
        for position in range(4 * merges - 1):
            order.append(order[-1] if position % 4 == 2 else next(distinct))
        burst(order, other_bank, PHASE_MERGE_BEGIN, PHASE_MERGE_END, merges << 20 | slice_index << 16 | len(order))
    case.end()
    return case


def carry_case(folder):
    case = Case("carry", 111)
    case.segment()
    case.config(0, EPOCH_LEN_ADDRESS, 2048)

    # the flood runs in epoch 1, so that the counters fill the upper half of their words
    case.phase(PHASE_ALIGN, 0)
    case.config(0, EPOCH_LEN_ADDRESS, CARRY_EPOCH_LEN)

    # One flow passes 2^15 samples in bank 3 and the other 2^16 in bank 6. Each open and close pair leaves
    # the table as it found it, so the model's outcome holds for every pass.
    first = case.new_flow(5, 0)
    second = case.new_flow(22, 1)
    pairs = ((first, 100), (second, 8))
    passes = CARRY_SAMPLES // 2
    case.phase(PHASE_FLOOD_BEGIN)
    for flows in (pairs, pairs[1:]):
        before = case.engine.live_entries()
        for flow, latency in flows:
            assert case.send(flow, True).outcome == model.INSERT
            result = case.send(flow, False, case.timestamp + latency)
            assert result.outcome == model.SAMPLE
            assert model.bank_of(flow.service, result.bucket) == (3 if flow is first else 6)
        assert case.engine.live_entries() == before
        case.repeat(2 * len(flows), passes - 1)
    case.phase(PHASE_FLOOD_END)
    case.end()
    return case


def preload_argument(flow, bucket, headroom):
    """{headroom[15:0], service[5:0], kind, bucket[5:0]}: the bench sets that counter to 2^32-1 less headroom."""
    return headroom << 16 | flow.service << 7 | flow.kind << 6 | bucket


def saturate_case(folder):
    case = Case("saturate", 121)
    case.segment()
    case.config(0, EPOCH_LEN_ADDRESS, 4096)

    # one counter word in every bank, bank j in slice j mod 4
    counters = []
    for bank in range(8):
        service = 16 * (bank % 4) + 3 + bank
        bucket = 8 * (3 + bank % 4) + (bank ^ service) % 8
        assert model.bank_of(service, bucket) == bank
        counters.append((service, bank % 2, bucket))

    def burst(service, kind, bucket, phases):
        flows = [case.new_flow(service, kind) for _ in range(24)]
        case.phase(PHASE_PRELOAD, preload_argument(flows[0], bucket, 5))
        opens = []
        for flow in flows:
            assert case.send(flow, True, step=1).outcome == model.INSERT
            opens.append(case.timestamp)
        if phases:
            case.phase(PHASE_COALESCE_BEGIN, len(flows))
        for flow, opened in zip(flows, opens):
            result = case.send(flow, False, opened + latency_for_bucket(bucket))
            assert result.outcome == model.SAMPLE and result.bucket == bucket
        if phases:
            case.phase(PHASE_COALESCE_END, len(flows))

    def singles(service, kind, bucket, count, headroom=None):
        flow = case.new_flow(service, kind)
        if headroom is not None:
            case.phase(PHASE_PRELOAD, preload_argument(flow, bucket, headroom))
        for _ in range(count):
            assert case.send(flow, True).outcome == model.INSERT
            result = case.send(flow, False, case.timestamp + latency_for_bucket(bucket))
            assert result.outcome == model.SAMPLE and result.bucket == bucket
            case.gap(8)

    # Epoch 0 fills the low halves and epoch 1 the high halves. A burst of 24 samples, which the queue
    # coalesces, meets a counter five below saturation, and 12 single updates meet one three below. Epoch 1
    # starts its preloads after the drain of epoch 0, which would otherwise write back a row around them.
    for epoch in range(2):
        if epoch:
            case.phase(PHASE_ALIGN, 1300)
        for bank, (service, kind, bucket) in enumerate(counters):
            if (bank + epoch) % 2:
                singles(service, kind, bucket, 12, headroom=3)
            else:
                burst(service, kind, bucket, phases=bank == 0)

    # epochs 2 and 3: two samples to every half after its drain, which must have cleared it
    for epoch in range(2):
        case.phase(PHASE_ALIGN, 100)
        for service, kind, bucket in counters:
            singles(service, kind, bucket, 2)
    case.end()
    return case


def export_case(folder):
    case = Case("export", 51)
    case.segment()
    case.config(0, EPOCH_LEN_ADDRESS, 100)
    live = []
    for mode, events in ((0, 3600), (1, 1800), (2, 1800), (0, 600)):
        case.phase(PHASE_SINK, mode)
        live += random_traffic(case, events, 300)
    case.end()
    return case


# Key bits that a flow may change freely: client port, server port and the low 24 bits of the client address.
# The hash is linear in the key, so flipping a set of them moves the hash by the XOR of their columns.
STEERED_FIELDS = (("client_port", 25, 16), ("server_port", 9, 16), ("client_ip", 73, 24))


def alternate_linear(tag):
    return (tag ^ (tag >> 7) ^ (tag >> 14) ^ (tag >> 21) ^ ((tag >> 28) & 0x3)) & 0x7F


def bucket_pair_bits(value):
    return value & 0x7F | alternate_linear(value >> 7) << 7


def steer(flow, bits_of, target):
    """Flip free key bits of the flow until bits_of(hash) equals target, by elimination over GF(2)."""
    basis = {}
    for field, low, width in STEERED_FIELDS:
        for bit in range(width):
            vector = bits_of(model.COLUMNS[low + bit])
            flips = {(field, bit)}
            while vector:
                pivot = vector.bit_length() - 1
                if pivot not in basis:
                    basis[pivot] = (vector, flips)
                    break
                vector ^= basis[pivot][0]
                flips = flips ^ basis[pivot][1]
    index0, tag, _ = flow.identity()
    wanted = bits_of(index0 | tag << 7) ^ target
    flips = set()
    while wanted:
        pivot = wanted.bit_length() - 1
        if pivot not in basis:
            return False
        wanted ^= basis[pivot][0]
        flips ^= basis[pivot][1]
    for field, bit in flips:
        setattr(flow, field, getattr(flow, field) ^ 1 << bit)
    return True


def flow_in_buckets(case, index0, index1, kind=0):
    """A new flow whose buckets are index0 in way 0 and index1 in way 1."""
    while True:
        flow = case.new_flow(kind=kind)
        case.identities.discard((flow.identity()[1], kind))
        if steer(flow, bucket_pair_bits, index0 | (index0 ^ index1) << 7):
            found0, tag, found1 = flow.identity()
            if (found0, found1) == (index0, index1) and (tag, kind) not in case.identities:
                case.identities.add((tag, kind))
                case.owners[(kind, tag, index0)] = flow
                return flow


def flow_with_tag(case, flow, index0):
    """A different flow with the tag and kind of the given one and another i0."""
    _, tag, _ = flow.identity()
    while True:
        other = case.new_flow(kind=flow.kind)
        case.identities.discard((other.identity()[1], flow.kind))
        if steer(other, lambda value: value, index0 | tag << 7):
            assert other.identity()[:2] == (index0, tag)
            case.owners[(flow.kind, tag, index0)] = other
            return other


def full_pair(case, timeout):
    """Two buckets X and Y, filled by flows of (X, Y) that four-step chains also carry into all eight stash
    entries. Returns X, Y and the flows in the order they opened."""
    case.config(0, EPOCH_LEN_ADDRESS, 4096)
    case.config(0, TIMEOUT_ADDRESS, timeout)
    index0 = case.rng.randrange(model.ROWS)
    index1 = index0 ^ case.rng.randrange(1, model.ROWS)
    flows = []
    for number in range(2 * model.SLOTS + model.STASH_SIZE):
        flow = flow_in_buckets(case, index0, index1)
        result = case.send(flow, True)
        assert result.outcome == model.INSERT
        assert result.displacements == (0 if number < 2 * model.SLOTS else model.MAX_STEPS)
        flows.append(flow)
    assert case.engine.stash_count() == model.STASH_SIZE
    return index0, index1, flows


def refill_expired(case, index0, index1, timeout):
    """Let every entry of the pair expire, then open eight fresh flows of (X, Y) in their slots."""
    case.timestamp += timeout + 1000
    fresh = []
    for _ in range(2 * model.SLOTS):
        flow = flow_in_buckets(case, index0, index1)
        result = case.send(flow, True)
        assert result.outcome == model.INSERT and result.reclaims == 1 and result.displacements == 0
        fresh.append(flow)
    return fresh


def stash_expiry_case(folder):
    case = Case("stash_expiry", 181)
    case.segment()
    timeout = 20_000
    index0, index1, _ = full_pair(case, timeout)

    # the eight chains resolve one after another, about 25 cycles each, after their events were taken
    case.gap(300)
    case.phase(PHASE_STASH, model.STASH_SIZE)
    fresh = refill_expired(case, index0, index1, timeout)

    # Live buckets and a stash of expired entries: the chain ends over stash entry 0 and reclaims it.
    last = flow_in_buckets(case, index0, index1)
    result = case.send(last, True)
    assert result.outcome == model.INSERT and result.displacements == model.MAX_STEPS and result.reclaims == 1
    case.phase(PHASE_STASH, model.STASH_SIZE)
    for flow in fresh + [last]:
        case.send(flow, False, step=case.rng.randrange(20, 400))
    assert all(case.engine.expired(entry, case.timestamp & model.MASK32) for entry in case.engine.stash[1:])
    case.end()
    return case


def stash_moveback_case(folder):
    case = Case("stash_moveback", 191)
    case.segment()
    timeout = 20_000
    index0, index1, _ = full_pair(case, timeout)
    fresh = refill_expired(case, index0, index1, timeout)

    # A close frees a slot of bucket X while the stash holds only expired entries of X, so the slot stays free.
    victim = case.flow_of(case.engine.table[0][index0][case.rng.randrange(model.SLOTS)])
    assert case.send(victim, False).outcome == model.SAMPLE
    assert case.engine.stash_count() == model.STASH_SIZE
    case.phase(PHASE_STASH, model.STASH_SIZE)
    while True:
        other = case.rng.randrange(model.ROWS)
        if other not in (index0, index1):
            break
    newcomer = flow_in_buckets(case, index0, other)
    result = case.send(newcomer, True)
    assert result.outcome == model.INSERT and result.reclaims == 0
    case.phase(PHASE_STASH, model.STASH_SIZE)
    for flow in [newcomer] + [flow for flow in fresh if flow is not victim]:
        case.send(flow, False, step=case.rng.randrange(20, 400))
    case.end()
    return case


def stash_index_case(folder):
    case = Case("stash_index", 201)
    case.segment()
    case.config(0, EPOCH_LEN_ADDRESS, 4096)
    index0 = case.rng.randrange(model.ROWS)
    index1 = index0 ^ case.rng.randrange(1, model.ROWS)

    def stashed_flow():
        before = [entry for entry in case.engine.stash if entry is not None]
        flow = flow_in_buckets(case, index0, index1)
        result = case.send(flow, True)
        assert result.outcome == model.INSERT
        added = [entry for entry in case.engine.stash if entry is not None and entry not in before]
        assert len(added) == 1
        return case.flow_of(added[0])

    def elsewhere(flow):
        while True:
            other = case.rng.randrange(model.ROWS)
            twin = flow_with_tag(case, flow, other)
            if not {other, twin.identity()[2]} & {index0, index1}:
                return twin

    # nine flows of (X, Y) put one of them into the stash
    for _ in range(2 * model.SLOTS):
        assert case.send(flow_in_buckets(case, index0, index1), True).outcome == model.INSERT
    stashed = stashed_flow()

    # the close of a flow with the stashed tag and kind but another i0 is unmatched
    twin = elsewhere(stashed)
    assert case.send(twin, False).outcome == model.UNMATCHED
    case.gap(5000)
    assert case.send(stashed, False, step=700).outcome == model.SAMPLE
    case.phase(PHASE_STASH, 0)

    # the open of such a flow is inserted, and each close then pairs with its own entry
    stashed = stashed_flow()
    twin = elsewhere(stashed)
    result = case.send(twin, True, step=50)
    assert result.outcome == model.INSERT and result.displacements == 0
    case.phase(PHASE_STASH, 1)
    case.gap(5000)
    assert case.send(twin, False, step=3000).outcome == model.SAMPLE
    assert case.send(stashed, False, step=40).outcome == model.SAMPLE
    case.phase(PHASE_STASH, 0)
    case.end()
    return case


def segments_case(name, seed, sizes, epoch_len=2048):
    case = Case(name, seed)
    for size in sizes:
        case.segment()
        case.config(0, EPOCH_LEN_ADDRESS, epoch_len)
        case.config(0, TIMEOUT_ADDRESS, 0x2000_0000)
        case.config(2, SLICE_SHIFT_ADDRESS, 0x0102)
        random_traffic(case, size, 400)
    case.end()
    return case


# The BIST and epoch runs of tb/lse_bist_epoch_tb.sv time their ring writes against the port, so the vectors
# give only the traffic and the quiet periods around them.
def epoch_lowered_case(folder):
    case = Case("epoch_lowered", 151)
    case.segment()
    case.config(0, EPOCH_LEN_ADDRESS, 2048)
    case.phase(PHASE_ALIGN, 100)
    random_traffic(case, 5200, 300)
    case.end()
    return case


def bist_wait_case(folder):
    case = Case("bist_wait", 161)
    case.segment()
    case.gap(1000)
    flow = case.new_flow()
    assert case.send(flow, True).outcome == model.INSERT
    assert case.send(flow, False, case.timestamp + 300).outcome == model.SAMPLE
    case.config(0, EPOCH_LEN_ADDRESS, 2048)
    case.end()
    return case


def bist_marker_case(folder):
    case = Case("bist_marker", 171)
    case.segment()
    case.gap(150_000)
    case.end()
    return case


# tb/lse_reset_tb.sv takes a core reset in every gap of these vectors, while the queue of bank 0 of slice 0
# still holds the end of the burst before it. Both bursts fall in even epochs, so a queued row that outlived
# the reset would land in the half that the first export after the reset carries.
def reset_queue_case(folder):
    case = Case("reset_queue", 181)
    case.segment()
    rows = bank_rows(0, 0)
    case.rng.shuffle(rows)

    for index in range(2):
        burst = rows[2 * QUEUE_DEPTH * index:2 * QUEUE_DEPTH * (index + 1)]
        if index:
            # after the export of epoch 1, in epoch 2
            case.phase(PHASE_ALIGN, 0)
            case.phase(PHASE_ALIGN, 1500)
        bank_burst(case, burst, 0, 0)
        case.gap(100)
        case.engine.reset()
        case.config(0, EPOCH_LEN_ADDRESS, 2048)

        # eight rows from the end of the burst, once each
        bank_burst(case, burst[-8:], 0, 0)
    case.end()
    return case


# Records of the slice bench, 96 bits each: {type[3:0], 47'd0, bucket[5:0], smp_data[38:0]} for a sample or
# marker, the cycles for a gap, {code[7:0]} and the argument above it for a phase.
SLICE_SAMPLE, SLICE_GAP, SLICE_PHASE, SLICE_END = 0, 1, 4, 15
PHASE_DRAINED, PHASE_MID_DRAIN, PHASE_REFERENCE, PHASE_BEHIND = 60, 61, 62, 63


class SliceCase:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.records = []
        self.epoch = 0
        self.events = 0

    def sample(self, service, kind, latency):
        bucket = model.bucket_of(latency, 0)
        word = self.epoch << 37 | kind << 36 | (service & 15) << 32 | latency & model.MASK32
        self.records.append(SLICE_SAMPLE << 92 | bucket << 39 | word)
        self.events += 1
        return bucket

    def random_samples(self, count):
        for _ in range(count):
            service = self.rng.randrange(16)
            kind = self.rng.randrange(2)
            self.sample(service, kind, self.rng.getrandbits(self.rng.randrange(1, 21)))

    def marker(self):
        self.epoch ^= 1
        self.records.append(SLICE_SAMPLE << 92 | 1 << 38 | self.epoch << 37)
        self.events += 1

    def gap(self, cycles):
        self.records.append(SLICE_GAP << 92 | cycles)

    def phase(self, code, argument=0):
        self.records.append(SLICE_PHASE << 92 | (argument & model.MASK32) << 8 | code)

    def end(self):
        self.records.append(SLICE_END << 92)

    def write(self, folder):
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as stream:
            stream.write("// generated by python3 model/gen_cases.py, do not edit\n")
            for word in self.records:
                stream.write(f"{word:024x}\n")
        return path, len(self.records)


def slice_drain_start(folder):
    case = SliceCase("slice_drain_start", 131)
    case.gap(16)
    case.phase(PHASE_REFERENCE)
    case.marker()
    case.phase(PHASE_DRAINED)

    # A marker one cycle behind a sample waits at the head for that sample's read and write-back.
    for bank in range(8):
        service = case.rng.randrange(16)
        bucket = 8 * case.rng.randrange(1, 8) + (bank ^ (service & 7))
        case.gap(16)
        assert case.sample(service, case.rng.randrange(2), latency_for_bucket(bucket)) == bucket
        assert model.bank_of(service, bucket) == bank
        case.phase(PHASE_BEHIND, 2)
        case.marker()
        case.phase(PHASE_DRAINED)
    case.end()
    return case


def slice_drain_wait(folder):
    case = SliceCase("slice_drain_wait", 141)
    case.gap(16)
    case.random_samples(300)
    case.marker()
    case.random_samples(150)

    # The next marker arrives near row 100 of the running drain, and the one after it while the last beat of
    # the following drain is still in the drain buffer.
    case.phase(PHASE_MID_DRAIN, 400)
    case.marker()
    case.random_samples(150)
    case.phase(PHASE_MID_DRAIN, 2 * 1024 - 8)
    case.marker()
    case.random_samples(150)
    case.marker()
    case.phase(PHASE_DRAINED)
    case.end()
    return case


CASES = {
    "workload": workload,
    "random_1": lambda folder: random_case(folder, 1),
    "random_2": lambda folder: random_case(folder, 2),
    "table": table_case,
    "expiry": expiry_case,
    "banks": banks_case,
    "export": export_case,
    "ring": lambda folder: segments_case("ring", 61, (1200, 1200)),
    "resets_3": lambda folder: segments_case("resets_3", 71, (2000,) * 5 + (1200,)),
    "crossing": lambda folder: segments_case("crossing", 81, (2600, 800)),
    "bist": lambda folder: segments_case("bist", 91, (2400, 2400, 800)),
    "carry": carry_case,
    "saturate": saturate_case,
    "stash_expiry": stash_expiry_case,
    "stash_moveback": stash_moveback_case,
    "stash_index": stash_index_case,
    "slice_drain_start": slice_drain_start,
    "slice_drain_wait": slice_drain_wait,
    "epoch_lowered": epoch_lowered_case,
    "bist_wait": bist_wait_case,
    "bist_marker": bist_marker_case,
    "reset_queue": reset_queue_case,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in arguments.names or CASES:
        case = CASES[name](arguments.out)
        path, count = case.write(arguments.out)
        size = os.path.getsize(path)
        total += size
        print(f"{os.path.relpath(path)}: {count} records, {case.events} events, {size} bytes")
    print(f"{total} bytes in all")


if __name__ == "__main__":
    main()
