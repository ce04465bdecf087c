"""CSV tile reference model"""

from dataclasses import dataclass, field

SKIP = 0
INTEGER = 1
FIXED = 2
DATE = 3
TIMESTAMP = 4

COLUMNS = 64
NUMERIC_LIMIT = 16
DATE_LIMIT = 32
INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1

ADDR_DELIMITER = 0x00
ADDR_QUOTE = 0x01
ADDR_LINE_END = 0x02
ADDR_SCHEMA = 0x40

RESET_DELIMITER = 0x2C
RESET_QUOTE = 0x22
RESET_LINE_END = 0x0A
RESET_SCHEMA = 0x01

BEAT_BYTES = 64
WRITES_PER_BEAT = 16

MICROSECONDS_PER_DAY = 86_400_000_000


@dataclass(frozen=True)
class Slot:
    value: int
    column: int
    type: int
    malformed: bool
    end_of_record: bool
    beat: object = None


@dataclass(frozen=True)
class StreamEnd:
    beat: object = None


@dataclass(frozen=True)
class DataBeat:
    payload: bytes
    last: bool = False
    tag: object = None


@dataclass(frozen=True)
class ConfigBeat:
    writes: tuple = ()
    tag: object = None


# Decode beats

def config_writes(tdata: bytes, tkeep: int):
    writes = []
    for i in range(WRITES_PER_BEAT):
        if (tkeep >> (4 * i)) & 0xF != 0xF:
            continue
        word = int.from_bytes(tdata[4 * i:4 * i + 4], "little")
        writes.append(((word >> 8) & 0xFF, word & 0xFF))
    return tuple(writes)


def keep_count(tkeep: int) -> int:
    count = 0
    while count < BEAT_BYTES and (tkeep >> count) & 1:
        count += 1
    if tkeep >> count:
        raise ValueError(f"data tkeep {tkeep:#x} is not contiguous from byte 0")
    return count


def ingress_beat(tdata: bytes, tkeep: int, tlast: bool, tuser: bool, tag=None):
    if tuser:
        return ConfigBeat(config_writes(tdata, tkeep), tag)
    return DataBeat(bytes(tdata[:keep_count(tkeep)]), bool(tlast), tag)


# Calendar

def is_leap_year(year: int) -> bool:
    return (year % 4 == 0 and year % 100 != 0) or year % 400 == 0


def days_in_month(year: int, month: int) -> int:
    if month == 2:
        return 29 if is_leap_year(year) else 28
    if month in (4, 6, 9, 11):
        return 30
    return 31


def days_from_civil(year: int, month: int, day: int) -> int:
    # Count from March so that the leap day is the last day of its year.
    shifted_year = year - 1 if month <= 2 else year
    era = shifted_year // 400
    year_of_era = shifted_year - era * 400
    month_from_march = (month + 9) % 12
    day_of_year = (153 * month_from_march + 2) // 5 + day - 1
    day_of_era = (year_of_era * 365 + year_of_era // 4 - year_of_era // 100
                  + day_of_year)
    return era * 146097 + day_of_era - 719468


# Parse values

def is_digits(text: bytes) -> bool:
    return all(0x30 <= byte <= 0x39 for byte in text)


def split_sign(text: bytes):
    if text[:1] == b"-":
        return -1, text[1:]
    if text[:1] == b"+":
        return 1, text[1:]
    return 1, text


def parse_integer(text: bytes):
    sign, digits = split_sign(text)
    if not digits or not is_digits(digits):
        return None
    return sign * int(digits)


def parse_fixed(text: bytes, scale: int):
    sign, body = split_sign(text)
    whole, dot, fraction = body.partition(b".")
    if not is_digits(whole) or not is_digits(fraction):
        return None
    if not whole and not fraction:
        return None
    if len(fraction) > scale:
        return None
    value = sign * int(whole + fraction) * 10 ** (scale - len(fraction))
    if value < INT64_MIN or value > INT64_MAX:
        return None
    return value


def parse_date_part(text: bytes):
    if len(text) != 10 or text[4:5] != b"-" or text[7:8] != b"-":
        return None
    year_text, month_text, day_text = text[0:4], text[5:7], text[8:10]
    if not (is_digits(year_text) and is_digits(month_text) and is_digits(day_text)):
        return None
    year, month, day = int(year_text), int(month_text), int(day_text)
    if month < 1 or month > 12:
        return None
    if day < 1 or day > days_in_month(year, month):
        return None
    return days_from_civil(year, month, day)


def parse_date(text: bytes):
    return parse_date_part(text)


