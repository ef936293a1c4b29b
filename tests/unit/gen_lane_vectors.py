#!/usr/bin/env python3
"""Write LZMA2 test vectors for the lane testbench.

Each case gives an input file (the raw LZMA2 stream), the expected output, the dictionary size and the
expected end status, for a store error the input offset from which a switch-in restores state word A
with bit 127 set, and the number of set initialisations the lane must ask for. A small reference
decoder with the lane's error rules gives the status and the output up to a stop, and checks the
compressor's output against the original data.
"""
import lzma
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import gen_cases  # noqa: E402

OUT = sys.argv[1] if len(sys.argv) > 1 else "/var/cache/kholat-lzd/lane"

# END STATUS
OK, DATA_ERROR, UNSUPPORTED, ECC_ERROR = 0, 1, 2, 3
NO_ECC = 0xFFFFFFFF

# PROBABILITY LAYOUT
IS_MATCH, IS_REP0_LONG, IS_REP, IS_REP_G0, IS_REP_G1, IS_REP_G2 = 0, 192, 384, 396, 408, 420
POS_SLOT, SPEC_POS, ALIGN, MATCH_LEN, REP_LEN, LITERAL = 432, 688, 802, 818, 1332, 1846
PROBS = 7990


class Stop(Exception):
    def __init__(self, status):
        self.status = status


class RangeDecoder:
    def __init__(self, data, start, size):
        self.data, self.pos, self.end = data, start, start + size
        if self.next_byte() != 0:
            raise Stop(DATA_ERROR)
        self.code = 0
        for _ in range(4):
            self.code = (self.code << 8) | self.next_byte()
        self.range = 0xFFFFFFFF

    def next_byte(self):
        if self.pos >= self.end:
            raise Stop(DATA_ERROR)
        value = self.data[self.pos]
        self.pos += 1
        return value

    def normalize(self):
        if self.range < (1 << 24):
            self.range = (self.range << 8) & 0xFFFFFFFF
            self.code = ((self.code << 8) | self.next_byte()) & 0xFFFFFFFF

    def bit(self, probs, index):
        prob = probs[index]
        bound = (self.range >> 11) * prob
        if self.code < bound:
            self.range = bound
            probs[index] = prob + ((2048 - prob) >> 5)
            result = 0
        else:
            self.range -= bound
            self.code -= bound
            probs[index] = prob - (prob >> 5)
            result = 1
        self.normalize()
        return result

    def direct(self):
        self.range >>= 1
        result = 1 if self.code >= self.range else 0
        if result:
            self.code -= self.range
        self.normalize()
        return result

    def tree(self, probs, base, bits):
        node = 1
        for _ in range(bits):
            node = 2 * node + self.bit(probs, base + node)
        return node - (1 << bits)

    def reverse(self, probs, base, bits):
        node, value = 1, 0
        for i in range(bits):
            b = self.bit(probs, base + node)
            node = 2 * node + b
            value |= b << i
        return value


