#!/usr/bin/env python3
import argparse
import lzma
import random
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import lzd_ref  # noqa: E402
from lzd_ref import MASK32, TOP, LzmaModel, STATUS_OK, STATUS_DATA_ERROR, STATUS_UNSUPPORTED  # noqa: E402

CASES = ROOT / "tests" / "cases"
README = "Written by python3 tests/gen_cases.py from the repository root.\n"


# The block estimate uses the lane count of the RTL package.
def package_size(name):
    text = (ROOT / "rtl" / "lzd_pkg.sv").read_text()
    return int(re.search(r"localparam int %s = (\d+);" % name, text).group(1))


BLOCK_LANES = package_size("LANES") * package_size("PARTS")


# RANGE ENCODER

class RangeEncoder:
    def __init__(self):
        self.low = 0
        self.range = MASK32
        self.cache = 0
        self.cache_size = 1
        self.out = bytearray()

    def shift_low(self):
        if self.low < 0xFF000000 or self.low >= 1 << 32:
            carry = self.low >> 32
            value = self.cache
            while True:
                self.out.append((value + carry) & 0xFF)
                value = 0xFF
                self.cache_size -= 1
                if self.cache_size == 0:
                    break
            self.cache = (self.low >> 24) & 0xFF
        self.cache_size += 1
        self.low = (self.low & 0x00FFFFFF) << 8

    def normalize(self):
        if self.range < TOP:
            self.range = (self.range << 8) & MASK32
            self.shift_low()

    def bit(self, probs, index, want):
        probability = probs[index]
        bound = (self.range >> 11) * probability
        if want == 0:
            self.range = bound
            probs[index] = probability + ((2048 - probability) >> 5)
        else:
            self.low += bound
            self.range -= bound
            probs[index] = probability - (probability >> 5)
        self.normalize()
        return want

    def direct(self, count, value):
        for index in range(count - 1, -1, -1):
            self.range >>= 1
            if (value >> index) & 1:
                self.low += self.range
            self.normalize()
        return value

    def finish(self):
        for _ in range(5):
            self.shift_low()
        return bytes(self.out)


# MATCH FINDER

class Matcher:
    """Greedy hash-chain parser over one stream's plain data."""

    def __init__(self, data, dict_size, depth=24):
        self.data = data
        self.dict_size = dict_size
        self.depth = depth
        self.chains = {}
        self.inserted = 0
        self.reps = [0, 0, 0, 0]

    def insert_to(self, position):
        data = self.data
        while self.inserted < position:
            key = data[self.inserted:self.inserted + 3]
            self.chains.setdefault(key, []).append(self.inserted)
            self.inserted += 1

    def match_length(self, position, source, limit):
        data = self.data
        length = 0
        while length < limit and data[source + length] == data[position + length]:
            length += 1
        return length

    def parse(self, begin, end, window_start):
        symbols = []
        position = begin
        data = self.data
        while position < end:
            self.insert_to(position)
            limit = min(lzd_ref.MATCH_LEN_MAX, end - position)
            oldest = max(window_start, position - self.dict_size)
            best_length, best_distance = 0, 0

            for rep in self.reps:
                source = position - rep - 1
                if source >= oldest:
                    length = self.match_length(position, source, limit)
                    if length > best_length:
                        best_length, best_distance = length, rep

            rep_length = best_length
            if limit >= 3:
                for source in reversed(self.chains.get(data[position:position + 3], [])[-self.depth:]):
                    if source < oldest:
                        break
                    length = self.match_length(position, source, limit)
                    if length > best_length + (1 if rep_length and best_length == rep_length else 0):
                        best_length, best_distance = length, position - source - 1

            if best_length >= 2 and (best_distance in self.reps or best_length >= 3):
                symbols.append(("match", best_length, best_distance))
                if best_distance in self.reps:
                    self.reps.remove(best_distance)
                else:
                    self.reps.pop()
                self.reps.insert(0, best_distance)
                position += best_length
            else:
                symbols.append(("literal", data[position]))
                position += 1
        self.insert_to(end)
        return symbols

    def reset_reps(self):
        self.reps = [0, 0, 0, 0]


# LZMA2 WRITER

def properties_byte(lc, lp, pb):
    return lc + 9 * lp + 45 * pb


