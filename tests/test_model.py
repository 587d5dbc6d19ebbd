import filecmp
import glob
import os
import random
import subprocess
import sys

import hpack
import pylsqpack
import pytest
from hpack import huffman_constants
from hpack.table import HeaderTable

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import hdec_model as m  # noqa: E402
import huffman  # noqa: E402
import static_image  # noqa: E402
import static_tables  # noqa: E402
from rfc7541_examples import C3, C4, C5, C6, RESPONSES  # noqa: E402


def make_slice(configs=None):
    block = m.Slice()
    for table, last in ((0, 61), (1, 98)):
        rows = static_image.rows_for(table, range(1 if table == 0 else 0, last + 1))
        for address, data in m.static_writes(table, rows):
            assert block.ring_write(address, data) == m.STATUS_DONE
    for conn, config in (configs or {}).items():
        assert block.ring_write(m.REG_CONN_CONFIG + conn, config) == m.STATUS_DONE
    assert block.ring_write(m.REG_CONTROL, 1) == m.STATUS_DONE
    return block


def config(qpack=False, capacity=2048, blocked=0):
    return int(qpack) | capacity << 1 | blocked << 13


def fields_of(beats):
    return [(line[0], line[1]) for line in m.unpack(beats)]


def check_headers(beats, expected):
    assert beats[-1].last
    assert all(not beat.last for beat in beats[:-1])
    got = fields_of(beats)
    want = [(bytes(n, 'latin-1') if isinstance(n, str) else bytes(n),
             bytes(v, 'latin-1') if isinstance(v, str) else bytes(v)) for n, v in expected]
    assert got == want


# Huffman code and static tables

def test_huffman_code_matches_hpack_table():
    for symbol in range(257):
        assert huffman.CODES[symbol] == (huffman_constants.REQUEST_CODES[symbol],
                                         huffman_constants.REQUEST_CODES_LENGTH[symbol])


def test_huffman_round_trip():
    generator = random.Random(7)
    for _ in range(200):
        text = bytes(generator.randrange(256) for _ in range(generator.randrange(40)))
        coded = huffman.encode(text)
        assert coded == hpack.huffman.HuffmanEncoder(
            huffman_constants.REQUEST_CODES, huffman_constants.REQUEST_CODES_LENGTH).encode(text)
        assert huffman.decode(coded) == text


@pytest.mark.parametrize('data', [b'\xff\xff\xff\xff', b'\xff', b'\xfe', b'\x18'])
def test_huffman_rejects_eos_and_bad_padding(data):
    with pytest.raises(huffman.HuffmanError):
        huffman.decode(data)


def test_hpack_static_table_matches_hpack_package():
    assert list(HeaderTable.STATIC_TABLE) == static_tables.HPACK_STATIC


