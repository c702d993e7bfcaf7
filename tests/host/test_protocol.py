# =============================================================================
#  test_protocol.py : host word stream encoding and upstream parsing
# =============================================================================

import re

import pytest

from dci_host.protocol import (Completion, ErrorWord, MemoryData, ProtocolError, RegisterData,
                               TraceData, UpstreamParser, doorbell, memory_read, memory_write,
                               no_operation, register_read, register_write, trace_read,
                               work_request)

HOST_MEMORY = 128 * 1024 * 1024
ALL_ONES = 0xFFFFFFFF


def encoded(words):
    words = list(words)
    assert all(isinstance(word, int) and 0 <= word <= ALL_ONES for word in words), words
    return words


def refused(function, *arguments):
    with pytest.raises(ProtocolError):
        function(*arguments)

# -----------------------------------------------------------------------------
#  Upstream words built by hand
# -----------------------------------------------------------------------------

def register_data_words(address, data):
    return [0x10000000 | address, data]


def completion_words(tag, status):
    return [0x20000000 | status << 16 | tag]


def memory_data_words(data):
    return [0x30000000 | len(data)] + list(data)


def record_words(record):
    return [record >> 96, (record >> 64) & ALL_ONES, (record >> 32) & ALL_ONES, record & ALL_ONES]


def trace_data_words(records):
    words = [0x40000000 | len(records)]
    for record in records:
        words += record_words(record)
    return words


def error_words(cause, opcode):
    return [0x50000000 | opcode << 8 | cause]


def described(group):
    if isinstance(group, RegisterData):
        return ("register", group.address, group.data)
    if isinstance(group, Completion):
        return ("completion", group.tag, group.status)
    if isinstance(group, MemoryData):
        return ("memory", tuple(group.words))
    if isinstance(group, TraceData):
        return ("trace", tuple(group.records))
    if isinstance(group, ErrorWord):
        return ("error", group.cause, group.opcode, group.word)
    raise AssertionError(f"unexpected group {group!r}")


def parsed(*feeds, parser=None):
    parser = parser or UpstreamParser()
    groups = []
    for words in feeds:
        groups += [described(group) for group in parser.feed(list(words))]
    return groups


def names_word(message, word):
    text = message.lower()
    return f"{word:08x}" in text or f"0x{word:x}" in text


def names_position(message, index):
    numbers = {int(number) for number in re.findall(r"(?<![0-9a-fx])[0-9]+(?![0-9a-f])", message.lower())}
    return index in numbers or index + 1 in numbers


def rejected(words, bad_word):
    parser = UpstreamParser()
    with pytest.raises(ProtocolError) as error:
        parser.feed(words)
    assert names_word(str(error.value), bad_word), str(error.value)
    return str(error.value)

# -----------------------------------------------------------------------------
#  Downstream commands
# -----------------------------------------------------------------------------

def test_protocol_error_is_value_error():
    assert issubclass(ProtocolError, ValueError)


def test_no_operation():
    assert encoded(no_operation()) == [0x00000000]


def test_doorbell():
    assert encoded(doorbell()) == [0x40000000]


@pytest.mark.parametrize("address, data, words", [
    (0x0002, 0x000000F1, [0x10000002, 0x000000F1]),
    (0x0000, 0x00000000, [0x10000000, 0x00000000]),
    (0x01FF, ALL_ONES,   [0x100001FF, ALL_ONES]),
    (0x0183, 0x00000004, [0x10000183, 0x00000004]),
])
def test_register_write(address, data, words):
    assert encoded(register_write(address, data)) == words


@pytest.mark.parametrize("address, data", [
    (0x0200, 0), (0xFFFF, 0), (0x10000, 0), (-1, 0), (0x0002, 1 << 32), (0x0002, -1),
])
def test_register_write_out_of_range(address, data):
    refused(register_write, address, data)


@pytest.mark.parametrize("address, words", [
    (0x0000, [0x20000000]), (0x0004, [0x20000004]), (0x01FF, [0x200001FF]),
])
def test_register_read(address, words):
    assert encoded(register_read(address)) == words


@pytest.mark.parametrize("address", [0x0200, 0x1000, 0xFFFF, -1])
def test_register_read_out_of_range(address):
    refused(register_read, address)


