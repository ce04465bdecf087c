"""CSV model unit tests"""

import datetime
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csv_model as m  # noqa: E402

EPOCH_ORDINAL = datetime.date(1970, 1, 1).toordinal()


def schema_write(column, column_type, scale=0):
    return (m.ADDR_SCHEMA + column, (scale << 4) | column_type)


def slots(text, writes=(), chunks=None, last=True):
    """Type text on a fresh tile; return (value, column, type, malformed, eor) tuples."""
    tile = m.Tile()
    tile.config(writes)
    payload = text.encode("latin-1")
    pieces = chunks or [len(payload)]
    events = []
    start = 0
    for index, size in enumerate(pieces):
        final = last and index == len(pieces) - 1
        events += tile.data(payload[start:start + size], final, index)
        start += size
    assert start == len(payload)
    return [(e.value, e.column, e.type, e.malformed, e.end_of_record)
            for e in events if isinstance(e, m.Slot)]


def one(text, column_type=m.INTEGER, scale=0):
    """Type a single field of one record and return (value, malformed)."""
    result = slots(text + "\n", [schema_write(0, column_type, scale)])
    assert len(result) == 1, result
    return result[0][0], result[0][3]


GOOD = False
BAD = True


class IntegerTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(one("0"), (0, GOOD))
        self.assertEqual(one("42"), (42, GOOD))
        self.assertEqual(one("-42"), (-42, GOOD))
        self.assertEqual(one("+42"), (42, GOOD))
        self.assertEqual(one("007"), (7, GOOD))
        self.assertEqual(one("-0"), (0, GOOD))

    def test_length_limit(self):
        self.assertEqual(one("9999999999999999"), (9999999999999999, GOOD))
        self.assertEqual(one("-999999999999999"), (-999999999999999, GOOD))
        self.assertEqual(one("99999999999999999"), (0, BAD))
        self.assertEqual(one("-9999999999999999"), (0, BAD))

    def test_malformed(self):
        for text in ["", "+", "-", "+-1", "--1", "1.0", " 1", "1 ", "1a", "0x10", "1e3"]:
            with self.subTest(text=text):
                self.assertEqual(one(text), (0, BAD))


class FixedTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(one("1.5", m.FIXED, 2), (150, GOOD))
        self.assertEqual(one("-1.25", m.FIXED, 2), (-125, GOOD))
        self.assertEqual(one("5.", m.FIXED, 2), (500, GOOD))
        self.assertEqual(one(".5", m.FIXED, 2), (50, GOOD))
        self.assertEqual(one("-0", m.FIXED, 3), (0, GOOD))
        self.assertEqual(one("-0.0", m.FIXED, 3), (0, GOOD))
        self.assertEqual(one("12", m.FIXED, 0), (12, GOOD))
        self.assertEqual(one("12.", m.FIXED, 0), (12, GOOD))
        self.assertEqual(one("+.123456789012345", m.FIXED, 15), (0, BAD))
        self.assertEqual(one(".123456789012345", m.FIXED, 15), (123456789012345, GOOD))

    def test_fraction_digits(self):
        self.assertEqual(one("1.234", m.FIXED, 2), (0, BAD))
        self.assertEqual(one("1.0", m.FIXED, 0), (0, BAD))
        self.assertEqual(one(".5", m.FIXED, 0), (0, BAD))
        self.assertEqual(one("1.23", m.FIXED, 2), (123, GOOD))

    def test_overflow(self):
        # 2^63 - 1 = 9223372036854775807
        self.assertEqual(one("9223", m.FIXED, 15), (9223 * 10 ** 15, GOOD))
        self.assertEqual(one("9224", m.FIXED, 15), (0, BAD))
        self.assertEqual(one("-9223", m.FIXED, 15), (-9223 * 10 ** 15, GOOD))
        self.assertEqual(one("-9224", m.FIXED, 15), (0, BAD))
        self.assertEqual(one("9999", m.FIXED, 15), (0, BAD))
        self.assertEqual(one("9223.37203685477", m.FIXED, 15),
                         (9223372036854770000, GOOD))
        self.assertEqual(one("9223.37203685478", m.FIXED, 15), (0, BAD))
        self.assertEqual(one("9223372036854775", m.FIXED, 3),
                         (9223372036854775000, GOOD))
        self.assertEqual(one("9223372036854776", m.FIXED, 3), (0, BAD))
        self.assertEqual(one("-922337203685477", m.FIXED, 4),
                         (-9223372036854770000, GOOD))
        self.assertEqual(one("-922337203685478", m.FIXED, 4), (0, BAD))

    def test_malformed(self):
        for text in ["", "+", "-", ".", "-.", "+.", "1.2.3", "1;5", " 1.5", "1.5 ", "1e2"]:
            with self.subTest(text=text):
                self.assertEqual(one(text, m.FIXED, 4), (0, BAD))


