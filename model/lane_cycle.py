#!/usr/bin/env python3
# ============================================================================
# lane_cycle.py : cycle model of one cuckoo lane
# ============================================================================

import argparse
import random
import sys

# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------

HASH_MASK = [
    0x38a77129e99a33, 0xc792483f6652ba, 0x9c81b3b9e1cdbf, 0xabf28f733768b2,
    0x266839e83eb581, 0xb275257f64c315, 0xe3d3d52b6eaab1, 0x01553f4327d706,
    0x46a1ddf4d467d7, 0x66782918da7767, 0x4be4ccaa1a8312, 0x0ad57e73354c11,
    0xc34cb3b2cf84ff, 0x019acb11b8d915, 0x0c176fa1703a4e, 0x12fa5b0d43de46,
    0xf780291fd4b7db, 0xd51727a3eaee61, 0xa8c7fd849d6a49, 0xb18259d738131e,
    0xa28d96d8cdc69d, 0x4b6dd4ef2c61bb,
]

KEY_MASK = (1 << 56) - 1


def parity(value):
    return bin(value).count("1") & 1


def hash_key(key, seed):
    mixed = (key + (((seed & 0xFFFFFF) << 32) | seed)) & KEY_MASK
    result = 0
    for bit, mask in enumerate(HASH_MASK):
        result |= parity(mixed & mask) << bit
    return result


# A table slot holds the key in stored form: the two bucket indices in bits
# 15:0 and the seeded sum without its bits 21:6 above them. The bucket masks
# restricted to sum bits 21:6 are invertible, so the stored form is unique.
def stored_form(key, seed):
    mixed = (key + (((seed & 0xFFFFFF) << 32) | seed)) & KEY_MASK
    buckets = (hash_key(key, seed) >> 6) & 0xFFFF
    kept = ((mixed >> 22) << 6) | (mixed & 0x3F)
    return (kept << 16) | buckets


def bucket_of(stored, table):
    return (stored >> (8 * table)) & 0xFF


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

ROWS        = 256
STEP_LIMIT  = 32
STASH_SIZE  = 8
QUEUE_DEPTH = 2
EMPTY       = (0, 0)