class Lzma2Writer:
    """Assembles LZMA2 chunks from symbols, with the chunk controls and corruptions a case asks for."""

    def __init__(self):
        self.out = bytearray()
        self.history = bytearray()
        self.dict_start = 0
        self.model = None

    def uncompressed(self, data, dict_reset=False):
        if dict_reset:
            self.dict_start = len(self.history)
        self.out += bytes([1 if dict_reset else 2]) + (len(data) - 1).to_bytes(2, "big") + data
        self.history += data

    def lzma(self, symbols, reset, lc=3, lp=0, pb=2, unpacked=None, packed_change=0, first_byte=None,
             last_byte_flip=0, properties=None):
        if reset == 3:
            self.dict_start = len(self.history)
        if reset >= 2 or self.model is None:
            self.model = LzmaModel(lc, lp, pb)
        elif reset == 1:
            self.model.reset()

        coder = RangeEncoder()
        model = self.model
        history = self.history
        size = 0
        for symbol in symbols:
            relative = len(history) - self.dict_start
            pos_state = relative & ((1 << model.pb) - 1)
            if symbol[0] == "literal":
                model.symbol_kind(coder, pos_state, "literal")
                previous = history[-1] if relative > 0 else 0
                # past a deliberately bad distance the match byte is a stand-in
                match_byte = 0
                if model.state >= 7 and model.reps[0] < len(history):
                    match_byte = history[-model.reps[0] - 1]
                model.literal(coder, relative, previous, match_byte, symbol[1])
                history.append(symbol[1])
                size += 1
                continue

            length, distance = symbol[1], symbol[2]
            if distance == model.reps[0]:
                kind = "short" if length == 1 else "rep0"
            elif distance in model.reps[1:]:
                kind = "rep%d" % model.reps.index(distance)
            else:
                kind = "match"
            model.symbol_kind(coder, pos_state, kind)
            if kind == "match":
                model.length(coder, model.match_len, pos_state, length)
                model.distance(coder, length, distance)
                model.reps = [distance] + model.reps[:3]
            elif kind != "short":
                model.take_rep(kind)
                model.length(coder, model.rep_len, pos_state, length)
            model.after_match(kind)
            for _ in range(length):
                history.append(history[-distance - 1] if distance < len(history) else 0)
            size += length

        # chunk body and its deliberate faults
        body = bytearray(coder.finish())
        if first_byte is not None:
            body[0] = first_byte
        body[-1] ^= last_byte_flip
        if packed_change < 0:
            del body[packed_change:]
        else:
            body += bytes(packed_change)

        unpacked = size if unpacked is None else unpacked
        assert 1 <= unpacked <= 1 << 21 and 1 <= len(body) <= 1 << 16
        control = 0x80 | (reset << 5) | ((unpacked - 1) >> 16)
        header = bytes([control]) + ((unpacked - 1) & 0xFFFF).to_bytes(2, "big") + (len(body) - 1).to_bytes(2, "big")
        if reset >= 2:
            header += bytes([properties_byte(lc, lp, pb) if properties is None else properties])
        self.out += header + body

    def raw(self, data):
        self.out += data

    def end(self):
        self.out.append(0)
        return bytes(self.out)


def chunked_stream(data, dict_size, cuts, props=(3, 0, 2), reset_at=None):
    """Encode data as LZMA chunks split at the given cut positions; reset_at maps a position to (reset, props)."""
    reset_at = reset_at or {}
    writer = Lzma2Writer()
    matcher = Matcher(data, dict_size)
    edges = [0] + sorted(cuts) + [len(data)]
    lc, lp, pb = props
    window_start = 0
    for begin, end in zip(edges, edges[1:]):
        reset = 3 if begin == 0 else 0
        if begin in reset_at:
            reset, new_props = reset_at[begin]
            if new_props:
                lc, lp, pb = new_props
        if reset == 3:
            window_start = begin
        if reset >= 1:
            matcher.reset_reps()
        writer.lzma(matcher.parse(begin, end, window_start), reset, lc, lp, pb)
    return writer.end()


def xz_stream(data, dict_size, lc=3, lp=0, pb=2, preset=6, nice_len=None):
    options = {"id": lzma.FILTER_LZMA2, "preset": preset, "dict_size": dict_size, "lc": lc, "lp": lp, "pb": pb}
    if nice_len:
        options["nice_len"] = nice_len
    return lzma.compress(data, format=lzma.FORMAT_RAW, filters=[options])


def xz_decompress(data, dict_size):
    return lzma.decompress(data, format=lzma.FORMAT_RAW, filters=[{"id": lzma.FILTER_LZMA2, "dict_size": dict_size}])


# CONTENT

class Content:
    def __init__(self, seed):
        self.random = random.Random(seed)
        letters = b"etaoinshrdlucmfwypvbgkjqxz"
        self.words = [bytes(self.random.choice(letters[:12 + index % 14]) for _ in range(self.random.randint(1, 9)))
                      for index in range(400)]

    def text(self, size):
        out = bytearray()
        while len(out) < size:
            word = self.random.choice(self.words[:self.random.choice((40, 120, 400))])
            out += word + self.random.choice((b" ", b" ", b" ", b", ", b".\n"))
        return bytes(out[:size])

    def noise(self, size):
        return bytes(self.random.getrandbits(8) for _ in range(size))

    def runs(self, size):
        out = bytearray()
        while len(out) < size:
            out += bytes([self.random.getrandbits(8)]) * self.random.choice((3, 40, 300, 1000))
        return bytes(out[:size])


# CASES

def run_symbols(generator, repeats):
    """Runs of one byte: a 273-byte match at distance one, then more matches at distance one while the
    tail copier still works on the first, each run ended by a literal."""
    symbols = []
    for _ in range(repeats):
        value = generator.getrandbits(8)
        symbols += [("literal", value), ("match", 273, 0)]
        symbols += [("match", generator.choice((1, 1, 2, 5, 12, 40, 273)), 0) for _ in range(generator.randint(1, 3))]
        symbols.append(("literal", value ^ 0x5A))
    return symbols


def case_basic():
    content = Content(101)
    streams = [
        (0, 1 << 16, xz_stream(content.text(600), 1 << 16), STATUS_OK),
        (1, 1 << 16, xz_stream(content.noise(1500), 1 << 16), STATUS_OK),
        (2, 1 << 16, xz_stream(content.runs(6000), 1 << 16), STATUS_OK),
        (3, 1 << 12, xz_stream(content.text(300), 1 << 12, lc=0, lp=2, pb=0, preset=1), STATUS_OK),
    ]

    # One run stream for each other lane. Its later chunks follow a short uncompressed chunk without a
    # state reset and start with a literal after a match, whose match byte lies in the lane's row register.
    generator = content.random
    for stream in range(4, BLOCK_LANES):
        writer = Lzma2Writer()
        writer.lzma(run_symbols(generator, 12) + [("literal", generator.getrandbits(8)), ("match", 3, 1)], 3)
        for _ in range(4):
            size = 3 + generator.randrange(8)
            if (len(writer.history) + size) % 8 < 2:
                size += 2 - (len(writer.history) + size) % 8
            writer.uncompressed(bytes(generator.getrandbits(8) for _ in range(size)))
            literals = [("literal", generator.getrandbits(8)) for _ in range(3)]
            writer.lzma(literals + run_symbols(generator, 2) + [("match", 3, 1)], 0)
        streams.append((stream, 1 << 16, writer.end(), STATUS_OK))
    return streams


