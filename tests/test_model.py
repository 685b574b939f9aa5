# Reference model and index builder tests

import collections
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import ebc_model as model  # noqa: E402
import index_builder as builder  # noqa: E402
import roadmap  # noqa: E402

EDGES = 1024


def small_lists(seed=7, keys=40):
    rng = random.Random(seed)
    lists = []
    for _ in range(model.PARTITIONS):
        part = {}
        while len(part) < keys:
            key = rng.randrange(1 << 18)
            part[key] = sorted(rng.sample(range(EDGES), rng.randint(1, 30)))
        lists.append(part)
    return lists


def built(lists):
    indexes = [builder.build(part, lists[part], seed=part) for part in range(model.PARTITIONS)]
    return builder.dma_stream(indexes)


# Sizes and formats

def test_edges_from_defines(tmp_path):
    print("reading EDGES from the RTL defines")
    assert model.read_edges() % 64 == 0
    bad = tmp_path / "defines.vh"
    bad.write_text("`define EBC_EDGE 1024\n")
    with pytest.raises(ValueError):
        model.read_edges(str(bad))


def test_way_and_word_formats():
    key = model.key_of(5, 17, 40)
    assert model.unpack_way(model.pack_way(key, 2047, 16)) == (1, key >> 9, 2047, 16)
    assert model.unpack_way(model.pack_way(key, 5, 256)) == (1, key >> 9, 5, 256)
    assert model.pack_way(key, 0, 256) >> 29 == 0
    assert model.unpack_list_word(model.pack_list_word([1, 2, 1023])) == [1, 2, 1023]
    assert model.unpack_list_word(7 << 60) == [0] * 6
    assert model.list_location(2046, 3) == (1, 0)


# Builder and verifier

def test_builder_places_and_verifies():
    print("building four partitions of 40 keys")
    lists = small_lists()
    assert builder.verify(built(lists), lists, EDGES) == []


def test_verifier_rejects_corrupted_table():
    print("corrupting one tag and one list word")
    lists = small_lists()
    beats = built(lists)
    headers = [position for position, (data, last) in enumerate(beats[1:], 1)
               if beats[position - 1][1] and (data >> 4) & 7 == model.MEM_HASH]
    corrupt = list(beats)
    for position in range(headers[0] + 1, headers[0] + 513):
        data, last = corrupt[position]
        if data & 1:
            corrupt[position] = (data ^ (1 << 1), last)
            break
    faults = builder.verify(corrupt, lists, EDGES)
    assert len(faults) == 1 and "list []" in faults[0]

    bank = headers[0] + 513
    data, last = corrupt[bank + 1]
    corrupt[bank + 1] = (data ^ 1, last)
    assert len(builder.verify(corrupt, lists, EDGES)) == 2


def test_fixed_fold_and_group_limits():
    stacked = [model.key_of(3, 4, z) for z in range(3)]
    assert builder.place_keys(stacked, random.Random(1), fixed=True) is None
    assert builder.place_keys(stacked, random.Random(1)) is not None
    column = [model.key_of(3, y, 9) for y in (4, 12, 20)]
    assert builder.place_keys(column, random.Random(1)) is not None
    assert builder.place_keys(column * 3, random.Random(1)) is None


def test_builder_refuses_long_lists():
    with pytest.raises(builder.BuildError):
        builder.build(0, {5: list(range(256 * 6 + 1))})


