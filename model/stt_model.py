#!/usr/bin/env python3
# Anqing-STT reference model

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field, replace

LANES = 16
DESCRIPTORS = 16
KEY_FIELD = 0xFF
FRAME_MASK = 0xFFFFFFF
PAGE_MASK = 0xFFFFFFF
REPLAY_DEPTH = 16

# edges from grouper load to issue, and from issue to grp_valid
LOAD_TO_ISSUE = 1
ISSUE_TO_VALID = 2

REQUEST_DIGITS = 200
GROUP_DIGITS = 14

# default L2 contents
DIRECTORY_PAGE = 0x100
REGION_PAGES = 0x40
REGIONS = 64
DIRECTORY_ENTRIES = 1 << 15
LEAF_PAGE_FLAG = 1 << 27

# outcomes that leave a line or directory entry in the caches
FILLING_OUTCOMES = ("valid", "leaf_invalid")


@dataclass(frozen=True)
class Descriptor:
    valid: bool = False
    shift_x: int = 0
    shift_y: int = 0
    shift_z: int = 0
    base: int = 0

    def __post_init__(self):
        for shift in (self.shift_x, self.shift_y, self.shift_z):
            if not 0 <= shift <= 15:
                raise ValueError(f"shift {shift} out of range 0..15")
        if not 0 <= self.base <= PAGE_MASK:
            raise ValueError(f"directory base {self.base:#x} is not a 28-bit page")


def region_base(region):
    return DIRECTORY_PAGE + REGION_PAGES * region


def default_descriptors():
    table = [Descriptor(True, 2, 2, 0, region_base(index)) for index in range(DESCRIPTORS)]
    table[15] = replace(table[15], valid=False)
    return table


@dataclass(frozen=True)
class Request:
    x: tuple
    y: tuple
    z: tuple
    mask: int
    desc: int
    tag: int

    def __post_init__(self):
        for axis in (self.x, self.y, self.z):
            if len(axis) != LANES or any(not 0 <= value <= 0xFFFF for value in axis):
                raise ValueError("each axis needs 16 coordinates of 16 bits")
        if not 0 <= self.mask <= 0xFFFF or not 0 <= self.desc < DESCRIPTORS or not 0 <= self.tag <= 0xFF:
            raise ValueError("mask, descriptor or tag out of range")

    def word(self):
        value = self.tag << 20 | self.desc << 16 | self.mask
        for axis in (self.z, self.y, self.x):
            for lane in reversed(range(LANES)):
                value = value << 16 | axis[lane]
        return value

    def hex(self):
        return f"{self.word():0{REQUEST_DIGITS}x}"

    @classmethod
    def from_word(cls, word):
        if word >> 796:
            raise ValueError("request word has bits set above bit 795")
        axes = []
        for axis in range(3):
            field_bits = word >> (256 * axis)
            axes.append(tuple(field_bits >> (16 * lane) & 0xFFFF for lane in range(LANES)))
        control = word >> 768
        return cls(axes[0], axes[1], axes[2], control & 0xFFFF, control >> 16 & 0xF, control >> 20 & 0xFF)


@dataclass(frozen=True)
class Group:
    tag: int
    mask: int
    frame: int
    resident: bool
    desc: int
    key: int
    outcome: str
    alternatives: tuple = ()

    def word(self):
        return self.tag << 45 | self.mask << 29 | int(self.resident) << 28 | self.frame

    def hex(self):
        return f"{self.word():0{GROUP_DIGITS}x}"


@dataclass
class Translation:
    groups: list
    overflow_count: int


# key formation

def lane_key(descriptor, x, y, z):
    tile_x = x >> descriptor.shift_x
    tile_y = y >> descriptor.shift_y
    tile_z = z >> descriptor.shift_z
    key = (tile_z & KEY_FIELD) << 16 | (tile_y & KEY_FIELD) << 8 | (tile_x & KEY_FIELD)
    overflow = max(tile_x, tile_y, tile_z) > KEY_FIELD
    return key, overflow


