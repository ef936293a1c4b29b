#!/usr/bin/env python3
import lzma
import os
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import lzd_ref  # noqa: E402
from gen_cases import STREAM_LIMIT  # noqa: E402

# LZD_CASES points the checks at another copy of the cases, for example one with a planted fault.
CASES = Path(os.environ.get("LZD_CASES", ROOT / "tests" / "cases"))
CASE_NAMES = ["basic", "chunks", "props", "unsupported", "corrupt", "farmatch", "records", "workload", "many",
              "nearmatch", "stops", "spills"]

CORRUPT_REASONS = [
    "packed size overrun",
    "packed bytes left over",
    "distance beyond the output since the dictionary reset",
    "distance beyond the dictionary size",
    "match past the chunk's unpacked end",
    "reserved control byte",
    "reserved control byte",
    "first chunk without dictionary reset",
    "first chunk without dictionary reset",
    "chunk without required properties reset",
    "chunk without required properties reset",
    "nonzero code at chunk end",
    "first range coder byte not zero",
    "properties byte above 224",
    "distance beyond the output since the dictionary reset",
]
UNSUPPORTED_STATUS = [2, 2, 2, 0]

# Decisions that hold a lane through the short slice of three ticks
SHORT_SLICE_DECISIONS = 3 * 1024 // 4


def xz_decompress(data, dict_size):
    filters = [{"id": lzma.FILTER_LZMA2, "dict_size": dict_size}]
    return lzma.decompress(data, format=lzma.FORMAT_RAW, filters=filters)


def load(name):
    folder = CASES / name
    streams = lzd_ref.read_case(folder)
    expect = lzd_ref.read_hex(folder / "expect.hex")
    index = lzd_ref.read_hex(folder / "expindex.hex")
    figures = lzd_ref.read_hex(folder / "figures.hex")
    assert len(index) == len(figures) == len(streams), name
    cases = []
    for number, (stream, dict_size, data) in enumerate(streams):
        first, count = index[number] & lzd_ref.MASK32, index[number] >> 32
        items = [lzd_ref.word_item(word) for word in expect[first:first + count]]
        held = [index for index, word in enumerate(expect[first:first + count]) if word >> 61 == 3]
        cases.append((stream, dict_size, data, items, figures[number], held))
    return cases


def replay(items):
    """Rebuild the output bytes from canonical items, without the model."""
    out = bytearray()
    for item in items[:-1]:
        if item[0] == "literal":
            out.append(item[1])
        else:
            assert item[0] == "match" and 1 <= item[1] <= lzd_ref.MATCH_LEN_MAX and item[2] < len(out)
            for _ in range(item[1]):
                out.append(out[-item[2] - 1])
    return bytes(out)


def check_case(name):
    """Model and files agree, and every stream that ends OK matches lzma.decompress."""
    cases = load(name)
    for stream, dict_size, data, items, figure, held in cases:
        label = "%s stream %d" % (name, stream)
        result = lzd_ref.decode_stream(data, dict_size)
        assert result.items == items, label + ": items differ from expect.hex"
        assert result.tail_held == held, label + ": window tail marks differ from expect.hex"
        assert figure == result.decisions | (result.direct_bits << 32), label + ": figures differ"
        assert items[-1][0] == "end" and all(item[0] != "end" for item in items[:-1]), label
        assert replay(items) == bytes(result.output), label
        if result.status == lzd_ref.STATUS_OK:
            assert items[-1][2] == len(data) - 1 and data[-1] == 0, label + ": end offset"
            assert replay(items) == xz_decompress(data, dict_size), label + ": output differs from lzma"
    return cases


def chunk_offsets(data):
    """Input offsets of the stream's control bytes, the end byte's included."""
    offsets = []
    offset = 0
    while offset < len(data):
        offsets.append(offset)
        control = data[offset]
        if control == 0:
            break
        if control in (1, 2):
            offset += 3 + data[offset + 1] * 256 + data[offset + 2] + 1
        else:
            offset += (6 if control >= 0xC0 else 5) + data[offset + 3] * 256 + data[offset + 4] + 1
    return offsets