class DateTest(unittest.TestCase):

    def test_hand_values(self):
        self.assertEqual(one("1970-01-01", m.DATE), (0, GOOD))
        self.assertEqual(one("1969-12-31", m.DATE), (-1, GOOD))
        self.assertEqual(one("2000-03-01", m.DATE), (11017, GOOD))
        self.assertEqual(one("9999-12-31", m.DATE), (2932896, GOOD))
        # 306 days from 0000-03-01 to 0001-01-01, then 719162 more to 1970-01-01
        self.assertEqual(one("0000-03-01", m.DATE), (-719468, GOOD))
        self.assertEqual(one("0000-02-29", m.DATE), (-719469, GOOD))
        self.assertEqual(one("0000-01-01", m.DATE), (-719528, GOOD))

    def test_leap_days(self):
        self.assertEqual(one("2000-02-29", m.DATE), (11016, GOOD))
        self.assertEqual(one("2024-02-29", m.DATE)[1], GOOD)
        self.assertEqual(one("1900-02-29", m.DATE), (0, BAD))
        self.assertEqual(one("2023-02-29", m.DATE), (0, BAD))
        self.assertEqual(one("2100-02-29", m.DATE), (0, BAD))

    def test_against_calendar(self):
        for ordinal in range(1, datetime.date.max.toordinal() + 1, 97):
            day = datetime.date.fromordinal(ordinal)
            self.assertEqual(one(day.isoformat(), m.DATE), (ordinal - EPOCH_ORDINAL, GOOD))

    def test_malformed(self):
        for text in ["", "1970-1-01", "1970-01-1", "1970/01/01", "1970-00-10", "1970-13-01",
                     "1970-01-00", "1970-01-32", "1970-04-31", "19700101", "+970-01-01",
                     "1970-01-01 ", " 1970-01-01", "1970-01-01T00:00:00", "197a-01-01"]:
            with self.subTest(text=text):
                self.assertEqual(one(text, m.DATE), (0, BAD))


class TimestampTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(one("1970-01-01T00:00:00", m.TIMESTAMP), (0, GOOD))
        self.assertEqual(one("1970-01-01 00:00:01", m.TIMESTAMP), (1_000_000, GOOD))
        self.assertEqual(one("1970-01-01T00:00:00Z", m.TIMESTAMP), (0, GOOD))
        self.assertEqual(one("1970-01-01T00:00:00.5", m.TIMESTAMP), (500_000, GOOD))
        self.assertEqual(one("1970-01-01T00:00:00.000001Z", m.TIMESTAMP), (1, GOOD))
        self.assertEqual(one("1969-12-31T23:59:59.999999", m.TIMESTAMP), (-1, GOOD))
        # 2024-01-01 is day 19723
        self.assertEqual(one("2024-01-01T00:00:00.123456Z", m.TIMESTAMP),
                         (19723 * 86_400_000_000 + 123456, GOOD))
        self.assertEqual(one("2000-03-01T12:34:56.78Z", m.TIMESTAMP),
                         (11017 * 86_400_000_000 + 45296 * 1_000_000 + 780000, GOOD))

    def test_malformed(self):
        for text in ["1970-01-01", "1970-01-01t00:00:00", "1970-01-01T24:00:00",
                     "1970-01-01T00:60:00", "1970-01-01T00:00:60", "1970-01-01T00:00:00.",
                     "1970-01-01T00:00:00.1234567", "1970-01-01T00:00:00z",
                     "1970-01-01T00:00:00ZZ", "1970-01-01T00:00:00Z.5", "1970-01-01T0:00:00",
                     "1970-01-01T00:00:00+00", "1970-02-30T00:00:00", "1970-01-01T00-00-00",
                     "1970-01-01T00:00:00 "]:
            with self.subTest(text=text):
                self.assertEqual(one(text, m.TIMESTAMP), (0, BAD))


