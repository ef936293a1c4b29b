#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

STATUS_OK = 0
STATUS_DATA_ERROR = 1
STATUS_UNSUPPORTED = 2

LANE_CYCLES_PER_DECISION = 4
SET_INIT_CYCLES = 243
BLOCK_LANES = 12

TOP = 1 << 24
MASK32 = 0xFFFFFFFF
PROB_INIT = 1024
MATCH_LEN_MIN = 2
MATCH_LEN_MAX = 273
MAX_LCLP = 3

# Window tail
TAIL_KNOWN_MAX = 2040
TAIL_COPY_BYTES = 16


class DataError(Exception):
    pass


class Unsupported(Exception):
    pass


# RANGE DECODER

class RangeDecoder:
    """Decoder of one LZMA chunk's packed bytes, normalizing after every decision as the lane does."""

    def __init__(self, data, start, end):
        if end - start < 5:
            raise DataError("packed size overrun")
        if data[start] != 0:
            raise DataError("first range coder byte not zero")
        self.data = data
        self.next = start + 5
        self.end = end
        self.code = int.from_bytes(data[start + 1:start + 5], "big")
        self.range = MASK32
        self.starved = False
        self.decisions = 0
        self.direct_bits = 0
        self.last_bit = 0

    def normalize(self):
        if self.range >= TOP:
            return
        if self.next == self.end:
            # The decision that needed this byte has its result already, so a symbol
            # that it completed is still emitted. The stream stops at the next decision.
            self.starved = True
            return
        self.range = (self.range << 8) & MASK32
        self.code = ((self.code << 8) | self.data[self.next]) & MASK32
        self.next += 1

    def bit(self, probs, index, want=0):
        if self.starved:
            raise DataError("packed size overrun")
        probability = probs[index]
        bound = (self.range >> 11) * probability
        if self.code < bound:
            self.range = bound
            probs[index] = probability + ((2048 - probability) >> 5)
            value = 0
        else:
            self.range -= bound
            self.code -= bound
            probs[index] = probability - (probability >> 5)
            value = 1
        self.last_bit = value
        self.decisions += 1
        self.normalize()
        return value

    def direct(self, count, want=0):
        result = 0
        for _ in range(count):
            if self.starved:
                raise DataError("packed size overrun")
            self.range >>= 1
            value = 0
            if self.code >= self.range:
                self.code -= self.range
                value = 1
            result = (result << 1) | value
            self.direct_bits += 1
            self.normalize()
        return result

    def finish(self):
        if self.starved:
            raise DataError("packed size overrun")
        if self.next != self.end:
            raise DataError("packed bytes left over")
        if self.code != 0:
            raise DataError("nonzero code at chunk end")


# PROBABILITY MODEL