def parse_timestamp(text: bytes):
    if len(text) < 19:
        return None
    days = parse_date_part(text[0:10])
    if days is None:
        return None
    if text[10:11] not in (b"T", b" "):
        return None

    # check the clock part
    clock = text[11:19]
    if clock[2:3] != b":" or clock[5:6] != b":":
        return None
    hour_text, minute_text, second_text = clock[0:2], clock[3:5], clock[6:8]
    if not (is_digits(hour_text) and is_digits(minute_text) and is_digits(second_text)):
        return None
    hour, minute, second = int(hour_text), int(minute_text), int(second_text)
    if hour > 23 or minute > 59 or second > 59:
        return None

    # check the fraction and the zone letter
    rest = text[19:]
    if rest.endswith(b"Z"):
        rest = rest[:-1]
    microseconds = 0
    if rest:
        fraction = rest[1:]
        if rest[:1] != b"." or not 1 <= len(fraction) <= 6 or not is_digits(fraction):
            return None
        microseconds = int(fraction.ljust(6, b"0"))

    seconds = (hour * 60 + minute) * 60 + second
    return days * MICROSECONDS_PER_DAY + seconds * 1_000_000 + microseconds


def convert(column_type: int, scale: int, raw: bytes, quote: int):
    """Return (value, malformed) for a field of a value type."""
    content = raw
    if len(content) >= 2 and content[0] == quote and content[-1] == quote:
        content = content[1:-1]
    if quote in content:
        return 0, True

    limit = NUMERIC_LIMIT if column_type in (INTEGER, FIXED) else DATE_LIMIT
    if len(content) > limit:
        return 0, True

    if column_type == INTEGER:
        value = parse_integer(content)
    elif column_type == FIXED:
        value = parse_fixed(content, scale)
    elif column_type == DATE:
        value = parse_date(content)
    else:
        value = parse_timestamp(content)
    if value is None:
        return 0, True
    return value, False


# Tile state

@dataclass
class Tile:
    delimiter: int = RESET_DELIMITER
    quote: int = RESET_QUOTE
    line_end: int = RESET_LINE_END
    schema: list = field(default_factory=lambda: [RESET_SCHEMA] * COLUMNS)
    in_quote: bool = False
    column: int = 0
    field_open: bool = False
    content: bytearray = field(default_factory=bytearray)

    def reset(self):
        self.__init__()

    def write(self, address: int, data: int):
        if address == ADDR_DELIMITER:
            self.delimiter = data
        elif address == ADDR_QUOTE:
            self.quote = data
        elif address == ADDR_LINE_END:
            self.line_end = data
        elif ADDR_SCHEMA <= address < ADDR_SCHEMA + COLUMNS:
            self.schema[address - ADDR_SCHEMA] = data

    def column_type(self, column: int):
        if column >= COLUMNS:
            return SKIP, 0
        entry = self.schema[column]
        column_type = entry & 0x7
        if column_type > TIMESTAMP:
            column_type = SKIP
        return column_type, entry >> 4

    def close_field(self, end_of_record: bool, tag):
        column_type, scale = self.column_type(self.column)
        raw = bytes(self.content)
        self.content.clear()
        if column_type == SKIP:
            if not end_of_record:
                return []
            return [Slot(0, min(self.column, COLUMNS - 1), SKIP, False, True, tag)]
        value, malformed = convert(column_type, scale, raw, self.quote)
        return [Slot(value, self.column, column_type, malformed, end_of_record, tag)]

    def data(self, payload: bytes, last: bool, tag=None):
        events = []
        for byte in payload:
            if byte == self.quote:
                self.in_quote = not self.in_quote
                self.content.append(byte)
                self.field_open = True
            elif not self.in_quote and byte == self.line_end:
                events += self.close_field(True, tag)
                self.column = 0
                self.field_open = False
            elif not self.in_quote and byte == self.delimiter:
                events += self.close_field(False, tag)
                self.column += 1
                self.field_open = True
            else:
                self.content.append(byte)
                self.field_open = True

        # close the stream
        if last:
            if self.field_open:
                events += self.close_field(True, tag)
            events.append(StreamEnd(tag))
            self.in_quote = False
            self.column = 0
            self.field_open = False
            self.content.clear()
        return events

    def config(self, writes, tag=None):
        for address, data in writes:
            self.write(address, data)
        return []

    def beat(self, beat):
        if isinstance(beat, ConfigBeat):
            return self.config(beat.writes, beat.tag)
        return self.data(beat.payload, beat.last, beat.tag)


def run(beats, tile=None):
    """Type a sequence of DataBeat and ConfigBeat for one tile from reset."""
    tile = tile if tile is not None else Tile()
    events = []
    for beat in beats:
        events += tile.beat(beat)
    return events