def form_keys(descriptor, request):
    keys = []
    overflow = 0
    for lane in range(LANES):
        key, lane_overflow = lane_key(descriptor, request.x[lane], request.y[lane], request.z[lane])
        keys.append(key)
        overflow |= int(lane_overflow) << lane
    return keys, overflow


# grouping

def lanes_match(keys, overflow, first, second, eco):
    first_overflow = overflow >> first & 1
    second_overflow = overflow >> second & 1
    if eco and (first_overflow or second_overflow):
        return bool(first_overflow and second_overflow)
    return keys[first] == keys[second]


def lowest_lane(mask):
    return (mask & -mask).bit_length() - 1


def group_masks(keys, overflow, mask, eco=False):
    groups = []
    remaining = mask
    while remaining:
        lead = lowest_lane(remaining)
        members = 0
        for lane in range(LANES):
            if remaining >> lane & 1 and lanes_match(keys, overflow, lead, lane, eco):
                members |= 1 << lane
        groups.append((lead, members))
        remaining &= ~members
    return groups


def match_rows(keys, overflow, mask, eco=False):
    rows = []
    for row in range(LANES):
        bits = 0
        if mask >> row & 1:
            for column in range(LANES):
                if mask >> column & 1 and lanes_match(keys, overflow, row, column, eco):
                    bits |= 1 << column
        rows.append(bits)
    return rows


def eco_rows(rows, overflow, mask):
    """The ECO matrix as the grouper makes it from P2's base matrix, pair by pair."""
    active = overflow & mask
    revised = []
    for row in range(LANES):
        bits = rows[row] & 1 << row
        for column in range(LANES):
            if column == row:
                continue
            base = rows[row] >> column & 1 and not (overflow >> row & 1) and not (overflow >> column & 1)
            both = active >> row & 1 and active >> column & 1
            if base or both:
                bits |= 1 << column
        revised.append(bits)
    return revised


def group_masks_from_rows(rows, mask):
    groups = []
    remaining = mask
    while remaining:
        lead = lowest_lane(remaining)
        members = rows[lead] & remaining
        groups.append((lead, members))
        remaining &= ~members
    return groups


# default L2 contents

def default_l2_word(address):
    page = address >> 12
    if DIRECTORY_PAGE <= page < region_base(REGIONS):
        region = (page - DIRECTORY_PAGE) // REGION_PAGES
        offset = address - (region_base(region) << 12)
        index = offset >> 3
        entry = LEAF_PAGE_FLAG | region << 15 | index
        if index % 251 != 250:
            entry |= 1 << 63
        return entry >> (32 * (offset >> 2 & 1)) & 0xFFFFFFFF
    if page & LEAF_PAGE_FLAG:
        region = page >> 15 & 0x3F
        index = page & 0x7FFF
        entry = address >> 2 & 0x1FF
        frame = (region * 0x9E37 ^ index << 9 ^ entry) & FRAME_MASK
        resident = int(entry % 5 != 0)
        valid = int(entry % 13 != 12)
        return valid << 31 | resident << 28 | frame
    return 0


class DefaultL2:
    """64-bit reads of the default L2 contents; listed pages or addresses answer SLVERR."""

    def __init__(self, error_pages=(), error_addresses=()):
        self.error_pages = set(error_pages)
        self.error_addresses = set(error_addresses)

    def __call__(self, address):
        if address & 7:
            raise ValueError(f"read address {address:#x} is not 8-byte aligned")
        if address >> 12 in self.error_pages or address in self.error_addresses:
            return 0, True
        data = default_l2_word(address + 4) << 32 | default_l2_word(address)
        return data, False


# two-level walk

def walk(read, descriptor, key):
    directory_address = (descriptor.base << 12) + 8 * (key >> 9)
    data, error = read(directory_address)
    if error:
        return 0, False, "axi_error"
    if not data >> 63 & 1:
        return 0, False, "directory_invalid"

    leaf_page = data & PAGE_MASK
    line_address = (leaf_page << 12) + 8 * (key >> 1 & 0xFF)
    data, error = read(line_address)
    if error:
        return 0, False, "axi_error"
    entry = data >> (32 * (key & 1)) & 0xFFFFFFFF
    if not entry >> 31 & 1:
        return 0, False, "leaf_invalid"
    return entry & FRAME_MASK, bool(entry >> 28 & 1), "valid"


