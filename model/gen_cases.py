#!/usr/bin/env python3
# Anqing-STT bench vectors for partition 0

import argparse
import os
import random
import sys

import stt_model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REQUESTS_PATH = os.path.join(REPOSITORY, "tests", "cases", "model_requests.memh")
GROUPS_PATH = os.path.join(REPOSITORY, "tests", "cases", "model_groups.memh")
INVALID_DESCRIPTOR = 15

# Coordinates of the invalid descriptor's lanes come from {0, 0x8080} on each
# axis, because 0x8080 >> s keeps a nonzero low byte for every shift s. Its
# groups are then the same whatever shifts the unwritten descriptor holds.
SHIFT_PROOF = (0, 0x8080)


class CaseBuilder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.descriptors = stt_model.default_descriptors()
        self.recent_tiles = []

    def coordinates(self, desc, tile, offset=(0, 0, 0)):
        descriptor = self.descriptors[desc]
        tile_x, tile_y, tile_z = tile
        return (
            (tile_x << descriptor.shift_x) + offset[0],
            (tile_y << descriptor.shift_y) + offset[1],
            (tile_z << descriptor.shift_z) + offset[2],
        )

    def inside(self, desc, tile):
        descriptor = self.descriptors[desc]
        shifts = (descriptor.shift_x, descriptor.shift_y, descriptor.shift_z)
        offset = tuple(self.random.randrange(1 << shift) for shift in shifts)
        return self.coordinates(desc, tile, offset)

    def random_tile(self):
        if self.recent_tiles and self.random.random() < 0.4:
            return self.random.choice(self.recent_tiles)
        tile = (self.random.randrange(256), self.random.randrange(256), self.random.randrange(4))
        self.recent_tiles = (self.recent_tiles + [tile])[-24:]
        return tile

    def random_desc(self):
        return self.random.randrange(INVALID_DESCRIPTOR)

    def random_mask(self):
        return self.random.choice((0xFFFF, 0xFFFF, self.random.randrange(1, 0x10000)))

    def request(self, lanes, mask, desc, tag):
        lanes = list(lanes)
        while len(lanes) < stt_model.LANES:
            lanes.append(self.random.choice(lanes) if lanes else (0, 0, 0))
        return stt_model.Request(
            tuple(lane[0] for lane in lanes),
            tuple(lane[1] for lane in lanes),
            tuple(lane[2] for lane in lanes),
            mask,
            desc,
            tag,
        )

    # request kinds

    def straddle(self, tag):
        desc = self.random_desc()
        descriptor = self.descriptors[desc]
        tile_x, tile_y, tile_z = self.random.randrange(1, 255), self.random.randrange(1, 255), self.random.randrange(4)
        edge_x = tile_x << descriptor.shift_x
        edge_y = tile_y << descriptor.shift_y
        edge_z = tile_z << descriptor.shift_z
        lanes = []
        for step in (-1, 0, 1, (1 << descriptor.shift_x) - 1, 1 << descriptor.shift_x):
            lanes.append((edge_x + step, edge_y, edge_z))
        for step in (-1, 0, (1 << descriptor.shift_y) - 1, 1 << descriptor.shift_y):
            lanes.append((edge_x, edge_y + step, edge_z))
        lanes.append((edge_x - 1, edge_y - 1, edge_z))
        lanes.append((edge_x, edge_y, edge_z + 1))
        self.random.shuffle(lanes)
        return self.request(lanes, self.random_mask(), desc, tag)

    def overflow(self, tag):
        desc = self.random_desc()
        descriptor = self.descriptors[desc]
        tile = (self.random.randrange(256), self.random.randrange(256), self.random.randrange(4))
        lanes = []
        for _ in range(16):
            x, y, z = self.inside(desc, tile)
            kind = self.random.randrange(5)
            if kind == 1:
                x += self.random.randrange(1, 0x10000 >> (descriptor.shift_x + 8)) << (descriptor.shift_x + 8)
            elif kind == 2:
                y += self.random.randrange(1, 0x10000 >> (descriptor.shift_y + 8)) << (descriptor.shift_y + 8)
            elif kind == 3:
                z += self.random.randrange(1, 0x10000 >> (descriptor.shift_z + 8)) << (descriptor.shift_z + 8)
            elif kind == 4:
                x, y, z = self.inside(desc, self.random_tile())
            lanes.append((x & 0xFFFF, y & 0xFFFF, z & 0xFFFF))
        return self.request(lanes, self.random_mask(), desc, tag)

    def all_same(self, tag):
        desc = self.random_desc()
        tile = self.random_tile()
        return self.request([self.inside(desc, tile) for _ in range(16)], 0xFFFF, desc, tag)

    def all_distinct(self, tag):
        desc = self.random_desc()
        tile_x, tile_y, tile_z = self.random.randrange(240), self.random.randrange(252), self.random.randrange(4)
        tiles = [(tile_x + lane % 8 * 2 + lane // 8, tile_y + lane // 8, tile_z) for lane in range(16)]
        self.random.shuffle(tiles)
        return self.request([self.inside(desc, tile) for tile in tiles], 0xFFFF, desc, tag)

    def interleaved(self, tag):
        desc = self.random_desc()
        first, second = self.random_tile(), self.random_tile()
        lanes = [self.inside(desc, first if lane % 2 == 0 else second) for lane in range(16)]
        lanes[15] = lanes[0]
        return self.request(lanes, self.random_mask(), desc, tag)

    def empty(self, tag):
        desc = self.random.randrange(stt_model.DESCRIPTORS)
        return self.request([self.inside(desc % INVALID_DESCRIPTOR, self.random_tile()) for _ in range(16)], 0, desc, tag)

    def invalid_descriptor(self, tag):
        corners = [tuple(self.random.choice(SHIFT_PROOF) for _ in range(3)) for _ in range(self.random.randrange(1, 5))]
        lanes = [self.random.choice(corners) for _ in range(16)]
        return self.request(lanes, self.random_mask(), INVALID_DESCRIPTOR, tag)

    def leaf_entries(self, tag, wanted):
        desc = self.random_desc()
        lanes = []
        for _ in range(16):
            entry = self.random.choice(wanted)
            tile_z = self.random.randrange(4)
            tile_y = self.random.randrange(256) & ~1 | entry >> 8
            tile_x = entry & 0xFF
            lanes.append(self.inside(desc, (tile_x, tile_y, tile_z)))
        return self.request(lanes, self.random_mask(), desc, tag)

    def invalid_leaf(self, tag):
        return self.leaf_entries(tag, [entry for entry in range(512) if entry % 13 == 12][:12])

    def not_resident(self, tag):
        return self.leaf_entries(tag, [entry for entry in range(512) if entry % 5 == 0][:12])

    def invalid_directory(self, tag):
        desc = self.random_desc()
        lanes = []
        for _ in range(16):
            index = self.random.choice((250, 501, 250 + 251 * 20))
            if self.random.random() < 0.25:
                index += 1
            key = index << 9 | self.random.randrange(512)
            lanes.append(self.inside(desc, (key & 0xFF, key >> 8 & 0xFF, key >> 16)))
        return self.request(lanes, self.random_mask(), desc, tag)

    def mixed(self, tag):
        desc = self.random_desc()
        tiles = [self.random_tile() for _ in range(self.random.randrange(1, 9))]
        lanes = [self.inside(desc, self.random.choice(tiles)) for _ in range(16)]
        return self.request(lanes, self.random_mask(), desc, tag)


KINDS = (
    ("straddle", 3),
    ("overflow", 2),
    ("all_same", 1),
    ("all_distinct", 1),
    ("interleaved", 1),
    ("empty", 1),
    ("invalid_descriptor", 1),
    ("invalid_leaf", 1),
    ("not_resident", 1),
    ("invalid_directory", 1),
    ("mixed", 4),
)


def build_requests(seed, count):
    builder = CaseBuilder(seed)
    names = [name for name, _ in KINDS]
    weights = [weight for _, weight in KINDS]

    # start with one of each kind, then draw by weight
    order = names + builder.random.choices(names, weights, k=max(count - len(names), 0))
    return [getattr(builder, name)(tag & 0xFF) for tag, name in enumerate(order[:count])]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the request and expected group files for the testbench.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, default=200, help="number of requests")
    parser.add_argument("--requests", default=REQUESTS_PATH, help="request file to write")
    parser.add_argument("--groups", default=GROUPS_PATH, help="group file to write")
    arguments = parser.parse_args(argv)

    requests = build_requests(arguments.seed, arguments.count)
    translator = stt_model.Translator()
    groups = [group for request in requests for group in translator.translate(request).groups]

    header = f"generated by model/gen_cases.py --seed {arguments.seed}; do not edit"
    stt_model.write_memh(arguments.requests, header, [request.hex() for request in requests])
    stt_model.write_memh(arguments.groups, header, [group.hex() for group in groups])

    outcomes = {}
    for group in groups:
        outcomes[group.outcome] = outcomes.get(group.outcome, 0) + 1
    summary = ", ".join(f"{name} {number}" for name, number in sorted(outcomes.items()))
    print(f"wrote {len(requests)} requests to {arguments.requests}")
    print(f"wrote {len(groups)} groups to {arguments.groups} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