class QuoteTest(unittest.TestCase):

    def test_quoted_values(self):
        self.assertEqual(one('"42"'), (42, GOOD))
        self.assertEqual(one('"9999999999999999"'), (9999999999999999, GOOD))
        self.assertEqual(one('"1.5"', m.FIXED, 1), (15, GOOD))
        self.assertEqual(one('"2000-03-01"', m.DATE), (11017, GOOD))

    def test_stray_quotes(self):
        for text in ['""', '"', '"""', '4"2', '"42', '42"', '"4"2"', '"4""2"']:
            with self.subTest(text=text):
                self.assertEqual(one(text), (0, BAD))

    def test_delimiters_inside_quotes(self):
        self.assertEqual(slots('"1,2",3\n'), [(0, 0, 1, BAD, False), (3, 1, 1, GOOD, True)])
        self.assertEqual(slots('"1\n2",3\n'), [(0, 0, 1, BAD, False), (3, 1, 1, GOOD, True)])
        writes = [schema_write(0, m.TIMESTAMP)]
        self.assertEqual(slots('"1970-01-01 00:00:01",7\n', writes),
                         [(1_000_000, 0, 4, GOOD, False), (7, 1, 1, GOOD, True)])

    def test_quote_in_skip_field(self):
        writes = [schema_write(0, m.SKIP)]
        self.assertEqual(slots('a"b,c"d,5\n', writes), [(5, 1, 1, GOOD, True)])


class RecordTest(unittest.TestCase):

    def test_columns_and_records(self):
        self.assertEqual(slots("1,2\n3\n"), [(1, 0, 1, GOOD, False), (2, 1, 1, GOOD, True),
                                             (3, 0, 1, GOOD, True)])

    def test_empty_fields_and_lines(self):
        self.assertEqual(slots("\n"), [(0, 0, 1, BAD, True)])
        self.assertEqual(slots(",\n"), [(0, 0, 1, BAD, False), (0, 1, 1, BAD, True)])
        writes = [schema_write(0, m.SKIP)]
        self.assertEqual(slots("\n\n", writes), [(0, 0, 0, GOOD, True)] * 2)

    def test_skip_last_column(self):
        writes = [schema_write(1, m.SKIP)]
        self.assertEqual(slots("1,abc\n", writes), [(1, 0, 1, GOOD, False), (0, 1, 0, GOOD, True)])

    def test_reserved_types_are_skip(self):
        writes = [(m.ADDR_SCHEMA + 0, 0x05), (m.ADDR_SCHEMA + 1, 0x7E), (m.ADDR_SCHEMA + 2, 0x09)]
        self.assertEqual(slots("1,2,3\n", writes), [(3, 2, 1, GOOD, True)])
        self.assertEqual(slots("3,2,1\n", writes[:2]), [(1, 2, 1, GOOD, True)])
        self.assertEqual(slots("1,2\n", writes), [(0, 1, 0, GOOD, True)])

    def test_seventy_columns(self):
        text = ",".join(str(c) for c in range(70)) + "\n"
        result = slots(text)
        self.assertEqual(len(result), 65)
        self.assertEqual(result[:64], [(c, c, 1, GOOD, False) for c in range(64)])
        self.assertEqual(result[64], (0, 63, 0, GOOD, True))

    def test_sixty_four_columns(self):
        text = ",".join(str(c) for c in range(64)) + "\n"
        result = slots(text)
        self.assertEqual(len(result), 64)
        self.assertEqual(result[63], (63, 63, 1, GOOD, True))

    def test_all_skip_record(self):
        writes = [schema_write(c, m.SKIP) for c in range(3)]
        self.assertEqual(slots("a,b,c\n", writes), [(0, 2, 0, GOOD, True)])


class BeatTest(unittest.TestCase):

    def test_fields_across_beats(self):
        text = "12345,678\n-9,10\n"
        whole = slots(text)
        for cut in range(1, len(text)):
            with self.subTest(cut=cut):
                self.assertEqual(slots(text, chunks=[cut, len(text) - cut]), whole)
        self.assertEqual(slots(text, chunks=[1] * len(text)), whole)

    def test_quotes_across_beats(self):
        writes = [schema_write(1, m.SKIP)]
        text = '1,"a,b\nc",2\n'
        whole = slots(text, writes)
        self.assertEqual(whole, [(1, 0, 1, GOOD, False), (2, 2, 1, GOOD, True)])
        for cut in range(1, len(text)):
            with self.subTest(cut=cut):
                self.assertEqual(slots(text, writes, chunks=[cut, len(text) - cut]), whole)

    def test_beat_tags(self):
        tile = m.Tile()
        events = tile.data(b"12,3", False, "a") + tile.data(b"4\n5", False, "b")
        events += tile.data(b"", True, "c")
        self.assertEqual([(e.value, e.beat) for e in events if isinstance(e, m.Slot)],
                         [(12, "a"), (34, "b"), (5, "c")])
        self.assertEqual(events[-1], m.StreamEnd("c"))