def case_chunks():
    content = Content(202)
    text = content.text(920)
    writer = Lzma2Writer()
    matcher = Matcher(text, 1 << 16)

    # dictionary reset by an uncompressed chunk, then LZMA chunks that copy from it
    writer.uncompressed(text[0:200], dict_reset=True)
    matcher.insert_to(200)
    writer.lzma(matcher.parse(200, 300, 0), 2, 3, 0, 2)
    writer.lzma(matcher.parse(300, 370, 0), 0, 3, 0, 2)

    # uncompressed chunk inside the stream, state goes on past it
    writer.uncompressed(text[370:430])
    matcher.insert_to(430)
    writer.lzma(matcher.parse(430, 500, 0), 0, 3, 0, 2)

    # state reset without properties, then a properties reset
    matcher.reset_reps()
    writer.lzma(matcher.parse(500, 570, 0), 1, 3, 0, 2)
    matcher.reset_reps()
    writer.lzma(matcher.parse(570, 650, 0), 2, 1, 1, 1)

    # dictionary resets at positions that are not multiples of 16, by each kind of chunk
    writer.uncompressed(text[650:683], dict_reset=True)
    matcher.insert_to(683)
    matcher.reset_reps()
    writer.lzma(matcher.parse(683, 760, 650), 2, 3, 0, 2)
    matcher.reset_reps()
    writer.lzma(matcher.parse(760, 840, 760), 3, 2, 0, 2)
    writer.lzma(matcher.parse(840, 920, 760), 0, 2, 0, 2)
    stream0 = writer.end()

    # one chunk of more than 64 KiB of output, which sets the control byte's size bits
    large = Lzma2Writer()
    large.lzma([("literal", 0x5A)] + [("match", 273, 0)] * 241, 3)
    stream4 = large.end()

    # one-byte chunks of each kind
    small = Lzma2Writer()
    small.uncompressed(b"Q", dict_reset=True)
    small.lzma([("literal", 0x51)], 2)
    small.uncompressed(b"R")
    small.lzma([("match", 1, 0)], 0)
    stream1 = small.end()

    # a stream with the end byte alone
    stream2 = bytes([0])

    # the encoder's own uncompressed chunks for data that does not compress
    stream3 = xz_stream(content.noise(700), 1 << 16)
    return [
        (0, 1 << 16, stream0, STATUS_OK),
        (1, 1 << 12, stream1, STATUS_OK),
        (2, 1 << 12, stream2, STATUS_OK),
        (3, 1 << 16, stream3, STATUS_OK),
        (4, 1 << 16, stream4, STATUS_OK),
    ]


def case_props():
    content = Content(303)
    text = content.text(600)
    changes = [(62, (0, 2, 0)), (150, (1, 1, 4)), (234, (0, 0, 0)), (333, (2, 1, 3)), (414, (0, 3, 1)),
               (487, (3, 0, 2))]
    stream0 = chunked_stream(text, 1 << 16, [position for position, _ in changes] + [112, 187, 281, 450],
                             reset_at={position: (2, props) for position, props in changes})
    stream1 = xz_stream(content.text(600), 1 << 16, lc=0, lp=3, pb=4)
    return [(0, 1 << 16, stream0, STATUS_OK), (1, 1 << 16, stream1, STATUS_OK)]


def case_unsupported():
    content = Content(404)
    text = content.text(850)
    matcher = Matcher(text, 1 << 16)

    # lc=4 after three good chunks
    writer = Lzma2Writer()
    writer.lzma(matcher.parse(0, 200, 0), 3)
    writer.lzma(matcher.parse(200, 350, 0), 0)
    matcher.reset_reps()
    writer.lzma(matcher.parse(350, 500, 0), 1)
    matcher.reset_reps()
    writer.lzma(matcher.parse(500, 700, 0), 2, 4, 0, 2)
    writer.lzma(matcher.parse(700, 850, 0), 0, 4, 0, 2)
    stream0 = writer.end()

    # lc+lp=4 on the first chunk
    stream1 = chunked_stream(content.text(800), 1 << 16, [400], props=(2, 2, 0))

    # lp=3 and lc=1 after an uncompressed chunk
    writer = Lzma2Writer()
    piece = content.text(900)
    writer.uncompressed(piece[:300], dict_reset=True)
    matcher = Matcher(piece, 1 << 16)
    matcher.insert_to(300)
    writer.lzma(matcher.parse(300, 900, 0), 2, 1, 3, 0)
    stream2 = writer.end()

    # lc+lp=3 at its limit, which runs
    stream3 = chunked_stream(content.text(600), 1 << 16, [300], props=(0, 3, 4))
    return [
        (0, 1 << 16, stream0, STATUS_UNSUPPORTED),
        (1, 1 << 16, stream1, STATUS_UNSUPPORTED),
        (2, 1 << 16, stream2, STATUS_UNSUPPORTED),
        (3, 1 << 16, stream3, STATUS_OK),
    ]