class Lane:

    def __init__(self, seed, epoch=1):
        self.seed = seed
        self.epoch = epoch
        self.table = [[(EMPTY, EMPTY) for _ in range(ROWS)] for _ in range(2)]
        self.full = [[False] * ROWS for _ in range(2)]
        self.count_table = [0] * 128
        self.stash = []
        self.queue = []
        self.lfsr = 0xACE1

        # pipeline registers
        self.returning = {}
        self.lookup = None
        self.decided = None
        self.walk = None
        self.walk_execute = None
        self.count_read = None
        self.count_write = None
        self.count_written = None

        # statistics
        self.cycle_count = 0
        self.holding_cycles = 0
        self.retired = 0
        self.stash_overflows = 0
        self.steps = 0
        self.max_queue = 0

    def valid(self, slot):
        return slot[0] == self.epoch

    def busy(self):
        return any([self.lookup, self.decided, self.walk, self.walk_execute,
                    self.queue, self.count_read, self.count_write])

    def advance_lfsr(self):
        feedback = ((self.lfsr >> 0) ^ (self.lfsr >> 2) ^ (self.lfsr >> 3) ^ (self.lfsr >> 5)) & 1
        self.lfsr = (self.lfsr >> 1) | (feedback << 15)

    def other_full(self, slot, table):
        other = 1 - table
        return self.full[other][bucket_of(slot[1], other)]

    def cycle(self, offered):
        """Run one clock cycle; offered is a raw key or None. Returns True if taken."""
        write = None
        reads = {}
        next_walk = None
        next_walk_execute = None
        next_decided = None
        next_lookup = None
        push = None
        stash_push = None

        # Execute stage: placement or displacement, at most one per cycle
        execute = None
        if self.decided is not None and self.decided["kind"] == "place":
            execute = dict(self.decided, evict=False, steps=0)
        elif self.decided is not None and self.decided["kind"] == "full":
            if self.walk is None and self.walk_execute is None:
                execute = dict(self.decided, evict=True, steps=1)
            else:
                push = (self.decided["key"], self.decided["table"])
                assert self.lookup is None
        elif self.walk_execute is not None:
            execute = self.walk_execute
        assert not (self.walk_execute is not None and self.decided is not None)

        victim = None
        if execute is not None:
            bucket = list(execute["bucket"])
            replaced = bucket[execute["slot"]]
            bucket[execute["slot"]] = (self.epoch, execute["key"])
            write = (execute["table"], execute["row"], tuple(bucket))
            if execute["evict"]:
                victim = replaced[1]
                other = 1 - execute["table"]
                reads[other] = (bucket_of(victim, other), "walk")
                next_walk = dict(key=victim, table=other, row=bucket_of(victim, other),
                                 steps=execute["steps"])
                self.steps += 1

        # Walker start from the queue
        walker_free = self.walk is None and self.walk_execute is None
        if walker_free and execute is None and self.queue:
            key, table = self.queue.pop(0)
            row = bucket_of(key, table)
            reads[table] = (row, "walk")
            next_walk = dict(key=key, table=table, row=row, steps=0)

        # Lookup issue
        pending = len(self.queue) + (self.lookup is not None) + \
            (self.decided is not None and self.decided["kind"] == "full")
        taken = False
        if offered is not None and write is None and not reads and pending < QUEUE_DEPTH:
            stored = stored_form(offered, self.seed)
            hashed = hash_key(offered, self.seed)
            row0 = (hashed >> 6) & 0xFF
            row1 = (hashed >> 14) & 0xFF
            assert row0 == bucket_of(stored, 0) and row1 == bucket_of(stored, 1)
            reads[0] = (row0, "lookup")
            reads[1] = (row1, "lookup")
            next_lookup = dict(key=stored, group=offered >> 48, rows=(row0, row1))
            taken = True

        # Returning buckets with the bypass of this cycle's write
        current = {}
        for table, (row, data) in self.returning.items():
            if write is not None and write[0] == table and write[1] == row:
                current[table] = write[2]
            else:
                current[table] = data

        # Lookup decision
        assert not (self.lookup is not None and self.walk is not None)
        if self.lookup is not None:
            key = self.lookup["key"]
            hit = any(self.valid(slot) and slot[1] == key
                      for table in (0, 1) for slot in current[table])
            hit = hit or key in self.stash
            hit = hit or any(entry[0] == key for entry in self.queue)
            hit = hit or (self.walk is not None and self.walk["key"] == key)
            hit = hit or victim == key
            if hit:
                next_decided = dict(kind="hit")
            else:
                next_decided = self.choose(key, current)
                next_decided["group"] = self.lookup["group"]

        # Walker decision
        if self.walk is not None:
            table = self.walk["table"]
            bucket = current[table]
            empty = [index for index in (0, 1) if not self.valid(bucket[index])]
            if empty:
                next_walk_execute = dict(table=table, row=self.walk["row"], bucket=bucket,
                                         slot=empty[0], key=self.walk["key"], evict=False)
            elif self.walk["steps"] >= STEP_LIMIT:
                stash_push = self.walk["key"]
            else:
                open_slots = [index for index in (0, 1)
                              if not self.other_full(bucket[index], table)]
                slot = open_slots[0] if open_slots else self.lfsr & 1
                next_walk_execute = dict(table=table, row=self.walk["row"], bucket=bucket,
                                         slot=slot, key=self.walk["key"], evict=True,
                                         steps=self.walk["steps"] + 1)

        # Count increment: read, add, write two cycles later
        next_count_read = None
        if self.decided is not None and self.decided["kind"] != "hit":
            group = self.decided["group"]
            row = group >> 1
            conflict = self.count_write is not None and self.count_write[0] == row
            data = None if conflict else self.count_table[row]
            next_count_read = (row, group & 1, data)
        next_count_write = None
        if self.count_read is not None:
            row, half, data = self.count_read
            if self.count_write is not None and self.count_write[0] == row:
                data = self.count_write[1]
            elif self.count_written is not None and self.count_written[0] == row:
                data = self.count_written[1]
            assert data is not None
            counts = [data & 0xFFFFFFFF, data >> 32]
            counts[half] = (counts[half] + 1) & 0xFFFFFFFF
            next_count_write = (row, counts[0] | (counts[1] << 32))

        # Statistics
        self.cycle_count += 1
        if offered is not None or self.busy():
            self.holding_cycles += 1
        if self.decided is not None:
            self.retired += 1

        # Clock edge
        if write is not None:
            table, row, bucket = write
            assert table not in reads
            self.table[table][row] = bucket
            self.full[table][row] = self.valid(bucket[0]) and self.valid(bucket[1])
        if self.count_write is not None:
            self.count_table[self.count_write[0]] = self.count_write[1]
        self.returning = {table: (row, self.table[table][row]) for table, (row, _) in reads.items()}
        if push is not None:
            self.queue.append(push)
            assert len(self.queue) <= QUEUE_DEPTH
        self.max_queue = max(self.max_queue, len(self.queue))
        if stash_push is not None:
            if len(self.stash) < STASH_SIZE:
                self.stash.append(stash_push)
            else:
                self.stash_overflows += 1
        self.advance_lfsr()
        self.count_written = self.count_write
        self.count_write = next_count_write
        self.count_read = next_count_read
        self.decided = next_decided
        self.lookup = next_lookup
        self.walk = next_walk
        self.walk_execute = next_walk_execute
        return taken

    def choose(self, key, current):
        """Slot for a new key: T0 first, then T1, else a guided victim."""
        for table in (0, 1):
            for index in (0, 1):
                if not self.valid(current[table][index]):
                    return dict(kind="place", table=table, row=bucket_of(key, table),
                                bucket=current[table], slot=index, key=key)
        candidates = [(table, index) for table in (0, 1) for index in (0, 1)
                      if not self.other_full(current[table][index], table)]
        if candidates:
            table, index = candidates[0]
        else:
            table, index = (self.lfsr >> 1) & 1, self.lfsr & 1
        return dict(kind="full", table=table, row=bucket_of(key, table),
                    bucket=current[table], slot=index, key=key)

    def resident(self):
        keys = [slot[1] for table in self.table for bucket in table
                for slot in bucket if self.valid(slot)]
        return keys + list(self.stash)


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