@pytest.mark.parametrize("tag, key, host_address, length, remote, words", [
    (0x0007, 0x00420003, 0x00001000, 128, 0x00008000,
     [0x30000007, 0x00420003, 0x00001000, 0x00000080, 0x00008000]),
    (0x0000, 0x00000000, 0x00000000, 1, 0x00000000,
     [0x30000000, 0x00000000, 0x00000000, 0x00000001, 0x00000000]),
    (0xFFFF, ALL_ONES, 0x07FFFFF0, 4096, ALL_ONES,
     [0x3000FFFF, ALL_ONES, 0x07FFFFF0, 0x00001000, ALL_ONES]),
])
def test_work_request(tag, key, host_address, length, remote, words):
    assert encoded(work_request(tag, key, host_address, length, remote)) == words


@pytest.mark.parametrize("tag, key, host_address, length, remote", [
    (0x10000, 1, 0x1000, 64, 0),
    (-1,      1, 0x1000, 64, 0),
    (1, 1 << 32, 0x1000, 64, 0),
    (1, -1,      0x1000, 64, 0),
    (1, 1, 0x1008,     64, 0),
    (1, 1, 0x1001,     64, 0),
    (1, 1, 0x08000000, 64, 0),
    (1, 1, 0x10000000, 64, 0),
    (1, 1, 0x80000000, 64, 0),
    (1, 1, 0xF8000000, 64, 0),
    (1, 1, -16,        64, 0),
    (1, 1, 0x1000, 0,    0),
    (1, 1, 0x1000, 4097, 0),
    (1, 1, 0x1000, 8192, 0),
    (1, 1, 0x1000, -1,   0),
    (1, 1, 0x1000, 64, 1 << 32),
    (1, 1, 0x1000, 64, -1),
], ids=["tag_high", "tag_negative", "key_high", "key_negative", "address_8", "address_1",
        "address_bit_27", "address_bit_28", "address_bit_31", "address_bits_31_27",
        "address_negative", "length_0", "length_4097", "length_8192", "length_negative",
        "remote_high", "remote_negative"])
def test_work_request_out_of_range(tag, key, host_address, length, remote):
    refused(work_request, tag, key, host_address, length, remote)


def test_memory_write():
    assert encoded(memory_write(0x00000100, [1, 2, 3, 0xFFFFFFFF])) == \
        [0x50000004, 0x00000100, 1, 2, 3, 0xFFFFFFFF]


def test_memory_write_largest_count_at_end_of_memory():
    count = 0xFFFC
    address = HOST_MEMORY - 4 * count
    data = list(range(count))
    assert encoded(memory_write(address, data)) == [0x5000FFFC, address] + data


def test_memory_write_last_line():
    assert encoded(memory_write(0x07FFFFF0, [9, 8, 7, 6])) == [0x50000004, 0x07FFFFF0, 9, 8, 7, 6]


@pytest.mark.parametrize("address, count", [
    (0x00000100, 1), (0x00000100, 3), (0x00000100, 5), (0x00000100, 6),
    (0x00000104, 4), (0x00000108, 4), (0x00000101, 4),
    (0x08000000, 4), (0x40000000, 4), (0x80000000, 4),
    (0x07FFFFF0, 8), (0x07FFFF00, 0x44),
    (0x00000000, 0x10000),
], ids=["count_1", "count_3", "count_5", "count_6", "address_4", "address_8", "address_1",
        "address_bit_27", "address_bit_30", "address_bit_31", "past_end_8", "past_end_68",
        "count_65536"])
def test_memory_write_out_of_range(address, count):
    refused(memory_write, address, [0] * count)


@pytest.mark.parametrize("word", [1 << 32, -1])
def test_memory_write_data_word_out_of_range(word):
    refused(memory_write, 0x100, [0, word, 0, 0])


@pytest.mark.parametrize("address, count, words", [
    (0x00000200, 8, [0x60000008, 0x00000200]),
    (0x00000000, 4, [0x60000004, 0x00000000]),
    (0x07FFFFF0, 4, [0x60000004, 0x07FFFFF0]),
    (HOST_MEMORY - 4 * 0xFFFC, 0xFFFC, [0x6000FFFC, HOST_MEMORY - 4 * 0xFFFC]),
])
def test_memory_read(address, count, words):
    assert encoded(memory_read(address, count)) == words