def split_properties(properties):
    if properties > 224:
        raise DataError("properties byte above 224")
    return properties % 9, (properties // 9) % 5, properties // 45


class LzmaModel:
    """LZMA probabilities, state and rep distances, with symbol coding shared by decoder and encoder."""

    def __init__(self, lc, lp, pb):
        self.lc = lc
        self.lp = lp
        self.pb = pb
        self.reset()

    def reset(self):
        self.is_match = [PROB_INIT] * 192
        self.is_rep = [PROB_INIT] * 12
        self.is_rep0 = [PROB_INIT] * 12
        self.is_rep1 = [PROB_INIT] * 12
        self.is_rep2 = [PROB_INIT] * 12
        self.is_rep0_long = [PROB_INIT] * 192
        self.dist_slot = [PROB_INIT] * 256
        self.dist_special = [PROB_INIT] * 114
        self.align = [PROB_INIT] * 16
        self.match_len = [PROB_INIT] * 514
        self.rep_len = [PROB_INIT] * 514
        self.literal_probs = [PROB_INIT] * (0x300 << (self.lc + self.lp))
        self.state = 0
        self.reps = [0, 0, 0, 0]

    # trees
    @staticmethod
    def tree(coder, probs, base, bits, value=0):
        node = 1
        for index in range(bits):
            node = (node << 1) | coder.bit(probs, base + node, (value >> (bits - 1 - index)) & 1)
        return node - (1 << bits)

    @staticmethod
    def reverse_tree(coder, probs, base, bits, value=0):
        node = 1
        result = 0
        for index in range(bits):
            bit = coder.bit(probs, base + node, (value >> index) & 1)
            node = (node << 1) | bit
            result |= bit << index
        return result

    # literal
    def literal(self, coder, position, previous, match_byte, value=0):
        context = ((position & ((1 << self.lp) - 1)) << self.lc) + (previous >> (8 - self.lc))
        base = 0x300 * context
        probs = self.literal_probs
        symbol = 1
        if self.state >= 7:
            while symbol < 0x100:
                match_bit = (match_byte >> 7) & 1
                match_byte = (match_byte << 1) & 0xFF
                want = (value >> (8 - symbol.bit_length())) & 1
                bit = coder.bit(probs, base + 0x100 + (match_bit << 8) + symbol, want)
                symbol = (symbol << 1) | bit
                if bit != match_bit:
                    break
        while symbol < 0x100:
            want = (value >> (8 - symbol.bit_length())) & 1
            symbol = (symbol << 1) | coder.bit(probs, base + symbol, want)
        if self.state < 4:
            self.state = 0
        elif self.state < 10:
            self.state -= 3
        else:
            self.state -= 6
        return symbol & 0xFF

    # length
    def length(self, coder, probs, pos_state, value=MATCH_LEN_MIN):
        offset = value - MATCH_LEN_MIN
        if coder.bit(probs, 0, int(offset >= 8)) == 0:
            return MATCH_LEN_MIN + self.tree(coder, probs, 2 + pos_state * 8, 3, offset)
        if coder.bit(probs, 1, int(offset >= 16)) == 0:
            return MATCH_LEN_MIN + 8 + self.tree(coder, probs, 130 + pos_state * 8, 3, offset - 8)
        return MATCH_LEN_MIN + 16 + self.tree(coder, probs, 258, 8, offset - 16)

    # distance
    def distance(self, coder, length, value=0):
        length_state = min(length - MATCH_LEN_MIN, 3)
        slot_want = value if value < 4 else 2 * (value.bit_length() - 1) + ((value >> (value.bit_length() - 2)) & 1)
        slot = self.tree(coder, self.dist_slot, length_state * 64, 6, slot_want)
        if slot < 4:
            return slot
        footer_bits = (slot >> 1) - 1
        base = (2 | (slot & 1)) << footer_bits
        if slot < 14:
            return base + self.reverse_tree(coder, self.dist_special, base - slot - 1, footer_bits, value - base)
        high = coder.direct(footer_bits - 4, (value - base) >> 4)
        return base + (high << 4) + self.reverse_tree(coder, self.align, 0, 4, value & 15)

    # symbol kinds
    def symbol_kind(self, coder, pos_state, kind=None):
        """Return 'literal', 'match', 'short', 'rep0', 'rep1', 'rep2' or 'rep3'."""
        want = kind or "literal"
        if coder.bit(self.is_match, (self.state << 4) + pos_state, int(want != "literal")) == 0:
            return "literal"
        if coder.bit(self.is_rep, self.state, int(want != "match")) == 0:
            return "match"
        if coder.bit(self.is_rep0, self.state, int(want not in ("short", "rep0"))) == 0:
            bit = coder.bit(self.is_rep0_long, (self.state << 4) + pos_state, int(want == "rep0"))
            return "rep0" if bit else "short"
        if coder.bit(self.is_rep1, self.state, int(want != "rep1")) == 0:
            return "rep1"
        if coder.bit(self.is_rep2, self.state, int(want != "rep2")) == 0:
            return "rep2"
        return "rep3"

    def take_rep(self, kind):
        index = int(kind[3])
        distance = self.reps[index]
        del self.reps[index]
        self.reps.insert(0, distance)

    def after_match(self, kind):
        was_literal = self.state < 7
        if kind == "match":
            self.state = 7 if was_literal else 10
        elif kind == "short":
            self.state = 9 if was_literal else 11
        else:
            self.state = 8 if was_literal else 11


# STREAM DECODER

@dataclass
class StreamResult:
    items: list = field(default_factory=list)
    output: bytearray = field(default_factory=bytearray)
    decisions: int = 0
    direct_bits: int = 0
    status: int = STATUS_OK
    end_offset: int = 0
    end_position: int = 0
    reason: str = ""
    chunks: int = 0
    set_inits: int = 0
    tail_held: list = field(default_factory=list)

    @property
    def lane_cycles(self):
        return LANE_CYCLES_PER_DECISION * (self.decisions + self.direct_bits)


class StreamDecoder:
    def __init__(self, data, dict_size, max_lclp=MAX_LCLP):
        self.data = data
        self.dict_size = dict_size
        self.max_lclp = max_lclp
        self.result = StreamResult()
        self.out = self.result.output
        self.dict_start = 0
        self.properties = None
        self.model = None
        self.known = 0
        self.after_literal = False
        self.after_match = False

    def emit_literal(self, value):
        self.out.append(value)
        self.result.items.append(("literal", value))
        self.known = min(self.known + 1, TAIL_KNOWN_MAX)
        self.after_literal = True
        self.after_match = False

    def emit_match(self, length, rep0, last_bit=1, chunk_end=0, lc=0):
        source = len(self.out) - rep0 - 1
        for index in range(length):
            self.out.append(self.out[source + index])
        self.result.items.append(("match", length, rep0))
        self.track_tail(length, rep0, last_bit, len(self.out) < chunk_end, lc)
        self.after_literal = False
        self.after_match = True

    def track_tail(self, length, rep0, last_bit, inside_chunk, lc):
        """Known bytes of the lane's window tail, and the matches after which the lane must not ask for the
        next literal's previous byte."""
        distance = rep0 + 1
        in_known = rep0 < TAIL_KNOWN_MAX and distance <= self.known

        # A match at distance one that took the zero outcome repeats the previous byte, which the lane
        # holds by then unless lc is 0, so it needs no fetch at all.
        repeats = rep0 == 0 and lc != 0

        # Otherwise the prefetch of the match's last decision finds the bytes in the tail when the
        # outcome taken is the zero one, whose rows the lane reads first. Where the match overlaps its
        # own output, it needs the length modulo the distance, which the lane forms only for distances
        # up to 8 or powers of two. A literal before the match, in the same chunk, means that no copy
        # and no refetch is still running.
        reaches = length < distance or distance <= 8 or distance & (distance - 1) == 0
        prefetched = in_known and reaches and self.after_literal
        if last_bit == 0 and inside_chunk and (repeats or prefetched):
            self.result.tail_held.append(len(self.result.items) - 1)

        # A match right after another in its chunk can meet the copier still at work and is then not copied.
        if in_known and distance + length <= TAIL_KNOWN_MAX and not self.after_match:
            self.known = TAIL_COPY_BYTES if length > TAIL_COPY_BYTES else min(self.known + length, TAIL_KNOWN_MAX)
        else:
            self.known = 0

    def take(self, offset, count):
        if offset + count > len(self.data):
            raise DataError("input ends inside a chunk")
        return self.data[offset:offset + count]

    def run(self):
        offset = 0
        chunk_offset = 0
        try:
            while True:
                chunk_offset = offset
                control = self.take(offset, 1)[0]
                if control == 0x00:
                    return self.stop(STATUS_OK, offset, "")
                offset = self.chunk(offset, control)
                self.result.chunks += 1
        except DataError as error:
            return self.stop(STATUS_DATA_ERROR, chunk_offset, str(error))
        except Unsupported as error:
            return self.stop(STATUS_UNSUPPORTED, chunk_offset, str(error))

    def stop(self, status, offset, reason):
        result = self.result
        result.status = status
        result.end_offset = offset
        result.end_position = len(self.out)
        result.reason = reason
        result.items.append(("end", status, offset))
        return result

    def chunk(self, offset, control):
        if 0x03 <= control <= 0x7F:
            raise DataError("reserved control byte")

        # resets
        dict_reset = control == 0x01 or control >= 0xE0
        if not dict_reset and len(self.out) == 0:
            raise DataError("first chunk without dictionary reset")
        if dict_reset:
            self.dict_start = len(self.out)
            self.properties = None
            self.known = 0
        self.after_literal = False
        self.after_match = False

        # uncompressed chunk
        if control < 0x80:
            size = int.from_bytes(self.take(offset + 1, 2), "big") + 1
            for value in self.take(offset + 3, size):
                self.emit_literal(value)
            return offset + 3 + size

        # LZMA chunk header
        header = self.take(offset + 1, 4)
        unpacked = ((control & 0x1F) << 16) + (header[0] << 8) + header[1] + 1
        packed = (header[2] << 8) + header[3] + 1
        offset += 5
        reset = (control >> 5) & 3
        if reset >= 2:
            properties = self.take(offset, 1)[0]
            offset += 1
            lc, lp, pb = split_properties(properties)
            if lc + lp > self.max_lclp:
                raise Unsupported("lc+lp above %d" % self.max_lclp)
            self.properties = properties
            self.model = LzmaModel(lc, lp, pb)
        elif self.properties is None:
            raise DataError("chunk without required properties reset")
        elif reset == 1:
            self.model.reset()
        # A state reset before the first output byte finds the set as the stream was prepared,
        # with every probability at 1024, so only later ones rewrite it.
        if reset >= 1 and len(self.out) > 0:
            self.result.set_inits += 1

        self.take(offset, packed)
        coder = RangeDecoder(self.data, offset, offset + packed)
        try:
            self.lzma_data(coder, unpacked)
            coder.finish()
        finally:
            self.result.decisions += coder.decisions
            self.result.direct_bits += coder.direct_bits
        return offset + packed

    def lzma_data(self, coder, unpacked):
        model = self.model
        out = self.out
        end = len(out) + unpacked
        pos_mask = (1 << model.pb) - 1
        while len(out) < end:
            relative = len(out) - self.dict_start
            pos_state = relative & pos_mask
            kind = model.symbol_kind(coder, pos_state)

            if kind == "literal":
                previous = out[-1] if relative > 0 else 0
                match_byte = out[-model.reps[0] - 1] if model.state >= 7 else 0
                self.emit_literal(model.literal(coder, relative, previous, match_byte))
                continue

            if kind == "match":
                length = model.length(coder, model.match_len, pos_state)
                distance = model.distance(coder, length)
                model.reps = [distance] + model.reps[:3]
            elif kind == "short":
                length = 1
            else:
                model.take_rep(kind)
                length = model.length(coder, model.rep_len, pos_state)
            model.after_match(kind)

            rep0 = model.reps[0]
            if rep0 >= relative:
                raise DataError("distance beyond the output since the dictionary reset")
            if rep0 >= self.dict_size:
                raise DataError("distance beyond the dictionary size")
            if length > end - len(out):
                raise DataError("match past the chunk's unpacked end")
            self.emit_match(length, rep0, coder.last_bit, end, model.lc)


def decode_stream(data, dict_size, max_lclp=MAX_LCLP):
    return StreamDecoder(bytes(data), dict_size, max_lclp).run()


# CASE FILES

def item_word(item, tail_held=False):
    if item[0] == "literal":
        return item[1]
    if item[0] == "match":
        return (1 << 62) | (int(tail_held) << 61) | (item[1] << 32) | item[2]
    return (3 << 62) | (item[2] << 8) | item[1]


def word_item(word):
    kind = word >> 62
    if kind == 0:
        return ("literal", word & 0xFF)
    if kind == 1:
        return ("match", (word >> 32) & 0x1FF, word & MASK32)
    return ("end", word & 3, (word >> 8) & ((1 << 48) - 1))


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    """Return a list of (stream id, dictionary size, input bytes) from streams.hex and input.hex."""
    folder = Path(folder)
    data = bytes(read_hex(folder / "input.hex"))
    streams = []
    for word in read_hex(folder / "streams.hex"):
        count = (word >> 72) & MASK32
        if count == 0:
            break
        first = (word >> 40) & MASK32
        streams.append((word & 0x3F, (word >> 8) & MASK32, data[first:first + count]))
    return streams


# BLOCK ESTIMATE

def estimate_block(results, lanes=BLOCK_LANES):
    """Round-robin estimate of the block's cycles for streams run side by side, one per lane at a time."""
    loads = [0] * lanes
    resets = [0] * lanes
    for index, result in enumerate(results):
        loads[index % lanes] += result.lane_cycles
        resets[index % lanes] += result.set_inits * SET_INIT_CYCLES
    total = sum(result.decisions + result.direct_bits for result in results)
    busy = [load + reset for load, reset in zip(loads, resets)]
    block = max(busy)
    balanced = -(-sum(busy) // lanes)
    return {
        "decision_counter": total,
        "lane_cycles": sum(loads),
        "init_cycles": sum(resets),
        "round_robin_cycles": block,
        "balanced_cycles": balanced,
        "round_robin_per_kcycle": 1000.0 * total / block if block else 0.0,
        "balanced_per_kcycle": 1000.0 * total / balanced if balanced else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description="Decode a test case with the reference model.")
    parser.add_argument("case", help="folder with streams.hex and input.hex")
    parser.add_argument("--lanes", type=int, default=BLOCK_LANES)
    arguments = parser.parse_args()

    results = []
    for stream, dict_size, data in read_case(arguments.case):
        result = decode_stream(data, dict_size)
        results.append(result)
        print("stream %2d  in %6d  out %7d  items %6d  decisions %7d  direct %6d  cycles %8d  status %d  "
              "offset %d  position %d  %s" % (stream, len(data), len(result.output), len(result.items),
                                              result.decisions, result.direct_bits, result.lane_cycles,
                                              result.status, result.end_offset, result.end_position,
                                              result.reason))

    estimate = estimate_block(results, arguments.lanes)
    print("estimate over %d lanes (round robin, no input, token, history or switch stalls):" % arguments.lanes)
    for key, value in estimate.items():
        print("  %-24s %s" % (key, round(value, 1) if isinstance(value, float) else value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
