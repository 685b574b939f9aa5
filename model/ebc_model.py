# Hawarden-EBC reference model

import collections
import os
import re

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFINES = os.path.join(REPO, "rtl", "ebc_defines.vh")

PARTITIONS = 4
BUCKETS = 512
GROUPS = 64
BANKS = 4
BANK_ROWS = 512
LIST_WORDS = BANKS * BANK_ROWS
IDS_PER_WORD = 6
MAX_LIST_WORDS = 256
CONTEXTS = 8
SET_PORTS = 2
INPUT_KEYS = 8
TOP_BUFFER = 2

MEM_HASH = 0
MEM_SEED = 5
MEM_ROWS = {0: 512, 1: 512, 2: 512, 3: 512, 4: 512, 5: 64}

MARKS_ONLY = 1 << 29
FRAME_START = 1 << 30
FRAME_END = 1 << 31


def read_edges(path=DEFINES):
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*`define\s+EBC_EDGES\s+(\d+)\b", line)
            if match:
                return int(match.group(1))
    raise ValueError("no `define EBC_EDGES in " + path)


# Key fields

def group_of(key):
    return key >> 12


def tag_of(key):
    return key >> 9


FIELD_POLYNOMIAL = 0x211


def field_product(seed, multiplier):
    """Product of two polynomials over GF(2), reduced modulo x^9 + x^4 + 1."""
    product = 0
    for bit in range(multiplier.bit_length()):
        if multiplier >> bit & 1:
            product ^= seed << bit
    for bit in range(product.bit_length() - 1, 8, -1):
        if product >> bit & 1:
            product ^= FIELD_POLYNOMIAL << (bit - 9)
    return product


def multiplier_of(key):
    return 8 | ((key >> 9) & 7)


def fold(key, seed):
    return (key & 0x1FF) ^ field_product(seed, multiplier_of(key))


def bucket_of(key, seeds):
    return fold(key, seeds[group_of(key)])


def key_from(bucket, tag, seed):
    return (tag << 9) | (bucket ^ field_product(seed, 8 | (tag & 7)))


def key_of(x, y, z):
    return x | (y << 6) | (z << 12)


# Memory word formats

def pack_way(key, pointer, words):
    assert 0 <= pointer < LIST_WORDS and 1 <= words <= MAX_LIST_WORDS
    return 1 | (tag_of(key) << 1) | (pointer << 10) | ((words - 1) << 21)


def unpack_way(way):
    valid = way & 1
    tag = (way >> 1) & 0x1FF
    pointer = (way >> 10) & 0x7FF
    words = ((way >> 21) & 0xFF) + 1
    return valid, tag, pointer, words


def pack_list_word(ids):
    assert 1 <= len(ids) <= IDS_PER_WORD
    word = len(ids) << 60
    for slot, edge in enumerate(ids):
        assert 0 <= edge < 1024
        word |= edge << (10 * slot)
    return word


def unpack_list_word(word):
    count = min((word >> 60) & 7, IDS_PER_WORD)
    return [(word >> (10 * slot)) & 0x3FF for slot in range(count)]