@pytest.mark.parametrize("address, count", [
    (0x00000200, 1), (0x00000200, 2), (0x00000200, 6), (0x00000200, 0xFFFF),
    (0x00000200, 0x10000), (0x00000200, -4),
    (0x00000204, 4), (0x0000020C, 4),
    (0x08000000, 4), (0xF8000000, 4),
    (0x07FFFFF0, 8), (0x07FFFFE0, 12),
], ids=["count_1", "count_2", "count_6", "count_65535", "count_65536", "count_negative",
        "address_4", "address_12", "address_bit_27", "address_bits_31_27", "past_end_8",
        "past_end_12"])
def test_memory_read_out_of_range(address, count):
    refused(memory_read, address, count)


@pytest.mark.parametrize("count, words", [
    (1, [0x70000001]), (1024, [0x70000400]), (0x1FFF, [0x70001FFF]),
])
def test_trace_read(count, words):
    assert encoded(trace_read(count)) == words


@pytest.mark.parametrize("count", [0x2000, 0x10000, -1])
def test_trace_read_out_of_range(count):
    refused(trace_read, count)

# -----------------------------------------------------------------------------
#  Upstream groups
# -----------------------------------------------------------------------------

RECORDS = [
    (1 << 108) - 1,
    0xABC << 96 | 0x12345678 << 64 | 0x9ABCDEF0 << 32 | 0x0F1E2D3C,
    0x001 << 96,
    0,
    1 << 107 | 1,
]

STREAM = [
    (register_data_words(0x0001, 0x08000118), ("register", 0x0001, 0x08000118)),
    (completion_words(0x0007, 0), ("completion", 0x0007, 0)),
    (memory_data_words([0x20000001, 0x50000101, 0x00000000, ALL_ONES]),
     ("memory", (0x20000001, 0x50000101, 0x00000000, ALL_ONES))),
    (trace_data_words(RECORDS[:3]), ("trace", tuple(RECORDS[:3]))),
    (error_words(0x03, 0x5), ("error", 0x03, 0x5, 0x50000503)),
    (completion_words(0xFFFF, 2), ("completion", 0xFFFF, 2)),
    (register_data_words(0x01FF, ALL_ONES), ("register", 0x01FF, ALL_ONES)),
    (memory_data_words([]), ("memory", ())),
    (trace_data_words([]), ("trace", ())),
    (completion_words(0x0000, 1), ("completion", 0x0000, 1)),
]
STREAM_WORDS = [word for words, _ in STREAM for word in words]
STREAM_GROUPS = [group for _, group in STREAM]


@pytest.mark.parametrize("address, data", [(0x0000, 0), (0x0004, 0x7FF), (0x01FF, ALL_ONES)])
def test_register_data(address, data):
    assert parsed(register_data_words(address, data)) == [("register", address, data)]


@pytest.mark.parametrize("tag, status", [(0, 0), (7, 1), (0xFFFF, 2), (0x8000, 0)])
def test_completion(tag, status):
    assert parsed(completion_words(tag, status)) == [("completion", tag, status)]


@pytest.mark.parametrize("status", range(3, 16))
def test_completion_status_above_2(status):
    rejected(completion_words(0x0007, status), 0x20000007 | status << 16)


def test_memory_data_holds_header_like_words():
    data = [0x20000007, 0x10000001, 0x40000001, 0x60000000, 0x00000000, ALL_ONES, 0x30000004, 0xF0000000]
    assert parsed(memory_data_words(data)) == [("memory", tuple(data))]


def test_memory_data_empty():
    assert parsed(memory_data_words([])) == [("memory", ())]


def test_memory_data_longest():
    data = [index * 0x01010101 & ALL_ONES for index in range(0xFFFC)]
    assert parsed(memory_data_words(data)) == [("memory", tuple(data))]


@pytest.mark.parametrize("record", RECORDS, ids=lambda record: f"{record:027x}")
def test_trace_record_words(record):
    words = trace_data_words([record])
    assert words[1] & 0xFFF == record >> 96
    assert parsed(words) == [("trace", (record,))]


def test_trace_word_0_is_record_bits_107_to_96():
    assert parsed([0x40000001, 0x00000ABC, 0, 0, 0]) == [("trace", (0xABC << 96,))]
    assert parsed([0x40000001, 0x00000000, 0x00000001, 0, 0]) == [("trace", (1 << 64,))]
    assert parsed([0x40000001, 0x00000000, 0, 0x80000000, 0]) == [("trace", (1 << 63,))]


def test_trace_data_several_records():
    assert parsed(trace_data_words(RECORDS)) == [("trace", tuple(RECORDS))]


