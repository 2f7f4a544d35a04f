import re
import tempfile
import unittest
from contextlib import redirect_stderr
from functools import partial
from io import StringIO
from pathlib import Path

import gen_cases
from veery_pf_model import (
    COUNTER,
    LOAD,
    NO_LOOKUP,
    PAGE_WALK,
    PRIMARY_MISS,
    SECONDARY_MISS,
    SOFTWARE_PREFETCH,
    SPATIAL,
    STORE,
    STRIDE,
    Config,
    PatternTable,
    VeeryPfModel,
    check_case,
    decode_cycle,
    encode_cycle,
    pc_hash,
    pht_key,
    request_word,
    rtl_region_entries,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
FILL_PC = 0x00007F0000ABC0
TABLE_SIZES = sorted({48, 64, rtl_region_entries()})


def line_of(region, offset):
    return region << 6 | offset


def table_size(model):
    return len(model.regions.entries)


def fill(model, count, first_region=0x300000):
    # single accesses that step one page and one line, so the stride side stays silent
    for step in range(count):
        model.train(FILL_PC, line_of(first_region + step, step % 64))


class HashTest(unittest.TestCase):
    def test_pc_hash_folds_three_fields(self):
        pc = 0xA << 44 | 0x155555 << 22 | 0x2AAAAA
        self.assertEqual(pc_hash(pc), 0x3FFFF5)

    def test_pht_key_fields(self):
        self.assertEqual(pht_key(1 << 9), (1, 0x200))
        self.assertEqual(pht_key(1 << 27), (0, 1 << 13))
        self.assertEqual(pht_key(1 << 18 | 1), (0, 17))


class TrainFilterTest(unittest.TestCase):
    def test_default_mask(self):
        model = VeeryPfModel()
        model.train(0x1000, line_of(0x5000, 1), PAGE_WALK, PRIMARY_MISS)
        model.train(0x1000, line_of(0x5000, 2), LOAD, NO_LOOKUP)
        model.train(0x1000, line_of(0x5000, 3), SOFTWARE_PREFETCH, PRIMARY_MISS)
        self.assertEqual(model.counters[COUNTER["train_events"]], 0)
        model.train(0x1000, line_of(0x5000, 4), STORE, SECONDARY_MISS)
        model.train(0x1000, line_of(0x5000, 5), LOAD | PAGE_WALK, PRIMARY_MISS)
        self.assertEqual(model.counters[COUNTER["train_events"]], 2)
        self.assertEqual(model.counters[COUNTER["region_allocations"]], 1)


class RegionTableTest(unittest.TestCase):
    def test_default_size_is_the_rtl_default(self):
        self.assertEqual(table_size(VeeryPfModel()), rtl_region_entries())

    def test_size_limits(self):
        for size in (47, 65):
            with self.assertRaises(ValueError):
                VeeryPfModel(region_entries=size)

    def test_lowest_invalid_then_not_used(self):
        for size in TABLE_SIZES:
            with self.subTest(entries=size):
                model = VeeryPfModel(region_entries=size)
                fill(model, size)
                entries = model.regions.entries
                self.assertTrue(all(entry.valid for entry in entries))
                self.assertEqual([entry.used for entry in entries].count(True), 1)
                self.assertTrue(entries[-1].used)

                model.train(FILL_PC, line_of(0x300001, 9))
                record = model.train(FILL_PC, line_of(0x400000, 0))
                self.assertEqual(record.entry, 0)
                record = model.train(FILL_PC, line_of(0x400001, 0))
                self.assertEqual(record.entry, 2)

    def test_clear_spares_entry_touched_now(self):
        for size in TABLE_SIZES:
            with self.subTest(entries=size):
                model = VeeryPfModel(region_entries=size)
                fill(model, size)
                for region in range(0x300000, 0x300000 + size - 1):
                    if region != 0x300005:
                        model.train(FILL_PC, line_of(region, 63))
                self.assertFalse(model.regions.entries[5].used)
                model.train(FILL_PC, line_of(0x300005, 62))
                used = [number for number, entry in enumerate(model.regions.entries) if entry.used]
                self.assertEqual(used, [5])
                record = model.train(FILL_PC, line_of(0x400000, 0))
                self.assertEqual(record.entry, 0)

    def test_only_hit_regions_train(self):
        for size in TABLE_SIZES:
            with self.subTest(entries=size):
                model = VeeryPfModel(region_entries=size)
                trigger_pc = 0x00007F0000123440
                model.train(trigger_pc, line_of(0x10, 7))
                model.train(trigger_pc, line_of(0x10, 9))
                model.train(trigger_pc, line_of(0x10, 7))
                model.train(trigger_pc, line_of(0x11, 3))
                fill(model, size - 2)
                self.assertEqual(model.counters[COUNTER["region_trained"]], 0)

                record = model.train(FILL_PC, line_of(0x400000, 0))
                self.assertEqual(record.entry, 0)
                index, tag = pht_key(pc_hash(trigger_pc) << 6 | 7)
                self.assertEqual(record.update, (index, tag, 1 << 7 | 1 << 9))
                record = model.train(FILL_PC, line_of(0x400001, 0))
                self.assertEqual(record.entry, 1)
                self.assertIsNone(record.update)
                self.assertEqual(model.counters[COUNTER["region_trained"]], 1)


class PatternTableTest(unittest.TestCase):
    def test_update_rules(self):
        table = PatternTable()
        table.update(7, 0x111, 0xF0)
        table.update(7, 0x111, 0xF0)
        table.update(7, 0x111, 0xF0)
        table.update(7, 0x111, 0xF0)
        self.assertEqual(table.sets[7][0], [3, 0x111, 0xF0])
        table.update(7, 0x111, 0x0F)
        self.assertEqual(table.sets[7][0], [1, 0x111, 0x0F])

        table.update(7, 0x111, 0x0F)
        table.update(7, 0x222, 0x1)
        table.update(7, 0x333, 0x2)
        table.update(7, 0x333, 0x2)
        table.update(7, 0x444, 0x3)
        self.assertEqual([way[1] for way in table.sets[7]], [0x111, 0x222, 0x333, 0x444])
        table.update(7, 0x555, 0x4)
        self.assertEqual(table.sets[7][1], [1, 0x555, 0x4])
        table.update(7, 0x666, 0x5)
        self.assertEqual(table.sets[7][1], [1, 0x666, 0x5])

    def test_lookup_threshold(self):
        table = PatternTable()
        table.update(3, 0x2A, 0x6)
        self.assertIsNone(table.lookup(3, 0x2A, 2))
        self.assertEqual(table.lookup(3, 0x2A, 1), (1, 0x6))
        self.assertIsNone(table.lookup(3, 0x2B, 1))
        self.assertIsNone(table.lookup(4, 0x2A, 1))


class ReplayTest(unittest.TestCase):
    def train_and_evict(self, model, pc, region, offsets):
        for offset in offsets:
            model.train(pc, line_of(region, offset))
        fill(model, table_size(model), first_region=0x300000 + region * 0x100)

    def test_trigger_masked_and_degree_cap(self):
        model = VeeryPfModel()
        pc = 0x00007F0000200000
        offsets = [5] + list(range(0, 64, 3))
        self.train_and_evict(model, pc, 0x20, offsets)
        record = model.train(pc, line_of(0x21, 5))
        self.assertTrue(record.pht_hit)
        expected = sorted(set(offsets) - {5})[:16]
        self.assertEqual(record.issued, [request_word(line_of(0x21, bit), SPATIAL, False) for bit in expected])

    def test_hint_at_confidence_three_and_threshold(self):
        model = VeeryPfModel(Config(throttle=0x02020100))
        pc = 0x00007F0000300000
        for round_number in range(3):
            self.train_and_evict(model, pc, 0x40 + round_number, [9, 10, 11])
            record = model.train(pc, line_of(0x50 + round_number, 9))
            if round_number == 0:
                self.assertFalse(record.pht_hit)
            else:
                self.assertTrue(record.pht_hit)
            fill(model, table_size(model), first_region=0x500000 + round_number * 0x100)
        self.assertEqual(record.issued, [request_word(line_of(0x52, bit), SPATIAL, True) for bit in (10, 11)])


class StrideTest(unittest.TestCase):
    def test_confidence_candidate_and_hint(self):
        model = VeeryPfModel()
        pc = 0x00007F0000400040
        base = line_of(0x7000, 0)
        records = [model.train(pc, base + 2 * step) for step in range(6)]
        self.assertEqual([record.stride_candidate for record in records[:3]], [None, None, None])
        self.assertEqual(records[3].stride_candidate, (base + 6 + 8, STRIDE, False))
        self.assertEqual(records[4].stride_candidate, (base + 8 + 8, STRIDE, True))
        self.assertEqual(model.counters[COUNTER["stride_candidates"]], 3)

    def test_page_edge_and_negative_stride(self):
        model = VeeryPfModel()
        pc = 0x00007F0000400080
        base = line_of(0x7100, 0)
        lines = [base + offset for offset in (30, 27, 24, 21, 18, 15, 12, 9, 6)]
        candidates = [model.train(pc, line).stride_candidate for line in lines]
        self.assertEqual(
            [candidate and candidate[0] - base for candidate in candidates],
            [None, None, None, 9, 6, 3, 0, None, None],
        )

    def test_delta_zero_and_out_of_range(self):
        model = VeeryPfModel()
        pc = 0x00007F00004000C0
        entry = model.strides.entries[pc_hash(pc) & 0xFF]
        base = line_of(0x7200, 0)
        model.train(pc, base)
        model.train(pc, base + 3000)
        self.assertEqual(entry[2:], [0, 0])
        model.train(pc, base + 3004)
        model.train(pc, base + 3008)
        model.train(pc, base + 3008)
        self.assertEqual(entry[1:], [base + 3008, 4, 1])
        model.train(pc, base + 3009)
        self.assertEqual(entry[1:], [base + 3009, 4, 0])

    def test_exact_delta_across_the_ends_of_the_line_space(self):
        top = (1 << 46) - 1
        cases = [
            ([top - 5, top - 3, top - 1, 0], []),
            ([4, 2, 0, top - 1], []),
            ([top - 1, 1, 4, 7], [0x13]),
            ([1, top - 1, top - 4, top - 7], [top - 19]),
        ]
        for number, (lines, expected) in enumerate(cases):
            model = VeeryPfModel(Config(control=0x2, throttle=0x01010100))
            pc = 0x00007F0000400140 + (number << 22)
            candidates = [model.train(pc, line).stride_candidate for line in lines]
            self.assertEqual([candidate[0] for candidate in candidates if candidate], expected, f"lines {lines}")

    def test_tag_miss_replaces(self):
        model = VeeryPfModel()
        first = 0x00007F0000400100
        second = first ^ 0x100
        self.assertEqual(pc_hash(first) & 0xFF, pc_hash(second) & 0xFF)
        base = line_of(0x7300, 0)
        for step in range(4):
            model.train(first, base + step)
        model.train(second, base + 40)
        self.assertEqual(model.strides.entries[pc_hash(first) & 0xFF], [pc_hash(second) >> 8 & 0xF, base + 40, 0, 0])


class FilterTest(unittest.TestCase):
    def test_window_and_feedback_clear(self):
        model = VeeryPfModel()
        lines = [line_of(0x9000 + step, 1) for step in range(33)]
        model._issue([(line, STRIDE, False) for line in lines[:32]], model.train(0, 0, PAGE_WALK))
        self.assertIn(lines[0], model.filter)
        model._issue([(lines[32], STRIDE, False)], model.train(0, 0, PAGE_WALK))
        self.assertNotIn(lines[0], model.filter)

        model.feedback(1 << 48 | request_word(lines[5], STRIDE, False))
        self.assertIn(lines[5], model.filter)
        model.feedback(request_word(lines[6], STRIDE, False))
        self.assertNotIn(lines[6], model.filter)
        self.assertEqual(model.counters[COUNTER["feedback_used"]], 1)
        self.assertEqual(model.counters[COUNTER["feedback_unused"]], 1)

        model._issue([(lines[5], STRIDE, False), (lines[6], STRIDE, False), (lines[6], SPATIAL, False)], model.train(0, 0, PAGE_WALK))
        self.assertEqual(model.counters[COUNTER["candidates_filtered"]], 2)
        self.assertEqual(model.counters[COUNTER["requests_issued"]], 34)


class HazardTest(unittest.TestCase):
    def test_stride_candidate_on_a_replay_line(self):
        model = VeeryPfModel()
        pc = 0x00007F0000600040
        hash_value = pc_hash(pc)
        index, tag = pht_key(hash_value << 6 | 5)
        model.patterns.update(index, tag, 1 << 5 | 1 << 53)
        model.strides.entries[hash_value & 0xFF] = [hash_value >> 8 & 0xF, line_of(0x8FFF, 57), 12, 1]
        record = model.train(pc, line_of(0x9000, 5))
        self.assertEqual(record.stride_candidate[0], line_of(0x9000, 53))
        self.assertEqual(record.replay_lines[0][0], line_of(0x9000, 53))
        self.assertEqual(len(record.hazards), 1)

    def test_filter_entry_overwritten_by_its_own_event(self):
        model = VeeryPfModel()
        oldest = line_of(0x9100, 10)
        model._issue([(oldest, SPATIAL, False)] + [(line_of(0x9200 + step, 0), SPATIAL, False) for step in range(31)], model.train(0, 0, PAGE_WALK))
        pc = 0x00007F0000600080
        index, tag = pht_key(pc_hash(pc) << 6)
        model.patterns.update(index, tag, 0xFFFF)
        record = model.train(pc, line_of(0x9100, 0))
        self.assertEqual(len(record.replay_lines), 15)
        self.assertEqual(len(record.hazards), 1)
        self.assertEqual(model.hazards, [(record.number, record.hazards[0])])


class ThrottleTest(unittest.TestCase):
    def feed(self, model, source, used, unused, late=0):
        word = request_word(0x123, source, False)
        for number in range(used):
            model.feedback(word | 1 << 48 | (1 << 49 if number < late else 0))
        for _ in range(unused):
            model.feedback(word)

    def test_interval_moves_degree(self):
        model = VeeryPfModel()
        self.assertEqual(model.throttle.degree, [16, 4])
        self.feed(model, SPATIAL, 192, 63)
        self.assertEqual(model.throttle.degree, [16, 4])
        self.feed(model, SPATIAL, 0, 1)
        self.assertEqual(model.throttle.degree, [17, 4])
        self.feed(model, SPATIAL, 128, 128, late=64)
        self.assertEqual(model.throttle.degree, [18, 4])
        self.feed(model, SPATIAL, 128, 128, late=63)
        self.assertEqual(model.throttle.degree, [18, 4])
        self.feed(model, STRIDE, 127, 129)
        self.assertEqual(model.throttle.degree, [18, 3])

    def test_limits(self):
        model = VeeryPfModel()
        for _ in range(6):
            self.feed(model, STRIDE, 256, 0)
        self.assertEqual(model.throttle.degree[STRIDE], 8)
        for _ in range(10):
            self.feed(model, STRIDE, 0, 256)
        self.assertEqual(model.throttle.degree[STRIDE], 1)


    def test_minimum_above_maximum_wins(self):
        model = VeeryPfModel(Config(spatial_degree=0x0009070D, stride_degree=0x00030206, throttle=0x01010008))
        self.assertEqual(model.throttle.degree, [9, 3])
        for source in (SPATIAL, STRIDE):
            self.feed(model, source, 8, 0)
            self.assertEqual(model.throttle.degree[source], [13, 6][source == STRIDE])
            self.feed(model, source, 5, 3, late=2)
            self.assertEqual(model.throttle.degree[source], [13, 6][source == STRIDE])
            self.feed(model, source, 0, 8)
            self.assertEqual(model.throttle.degree[source], [13, 6][source == STRIDE])


class ControlTest(unittest.TestCase):
    def test_disabled_sides_keep_training(self):
        model = VeeryPfModel(Config(control=0))
        pc = 0x00007F0000500040
        base = line_of(0x7400, 0)
        records = [model.train(pc, base + step) for step in range(4)]
        self.assertEqual(model.counters[COUNTER["pht_lookups"]], 0)
        self.assertIsNone(records[-1].stride_candidate)
        self.assertEqual(model.strides.entries[pc_hash(pc) & 0xFF][3], 2)

        model.load_config(Config(control=0x2))
        record = model.train(pc, base + 4)
        self.assertEqual(record.stride_candidate, (base + 8, STRIDE, True))
        record = model.train(pc, line_of(0x7401, 0))
        self.assertIsNone(record.lookup)

    def test_load_restarts_degrees(self):
        model = VeeryPfModel()
        for _ in range(256):
            model.feedback(1 << 48 | request_word(0x40, SPATIAL, False))
        for _ in range(5):
            model.feedback(request_word(0x80, STRIDE, False))
        self.assertEqual(model.throttle.degree, [17, 4])
        model.load_config(Config(spatial_degree=0x00082002))
        self.assertEqual(model.throttle.degree, [8, 4])
        self.assertEqual(model.throttle.unused, [0, 0])


class VectorTest(unittest.TestCase):
    def test_cycle_round_trip(self):
        training = (0xFEDCBA987654, 0x2ABCDEF01234, 0x8001, 2)
        feedback = 0x3_FFFF_FFFF_FFFF
        self.assertEqual(decode_cycle(encode_cycle(training, feedback)), (training, feedback))
        self.assertEqual(len(encode_cycle(training, feedback)), 42)
        self.assertEqual(decode_cycle(encode_cycle()), (None, None))
        self.assertEqual(int(encode_cycle(training), 16) >> 164, 0)

    def test_committed_cases_match_model(self):
        stimuli = sorted(CASES.glob("*_stim.hex"))
        self.assertTrue(stimuli, "no generated cases")
        for stimulus in stimuli:
            name = stimulus.name[: -len("_stim.hex")]
            with self.subTest(case=name):
                model, problems = check_case(CASES, name)
                self.assertEqual(problems, [])
                self.assertEqual(model.hazards, [])


class RtlParameterTest(unittest.TestCase):
    def parse(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "veery_pf.sv"
            path.write_text(text)
            return rtl_region_entries(path)

    def test_parses_the_module_header(self):
        self.assertEqual(self.parse("module veery_pf #(\n  parameter int REGION_ENTRIES = 56\n) (\n"), 56)
        self.assertEqual(self.parse("  parameter int REGION_ENTRIES = 52,  // table size\n"), 52)

    def test_unparsed_default_stops(self):
        bad_headers = {
            "no parameter": "module veery_pf (\n",
            "two defaults": "  parameter int REGION_ENTRIES = 48,\n  parameter int REGION_ENTRIES = 64\n",
            "expression": "  parameter int REGION_ENTRIES = 2 * 24\n",
            "hex literal": "  parameter int REGION_ENTRIES = 'h30\n",
            "untyped": "  parameter REGION_ENTRIES = 48\n",
        }
        for what, text in bad_headers.items():
            with self.subTest(what), self.assertRaises(ValueError):
                self.parse(text)
        with self.assertRaises(ValueError):
            rtl_region_entries(Path(tempfile.gettempdir()) / "no_such_dir" / "veery_pf.sv")

    def test_generator_stops_on_unparsed_default(self):
        with tempfile.TemporaryDirectory() as folder:
            rtl = Path(folder) / "veery_pf.sv"
            rtl.write_text("module veery_pf (\n")
            output = Path(folder) / "cases"
            original = gen_cases.rtl_region_entries
            gen_cases.rtl_region_entries = partial(rtl_region_entries, rtl)
            try:
                with redirect_stderr(StringIO()) as errors, self.assertRaises(SystemExit) as stop:
                    gen_cases.main([str(output)])
            finally:
                gen_cases.rtl_region_entries = original
            self.assertEqual(stop.exception.code, 2)
            self.assertIn("REGION_ENTRIES", errors.getvalue())
            self.assertFalse(output.exists())

    def test_generator_count_is_the_rtl_default(self):
        # The committed cases must have been generated for the table size now in the RTL.
        found = re.findall(r"built for (\d+) region entries", (CASES / "README.rst").read_text())
        self.assertEqual(len(found), 1, "tests/cases/README.rst does not give the entry count")
        self.assertEqual(int(found[0]), rtl_region_entries())
        stimulus = gen_cases.back_to_back_alloc(rtl_region_entries())
        self.assertEqual(table_size(stimulus.model), rtl_region_entries())


if __name__ == "__main__":
    unittest.main()