def corrupt_stream(content, fault, dict_size):
    """Two good chunks, then a chunk with the fault, then a good chunk and the end byte."""
    # the dictionary-size fault needs more than 4 KiB of output before it, so that stream is made of cheap runs
    unit = 1800 if fault == "distance beyond dictionary" else 160
    text = content.runs(4 * unit) if unit > 600 else content.text(4 * unit)
    writer = Lzma2Writer()
    matcher = Matcher(text, dict_size)
    if fault == "no dictionary reset":
        writer.lzma(matcher.parse(0, unit, 0), 2)
    elif fault == "uncompressed without dictionary reset":
        writer.uncompressed(text[:unit])
        matcher.insert_to(unit)
    elif fault == "no properties after uncompressed":
        writer.uncompressed(text[:unit], dict_reset=True)
        matcher.insert_to(unit)
        writer.lzma(matcher.parse(unit, 2 * unit, 0), 1)
    else:
        writer.lzma(matcher.parse(0, unit, 0), 3)
    if len(writer.history) < 2 * unit:
        writer.lzma(matcher.parse(unit, 2 * unit, 0), 0)

    if fault == "distance before dictionary reset":
        matcher.reset_reps()
        symbols = matcher.parse(2 * unit, 3 * unit, 2 * unit)
    else:
        symbols = matcher.parse(2 * unit, 3 * unit, 0)
    if fault == "overrun":
        writer.lzma(symbols, 0, packed_change=-3)
    elif fault == "left over":
        writer.lzma(symbols, 0, packed_change=2)
    elif fault == "distance beyond output":
        writer.lzma(symbols[:40] + [("match", 4, 5000)] + symbols[40:], 0)
    elif fault == "distance beyond dictionary":
        writer.lzma(symbols[:40] + [("match", 5, 4499)] + symbols[40:], 0)
    elif fault == "match past chunk end":
        symbols = symbols + [("match", 6, 300)]
        writer.lzma(symbols, 0, unpacked=sum(1 if symbol[0] == "literal" else symbol[1] for symbol in symbols) - 3)
    elif fault == "reserved control":
        writer.raw(bytes([0x05, 0x00, 0x10]))
    elif fault == "reserved control 7F":
        writer.raw(bytes([0x7F, 0x00, 0x10]))
    elif fault == "nonzero code":
        writer.lzma(symbols, 0, last_byte_flip=0x01)
    elif fault == "first byte":
        writer.lzma(symbols, 0, first_byte=0x01)
    elif fault == "properties byte":
        matcher.reset_reps()
        writer.lzma(symbols, 2, properties=225)
    elif fault == "distance before dictionary reset":
        # the source lies before the reset and inside the output
        before = sum(1 if symbol[0] == "literal" else symbol[1] for symbol in symbols[:40])
        writer.lzma(symbols[:40] + [("match", 4, before + unit)] + symbols[40:], 3)
    elif fault == "mid-stream dictionary reset without properties":
        writer.uncompressed(text[2 * unit:2 * unit + 100], dict_reset=True)
        matcher.insert_to(2 * unit + 100)
        writer.lzma(matcher.parse(2 * unit + 100, 3 * unit, 2 * unit), 0)
    else:
        writer.lzma(symbols, 0)

    matcher.insert_to(3 * unit)
    writer.lzma(matcher.parse(3 * unit, 4 * unit, 0), 0)
    return writer.end()


CORRUPT_FAULTS = [
    "overrun", "left over", "distance beyond output", "distance beyond dictionary", "match past chunk end",
    "reserved control", "reserved control 7F", "no dictionary reset", "uncompressed without dictionary reset",
    "no properties after uncompressed", "mid-stream dictionary reset without properties", "nonzero code",
    "first byte", "properties byte", "distance before dictionary reset",
]


def case_corrupt():
    content = Content(505)
    streams = []
    for index, fault in enumerate(CORRUPT_FAULTS):
        dict_size = 1 << 12 if fault == "distance beyond dictionary" else 1 << 16
        streams.append((index, dict_size, corrupt_stream(content, fault, dict_size), STATUS_DATA_ERROR))
    streams.append((len(streams), 1 << 16, corrupt_stream(content, "none", 1 << 16), STATUS_OK))
    return streams


def case_farmatch():
    content = Content(606)
    # a 2,300-byte head, mostly a cheap repeat of 250 bytes of text
    text = content.text(250)
    symbols = Matcher(text, 1 << 16).parse(0, len(text), 0)
    data = bytearray(text)
    while len(data) < 2300:
        length = min(273, 2300 - len(data))
        symbols.append(("match", length, len(text) - 1))
        for _ in range(length):
            data.append(data[-len(text)])

    # matches just beyond the 2 KiB tail, each followed by literals
    for distance, length in ((2100, 12), (2250, 40), (2290, 7), (2049, 3), (2310, 30)):
        symbols.append(("match", length, distance - 1))
        for _ in range(length):
            data.append(data[-distance])
        for value in content.text(5):
            symbols.append(("literal", value))
            data.append(value)

    # a long cheap gap, then matches at about 40,000 bytes
    symbols.append(("literal", 0))
    data.append(0)
    while len(data) < 42000:
        length = min(273, 42000 - len(data))
        symbols.append(("match", length, 0))
        data += bytes(length)
    for distance, length in ((41000, 20), (40500, 2), (41900, 100)):
        symbols.append(("match", length, distance - 1))
        for _ in range(length):
            data.append(data[-distance])
        for value in content.text(3):
            symbols.append(("literal", value))
            data.append(value)
    symbols.append(("match", 9, 41000 - 1))
    symbols.append(("literal", 0x41))
    for _ in range(9):
        data.append(data[-41000])
    data.append(0x41)

    writer = Lzma2Writer()
    cut = 0
    while cut < len(symbols):
        writer.lzma(symbols[cut:cut + 700], 3 if cut == 0 else 0)
        cut += 700
    stream0 = writer.end()
    assert bytes(writer.history) == bytes(data)

    paragraphs = [content.text(70) for _ in range(8)]
    order = [0, 1, 2, 3, 4, 5, 6, 7, 0, 5, 2, 7]
    stream1 = xz_stream(b"".join(paragraphs[index] for index in order), 1 << 16)
    return [(0, 1 << 16, stream0, STATUS_OK), (1, 1 << 16, stream1, STATUS_OK),
            (2, 1 << 16, far_lc0_stream(), STATUS_OK)]


