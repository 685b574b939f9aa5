# Synthetic roadmaps

import math

import ebc_model as model

GRID = 64


class Box:
    def __init__(self, low, size):
        self.low = low
        self.size = size

    def contains(self, voxel):
        return all(self.low[axis] <= voxel[axis] < self.low[axis] + self.size[axis]
                   for axis in range(3))


def segment_voxels(start, end, radius, box=None):
    """Voxels whose centres lie within radius of the segment from start to end."""
    lows = [max(0, math.floor(min(start[axis], end[axis]) - radius)) for axis in range(3)]
    highs = [min(GRID - 1, math.ceil(max(start[axis], end[axis]) + radius)) for axis in range(3)]
    direction = [end[axis] - start[axis] for axis in range(3)]
    length2 = sum(step * step for step in direction)
    found = set()
    for x in range(lows[0], highs[0] + 1):
        for y in range(lows[1], highs[1] + 1):
            for z in range(lows[2], highs[2] + 1):
                point = (x, y, z)
                offset = [point[axis] - start[axis] for axis in range(3)]
                along = 0.0
                if length2 > 0:
                    along = max(0.0, min(1.0, sum(offset[axis] * direction[axis]
                                                  for axis in range(3)) / length2))
                distance2 = sum((offset[axis] - along * direction[axis]) ** 2 for axis in range(3))
                if distance2 <= radius * radius and (box is None or box.contains(point)):
                    found.add(model.key_of(x, y, z))
    return found


def random_direction(rng):
    z = rng.uniform(-1.0, 1.0)
    angle = rng.uniform(0.0, 2.0 * math.pi)
    flat = math.sqrt(1.0 - z * z)
    return (flat * math.cos(angle), flat * math.sin(angle), z)


def random_segment(rng, box, lengths, radius):
    start = [box.low[axis] + rng.uniform(0.0, box.size[axis] - 1) for axis in range(3)]
    direction = random_direction(rng)
    length = rng.uniform(*lengths)
    end = [min(box.low[axis] + box.size[axis] - 1,
               max(box.low[axis], start[axis] + length * direction[axis])) for axis in range(3)]
    return segment_voxels(start, end, radius, box)


def box_roadmap(rng, boxes, edges, lengths=(2.0, 4.0), radius=0.9):
    """Roadmap whose partition p has its edges inside boxes[p]."""
    blocked = []
    for box in boxes:
        for _ in range(edges):
            voxels = set()
            while not voxels:
                voxels = random_segment(rng, box, lengths, radius)
            blocked.append(voxels)
    return blocked


def grow_keys(rng, box, target, lengths, radius):
    """Draw segments in a box until their voxels number exactly target keys."""
    keys = set()
    segments = []
    misses = 0
    while len(keys) < target:
        voxels = random_segment(rng, box, lengths, radius)
        if not voxels:
            continue
        if len(keys | voxels) > target:
            misses += 1
            if misses <= 50:
                continue
            voxels = {rng.choice(sorted(voxels))}
            if len(keys | voxels) > target:
                continue
        keys |= voxels
        segments.append(voxels)
    return keys, segments


def scattered_roadmap(rng, keys_per_partition, edges, box=None, lengths=(1.0, 2.0), radius=0.5):
    """Roadmap with an exact number of keys a partition, spread over a box.

    Edges are drawn as short segments until the partition holds its number
    of keys. The remaining edges run between milestones already placed, so
    they block only voxels that are blocked already, as parallel roadmap
    edges do.
    """
    box = box or Box((0, 0, 0), (GRID, GRID, GRID))
    blocked = []
    for target in keys_per_partition:
        _, edges_here = grow_keys(rng, box, target, lengths, radius)
        if len(edges_here) > edges:
            raise ValueError("%d edges cannot block %d voxels" % (edges, target))
        while len(edges_here) < edges:
            parent = sorted(rng.choice(edges_here))
            size = rng.randint(1, len(parent))
            first = rng.randrange(len(parent) - size + 1)
            edges_here.append(set(parent[first:first + size]))
        blocked.extend(edges_here)
    return blocked


def partition_lists(blocked, edges):
    """Map each partition's keys to the local IDs of the edges that block them."""
    lists = [dict() for _ in range(model.PARTITIONS)]
    for edge, voxels in enumerate(blocked):
        part, local = divmod(edge, edges)
        for key in voxels:
            lists[part].setdefault(key, []).append(local)
    return [{key: sorted(ids) for key, ids in part.items()} for part in lists]