class StreamTest(unittest.TestCase):

    def test_last_without_line_end(self):
        self.assertEqual(slots("1,2"), [(1, 0, 1, GOOD, False), (2, 1, 1, GOOD, True)])
        self.assertEqual(slots("1,"), [(1, 0, 1, GOOD, False), (0, 1, 1, BAD, True)])

    def test_last_beat_without_bytes(self):
        events = m.run([m.DataBeat(b"7,8", False, 0), m.DataBeat(b"", True, 1)])
        self.assertEqual(events, [m.Slot(7, 0, 1, False, False, 0),
                                  m.Slot(8, 1, 1, False, True, 1), m.StreamEnd(1)])
        events = m.run([m.DataBeat(b"7\n", False, 0), m.DataBeat(b"", True, 1)])
        self.assertEqual(events, [m.Slot(7, 0, 1, False, True, 0), m.StreamEnd(1)])

    def test_empty_stream(self):
        self.assertEqual(m.run([m.DataBeat(b"", True, 5)]), [m.StreamEnd(5)])

    def test_stream_end_clears_state(self):
        tile = m.Tile()
        events = tile.data(b'1,"2', True) + tile.data(b'3,4\n', True)
        values = [(e.value, e.column, e.malformed) for e in events if isinstance(e, m.Slot)]
        self.assertEqual(values,
                         [(1, 0, False), (0, 1, True), (3, 0, False), (4, 1, False)])

    def test_skip_last_field_at_stream_end(self):
        writes = [schema_write(1, m.SKIP)]
        self.assertEqual(slots("5,x", writes), [(5, 0, 1, GOOD, False), (0, 1, 0, GOOD, True)])


class ConfigTest(unittest.TestCase):

    def test_decode_beat(self):
        tdata = bytearray(64)
        words = [0xABCD_402C, 0x0000_4102, 0x1234_4203, 0x0000_4304]
        for i, word in enumerate(words):
            tdata[4 * i:4 * i + 4] = word.to_bytes(4, "little")
        writes = m.config_writes(bytes(tdata), 0x0F0F | 0x7000)
        self.assertEqual(writes, ((0x40, 0x2C), (0x42, 0x03)))

    def test_characters(self):
        writes = [(m.ADDR_DELIMITER, ord("|")), (m.ADDR_QUOTE, ord("'")),
                  (m.ADDR_LINE_END, ord(";"))]
        self.assertEqual(slots("1|'2|3'|4;5,6;", writes),
                         [(1, 0, 1, GOOD, False), (0, 1, 1, BAD, False),
                          (4, 2, 1, GOOD, True), (0, 0, 1, BAD, True)])

    def test_ignored_addresses(self):
        writes = [(0x03, ord(";")), (0xC0, 0x00), (0x80, 0x00), (0x3F, 0x00), (0xFF, 0x00)]
        self.assertEqual(slots("1,2\n", writes), [(1, 0, 1, GOOD, False), (2, 1, 1, GOOD, True)])

    def test_keeps_quote_and_column(self):
        tile = m.Tile()
        events = tile.data(b'1,"2', False)
        tile.config([schema_write(2, m.FIXED, 1)])
        events += tile.data(b',3",4\n', False)
        self.assertEqual([(e.value, e.column, e.type, e.malformed) for e in events],
                         [(1, 0, 1, False), (0, 1, 1, True), (40, 2, 2, False)])

    def test_open_field_takes_new_schema(self):
        tile = m.Tile()
        events = tile.data(b"12", False)
        tile.config([schema_write(0, m.FIXED, 2)])
        events += tile.data(b"34\n", False)
        self.assertEqual([(e.value, e.type) for e in events], [(123400, 2)])

    def test_reset(self):
        tile = m.Tile()
        tile.config([schema_write(0, m.SKIP), (m.ADDR_DELIMITER, ord(";"))])
        tile.data(b'"1;', False)
        tile.reset()
        self.assertEqual([(e.value, e.column) for e in tile.data(b"1,2\n", False)],
                         [(1, 0), (2, 1)])


if __name__ == "__main__":
    unittest.main()
