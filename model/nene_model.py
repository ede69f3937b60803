# ============================================================================
# nene_model.py : function-level reference model of the tile
# ============================================================================

import random


# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

KEY_BITS = 56
KEY_MASK = (1 << KEY_BITS) - 1
PAIRS_PER_BEAT = 4
PARTITIONS = 16
LANES = 3
LANE_REGISTERS = 4
GROUPS = 256
PAGE_ENTRIES = 32
PAGE_BYTES = 256
BEAT_BYTES = 32
BEATS_PER_PAGE = PAGE_BYTES // BEAT_BYTES
BUCKETS = 256
SLOTS_PER_BUCKET = 2
STASH_ENTRIES = 8
EVICTION_STEP_LIMIT = 32
RESULT_BEATS = 32
COUNT_MASK = 0xFFFFFFFF

ERROR_WRITE_RESP = 1 << 0
ERROR_READ_RESP = 1 << 1
ERROR_REGION_FULL = 1 << 2
ERROR_STASH_FULL = 1 << 3
ERROR_COMMAND_BUSY = 1 << 4
ERROR_STREAM_KEEP = 1 << 5
ERROR_WRITE_BUSY = 1 << 6


# ----------------------------------------------------------------------------
# Key hash
# ----------------------------------------------------------------------------

HASH_MASK = [
    0x38a77129e99a33, 0xc792483f6652ba, 0x9c81b3b9e1cdbf, 0xabf28f733768b2,
    0x266839e83eb581, 0xb275257f64c315, 0xe3d3d52b6eaab1, 0x01553f4327d706,
    0x46a1ddf4d467d7, 0x66782918da7767, 0x4be4ccaa1a8312, 0x0ad57e73354c11,
    0xc34cb3b2cf84ff, 0x019acb11b8d915, 0x0c176fa1703a4e, 0x12fa5b0d43de46,
    0xf780291fd4b7db, 0xd51727a3eaee61, 0xa8c7fd849d6a49, 0xb18259d738131e,
    0xa28d96d8cdc69d, 0x4b6dd4ef2c61bb,
]

HASH_PARTITION_LSB = 0
HASH_LANE_LSB = 4
HASH_BUCKET0_LSB = 6
HASH_BUCKET1_LSB = 14


def seed_addend(seed):
    return (((seed & 0xFFFFFF) << 32) | (seed & 0xFFFFFFFF)) & KEY_MASK


def parity(word):
    return bin(word).count("1") & 1


def hash_key(key, seed):
    mixed = (key + seed_addend(seed)) & KEY_MASK
    result = 0
    for bit_index, mask in enumerate(HASH_MASK):
        result |= parity(mixed & mask) << bit_index
    return result


def hash_fields(key, seed):
    """Return (partition, lane, bucket0, bucket1) of a 56-bit key."""
    value = hash_key(key, seed)
    partition = (value >> HASH_PARTITION_LSB) & 0xF
    lane = (value >> HASH_LANE_LSB) & 0x3
    bucket0 = (value >> HASH_BUCKET0_LSB) & 0xFF
    bucket1 = (value >> HASH_BUCKET1_LSB) & 0xFF
    return partition, lane, bucket0, bucket1


def fold_lane(lane, bucket0, bucket1, lanes=LANES):
    """Return the lane that takes a pair of hash lane `lane`.

    With three lanes the dealer sends hash lane 3 to lane
    (bucket0 XOR bucket1) mod 3 and keeps lanes 0 to 2 as they are.
    """
    if lanes == 4 or lane != 3:
        return lane
    return (bucket0 ^ bucket1) % 3


def key_lane(key, seed, lanes=LANES):
    """Return the lane that holds a 56-bit key."""
    _, lane, bucket0, bucket1 = hash_fields(key, seed)
    return fold_lane(lane, bucket0, bucket1, lanes)


# ----------------------------------------------------------------------------
# Pairs and beats
# ----------------------------------------------------------------------------

def make_pair(group, value, reserved=0):
    return ((reserved & 0xFF) << 56) | ((group & 0xFF) << 48) | (value & ((1 << 48) - 1))


