# Anqing-STT reference model tests

import contextlib
import io
import os
import random
import subprocess
import sys
import tempfile
import unittest

import gen_cases
import stt_model as model

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))


def report(message):
    print(f"  {message}", flush=True)


def make_request(lanes, mask=0xFFFF, desc=0, tag=0):
    lanes = list(lanes) + [lanes[-1]] * (model.LANES - len(lanes))
    return model.Request(
        tuple(lane[0] for lane in lanes), tuple(lane[1] for lane in lanes), tuple(lane[2] for lane in lanes), mask, desc, tag
    )


def run_quietly(arguments):
    output = io.StringIO()
    with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
        status = model.main(arguments)
    return status, output.getvalue()


class KeyFormation(unittest.TestCase):
    def test_shifts_and_overflow(self):
        report("key formation: shifts, truncation and overflow flags")
        descriptor = model.Descriptor(True, 2, 2, 0, 0x100)
        self.assertEqual(model.lane_key(descriptor, 1023, 4, 7), (0x0701FF, False))
        self.assertEqual(model.lane_key(descriptor, 1024, 4, 7), (0x070100, True))
        self.assertEqual(model.lane_key(descriptor, 0, 0, 256), (0x000000, True))
        self.assertEqual(model.lane_key(descriptor, 0, 0x400, 0), (0x000000, True))
        wide = model.Descriptor(True, 15, 8, 8, 0x100)
        self.assertEqual(model.lane_key(wide, 0xFFFF, 0xFFFF, 0xFFFF), (0xFFFF01, False))

    def test_overflow_count_counts_active_lanes_only(self):
        report("key formation: overflow count over active lanes")
        translator = model.Translator()
        request = make_request([(1024, 0, 0), (0, 0, 300), (4, 0, 0), (2048, 0, 0)], mask=0b0111)
        self.assertEqual(translator.translate(request).overflow_count, 2)


class Grouping(unittest.TestCase):
    def setUp(self):
        self.translator = model.Translator()

    def masks(self, request):
        return [group.mask for group in self.translator.translate(request).groups]

    def test_lowest_lane_first(self):
        report("grouping: lowest remaining lane leads, with every lane of its key")
        a, b, c = (8, 8, 0), (12, 8, 0), (8, 12, 0)
        lanes = [b, a, c, a, b, c, a, a, b, b, c, c, a, b, c, b]
        self.assertEqual(self.masks(make_request(lanes)), [0xA311, 0x10CA, 0x4C24])
        self.assertEqual(self.masks(make_request(lanes, mask=0xFFFE)), [0x10CA, 0x4C24, 0xA310])

    def test_same_and_distinct_keys(self):
        report("grouping: all lanes in one tile, and sixteen tiles")
        same = make_request([(40 + lane % 4, 41, 3) for lane in range(16)])
        self.assertEqual(self.masks(same), [0xFFFF])
        distinct = make_request([(4 * lane, 0, 0) for lane in range(16)])
        self.assertEqual(self.masks(distinct), [1 << lane for lane in range(16)])

    def test_empty_mask(self):
        report("grouping: an empty mask gives no group")
        self.assertEqual(self.masks(make_request([(0, 0, 0)], mask=0)), [])

    def test_tile_edges(self):
        report("grouping: lanes on both sides of a tile edge")
        lanes = [(3, 0, 0), (4, 0, 0), (7, 0, 0), (8, 0, 0), (4, 3, 0), (4, 4, 0), (4, 0, 1)]
        groups = self.translator.translate(make_request(lanes, mask=0x7F)).groups
        self.assertEqual([group.mask for group in groups], [0x01, 0x16, 0x08, 0x20, 0x40])
        self.assertEqual([group.key for group in groups], [0x000000, 0x000001, 0x000002, 0x000101, 0x010001])

    def test_overflow_lane_in_base_and_eco(self):
        report("grouping: an overflow lane with another lane's truncated key")
        lanes = [(4, 0, 0), (1024 + 4, 0, 0), (8, 0, 0), (2048, 0, 0)]
        request = make_request(lanes, mask=0xF)
        base = self.translator.translate(request).groups
        self.assertEqual([group.mask for group in base], [0x3, 0x4, 0x8])
        self.assertEqual(base[0].frame, model.Translator().translate(make_request([(4, 0, 0)], 1)).groups[0].frame)
        eco = model.Translator(eco=True).translate(request).groups
        self.assertEqual([group.mask for group in eco], [0x1, 0xA, 0x4])
        self.assertEqual((eco[1].frame, eco[1].resident, eco[1].outcome), (0, False, "overflow"))

    def test_matrix_grouper_matches_key_broadcast(self):
        report("grouping: matrix rows give the same groups as the key broadcast (2,000 requests)")
        generator = random.Random(7)
        descriptor = model.Descriptor(True, 2, 2, 0, 0x100)
        for trial in range(2000):
            lanes = [
                (generator.choice((0, 4, 5, 1024, 1028, 0x8004)), generator.choice((0, 4, 0x400)), generator.choice((0, 256)))
                for _ in range(16)
            ]
            request = make_request(lanes, mask=generator.randrange(0x10000))
            keys, overflow = model.form_keys(descriptor, request)
            for eco in (False, True):
                rows = model.match_rows(keys, overflow, request.mask, eco)
                self.assertEqual(
                    model.group_masks(keys, overflow, request.mask, eco), model.group_masks_from_rows(rows, request.mask)
                )


