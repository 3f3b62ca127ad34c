"""Checks of the reference model against the worked examples of the specification."""

import unittest

from lce_model import (DECERR, OKAY, SLVERR, ControlMap, Tables, classify, end_word, entry, field_ranges,
                       line_beats, line_bytes, process_line)
from lce_templates import Template, compile_templates, sixteen_class_map

EXAMPLE = b'2024-05-01 12:00:07 sshd[311]: user="" port=22 from 10.0.0.7'


class WorkedExample(unittest.TestCase):
    def setUp(self):
        template = Template(5, '%s %s sshd[%d]: user="%s" port=%d from %s')
        self.tables, _ = compile_templates(sixteen_class_map(), [template])

    def test_boundaries(self):
        matched, template, bounds = classify(self.tables, list(EXAMPLE))
        self.assertEqual((matched, template), (1, 5))
        self.assertEqual(bounds, [10, 19, 24, 28, 36, 37, 43, 46, 51, 60] + [2047] * 6)

    def test_field_map_words(self):
        words = dict(self.tables.field_map_words([5]))
        self.assertEqual(words[0x5050], 0x5432100F)
        self.assertEqual(words[0x5054], 0x00009876)
        self.assertEqual(words[0x5058], 0)

    def test_record(self):
        record = process_line(self.tables, line_beats(list(EXAMPLE)))
        self.assertEqual([size for _, size in record.fields], [10, 8, 3, 0, 2, 8])
        self.assertEqual(bytes(record.field_bytes()), b"2024-05-0112:00:0731122" + b"10.0.0.7")
        beats = record.beats(7)
        self.assertEqual(len(beats), 4)
        self.assertEqual(beats[3][1:], (0x7FFF, 0, 1))
        header = record.header(7)
        self.assertEqual(header & 0xFFFF, 7)
        self.assertEqual((header >> 32) & 0xFFF, 60)
        self.assertEqual((header >> 48) & 0x1F, 6)


class Encodings(unittest.TestCase):
    def test_state_300(self):
        word = end_word(1, 5, 1, 9)
        self.assertEqual(word, 0x260B)
        self.assertEqual([(word >> (2 * j)) & 3 for j in range(8)], [3, 2, 0, 0, 2, 1, 2, 0])
        self.assertEqual(entry(511, 0, 0, 3), 0xC1FF)
        self.assertEqual(entry(300, 0, 0, 2), 0x812C)
        tables = Tables()
        entries = [(300, 0, 0) if klass in (1, 2) else (511, 0, 0) for klass in range(16)]
        tables.set_state(300, entries, word)
        self.assertEqual(tables.end_word(300, 0), word)
        self.assertEqual(tables.end_word(300, 1), word)
        words = dict(tables.transition_words([300]))
        self.assertEqual(words[0x2580] >> 16, 0x812C)


class Control(unittest.TestCase):
    def test_staging(self):
        port = ControlMap()
        for k in range(3):
            self.assertEqual(port.write(0x0100 + 4 * k, 0xA0 + k), OKAY)
        self.assertEqual(port.read(0x0100), (OKAY, 0))
        port.write(0x020C, 0xA3)
        self.assertEqual([port.read(0x0200 + 4 * k)[1] for k in range(4)], [0xA0, 0xA1, 0xA2, 0xA3])
        self.assertEqual(port.read(0x0100), (OKAY, 0))
        port.write(0x030C, 0xB3)
        self.assertEqual(port.read(0x0304), (OKAY, 0xA1))

    def test_responses(self):
        port = ControlMap()
        self.assertEqual(port.write(0x4080, 1), DECERR)
        self.assertEqual(port.write(0x600C, 1), DECERR)
        self.assertEqual(port.write(0x4000, 1, strobe=0x7), SLVERR)
        self.assertEqual(port.read(0x4000), (OKAY, 0))
        self.assertEqual(port.read(0x7000), (DECERR, 0))


class Rules(unittest.TestCase):
    def test_keep(self):
        beats = line_beats(list(b"abcdefghij"), last_keep=0x05)
        data, truncated, keep_error = line_bytes(beats)
        self.assertEqual((bytes(data), truncated, keep_error), (b"abcdefghi", False, True))
        beats = line_beats(list(b"abcdefgh")) + [([0] * 8, 0, 1)]
        self.assertEqual(line_bytes(beats), (list(b"abcdefgh"), False, False))
        beats = line_beats(list(b"abcdefghij"), keep_pattern={0: 0x0F})
        self.assertEqual(line_bytes(beats), (list(b"abcdefghij"), False, True))

    def test_truncation(self):
        data, truncated, _ = line_bytes(line_beats([65] * 1025))
        self.assertEqual((len(data), truncated), (1024, True))
        data, truncated, _ = line_bytes(line_beats([65] * 1024))
        self.assertEqual((len(data), truncated), (1024, False))

    def test_range_rule(self):
        tables = Tables()
        bounds = [3, 7, 5, 2047] + [2047] * 12
        cases = [
            ([0x10], [(4, 3)], False),
            ([0x30], [(0, 0)], True),
            ([0x01], [(0, 0)], True),
            ([0x1F, 0x20], [(0, 7), (0, 0)], True),
            ([0x0F, 0x10, 0x21], [(0, 3), (4, 3), (0, 0)], True),
        ]
        for descriptors, fields, error in cases:
            tables.field_map[1] = descriptors + [0] * (16 - len(descriptors))
            self.assertEqual(field_ranges(tables, 1, bounds, 10), (fields, error))

    def test_empty_field_keeps_point(self):
        tables = Tables()
        bounds = [3, 4, 6, 9] + [2047] * 12
        tables.field_map[1] = [0x10, 0x21, 0x32] + [0] * 13
        self.assertEqual(field_ranges(tables, 1, bounds, 10), ([(4, 0), (5, 1), (7, 2)], False))

    def test_unmatched(self):
        record = process_line(Tables(), line_beats(list(b"xyz")))
        self.assertEqual((record.template, record.status, record.fields), (0, 0, [(0, 3)]))


if __name__ == "__main__":
    unittest.main()