def chunk_boundaries(data):
    """Output positions at which the stream's chunks end."""
    boundaries = []
    offset = position = 0
    while data[offset] != 0:
        control = data[offset]
        if control in (1, 2):
            size = data[offset + 1] * 256 + data[offset + 2] + 1
            offset += 3 + size
        else:
            size = ((control & 0x1F) << 16) + data[offset + 1] * 256 + data[offset + 2] + 1
            offset += (6 if control >= 0xC0 else 5) + data[offset + 3] * 256 + data[offset + 4] + 1
        position += size
        boundaries.append(position)
    return boundaries


def near_reads(items):
    """Long matches and the literals after a match whose match byte lies inside one of them, before its
    last 16 bytes and within 2 KiB."""
    long_matches, reads = [], []
    position = 0
    previous = None
    for item in items[:-1]:
        if item[0] == "literal":
            if previous is not None and previous[0] == "match":
                source = position - previous[2] - 1
                if any(start <= source < end - 16 for start, end in long_matches) and position - source <= 2048:
                    reads.append(position)
            position += 1
        else:
            if item[1] >= 17:
                long_matches.append((position, position + item[1]))
            position += item[1]
        previous = item
    return long_matches, reads


def test_nearmatch():
    cases = check_case("nearmatch")
    assert len(cases) > 20
    lengths = set()
    for stream, _, data, items, _, _ in cases:
        label = "nearmatch stream %d" % stream
        long_matches, reads = near_reads(items)
        lengths.update(end - start for start, end in long_matches)
        assert all(item[2] < 2048 for item in items if item[0] == "match"), label + ": a distance beyond 2 KiB"
        assert len(reads) >= 10, label + ": %d literals read into a long match" % len(reads)
        boundaries = chunk_boundaries(data)
        assert len(boundaries) >= 4, label + ": %d chunks" % len(boundaries)
        ends = {end for _, end in long_matches}
        for boundary in boundaries[:-1]:
            assert boundary in ends or any(read < boundary <= read + 4 for read in reads), \
                label + ": chunk boundary at %d is not at or just after a long match" % boundary
    assert min(lengths) == 17 and max(lengths) == 273 and len([n for n in lengths if n > 64]) >= 5


def test_many_resets():
    moved = 0
    for stream, dict_size, data, items, _, _ in load("many"):
        resets = [offset for offset in chunk_offsets(data)[1:] if data[offset] >= 0xE0 or data[offset] == 1]
        moved += len(resets) > 0
    assert moved >= 30, "%d streams of many reset their dictionary in mid-stream" % moved


def test_stream_numbers():
    used = {stream for name in CASE_NAMES for stream, *_ in load(name)}
    assert used == set(range(64)), "stream numbers in no case: %s" % sorted(set(range(64)) - used)