# At lc 0 a literal needs no previous byte, only the match byte after a match.
def far_lc0_stream():
    content = Content(607)
    text = content.text(200)
    symbols = [("literal", value) for value in text]
    data = bytearray(text)
    while len(data) < 2300:
        length = min(273, 2300 - len(data))
        symbols.append(("match", length, len(text) - 1))
        for _ in range(length):
            data.append(data[-len(text)])
    for distance, length in ((2100, 12), (2250, 40), (2290, 7), (2049, 3), (2310, 30), (2200, 5), (2080, 9)):
        symbols.append(("match", length, distance - 1))
        for _ in range(length):
            data.append(data[-distance])
        for value in content.text(4):
            symbols.append(("literal", value))
            data.append(value)
    writer = Lzma2Writer()
    writer.lzma(symbols, 3, lc=0, lp=0, pb=0)
    assert bytes(writer.history) == bytes(data)
    return writer.end()


def case_records():
    content = Content(707)
    record = bytearray(content.text(300) + content.runs(700))
    data = bytearray()
    for index in range(12):
        record[0:6] = b"%06d" % (index * 7919)
        data += record

    cuts = []
    for index in range(1, 12):
        cuts.append(index * 1000 if index % 2 else index * 1000 + 6 + 273)
    stream0 = chunked_stream(bytes(data), 1 << 16, cuts)
    stream1 = xz_stream(bytes(data[:6000]), 1 << 16, nice_len=273)
    return [(0, 1 << 16, stream0, STATUS_OK), (1, 1 << 16, stream1, STATUS_OK)]


def random_cuts(seed, size, shortest, longest):
    generator = random.Random(seed)
    cuts = []
    position = generator.randint(shortest, longest)
    while position < size - shortest // 2:
        cuts.append(position)
        position += generator.randint(shortest, longest)
    return cuts


# SUSTAINED WORKLOAD
# Shares of the symbols: literals, matches, short reps and rep matches. Matches take 2 bytes or 3 to 9,
# from 17 to 2,048 bytes back.
SUSTAINED_SHARES = (0.60, 0.25, 0.03, 0.12)
SUSTAINED_CHUNK = (600, 1400)


def sustained_stream(seed, size, chunked=True):
    """Random symbols in the shares above, cut into LZMA chunks without state resets."""
    generator = random.Random(seed)
    reps = [0, 0, 0, 0]
    symbols = []
    cuts = []
    out = 0
    chunk_end = generator.randint(*SUSTAINED_CHUNK)

    def length():
        return 2 if generator.random() < 0.3 else generator.randint(3, 9)

    while out < size:
        pick = generator.random()
        literal, match, short, _ = SUSTAINED_SHARES
        if out < 64 or pick < literal:
            symbols.append(("literal", generator.getrandbits(8)))
        elif pick < literal + match:
            rep0 = generator.randint(17, min(2048, out)) - 1
            if rep0 in reps:
                reps.remove(rep0)
            else:
                reps.pop()
            reps.insert(0, rep0)
            symbols.append(("match", length(), rep0))
        elif pick < literal + match + short:
            symbols.append(("match", 1, reps[0]))
        else:
            reps.insert(0, reps.pop(generator.randrange(4)))
            symbols.append(("match", length(), reps[0]))
        out += 1 if symbols[-1][0] == "literal" else symbols[-1][1]
        if chunked and out >= chunk_end and out < size:
            cuts.append(len(symbols))
            chunk_end = out + generator.randint(*SUSTAINED_CHUNK)

    writer = Lzma2Writer()
    edges = [0] + cuts + [len(symbols)]
    for begin, end in zip(edges, edges[1:]):
        writer.lzma(symbols[begin:end], 3 if begin == 0 else 0)
    return writer.end()


# Short text streams for the ecc run, whose flips need frequent spills.
def case_spills():
    streams = []
    for index in range(32):
        content = Content(800 + index)
        size = 480 + 30 * (index % 7)
        data = content.text(size)
        cuts = random_cuts(900 + index, size, 100, 220)
        streams.append((index, 1 << 16, chunked_stream(data, 1 << 16, cuts), STATUS_OK))
    return streams


# More streams than can be in progress, each with several chunk boundaries, so that lanes switch with a
# full store while every lane has work. Every stream is long enough for its window tail to wrap.
def case_workload():
    return [(index, 1 << 16, sustained_stream(800 + index, 4000 + 300 * (index % 7)), STATUS_OK)
            for index in range(32)]


# One chunk of 16,000 bytes a stream, so that no chunk header or switch at a boundary breaks the window in
# which the decision rate and the history requests are measured.
def case_tailrate():
    return [(index, 1 << 16, sustained_stream(1600 + index, 16000, chunked=False), STATUS_OK)
            for index in range(16)]


# Every stream resets its dictionary at every other boundary, with new properties, so that a stream moved
# between sets has an output position that differs from its bytes since the last reset.
MANY_RESET_PROPS = ((1, 1, 2), (2, 0, 1), (3, 0, 2), (0, 2, 3))


def case_many():
    streams = []
    for index in range(40):
        content = Content(1000 + index)
        data = content.text(150 + 7 * index) if index % 5 else content.runs(300 + 9 * index)
        cuts = random_cuts(1100 + index, len(data), 40, 90)
        reset_at = {cut: (3, MANY_RESET_PROPS[(index + step) % 4]) for step, cut in enumerate(cuts[::2])}
        stream = (index * 37) % 64
        streams.append((stream, 1 << 12, chunked_stream(data, 1 << 12, cuts, reset_at=reset_at), STATUS_OK))
    return streams