def test_trace_data_empty():
    assert parsed(trace_data_words([])) == [("trace", ())]


def test_trace_data_largest_count():
    records = [(index & 0xFFF) << 96 | index * 0x1234567 for index in range(0x1FFF)]
    assert parsed(trace_data_words(records)) == [("trace", tuple(records))]


@pytest.mark.parametrize("bits", [1 << 12, 1 << 20, 1 << 31, 0xFFFFF000, 0x40000000],
                         ids=lambda bits: f"{bits:08x}")
def test_trace_word_0_upper_bits(bits):
    word = bits | 0x123
    rejected([0x40000002] + record_words(RECORDS[1]) + [word, 0, 0, 0], word)


def test_trace_word_0_upper_bits_in_later_feed():
    parser = UpstreamParser()
    assert list(parser.feed([0x40000001])) == []
    with pytest.raises(ProtocolError) as error:
        parser.feed([0x00001000, 1, 2, 3])
    assert names_word(str(error.value), 0x00001000)


@pytest.mark.parametrize("cause, opcode", [
    (0x01, 0x8), (0x01, 0xF), (0x02, 0x1), (0x02, 0x2), (0x03, 0x5), (0x03, 0x6), (0x04, 0x3),
    (0x05, 0x6),
])
def test_error_word(cause, opcode):
    word = 0x50000000 | opcode << 8 | cause
    assert parsed([word]) == [("error", cause, opcode, word)]


def test_memory_data_then_error_cause_5():
    words = memory_data_words([ALL_ONES] * 8) + error_words(0x05, 0x6)
    assert parsed(words) == [("memory", (ALL_ONES,) * 8), ("error", 0x05, 0x6, 0x50000605)]


def test_memory_data_then_error_cause_5_word_by_word():
    words = memory_data_words([0x11111111, ALL_ONES, ALL_ONES, ALL_ONES]) + error_words(0x05, 0x6)
    assert parsed(*[[word] for word in words]) == \
        [("memory", (0x11111111, ALL_ONES, ALL_ONES, ALL_ONES)), ("error", 0x05, 0x6, 0x50000605)]

# -----------------------------------------------------------------------------
#  Malformed upstream words
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("kind", [0x0, 0x6, 0x7, 0x8, 0x9, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF],
                         ids=lambda kind: f"type_{kind:x}")
def test_unknown_type(kind):
    word = kind << 28 | 0x00001234
    rejected([word], word)


@pytest.mark.parametrize("kind", [0x0, 0x6, 0xF], ids=lambda kind: f"type_{kind:x}")
def test_unknown_type_after_groups(kind):
    word = kind << 28 | 0x0ABCDEF
    rejected(STREAM_WORDS + [word], word)


FIELD_MASKS = {
    "register": (0x1, 0x0000FFFF),
    "completion": (0x2, 0x000FFFFF),
    "memory": (0x3, 0x0000FFFF),
    "trace": (0x4, 0x00001FFF),
    "error": (0x5, 0x0000FFFF),
}
OUTSIDE_BITS = [(name, bit) for name, (_, mask) in FIELD_MASKS.items()
                for bit in range(28) if not mask >> bit & 1]


@pytest.mark.parametrize("name, bit", OUTSIDE_BITS, ids=[f"{name}_bit_{bit}" for name, bit in OUTSIDE_BITS])
def test_header_bit_outside_fields(name, bit):
    kind, _ = FIELD_MASKS[name]
    word = kind << 28 | 1 << bit
    rejected([word, 0, 0, 0, 0, 0, 0, 0, 0], word)


@pytest.mark.parametrize("feed_size", [1, 3, 7, 1000])
def test_error_names_position_in_stream(feed_size):
    bad = 0xB0000042
    words = STREAM_WORDS + [bad]
    index = len(STREAM_WORDS)
    parser = UpstreamParser()
    with pytest.raises(ProtocolError) as error:
        for start in range(0, len(words), feed_size):
            parser.feed(words[start:start + feed_size])
    message = str(error.value)
    assert names_word(message, bad), message
    assert names_position(message, index), message

# -----------------------------------------------------------------------------
#  Split feeds and interleavings
# -----------------------------------------------------------------------------

def test_stream_in_one_feed():
    assert parsed(STREAM_WORDS) == STREAM_GROUPS