def test_stops():
    cases = check_case("stops")
    reasons = {"nonzero code": "nonzero code at chunk end", "left over": "packed bytes left over",
               "overrun": "packed size overrun"}
    assert len(cases) == 36
    for number, (stream, dict_size, data, items, _, _) in enumerate(cases):
        label = "stops stream %d" % stream
        result = lzd_ref.decode_stream(data, dict_size)
        wanted = reasons[["nonzero code", "left over", "overrun"][number // 12]]
        assert items[-1][1] == lzd_ref.STATUS_DATA_ERROR and result.reason == wanted, label + ": " + result.reason
        assert items[-1][2] == chunk_offsets(data)[1], label + ": the stop is not at the second chunk"


def test_basic():
    check_case("basic")


def test_chunks():
    check_case("chunks")


def test_props():
    check_case("props")


def test_farmatch():
    check_case("farmatch")


def test_records():
    check_case("records")


def test_workload():
    cases = check_case("workload")
    assert len(cases) > 28
    for stream, _, _, items, _, _ in cases:
        output = sum(1 if item[0] == "literal" else item[1] for item in items if item[0] != "end")
        reach = max(item[2] + 1 for item in items if item[0] == "match")
        assert output >= 4000 and 2000 < reach <= 2048, "workload stream %d: %d bytes, reach %d" % (stream, output,
                                                                                                   reach)


def test_tailrate():
    cases = check_case("tailrate")
    assert len(cases) == 16
    for stream, _, data, items, _, _ in cases:
        label = "tailrate stream %d" % stream
        output = sum(1 if item[0] == "literal" else item[1] for item in items if item[0] != "end")
        matches = [item for item in items if item[0] == "match"]
        assert 16000 <= output < 16009, label + ": %d bytes" % output
        assert len(chunk_offsets(data)) == 2 and data[0] == 0xE0, label + ": not one chunk with a state reset"
        assert max(item[1] for item in matches) <= 9, label + ": a match longer than 9 bytes"
        assert 2000 < max(item[2] + 1 for item in matches) <= 2048, label + ": reach beyond 2,048 or short"


def test_spills():
    cases = check_case("spills")
    assert len(cases) > 28


def test_many():
    cases = check_case("many")
    assert len(cases) > 28
    assert len({stream for stream, *_ in cases}) == len(cases)


def test_overlimit():
    """The first streams of the many case, ten more than the stream limit. Four in five hold a lane past the
    short slice, so admission stores streams while others wait, and about eleven streams end before the
    waiting ones have all started."""
    cases = check_case("overlimit")
    many = load("many")
    assert [case[:3] for case in cases] == [case[:3] for case in many[:len(cases)]], "not the first streams of many"
    assert len(cases) == STREAM_LIMIT + 10, "%d streams against a limit of %d" % (len(cases), STREAM_LIMIT)
    long = [stream for stream, *_, figure, _ in cases
            if (figure & lzd_ref.MASK32) + (figure >> 32) > SHORT_SLICE_DECISIONS]
    assert len(long) >= len(cases) * 4 // 5, "%d of %d streams outlast the short slice" % (len(long), len(cases))


def test_corrupt():
    cases = check_case("corrupt")
    assert len(cases) == len(CORRUPT_REASONS) + 1
    for (stream, dict_size, data, items, _, _), reason in zip(cases, CORRUPT_REASONS + [""]):
        label = "corrupt stream %d" % stream
        result = lzd_ref.decode_stream(data, dict_size)
        wanted = lzd_ref.STATUS_DATA_ERROR if reason else lzd_ref.STATUS_OK
        assert items[-1][1] == wanted, label + ": status %d" % items[-1][1]
        assert result.reason == reason, label + ": " + result.reason
        if reason:
            try:
                xz_decompress(data, dict_size)
            except lzma.LZMAError:
                pass
            else:
                raise AssertionError(label + ": lzma.decompress accepts it")


def test_unsupported():
    cases = check_case("unsupported")
    assert [items[-1][1] for *_, items, _, _ in cases] == UNSUPPORTED_STATUS
    for stream, dict_size, data, items, _, _ in cases:
        label = "unsupported stream %d" % stream
        offset = items[-1][2]
        full = lzd_ref.decode_stream(data, dict_size, max_lclp=4)
        assert full.status == lzd_ref.STATUS_OK and bytes(full.output) == xz_decompress(data, dict_size), label
        if items[-1][1] == lzd_ref.STATUS_UNSUPPORTED:
            assert data[offset] >= 0xC0, label + ": offset is not a properties chunk"
            assert full.output.startswith(replay(items)), label


def test_farslots():
    cases = check_case("farslots")
    direct = [figure >> 32 for *_, figure, _ in cases]
    assert sorted(set(direct)) == list(range(16, 27)), "direct bits per stream: %s" % direct
    for (stream, dict_size, data, items, _, _), bits in zip(cases, direct):
        label = "farslots stream %d" % stream
        result = lzd_ref.decode_stream(data, dict_size)
        assert dict_size == lzd_ref.MASK32 and items[-1][1] == lzd_ref.STATUS_DATA_ERROR, label
        assert result.reason == "distance beyond the output since the dictionary reset", label + ": " + result.reason


def test_lastbyte():
    """Each stream's first chunk has 33 packed bytes and still decodes to its whole output without the last."""
    cases = check_case("lastbyte")
    assert len(cases) >= 12
    for stream, dict_size, data, items, _, _ in cases:
        label = "lastbyte stream %d" % stream
        unpacked = ((data[0] & 0x1F) << 16) + (data[1] << 8) + data[2] + 1
        packed = (data[3] << 8) + data[4] + 1
        assert data[0] >= 0xE0 and packed == 33 and len(chunk_offsets(data)) >= 3, label
        short = data[:3] + bytes([0, 31]) + data[5:6 + 32] + data[6 + 33:]
        result = lzd_ref.decode_stream(short, dict_size)
        assert result.reason == "packed size overrun" and len(result.output) == unpacked, \
            label + ": the last packed byte is read before the chunk's last decision"
def test_slowend():
    cases = check_case("slowend")
    assert [stream for stream, *_ in cases] == list(range(16)) + [20]
    for stream, dict_size, data, items, _, _ in cases:
        label = "slowend stream %d" % stream
        assert data[0] == 0xE0 and data[5] == 3 + 45 * 2, label + ": not one LZMA chunk at lc 3, lp 0, pb 2"
        assert chunk_offsets(data) == [0, len(data) - 1], label + ": more than one chunk"
        assert [item[0] for item in items] == ["literal"] * 20 + ["end"], label + ": not 20 literals"
def test_heldinput():
    cases = check_case("heldinput")
    assert [stream for stream, *_ in cases] == list(range(16)) + list(range(20, 24))
    for stream, dict_size, data, items, _, _ in cases:
        label = "heldinput stream %d" % stream
        assert data[0] == 0xE0 and data[5] == 3 + 45 * 2, label + ": not one LZMA chunk at lc 3, lp 0, pb 2"
        assert chunk_offsets(data) == [0, len(data) - 1], label + ": more than one chunk"
        literals = 700 if stream < 16 else 20
        assert [item[0] for item in items] == ["literal"] * literals + ["end"], label


def test_dictreset():
    """Dictionary resets after chunks that end in a match past the known tail bytes (one from more than 16 bytes
    back right after one longer than 16), with a last byte whose lc 3 context is not that of byte 0."""
    cases = check_case("dictreset")
    assert len(cases) > 20
    for stream, dict_size, data, items, _, _ in cases:
        label = "dictreset stream %d" % stream
        controls = [data[offset] for offset in chunk_offsets(data)]
        assert controls[:2] == [0x01, 0xC0] and controls[-1] == 0 and len(controls) >= 4, label
        assert all(control == 0xE0 for control in controls[2:-1]), label + ": %s" % controls
        assert all(data[offset + 5] == 3 for offset in chunk_offsets(data)[1:-1]), label + ": lc 3, lp 0, pb 0"
        output = replay(items)
        position = 0
        far_ends = set()
        for previous, item in zip([None] + items[:-2], items[:-1]):
            position += 1 if item[0] == "literal" else item[1]
            if item[0] == "match" and item[2] + 1 > 16 and previous and previous[0] == "match" and previous[1] > 16:
                far_ends.add(position)
        for boundary in chunk_boundaries(data)[1:-1]:
            assert boundary in far_ends, label + ": the chunk ending at %d leaves known tail bytes" % boundary
            assert output[boundary - 1] >= 0x20, label + ": byte %d gives the context of byte 0" % (boundary - 1)
def test_beats():
    cases = check_case("beats")
    assert cases[0][:3] == (9, 1 << 20, bytes([1, 0, 63]) + bytes(range(1, 65)) + bytes(1))
    assert len({stream for stream, *_ in cases}) == len(cases) == 12
    assert sum(len(chunk_offsets(data)) for _, _, data, *_ in cases) > 80


def main():
    failures = 0
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print("PASS", name)
        except Exception:
            failures += 1
            print("FAIL", name)
            traceback.print_exc(limit=1)
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
