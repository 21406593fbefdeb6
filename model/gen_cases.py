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
ECO_GROUPS_PATH = os.path.join(REPOSITORY, "tests", "cases", "eco_groups.memh")
ECO_CASES_REQUESTS_PATH = os.path.join(REPOSITORY, "tests", "cases", "eco_cases_requests.memh")
ECO_CASES_GROUPS_PATH = os.path.join(REPOSITORY, "tests", "cases", "eco_cases_groups.memh")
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


# ECO cases for partition 0

# The overflow run of the testbench programs descriptors 0 to 7 as the model's
# default and then gives 1, 2 and 3 these shapes. Descriptor 2 cannot overflow.
def overflow_run_descriptors():
    table = stt_model.default_descriptors()
    table[1] = stt_model.Descriptor(True, 0, 0, 0, stt_model.region_base(1))
    table[2] = stt_model.Descriptor(True, 8, 8, 8, stt_model.region_base(2))
    table[3] = stt_model.Descriptor(True, 15, 0, 15, stt_model.region_base(3))
    return table


def lanes_request(lanes, mask, desc, tag):
    lanes = list(lanes) + [(0, 0, 0)] * (stt_model.LANES - len(lanes))
    return stt_model.Request(
        tuple(lane[0] for lane in lanes),
        tuple(lane[1] for lane in lanes),
        tuple(lane[2] for lane in lanes),
        mask,
        desc,
        tag,
    )


def eco_cases():
    cases = []

    # overflow lane beside a lane of its truncated key
    cases.append(lanes_request([(0x0105, 0, 0), (0x0005, 0, 0)], 0x0003, 1, 0xC0))

    # two overflow lanes of different truncated keys
    cases.append(lanes_request([(0x0105, 0, 0), (0x0206, 0, 0)], 0x0003, 1, 0xC1))

    # overflow lane outside the mask
    cases.append(lanes_request([(0x0200, 0, 0)] + [(0, 0, 0)] * 14 + [(0xFFFF, 0, 0)], 0x0001, 1, 0xC2))

    # every lane overflows
    cases.append(lanes_request([(0x0100 + 0x0F0F * lane, lane, 0) for lane in range(16)], 0xFFFF, 1, 0xC3))

    # in-range lead, overflow lane of its key behind
    cases.append(lanes_request([(0x0005, 0, 0), (0x0105, 0, 0)], 0x0003, 1, 0xC4))

    # Odd lanes overflow on x, y or z into the truncated keys of the even lanes'
    # two tiles, under shifts 2, 2 and 0.
    tile_a, tile_b = (6 << 2, 1 << 2, 0), (10 << 2, 1 << 2, 0)
    wrapped = [((6 + 256) << 2, 1 << 2, 0), (10 << 2, (1 + 256) << 2, 0), (6 << 2, 1 << 2, 256), (10 << 2, 1 << 2, 0x8000)]
    mixed = [tile_a if lane % 4 == 0 else tile_b if lane % 2 == 0 else wrapped[lane // 2 % 4] for lane in range(16)]
    cases.append(lanes_request(mixed, 0xFFFF, 0, 0xC5))

    # the same lanes with all but one overflow lane masked off
    cases.append(lanes_request(mixed, 0x5557, 0, 0xC6))

    # y alone overflows, under shift 0 on y and 15 on x and z
    column = [(0xFFFF, 0x00FF, 0), (0x8000, 0x0100, 0xFFFF), (0, 0x01FF, 0), (0x7FFF, 0x2345, 0x8000)]
    cases.append(lanes_request([column[lane % 4] for lane in range(16)], 0xFFFF, 3, 0xC7))

    # invalid descriptor with overflow lanes, under its shifts 2, 2 and 0
    invalid = [(0, 0, 0), (0x0400, 0, 0), (0x0004, 0, 0), (0x0404, 0, 0), (0, 0, 0x0100)]
    cases.append(lanes_request([invalid[lane % 5] for lane in range(16)], 0xFFFF, INVALID_DESCRIPTOR, 0xC8))

    # no active lane
    cases.append(lanes_request([(0x0300 + lane, 0, 0) for lane in range(16)], 0x0000, 1, 0xC9))

    # overflow lanes in the upper half only, the lower half masked off
    cases.append(lanes_request([(0x0100 * (1 + lane) + lane, 0, 0) for lane in range(16)], 0xFF00, 1, 0xCA))

    # z overflows on one lane
    cases.append(lanes_request([(4, 0, 0)] * 9 + [(4, 0, 0x0100)] + [(4, 0, 0)] * 6, 0xFFFF, 0, 0xCB))
    return cases


def write_groups(path, header, groups):
    stt_model.write_memh(path, header, [group.hex() for group in groups])
    outcomes = {}
    for group in groups:
        outcomes[group.outcome] = outcomes.get(group.outcome, 0) + 1
    summary = ", ".join(f"{name} {number}" for name, number in sorted(outcomes.items()))
    print(f"wrote {len(groups)} groups to {path} ({summary})")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the request and expected group files for the testbench.")
    parser.add_argument("--seed", type=int, help="seed of the request stream")
    parser.add_argument("--count", type=int, default=200, help="number of requests")
    parser.add_argument("--eco", action="store_true", help="expect the groups of the ECO revision")
    parser.add_argument("--directed", action="store_true", help="write the ECO cases instead of a random stream")
    parser.add_argument("--requests", help="request file to write")
    parser.add_argument("--groups", help="group file to write")
    arguments = parser.parse_args(argv)

    # The directed cases serve the ECO revision only. The stream's requests do
    # not depend on the revision, so their header leaves it out.
    if arguments.directed:
        if not arguments.eco or arguments.seed is not None:
            parser.error("--directed takes --eco and no --seed")
        requests = eco_cases()
        translator = stt_model.Translator(overflow_run_descriptors(), eco=True)
        request_header = group_header = "generated by model/gen_cases.py --eco --directed; do not edit"
        requests_path = arguments.requests or ECO_CASES_REQUESTS_PATH
        groups_path = arguments.groups or ECO_CASES_GROUPS_PATH
    else:
        if arguments.seed is None:
            parser.error("a request stream needs --seed")
        requests = build_requests(arguments.seed, arguments.count)
        translator = stt_model.Translator(eco=arguments.eco)
        request_header = f"generated by model/gen_cases.py --seed {arguments.seed}; do not edit"
        group_header = f"generated by model/gen_cases.py --seed {arguments.seed}{' --eco' if arguments.eco else ''}; do not edit"
        requests_path = arguments.requests or REQUESTS_PATH
        groups_path = arguments.groups or (ECO_GROUPS_PATH if arguments.eco else GROUPS_PATH)

    groups = [group for request in requests for group in translator.translate(request).groups]
    stt_model.write_memh(requests_path, request_header, [request.hex() for request in requests])
    print(f"wrote {len(requests)} requests to {requests_path}")
    write_groups(groups_path, group_header, groups)
    return 0


if __name__ == "__main__":
    sys.exit(main())
