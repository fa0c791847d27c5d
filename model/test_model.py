import itertools
import math
import random
import unittest
from collections import Counter

import numpy as np

import cycle_model
import sjf_model as model


def keys_of_slice(number, count):
    keys = np.arange(1, 8 * count + 1)
    chosen = keys[model.slice_array(keys) == number][:count]
    return [int(key) for key in chosen]


def probe_trace(table, key):
    fields = model.hash_fields(key)
    return table.slices[fields.slice].probe(key, fields)


class HashTest(unittest.TestCase):
    def test_first_masks(self):
        self.assertEqual(model.MASKS[0], 0x00000638)
        self.assertEqual(model.MASKS[1], 0x000004A8)
        self.assertEqual(len(model.MASKS), 46)

    def test_vector_and_scalar_slices_agree(self):
        generator = random.Random(5)
        keys = [generator.getrandbits(32) for _ in range(2000)]
        expected = [model.hash_fields(key).slice for key in keys]
        self.assertEqual([int(number) for number in model.slice_array(keys)], expected)

    def test_consecutive_keys_fill_slices_evenly(self):
        for start in (1, 0x89ABCDEF, 0xFFFFF800):
            keys = [(start + index) & model.WORD_MASK for index in range(4096)]
            loads = Counter(model.hash_fields(key).slice for key in keys)
            self.assertEqual(sorted(loads.items()), [(number, 1024) for number in range(4)])

    def test_every_offset_fills_slices_evenly(self):
        windows, failures = model.offset_check([0x7FFFF801])
        self.assertEqual(windows, 4097)
        self.assertEqual(failures, [])


class TableTest(unittest.TestCase):
    def test_latest_duplicate_wins(self):
        beats = [model.make_beat(model.CLEAR, [])]
        beats += model.beats_of(model.BUILD, [(7, 100), (8, 101), (7, 102)])
        beats += model.beats_of(model.PROBE, [(7, 1), (8, 2), (9, 3)])
        self.assertEqual(model.Engine().run(beats).pairs, [(1, 102), (2, 101)])

    def test_probe_sees_only_earlier_builds(self):
        beats = model.beats_of(model.BUILD, [(5, 50)])
        beats += model.beats_of(model.PROBE, [(5, 1), (6, 2)])
        beats += model.beats_of(model.BUILD, [(6, 60)])
        beats += model.beats_of(model.PROBE, [(5, 3), (6, 4)])
        self.assertEqual(model.Engine().run(beats).pairs, [(1, 50), (3, 50), (4, 60)])

    def test_clear_reserved_and_partial_lanes(self):
        lanes = [(8, 80), (9, 90), (10, 100), (11, 110)]
        tdata = sum((key | (row << 32)) << (64 * lane) for lane, (key, row) in enumerate(lanes))
        partial = model.beat_from_bus(tdata, 0xFF007FFF, model.BUILD)
        self.assertEqual(partial.valid, (True, False, False, True))

        beats = model.beats_of(model.BUILD, [(5, 50), (6, 60)])
        beats.append(model.make_beat(model.CLEAR, [(5, 1)]))
        beats.append(partial)
        beats.append(model.make_beat(model.RESERVED, [(12, 120)]))
        beats += model.beats_of(model.PROBE, [(5, 1), (6, 2), (8, 3), (9, 4), (10, 5), (11, 6), (12, 7)])
        outcome = model.Engine().run(beats)
        self.assertEqual(outcome.pairs, [(3, 80), (6, 110)])
        self.assertEqual(sum(outcome.rows), 2)

    def test_full_slice_drops_and_flags(self):
        keys = keys_of_slice(2, 1024)
        other = keys_of_slice(1, 1)[0]
        pairs = [(key, row) for row, key in enumerate(keys)] + [(keys[0], 5000), (other, 6000)]
        beats = model.beats_of(model.BUILD, pairs)
        beats += model.beats_of(model.PROBE, [(keys[0], 1), (keys[-1], 2), (other, 3)])
        outcome = model.Engine().run(beats)

        self.assertEqual(outcome.dropped, [(256, 0)])
        self.assertEqual(outcome.overflow, [False, False, True, False])
        self.assertEqual(outcome.rows, [0, 1, 1024, 0])
        self.assertEqual(outcome.pairs, [(1, 0), (2, 1023), (3, 6000)])

    def test_shared_filter_and_head_words(self):
        keys = keys_of_slice(0, 1024)
        for word in ("filter", "head"):
            groups = {}
            for key in keys:
                fields = model.hash_fields(key)
                bank = getattr(fields, word + "_bank")
                groups.setdefault((bank, getattr(fields, word + "_word")), []).append(key)
            first, second = next(group for group in groups.values() if len(group) > 1)[:2]

            engine = model.Engine()
            engine.run(model.beats_of(model.BUILD, [(first, 10), (second, 11)]))
            self.assertEqual(probe_trace(engine, first).build_row, 10)
            self.assertEqual(probe_trace(engine, second).build_row, 11)