# events for a run

@dataclass(frozen=True)
class Accept:
    request: Request
    partition: int = 0


@dataclass(frozen=True)
class DescriptorWrite:
    index: int
    fields: dict = field(default_factory=dict)


@dataclass(frozen=True)
class Invalidate:
    pass


class Translator:
    """Group streams of the partitions for a sequence of events in acceptance order."""

    def __init__(self, descriptors=None, read=None, eco=False):
        self.descriptors = list(descriptors) if descriptors is not None else default_descriptors()
        if len(self.descriptors) != DESCRIPTORS:
            raise ValueError("the descriptor table has 16 entries")
        self.read = read if read is not None else DefaultL2()
        self.eco = eco
        self.line_bases = {}
        self.directory_bases = {}

    def write_descriptor(self, index, **fields):
        self.descriptors[index] = replace(self.descriptors[index], **fields)

    def invalidate(self):
        self.line_bases.clear()
        self.directory_bases.clear()

    def translate(self, request):
        descriptor = self.descriptors[request.desc]
        keys, overflow = form_keys(descriptor, request)
        groups = []
        for lead, members in group_masks(keys, overflow, request.mask, self.eco):
            key = keys[lead]
            if not descriptor.valid:
                groups.append(Group(request.tag, members, 0, False, request.desc, key, "descriptor_invalid"))
            elif self.eco and overflow >> lead & 1:
                groups.append(Group(request.tag, members, 0, False, request.desc, key, "overflow"))
            else:
                groups.append(self.look_up(request, descriptor, key, members))
        return Translation(groups, bin(overflow & request.mask).count("1"))

    def look_up(self, request, descriptor, key, members):
        frame, resident, outcome = walk(self.read, descriptor, key)
        line = (request.desc, key >> 1)
        directory = (request.desc, key >> 9)

        # Find results that a cache may still hold from an older directory base
        # of this descriptor, because a descriptor write sweeps nothing.
        older = self.line_bases.get(line, set()) | self.directory_bases.get(directory, set())
        alternatives = set()
        for base in older - {descriptor.base}:
            old_frame, old_resident, _ = walk(self.read, replace(descriptor, base=base), key)
            alternatives.add((old_frame, old_resident))
        alternatives.discard((frame, resident))

        # record what the fill leaves behind
        if outcome in FILLING_OUTCOMES:
            self.line_bases.setdefault(line, set()).update(older | {descriptor.base})
            self.directory_bases.setdefault(directory, set()).add(descriptor.base)
        return Group(request.tag, members, frame, resident, request.desc, key, outcome, tuple(sorted(alternatives)))

    def run(self, events):
        streams = {}
        for event in events:
            if isinstance(event, Accept):
                streams.setdefault(event.partition, []).extend(self.translate(event.request).groups)
            elif isinstance(event, DescriptorWrite):
                self.write_descriptor(event.index, **event.fields)
            elif isinstance(event, Invalidate):
                self.invalidate()
            else:
                raise TypeError(f"unknown event {event!r}")
        return streams


# grouper timing without contention

@dataclass
class RequestTiming:
    accept: int
    key_form: int
    match: int
    load: int
    issue: list
    valid: list

    @property
    def overflow_edge(self):
        return self.load + 1


def schedule(group_counts, accepts=None):
    """Edges of each request through P0 to P3 and of its groups, for all-hit traffic.

    Given accepting edges are checked against the two-entry request port.
    Without them, each request is accepted at the earliest edge the port allows.
    """
    timings = []
    for index, count in enumerate(group_counts):
        previous = timings[-1] if timings else None
        earliest = previous.accept + 1 if previous else 0
        held = [timing.key_form for timing in timings]
        if accepts is not None:
            accept = accepts[index]
            if accept < earliest:
                raise ValueError(f"request {index} accepted at edge {accept}, not after edge {earliest - 1}")
            if sum(1 for edge in held if edge > accept) > 1:
                raise ValueError(f"request {index} accepted at edge {accept} while the port holds two requests")
        else:
            accept = earliest
            while sum(1 for edge in held if edge > accept) > 1:
                accept += 1

        key_form = max(accept + 1, previous.match if previous else 0)
        match = max(key_form + 1, previous.load if previous else 0)
        load = match + 1
        if previous:
            load = max(load, previous.load + max(len(previous.issue), 1))
        issue = [load + LOAD_TO_ISSUE + number for number in range(count)]
        valid = [edge + ISSUE_TO_VALID for edge in issue]
        timings.append(RequestTiming(accept, key_form, match, load, issue, valid))
    return timings