class EcoRevision(unittest.TestCase):
    def setUp(self):
        self.flat = [model.Descriptor(True, 0, 0, 0, model.region_base(index)) for index in range(model.DESCRIPTORS)]

    def translate(self, request, eco=True, read=None):
        return model.Translator(self.flat, read, eco=eco).translate(request)

    def test_overflow_lane_beside_its_truncated_key(self):
        report("ECO: mask 0x0003, x = 0x0105 and 0x0005, gives a skip group and a looked-up group")
        request = make_request([(0x0105, 0, 0), (0x0005, 0, 0)], mask=0x0003, desc=1)
        base = self.translate(request, eco=False).groups
        eco = self.translate(request).groups
        self.assertEqual([(g.mask, g.key, g.outcome) for g in base], [(0x3, 0x05, "valid")])
        self.assertEqual([(g.mask, g.outcome) for g in eco], [(0x1, "overflow"), (0x2, "valid")])
        self.assertEqual((eco[0].frame, eco[0].resident), (0, False))
        self.assertEqual((eco[1].frame, eco[1].resident), (base[0].frame, base[0].resident))

    def test_overflow_lanes_of_different_keys_form_one_group(self):
        report("ECO: x = 0x0105 and 0x0206 form one skip group, two looked-up groups in the base")
        request = make_request([(0x0105, 0, 0), (0x0206, 0, 0)], mask=0x0003, desc=1)
        self.assertEqual([g.mask for g in self.translate(request, eco=False).groups], [0x1, 0x2])
        eco = self.translate(request).groups
        self.assertEqual([(g.mask, g.frame, g.resident, g.outcome) for g in eco], [(0x3, 0, False, "overflow")])

    def test_inactive_overflow_lane_takes_no_part(self):
        report("ECO: an overflow lane outside the mask joins no group")
        lanes = [(0x0200, 0, 0)] + [(0, 0, 0)] * 14 + [(0xFFFF, 0, 0)]
        translation = self.translate(make_request(lanes, mask=0x0001, desc=1))
        self.assertEqual([g.mask for g in translation.groups], [0x0001])
        self.assertEqual(translation.overflow_count, 1)

    def test_all_lanes_overflow_without_a_read(self):
        report("ECO: sixteen overflow lanes form one group, which reads nothing from L2")
        reads = []
        default = model.DefaultL2()

        def read(address):
            reads.append(address)
            return default(address)

        request = make_request([(0x0100 + 0x0F0F * lane, lane, 0) for lane in range(16)], desc=1)
        translation = self.translate(request, read=read)
        self.assertEqual([(g.mask, g.outcome) for g in translation.groups], [(0xFFFF, "overflow")])
        self.assertEqual((translation.overflow_count, reads), (16, []))
        self.assertEqual(len(self.translate(request, eco=False, read=read).groups), 16)
        self.assertGreater(len(reads), 0)

    def test_invalid_descriptor_groups_overflow_lanes_together(self):
        report("ECO: an invalid descriptor's overflow lanes group together, by its shifts")
        descriptors = list(self.flat)
        descriptors[15] = model.Descriptor(False, 2, 2, 0)
        lanes = [(0, 0, 0), (0x0400, 0, 0), (0x0004, 0, 0), (0x0404, 0, 0)]
        request = make_request(lanes, mask=0xF, desc=15)
        for eco, masks in ((False, [0x3, 0xC]), (True, [0x1, 0xA, 0x4])):
            translation = model.Translator(descriptors, eco=eco).translate(request)
            self.assertEqual([g.mask for g in translation.groups], masks)
            self.assertTrue(all((g.frame, g.resident, g.outcome) == (0, False, "descriptor_invalid") for g in translation.groups))
            self.assertEqual(translation.overflow_count, 2)

    def test_overflow_count_is_the_same_in_both_revisions(self):
        report("ECO: the overflow count does not depend on the revision (500 requests)")
        generator = random.Random(11)
        for _ in range(500):
            lanes = [(generator.choice((5, 0x0105, 0xFFFF)), generator.choice((0, 0x0100)), 0) for _ in range(16)]
            request = make_request(lanes, mask=generator.randrange(0x10000), desc=1)
            self.assertEqual(self.translate(request).overflow_count, self.translate(request, eco=False).overflow_count)

    def test_design_matrix_gives_the_rule(self):
        report("ECO: the grouper's pair formula on P2's matrix gives the rule's matrix and groups (2,000 requests)")
        generator = random.Random(5)
        descriptor = model.Descriptor(True, 2, 2, 0, 0x100)
        for _ in range(2000):
            lanes = [(generator.choice((0, 4, 1028, 0x8004)), generator.choice((0, 4, 0x400)), generator.choice((0, 256))) for _ in range(16)]
            request = make_request(lanes, mask=generator.randrange(0x10000))
            keys, overflow = model.form_keys(descriptor, request)
            base = model.match_rows(keys, overflow, request.mask)
            revised = model.eco_rows(base, overflow, request.mask)
            self.assertEqual(revised, model.match_rows(keys, overflow, request.mask, eco=True))
            self.assertEqual(model.group_masks_from_rows(revised, request.mask), model.group_masks(keys, overflow, request.mask, True))

            # symmetric, and transitive on the active lanes
            for row in range(16):
                for column in range(16):
                    self.assertEqual(revised[row] >> column & 1, revised[column] >> row & 1)
                if request.mask >> row & 1:
                    for column in range(16):
                        if revised[row] >> column & 1:
                            self.assertEqual(revised[column] & revised[row], revised[row])

    def test_eco_groups_shift_the_stream(self):
        report("ECO: a request that splits into two groups delays the next one's load by one edge")
        first = make_request([(0x0105, 0, 0), (0x0005, 0, 0)], mask=0x0003, desc=1)
        second = make_request([(0x0005, 0, 0)], mask=0x0001, desc=1, tag=1)
        timings = {}
        for eco in (False, True):
            counts = [len(self.translate(request, eco=eco).groups) for request in (first, second)]
            timings[eco] = model.schedule(counts)
        self.assertEqual((timings[False][0].issue, timings[False][1].issue), ([4], [5]))
        self.assertEqual((timings[True][0].issue, timings[True][1].issue), ([4, 5], [6]))
        self.assertEqual(timings[True][1].load, timings[False][1].load + 1)