def test_empty_feed():
    parser = UpstreamParser()
    assert list(parser.feed([])) == []
    assert parsed(STREAM_WORDS, parser=parser) == STREAM_GROUPS


@pytest.mark.parametrize("split", range(1, len(STREAM_WORDS)))
def test_stream_split_in_two(split):
    assert parsed(STREAM_WORDS[:split], STREAM_WORDS[split:]) == STREAM_GROUPS


def test_stream_split_in_three_everywhere():
    for first in range(1, len(STREAM_WORDS)):
        for second in range(first, len(STREAM_WORDS)):
            feeds = (STREAM_WORDS[:first], STREAM_WORDS[first:second], STREAM_WORDS[second:])
            assert parsed(*feeds) == STREAM_GROUPS, (first, second)


def test_stream_word_by_word():
    parser = UpstreamParser()
    groups = []
    ends = set()
    position = 0
    for words, _ in STREAM:
        position += len(words)
        ends.add(position)
    for index, word in enumerate(STREAM_WORDS, start=1):
        completed = [described(group) for group in parser.feed([word])]
        if index not in ends:
            assert completed == [], index
        groups += completed
    assert groups == STREAM_GROUPS


def test_group_returned_by_feed_that_completes_it():
    parser = UpstreamParser()
    assert list(parser.feed([0x30000004, 1, 2])) == []
    assert [described(group) for group in parser.feed([3, 4, 0x20000009])] == \
        [("memory", (1, 2, 3, 4)), ("completion", 9, 0)]


@pytest.mark.parametrize("boundary", range(len(STREAM) + 1))
def test_completions_between_groups(boundary):
    words = []
    groups = []
    for index, (group_words, group) in enumerate(STREAM):
        if index == boundary:
            words += completion_words(0x0100, 0) + completion_words(0x0101, 2)
            groups += [("completion", 0x0100, 0), ("completion", 0x0101, 2)]
        words += group_words
        groups.append(group)
    if boundary == len(STREAM):
        words += completion_words(0x0100, 0) + completion_words(0x0101, 2)
        groups += [("completion", 0x0100, 0), ("completion", 0x0101, 2)]
    assert parsed(words) == groups
    assert parsed(*[[word] for word in words]) == groups


def test_completion_between_every_group():
    words = []
    groups = []
    for tag, (group_words, group) in enumerate(STREAM):
        words += completion_words(tag, tag % 3) + group_words
        groups += [("completion", tag, tag % 3), group]
    for split in range(1, len(words)):
        assert parsed(words[:split], words[split:]) == groups, split

# -----------------------------------------------------------------------------
#  Bridge sessions
# -----------------------------------------------------------------------------

def test_new_session_between_groups():
    parser = UpstreamParser()
    assert parsed(STREAM_WORDS, parser=parser) == STREAM_GROUPS
    assert parser.new_session() == 0
    assert parsed(STREAM_WORDS, parser=parser) == STREAM_GROUPS


def test_new_session_on_fresh_parser():
    assert UpstreamParser().new_session() == 0


@pytest.mark.parametrize("name, words", [
    ("register", register_data_words(0x0004, 0x123)),
    ("memory", memory_data_words([5, 6, 7, 8, 9, 10, 11, 12])),
    ("trace", trace_data_words(RECORDS[:2])),
])
def test_new_session_drops_partial_group(name, words):
    for arrived in range(1, len(words)):
        parser = UpstreamParser()
        assert parsed(completion_words(1, 0), words[:arrived], parser=parser) == [("completion", 1, 0)]
        assert parser.new_session() == arrived, (name, arrived)
        assert parsed(STREAM_WORDS, parser=parser) == STREAM_GROUPS, (name, arrived)


def test_new_session_cuts_trace_readback():
    records = [(index % 0x1000) << 96 | index for index in range(1024)]
    words = trace_data_words(records)
    assert len(words) == 4097
    parser = UpstreamParser()
    assert parsed(words[:700], words[700:1500], parser=parser) == []
    assert parser.new_session() == 1500
    assert parsed(completion_words(7, 0), parser=parser) == [("completion", 7, 0)]
    assert parser.new_session() == 0


def test_new_session_twice():
    parser = UpstreamParser()
    parser.feed([0x30000008, 1, 2])
    assert parser.new_session() == 3
    assert parser.new_session() == 0
    assert parsed([0x20000003], parser=parser) == [("completion", 3, 0)]