# replay credits with misses

@dataclass
class QueueEntry:
    index: int
    miss: bool
    resolved: bool


@dataclass
class RateResult:
    issue: list
    valid: list
    credit_stalls: int
    fill_stalls: int
    fills_dropped: int

    @property
    def rate(self):
        return len(self.issue) / (self.issue[-1] - self.issue[0] + 1)

    @property
    def output_rate(self):
        return len(self.valid) / (self.valid[-1] - self.valid[0] + 1)


def simulate_replay(misses, round_trip=21, depth=REPLAY_DEPTH, fill_cycles=2, fill_buffer=2):
    """Issue and grp_valid edges of a group stream in which the listed groups miss.

    Every miss walks its own line and its completion arrives round_trip edges
    after the group left the grouper. The grouper always has a group ready and
    grp_ready stays high.
    """
    if round_trip < ISSUE_TO_VALID:
        raise ValueError("the completion must not arrive before the group reaches the replay queue")
    count = len(misses)
    issue = [None] * count
    valid = [None] * count
    credits = depth
    stall = False
    credit_stalls = 0
    fill_stalls = 0
    fills_dropped = 0
    queue = deque()
    arrivals = {}
    completions = {}
    fills = deque()
    fill_busy = 0
    next_group = 0
    edge = 0

    while next_group < count or queue or arrivals:
        edge += 1

        # issue on the state of the cycle before the edge
        issued = False
        if next_group < count:
            if stall:
                fill_stalls += 1
            elif credits == 0:
                credit_stalls += 1
            else:
                issued = True

        # release the queue head
        returned = 0
        output_loaded = False
        queue_was_empty = not queue
        if queue and queue[0].resolved:
            valid[queue.popleft().index] = edge
            returned += 1
            output_loaded = True

        # place the group leaving P5
        arriving = arrivals.pop(edge, None)
        if arriving is not None:
            if not arriving.miss and queue_was_empty and not output_loaded:
                valid[arriving.index] = edge
                returned += 1
            else:
                queue.append(arriving)

        # resolve and fill on completions
        for entry in completions.pop(edge, []):
            entry.resolved = True
            if len(fills) < fill_buffer:
                fills.append(entry.index)
            else:
                fills_dropped += 1

        # run the fill engine in the cycle after the edge
        if fill_busy == 0 and fills:
            fill_busy = fill_cycles
        stall = fill_busy > 0
        if fill_busy:
            fill_busy -= 1
            if fill_busy == 0:
                fills.popleft()

        if issued:
            index = next_group
            next_group += 1
            issue[index] = edge
            entry = QueueEntry(index, misses[index], not misses[index])
            arrivals[edge + ISSUE_TO_VALID] = entry
            if entry.miss:
                completions.setdefault(edge + round_trip, []).append(entry)
        credits += returned - int(issued)

    return RateResult(issue, valid, credit_stalls, fill_stalls, fills_dropped)


def periodic_misses(count, every):
    return [index % every == 0 for index in range(count)]


def random_misses(count, rate, seed):
    generator = random.Random(seed)
    return [generator.random() < rate for _ in range(count)]


# vector files