class PageTables(unittest.TestCase):
    def test_default_contents(self):
        report("default L2: directory and leaf entries")
        read = model.DefaultL2()
        data, error = read((model.region_base(3) << 12) + 8 * 100)
        self.assertEqual((data, error), (1 << 63 | 0x8000000 | 3 << 15 | 100, False))
        data, _ = read((model.region_base(3) << 12) + 8 * 250)
        self.assertEqual(data >> 63, 0)
        data, _ = read((0x8018064 << 12) + 8 * 3)
        self.assertEqual(data >> 32, 0x900112A2)
        self.assertEqual(read(0x40_0000_0000 >> 4), (0, False))

    def test_walk_results(self):
        report("walk: valid, not resident, invalid leaf, invalid directory")
        translator = model.Translator()

        def result(x, y, z, desc=3):
            group = translator.translate(make_request([(x, y, z)], mask=1, desc=desc)).groups[0]
            return group.frame, group.resident, group.outcome

        self.assertEqual(result(28, 800, 0), (0x112A2, True, "valid"))
        self.assertEqual(result(20, 800, 0)[1:], (False, "valid"))
        self.assertEqual(result(48, 800, 0), (0, False, "leaf_invalid"))
        self.assertEqual(result(0, 0x3D0, 1), (0, False, "directory_invalid"))

    def test_axi_errors(self):
        report("walk: AXI error on the directory read and on the leaf read")
        request = make_request([(28, 800, 0)], mask=1, desc=3)
        on_directory = model.Translator(read=model.DefaultL2(error_pages={model.region_base(3)}))
        on_leaf = model.Translator(read=model.DefaultL2(error_pages={0x8018064}))
        for translator in (on_directory, on_leaf):
            group = translator.translate(request).groups[0]
            self.assertEqual((group.frame, group.resident, group.outcome), (0, False, "axi_error"))

    def test_any_page_table_function(self):
        report("walk: a page-table function of the caller's, little-endian line")
        memory = {(0x200 << 12) + 8 * 0x12: 1 << 63 | 0x345, (0x345 << 12) + 8 * 0x3C: 0x9000_0ABC << 32 | 0x8000_0DEF}

        def read(address):
            return memory.get(address, 0), False

        descriptors = [model.Descriptor(True, 0, 0, 0, 0x200)] * model.DESCRIPTORS
        translator = model.Translator(descriptors, read)
        key = 0x12 << 9 | 0x79
        request = make_request([(key & 0xFF, key >> 8 & 0xFF, key >> 16), (0x78, key >> 8 & 0xFF, key >> 16)], mask=3)
        groups = translator.translate(request).groups
        self.assertEqual([(group.frame, group.resident) for group in groups], [(0xABC, True), (0xDEF, False)])

    def test_invalid_descriptor(self):
        report("descriptor: invalid descriptor groups as usual and returns frame zero")
        lanes = [(0, 0, 0), (0x8080, 0, 0), (0, 0, 0), (0, 0x8080, 0x8080)]
        groups = model.Translator().translate(make_request(lanes, mask=0xF, desc=15)).groups
        self.assertEqual([group.mask for group in groups], [0x5, 0x2, 0x8])
        self.assertTrue(all((g.frame, g.resident, g.outcome) == (0, False, "descriptor_invalid") for g in groups))