def test_static_image_layout():
    for table, entries, first in ((0, static_tables.HPACK_STATIC, 1), (1, static_tables.QPACK_STATIC, 0)):
        image = static_image.IMAGES[table]
        for offset, (name, value) in enumerate(entries):
            index = first + offset
            descriptor = int.from_bytes(image[index // 4][4 * (index % 4):4 * (index % 4) + 4], 'little')
            assert descriptor >> 24 == 1
            row = descriptor & 0xFF
            assert descriptor >> 8 & 0xFF == len(name)
            assert descriptor >> 16 & 0xFF == len(value)
            content = b''.join(image[row:row + 8])
            assert content.startswith(name + value)
    assert int.from_bytes(static_image.HPACK_IMAGE[0][:4], 'little') == 0


@pytest.mark.parametrize('data, prefix, value', [('0a', 5, 10), ('1f9a0a', 5, 1337), ('2a', 8, 42)])
def test_rfc7541_integers(data, prefix, value):
    reader = m.Reader(bytes.fromhex(data), m.ERR_MALFORMED)
    assert reader.integer(prefix) == value
    assert not reader.more()


def test_rfc7541_literal_examples():
    block = make_slice()
    beats = block.job(0, 1, m.KIND_HPACK, bytes.fromhex('400a637573746f6d2d6b65790d637573746f6d2d686561646572'))
    check_headers(beats, [('custom-key', 'custom-header')])
    assert block.conns[0].size == 55
    beats = block.job(0, 3, m.KIND_HPACK, bytes.fromhex('040c2f73616d706c652f70617468'))
    check_headers(beats, [(':path', '/sample/path')])
    beats = block.job(0, 5, m.KIND_HPACK, bytes.fromhex('100870617373776f726406736563726574'))
    assert [line[2] for line in m.unpack(beats)] == [True] and all(b.never_indexed for b in beats)
    check_headers(beats, [('password', 'secret')])
    check_headers(block.job(0, 7, m.KIND_HPACK, bytes.fromhex('82')), [(':method', 'GET')])
    assert block.conns[0].size == 55


@pytest.mark.parametrize('examples', [C3, C4], ids=['C.3', 'C.4'])
def test_rfc7541_requests(examples):
    block = make_slice()
    for stream, (hexdata, headers) in enumerate(examples):
        check_headers(block.job(0, stream, m.KIND_HPACK, bytes.fromhex(hexdata)), headers)
    sizes = [e.size for e in block.conns[0].entries]
    assert sum(sizes) == 164


@pytest.mark.parametrize('examples', [C5, C6], ids=['C.5', 'C.6'])
def test_rfc7541_responses(examples):
    block = make_slice({3: config(capacity=256)})
    for stream, hexdata in enumerate(examples):
        check_headers(block.job(3, stream, m.KIND_HPACK, bytes.fromhex(hexdata)), RESPONSES[stream])
    assert block.conns[3].size == 215
    assert [e.name for e in reversed(block.conns[3].entries)] == [b'set-cookie', b'content-encoding', b'date']


def test_rfc7541_examples_agree_with_hpack_package():
    for examples in (C3, C4):
        decoder = hpack.Decoder()
        for hexdata, headers in examples:
            assert decoder.decode(bytes.fromhex(hexdata)) == headers
    for examples in (C5, C6):
        decoder = hpack.Decoder()
        decoder.header_table_size = 256
        for stream, hexdata in enumerate(examples):
            assert decoder.decode(bytes.fromhex(hexdata)) == RESPONSES[stream]


def test_throughput_blocks_are_those_of_rfc7541():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import gen_cases
    assert [block.hex() for block in gen_cases.RFC7541_C4] == [hexdata for hexdata, _ in C4]
    assert [block.hex() for block in gen_cases.RFC7541_C6] == C6
    assert gen_cases.RFC7541_C4_HEADERS == [headers for _, headers in C4]
    assert gen_cases.RFC7541_C6_HEADERS == RESPONSES


# random header lists from independent encoders

WORDS = ['gzip', 'text/html', 'max-age=3600', 'keep-alive', 'session', 'Mozilla/5.0', 'en-US', 'no-cache', '']
NAMES = [name.decode() for name, _ in static_tables.QPACK_STATIC] + ['x-request-id', 'x-trace', 'grpc-status', '']


def random_headers(generator, count, empty_names=True):
    headers = []
    for _ in range(count):
        name = generator.choice(NAMES) if generator.random() < 0.8 else 'x-%d' % generator.randrange(50)
        if not name and not empty_names:
            name = 'x-empty'
        value = generator.choice(WORDS) if generator.random() < 0.6 else ''.join(
            generator.choice('abcdefghijklmnopqrstuvwxyz0123456789-_=;/ ') for _ in range(generator.randrange(60)))
        headers.append((name, value))
    return headers


@pytest.mark.parametrize('seed', range(6))
def test_hpack_encoder_random_lists(seed):
    generator = random.Random(seed)
    capacity = generator.choice([256, 1024, 2048])
    block = make_slice({5: config(capacity=capacity)})
    encoder = hpack.Encoder()
    encoder.header_table_size = capacity
    for stream in range(40):
        headers = random_headers(generator, generator.randrange(1, 14))
        data = encoder.encode(headers, huffman=generator.random() < 0.7)
        check_headers(block.job(5, stream, m.KIND_HPACK, data), headers)


def test_hpack_encoder_random_bytes():
    generator = random.Random(99)
    block = make_slice()
    encoder = hpack.Encoder()
    for stream in range(30):
        headers = [(b'x-bin-%d' % k, bytes(generator.randrange(256) for _ in range(generator.randrange(1, 50))))
                   for k in range(generator.randrange(1, 6))]
        data = encoder.encode(headers, huffman=True)
        check_headers(block.job(0, stream, m.KIND_HPACK, data), headers)


@pytest.mark.parametrize('seed', range(6))
def test_qpack_encoder_random_lists(seed):
    generator = random.Random(100 + seed)
    capacity = generator.choice([1536, 2048])
    block = make_slice({9: config(qpack=True, capacity=capacity, blocked=8)})
    encoder = pylsqpack.Encoder()
    decoder = pylsqpack.Decoder(capacity, 8)
    settings = encoder.apply_settings(capacity, 8)
    check_headers(block.job(9, 0, m.KIND_ENCODER, settings), [])
    decoder.feed_encoder(settings)
    for stream in range(4, 200, 4):
        headers = random_headers(generator, generator.randrange(1, 14), empty_names=False)
        encoder_data, section = encoder.encode(stream, [(n.encode(), v.encode()) for n, v in headers])
        if encoder_data and generator.random() < 0.3:
            early = block.job(9, stream, m.KIND_SECTION, section)
            beats = block.job(9, 1, m.KIND_ENCODER, encoder_data)
            check_headers([b for b in beats if b.stream == 1], [])
            section_beats = early or [b for b in beats if b.stream == stream]
        else:
            if encoder_data:
                check_headers(block.job(9, 1, m.KIND_ENCODER, encoder_data), [])
            section_beats = block.job(9, stream, m.KIND_SECTION, section)
        check_headers(section_beats, headers)
        if encoder_data:
            decoder.feed_encoder(encoder_data)
        control, _ = decoder.feed_header(stream, section)
        encoder.feed_decoder(control)


def test_qpack_static_table_through_pylsqpack():
    block = make_slice({2: config(qpack=True)})
    encoder = pylsqpack.Encoder()
    for stream, (name, value) in enumerate(static_tables.QPACK_STATIC):
        encoder_data, section = encoder.encode(4 * stream, [(name, value)])
        assert encoder_data == b''
        check_headers(block.job(2, 4 * stream, m.KIND_SECTION, section), [(name, value)])


# egress packing

def test_short_fields_share_beats():
    block = make_slice()
    data = hpack.Encoder().encode([(':method', 'GET'), (':path', '/'), ('a', 'b'), ('x-long', 'v' * 40)])
    beats = block.job(0, 1, m.KIND_HPACK, data)
    assert [len(b.data) for b in beats] == [16, 16, 16, 16]
    assert beats[0].name_end == (1 << 6) | (1 << 14)
    assert beats[0].value_end == (1 << 9) | (1 << 15)


def test_special_fields_take_own_beats():
    block = make_slice()
    encoder = hpack.Encoder()
    headers = [('n', 'v'), ('a', ''), ('', 'b'), ('', ''),
               hpack.NeverIndexedHeaderTuple('authorization', 'secret'), ('c', 'd')]
    beats = block.job(0, 1, m.KIND_HPACK, encoder.encode(headers, huffman=False))
    flags = [(b.data, b.never_indexed, b.empty_name, b.empty_value, b.last) for b in beats]
    assert flags == [
        (b'nv', False, False, False, False),
        (b'a', False, False, True, False),
        (b'b', False, True, False, False),
        (b'', False, True, True, False),
        (b'authorizationsec', True, False, False, False),
        (b'ret', True, False, False, False),
        (b'cd', False, False, False, True),
    ]
    assert beats[4].name_end == 1 << 12 and beats[5].value_end == 1 << 2
    assert fields_of(beats) == [(b'n', b'v'), (b'a', b''), (b'', b'b'), (b'', b''),
                                (b'authorization', b'secret'), (b'c', b'd')]


def test_long_name_with_empty_value_flags_its_last_beat():
    block = make_slice()
    name = b'x-' + b'n' * 28
    literal = bytes([len(name)]) + name + b'\x00'
    beats = block.job(0, 1, m.KIND_HPACK, b'\x82\x00' + literal + b'\x00\x01a\x01b\x10' + literal)
    flags = [(len(b.data), b.name_end, b.never_indexed, b.empty_value) for b in beats]
    assert flags == [
        (16, 1 << 6, False, False),
        (16, 0, False, False),
        (8, 1 << 7, False, True),
        (2, 1, False, False),
        (16, 0, True, False),
        (14, 1 << 13, True, True),
    ]
    assert fields_of(beats) == [(b':method', b'GET'), (name, b''), (b'a', b'b'), (name, b'')]


def test_cut_field_line_joins_the_byte_string():
    block = make_slice()
    beats = block.job(0, 1, m.KIND_HPACK, b'\x82' + bytes([0x00, 0x06]) + b'x-name')
    assert [(b.data, b.name_end, b.empty_value, b.error) for b in beats] == [
        (b':methodGETx-name', 1 << 6 | 1 << 15, False, False), (bytes([m.ERR_MALFORMED]), 0, False, True)]
    coded = huffman.encode(b'abcdef')
    beats = make_slice().job(0, 1, m.KIND_HPACK, bytes([0x00, 0x01]) + b'n' + bytes([0x80 | len(coded)]) + coded[:-1])
    assert beats[0].data == b'nabcde' and not beats[0].empty_value
    beats = make_slice().job(0, 1, m.KIND_HPACK, bytes([0x10, 0x01]))
    assert [(b.data, b.never_indexed, b.error) for b in beats] == [(b'', True, False), (b'\x01', False, True)]


def test_error_record_follows_decoded_fields():
    block = make_slice()
    beats = block.job(0, 7, m.KIND_HPACK, bytes.fromhex('8286') + bytes([0xFF, 0x40]))
    assert fields_of(beats[:-1]) == [(b':method', b'GET'), (b':scheme', b'http')]
    assert beats[-1].error and beats[-1].data == b'\x02' and beats[-1].keep == 1 and beats[-1].last
    assert block.conns[0].closed
    assert block.job(0, 8, m.KIND_HPACK, b'\x82')[0].data == bytes([m.ERR_CLOSED])
    assert block.ring_read(m.REG_CLOSES) == (m.STATUS_DONE, 1)


def test_deliberately_wrong_expectation_fails():
    block = make_slice()
    beats = block.job(0, 1, m.KIND_HPACK, bytes.fromhex(C3[0][0]))
    with pytest.raises(AssertionError):
        check_headers(beats, [(':method', 'GET'), (':scheme', 'http'), (':path', '/'),
                              (':authority', 'www.example.org')])


# QPACK rules

def integer(value, prefix, flags=0):
    mask = (1 << prefix) - 1
    if value < mask:
        return bytes([flags | value])
    out = [flags | mask]
    value -= mask
    while value >= 0x80:
        out.append(value & 0x7F | 0x80)
        value >>= 7
    return bytes(out + [value])


def set_capacity(capacity):
    return integer(capacity, 5, 0x20)


def encoder_insert_literal(name, value):
    return integer(len(name), 5, 0x40) + name + integer(len(value), 7) + value


def test_required_insert_count_wraps_at_1536():
    block = make_slice({4: config(qpack=True, capacity=1536)})
    chunk = set_capacity(1536)
    for k in range(260):
        chunk += encoder_insert_literal(b'a', b'%d' % k)
    check_headers(block.job(4, 1, m.KIND_ENCODER, chunk), [])
    assert block.conns[4].inserts == 260
    section = bytes([65, 0x00, 0x80])
    check_headers(block.job(4, 2, m.KIND_SECTION, section), [('a', '255')])
    assert block.job(4, 3, m.KIND_SECTION, bytes([98, 0x00, 0x80]))[-1].data == bytes([m.ERR_RIC])


def test_blocked_section_parks_and_replays_in_stream_order():
    block = make_slice({6: config(qpack=True, blocked=2)})
    check_headers(block.job(6, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    header = bytes([0x02, 0x00, 0x80])
    trailer = bytes([0x00, 0x00, 0x80 | 0x40 | 25])
    assert block.job(6, 8, m.KIND_SECTION, header) == []
    assert block.job(6, 8, m.KIND_SECTION, trailer) == []
    beats = block.job(6, 1, m.KIND_ENCODER, encoder_insert_literal(b'k', b'v'))
    check_headers([b for b in beats if b.stream == 1], [])
    check_headers([b for b in beats if b.stream == 8][:1], [('k', 'v')])
    assert fields_of([b for b in beats if b.stream == 8]) == [(b'k', b'v'), (b':status', b'200')]


def test_blocked_streams_limit_and_cancel():
    block = make_slice({6: config(qpack=True, blocked=1)})
    check_headers(block.job(6, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    assert block.job(6, 8, m.KIND_SECTION, bytes([0x02, 0x00, 0x80])) == []
    check_headers(block.job(6, 8, m.KIND_COMMAND, bytes([m.CMD_CANCEL])), [])
    assert block.job(6, 12, m.KIND_SECTION, bytes([0x02, 0x00, 0x80])) == []
    beats = block.job(6, 16, m.KIND_SECTION, bytes([0x02, 0x00, 0x80]))
    assert [(b.stream, b.data) for b in beats] == [(16, bytes([m.ERR_BLOCKED_LIMIT])), (12, bytes([m.ERR_PURGED]))]


def test_store_overflow_resubmit_and_resume():
    block = make_slice({6: config(qpack=True, blocked=8)})
    check_headers(block.job(6, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    big = bytes([0x02, 0x00, 0x20 | 3]) + b'abc' + integer(1000, 7) + b'x' * 1000
    for stream in (4, 8, 12):
        assert block.job(6, stream, m.KIND_SECTION, big) == []
    assert block.job(6, 16, m.KIND_SECTION, big)[0].resubmit
    assert block.job(6, 16, m.KIND_SECTION, bytes([0, 0, 0xC0 | 25]))[0].resubmit
    beats = block.job(6, 1, m.KIND_ENCODER, encoder_insert_literal(b'k', b'v') * 2)
    assert len([b for b in beats if b.last]) == 4
    assert block.job(6, 20, m.KIND_SECTION, bytes([0, 0, 0xC0 | 25]))[0].resubmit
    check_headers(block.job(6, 2, m.KIND_COMMAND, bytes([m.CMD_RESUME])), [])
    assert fields_of(block.job(6, 16, m.KIND_SECTION, big))[0] == (b'abc', b'x' * 1000)
    check_headers(block.job(6, 16, m.KIND_SECTION, bytes([0, 0, 0xC0 | 25])), [(':status', '200')])
    assert block.ring_read(m.REG_RESUBMITS) == (m.STATUS_DONE, 3)


def test_full_store_returns_the_parked_sections_of_the_stream_first():
    block = make_slice({6: config(qpack=True, blocked=16)})
    check_headers(block.job(6, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    section = bytes([0x02, 0x00, 0x80])
    assert block.job(6, 0xA, m.KIND_SECTION, section) == []
    for stream in range(0x100, 0x10F):
        assert block.job(6, stream, m.KIND_SECTION, section) == []
    beats = block.job(6, 0xA, m.KIND_SECTION, section)
    assert [(b.stream, b.resubmit, b.last) for b in beats] == [(0xA, True, True)] * 2
    assert block.ring_read(m.REG_RESUBMITS) == (m.STATUS_DONE, 2)

    # stream 0xA no longer counts as blocked, so a sixteenth stream parks
    check_headers(block.job(6, 2, m.KIND_COMMAND, bytes([m.CMD_RESUME])), [])
    assert block.job(6, 0x200, m.KIND_SECTION, section) == []
    beats = block.job(6, 1, m.KIND_ENCODER, encoder_insert_literal(b'k', b'v'))
    assert [b.stream for b in beats if b.last] == [1] + list(range(0x100, 0x10F)) + [0x200]


def test_resubmit_state_returns_the_parked_sections_of_the_stream_first():
    block = make_slice({6: config(qpack=True, blocked=20)})
    check_headers(block.job(6, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    assert block.job(6, 0xA, m.KIND_SECTION, bytes([0x03, 0x00, 0x80])) == []
    for stream in range(0x100, 0x10F):
        assert block.job(6, stream, m.KIND_SECTION, bytes([0x02, 0x00, 0x80])) == []
    beats = block.job(6, 0x200, m.KIND_SECTION, bytes([0x02, 0x00, 0x80]))
    assert [(b.stream, b.resubmit) for b in beats] == [(0x200, True)]
    beats = block.job(6, 1, m.KIND_ENCODER, encoder_insert_literal(b'k', b'v'))
    assert [b.stream for b in beats if b.last] == [1] + list(range(0x100, 0x10F))

    beats = block.job(6, 0xA, m.KIND_SECTION, bytes([0x00, 0x00, 0xC0 | 25]))
    assert [(b.stream, b.resubmit) for b in beats] == [(0xA, True)] * 2
    assert block.job(6, 0x300, m.KIND_SECTION, bytes([0x00, 0x00, 0xC0 | 25])) == [m.resubmit_record(6, 0x300)]
    assert block.ring_read(m.REG_RESUBMITS) == (m.STATUS_DONE, 4)

    # the section taken out is never decoded
    check_headers(block.job(6, 2, m.KIND_COMMAND, bytes([m.CMD_RESUME])), [])
    check_headers(block.job(6, 1, m.KIND_ENCODER, encoder_insert_literal(b'k', b'w')), [])
    assert not block.parked


def test_post_base_name_reference():
    # RFC 9204, Section 4.5.5: 0000NHHH, index from the Base upwards
    block = make_slice({6: config(qpack=True)})
    chunk = set_capacity(2048) + encoder_insert_literal(b'x-a', b'1') + encoder_insert_literal(b'x-b', b'2')
    check_headers(block.job(6, 1, m.KIND_ENCODER, chunk), [])
    section = bytes([0x03, 0x80, 0x00, 0x03]) + b'new' + bytes([0x08, 0x00])
    beats = block.job(6, 4, m.KIND_SECTION, section)
    check_headers(beats, [('x-b', 'new'), ('x-b', '')])
    assert [line[2] for line in m.unpack(beats)][1]
    beats = block.job(6, 8, m.KIND_SECTION, bytes([0x03, 0x80, 0x01, 0x01]) + b'v')
    assert beats[-1].error and beats[-1].data == bytes([m.ERR_INDEX])


def test_negative_base_is_an_invalid_required_insert_count():
    # RFC 9204, Section 4.5.1.2: a Sign bit of 1 is invalid when Delta Base is at or above the Required Insert Count
    block = make_slice({6: config(qpack=True)})
    chunk = set_capacity(2048) + b''.join(encoder_insert_literal(b'x-%d' % k, b'%d' % k) for k in range(3))
    check_headers(block.job(6, 1, m.KIND_ENCODER, chunk), [])
    beats = block.job(6, 4, m.KIND_SECTION, bytes.fromhex('048311'))
    assert [(b.error, b.data) for b in beats] == [(True, bytes([m.ERR_RIC]))]
    assert block.conns[6].closed
    assert block.job(6, 8, m.KIND_SECTION, bytes([0x00, 0x00, 0xC0 | 25]))[0].data == bytes([m.ERR_CLOSED])
    block.job(6, 2, m.KIND_COMMAND, bytes([m.CMD_INIT]))
    check_headers(block.job(6, 1, m.KIND_ENCODER, chunk), [])
    check_headers(block.job(6, 12, m.KIND_SECTION, bytes.fromhex('048211')), [('x-1', '1')])


def test_relative_and_post_base_indices_beyond_255():
    # RFC 9204, Section 4.5.1.2 allows any Base that is not negative
    block = make_slice({6: config(qpack=True)})
    chunk = set_capacity(2048) + b''.join(encoder_insert_literal(b'n%d' % k, b'') for k in range(300))
    check_headers(block.job(6, 1, m.KIND_ENCODER, chunk), [])
    check_headers(block.job(6, 4, m.KIND_SECTION, bytes.fromhex('2dffac011ff0011ff101')), [('n255', ''), ('n256', '')])
    base_600 = bytes([0x2D]) + integer(300, 7)
    check_headers(block.job(6, 8, m.KIND_SECTION, base_600 + integer(300, 6, 0x80)), [('n299', '')])
    beats = block.job(6, 12, m.KIND_SECTION, base_600 + integer(556, 6, 0x80))
    assert beats[-1].error and beats[-1].data == bytes([m.ERR_INDEX])


def test_initialize_resets_insert_count():
    block = make_slice({6: config(qpack=True, blocked=1)})
    chunk = set_capacity(2048) + encoder_insert_literal(b'old', b'1') + encoder_insert_literal(b'old', b'2')
    check_headers(block.job(6, 1, m.KIND_ENCODER, chunk), [])
    check_headers(block.job(6, 2, m.KIND_COMMAND, bytes([m.CMD_INIT])), [])
    check_headers(block.job(6, 1, m.KIND_ENCODER, set_capacity(2048) + encoder_insert_literal(b'new', b'1')), [])
    check_headers(block.job(6, 4, m.KIND_SECTION, bytes([0x02, 0x00, 0x80])), [('new', '1')])


# error injection

def test_data_bank_errors():
    block = make_slice({1: config(qpack=True, blocked=1)})
    check_headers(block.job(1, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    assert block.ring_write(m.REG_INJECT, 1 | 5 << 3) == m.STATUS_DONE
    check_headers(block.job(1, 1, m.KIND_ENCODER, encoder_insert_literal(b'name', b'value')), [])
    assert block.ring_read(m.REG_INJECT) == (m.STATUS_DONE, 5 << 3)
    check_headers(block.job(1, 4, m.KIND_SECTION, bytes([0x02, 0x00, 0x80])), [('name', 'value')])
    assert block.ring_read(m.REG_CORRECTED_DATA) == (m.STATUS_DONE, 1)
    assert block.ring_write(m.REG_INJECT, 1 | 1 << 2 | 3 << 3 | 9 << 9) == m.STATUS_DONE
    check_headers(block.job(1, 1, m.KIND_ENCODER, encoder_insert_literal(b'bad', b'word')), [])
    beats = block.job(1, 8, m.KIND_SECTION, bytes([0x03, 0x00, 0x81, 0x80]))
    assert fields_of(beats[:-1]) == [(b'name', b'value')]
    assert beats[-1].data == bytes([m.ERR_DATA_ECC])
    assert block.ring_read(m.REG_FATAL_DATA) == (m.STATUS_DONE, 1)
    assert block.ring_read(m.REG_CONN_STATUS + 1) == (m.STATUS_DONE, 1)
    assert block.ring_write(m.REG_CONN_STATUS + 1, 0) == m.STATUS_DONE
    assert block.ring_read(m.REG_CONN_STATUS + 1) == (m.STATUS_DONE, 0)
    assert block.conns[1].inserts == 0


def test_blocked_store_double_error_purges():
    block = make_slice({1: config(qpack=True, blocked=4)})
    check_headers(block.job(1, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    assert block.ring_write(m.REG_INJECT, 1 | 2 | 4 | 3 << 3 | 9 << 9) == m.STATUS_DONE
    assert block.job(1, 4, m.KIND_SECTION, bytes([0x02, 0x00, 0x80])) == []
    assert block.job(1, 8, m.KIND_SECTION, bytes([0x03, 0x00, 0x80])) == []
    beats = block.job(1, 1, m.KIND_ENCODER, encoder_insert_literal(b'k', b'v'))
    assert [(b.stream, b.data, b.error) for b in beats] == [
        (1, b'', False), (4, bytes([m.ERR_BLOCKED_ECC]), True), (8, bytes([m.ERR_PURGED]), True)]
    assert block.ring_read(m.REG_FATAL_BLOCKED) == (m.STATUS_DONE, 1)


# registers

def test_register_map():
    block = m.Slice()
    assert block.ring_read(m.REG_ID) == (m.STATUS_DONE, m.ID_VALUE)
    assert block.ring_read(m.REG_CONN_CONFIG + 31) == (m.STATUS_DONE, 0x1000)
    assert block.ring_write(m.REG_ID, 0) == m.STATUS_REFUSED
    assert block.ring_write(0x0400, 0) == m.STATUS_REFUSED
    assert block.ring_write(m.REG_HPACK_STATIC, 0) == m.STATUS_DONE
    block.ring_write(m.REG_CONTROL, 1)
    assert block.ring_write(m.REG_HPACK_STATIC, 0) == m.STATUS_REFUSED
    assert block.ring_read(m.REG_STATUS) == (m.STATUS_DONE, 0x3 | m.LANES << 4)
    block.core_reset()
    assert block.ring_read(m.REG_CONTROL) == (m.STATUS_DONE, 0)


# command files

def test_huffman_run_uses_short_codes_only():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import gen_cases
    text = ''.join(name + value for name, value in gen_cases.HUFFMAN_TEXT) + '-0123456789'
    lengths = {huffman.CODES[ord(symbol)][1] for symbol in text}
    assert max(lengths) <= 8
    short = {symbol for symbol in range(256) if huffman.CODES[symbol][1] <= 8}
    assert len(short) == 74
    assert {ord(symbol) for symbol in text} == short


def test_command_files_are_current(tmp_path):
    here = os.path.dirname(os.path.abspath(__file__))
    sys.path.insert(0, here)
    import gen_cases
    subprocess.run([sys.executable, os.path.join(here, 'gen_cases.py'), '--out', str(tmp_path)],
                   check=True, capture_output=True)
    names = sorted(os.path.relpath(os.path.dirname(path), tmp_path)
                   for path in glob.glob(os.path.join(tmp_path, '**', 'cmd.hex'), recursive=True))
    assert names == sorted(name for name, _ in gen_cases.RUNS + gen_cases.WRITEBACK_RUNS + gen_cases.LONG_RUNS)
    for name in names:
        assert filecmp.cmp(os.path.join(tmp_path, name, 'cmd.hex'),
                           os.path.join(here, 'cases', name, 'cmd.hex'), shallow=False), name


def test_store_slots_and_chunks():
    block = make_slice({6: config(qpack=True, blocked=31)})
    check_headers(block.job(6, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    for stream in range(16):
        assert block.job(6, 4 * stream, m.KIND_SECTION, bytes([0x02, 0x00, 0x80])) == []
    assert block.job(6, 100, m.KIND_SECTION, bytes([0x02, 0x00, 0x80]))[0].resubmit
    block = make_slice({6: config(qpack=True, blocked=31)})
    check_headers(block.job(6, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    section = bytes([0x02, 0x00, 0x80, 0x20 | 1]) + b'n' + integer(56 * 16 - 8, 7) + b'v' * (56 * 16 - 8)
    assert len(section) == 56 * 16
    for stream in range(4):
        assert block.job(6, 4 * stream, m.KIND_SECTION, section) == []
    assert block.job(6, 100, m.KIND_SECTION, bytes([0x02, 0x00, 0x80]))[0].resubmit


# release 1.2 correction write-back

def writeback_slice(configs=None):
    block = m.Slice(writeback=True)
    for conn, config_value in (configs or {}).items():
        assert block.ring_write(m.REG_CONN_CONFIG + conn, config_value) == m.STATUS_DONE
    assert block.ring_write(m.REG_CONTROL, 1) == m.STATUS_DONE
    check_headers(block.job(1, 1, m.KIND_ENCODER, set_capacity(2048)), [])
    return block


def faulty_insert(block, name, value, bit=5):
    assert block.ring_write(m.REG_INJECT, 1 | bit << 3) == m.STATUS_DONE
    check_headers(block.job(1, 1, m.KIND_ENCODER, encoder_insert_literal(name, value)), [])


def lookup(block, stream, absolute, required):
    beats = block.job(1, stream, m.KIND_SECTION, bytes([required + 1, 0x00, 0x80 | (required - 1 - absolute)]))
    entry = block.absolute(1, absolute)
    check_headers(beats, [(entry.name, entry.value)])


def counters(block):
    return (block.counter_range(m.REG_CORRECTED_DATA), block.counter_range(m.REG_DROPPED_WRITEBACKS))


def test_dropped_writebacks_register_only_with_the_write_back():
    assert m.Slice().ring_read(m.REG_DROPPED_WRITEBACKS) == (m.STATUS_REFUSED, 0)
    assert m.Slice().ring_write(m.REG_DROPPED_WRITEBACKS, 0) == m.STATUS_REFUSED
    block = m.Slice(writeback=True)
    assert block.ring_read(m.REG_DROPPED_WRITEBACKS) == (m.STATUS_DONE, 0)
    block.count(m.WRITEBACK_COUNTER, 3)
    assert block.ring_read(m.REG_DROPPED_WRITEBACKS) == (m.STATUS_DONE, 3)
    assert block.ring_write(m.REG_DROPPED_WRITEBACKS, 0x55) == m.STATUS_DONE
    assert block.ring_read(m.REG_DROPPED_WRITEBACKS) == (m.STATUS_DONE, 0)
    assert block.ring_read(m.REG_DROPPED_WRITEBACKS + 1) == (m.STATUS_REFUSED, 0)
    block.count(m.WRITEBACK_COUNTER, 0x20000)
    assert block.ring_read(m.REG_DROPPED_WRITEBACKS) == (m.STATUS_DONE, 0xFFFF)
    block.core_reset()
    assert block.ring_read(m.REG_DROPPED_WRITEBACKS) == (m.STATUS_DONE, 0)


def test_release_1_1_counts_every_read_and_release_1_2_repairs():
    for writeback, second in ((False, 2), (True, 1)):
        block = m.Slice(writeback=writeback)
        block.ring_write(m.REG_CONN_CONFIG + 1, config(qpack=True, blocked=1))
        block.ring_write(m.REG_CONTROL, 1)
        check_headers(block.job(1, 1, m.KIND_ENCODER, set_capacity(2048)), [])
        faulty_insert(block, b'name', b'value')
        lookup(block, 4, 0, 1)
        assert block.ring_read(m.REG_CORRECTED_DATA) == (m.STATUS_DONE, 1)
        lookup(block, 8, 0, 1)
        assert block.ring_read(m.REG_CORRECTED_DATA) == (m.STATUS_DONE, second)


def test_armed_injection_survives_a_read_and_goes_to_the_next_insert():
    block = writeback_slice({1: config(qpack=True, blocked=1)})
    faulty_insert(block, b'first', b'word')
    assert block.ring_write(m.REG_INJECT, 1 | 17 << 3) == m.STATUS_DONE
    lookup(block, 4, 0, 1)
    assert block.ring_read(m.REG_INJECT) == (m.STATUS_DONE, 1 | 17 << 3)
    check_headers(block.job(1, 1, m.KIND_ENCODER, encoder_insert_literal(b'next', b'entry')), [])
    assert block.ring_read(m.REG_INJECT) == (m.STATUS_DONE, 17 << 3)
    lookup(block, 8, 0, 2)
    lookup(block, 12, 1, 2)
    assert counters(block) == ((2, 2), (0, 0))


def test_busy_banks_leave_the_counters_as_ranges_that_settle():
    block = writeback_slice({1: config(qpack=True, blocked=1)})
    for k in range(3):
        faulty_insert(block, b'n%d' % k, b'v')
    block.banks('busy')
    for k in range(3):
        lookup(block, 4 + 4 * k, k, 3)
    # each first read of a faulty word is a correction; any of them may be dropped
    assert counters(block) == ((3, 3), (0, 3))
    block.settle()
    assert block.ring_write(m.REG_CORRECTED_DATA, 0) == m.STATUS_DONE
    assert block.ring_write(m.REG_DROPPED_WRITEBACKS, 0) == m.STATUS_DONE
    for k in range(3):
        lookup(block, 40 + 4 * k, k, 3)
    # the second reads in idle banks correct the dropped ones, whose count the model cannot know
    assert counters(block) == ((0, 3), (0, 0))
    block.ring_write(m.REG_CORRECTED_DATA, 0)
    for k in range(3):
        lookup(block, 80 + 4 * k, k, 3)
    assert counters(block) == ((0, 0), (0, 0))


def test_a_word_read_again_while_alone_in_its_bank_is_never_dropped():
    block = writeback_slice({1: config(qpack=True, blocked=1)})
    faulty_insert(block, b'shared', b'word')
    block.banks('alone')
    lookup(block, 4, 0, 1)
    lookup(block, 8, 0, 1)
    assert counters(block) == ((1, 2), (0, 0))
    block.settle()
    lookup(block, 12, 0, 1)
    assert counters(block) == ((1, 2), (0, 0))
    block.banks('held')
    faulty_insert(block, b'held', b'word')
    lookup(block, 16, 1, 2)
    lookup(block, 20, 1, 2)
    assert counters(block) == ((3, 4), (0, 0))


def test_idle_traffic_needs_settled_banks():
    block = writeback_slice({1: config(qpack=True, blocked=1)})
    faulty_insert(block, b'n', b'v')
    block.banks('busy')
    lookup(block, 4, 0, 1)
    block.banks('idle')
    with pytest.raises(AssertionError):
        lookup(block, 8, 0, 1)


def test_slot_upsets():
    block = writeback_slice({1: config(qpack=True, blocked=1)})
    faulty_insert(block, b'row', b'upset')
    faulty_insert(block, b'data', b'upset')
    block.banks('held')
    lookup(block, 4, 0, 2)
    block.slot_upset(1, 0, 'row')
    lookup(block, 8, 1, 2)
    block.slot_upset(1, 1, 'data')
    block.settle()
    assert counters(block) == ((2, 2), (1, 1))
    # neither word was repaired: the row upset wrote nothing, the data upset wrote a single error
    lookup(block, 12, 0, 2)
    lookup(block, 16, 1, 2)
    assert counters(block) == ((4, 4), (1, 1))
    lookup(block, 20, 0, 2)
    lookup(block, 24, 1, 2)
    assert counters(block) == ((4, 4), (1, 1))


def test_ring_check_command_fields():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import gen_cases
    case = gen_cases.Case('fields', writeback=True)
    case.check_counter(m.REG_DROPPED_WRITEBACKS, 0, 0, kept=(0, 3), keep=5)
    word = int(case.lines[-1], 16)
    assert word >> 248 == gen_cases.OP_RING_CHECK
    assert word & 0xFFFF == m.REG_DROPPED_WRITEBACKS
    assert word >> 16 & 0xFFFFFFFF == 0 and word >> 86 & 0xFFFFFFFF == 0
    assert word >> 48 & 0xFFFFFFFF == 0xFFFF
    assert word >> 80 & 3 == m.STATUS_DONE
    assert word >> 118 & 0xFFFF == 0b1001
    assert word >> 134 & 0x1F == 16 | 5
    with pytest.raises(AssertionError):
        case.check_counter(m.REG_DROPPED_WRITEBACKS, 1, 1)