def run(lane, keys):
    """Offer keys back to back until all are taken and the lane is idle."""
    position = 0
    start_cycle = lane.cycle_count
    start_holding = lane.holding_cycles
    while position < len(keys) or lane.busy():
        offered = keys[position] if position < len(keys) else None
        if lane.cycle(offered):
            position += 1
    return lane.holding_cycles - start_holding, lane.cycle_count - start_cycle


def new_key(generator, used):
    while True:
        key = generator.getrandbits(56)
        if key not in used:
            used.add(key)
            return key


def fill(lane, generator, used, target):
    while len(lane.resident()) < target:
        run(lane, [new_key(generator, used) for _ in range(target - len(lane.resident()))])


def check(lane, offered_keys):
    """Exact distinct counts per group and no key resident twice."""
    expected = [0] * 256
    for key in set(offered_keys):
        expected[key >> 48] += 1
    counts = []
    for row in lane.count_table:
        counts += [row & 0xFFFFFFFF, row >> 32]
    resident = lane.resident()
    return counts == expected and len(resident) == len(set(resident)) == len(set(offered_keys))


def repeat_figure(seed, pairs):
    generator = random.Random(seed)
    lane = Lane(generator.getrandbits(32))
    used = set()
    fill(lane, generator, used, int(0.75 * 1024))
    keys = [generator.choice(sorted(used)) for _ in range(pairs)]
    holding, _ = run(lane, keys)
    return pairs, holding, check(lane, list(used))


def mixed_figure(seed, low, high):
    generator = random.Random(seed)
    lane = Lane(generator.getrandbits(32))
    used = set()
    fill(lane, generator, used, int(low * 1024))
    resident = sorted(used)
    keys = []
    load = len(lane.resident())
    while load < int(high * 1024):
        if generator.random() < 0.5:
            keys.append(generator.choice(resident))
        else:
            keys.append(new_key(generator, used))
            load += 1
    steps_before = lane.steps
    holding, _ = run(lane, keys)
    inserts = load - int(low * 1024)
    return (len(keys), holding, check(lane, list(used)), lane.steps - steps_before,
            inserts, lane.stash_overflows, len(lane.stash), lane.max_queue)


def main():
    parser = argparse.ArgumentParser(description="cuckoo lane cycle model")
    parser.add_argument("--fills", type=int, default=200)
    parser.add_argument("--repeat-pairs", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    pairs, holding, correct = repeat_figure(arguments.seed, arguments.repeat_pairs)
    failures = 0 if correct else 1
    print(f"repeat  pairs {pairs:7d}  holding cycles {holding:7d}  "
          f"pairs per cycle {pairs / holding:.4f}")

    totals = [0] * 7
    for fill_index in range(arguments.fills):
        result = mixed_figure(arguments.seed * 1000 + fill_index, 0.72, 0.78)
        failures += 0 if result[2] else 1
        for index, value in enumerate(result[:2] + result[3:]):
            if index < 6:
                totals[index] += value
        totals[6] = max(totals[6], result[7])
    pairs, holding, steps, inserts, overflows, stashed, max_queue = totals
    print(f"mixed   pairs {pairs:7d}  holding cycles {holding:7d}  "
          f"pairs per cycle {pairs / holding:.4f}")
    print(f"mixed   fills {arguments.fills}  displacements per insert {steps / inserts:.3f}  "
          f"stashed keys {stashed}  stash overflows {overflows}  deepest queue {max_queue}")
    print(f"check   {'PASS' if failures == 0 else 'FAIL'} ({failures} runs with wrong counts)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