def read_memh(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            for token in text.split():
                try:
                    words.append(int(token.replace("_", ""), 16))
                except ValueError:
                    raise ValueError(f"{path}:{number}: not a hex word ({token[:12]}...)") from None
    return words


def write_memh(path, header, lines):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for line in lines:
            handle.write(line + "\n")


def read_requests(path):
    requests = []
    for number, word in enumerate(read_memh(path)):
        try:
            requests.append(Request.from_word(word))
        except ValueError as error:
            raise ValueError(f"{path}: request {number}: {error}") from None
    return requests


def compare_groups(expected, actual):
    mismatches = []
    for number, (want, have) in enumerate(zip(expected, actual)):
        if want != have:
            mismatches.append(f"group {number}: expected {want:0{GROUP_DIGITS}x}, got {have:0{GROUP_DIGITS}x}")
    if len(expected) != len(actual):
        mismatches.append(f"expected {len(expected)} groups, got {len(actual)}")
    return mismatches


def expected_words(translator, requests):
    return [group.word() for request in requests for group in translator.translate(request).groups]


# command line

def parse_descriptor(text):
    index, _, values = text.partition("=")
    parts = [int(part, 0) for part in values.split(",")]
    if len(parts) != 5:
        raise argparse.ArgumentTypeError("expected INDEX=VALID,SHIFT_X,SHIFT_Y,SHIFT_Z,BASE")
    return int(index, 0), Descriptor(bool(parts[0]), parts[1], parts[2], parts[3], parts[4])


def make_translator(arguments):
    descriptors = default_descriptors()
    for index, descriptor in arguments.desc:
        descriptors[index] = descriptor
    read = DefaultL2(error_pages=arguments.error_page)
    return Translator(descriptors, read, arguments.eco)


def parse_events(path):
    events = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("//", 1)[0].split()
            if not words:
                continue
            if words[0] == "request" and len(words) in (2, 3):
                partition = int(words[2]) if len(words) == 3 else 0
                events.append(Accept(Request.from_word(int(words[1], 16)), partition))
            elif words[0] == "write" and len(words) >= 3:
                fields = {}
                for setting in words[2:]:
                    name, _, value = setting.partition("=")
                    if name not in ("valid", "shift_x", "shift_y", "shift_z", "base"):
                        raise ValueError(f"{path}:{number}: unknown descriptor field {name!r}")
                    fields[name] = bool(int(value, 0)) if name == "valid" else int(value, 0)
                events.append(DescriptorWrite(int(words[1], 0), fields))
            elif words == ["invalidate"]:
                events.append(Invalidate())
            else:
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()!r}")
    return events


def command_groups(arguments):
    translator = make_translator(arguments)
    lines = [f"{word:0{GROUP_DIGITS}x}" for word in expected_words(translator, read_requests(arguments.requests))]
    if arguments.output:
        write_memh(arguments.output, f"expected groups of {arguments.requests}", lines)
    else:
        print("\n".join(lines))
    return 0


def command_check(arguments):
    translator = make_translator(arguments)
    requests = read_requests(arguments.requests)
    expected = expected_words(translator, requests)
    actual = read_memh(arguments.groups)
    print(f"checking {len(actual)} groups of {arguments.groups} against {len(requests)} requests")
    mismatches = compare_groups(expected, actual)
    for line in mismatches[:20]:
        print(line)
    if mismatches:
        print(f"FAIL: {len(mismatches)} mismatches")
        return 1
    print(f"PASS: {len(expected)} groups match")
    return 0


def command_timing(arguments):
    translator = make_translator(arguments)
    requests = read_requests(arguments.requests)
    translations = [translator.translate(request) for request in requests]
    accepts = [int(edge) for edge in arguments.accept.split(",")] if arguments.accept else None
    if accepts is not None and len(accepts) != len(requests):
        raise SystemExit("error: --accept needs one edge for each request")
    timings = schedule([len(item.groups) for item in translations], accepts)
    print(f"{'tag':>3}  {'accept':>6}  {'P1':>6}  {'P2':>6}  {'load':>6}  {'overflow':<10}  groups (mask@issue/valid)")
    for request, item, timing in zip(requests, translations, timings):
        groups = " ".join(
            f"{group.mask:04x}@{issue}/{valid}" for group, issue, valid in zip(item.groups, timing.issue, timing.valid)
        )
        print(
            f"{request.tag:3d}  {timing.accept:6d}  {timing.key_form:6d}  {timing.match:6d}  {timing.load:6d}"
            f"  {item.overflow_count:2d}@{timing.overflow_edge:<7d}  {groups or '-'}"
        )
    return 0