class DescriptorEvents(unittest.TestCase):
    def test_rewrite_between_requests(self):
        report("events: requests before a descriptor write use the old table, later ones the new")
        request = make_request([(28, 800, 0), (20, 800, 0)], mask=3, desc=3)
        moved = model.Descriptor(True, 2, 2, 0, model.region_base(9))
        old = [(g.frame, g.resident) for g in model.Translator().translate(request).groups]
        new = [(g.frame, g.resident) for g in model.Translator(read=None, descriptors=[moved] * 16).translate(request).groups]
        self.assertNotEqual(old, new)

        events = [
            model.Accept(request),
            model.DescriptorWrite(3, {"base": model.region_base(9)}),
            model.Accept(request, partition=2),
            model.Invalidate(),
            model.Accept(request),
        ]
        streams = model.Translator().run(events)
        self.assertEqual([(g.frame, g.resident) for g in streams[0][:2]], old)
        self.assertEqual([(g.frame, g.resident) for g in streams[2]], new)
        self.assertEqual([(g.frame, g.resident) for g in streams[0][2:]], new)

        # a cached line may still answer from the old base until the sweep
        self.assertEqual([g.alternatives for g in streams[2]], [(old[0],), (old[1],)])
        self.assertEqual([g.alternatives for g in streams[0]], [(), (), (), ()])

    def test_shift_change_needs_no_sweep(self):
        report("events: a shape change under the same base leaves no stale result")
        request = make_request([(28, 800, 0), (29, 800, 0), (31, 800, 0)], mask=7, desc=3)
        events = [model.Accept(request), model.DescriptorWrite(3, {"shift_x": 0}), model.Accept(request)]
        stream = model.Translator().run(events)[0]
        self.assertEqual([g.mask for g in stream], [0x7, 0x1, 0x2, 0x4])
        self.assertTrue(all(not g.alternatives for g in stream))

    def test_events_file(self):
        report("events: command-line file of requests, writes and invalidations")
        request = make_request([(28, 800, 0)], mask=1, desc=3)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "events.txt")
            with open(path, "w") as handle:
                handle.write(f"request {request.hex()}\nwrite 3 valid=0\nrequest {request.hex()}\ninvalidate\n")
            status, output = run_quietly(["events", path])
        self.assertEqual(status, 0)
        words = [int(line, 16) for line in output.split()]
        self.assertEqual(words, [0x300112A2, 0x20000000])