def pair_key(pair):
    return pair & KEY_MASK


def key_group(key):
    return (key >> 48) & 0xFF


def pack_beat(words, width=64):
    beat = 0
    for index, word in enumerate(words):
        beat |= (word & ((1 << width) - 1)) << (width * index)
    return beat


def unpack_beat(beat, count=PAIRS_PER_BEAT, width=64):
    return [(beat >> (width * index)) & ((1 << width) - 1) for index in range(count)]


def keep_state(keep, index):
    """Classify pair `index` of a beat by its tkeep byte group."""
    byte_group = (keep >> (8 * index)) & 0xFF
    if byte_group == 0xFF:
        return "present"
    if byte_group == 0x00:
        return "absent"
    return "mixed"


# ----------------------------------------------------------------------------
# Partition buffer layout
# ----------------------------------------------------------------------------

def entry_location(partition, page, entry):
    """Return (bank, row) of entry `entry` of physical page `page`."""
    bank_group = partition >> 3
    local_partition = partition & 0x7
    bank = 4 * bank_group + entry % 4
    row = (local_partition * 2 + page) * 8 + entry // 4
    return bank, row


# ----------------------------------------------------------------------------
# Partition phase
# ----------------------------------------------------------------------------

class SpillPage:
    def __init__(self, partition, index, pairs, written, address):
        self.partition = partition
        self.index = index
        self.pairs = pairs
        self.written = written
        self.address = address

    def beats(self):
        """Return the 8 (data, strobe) beats of the page burst."""
        result = []
        for beat_index in range(BEATS_PER_PAGE):
            data = 0
            strobe = 0
            for position in range(PAIRS_PER_BEAT):
                entry = PAIRS_PER_BEAT * beat_index + position
                if entry < len(self.pairs):
                    data |= pair_key(self.pairs[entry]) << (64 * position)
                    strobe |= 0xFF << (8 * position)
            result.append((data, strobe))
        return result


class PartitionResult:
    def __init__(self):
        self.pages = {partition: [] for partition in range(PARTITIONS)}
        self.part_count = [0] * PARTITIONS
        self.region_flags = 0
        self.error = 0
        self.accepted_pairs = 0

    def written_pages(self):
        return [page for partition in range(PARTITIONS)
                for page in self.pages[partition] if page.written]

    def partition_pairs(self, partition):
        """Pairs written for one partition, in memory order."""
        pairs = []
        for page in self.pages[partition]:
            if page.written:
                pairs.extend(pair_key(pair) for pair in page.pairs)
        return pairs


def partition_phase(beats, seed, spill_base, spill_stride):
    """Model one partition phase.

    beats is a list of (data, keep): data a 256-bit int with pair k in bits
    64k+63:64k, keep the 32-bit tkeep. Returns a PartitionResult with every
    page in spill order per partition, the PART_COUNT values, REGION_FLAGS
    and the ERROR bits that the phase sets.
    """
    result = PartitionResult()
    open_pages = {partition: [] for partition in range(PARTITIONS)}

    def close_page(partition):
        pairs = open_pages[partition]
        open_pages[partition] = []
        index = len(result.pages[partition])
        written = (index + 1) * PAGE_BYTES <= spill_stride
        address = spill_base + partition * spill_stride + index * PAGE_BYTES
        result.pages[partition].append(SpillPage(partition, index, pairs, written, address))
        if written:
            result.part_count[partition] += len(pairs)
        else:
            result.region_flags |= 1 << partition
            result.error |= ERROR_REGION_FULL

    for data, keep in beats:
        for index, pair in enumerate(unpack_beat(data)):
            state = keep_state(keep, index)
            if state == "mixed":
                result.error |= ERROR_STREAM_KEEP
            if state != "present":
                continue
            result.accepted_pairs += 1
            partition = hash_fields(pair_key(pair), seed)[0]
            open_pages[partition].append(pair_key(pair))
            if len(open_pages[partition]) == PAGE_ENTRIES:
                close_page(partition)

    # End-of-stream flush
    for partition in range(PARTITIONS):
        if open_pages[partition]:
            close_page(partition)

    return result