def command_rate(arguments):
    if arguments.miss_rate is not None:
        misses = random_misses(arguments.groups, arguments.miss_rate, arguments.seed)
        pattern = f"miss rate {arguments.miss_rate}"
    else:
        misses = periodic_misses(arguments.groups, arguments.miss_every)
        pattern = f"one miss in {arguments.miss_every}"
    result = simulate_replay(misses, arguments.round_trip, arguments.depth, arguments.fill_cycles)
    print(
        f"{pattern}, round trip {arguments.round_trip}, depth {arguments.depth}, fill {arguments.fill_cycles} cycles:"
        f" {result.rate:.3f} groups per cycle at the grouper, {result.output_rate:.3f} at grp_valid"
    )
    print(
        f"{arguments.groups} groups, {result.credit_stalls} credit stalls, {result.fill_stalls} fill stalls,"
        f" {result.fills_dropped} fills dropped"
    )
    return 0


def command_events(arguments):
    translator = make_translator(arguments)
    streams = translator.run(parse_events(arguments.events))
    groups = streams.get(arguments.partition, [])
    open_groups = sum(1 for group in groups if group.alternatives)
    for group in groups:
        print(group.hex())
    if open_groups:
        print(
            f"warning: {open_groups} groups may return a result of an older directory base until an invalidation",
            file=sys.stderr,
        )
    return 0


def build_parser():
    parser = argparse.ArgumentParser(
        prog="stt_model.py",
        description="Reference model of the Anqing-STT partition: groups, results and grouper timing.",
    )
    commands = parser.add_subparsers(dest="command", required=True)

    table = argparse.ArgumentParser(add_help=False)
    table.add_argument(
        "--desc",
        action="append",
        default=[],
        type=parse_descriptor,
        metavar="I=V,SX,SY,SZ,BASE",
        help="replace default descriptor I (valid, shifts, directory base page)",
    )
    table.add_argument(
        "--error-page", action="append", default=[], type=lambda text: int(text, 0), help="page whose reads answer SLVERR"
    )
    table.add_argument(
        "--eco", action="store_true", help="ECO revision: active overflow lanes group together and return frame zero"
    )

    groups = commands.add_parser("groups", parents=[table], help="write the expected groups of a request file")
    groups.add_argument("requests")
    groups.add_argument("-o", "--output", help="memh file to write (default: standard output)")
    groups.set_defaults(handler=command_groups)

    check = commands.add_parser("check", parents=[table], help="compare a group file with a request file")
    check.add_argument("requests")
    check.add_argument("groups")
    check.set_defaults(handler=command_check)

    timing = commands.add_parser("timing", parents=[table], help="edges of each request and group, all hits")
    timing.add_argument("requests")
    timing.add_argument("--accept", help="comma-separated accepting edges (default: earliest the port allows)")
    timing.set_defaults(handler=command_timing)

    rate = commands.add_parser("rate", help="group rate with misses, counting replay credits")
    rate.add_argument("--groups", type=int, default=16000)
    rate.add_argument("--miss-every", type=int, default=16, help="every Nth group misses")
    rate.add_argument("--miss-rate", type=float, help="each group misses with this probability instead")
    rate.add_argument("--seed", type=int, default=1)
    rate.add_argument("--round-trip", type=int, default=21, help="edges from leaving the grouper to the completion")
    rate.add_argument("--depth", type=int, default=REPLAY_DEPTH, help="REPLAY_DEPTH")
    rate.add_argument("--fill-cycles", type=int, default=2, help="lookup stall cycles for each fill")
    rate.set_defaults(handler=command_rate)

    events = commands.add_parser(
        "events",
        parents=[table],
        help="groups of one partition for a file of requests, descriptor writes and invalidations",
        description="Each line is 'request HEX [PARTITION]', 'write INDEX FIELD=VALUE ...' "
        "(fields valid, shift_x, shift_y, shift_z, base) or 'invalidate'.",
    )
    events.add_argument("events")
    events.add_argument("--partition", type=int, default=0)
    events.set_defaults(handler=command_events)
    return parser


def main(argv=None):
    arguments = build_parser().parse_args(argv)
    try:
        return arguments.handler(arguments)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
