#!/usr/bin/env python3
"""Skew partitioner cycle model"""

import argparse
import bisect
import collections
import sys
import time

import numpy

import hash_matrices

LANES = 4
ROWS = 3
BANKS = 8
QUEUES = ROWS * BANKS
WORDS = 64
COUNTERS_PER_WORD = 4
TAGS = 16
HOT_ENTRIES = 32
BUCKETS = 32
SPLITTERS = 31
COUNTER_LIMIT = 65535
KEY_CODES = 1 << 20
STAGING_DEPTH = 2
SKID_DEPTH = 2
TREE_LATENCY = 2
GROUP_WIDTH = 4
PROGRESS_INTERVAL = 5000


class Record:
    __slots__ = ("key", "sequence", "fields", "input_cycle", "bucket", "hot", "index", "requested", "tag")

    def __init__(self, key, sequence, fields, input_cycle):
        self.key = key
        self.sequence = sequence
        self.fields = fields
        self.input_cycle = input_cycle
        self.bucket = 0
        self.hot = False
        self.index = 0
        self.requested = False
        self.tag = 0


class CollectorEntry:
    __slots__ = ("busy", "key", "hit", "index", "counts", "received", "true_count")

    def __init__(self):
        self.busy = False
        self.key = 0
        self.hit = False
        self.index = 0
        self.counts = [0] * ROWS
        self.received = 0
        self.true_count = 0


def credits_available(credits, lanes):
    for lane, request in enumerate(lanes):
        if request is not None and credits[lane] < 1:
            return False
    return True


def parity(values):
    for shift in (16, 8, 4, 2, 1):
        values = values ^ (values >> numpy.uint64(shift))
    return values & numpy.uint64(1)


def hash_fields(keys):
    keys = numpy.asarray(keys, dtype=numpy.uint64)
    rows = []
    for row in range(ROWS):
        value = numpy.zeros_like(keys)
        for bit, mask in enumerate(hash_matrices.MATRICES[row]):
            value |= parity(keys & numpy.uint64(mask)) << numpy.uint64(bit)
        rows.append(value.astype(numpy.int64))
    return rows


def make_keys(workload, count, seed):
    generator = numpy.random.default_rng(seed)
    if workload == "uniform":
        return generator.integers(0, KEY_CODES, size=(LANES, count), dtype=numpy.int64)
    weights = 1.0 / numpy.arange(1, KEY_CODES + 1, dtype=numpy.float64)
    cumulative = numpy.cumsum(weights)
    cumulative /= cumulative[-1]
    draws = generator.random((LANES, count))
    codes = numpy.searchsorted(cumulative, draws, side="right")
    return numpy.minimum(codes, KEY_CODES - 1).astype(numpy.int64)


class KeySource:

    def __init__(self, keys):
        self.keys = [[int(key) for key in lane_keys] for lane_keys in keys]
        self.fields = []
        for lane_keys in self.keys:
            hashes = hash_fields(lane_keys)
            lane_fields = []
            for position in range(len(lane_keys)):
                row_fields = []
                for row in range(ROWS):
                    bank, word, slot = hash_matrices.split(int(hashes[row][position]))
                    row_fields.append((row * BANKS + bank, word, slot))
                lane_fields.append(tuple(row_fields))
            self.fields.append(lane_fields)
        self.position = [0] * LANES
        self.limit = [len(lane_keys) for lane_keys in self.keys]

    def available(self, lane):
        return self.position[lane] < self.limit[lane]

    def take(self, lane, input_cycle):
        position = self.position[lane]
        self.position[lane] += 1
        return Record(self.keys[lane][position], position, self.fields[lane][position], input_cycle)