class GrouperTiming(unittest.TestCase):
    def test_first_group_after_six_edges(self):
        report("timing: a lone request shows its group on grp_valid 6 edges after acceptance")
        timing = model.schedule([1], accepts=[10])[0]
        self.assertEqual((timing.key_form, timing.match, timing.load, timing.issue, timing.valid), (11, 12, 13, [14], [16]))
        self.assertEqual(timing.overflow_edge, 14)

    def test_one_group_requests_give_one_group_per_cycle(self):
        report("timing: back-to-back one-group requests, one group every cycle")
        timings = model.schedule([1] * 50)
        self.assertEqual([t.accept for t in timings], list(range(50)))
        self.assertEqual([t.issue[0] for t in timings], list(range(4, 54)))

    def test_next_request_loads_after_last_group(self):
        report("timing: next request loaded at the edge its predecessor's last group leaves")
        timings = model.schedule([3, 0, 2, 16, 1])
        self.assertEqual([t.load for t in timings], [3, 6, 7, 9, 25])
        self.assertEqual([t.issue for t in timings][:3], [[4, 5, 6], [], [8, 9]])
        self.assertEqual(timings[3].valid, list(range(12, 28)))

    def test_port_holds_two_requests(self):
        report("timing: acceptance beyond the two-entry port is rejected")
        counts = [16, 1, 1, 1, 1, 1]
        with self.assertRaises(ValueError):
            model.schedule(counts, accepts=list(range(6)))
        earliest = model.schedule(counts)
        self.assertEqual([t.accept for t in earliest], [0, 1, 2, 3, 4, 19])
        self.assertEqual(model.schedule(counts, accepts=[t.accept for t in earliest])[5].issue, [24])

    def test_timing_command(self):
        report("timing: command-line table")
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "requests.memh")
            requests = [make_request([(4 * lane, 0, 0) for lane in range(3)], mask=7, tag=5)]
            model.write_memh(path, "test", [r.hex() for r in requests])
            status, output = run_quietly(["timing", path, "--accept", "2"])
        self.assertEqual(status, 0)
        self.assertIn("0001@6/8 0002@7/9 0004@8/10", output)


class ReplayCredits(unittest.TestCase):
    def test_all_hits(self):
        report("credits: all hits give one group per cycle, down to three credits")
        self.assertEqual(model.simulate_replay([False] * 200, depth=3).rate, 1.0)
        self.assertAlmostEqual(model.simulate_replay([False] * 300, depth=2).rate, 2 / 3, places=2)

    def test_single_miss(self):
        report("credits: one miss holds the stream behind it")
        result = model.simulate_replay([True] + [False] * 40, round_trip=21)
        self.assertEqual(result.issue[:17], list(range(1, 17)) + [25])
        self.assertEqual(result.valid[:3], [23, 24, 25])
        self.assertEqual((result.credit_stalls, result.fill_stalls), (6, 2))

    def test_one_miss_in_sixteen(self):
        report("credits: one miss in 16 groups with a 21-edge round trip")
        with_fill = model.simulate_replay(model.periodic_misses(16000, 16), round_trip=21)
        without_fill = model.simulate_replay(model.periodic_misses(16000, 16), round_trip=21, fill_cycles=0)
        report(f"rate {with_fill.rate:.3f} with fill stalls, {without_fill.rate:.3f} without")
        self.assertAlmostEqual(with_fill.rate, 16 / 24, places=3)
        self.assertAlmostEqual(without_fill.rate, 16 / 23, places=3)
        deeper = model.simulate_replay(model.periodic_misses(16000, 16), round_trip=21, depth=24)
        self.assertGreater(deeper.rate, with_fill.rate)

    def test_random_misses(self):
        report("credits: random misses lower the rate as the miss rate rises")
        rates = [model.simulate_replay(model.random_misses(8000, rate, 3)).rate for rate in (0.0, 1 / 32, 1 / 16, 1 / 4)]
        self.assertEqual(rates[0], 1.0)
        self.assertEqual(rates, sorted(rates, reverse=True))
        self.assertEqual(model.random_misses(100, 0.1, 3), model.random_misses(100, 0.1, 3))


