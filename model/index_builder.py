# Hawarden-EBC index builder

import collections
import math
import random

import ebc_model as model


# Seed products of the eight multipliers {1, key[11:9]}
PRODUCTS = {multiplier: [model.field_product(seed, multiplier) for seed in range(model.BUCKETS)]
            for multiplier in range(8, 16)}


class BuildError(Exception):
    pass


class Index:
    def __init__(self, partition):
        self.partition = partition
        self.seeds = [0] * model.GROUPS
        self.hash = [0] * model.BUCKETS
        self.banks = [[None] * model.BANK_ROWS for _ in range(model.BANKS)]
        self.places = {}
        self.seed_rows = range(model.GROUPS)
        self.hash_rows = range(model.BUCKETS)
        self.words = 0


def place_keys(keys, rng, seed_choices=range(model.BUCKETS), budget=300, attempts=3, fixed=False):
    """Pick a seed for each group so that no bucket holds more than two keys.

    Groups are placed largest first, each on the feasible seed whose buckets
    hold the fewest keys, with backtracking over the six best seeds of each
    group. A search that runs out of budget starts again with another order
    of tied seeds. Returns the 64 seeds, or None when the keys are not placed.
    With fixed set, every seed is 0 and nothing is searched.
    """
    if fixed:
        counts = collections.Counter(key & 0x1FF for key in keys)
        return [0] * model.GROUPS if max(counts.values(), default=0) <= 2 else None

    # Collect each group's keys as low bits and multiplier, with their multiplicity
    groups = collections.defaultdict(collections.Counter)
    for key in keys:
        groups[model.group_of(key)][key & 0x1FF, model.multiplier_of(key)] += 1
    for folds in groups.values():
        if max(folds.values()) > 2:
            return None
    order = sorted(groups, key=lambda group: (-sum(groups[group].values()), group))
    items = [list(groups[group].items()) for group in order]
    choices = list(seed_choices)

    def bucket(low, multiplier, seed):
        return low ^ PRODUCTS[multiplier][seed]

    def candidates(position, occupancy):
        ranked = []
        shuffled = choices[:]
        rng.shuffle(shuffled)
        for seed in shuffled:
            # Keys of one group can meet each other under a seed, so count them as they land
            load = 0
            landed = {}
            for (low, multiplier), count in items[position]:
                place = bucket(low, multiplier, seed)
                landed[place] = landed.get(place, 0) + count
                filled = occupancy[place] + landed[place]
                if filled > 2:
                    break
                load += filled * count
            else:
                ranked.append((load, seed))
        ranked.sort(key=lambda pair: pair[0])
        return [seed for _, seed in ranked[:6]]

    def search(position, occupancy, chosen, visits):
        if position == len(order):
            return True
        visits[0] += 1
        if visits[0] > budget:
            return False
        for seed in candidates(position, occupancy):
            for (low, multiplier), count in items[position]:
                occupancy[bucket(low, multiplier, seed)] += count
            chosen[position] = seed
            if search(position + 1, occupancy, chosen, visits):
                return True
            for (low, multiplier), count in items[position]:
                occupancy[bucket(low, multiplier, seed)] -= count
            if visits[0] > budget:
                return False
        return False

    for _ in range(attempts):
        chosen = [None] * len(order)
        if search(0, [0] * model.BUCKETS, chosen, [0]):
            seeds = [0] * model.GROUPS
            for position, group in enumerate(order):
                seeds[group] = chosen[position]
            return seeds
    return None