# ----------------------------------------------------------------------------
# Epochs
# ----------------------------------------------------------------------------

def next_epoch(epoch):
    """Return (new epoch, tables must be cleared first)."""
    if epoch == 255:
        return 1, True
    return epoch + 1, False


# ----------------------------------------------------------------------------
# Cuckoo lane
# ----------------------------------------------------------------------------

class CuckooLane:
    """Sequential model of one lane.

    Hits, new keys and counts are exact. Which key goes to the stash, and so
    when the stash fills, is an estimate: the hardware overlaps eviction
    steps with lookups, and its victim choice need not follow this order.
    Certain cases (more than 12 keys on one pair of buckets) overflow in
    every implementation.
    """

    def __init__(self, seed, victim_seed=1):
        self.seed = seed
        self.random = random.Random(victim_seed)
        self.tables = [[[(0, 0)] * SLOTS_PER_BUCKET for _ in range(BUCKETS)] for _ in range(2)]
        self.counts = [0] * GROUPS
        self.stash = []
        self.epoch = 0
        self.stash_overflow = False
        self.pairs = 0
        self.eviction_steps = 0
        self.stash_writes = 0

    # Table state

    def clear_tables(self):
        for table in self.tables:
            for bucket in range(BUCKETS):
                table[bucket] = [(0, 0)] * SLOTS_PER_BUCKET

    def clear_counts(self):
        self.counts = [0] * GROUPS

    def start_pass(self, epoch):
        self.epoch = epoch
        self.stash = []
        self.stash_overflow = False
        self.pairs = 0
        self.eviction_steps = 0
        self.stash_writes = 0

    def buckets(self, key):
        fields = hash_fields(key, self.seed)
        return fields[2], fields[3]

    def live(self, slot):
        return slot[1] == self.epoch

    def bucket_full(self, table, bucket):
        return all(self.live(slot) for slot in self.tables[table][bucket])

    def resident_keys(self):
        keys = set(self.stash)
        for table in self.tables:
            for bucket in table:
                keys.update(slot[0] for slot in bucket if self.live(slot))
        return keys

    # Lookup and insert

    def lookup(self, key):
        bucket_pair = self.buckets(key)
        for table in range(2):
            for slot in self.tables[table][bucket_pair[table]]:
                if self.live(slot) and slot[0] == key:
                    return True
        return key in self.stash

    def process(self, key):
        """Look up one key; insert it when new. Return True for a new key."""
        self.pairs += 1
        if self.lookup(key):
            return False
        self.counts[key_group(key)] = (self.counts[key_group(key)] + 1) & COUNT_MASK
        self.insert(key)
        return True

    def place_in_free_slot(self, key, table, bucket):
        slots = self.tables[table][bucket]
        for index, slot in enumerate(slots):
            if not self.live(slot):
                slots[index] = (key, self.epoch)
                return True
        return False

    def choose_victim(self, candidates):
        """Pick a (table, bucket, slot) whose key's other bucket is not full."""
        guided = []
        for table, bucket, index in candidates:
            victim = self.tables[table][bucket][index][0]
            other_table = 1 - table
            if not self.bucket_full(other_table, self.buckets(victim)[other_table]):
                guided.append((table, bucket, index))
        return self.random.choice(guided if guided else candidates)

    def insert(self, key):
        bucket0, bucket1 = self.buckets(key)
        if self.place_in_free_slot(key, 0, bucket0):
            return
        if self.place_in_free_slot(key, 1, bucket1):
            return

        # All four slots full
        candidates = [(0, bucket0, 0), (0, bucket0, 1), (1, bucket1, 0), (1, bucket1, 1)]
        table, bucket, index = self.choose_victim(candidates)
        victim = self.tables[table][bucket][index][0]
        self.tables[table][bucket][index] = (key, self.epoch)
        self.walk(victim, table)

    def walk(self, victim, from_table):
        for _ in range(EVICTION_STEP_LIMIT):
            self.eviction_steps += 1
            table = 1 - from_table
            bucket = self.buckets(victim)[table]
            if self.place_in_free_slot(victim, table, bucket):
                return
            candidates = [(table, bucket, index) for index in range(SLOTS_PER_BUCKET)]
            _, _, index = self.choose_victim(candidates)
            displaced = self.tables[table][bucket][index][0]
            self.tables[table][bucket][index] = (victim, self.epoch)
            victim = displaced
            from_table = table

        # Step limit reached
        if len(self.stash) < STASH_ENTRIES:
            self.stash.append(victim)
            self.stash_writes += 1
        else:
            self.stash_overflow = True