class Partitioner:

    def __init__(self, queue_depth, return_slots, source, checking=False, revision="base"):
        self.queue_depth = queue_depth
        self.revision = revision
        self.return_slots = return_slots
        self.source = source
        self.checking = checking
        self.cycle = 0
        self.measure_start = 0
        self.measure_end = None
        self.transfers = 0
        self.latencies = []

        # lanes and edge staging
        self.input_staging = [collections.deque() for lane in range(LANES)]
        self.skid = [collections.deque() for lane in range(LANES)]
        self.stage1 = [None] * LANES
        self.stage2 = [None] * LANES
        self.stage3 = [None] * LANES
        self.stage4 = [None] * LANES
        self.output_staging = [collections.deque() for lane in range(LANES)]
        self.next_sequence = [0] * LANES
        self.splitters = [(index + 1) * (KEY_CODES // BUCKETS) for index in range(SPLITTERS)]
        self.cam = {}
        self.cam_keys = [None] * HOT_ENTRIES
        self.offsets = [[0] * HOT_ENTRIES for lane in range(LANES)]

        # collectors and offers
        self.collector = [[CollectorEntry() for tag in range(TAGS)] for lane in range(LANES)]
        self.next_tag = [0] * LANES
        self.completed = [collections.deque() for lane in range(LANES)]
        self.offer = [None] * LANES
        self.issued = 0
        self.finished = 0
        self.true_counts = {}

        # sketch partition
        self.room = [queue_depth] * QUEUES
        self.refused_last = [False] * LANES
        self.waiting_accepts = 0
        self.push_stage = []
        self.queues = [collections.deque() for queue in range(QUEUES)]
        self.memory = [[[0] * COUNTERS_PER_WORD for word in range(WORDS)] for queue in range(QUEUES)]
        self.read_stage = [None] * QUEUES
        self.last_write = [None] * QUEUES
        self.slots = [[collections.deque() for lane in range(LANES)] for queue in range(QUEUES)]
        self.credits = [[return_slots] * LANES for queue in range(QUEUES)]
        self.return_port = [[None] * LANES for row in range(ROWS)]
        self.return_pointer = [[0] * LANES for row in range(ROWS)]
        self.pops = 0
        self.merges = 0

        # hot-set table
        self.table_valid = [False] * HOT_ENTRIES
        self.table_key = [0] * HOT_ENTRIES
        self.table_estimate = [0] * HOT_ENTRIES
        self.table_index = {}
        self.table_replaced = [-TREE_LATENCY - 1] * HOT_ENTRIES
        self.replace_pointer = 0
        self.least_estimate = 0
        self.cam_write = None
        self.replacements = 0
        self.refreshes = 0

    # hot-set table
    def update_hot_set(self):
        cycle = self.cycle
        refresh = {}
        misses = [None] * LANES

        # split offers into refreshes and misses
        for lane, offer in enumerate(self.offer):
            if offer is None:
                continue
            key, estimate, hit, index = offer
            if hit and self.table_valid[index] and self.table_key[index] == key:
                refresh[index] = max(refresh.get(index, 0), estimate)
            elif key in self.table_index:
                held = self.table_index[key]
                refresh[held] = max(refresh.get(held, 0), estimate)
            else:
                misses[lane] = offer

        # least entry not replaced within the tree latency, after this cycle's refreshes
        victim = None
        victim_estimate = 0
        for index in range(HOT_ENTRIES):
            if cycle - self.table_replaced[index] <= TREE_LATENCY:
                continue
            value = self.table_estimate[index] if self.table_valid[index] else 0
            value = max(value, refresh.get(index, 0))
            if victim is None or value < victim_estimate:
                victim = index
                victim_estimate = value

        # take one qualifying miss round-robin
        chosen = None
        if victim is not None:
            for offset in range(LANES):
                lane = (self.replace_pointer + offset) % LANES
                offer = misses[lane]
                if offer is not None and offer[1] > victim_estimate:
                    chosen = offer
                    self.replace_pointer = (lane + 1) % LANES
                    break

        previous = list(self.table_estimate) if self.checking else None

        # apply refreshes
        for index, estimate in refresh.items():
            self.refreshes += 1
            if estimate > self.table_estimate[index]:
                self.table_estimate[index] = estimate

        # apply the replacement
        cam_write = None
        if chosen is not None:
            key, estimate = chosen[0], chosen[1]
            if self.checking:
                self.check_victim(victim, estimate)
            if self.table_valid[victim]:
                del self.table_index[self.table_key[victim]]
            self.table_valid[victim] = True
            self.table_key[victim] = key
            self.table_estimate[victim] = estimate
            self.table_index[key] = victim
            self.table_replaced[victim] = cycle
            self.replacements += 1
            cam_write = (victim, key)

        if self.checking:
            for index in range(HOT_ENTRIES):
                assert self.table_estimate[index] >= previous[index], f"estimate of entry {index} fell at cycle {cycle}"
            held = [self.table_key[index] for index in range(HOT_ENTRIES) if self.table_valid[index]]
            assert len(held) == len(set(held)), f"hot-set table holds a key twice at cycle {cycle}"

        least = min(self.table_estimate[index] if self.table_valid[index] else 0 for index in range(HOT_ENTRIES))
        return least, cam_write

    def check_victim(self, victim, estimate):
        cycle = self.cycle
        candidates = [index for index in range(HOT_ENTRIES) if cycle - self.table_replaced[index] > TREE_LATENCY]
        values = [self.table_estimate[index] if self.table_valid[index] else 0 for index in candidates]
        victim_value = self.table_estimate[victim] if self.table_valid[victim] else 0
        assert victim in candidates, f"victim {victim} was replaced within the tree latency at cycle {cycle}"
        assert victim_value == min(values), f"victim {victim} is not the least entry at cycle {cycle}"
        assert estimate > victim_value, f"replacement at cycle {cycle} does not exceed the victim"

    # sketch back end: arbitrate, pop, read-modify-write
    def bank_stages(self):

        # return arbiters per row and lane
        ports = [[None] * LANES for row in range(ROWS)]
        for row in range(ROWS):
            for lane in range(LANES):
                pointer = self.return_pointer[row][lane]
                for offset in range(BANKS):
                    bank = (pointer + offset) % BANKS
                    queue = row * BANKS + bank
                    waiting = self.slots[queue][lane]
                    if waiting:
                        ports[row][lane] = waiting.popleft()
                        self.credits[queue][lane] += 1
                        self.return_pointer[row][lane] = (bank + 1) % BANKS
                        break

        # B1 pop when every lane of the head has a credit
        # A credit freed by this cycle's grant can be taken by this cycle's pop, because the
        # popped entry writes its return slot two edges later, after the grant has emptied it.
        popped = [None] * QUEUES
        for queue in range(QUEUES):
            entries = self.queues[queue]
            if entries and credits_available(self.credits[queue], entries[0][1]):
                entry = entries.popleft()
                popped[queue] = entry
                self.pops += 1
                for lane, request in enumerate(entry[1]):
                    if request is not None:
                        self.credits[queue][lane] -= 1

        # B1 read and B2 read-modify-write
        for queue in range(QUEUES):
            entry = popped[queue]
            modify = self.read_stage[queue]
            if entry is not None:
                word = entry[0]
                forward = modify is not None and modify[0] == word
                read_data = list(self.memory[queue][word])
                popped[queue] = (word, entry[1], read_data, forward)
            if modify is not None:
                self.modify_write(queue, modify)
        self.read_stage = popped
        return ports

    def modify_write(self, queue, modify):
        word, lanes, read_data, forward = modify
        data = list(self.last_write[queue]) if forward else read_data
        increments = [0] * COUNTERS_PER_WORD
        for request in lanes:
            if request is not None:
                increments[request[0]] += 1
        for counter in range(COUNTERS_PER_WORD):
            data[counter] = min(data[counter] + increments[counter], COUNTER_LIMIT)
        self.memory[queue][word] = data
        self.last_write[queue] = data

        # B3 return slots
        for lane, request in enumerate(lanes):
            if request is None:
                continue
            waiting = self.slots[queue][lane]
            assert len(waiting) < self.return_slots, f"return slot of queue {queue} lane {lane} written while full at cycle {self.cycle}"
            waiting.append((request[1], data[request[0]]))

    # push stage insert with same-word merge
    def insert(self, requests):
        for queue, lane, word, slot, tag in requests:
            entries = self.queues[queue]
            newest = None
            for position in range(len(entries) - 1, -1, -1):
                if entries[position][0] == word:
                    newest = entries[position]
                    break
            if newest is not None and newest[1][lane] is None:
                newest[1][lane] = (slot, tag)
                self.merges += 1
            else:
                lanes = [None] * LANES
                lanes[lane] = (slot, tag)
                entries.append((word, lanes))
            if self.checking:
                assert len(entries) <= self.queue_depth, f"queue {queue} overflow at cycle {self.cycle}"

    # accept rule
    # In the ECO revision a lane refused in the previous cycle is also taken
    # when each of its queues has room for every lane refused then.
    def accept(self, requests):
        demand = [0] * QUEUES
        for record in requests:
            if record is not None:
                for queue, word, slot in record.fields:
                    demand[queue] += 1
        waiting = sum(self.refused_last)
        accepted = [False] * LANES
        pushes = []
        pending = [0] * QUEUES
        for lane, record in enumerate(requests):
            if record is None:
                continue
            fits = all(self.room[queue] >= demand[queue] for queue, word, slot in record.fields)
            if not fits and self.revision == "eco" and self.refused_last[lane]:
                fits = all(self.room[queue] >= waiting for queue, word, slot in record.fields)
                self.waiting_accepts += fits
            if fits:
                accepted[lane] = True
                for queue, word, slot in record.fields:
                    pushes.append((queue, lane, word, slot, self.next_tag[lane]))
                    pending[queue] += 1
        return accepted, pushes, pending

    def request(self, lane):
        record = self.stage3[lane]
        if record is None or record.requested:
            return None
        if self.collector[lane][self.next_tag[lane]].busy:
            return None
        return record

    def issue(self, lane, record):
        tag = self.next_tag[lane]
        entry = self.collector[lane][tag]
        assert not entry.busy
        count = self.true_counts.get(record.key, 0) + 1
        self.true_counts[record.key] = count
        entry.busy = True
        entry.key = record.key
        entry.hit = record.hot
        entry.index = record.index
        entry.received = 0
        entry.true_count = count
        record.requested = True
        record.tag = tag
        self.next_tag[lane] = (tag + 1) % TAGS
        self.issued += 1

    # collector: offer one completed entry, then capture returns
    def collect(self, lane, ports):
        offer = None
        if self.completed[lane]:
            tag = self.completed[lane].popleft()
            entry = self.collector[lane][tag]
            estimate = min(entry.counts)
            if entry.hit or estimate > self.least_estimate:
                offer = (entry.key, estimate, entry.hit, entry.index)
            entry.busy = False
            self.finished += 1

        for row in range(ROWS):
            port = self.return_port[row][lane]
            if port is None:
                continue
            tag, count = port
            entry = self.collector[lane][tag]
            assert entry.busy, f"return to idle tag {tag} of lane {lane} at cycle {self.cycle}"
            assert count >= min(entry.true_count, COUNTER_LIMIT), f"row {row} count {count} below true count {entry.true_count} of key {entry.key}"
            entry.counts[row] = count
            entry.received += 1
            assert entry.received <= ROWS
            if entry.received == ROWS:
                self.completed[lane].append(tag)
        return offer

    # lane pipeline L0 to L4 and edge staging
    def advance_lane(self, lane, accepted, input_ready, skid_ready, output_ready):
        record = self.stage3[lane]
        if accepted:
            self.issue(lane, record)

        # L4 to output staging
        if self.stage4[lane] is not None and output_ready:
            self.output_staging[lane].append(self.stage4[lane])
            self.stage4[lane] = None

        # L1 to L3 advance
        if record is None or (record.requested and self.stage4[lane] is None):
            if record is not None:
                if record.hot:
                    record.bucket = (record.bucket + self.offsets[lane][record.index]) % BUCKETS
                    next_offset = self.offsets[lane][record.index] + 1
                    self.offsets[lane][record.index] = 0 if next_offset >= GROUP_WIDTH else next_offset
                self.stage4[lane] = record
            looked_up = self.stage2[lane]
            if looked_up is not None:
                looked_up.bucket = bisect.bisect_right(self.splitters, looked_up.key)
                index = self.cam.get(looked_up.key)
                looked_up.hot = index is not None
                looked_up.index = index if index is not None else 0
            self.stage3[lane] = looked_up
            self.stage2[lane] = self.stage1[lane]
            self.stage1[lane] = self.skid[lane].popleft() if self.skid[lane] else None

        # L0 from input staging
        if skid_ready and self.input_staging[lane]:
            self.skid[lane].append(self.input_staging[lane].popleft())

        # input staging from the stream
        if input_ready and self.source.available(lane):
            self.input_staging[lane].append(self.source.take(lane, self.cycle))

    def step(self):
        cycle = self.cycle
        measuring = cycle >= self.measure_start and (self.measure_end is None or cycle < self.measure_end)

        # sample registered readies
        input_ready = [len(self.input_staging[lane]) < STAGING_DEPTH for lane in range(LANES)]
        skid_ready = [len(self.skid[lane]) < SKID_DEPTH for lane in range(LANES)]
        output_ready = [len(self.output_staging[lane]) < STAGING_DEPTH for lane in range(LANES)]

        # output transfers
        for lane in range(LANES):
            if self.output_staging[lane]:
                record = self.output_staging[lane].popleft()
                assert record.sequence == self.next_sequence[lane], f"lane {lane} output out of order at cycle {cycle}"
                self.next_sequence[lane] += 1
                self.latencies.append(cycle - record.input_cycle)
                if measuring:
                    self.transfers += 1

        least, cam_write = self.update_hot_set()
        ports = self.bank_stages()
        self.insert(self.push_stage)

        requests = [self.request(lane) for lane in range(LANES)]
        accepted, pushes, pending = self.accept(requests)
        self.refused_last = [requests[lane] is not None and not accepted[lane] for lane in range(LANES)]
        self.room = [self.queue_depth - len(self.queues[queue]) - pending[queue] for queue in range(QUEUES)]

        offers = [self.collect(lane, ports) for lane in range(LANES)]
        for lane in range(LANES):
            self.advance_lane(lane, accepted[lane], input_ready[lane], skid_ready[lane], output_ready[lane])

        # CAM broadcast reaches every lane
        if self.cam_write is not None:
            index, key = self.cam_write
            if self.cam_keys[index] is not None:
                del self.cam[self.cam_keys[index]]
            self.cam_keys[index] = key
            self.cam[key] = index
            for lane in range(LANES):
                self.offsets[lane][index] = 0

        if self.checking:
            self.check_credits()

        # register updates
        self.push_stage = pushes
        self.return_port = ports
        self.offer = offers
        self.least_estimate = least
        self.cam_write = cam_write
        self.cycle += 1

    def check_credits(self):
        for queue in range(QUEUES):
            in_flight = [0] * LANES
            stage = self.read_stage[queue]
            if stage is not None:
                for lane, request in enumerate(stage[1]):
                    if request is not None:
                        in_flight[lane] += 1
            for lane in range(LANES):
                total = self.credits[queue][lane] + len(self.slots[queue][lane]) + in_flight[lane]
                assert total == self.return_slots, f"credit count of queue {queue} lane {lane} is off at cycle {self.cycle}"

    def idle(self):
        for lane in range(LANES):
            if self.source.available(lane):
                return False
            if self.input_staging[lane] or self.skid[lane] or self.output_staging[lane]:
                return False
            if any(stage[lane] is not None for stage in (self.stage1, self.stage2, self.stage3, self.stage4)):
                return False
            if any(entry.busy for entry in self.collector[lane]) or self.offer[lane] is not None:
                return False
        if self.push_stage or any(self.queues) or any(stage is not None for stage in self.read_stage):
            return False
        if any(any(waiting) for slots in self.slots for waiting in slots):
            return False
        return all(port is None for ports in self.return_port for port in ports)

    def drain(self, limit=1000):
        for step in range(limit):
            if self.idle():
                return
            self.step()
        raise AssertionError(f"model not idle {limit} cycles after the streams ended")

    def check_sketch(self):
        keys = sorted(self.true_counts)
        hashes = hash_fields(keys)
        for position, key in enumerate(keys):
            for row in range(ROWS):
                bank, word, slot = hash_matrices.split(int(hashes[row][position]))
                count = self.memory[row * BANKS + bank][word][slot]
                assert count >= min(self.true_counts[key], COUNTER_LIMIT), f"row {row} under-estimates key {key}"


def run(workload, cycles, warmup, queue_depth, return_slots, seed, checking=False, quiet=False, revision="base"):
    total = warmup + cycles
    source = KeySource(make_keys(workload, total + 64, seed))
    model = Partitioner(queue_depth, return_slots, source, checking, revision)
    model.measure_start = warmup
    model.measure_end = total
    started = time.time()
    while model.cycle < total:
        model.step()
        if not quiet and model.cycle % PROGRESS_INTERVAL == 0:
            print(f"progress {workload} depth {queue_depth} slots {return_slots}: cycle {model.cycle} of {total}, {time.time() - started:.0f} s", flush=True)
    return model


def measure_latency():
    source = KeySource([[12345], [], [], []])
    model = Partitioner(8, 2, source, checking=True)
    accept_cycle = None
    return_cycles = []
    while not model.idle() and model.cycle < 100:
        if accept_cycle is None and model.issued:
            accept_cycle = model.cycle - 1
        for row in range(ROWS):
            if model.return_port[row][0] is not None:
                return_cycles.append(model.cycle)
        model.step()
    assert len(model.latencies) == 1, "single tuple did not come out"
    assert return_cycles == [accept_cycle + 5] * ROWS, f"returns at {return_cycles}, accept at {accept_cycle}"
    return model.latencies[0]


def check_directed_return_slots(return_slots, revision):
    # every lane sends bursts of one hot key and keys of three other row-0 banks
    generator = numpy.random.default_rng(7)
    keys = [0]
    banks = {0}
    code = 1
    while len(keys) < 4:
        bank = hash_matrices.split(hash_matrices.h3(0, code))[0]
        if bank not in banks:
            banks.add(bank)
            keys.append(code)
        code += 1
    lane_keys = []
    for lane in range(LANES):
        stream = []
        for burst in range(500):
            stream += [keys[generator.integers(0, len(keys))]] * int(generator.integers(1, 5))
        lane_keys.append(stream)
    model = Partitioner(8, return_slots, KeySource(lane_keys), checking=True, revision=revision)
    model.drain(20000)
    model.check_sketch()
    return model


def check_replacements():
    # distinct keys from an empty table
    lane_keys = [[lane + LANES * position for position in range(64)] for lane in range(LANES)]
    model = Partitioner(8, 2, KeySource(lane_keys), checking=True)
    model.drain(2000)
    held = [model.table_key[index] for index in range(HOT_ENTRIES) if model.table_valid[index]]
    assert model.replacements >= HOT_ENTRIES, f"only {model.replacements} replacements"
    assert len(held) == HOT_ENTRIES and len(set(held)) == HOT_ENTRIES, "hot-set table not filled with distinct keys"
    return model


def self_test(revision):
    # uncontended latency
    latency = measure_latency()
    print(f"check latency {latency} cycles", flush=True)
    assert latency == 7, f"latency {latency}, expected 7"

    # filling the table from empty
    model = check_replacements()
    print(f"check replacements {model.replacements}, table full and distinct", flush=True)

    # four lanes on four banks of row 0
    for return_slots in (1, 2):
        model = check_directed_return_slots(return_slots, revision)
        print(f"check directed return slots {return_slots}: {model.issued} tags issued, {model.finished} completed", flush=True)
        assert model.issued == model.finished

    # both workloads with every invariant
    for workload in ("uniform", "zipf"):
        for queue_depth, return_slots in ((4, 1), (5, 2), (8, 2)):
            model = run(workload, 3000, 500, queue_depth, return_slots, 11, checking=True, quiet=True, revision=revision)
            model.source.limit = list(model.source.position)
            model.drain()
            model.check_sketch()
            assert model.issued == model.finished, "a tag never completed"
            print(f"check {workload} depth {queue_depth} slots {return_slots}: {model.issued} tags completed, "
                  f"{model.replacements} replacements, {model.refreshes} refreshes, {model.transfers / 3000:.3f} tuples per cycle", flush=True)
    print("CHECK PASS", flush=True)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Cycle model of the skew partitioner")
    parser.add_argument("--workload", choices=("uniform", "zipf", "latency"), default="zipf")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--queue-depth", type=int, default=5)
    parser.add_argument("--return-slots", type=int, default=2, choices=(1, 2))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--revision", choices=("base", "eco"), default="base",
                        help="accept rule of the base revision or of the fairness ECO")
    options = parser.parse_args(arguments)

    if options.check:
        if options.revision != "base":
            print(f"check revision {options.revision}", flush=True)
        self_test(options.revision)
        return 0

    if options.workload == "latency":
        print(f"FIGURE latency_cycles {measure_latency()}", flush=True)
        return 0

    print(f"run {options.workload} queue depth {options.queue_depth} return slots {options.return_slots} "
          f"seed {options.seed} warm-up {options.warmup} measured {options.cycles} cycles", flush=True)
    started = time.time()
    model = run(options.workload, options.cycles, options.warmup, options.queue_depth, options.return_slots, options.seed,
                revision=options.revision)
    throughput = model.transfers / options.cycles
    print(f"pops {model.pops} merges {model.merges} replacements {model.replacements} refreshes {model.refreshes} "
          f"least estimate {model.least_estimate} run time {time.time() - started:.0f} s", flush=True)
    if options.revision != "base":
        print(f"revision {options.revision}: {model.waiting_accepts} accepts of waiting lanes that the base rule refuses",
              flush=True)
    print(f"FIGURE tuples_per_cycle_{options.workload} {throughput:.4f}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