class MemoryTestTest(unittest.TestCase):
    def test_good_memories_pass(self):
        self.assertFalse(model.slice_memory_test([]).failed)
        self.assertFalse(model.top_memory_test([]).failed)

    def test_stuck_at_one_is_seen_by_first_read_of_zero(self):
        result = model.slice_memory_test([model.Fault(5, 17, 100, 1)])
        self.assertEqual(result, model.TestResult(True, 5, 17, 1))

    def test_stuck_at_zero_is_seen_by_first_read_of_one(self):
        result = model.slice_memory_test([model.Fault(0, 255, 63, 0)])
        self.assertEqual(result, model.TestResult(True, 0, 255, 2))
        result = model.top_memory_test([model.Fault(2, 31, 45, 0)])
        self.assertEqual(result, model.TestResult(True, 2, 31, 2))

    def test_first_failing_read_wins(self):
        faults = [model.Fault(1, 3, 0, 0), model.Fault(6, 200, 127, 1)]
        self.assertEqual(model.slice_memory_test(faults), model.TestResult(True, 6, 200, 1))
        faults = [model.Fault(7, 40, 1, 1), model.Fault(3, 40, 9, 1)]
        self.assertEqual(model.slice_memory_test(faults), model.TestResult(True, 3, 40, 1))


class CapacityTest(unittest.TestCase):
    def test_simulated_overflow_share_matches_exact(self):
        builds = 20000
        exact = model.exact_overflow_share(3800)
        simulated = model.overflow_share(3800, builds, seed=2)
        sigma = math.sqrt(exact * (1 - exact) / builds)
        self.assertLess(abs(simulated - exact), 4 * sigma)

    def test_exact_share_of_full_build(self):
        log_fit = math.lgamma(4097) - 4 * math.lgamma(1025) - 4096 * math.log(4)
        self.assertAlmostEqual(model.exact_overflow_share(4096), 1 - math.exp(log_fit), places=9)


class CycleModelTest(unittest.TestCase):
    def reference_table(self):
        engine = model.Engine()
        engine.run(cycle_model.build_beats(1, 4096))
        return engine

    def test_pairs_match_reference(self):
        built = list(range(1, 4001))
        beats = cycle_model.build_beats(1, 4000)
        beats += model.beats_of(model.BUILD, [(17, 9000), (18, 9001)])
        beats += list(itertools.islice(cycle_model.probe_beats(3, 0.3, built), 1500))
        beats += model.beats_of(model.PROBE, [(17, 1 << 20), (18, (1 << 20) + 1)])
        expected = model.Engine().run(beats).pairs

        for depth, step_cycles in ((2, 1), (4, 2), (8, 1)):
            engine = cycle_model.Engine(depth, step_cycles, iter(beats),
                                        output_ready=lambda edge: edge % 3 != 0)
            self.assertEqual(engine.run_until_idle(), expected)

    def test_reject_and_walk_latency(self):
        table = self.reference_table()
        reject = next(key for key in range(1 << 20, 1 << 21) if not probe_trace(table, key).passed)
        hit = next(key for key in range(1, 4097) if len(probe_trace(table, key).rows) == 1)

        for step_cycles, walk_latency in ((1, 9), (2, 11)):
            for key, latency in ((reject, 6), (hit, walk_latency)):
                beats = cycle_model.build_beats(1, 4096) + [model.make_beat(model.PROBE, [(key, 7)])]
                engine = cycle_model.Engine(4, step_cycles, iter(beats))
                engine.run_until_idle()
                request = engine.retired[-1][1]
                self.assertEqual(request.arrived - request.dispatched, latency)

    def test_probe_takes_port_with_fewer_outstanding(self):
        keys = keys_of_slice(0, 6)
        beats = [model.make_beat(model.PROBE, [(key, row)]) for row, key in enumerate(keys)]
        engine = cycle_model.Engine(4, 1, iter(beats))
        engine.run_until_idle()
        self.assertEqual([request.port for _, request in engine.retired], [0, 1, 0, 1, 0, 1])

    def stalled_run(self, depth):
        keys = keys_of_slice(0, 400)
        beats = model.beats_of(model.PROBE, [(key, row) for row, key in enumerate(keys)])
        engine = cycle_model.Engine(depth, 1, iter(beats), output_ready=lambda edge: False)
        for _ in range(150):
            engine.cycle()
        return engine

    def test_link_room_is_exactly_enough(self):
        for depth in (2, 4):
            engine = self.stalled_run(depth)
            ports = engine.slices[0].ports
            self.assertEqual([port.peak for port in ports], [depth + 4] * 2)
            self.assertEqual([receiver.peak for receiver in engine.receivers[0]], [depth + 4] * 2)

        saved = cycle_model.LINK_SKID
        cycle_model.LINK_SKID = 3
        try:
            with self.assertRaises(AssertionError):
                self.stalled_run(4)
        finally:
            cycle_model.LINK_SKID = saved

    def test_planned_depth_sustains_three_rows(self):
        result = cycle_model.measure(4, 2, cycles=4000, warmup=500)
        self.assertGreaterEqual(result["rows_per_cycle"], 3.0)
        self.assertAlmostEqual(result["hit_share"], 0.1, delta=0.02)
        self.assertEqual(set(result["clean_latency"]), {6})


if __name__ == "__main__":
    unittest.main()