# ----------------------------------------------------------------------------
# Tile: aggregate passes, write-back and registers
# ----------------------------------------------------------------------------

class Tile:
    """Aggregate-phase state of the tile from a core reset on."""

    def __init__(self, seed, lanes=LANES):
        if lanes not in (3, 4):
            raise ValueError("the tile has 3 or 4 lanes, not %d" % lanes)
        self.seed = seed
        self.lane_count = lanes
        self.lanes = [CuckooLane(seed, victim_seed=lane + 1) for lane in range(lanes)]
        self.epoch = 0
        self.stash_flags = 0
        self.error = 0
        self.lane_pairs = [0] * LANE_REGISTERS
        self.table_clears = 0

    def run_pass(self, keys, partition=0):
        """Run one pass over 56-bit keys. Return True when a stash overflowed."""
        self.epoch, clear = next_epoch(self.epoch)
        if clear:
            self.table_clears += 1
            for lane in self.lanes:
                lane.clear_tables()
        for lane in self.lanes:
            lane.start_pass(self.epoch)

        for key in keys:
            lane_index = key_lane(key & KEY_MASK, self.seed, self.lane_count)
            self.lanes[lane_index].process(key & KEY_MASK)

        # Registers of an absent lane read 0
        self.lane_pairs = [lane.pairs for lane in self.lanes]
        self.lane_pairs += [0] * (LANE_REGISTERS - len(self.lane_pairs))
        overflow = any(lane.stash_overflow for lane in self.lanes)
        if overflow:
            self.stash_flags |= 1 << partition
            self.error |= ERROR_STASH_FULL
        return overflow

    def group_counts(self):
        totals = [0] * GROUPS
        for lane in self.lanes:
            for group in range(GROUPS):
                totals[group] = (totals[group] + lane.counts[group]) & COUNT_MASK
        return totals

    def write_back(self):
        """Return the 32 result beats and zero the count tables."""
        beats = result_beats(self.group_counts())
        for lane in self.lanes:
            lane.clear_counts()
        return beats


def result_beats(counts):
    """Pack 256 group counts into the 32 beats of the 1 KB result."""
    beats = []
    for beat_index in range(RESULT_BEATS):
        words = [counts[8 * beat_index + position] & COUNT_MASK for position in range(8)]
        beats.append(pack_beat(words, width=32))
    return beats


def distinct_counts(keys):
    """Exact COUNT(DISTINCT value) per group of a set of 56-bit keys."""
    counts = [0] * GROUPS
    for key in set(key & KEY_MASK for key in keys):
        counts[key_group(key)] += 1
    return counts


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ACCESS_RO = 0
ACCESS_RW = 1
ACCESS_RW1C = 2
ACCESS_WO = 3

ID_VALUE = 0x4E454E45