def list_location(pointer, index):
    place = pointer + index
    return place % BANKS, (place // BANKS) % BANK_ROWS


def pack_header(partition, memory, row, count):
    return (partition & 3) | ((memory & 7) << 4) | ((row & 0x1FF) << 8) | ((count & 0x3FF) << 18)


def vox_beat(key=0, start=False, end=False, marks_only=False):
    beat = key & 0x3FFFF
    if marks_only:
        beat |= MARKS_ONLY
    if start:
        beat |= FRAME_START
    if end:
        beat |= FRAME_END
    return beat


class UnwrittenMemory(Exception):
    pass


# One partition

class Partition:
    def __init__(self, edges):
        self.edges = edges
        self.hash = [None] * BUCKETS
        self.banks = [[None] * BANK_ROWS for _ in range(BANKS)]
        self.seeds = [0] * GROUPS
        self.vector = 0

    def reset(self):
        self.seeds = [0] * GROUPS
        self.vector = 0

    def write(self, memory, row, data):
        if memory == MEM_HASH:
            self.hash[row] = data
        elif memory == MEM_SEED:
            self.seeds[row] = data & 0x1FF
        else:
            self.banks[memory - 1][row] = data

    def probe(self, key):
        bucket = bucket_of(key, self.seeds)
        entry = self.hash[bucket]
        if entry is None:
            raise UnwrittenMemory("key %05x reads unwritten bucket %d" % (key, bucket))
        for way in (entry & 0xFFFFFFFF, entry >> 32):
            valid, tag, pointer, words = unpack_way(way)
            if valid and tag == tag_of(key):
                return pointer, words
        return None

    def list_words(self, pointer, words):
        result = []
        for index in range(words):
            bank, row = list_location(pointer, index)
            word = self.banks[bank][row]
            if word is None:
                raise UnwrittenMemory("list %d reads unwritten bank %d row %d" % (pointer, bank, row))
            result.append(unpack_list_word(word))
        return result

    def lookup(self, key):
        found = self.probe(key)
        if found is None:
            return None
        return found[0], self.list_words(*found)

    def apply(self, key):
        found = self.lookup(key)
        if found is None:
            return None
        for ids in found[1]:
            for edge in ids:
                if edge < self.edges:
                    self.vector |= 1 << edge
        return found

    def read_word(self, index):
        word = (self.vector >> (64 * index)) & ((1 << 64) - 1)
        self.vector &= ~(((1 << 64) - 1) << (64 * index))
        return word


# DMA loader

def is_null_record(data, last):
    return last and (data >> 18) & 0x3FF == 0


class Loader:
    RESYNC, DROP, HEADER, DATA = range(4)

    def __init__(self):
        self.state = self.RESYNC
        self.error = False

    def resync(self):
        self.state = self.RESYNC

    def beat(self, data, last, partitions):
        # A session must open with a null record, anything else is lost
        if self.state == self.RESYNC:
            if not is_null_record(data, last):
                self.error = True
                self.state = self.HEADER if last else self.DROP
                return
            self.state = self.HEADER
            return

        if self.state == self.DROP:
            if last:
                self.state = self.HEADER
            return

        if self.state == self.HEADER:
            partition = data & 3
            memory = (data >> 4) & 7
            row = (data >> 8) & 0x1FF
            count = (data >> 18) & 0x3FF
            if is_null_record(data, last):
                return
            if last:
                self.error = True
                return
            if memory not in MEM_ROWS or count == 0 or row + count > MEM_ROWS[memory]:
                self.error = True
                self.state = self.DROP
                return
            self.target = (partitions[partition], memory, row, count)
            self.index = 0
            self.state = self.DATA
            return

        # Write data beats; an early dma_last beat is not written
        partition, memory, row, count = self.target
        if last and self.index < count - 1:
            self.error = True
            self.state = self.HEADER
            return
        partition.write(memory, row + self.index, data)
        self.index += 1
        if self.index == count:
            if last:
                self.state = self.HEADER
            else:
                self.error = True
                self.state = self.DROP


# Whole block

class Block:
    def __init__(self, edges=None):
        self.edges = read_edges() if edges is None else edges
        self.words = self.edges // 64
        self.partitions = [Partition(self.edges) for _ in range(PARTITIONS)]
        self.loader = Loader()
        self.reset()

    def reset(self):
        for partition in self.partitions:
            partition.reset()
        self.loader.resync()
        self.loader.error = False
        self.frame_open = False
        self.proto_error = False
        self.frames = 0
        self.voxels = 0
        self.hits = 0
        self.proto_beats = 0
        self.frame_log = []

    def load(self, beats):
        self.loader.resync()
        for data, last in beats:
            self.loader.beat(data, last, self.partitions)

    def drain(self):
        beats = []
        for partition in self.partitions:
            for index in range(self.words):
                beats.append([partition.read_word(index), False])
        beats[-1][1] = True
        self.frames += 1
        return [tuple(beat) for beat in beats]

    def voxel(self, beat):
        start = bool(beat & FRAME_START)
        end = bool(beat & FRAME_END)
        has_key = not beat & MARKS_ONLY
        key = beat & 0x3FFFF
        error = False
        readout = []

        # Open frame
        if start:
            if self.frame_open:
                error = True
            else:
                self.frame_open = True
                self.frame_log.append([])

        # Probe key in every partition
        if has_key:
            if self.frame_open:
                self.voxels += 1
                lists = [partition.apply(key) for partition in self.partitions]
                self.hits += sum(found is not None for found in lists)
                self.frame_log[-1].append((key, lists))
            else:
                error = True

        # Close frame and drain
        if end:
            if self.frame_open:
                self.frame_open = False
                readout = self.drain()
            else:
                error = True

        if error:
            self.proto_error = True
            self.proto_beats += 1
        return readout

    def run(self, beats):
        readout = []
        for beat in beats:
            readout.extend(self.voxel(beat))
        return readout


# Cycle estimate of list fetch and set ports

class PartitionTiming:
    def __init__(self):
        self.queue = collections.deque()
        self.sram = None
        self.probe = None
        self.contexts = []
        self.groups = [collections.deque() for _ in range(4)]
        self.credit = False
        self.last_set = {}

    def busy(self):
        return bool(self.queue or self.sram is not None or self.probe is not None
                    or self.contexts or any(self.groups))

    def arbitrate(self, context, edge, taken):
        for index in sorted(context["pending"]):
            bank = (context["pointer"] + index) % BANKS
            if bank in taken:
                continue
            taken.add(bank)
            context["pending"].discard(index)
            for edge_id in context["words"][index]:
                self.groups[edge_id & 3].append((edge + 4, context["voxel"]))

    def step(self, edge):
        # Set two IDs a group
        for group in self.groups:
            for _ in range(SET_PORTS):
                if group and group[0][0] <= edge:
                    _, voxel = group.popleft()
                    self.last_set[voxel] = edge

        # Arbitrate banks, oldest context first
        taken = set()
        for context in self.contexts:
            self.arbitrate(context, edge, taken)

        # Compare tag and allocate a context
        # A context freed at this edge is reused from the next one, and a new
        # context joins this edge's arbitration after the older ones.
        if self.probe is not None:
            voxel, found = self.probe
            if found is None:
                self.probe = None
            elif len(self.contexts) < CONTEXTS:
                pointer, words = found
                context = {"voxel": voxel, "pointer": pointer, "words": words,
                           "pending": set(range(len(words)))}
                self.contexts.append(context)
                self.probe = None
                self.arbitrate(context, edge, taken)
        self.contexts = [context for context in self.contexts if context["pending"]]

        # Advance probe pipeline and input queue
        if self.probe is None and self.sram is not None:
            self.probe = self.sram
            self.sram = None
        self.credit = False
        if self.sram is None and self.queue and self.queue[0][0] < edge:
            self.sram = self.queue.popleft()[1:]
            self.credit = True


def estimate(frames, words_per_partition, limit=1_000_000):
    """Estimate each frame's cycles and each voxel's latency.

    frames is a list of frames, each a list of voxels, each voxel a list of
    four per-partition entries: None for a miss or (pointer, [ids of each
    word]). The voxel port is driven every cycle and blk_ready is held high.
    Returns a list of (frame_cycles, [latency of each voxel]).
    """
    results = []
    for voxels in frames:
        parts = [PartitionTiming() for _ in range(PARTITIONS)]
        credits = [INPUT_KEYS] * PARTITIONS
        buffer = collections.deque()
        accepted = []
        issued = 0
        edge = 0
        first_accept = None
        end_accept = None
        done_edge = None

        while done_edge is None:
            if edge > limit:
                raise RuntimeError("estimate did not finish")

            # Return credits pulsed at the previous edge
            for index, part in enumerate(parts):
                if part.credit:
                    credits[index] += 1
                part.step(edge)

            # Issue the oldest buffered key to all four partitions
            if buffer and buffer[0][0] < edge and all(credits):
                _, voxel = buffer.popleft()
                for index, part in enumerate(parts):
                    credits[index] -= 1
                    part.queue.append((edge, voxel, voxels[voxel][index]))
                issued += 1

            # Accept the next voxel beat
            if len(accepted) < max(len(voxels), 1) and len(buffer) < TOP_BUFFER:
                if first_accept is None:
                    first_accept = edge
                if voxels:
                    buffer.append((edge, len(accepted)))
                accepted.append(edge)
                if len(accepted) == max(len(voxels), 1):
                    end_accept = edge

            # Frame done once the last key has left every pipeline
            if end_accept is not None and issued == len(voxels) and not any(
                    part.busy() for part in parts):
                done_edge = max(edge + 1, end_accept + 4)
            edge += 1

        present = done_edge + 4
        cycles = present + PARTITIONS * words_per_partition - first_accept
        latencies = []
        for voxel in range(len(voxels)):
            sets = [part.last_set[voxel] for part in parts if voxel in part.last_set]
            latencies.append(max(sets) - accepted[voxel] if sets else None)
        results.append((cycles, latencies))
    return results


def in_scope(found):
    """True when a list is inside the latency scope: at most four words, ten IDs a group."""
    if found is None:
        return True
    _, words = found
    groups = [0] * 4
    for ids in words:
        for edge in ids:
            groups[edge & 3] += 1
    return len(words) <= BANKS and max(groups) <= 5 * SET_PORTS