class VectorFiles(unittest.TestCase):
    def test_request_packing(self):
        report("vectors: request and group bit layout")
        x = tuple(0x1000 + lane for lane in range(16))
        request = model.Request(x, (0xAAAA,) * 16, (0x5555,) * 16, 0x8001, 0xC, 0x9F)
        word = request.word()
        self.assertEqual(len(request.hex()), 200)
        self.assertEqual(word >> 16 * 3 & 0xFFFF, 0x1003)
        self.assertEqual(word >> 256 & 0xFFFF, 0xAAAA)
        self.assertEqual(word >> 512 & 0xFFFF, 0x5555)
        self.assertEqual((word >> 768 & 0xFFFF, word >> 784 & 0xF, word >> 788), (0x8001, 0xC, 0x9F))
        self.assertEqual(model.Request.from_word(word), request)
        group = model.Group(0x9F, 0x8001, 0xABCDEF1, True, 0, 0, "valid")
        self.assertEqual(group.hex(), "13f0003abcdef1")

    def committed_seed(self):
        with open(gen_cases.REQUESTS_PATH) as handle:
            header = handle.readline()
        self.assertTrue(header.startswith("// generated by model/gen_cases.py --seed "), header)
        return int(header.split("--seed ")[1].split(";")[0])

    def test_committed_files_are_current(self):
        report("vectors: committed files match a fresh run of the generator")
        seed = self.committed_seed()
        with tempfile.TemporaryDirectory() as folder:
            requests = os.path.join(folder, "requests.memh")
            groups = os.path.join(folder, "groups.memh")
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main(["--seed", str(seed), "--requests", requests, "--groups", groups])
            for fresh, committed in ((requests, gen_cases.REQUESTS_PATH), (groups, gen_cases.GROUPS_PATH)):
                with open(fresh) as first, open(committed) as second:
                    self.assertEqual(first.read(), second.read(), committed)
        status, output = run_quietly(["check", gen_cases.REQUESTS_PATH, gen_cases.GROUPS_PATH])
        report(output.strip().splitlines()[-1])
        self.assertEqual(status, 0)

    def test_committed_eco_files_are_current(self):
        report("vectors: committed ECO files match fresh runs of the generator")
        seed = self.committed_seed()
        with tempfile.TemporaryDirectory() as folder:
            requests = os.path.join(folder, "requests.memh")
            groups = os.path.join(folder, "groups.memh")
            cases = os.path.join(folder, "cases.memh")
            expected = os.path.join(folder, "expected.memh")
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main(["--seed", str(seed), "--eco", "--requests", requests, "--groups", groups])
                gen_cases.main(["--eco", "--directed", "--requests", cases, "--groups", expected])
            pairs = (
                (requests, gen_cases.REQUESTS_PATH),
                (groups, gen_cases.ECO_GROUPS_PATH),
                (cases, gen_cases.ECO_CASES_REQUESTS_PATH),
                (expected, gen_cases.ECO_CASES_GROUPS_PATH),
            )
            for fresh, committed in pairs:
                with open(fresh) as first, open(committed) as second:
                    self.assertEqual(first.read(), second.read(), committed)
        status, output = run_quietly(["check", "--eco", gen_cases.REQUESTS_PATH, gen_cases.ECO_GROUPS_PATH])
        report(output.strip().splitlines()[-1])
        self.assertEqual(status, 0)

        # the two revisions' files differ, so each run checks its own revision
        status, output = run_quietly(["check", gen_cases.REQUESTS_PATH, gen_cases.ECO_GROUPS_PATH])
        report(f"ECO groups against the base revision: {output.strip().splitlines()[-1]}")
        self.assertNotEqual(status, 0)

    def test_eco_files_cover_the_rule(self):
        report("vectors: the ECO files hold overflow groups, mixed requests and an invalid descriptor")
        requests = model.read_requests(gen_cases.REQUESTS_PATH)
        translator = model.Translator(eco=True)
        outcomes = [group.outcome for request in requests for group in translator.translate(request).groups]
        self.assertGreaterEqual(outcomes.count("overflow"), 10)

        cases = model.read_requests(gen_cases.ECO_CASES_REQUESTS_PATH)
        translator = model.Translator(gen_cases.overflow_run_descriptors(), eco=True)
        translations = [translator.translate(request) for request in cases]
        kinds = set()
        for request, item in zip(cases, translations):
            outcomes = {group.outcome for group in item.groups}
            if "overflow" in outcomes and "valid" in outcomes:
                kinds.add("mixed")
            if [group.mask for group in item.groups] == [0xFFFF] and outcomes == {"overflow"}:
                kinds.add("all lanes")
            if request.desc == 15 and item.overflow_count:
                kinds.add("invalid descriptor")
            if request.mask == 0x0001 and request.x[15] == 0xFFFF:
                kinds.add("inactive lane")
        self.assertEqual(kinds, {"mixed", "all lanes", "invalid descriptor", "inactive lane"})

    def test_stream_covers_the_cases(self):
        report("vectors: the stream holds every kind of case")
        requests = model.read_requests(gen_cases.REQUESTS_PATH)
        translator = model.Translator()
        translations = [translator.translate(request) for request in requests]
        outcomes = {group.outcome for item in translations for group in item.groups}
        counts = [len(item.groups) for item in translations]
        self.assertGreaterEqual(len(requests), 190)
        self.assertIn(0, [request.mask for request in requests])
        self.assertIn(15, [request.desc for request in requests])
        self.assertIn(16, counts)
        self.assertTrue(any(r.mask == 0xFFFF and n == 1 for r, n in zip(requests, counts)))
        self.assertTrue(any(item.overflow_count for item in translations))
        self.assertTrue({"valid", "leaf_invalid", "directory_invalid", "descriptor_invalid"} <= outcomes)
        self.assertTrue(any(not g.resident for item in translations for g in item.groups if g.outcome == "valid"))
        shared_lines = 0
        for item in translations:
            keys = {group.key for group in item.groups}
            shared_lines += sum(1 for key in keys if key ^ 1 in keys)
        self.assertGreater(shared_lines, 0)

    def test_invalid_descriptor_groups_ignore_shifts(self):
        report("vectors: descriptor 15 requests group alike under every shift")
        requests = [r for r in model.read_requests(gen_cases.REQUESTS_PATH) if r.desc == 15]
        self.assertTrue(requests)
        for shifts in ((x, y, z) for x in range(16) for y in range(16) for z in range(16)):
            descriptor = model.Descriptor(False, *shifts)
            for request in requests:
                keys, overflow = model.form_keys(descriptor, request)
                reference = model.form_keys(model.Descriptor(False, 2, 2, 0), request)
                self.assertEqual(
                    model.group_masks(keys, overflow, request.mask), model.group_masks(*reference, request.mask)
                )

    def test_corrupted_request_fails_the_check(self):
        report("vectors: a corrupted request line fails the comparison")
        with open(gen_cases.REQUESTS_PATH) as handle:
            lines = handle.read().splitlines()
        requests = model.read_requests(gen_cases.REQUESTS_PATH)
        target = next(number for number, request in enumerate(requests) if request.mask & 1 and request.desc != 15)
        line = lines[target + 1]
        word = int(line, 16) + 4
        corrupted = dict(coordinate=f"{word:0200x}", garbage=line[:-1] + "g")
        with tempfile.TemporaryDirectory() as folder:
            for name, text in corrupted.items():
                path = os.path.join(folder, f"{name}.memh")
                with open(path, "w") as handle:
                    handle.write("\n".join(lines[: target + 1] + [text] + lines[target + 2 :]) + "\n")
                status, output = run_quietly(["check", path, gen_cases.GROUPS_PATH])
                report(f"{name} on request {target}: exit {status}, {output.strip().splitlines()[-1]}")
                self.assertNotEqual(status, 0)