def register_map():
    """Return (address, name, access, reset value, read-back mask) in address order.

    Every lane register is listed, since those of an absent lane read 0.
    """
    registers = [
        (0x0000, "ID", ACCESS_RO, ID_VALUE, 0),
        (0x0004, "CTRL", ACCESS_WO, 0, 0),
        (0x0008, "STATUS", ACCESS_RO, 0, 0),
        (0x000C, "ERROR", ACCESS_RW1C, 0, 0),
        (0x0010, "SPILL_BASE_LO", ACCESS_RW, 0, 0xFFFFFF00),
        (0x0014, "SPILL_BASE_HI", ACCESS_RW, 0, 0x000000FF),
        (0x0018, "SPILL_STRIDE", ACCESS_RW, 0, 0xFFFFFF00),
        (0x0020, "AGG_BASE_LO", ACCESS_RW, 0, 0xFFFFFF00),
        (0x0024, "AGG_BASE_HI", ACCESS_RW, 0, 0x000000FF),
        (0x0028, "AGG_COUNT", ACCESS_RW, 0, 0x00FFFFFF),
        (0x002C, "AGG_PARTITION", ACCESS_RW, 0, 0x0000000F),
        (0x0030, "RESULT_BASE_LO", ACCESS_RW, 0, 0xFFFFFF00),
        (0x0034, "RESULT_BASE_HI", ACCESS_RW, 0, 0x000000FF),
        (0x0038, "HASH_SEED", ACCESS_RW, 0, 0xFFFFFFFF),
        (0x0040, "REGION_FLAGS", ACCESS_RW1C, 0, 0),
        (0x0044, "STASH_FLAGS", ACCESS_RW1C, 0, 0),
    ]
    for partition in range(PARTITIONS):
        registers.append((0x0080 + 4 * partition, "PART_COUNT%d" % partition, ACCESS_RO, 0, 0))
    for lane in range(LANE_REGISTERS):
        registers.append((0x00C0 + 8 * lane, "LANE_PAIRS%d" % lane, ACCESS_RO, 0, 0))
        registers.append((0x00C4 + 8 * lane, "LANE_BUSY%d" % lane, ACCESS_RO, 0, 0))
    return registers


# ----------------------------------------------------------------------------
# Writes refused while busy (release 1.4.1)
# ----------------------------------------------------------------------------

# What STATUS shows: a pass includes its clear at an epoch wrap, and the
# table clear after a core reset is a phase of its own
PHASE_IDLE = "idle"
PHASE_PARTITION = "partition"
PHASE_PASS = "pass"
PHASE_WRITEBACK = "writeback"
PHASE_RESET_CLEAR = "reset_clear"
PHASES = (PHASE_IDLE, PHASE_PARTITION, PHASE_PASS, PHASE_WRITEBACK, PHASE_RESET_CLEAR)

# Each register is refused only in the phases that read it
REFUSED_PHASES = {
    "SPILL_BASE_LO": (PHASE_PARTITION,),
    "SPILL_BASE_HI": (PHASE_PARTITION,),
    "SPILL_STRIDE": (PHASE_PARTITION,),
    "AGG_PARTITION": (PHASE_PASS,),
    "HASH_SEED": (PHASE_PARTITION, PHASE_PASS),
}


def write_refused(name, phase):
    """Return True when a write to register `name` in `phase` is ignored."""
    if phase not in PHASES:
        raise ValueError("unknown phase %s" % phase)
    return phase in REFUSED_PHASES.get(name, ())


class RegisterFile:
    """Read-write registers and ERROR as software sees them."""

    def __init__(self):
        self.registers = {address: (name, access, reset, mask)
                          for address, name, access, reset, mask in register_map()}
        self.values = {address: reset for address, (_, _, reset, _) in self.registers.items()}
        self.error = 0

    def name(self, address):
        return self.registers[address & 0xFFFC][0]

    def write(self, address, data, phase, events=0):
        """One register write in `phase`, with the error events of the same
        cycle. Return True when the write was refused."""
        address &= 0xFFFC
        set_bits = events
        clear_bits = 0
        refused = False
        if address in self.registers:
            name, access, _, mask = self.registers[address]
            if write_refused(name, phase):
                refused = True
                set_bits |= ERROR_WRITE_BUSY
            elif access == ACCESS_RW:
                self.values[address] = data & mask
            elif name == "ERROR":
                clear_bits = data
        # An event in the cycle of a clear wins
        self.error = ((self.error & ~clear_bits) | set_bits) & 0x7F
        return refused

    def read(self, address):
        address &= 0xFFFC
        if address not in self.registers:
            return 0
        if self.registers[address][0] == "ERROR":
            return self.error
        return self.values[address]

    def status_error(self):
        return self.error != 0