def build(partition, lists, seed=1, seed_choices=range(model.BUCKETS), hash_rows=None,
          spare_seeds=None):
    """Build one partition's index from a map of key to local edge IDs."""
    index = Index(partition)
    rng = random.Random(seed)
    keys = sorted(lists)

    # Choose the seeds
    seeds = place_keys(keys, rng, seed_choices)
    if seeds is None:
        raise BuildError("partition %d: %d keys cannot be placed" % (partition, len(keys)))
    groups = {model.group_of(key) for key in keys}
    for group in range(model.GROUPS):
        if group not in groups and spare_seeds is not None:
            seeds[group] = spare_seeds(group)
    index.seeds = seeds

    # Lay out the lists word by word across the banks
    pointer = 0
    for key in keys:
        ids = sorted(lists[key])
        if not ids:
            raise BuildError("key %05x has an empty list" % key)
        words = math.ceil(len(ids) / model.IDS_PER_WORD)
        if words > model.MAX_LIST_WORDS:
            raise BuildError("key %05x has %d IDs, above %d" % (
                key, len(ids), model.MAX_LIST_WORDS * model.IDS_PER_WORD))
        if pointer + words > model.LIST_WORDS:
            raise BuildError("partition %d: lists need more than %d words" % (
                partition, model.LIST_WORDS))
        for word in range(words):
            bank, row = model.list_location(pointer, word)
            chunk = ids[word * model.IDS_PER_WORD:(word + 1) * model.IDS_PER_WORD]
            index.banks[bank][row] = model.pack_list_word(chunk)
        index.places[key] = (pointer, words)
        pointer += words
    index.words = pointer

    # Fill the buckets, way 0 first
    for key in keys:
        bucket = model.bucket_of(key, seeds)
        entry = model.pack_way(key, *index.places[key])
        if not index.hash[bucket] & 1:
            index.hash[bucket] |= entry
        elif not (index.hash[bucket] >> 32) & 1:
            index.hash[bucket] |= entry << 32
        else:
            raise BuildError("bucket %d overflows" % bucket)

    # Write only the hash rows in use when asked to
    if hash_rows is not None:
        used = [model.bucket_of(key, seeds) for key in keys]
        if used and (min(used) < hash_rows.start or max(used) >= hash_rows.stop):
            raise BuildError("buckets fall outside hash rows %s" % hash_rows)
        index.hash_rows = hash_rows
    return index


# DMA records

def record(partition, memory, row, data):
    beats = [(model.pack_header(partition, memory, row, len(data)), False)]
    beats.extend((word, False) for word in data)
    beats[-1] = (beats[-1][0], True)
    return beats


def records(index):
    beats = []
    part = index.partition
    beats += record(part, model.MEM_SEED, index.seed_rows.start,
                    [index.seeds[row] for row in index.seed_rows])
    beats += record(part, model.MEM_HASH, index.hash_rows.start,
                    [index.hash[row] for row in index.hash_rows])
    for bank in range(model.BANKS):
        rows = [row for row in range(model.BANK_ROWS) if index.banks[bank][row] is not None]
        if not rows:
            continue
        data = [index.banks[bank][row] or 0 for row in range(rows[-1] + 1)]
        beats += record(part, 1 + bank, 0, data)
    return beats


def null_record():
    return [(model.pack_header(0, 0, 0, 0), True)]


def dma_stream(indexes):
    # Open the load session with a null record, and put one between partitions too
    beats = null_record()
    for position, index in enumerate(indexes):
        if position:
            beats += null_record()
        beats += records(index)
    return beats


# Verifier

def verify(beats, lists_by_partition, edges=None, probes=()):
    """Load the DMA beats into the model and probe every key.

    Returns a list of faults: a key that misses, a list that differs, a load
    error, or an extra key in probes that hits although it is in no list.
    """
    block = model.Block(edges)
    block.load(beats)
    faults = []
    if block.loader.error:
        faults.append("load error")
    for part, lists in enumerate(lists_by_partition):
        partition = block.partitions[part]
        for key in sorted(set(lists) | set(probes)):
            try:
                found = partition.lookup(key)
            except model.UnwrittenMemory as error:
                faults.append("partition %d: %s" % (part, error))
                continue
            expected = sorted(lists.get(key, ()))
            found = sorted(edge for ids in found[1] for edge in ids) if found else []
            if found != expected:
                faults.append("partition %d key %05x: list %s, expected %s" % (
                    part, key, found[:8], expected[:8]))
    return faults