class CommandLine(unittest.TestCase):
    def test_help(self):
        report("command line: --help")
        result = subprocess.run(
            [sys.executable, os.path.join(MODEL_DIRECTORY, "stt_model.py"), "--help"], capture_output=True, text=True
        )
        self.assertEqual(result.returncode, 0)
        for command in ("groups", "check", "timing", "rate", "events"):
            self.assertIn(command, result.stdout)

    def test_descriptor_and_error_options(self):
        report("command line: --desc and --error-page change the expected groups")
        request = make_request([(28, 800, 0)], mask=1, desc=3)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "requests.memh")
            model.write_memh(path, "test", [request.hex()])
            outputs = []
            for options in ([], ["--desc", "3=1,2,2,0,0x340"], ["--error-page", hex(model.region_base(3))]):
                status, output = run_quietly(["groups", path] + options)
                self.assertEqual(status, 0)
                outputs.append(int(output, 16))
        moved = model.Translator([model.Descriptor(True, 2, 2, 0, 0x340)] * 16).translate(request).groups[0]
        self.assertEqual(outputs, [0x300112A2, moved.word(), 1 << 29])

    def test_rate_command(self):
        report("command line: rate")
        status, output = run_quietly(["rate", "--groups", "1600"])
        self.assertEqual(status, 0)
        self.assertIn("0.66", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