@pytest.mark.parametrize("ids", [120, 1024])
def test_long_lists_are_placed(ids):
    # A voxel near the arm's base blocks 120 edges (20 words); all 1,024 take 171 words
    print("building a list of %d IDs" % ids)
    lists = [{0x01234: list(range(ids)), 0x01235: [7, 9]}, {}, {}, {}]
    index = builder.build(0, lists[0])
    assert index.places[0x01234][1] == -(-ids // 6)
    beats = builder.dma_stream([index] + [builder.build(part, {}) for part in (1, 2, 3)])
    assert builder.verify(beats, lists, EDGES) == []


# Seeded fold

def test_field_polynomial_is_primitive():
    power = 1
    for exponent in range(1, 512):
        power = model.field_product(power, 2)
        assert power != 1 or exponent == 511
    assert power == 1


def test_keys_sharing_low_bits_are_placed():
    # Keys 8 voxels apart in x agree in bits 8:0 and differ only in bits 11:9
    print("placing keys 0x00000, 0x00200 and 0x00400")
    keys = [0x00000, 0x00200, 0x00400]
    lists = [{key: [position] for position, key in enumerate(keys)}, {}, {}, {}]
    index = builder.build(0, lists[0])
    assert len({model.bucket_of(key, index.seeds) for key in keys}) >= 2
    beats = builder.dma_stream([index] + [builder.build(part, {}) for part in (1, 2, 3)])
    assert builder.verify(beats, lists, EDGES) == []


def test_two_keys_of_a_group_share_at_most_one_seed():
    print("pairs of one group against all 512 seeds")
    rng = random.Random(11)
    pairs = [(0x00000, 0x00200), (0x00000, 0x00E00), (0x3F1FF, 0x3FFFF)]
    pairs += [tuple(rng.sample(range(1 << 12), 2)) for _ in range(40)]
    for first, second in pairs:
        shared = [seed for seed in range(512)
                  if model.fold(first, seed) == model.fold(second, seed)]
        assert len(shared) <= 1, (hex(first), hex(second), shared)


@pytest.mark.parametrize("count", [200, 400])
def test_placed_seeds_keep_two_keys_a_bucket(count):
    # Keys of one seed group that differ in bits 11:9 can meet each other, not only earlier groups
    print("placing %d clustered keys and checking every bucket" % count)
    rng = random.Random(count)
    keys = rng.sample([model.key_of(x, y, z) for x in range(32) for y in range(32) for z in range(8)],
                      count)
    seeds = builder.place_keys(keys, random.Random(1))
    assert seeds is not None
    filled = collections.Counter(model.bucket_of(key, seeds) for key in keys)
    assert max(filled.values()) <= 2


def test_bucket_and_tag_give_the_key_back():
    rng = random.Random(12)
    seeds = [rng.randrange(512) for _ in range(model.GROUPS)]
    for key in rng.sample(range(1 << 18), 2000):
        bucket = model.bucket_of(key, seeds)
        assert model.key_from(bucket, key >> 9, seeds[key >> 12]) == key


def test_roadmap_lists_are_local():
    rng = random.Random(3)
    blocked = roadmap.scattered_roadmap(rng, [50] * model.PARTITIONS, 64)
    lists = roadmap.partition_lists(blocked, 64)
    assert [len(part) for part in lists] == [50] * model.PARTITIONS
    assert all(0 <= edge < 64 for part in lists for ids in part.values() for edge in ids)


# Loader

def header(memory, row, count, partition=0):
    return model.pack_header(partition, memory, row, count)


def test_session_without_null_record_loses_its_first_record():
    print("load session that opens with the seed table")
    block = model.Block(EDGES)
    block.load([(header(model.MEM_SEED, 0, 1), False), (9, True),
                (header(model.MEM_SEED, 1, 1), False), (7, True)])
    assert block.partitions[0].seeds[:2] == [0, 7] and block.loader.error


def test_null_records_are_ignored_wherever_a_header_is_expected():
    print("null records at the start, between records and after a dropped record")
    null = builder.null_record()[0]
    block = model.Block(EDGES)
    block.load([null, null, (header(model.MEM_SEED, 0, 1), False), (9, True), null,
                (header(model.MEM_SEED, 1, 1, partition=3) | 0xF << 28, True), null,
                (header(model.MEM_SEED, 2, 1), False), (7, True), null])
    assert block.partitions[0].seeds[:3] == [9, 0, 7] and block.loader.error
    block = model.Block(EDGES)
    block.load([(header(6, 1, 0), True), (header(model.MEM_SEED, 1, 1), False), (7, True)])
    assert block.partitions[0].seeds[:2] == [0, 7] and not block.loader.error


@pytest.mark.parametrize("beats, seeds, error", [
    ([(header(5, 0, 0), False), (3, True)], [0, 0, 0], True),
    ([(header(5, 63, 2), False), (3, False), (4, True)], [0, 0, 0], True),
    ([(header(6, 0, 1), False), (3, True)], [0, 0, 0], True),
    ([(header(5, 0, 3), False), (3, False), (4, True), (header(5, 2, 1), False), (5, True)],
     [3, 0, 5], True),
    ([(header(5, 0, 1), False), (3, False), (4, False), (6, True), (header(5, 1, 1), False),
      (8, True)], [3, 8, 0], True),
    ([(header(5, 0, 1), True), (header(5, 1, 1), False), (8, True)], [0, 8, 0], True),
    ([(header(5, 0, 2), False), (3, False), (4, True)], [3, 4, 0], False),
    ([(header(5, 0, 1), False), (3, True), (header(0, 0, 0), True), (header(5, 1, 1), False),
      (4, True)], [3, 4, 0], False),
    ([(header(5, 0, 2), False), (header(0, 0, 0), True), (header(5, 1, 1), False), (4, True)],
     [0, 4, 0], True),
    ([(header(7, 0, 0), False), (3, False), (header(0, 0, 0), True), (header(5, 1, 1), False),
      (4, True)], [0, 4, 0], True),
])
def test_loader_error_rules(beats, seeds, error):
    block = model.Block(EDGES)
    block.load([(0, True)] + beats)
    assert block.partitions[0].seeds[:3] == seeds
    assert block.loader.error == error


# Frames

def test_frame_marks_and_readout():
    lists = small_lists(keys=4)
    block = model.Block(EDGES)
    block.load(built(lists))
    key = sorted(lists[1])[0]
    beat = model.vox_beat
    readout = block.run([beat(key), beat(end=True, marks_only=True),
                         beat(start=True, marks_only=True), beat(key, start=True),
                         beat(key, end=True), beat(start=True, end=True, marks_only=True)])
    assert block.proto_beats == 3 and block.frames == 2 and block.voxels == 2
    words = EDGES // 64
    assert len(readout) == 8 * words and readout[-1][1] and readout[4 * words - 1][1]
    vector = sum(data << (64 * index) for index, (data, _) in enumerate(readout[words:2 * words]))
    assert vector == sum(1 << edge for edge in set(lists[1][key]))
    assert all(data == 0 for data, _ in readout[4 * words:])


# Cycle estimate

@pytest.mark.parametrize("groups, latency", [
    ((1, 0, 0, 0), 8), ((10, 10, 4, 0), 12), ((6, 6, 6, 6), 10), ((11, 0, 0, 0), 13)])
def test_lone_voxel_latency(groups, latency):
    ids = [4 * position + group for group, count in enumerate(groups) for position in range(count)]
    words = [ids[first:first + 6] for first in range(0, len(ids), 6)]
    voxel = [(0, words)] + [None] * 3
    cycles, latencies = model.estimate([[voxel]], EDGES // 64)[0]
    assert latencies == [latency]
    assert cycles == latency + 5 + 4 * (EDGES // 64)