# Three waves of twelve streams, as many as the lanes, each wave stopped by one of the checks at a chunk end.
# They take the stream numbers from 28 up, which the other cases use least.
def chunk_end_stream(content, fault):
    text = content.text(200)
    writer = Lzma2Writer()
    matcher = Matcher(text, 1 << 16)
    writer.lzma(matcher.parse(0, 130, 0), 3)
    symbols = matcher.parse(130, 200, 0)
    if fault == "nonzero code":
        writer.lzma(symbols, 0, last_byte_flip=0x01)
    elif fault == "left over":
        writer.lzma(symbols, 0, packed_change=2)
    else:
        writer.lzma(symbols, 0, packed_change=-3)
    return writer.end()


CHUNK_END_FAULTS = ["nonzero code", "left over", "overrun"]


def case_stops():
    streams = []
    for index in range(12 * len(CHUNK_END_FAULTS)):
        content = Content(1400 + index)
        fault = CHUNK_END_FAULTS[index // 12]
        streams.append((28 + index, 1 << 16, chunk_end_stream(content, fault), STATUS_DATA_ERROR))
    return streams


# NEAR MATCHES
# Bytes that the tail copier skips today: all of a long match but its last 16 bytes.
COPIED_TAIL = 16
WINDOW = 2048
LONG_LENGTHS = (17, 18, 24, 31, 48, 64, 65, 100, 131, 200, 254, 272, 273)


def skipped_positions(long_matches, literal_at):
    """Positions inside earlier long matches, before their last 16 bytes, within 2 KiB of a literal."""
    spans = []
    for start, end in long_matches:
        low, high = max(start, literal_at - WINDOW), end - COPIED_TAIL
        if low < high:
            spans.append((low, high))
    return spans


def near_stream(index):
    """Long matches within 2 KiB, then literals after a match whose match byte lies inside one of them."""
    content = Content(1200 + index)
    generator = random.Random(1300 + index)
    data = bytearray()
    symbols = []
    cuts = []
    long_matches = []

    def literal(value):
        symbols.append(("literal", value))
        data.append(value)

    def match(length, distance):
        symbols.append(("match", length, distance - 1))
        for _ in range(length):
            data.append(data[-distance])

    # the text the first matches copy from
    for value in content.text(generator.randint(64, 128)):
        literal(value)

    size = 2300 + 61 * (index % 9)
    while len(data) < size:
        # the long match, overlapping its own output or from up to 2 KiB back
        length = generator.choice(LONG_LENGTHS)
        reach = generator.choice((generator.randint(1, 16), generator.randint(17, 600),
                                  generator.randint(600, WINDOW)))
        spans = skipped_positions(long_matches, len(data) + length)
        into_earlier = bool(spans) and generator.random() < 0.4
        if into_earlier:
            # the byte after the source lies inside an earlier long match, and a literal follows at once
            low, high = generator.choice(spans)
            reach = len(data) + length - generator.randrange(low, high)
        distance = min(reach, len(data))
        start = len(data)
        match(length, distance)
        long_matches.append((start, len(data)))
        if generator.random() < 0.3:
            cuts.append(len(symbols))
        if into_earlier:
            literal((data[-distance] + generator.randint(1, 255)) & 0xFF)

        # a few symbols in between
        for _ in range(generator.randint(0, 4)):
            if generator.random() < 0.7:
                literal(content.text(1)[0])
            else:
                match(generator.randint(2, 6), generator.randint(1, min(len(data), WINDOW)))

        # a short match that points the next literal's match byte into an earlier long match
        spans = skipped_positions(long_matches, len(data) + 8)
        if spans:
            short = generator.randint(2, 8)
            low, high = generator.choice(spans)
            at = len(data) + short
            distance = at - generator.randrange(low, high)
            match(short, distance)
            literal((data[-distance] + generator.randint(1, 255)) & 0xFF)

        # the matched literal is followed by text, and sometimes by a chunk boundary
        for value in content.text(generator.randint(0, 3)):
            literal(value)
        if generator.random() < 0.35:
            cuts.append(len(symbols))

    writer = Lzma2Writer()
    edges = [0] + sorted(set(cuts) - {0, len(symbols)}) + [len(symbols)]
    for begin, end in zip(edges, edges[1:]):
        writer.lzma(symbols[begin:end], 3 if begin == 0 else 0)
    assert bytes(writer.history) == bytes(data)
    return writer.end()


# More streams than can be in progress, so that lanes switch at the chunk boundaries, each at the end of a
# long match or just after the literal that reads into one.
def case_nearmatch():
    return [((index * 11 + 5) % 64, 1 << 16, near_stream(index), STATUS_OK) for index in range(24)]


# DICTIONARY RESET AFTER A SWITCH
# More streams than can be in progress, so that admission pushes streams out of their lanes at chunk
# boundaries and they come back from the store. Every chunk ends in a match from further back than the
# lane's known tail bytes, so a restored lane asks the history port for the bytes of its restore point.
# The next chunk resets the dictionary and starts with literals whose previous byte must be 0, and
# those bytes from before the reset lie above 0x80, which gives the literals another context.
def dict_reset_stream(index):
    generator = random.Random(1500 + index)
    symbols = [("literal", value) for value in (1, 2, 3, 4, 5)] * 8
    symbols += [("literal", 0x80 | ((index + value) & 0x7F)) for value in range(24)]
    symbols += [("match", 20, 4), ("match", 5, 29)]
    writer = Lzma2Writer()
    writer.uncompressed(bytes(0x80 | generator.getrandbits(7) for _ in range(64)), dict_reset=True)
    writer.lzma(symbols, 2, 3, 0, 0)
    for _ in range(3):
        writer.lzma(symbols, 3, 3, 0, 0)
    return writer.end()


def case_dictreset():
    return [(index, 1 << 20, dict_reset_stream(index), STATUS_OK) for index in range(26)]
# SHORT INPUT BEATS
# Streams for a source that answers in beats of 1 to 16 bytes. Short chunks put many headers and data
# requests of many sizes in each stream.
def case_beats():
    content = Content(1500)
    generator = content.random

    counting = Lzma2Writer()
    counting.uncompressed(bytes(range(1, 65)), dict_reset=True)
    streams = [(9, 1 << 20, counting.end(), STATUS_OK)]

    for index in range(5):
        data = content.text(400 + 90 * index) if index % 2 else content.runs(700 + 90 * index)
        cuts = random_cuts(1510 + index, len(data), 20, 130)
        reset_at = {cut: (2, MANY_RESET_PROPS[(index + step) % 4]) for step, cut in enumerate(cuts[1::3])}
        streams.append((20 + 3 * index, 1 << 16, chunked_stream(data, 1 << 16, cuts, reset_at=reset_at), STATUS_OK))

    # uncompressed and LZMA chunks of 1 to 40 bytes in turn, one LZMA state across them
    writer = Lzma2Writer()
    writer.uncompressed(content.text(5), dict_reset=True)
    for step in range(12):
        writer.lzma([("literal", value) for value in content.text(generator.randint(1, 40))], 0 if step else 2)
        writer.uncompressed(content.noise(generator.randint(1, 40)))
    streams.append((40, 1 << 16, writer.end(), STATUS_OK))

    streams += [
        (43, 1 << 16, xz_stream(content.noise(900), 1 << 16), STATUS_OK),
        (46, 1 << 16, xz_stream(content.text(800), 1 << 16), STATUS_OK),
        (49, 1 << 12, xz_stream(content.text(500), 1 << 12, lc=0, lp=2, pb=0, preset=1), STATUS_OK),
        (52, 1 << 16, xz_stream(content.runs(3000), 1 << 16), STATUS_OK),
        (55, 1 << 16, xz_stream(content.text(300) * 4, 1 << 16, lc=1, lp=1, pb=1), STATUS_OK),
    ]
    return streams


BUILDERS = {
    "basic": case_basic,
    "chunks": case_chunks,
    "props": case_props,
    "unsupported": case_unsupported,
    "corrupt": case_corrupt,
    "farmatch": case_farmatch,
    "records": case_records,
    "workload": case_workload,
    "tailrate": case_tailrate,
    "spills": case_spills,
    "many": case_many,
    "nearmatch": case_nearmatch,
    "stops": case_stops,
    "dictreset": case_dictreset,
    "beats": case_beats,
}


# FAR DISTANCE SLOTS
# Every match reaches past the output, so each stream stops with a data error after the distance's last
# align bit, and only the decision count shows how many direct bits were taken. One stream has 16 direct
# bits (slot 43), and every slot from 44 to 63 follows with 17 to 26.
FAR_WORDS = (0x003FFFFF, 0x00400000, 0x5A5A5A5A, 0xFFFFFFFF)


def case_farslots():
    generator = random.Random(1500)
    words = list(FAR_WORDS)
    for slot in range(44, 64):
        bits = slot // 2 - 1
        words.append(((2 | (slot & 1)) << bits) + generator.randrange(1 << bits))
    streams = []
    for index, word in enumerate(words):
        writer = Lzma2Writer()
        literals = [("literal", generator.getrandbits(8)) for _ in range(50)]
        writer.lzma(literals + [("match", (2, 3, 4, 5, 19)[index % 5], word)], 3)
        streams.append((index, MASK32, writer.end(), STATUS_DATA_ERROR))
    return streams


# LATE LAST BYTE
# A chunk of 33 packed bytes is asked for as 32 bytes and then its last byte alone, and these chunks read
# that byte only in the normalization after their last decision.
LATE_BYTE_STREAM = bytes.fromhex(
    "e0014c002075003399e702653398b5172ee7513d691d73732d0ee152a1160972086e1d607e0000800118001600709885aab15e"
    "9f45916f136ef82a333f61a79fe6b50000")
LATE_BYTE_PROPS = ((0, 3, 2), (3, 0, 2), (1, 1, 0), (2, 0, 1), (0, 0, 0), (3, 0, 4))


def last_byte_at_end(stream, dict_size):
    """Whether the first chunk, without its last packed byte, still decodes to its whole output."""
    unpacked = ((stream[0] & 0x1F) << 16) + (stream[1] << 8) + stream[2] + 1
    packed = (stream[3] << 8) + stream[4] + 1
    if packed != 33:
        return False
    short = stream[:3] + bytes([0, 31]) + stream[5:6 + 32] + stream[6 + 33:]
    result = lzd_ref.decode_stream(short, dict_size)
    return result.reason == "packed size overrun" and len(result.output) == unpacked


def late_byte_stream(generator):
    while True:
        lc, lp, pb = generator.choice(LATE_BYTE_PROPS)
        symbols = [("literal", generator.getrandbits(8)) for _ in range(generator.randint(20, 30))]
        symbols.append(("match", generator.randint(2, 273), generator.randrange(len(symbols))))
        if generator.random() < 0.3:
            symbols.append(("literal", generator.getrandbits(8)))
        writer = Lzma2Writer()
        writer.lzma(symbols, 3, lc, lp, pb)
        if not last_byte_at_end(writer.out, 1 << 18):
            continue
        text = Content(generator.getrandbits(16)).text(generator.randint(60, 200))
        matcher = Matcher(bytes(writer.history) + text, 1 << 18)
        matcher.insert_to(len(writer.history))
        writer.lzma(matcher.parse(len(writer.history), len(writer.history) + len(text), 0), 0, lc, lp, pb)
        return writer.end()


def case_lastbyte():
    generator = random.Random(1600)
    streams = [(0, 1 << 18, LATE_BYTE_STREAM, STATUS_OK)]
    for index in range(1, BLOCK_LANES):
        streams.append((index * 5, 1 << 18, late_byte_stream(generator), STATUS_OK))
    return streams


BUILDERS["farslots"] = case_farslots
BUILDERS["lastbyte"] = case_lastbyte
# Short streams whose end byte the bench holds back: twelve fill the lanes, four the spares, and stream 20
# waits behind them.
SLOWEND_STREAMS = list(range(16)) + [20]


def case_slowend():
    generator = random.Random(1500)
    streams = []
    for stream in SLOWEND_STREAMS:
        writer = Lzma2Writer()
        writer.lzma([("literal", generator.getrandbits(8)) for _ in range(20)], 3)
        streams.append((stream, 1 << 16, writer.end(), STATUS_OK))
    return streams


BUILDERS["slowend"] = case_slowend


# Sixteen streams of 700 random literals in one chunk fill the lanes and the spares, so that a push-out
# to a lane waits for its chunk boundary for most of the stream. Streams 20 to 23 are short and wait.
HELDINPUT_LONG = list(range(16))
HELDINPUT_WAITING = list(range(20, 24))


def case_heldinput():
    generator = random.Random(1700)
    streams = []
    for stream in HELDINPUT_LONG + HELDINPUT_WAITING:
        count = 700 if stream in HELDINPUT_LONG else 20
        writer = Lzma2Writer()
        writer.lzma([("literal", generator.getrandbits(8)) for _ in range(count)], 3)
        streams.append((stream, 1 << 16, writer.end(), STATUS_OK))
    return streams


BUILDERS["heldinput"] = case_heldinput


# CORE RESETS INSIDE A RESTORE
# The first streams of the many case, ten more than can be in progress. Once the waiting streams have
# started, the next empty spare takes a stored stream, so the first restore comes after about eleven
# streams have ended and the reset run can leave every report in the queue until then.
STREAM_LIMIT = BLOCK_LANES + 8
OVERLIMIT_STREAMS = STREAM_LIMIT + 10


def case_overlimit():
    return case_many()[:OVERLIMIT_STREAMS]


BUILDERS["overlimit"] = case_overlimit


# FILE WRITING

def check_stream(name, stream, dict_size, data, status, result):
    if result.status != status:
        raise SystemExit("%s stream %d: status %d (%s), wanted %d" % (name, stream, result.status, result.reason,
                                                                        status))
    if status == STATUS_OK:
        if bytes(result.output) != xz_decompress(data, dict_size):
            raise SystemExit("%s stream %d: output differs from lzma.decompress" % (name, stream))
        return
    try:
        xz_decompress(data, dict_size)
    except lzma.LZMAError:
        if status == STATUS_DATA_ERROR:
            return
        raise SystemExit("%s stream %d: lzma.decompress rejects a stream stopped as unsupported" % (name, stream))
    if status == STATUS_DATA_ERROR:
        raise SystemExit("%s stream %d: lzma.decompress accepts a corrupt stream" % (name, stream))


def write_case(name, streams):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    stream_lines, input_lines, expect_lines, index_lines, figure_lines = [], [], [], [], []
    summary = {"streams": len(streams), "input": 0, "output": 0, "items": 0, "decisions": 0, "direct": 0}
    results = []
    for stream, dict_size, data, status in streams:
        result = lzd_ref.decode_stream(data, dict_size)
        check_stream(name, stream, dict_size, data, status, result)
        results.append(result)

        stream_lines.append("%032x" % (stream | (dict_size << 8) | (len(input_lines) << 40) | (len(data) << 72)))
        index_lines.append("%016x" % (len(expect_lines) | (len(result.items) << 32)))
        figure_lines.append("%016x" % (result.decisions | (result.direct_bits << 32)))
        input_lines += ["%02x" % value for value in data]
        held = set(result.tail_held)
        expect_lines += ["%016x" % lzd_ref.item_word(item, index in held) for index, item in enumerate(result.items)]

        summary["input"] += len(data)
        summary["output"] += len(result.output)
        summary["items"] += len(result.items)
        summary["decisions"] += result.decisions
        summary["direct"] += result.direct_bits
    stream_lines.append("%032x" % 0)

    for file_name, lines in (("streams.hex", stream_lines), ("input.hex", input_lines),
                             ("expect.hex", expect_lines), ("expindex.hex", index_lines),
                             ("figures.hex", figure_lines)):
        (folder / file_name).write_text("\n".join(lines) + "\n")
    (folder / "README.txt").write_text(README)
    summary.update(lzd_ref.estimate_block(results, BLOCK_LANES))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected results.")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS), help="case names (default: all)")
    arguments = parser.parse_args()

    for name in arguments.cases:
        start = time.time()
        summary = write_case(name, BUILDERS[name]())
        print("%-12s streams %2d  in %7d  out %7d  items %6d  decisions %7d  direct %6d  "
              "block estimate %7d cycles (round robin), %7d (balanced)  %.1f s"
              % (name, summary["streams"], summary["input"], summary["output"], summary["items"],
                 summary["decisions"], summary["direct"], summary["round_robin_cycles"],
                 summary["balanced_cycles"], time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