def decode(data, dict_size):
    """Return (output, status, decisions, set initialisations).

    A state reset rewrites the set only after the first output byte. Before it, the set still holds the
    initial probabilities that it was given when the stream was prepared.
    """
    out = bytearray()
    probs = [1024] * PROBS
    state = 0
    reps = [0, 0, 0, 0]
    props = None
    need_dict_reset = True
    dict_start = 0
    pos = 0
    decisions = 0
    inits = 0
    try:
        while True:
            if pos >= len(data):
                raise Stop(DATA_ERROR)
            control = data[pos]
            pos += 1
            if control == 0:
                return bytes(out), OK, decisions, inits
            if 3 <= control < 0x80:
                raise Stop(DATA_ERROR)
            if control == 1 or control >= 0xE0:
                need_dict_reset = False
                dict_start = len(out)
                props = None if control == 1 else props
            elif need_dict_reset:
                raise Stop(DATA_ERROR)
            if control < 0x80:
                size = (data[pos] << 8 | data[pos + 1]) + 1
                pos += 2
                out += data[pos:pos + size]
                pos += size
                continue
            unpacked = ((control & 0x1F) << 16 | data[pos] << 8 | data[pos + 1]) + 1
            packed = (data[pos + 2] << 8 | data[pos + 3]) + 1
            pos += 4
            if control >= 0xC0:
                value = data[pos]
                pos += 1
                if value >= 225:
                    raise Stop(DATA_ERROR)
                props = (value % 9, value // 9 % 5, value // 45)
                if props[0] + props[1] > 3:
                    raise Stop(UNSUPPORTED)
            elif props is None:
                raise Stop(DATA_ERROR)
            if control >= 0xA0:
                inits += len(out) > 0
                probs = [1024] * PROBS
                state = 0
                reps = [0, 0, 0, 0]
            lc, lp, pb = props
            rc = RangeDecoder(data, pos, packed)
            count = 0
            while count < unpacked:
                position = len(out) - dict_start
                pos_state = position & ((1 << pb) - 1)
                decisions += 1
                if rc.bit(probs, IS_MATCH + state * 16 + pos_state) == 0:
                    prev = out[-1] if position > 0 else 0
                    lit_state = ((position & ((1 << lp) - 1)) << lc) + (prev >> (8 - lc))
                    base = LITERAL + lit_state * 0x300
                    symbol = 1
                    if state >= 7:
                        match_byte = out[-reps[0] - 1]
                        while symbol < 0x100:
                            match_bit = (match_byte >> 7) & 1
                            match_byte = (match_byte << 1) & 0xFF
                            b = rc.bit(probs, base + 0x100 + (match_bit << 8) + symbol)
                            decisions += 1
                            symbol = 2 * symbol + b
                            if b != match_bit:
                                break
                    while symbol < 0x100:
                        symbol = 2 * symbol + rc.bit(probs, base + symbol)
                        decisions += 1
                    out.append(symbol & 0xFF)
                    state = 0 if state < 4 else (state - 3 if state < 10 else state - 6)
                    count += 1
                    continue
                decisions += 1
                if rc.bit(probs, IS_REP + state) == 0:
                    coder = MATCH_LEN
                    reps = [None] + reps[:3]
                    state = 7 if state < 7 else 10
                    kind = "match"
                else:
                    decisions += 1
                    coder = REP_LEN
                    if rc.bit(probs, IS_REP_G0 + state) == 0:
                        decisions += 1
                        if rc.bit(probs, IS_REP0_LONG + state * 16 + pos_state) == 0:
                            state = 9 if state < 7 else 11
                            length = 1
                            kind = "short"
                        else:
                            kind = "rep"
                    else:
                        kind = "rep"
                        decisions += 1
                        if rc.bit(probs, IS_REP_G1 + state) == 0:
                            reps = [reps[1], reps[0], reps[2], reps[3]]
                        else:
                            decisions += 1
                            if rc.bit(probs, IS_REP_G2 + state) == 0:
                                reps = [reps[2], reps[0], reps[1], reps[3]]
                            else:
                                reps = [reps[3], reps[0], reps[1], reps[2]]
                    if kind == "rep":
                        state = 8 if state < 7 else 11
                if kind != "short":
                    decisions += 1
                    if rc.bit(probs, coder) == 0:
                        length = 2 + rc.tree(probs, coder + 2 + pos_state * 8, 3)
                        decisions += 3
                    else:
                        decisions += 1
                        if rc.bit(probs, coder + 1) == 0:
                            length = 10 + rc.tree(probs, coder + 130 + pos_state * 8, 3)
                            decisions += 3
                        else:
                            length = 18 + rc.tree(probs, coder + 258, 8)
                            decisions += 8
                if kind == "match":
                    slot = rc.tree(probs, POS_SLOT + min(length - 2, 3) * 64, 6)
                    decisions += 6
                    if slot < 4:
                        distance = slot
                    else:
                        direct = (slot >> 1) - 1
                        distance = (2 | (slot & 1)) << direct
                        if slot < 14:
                            distance += rc.reverse(probs, SPEC_POS + distance - slot - 1, direct)
                            decisions += direct
                        else:
                            value = 0
                            for _ in range(direct - 4):
                                value = (value << 1) | rc.direct()
                                decisions += 1
                            distance += value << 4
                            distance += rc.reverse(probs, ALIGN, 4)
                            decisions += 4
                    reps[0] = distance
                if reps[0] >= position or reps[0] >= dict_size:
                    raise Stop(DATA_ERROR)
                if length > unpacked - count:
                    raise Stop(DATA_ERROR)
                for _ in range(length):
                    out.append(out[-reps[0] - 1])
                count += length
            if rc.pos != rc.end or rc.code != 0:
                raise Stop(DATA_ERROR)
            pos = rc.end
    except Stop as stop:
        return bytes(out), stop.status, decisions, inits
    except IndexError:
        return bytes(out), DATA_ERROR, decisions, inits


def compress(data, dict_size, lc=3, lp=0, pb=2, preset=6):
    filters = [{"id": lzma.FILTER_LZMA2, "preset": preset, "dict_size": dict_size, "lc": lc, "lp": lp, "pb": pb}]
    return lzma.compress(data, format=lzma.FORMAT_RAW, filters=filters)


def chunks(stream):
    """Return (offset, control) of every chunk."""
    result = []
    pos = 0
    while True:
        control = stream[pos]
        result.append((pos, control))
        if control == 0:
            return result
        if control < 0x80:
            pos += 3 + ((stream[pos + 1] << 8 | stream[pos + 2]) + 1)
        else:
            packed = (stream[pos + 3] << 8 | stream[pos + 4]) + 1
            pos += 5 + (control >= 0xC0) + packed


def text_data(rng, size):
    words = [bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz") for _ in range(rng.randint(2, 9)))
             for _ in range(300)]
    out = bytearray()
    while len(out) < size:
        out += rng.choice(words) + rng.choice([b" ", b" ", b", ", b".\n"])
    return bytes(out[:size])


def record_data(rng, size, record):
    base = bytes(rng.getrandbits(8) for _ in range(record))
    out = bytearray()
    while len(out) < size:
        row = bytearray(base)
        for _ in range(4):
            row[rng.randrange(record)] = rng.getrandbits(8)
        out += row
    return bytes(out[:size])


def far_data(rng, size):
    block = text_data(rng, 6000)
    noise = bytes(rng.getrandbits(8) for _ in range(5000))
    out = bytearray(block + noise)
    while len(out) < size:
        start = rng.randrange(0, 6000 - 300)
        out += block[start:start + rng.randint(20, 200)] + bytes(rng.getrandbits(8) for _ in range(3))
    return bytes(out[:size])


def segment(rng, size):
    """Text that ends in a zero byte and fills whole 16-byte groups, so the next chunk can start afresh."""
    return text_data(rng, size - 1) + b"\0"


def spliced(rng):
    """Chunks of separate compressions joined into one stream: state resets, new properties, a stored chunk."""
    first = segment(rng, 2000)
    stored = segment(rng, 400)
    second = segment(rng, 1600)
    third = segment(rng, 1200)
    stream = bytearray(compress(first, 1 << 16)[:-1])
    stream += bytes([0x02, (len(stored) - 1) >> 8, (len(stored) - 1) & 0xFF]) + stored
    part = bytearray(compress(second, 1 << 16, lc=1, lp=2, pb=0)[:-1])
    part[0] = 0xC0 | (part[0] & 0x1F)
    stream += part
    part = bytearray(compress(third, 1 << 16, lc=1, lp=2, pb=0)[:-1])
    part[0] = 0xA0 | (part[0] & 0x1F)
    stream += part[:5] + part[6:]
    stream += b"\0"
    return bytes(stream), first + stored + second + third


def reset_stream(seed, far):
    """A dictionary reset after 1,203 bytes, then a chunk with one match that reaches back far.

    The far match goes 50 bytes beyond the output since the reset but stays inside the stream's output when far
    is set, and reaches 30 bytes short of the reset otherwise, which is beyond the 2 KiB tail.
    """
    content = gen_cases.Content(seed)
    data = content.text(4400)
    writer = gen_cases.Lzma2Writer()
    matcher = gen_cases.Matcher(data, 1 << 16)
    writer.lzma(matcher.parse(0, 1203, 0), 3)
    matcher.reset_reps()
    writer.lzma(matcher.parse(1203, 3800, 1203), 3)
    symbols = matcher.parse(3800, 4400, 1203)
    since_reset = len(writer.history) - writer.dict_start
    for symbol in symbols[:40]:
        since_reset += 1 if symbol[0] == "literal" else symbol[1]
    distance = since_reset + 50 if far else since_reset - 30
    writer.lzma(symbols[:40] + [("match", 20, distance - 1)] + [("literal", value) for value in b"end\n"], 0)
    stream = writer.end()
    if not far:
        assert lzma.decompress(stream, format=lzma.FORMAT_RAW,
                               filters=[{"id": lzma.FILTER_LZMA2, "dict_size": 1 << 16}]) == bytes(writer.history)
    return stream, bytes(writer.history)


def write_case(name, stream, dict_size, expected, status, inits, ecc_offset=NO_ECC):
    with open(os.path.join(OUT, name + ".in.hex"), "w") as handle:
        handle.write("\n".join("%02x" % b for b in stream) + "\n")
    with open(os.path.join(OUT, name + ".out.hex"), "w") as handle:
        handle.write("\n".join("%02x" % b for b in expected) + "\n")
    with open(os.path.join(OUT, name + ".cfg"), "w") as handle:
        handle.write("%x %x %x %x %x %x\n" % (len(stream), len(expected), dict_size, status, ecc_offset, inits))


def main():
    os.makedirs(OUT, exist_ok=True)
    rng = random.Random(7)
    cases = []

    # NORMAL STREAMS
    data = text_data(rng, 12000)
    cases.append(("text", compress(data, 1 << 16), 1 << 16, data))
    data = record_data(rng, 16000, 1000)
    cases.append(("records", compress(data, 1 << 16), 1 << 16, data))
    data = far_data(rng, 20000)
    cases.append(("far", compress(data, 1 << 16), 1 << 16, data))
    data = text_data(rng, 6000)
    cases.append(("lc1lp1pb1", compress(data, 1 << 16, lc=1, lp=1, pb=1), 1 << 16, data))
    data = text_data(rng, 6000)
    cases.append(("lc0lp2pb0", compress(data, 1 << 16, lc=0, lp=2, pb=0), 1 << 16, data))
    data = text_data(rng, 3000) + bytes(rng.getrandbits(8) for _ in range(3000)) + text_data(rng, 3000)
    cases.append(("mixed", compress(data, 1 << 16, preset=1), 1 << 16, data))
    data = text_data(rng, 1500)
    cases.append(("short", compress(data, 1 << 16), 1 << 16, data))

    data = text_data(rng, 20000) + bytes(rng.getrandbits(8) for _ in range(70000)) + text_data(rng, 8000)
    cases.append(("chunks", compress(data, 1 << 17, preset=1), 1 << 17, data))
    stream, data = spliced(rng)
    cases.append(("splice", stream, 1 << 16, data))

    # STOPPED STREAMS
    data = text_data(rng, 3000)
    stream = bytearray(compress(data, 1 << 16))
    packed = (stream[3] << 8 | stream[4]) - 3
    stream[3], stream[4] = packed >> 8, packed & 0xFF
    cases.append(("overrun", bytes(stream), 1 << 16, None))
    data = text_data(rng, 3000)
    stream = bytearray(compress(data, 1 << 16))
    stream[5] = 4 + 0 * 9 + 2 * 45
    cases.append(("lc4", bytes(stream), 1 << 16, None))
    data = text_data(rng, 3000)
    stream = bytearray(compress(data, 1 << 16))
    cases.append(("reserved", bytes(stream[:-1]) + b"\x05", 1 << 16, None))
    data = far_data(rng, 20000)
    cases.append(("smalldict", compress(data, 1 << 16), 4096, None))
    stream, _ = reset_stream(11, True)
    cases.append(("resetfar", stream, 1 << 16, None))

    # DICTIONARY RESET, THEN A LEGAL FAR MATCH
    stream, data = reset_stream(12, False)
    cases.append(("resetmatch", stream, 1 << 16, data))

    names = []
    for name, stream, dict_size, original in cases:
        output, status, decisions, inits = decode(stream, dict_size)
        if original is not None:
            assert status == OK and output == original, name
        kinds = sorted(set(control for _, control in chunks(stream))) if status == OK else []
        print("%-10s in %6d out %6d status %d decisions %7d inits %d chunks %s" %
              (name, len(stream), len(output), status, decisions, inits, " ".join("%02x" % k for k in kinds)))
        write_case(name, stream, dict_size, output, status, inits)
        names.append(name)

    # STORE ERRORS, AT THE START AND BEFORE THE THIRD CHUNK OF A SPLICED STREAM
    # The lane stops at the switch-in, so the output is what the chunks before that offset give.
    stream, _ = spliced(rng)
    for name, offset in (("eccstart", 0), ("ecc", chunks(stream)[2][0])):
        output, status, _, inits = decode(stream[:offset] + b"\0", 1 << 16)
        assert status == OK or offset == 0, name
        print("%-10s in %6d out %6d status %d at offset %d" % (name, len(stream), len(output), ECC_ERROR, offset))
        write_case(name, stream, 1 << 16, output, ECC_ERROR, inits, offset)
        names.append(name)
    with open(os.path.join(OUT, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
