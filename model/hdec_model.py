import pathlib
import re
from collections import deque
from dataclasses import dataclass, field

import huffman
import static_image

CONNS = 32

# the lane count is the RTL's sizing parameter, which STATUS reports
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / 'rtl' / 'hdec_pkg.sv'
LANES = int(re.search(r'localparam int LANES = (\d+);', PACKAGE.read_text()).group(1))
BEAT_BYTES = 16

KIND_HPACK = 0
KIND_SECTION = 1
KIND_ENCODER = 2
KIND_COMMAND = 3

CMD_INIT = 0x01
CMD_CANCEL = 0x02
CMD_RESUME = 0x03

ERR_MALFORMED = 0x01
ERR_INDEX = 0x02
ERR_HUFFMAN = 0x03
ERR_DATA_ECC = 0x04
ERR_BLOCKED_ECC = 0x05
ERR_RIC = 0x06
ERR_BLOCKED_LIMIT = 0x07
ERR_ENCODER = 0x08
ERR_CLOSED = 0x09
ERR_PURGED = 0x0A
ERR_SIZE_UPDATE = 0x0B

STATUS_DONE = 0
STATUS_RESET = 1
STATUS_REFUSED = 2

REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_INJECT = 0x0003
REG_CORRECTED_DATA = 0x0010
REG_FATAL_DATA = 0x0011
REG_CORRECTED_BLOCKED = 0x0012
REG_FATAL_BLOCKED = 0x0013
REG_CLOSES = 0x0014
REG_RESUBMITS = 0x0015
REG_DROPPED_WRITEBACKS = 0x0016
REG_CONN_CONFIG = 0x0100
REG_CONN_STATUS = 0x0200
REG_HPACK_STATIC = 0x1000
REG_QPACK_STATIC = 0x2000

ID_VALUE = 0x48444543
CONFIG_RESET = 0x00001000
COUNTER_NAMES = ('corrected_data', 'fatal_data', 'corrected_blocked', 'fatal_blocked', 'closes', 'resubmits')
# release 1.2 adds the correction write-back and its counter (Slice(writeback=True))
WRITEBACK_COUNTER = 'dropped_writebacks'

# what the traffic lets a data bank do with a corrected word, as the generator states it (release 1.2):
# 'idle': the bank's slot is empty at the correction and drains before the word is accessed again;
# 'busy': the bank may be granted in every cycle, so a correction loads or is dropped, unknown which;
# 'alone': the slot is empty at the word's first correction, and no other faulty word reaches its bank
# until the generator settles, so the first correction loads and a later read finds the row in the
# slot (counted, neither loaded nor dropped) or the word repaired, unknown which;
# 'held': as alone, and the slot is known not to drain until the generator settles
BANK_POLICIES = ('idle', 'busy', 'alone', 'held')

ENTRY_OVERHEAD = 32

# blocked store: two 256x64 macros of seven section bytes a word, allocated in chunks of eight words
STORE_CHUNKS = 64
CHUNK_BYTES = 56
STORE_SLOTS = 16

# longest prefix integer the lanes accept
INTEGER_LIMIT = 0xFFFF
INTEGER_CONTINUATIONS = 3

# a literal name longer than this, counted as sent, leaves the lane before its value length is read
LONG_NAME = 24


class UnloadedStatic(Exception):
    """Traffic referenced a static row that was never written."""


class DecodeError(Exception):
    def __init__(self, code, partial=None):
        super().__init__('decode error 0x%02x' % code)
        self.code = code
        self.partial = partial


@dataclass
class Field:
    name: bytes
    value: bytes
    never_indexed: bool = False
    name_done: bool = True
    value_done: bool = True
    long_name: bool = False
    name_begun: bool = False


@dataclass
class Beat:
    conn: int
    stream: int
    data: bytes = b''
    last: bool = False
    name_end: int = 0
    value_end: int = 0
    never_indexed: bool = False
    empty_name: bool = False
    empty_value: bool = False
    error: bool = False
    resubmit: bool = False

    @property
    def keep(self):
        return (1 << len(self.data)) - 1

    @property
    def tuser(self):
        return (self.name_end
                | self.value_end << 16
                | self.conn << 32
                | self.stream << 37
                | int(self.never_indexed) << 69
                | int(self.empty_name) << 70
                | int(self.empty_value) << 71
                | int(self.error) << 72
                | int(self.resubmit) << 73)

    @property
    def is_record(self):
        return self.error or self.resubmit

    def key(self):
        return (self.conn, self.stream)


@dataclass
class Entry:
    name: bytes
    value: bytes
    absolute: int
    bad_word: int = -1
    bad_double: bool = False
    # release 1.2 write-back of a single error: 'bad' in the macro, 'slot' loaded and not yet drained,
    # 'pending' loaded or dropped in a busy bank, 'maybe' repaired or not, unknown which
    bad_state: str = 'bad'

    @property
    def size(self):
        return len(self.name) + len(self.value) + ENTRY_OVERHEAD


@dataclass
class Section:
    conn: int
    stream: int
    payload: bytes
    required: int
    chunks: int
    bad_double: bool = False
    bad_single: bool = False


@dataclass
class Connection:
    entries: deque = field(default_factory=deque)
    inserts: int = 0
    size: int = 0
    maximum: int = -1
    closed: bool = False
    resubmitting: bool = False

    def empty(self):
        self.entries.clear()
        self.inserts = 0
        self.size = 0
        self.maximum = -1


# egress packing

def pack(fields, conn, stream, error=None):
    beats = []
    data = bytearray()
    name_end = 0
    value_end = 0

    def flush(empty_value=False):
        nonlocal data, name_end, value_end
        if data:
            beats.append(Beat(conn, stream, bytes(data), name_end=name_end, value_end=value_end,
                              empty_value=empty_value))
        data = bytearray()
        name_end = 0
        value_end = 0

    for line in fields:
        # a line cut by an error is never flagged empty_value, and it takes beats of its own only for
        # what was known before the cut
        cut = not line.value_done
        late = not cut and line.long_name and not line.value
        empty_name = line.name_done and not line.name
        empty_value = not cut and not line.value and not late
        special = line.never_indexed or empty_name or empty_value
        text = line.name + line.value
        name_last = len(line.name) - 1 if line.name and line.name_done else -1
        value_last = len(text) - 1 if line.value and not cut else -1
        if special:
            flush()
            flags = dict(never_indexed=line.never_indexed, empty_name=empty_name, empty_value=empty_value)
            if not text:
                beats.append(Beat(conn, stream, b'', **flags))
                continue
            for start in range(0, len(text), BEAT_BYTES):
                chunk = text[start:start + BEAT_BYTES]
                names = 1 << (name_last - start) if 0 <= name_last - start < BEAT_BYTES else 0
                values = 1 << (value_last - start) if 0 <= value_last - start < BEAT_BYTES else 0
                beats.append(Beat(conn, stream, chunk, name_end=names, value_end=values, **flags))
            beats[-1].empty_value = empty_value or late
            continue
        for position, byte in enumerate(text):
            data.append(byte)
            if position == name_last:
                name_end |= 1 << (len(data) - 1)
            if position == value_last:
                value_end |= 1 << (len(data) - 1)
            if len(data) == BEAT_BYTES:
                flush()

        # the empty value of a long name is known only once the name has left, so the beat with the
        # last name byte takes the flag and ends there
        if late and data:
            flush(empty_value=True)
        elif late:
            beats[-1].empty_value = True
    flush()

    if error is not None:
        beats.append(Beat(conn, stream, bytes([error]), error=True))
    elif not beats:
        beats.append(Beat(conn, stream))
    beats[-1].last = True
    return beats


def error_record(conn, stream, code):
    return Beat(conn, stream, bytes([code]), last=True, error=True)


def resubmit_record(conn, stream):
    return Beat(conn, stream, b'', last=True, resubmit=True)


# byte reader shared by the three parsers

def symbols(data):
    """Symbols of the whole codes in the first bytes of a Huffman string."""
    try:
        return huffman.decode(data)
    except huffman.HuffmanError as failure:
        return failure.decoded


class Reader:
    def __init__(self, data, truncated_code):
        self.data = data
        self.pos = 0
        self.truncated_code = truncated_code
        self.length = 0

    def more(self):
        return self.pos < len(self.data)

    def peek(self):
        if not self.more():
            raise DecodeError(self.truncated_code)
        return self.data[self.pos]

    def integer(self, prefix):
        mask = (1 << prefix) - 1
        value = self.peek() & mask
        self.pos += 1
        if value < mask:
            return value
        shift = 0
        continuations = 0
        while True:
            byte = self.peek()
            self.pos += 1
            value += (byte & 0x7F) << shift
            shift += 7
            continuations += 1
            if continuations > INTEGER_CONTINUATIONS or value > INTEGER_LIMIT:
                raise DecodeError(ERR_MALFORMED)
            if not byte & 0x80:
                return value

    def string(self, prefix, partial=None):
        coded = bool(self.peek() & (1 << prefix))
        length = self.integer(prefix)
        self.length = length
        raw = self.data[self.pos:self.pos + length]
        if len(raw) < length:
            if partial is not None:
                partial(symbols(raw) if coded else raw)
            raise DecodeError(self.truncated_code)
        self.pos += length
        if not coded:
            return raw
        try:
            return huffman.decode(raw)
        except huffman.HuffmanError as failure:
            if partial is not None:
                partial(failure.decoded)
            raise DecodeError(ERR_HUFFMAN)


class Slice:
    def __init__(self, writeback=False):
        # writeback: release 1.2, corrected words are written back and DROPPED_WRITEBACKS exists
        self.writeback = writeback
        self.static = [dict(), dict()]
        self.static_used = (dict(), dict())
        self.core_reset()

    # resets

    def core_reset(self):
        self.config = [CONFIG_RESET] * CONNS
        self.decode_enable = False
        self.inject = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        # a counter whose value the model cannot know lies in [counters, counters + spread]
        self.spread = dict.fromkeys(COUNTER_NAMES, 0)
        if self.writeback:
            self.counters[WRITEBACK_COUNTER] = 0
            self.spread[WRITEBACK_COUNTER] = 0
        self.bank_policy = 'idle'
        self.conns = [Connection() for _ in range(CONNS)]
        self.parked = []
        self.held = [[0, 0, 0], [0, 0, 0]]

    def ring_reset(self):
        pass

    # configuration fields

    def qpack(self, conn):
        return bool(self.config[conn] & 1)

    def capacity(self, conn):
        return (self.config[conn] >> 1) & 0xFFF

    def blocked_limit(self, conn):
        return (self.config[conn] >> 13) & 0x1F

    def count(self, name, amount=1, unknown=0):
        # unknown: further events that may or may not have happened
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)
        self.spread[name] = min(0xFFFF - self.counters[name], self.spread[name] + unknown)

    def counter_address(self, address):
        if REG_CORRECTED_DATA <= address <= REG_RESUBMITS:
            return COUNTER_NAMES[address - REG_CORRECTED_DATA]
        if self.writeback and address == REG_DROPPED_WRITEBACKS:
            return WRITEBACK_COUNTER
        return None

    def counter_range(self, address):
        """The lowest and highest value that a counter may read."""
        name = self.counter_address(address)
        return self.counters[name], self.counters[name] + self.spread[name]

    # register ring

    def ring_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.decode_enable = bool(data & 1)
        elif address == REG_INJECT:
            self.inject = data & 0x7FFF
        elif self.counter_address(address) is not None:
            self.counters[self.counter_address(address)] = 0
            self.spread[self.counter_address(address)] = 0
        elif REG_CONN_CONFIG <= address < REG_CONN_CONFIG + CONNS:
            self.config[address - REG_CONN_CONFIG] = data & 0x3FFFF
        elif REG_CONN_STATUS <= address < REG_CONN_STATUS + CONNS:
            self.reopen(address - REG_CONN_STATUS)
        elif REG_HPACK_STATIC <= address < REG_HPACK_STATIC + 1024 or \
                REG_QPACK_STATIC <= address < REG_QPACK_STATIC + 1024:
            if self.decode_enable:
                return STATUS_REFUSED
            table = 0 if address < REG_QPACK_STATIC else 1
            offset = address & 0x3FF
            row, word = offset >> 2, offset & 3
            if word < 3:
                self.held[table][word] = data
            else:
                words = self.held[table] + [data]
                self.static[table][row] = b''.join(w.to_bytes(4, 'little') for w in words)
        else:
            return STATUS_REFUSED
        return STATUS_DONE

    def ring_read(self, address):
        if address == REG_ID:
            return STATUS_DONE, ID_VALUE
        if address == REG_CONTROL:
            return STATUS_DONE, int(self.decode_enable)
        if address == REG_STATUS:
            return STATUS_DONE, 1 | int(self.decode_enable) << 1 | LANES << 4
        if address == REG_INJECT:
            return STATUS_DONE, self.inject
        if self.counter_address(address) is not None:
            return STATUS_DONE, self.counters[self.counter_address(address)]
        if REG_CONN_CONFIG <= address < REG_CONN_CONFIG + CONNS:
            return STATUS_DONE, self.config[address - REG_CONN_CONFIG]
        if REG_CONN_STATUS <= address < REG_CONN_STATUS + CONNS:
            return STATUS_DONE, int(self.conns[address - REG_CONN_STATUS].closed)
        return STATUS_REFUSED, 0

    def reopen(self, conn):
        state = self.conns[conn]
        if state.closed:
            state.closed = False
            state.resubmitting = False
            state.empty()

    # static tables

    def static_entry(self, table, index, name_only):
        if index >= 128:
            raise DecodeError(ERR_INDEX)
        used = self.static_used[table]
        used[index] = used.get(index, False) or not name_only
        memory = self.static[table]
        descriptor_row = memory.get(index // 4)
        if descriptor_row is None:
            raise UnloadedStatic('table %d entry %d descriptor' % (table, index))
        slot = index % 4
        descriptor = int.from_bytes(descriptor_row[4 * slot:4 * slot + 4], 'little')
        if not descriptor >> 24 & 1:
            raise DecodeError(ERR_INDEX)
        first = descriptor & 0xFF
        name_length = descriptor >> 8 & 0xFF
        value_length = descriptor >> 16 & 0xFF
        wanted = name_length if name_only else name_length + value_length
        content = bytearray()
        row = first
        while len(content) < wanted:
            data = memory.get(row)
            if data is None:
                raise UnloadedStatic('table %d entry %d row %d' % (table, index, row))
            content += data
            row += 1
        return bytes(content[:name_length]), bytes(content[name_length:name_length + value_length])

    # dynamic tables

    def dynamic_read(self, entry, name_only):
        count = len(entry.name) if name_only else len(entry.name) + len(entry.value)
        words = (count + 3) // 4
        if 0 <= entry.bad_word < words:
            if entry.bad_double:
                self.count('fatal_data')
                cut = 4 * entry.bad_word
                text = entry.name + entry.value
                partial = Field(text[:cut][:len(entry.name)], text[len(entry.name):cut],
                                name_done=cut >= len(entry.name), value_done=False)
                raise DecodeError(ERR_DATA_ECC, partial)
            if self.writeback:
                self.corrected_read(entry)
            else:
                self.count('corrected_data')
        if name_only:
            return entry.name, b''
        return entry.name, entry.value

    # release 1.2 correction write-back (Specification, Correction write-back)

    def banks(self, policy):
        """The generator states what the coming traffic lets the banks do; see BANK_POLICIES."""
        assert policy in BANK_POLICIES
        self.bank_policy = policy

    def corrected_read(self, entry):
        state, policy = entry.bad_state, self.bank_policy
        if policy == 'idle':
            # the slot is empty, loads, and drains before the next access: the word is repaired
            assert state in ('bad', 'maybe'), 'settle the banks before idle traffic'
            self.count('corrected_data', int(state == 'bad'), int(state == 'maybe'))
            entry.bad_word = -1
        elif policy in ('alone', 'held'):
            # the first read loads the empty slot; a read while the slot holds the row is counted
            # as corrected and neither loaded nor dropped, and one after the drain finds it repaired
            assert state in ('bad', 'slot')
            if state == 'bad' or policy == 'held':
                self.count('corrected_data')
            else:
                self.count('corrected_data', 0, 1)
            entry.bad_state = 'slot'
        elif state == 'bad':
            # loaded, or dropped behind another row that the slot holds
            self.count('corrected_data')
            self.count(WRITEBACK_COUNTER, 0, 1)
            entry.bad_state = 'pending'
        else:
            # the word may be in the slot, repaired, or still faulty
            self.count('corrected_data', 0, 1)
            self.count(WRITEBACK_COUNTER, 0, 1)
            entry.bad_state = 'pending'

    def settle(self):
        """The banks have had idle cycles: every full slot has drained."""
        for state in self.conns:
            for entry in state.entries:
                if entry.bad_word >= 0 and not entry.bad_double:
                    if entry.bad_state == 'slot':
                        entry.bad_word = -1
                    elif entry.bad_state == 'pending':
                        entry.bad_state = 'maybe'
        self.bank_policy = 'idle'

    def slot_upset(self, conn, absolute, where):
        """An upset in the full slot of the word of entry absolute (own upset bench): 'row' (in the slot's
        row or in the row tag it was loaded from) fails the row parity at the drain or supersede that
        empties the slot, which writes nothing back and counts a dropped write-back; 'data' is written as
        it stands, so the word holds a single error again."""
        entry = self.absolute(conn, absolute)
        assert entry.bad_state == 'slot'
        entry.bad_state = 'bad'
        if where == 'row':
            self.count(WRITEBACK_COUNTER)

    def slot_upset_empty(self):
        """An upset sets the valid bit of an empty slot (own upset bench): the emptied slot's parity is
        wrong, so the drain writes nothing and counts a dropped write-back."""
        self.count(WRITEBACK_COUNTER)

    def dropped_writeback(self, conn, absolute):
        """The correction of entry absolute met the full slot of another row, which did not drain (own
        upset bench, which holds the slot): counted as dropped, and the word keeps its single error."""
        entry = self.absolute(conn, absolute)
        assert entry.bad_state == 'slot'
        entry.bad_state = 'bad'
        self.count(WRITEBACK_COUNTER)

    def insert(self, conn, name, value, qpack):
        state = self.conns[conn]
        size = len(name) + len(value) + ENTRY_OVERHEAD
        if size > state.maximum:
            if qpack:
                raise DecodeError(ERR_ENCODER)
            state.entries.clear()
            state.size = 0
            return
        while state.size + size > state.maximum:
            self.evict(state)
        entry = Entry(name, value, state.inserts)
        if (self.inject & 1) and not (self.inject >> 1 & 1) and name + value:
            entry.bad_word = 0
            entry.bad_double = bool(self.inject >> 2 & 1)
            self.inject &= ~1
        state.entries.append(entry)
        state.size += size
        state.inserts += 1

    def evict(self, state):
        oldest = state.entries.popleft()
        state.size -= oldest.size

    def resize(self, conn, maximum):
        state = self.conns[conn]
        state.maximum = maximum
        while state.size > maximum:
            self.evict(state)

    def relative(self, conn, index):
        state = self.conns[conn]
        if index >= len(state.entries):
            raise DecodeError(ERR_INDEX)
        return state.entries[-1 - index]

    def absolute(self, conn, index):
        state = self.conns[conn]
        if not state.entries or index < state.entries[0].absolute or index >= state.inserts:
            raise DecodeError(ERR_INDEX)
        return state.entries[index - state.entries[0].absolute]

    # HPACK header block

    def decode_hpack(self, conn, payload, fields):
        state = self.conns[conn]
        if state.maximum < 0:
            state.maximum = self.capacity(conn)
        reader = Reader(payload, ERR_MALFORMED)
        while reader.more():
            byte = reader.peek()
            if byte & 0x80:
                index = reader.integer(7)
                name, value = self.hpack_lookup(conn, index, False)
                fields.append(Field(name, value))
                continue
            if byte & 0xE0 == 0x20:
                new_maximum = reader.integer(5)
                if fields or new_maximum > self.capacity(conn):
                    raise DecodeError(ERR_SIZE_UPDATE)
                self.resize(conn, new_maximum)
                continue
            indexing = byte & 0xC0 == 0x40
            never = byte & 0xF0 == 0x10
            index = reader.integer(6 if indexing else 4)
            line = Field(b'', b'', never, name_done=False, value_done=False)
            try:
                if index:
                    line.name = self.hpack_lookup(conn, index, True)[0]
                else:
                    line.name = reader.string(7, partial=self.partial_name(line))
                    line.long_name = reader.length > LONG_NAME
                line.name_done = True
                line.value = reader.string(7, partial=self.partial_value(line))
                line.value_done = True
            except DecodeError as failure:
                failure.partial = failure.partial or line
                raise
            if indexing:
                self.insert(conn, line.name, line.value, False)
            fields.append(line)
        return fields

    @staticmethod
    def partial_name(line):
        def keep(data):
            line.name = bytes(data)
            line.name_begun = True
        return keep

    @staticmethod
    def partial_value(line):
        def keep(data):
            line.value = bytes(data)
        return keep

    def hpack_lookup(self, conn, index, name_only):
        if index == 0:
            raise DecodeError(ERR_INDEX)
        if index <= 61:
            return self.static_entry(0, index, name_only)
        return self.dynamic_read(self.relative(conn, index - 62), name_only)

    # QPACK encoder stream

    def decode_encoder(self, conn, payload, fields):
        state = self.conns[conn]
        if state.maximum < 0:
            state.maximum = 0
        reader = Reader(payload, ERR_ENCODER)
        while reader.more():
            byte = reader.peek()
            if byte & 0x80:
                is_static = bool(byte & 0x40)
                index = reader.integer(6)
                if is_static:
                    name = self.static_entry(1, index, True)[0]
                else:
                    name = self.dynamic_read(self.relative(conn, index), True)[0]
                value = reader.string(7)
                self.insert(conn, name, value, True)
            elif byte & 0xC0 == 0x40:
                name = reader.string(5)
                value = reader.string(7)
                self.insert(conn, name, value, True)
            elif byte & 0xE0 == 0x20:
                new_maximum = reader.integer(5)
                if new_maximum > self.capacity(conn):
                    raise DecodeError(ERR_ENCODER)
                self.resize(conn, new_maximum)
            else:
                index = reader.integer(5)
                name, value = self.dynamic_read(self.relative(conn, index), False)
                self.insert(conn, name, value, True)

    # QPACK field section

    def required_insert_count(self, conn, encoded):
        max_entries = self.capacity(conn) // 32
        full_range = 2 * max_entries
        if encoded == 0:
            return 0
        if encoded > full_range:
            raise DecodeError(ERR_RIC)
        max_value = self.conns[conn].inserts + max_entries
        max_wrapped = max_value // full_range * full_range
        required = max_wrapped + encoded - 1
        if required > max_value:
            if required <= full_range:
                raise DecodeError(ERR_RIC)
            required -= full_range
        if required == 0:
            raise DecodeError(ERR_RIC)
        return required

    def section_prefix(self, conn, payload, required=None):
        reader = Reader(payload, ERR_MALFORMED)
        encoded = reader.integer(8)
        if required is None:
            required = self.required_insert_count(conn, encoded)
        sign = bool(reader.peek() & 0x80)
        delta = reader.integer(7)
        return reader, required, sign, delta

    def decode_section(self, conn, payload, required, fields):
        # a replayed section keeps the count decoded on arrival
        reader, _, sign, delta = self.section_prefix(conn, payload, required)
        base = required - delta - 1 if sign else required + delta
        if base < 0:
            raise DecodeError(ERR_RIC)

        def dynamic(index, name_only):
            if index < 0 or index >= required:
                raise DecodeError(ERR_INDEX)
            return self.dynamic_read(self.absolute(conn, index), name_only)

        def static(index, name_only):
            return self.static_entry(1, index, name_only)

        while reader.more():
            byte = reader.peek()
            if byte & 0x80:
                is_static = bool(byte & 0x40)
                index = reader.integer(6)
                name, value = static(index, False) if is_static else dynamic(base - 1 - index, False)
                fields.append(Field(name, value))
                continue
            if byte & 0xF0 == 0x10:
                index = reader.integer(4)
                name, value = dynamic(base + index, False)
                fields.append(Field(name, value))
                continue
            line = Field(b'', b'', name_done=False, value_done=False)
            try:
                if byte & 0xC0 == 0x40:
                    line.never_indexed = bool(byte & 0x20)
                    is_static = bool(byte & 0x10)
                    index = reader.integer(4)
                    line.name = static(index, True)[0] if is_static else dynamic(base - 1 - index, True)[0]
                elif byte & 0xE0 == 0x20:
                    line.never_indexed = bool(byte & 0x10)
                    line.name = reader.string(3, partial=self.partial_name(line))
                    line.long_name = reader.length > LONG_NAME
                else:
                    line.never_indexed = bool(byte & 0x08)
                    index = reader.integer(3)
                    line.name = dynamic(base + index, True)[0]
                line.name_done = True
                line.value = reader.string(7, partial=self.partial_value(line))
                line.value_done = True
            except DecodeError as failure:
                failure.partial = failure.partial or line
                raise
            fields.append(line)
        return fields

    # jobs

    def job(self, conn, stream, kind, payload):
        """Run one ingress job; returns the egress beats it causes, in the order they are produced."""
        if not self.decode_enable:
            raise RuntimeError('ingress offered while decode is disabled')
        payload = bytes(payload)
        state = self.conns[conn]
        if kind == KIND_COMMAND:
            return self.command(conn, stream, payload)
        if state.closed:
            return [error_record(conn, stream, ERR_CLOSED)]
        if kind == KIND_SECTION:
            return self.section(conn, stream, payload)
        if kind == KIND_HPACK:
            return self.run(conn, stream, lambda fields: self.decode_hpack(conn, payload, fields))
        out = self.run(conn, stream, lambda fields: self.decode_encoder(conn, payload, fields))
        if not state.closed:
            out += self.replay(conn)
        return out

    def run(self, conn, stream, decode):
        fields = []
        try:
            decode(fields)
        except DecodeError as failure:
            return self.fail(conn, stream, failure, fields)
        return pack(fields, conn, stream)

    def fail(self, conn, stream, failure, fields):
        lines = list(fields)
        # a never-indexed line cut inside its name leaves a beat even with no name byte yet
        partial = failure.partial
        if partial is not None and (partial.name_done or partial.name_begun or partial.name or partial.value):
            lines.append(partial)
        beats = pack(lines, conn, stream, error=failure.code)
        return beats + self.close(conn)

    def close(self, conn):
        state = self.conns[conn]
        state.closed = True
        self.count('closes')
        return self.purge(conn)

    def purge(self, conn):
        out = []
        for section in [s for s in self.parked if s.conn == conn]:
            self.parked.remove(section)
            out.append(error_record(conn, section.stream, ERR_PURGED))
        return out

    def store_fits(self, chunks):
        used = sum(section.chunks for section in self.parked)
        return len(self.parked) < STORE_SLOTS and used + chunks <= STORE_CHUNKS

    def section(self, conn, stream, payload):
        state = self.conns[conn]
        if state.resubmitting:
            return self.resubmit(conn, stream)
        try:
            _, required, _, _ = self.section_prefix(conn, payload)
        except DecodeError as failure:
            return self.fail(conn, stream, failure, [])

        waiting = [s for s in self.parked if s.conn == conn]
        behind = any(s.stream == stream for s in waiting)
        if not behind and required <= state.inserts:
            return self.decode_now(conn, stream, payload, required)

        if not behind and len({s.stream for s in waiting}) >= self.blocked_limit(conn):
            return self.fail(conn, stream, DecodeError(ERR_BLOCKED_LIMIT), [])
        chunks = (len(payload) + CHUNK_BYTES - 1) // CHUNK_BYTES
        if not self.store_fits(chunks):
            state.resubmitting = True
            return self.resubmit(conn, stream)
        parked = Section(conn, stream, payload, required, chunks)
        if (self.inject & 1) and (self.inject >> 1 & 1):
            parked.bad_double = bool(self.inject >> 2 & 1)
            parked.bad_single = not parked.bad_double
            self.inject &= ~1
        self.parked.append(parked)
        return []

    def resubmit(self, conn, stream):
        # sections of the stream still parked are returned ahead of the new one, undecoded, so that
        # the host can match the records to its sections by arrival order
        out = []
        for section in [s for s in self.parked if s.conn == conn and s.stream == stream]:
            self.parked.remove(section)
            out.append(resubmit_record(conn, stream))
        out.append(resubmit_record(conn, stream))
        self.count('resubmits', len(out))
        return out

    def decode_now(self, conn, stream, payload, required):
        return self.run(conn, stream, lambda fields: self.decode_section(conn, payload, required, fields))

    def replay(self, conn):
        out = []
        state = self.conns[conn]
        while not state.closed:
            released = None
            seen = set()
            for section in self.parked:
                if section.conn != conn or section.stream in seen:
                    continue
                seen.add(section.stream)
                if section.required <= state.inserts:
                    released = section
                    break
            if released is None:
                break
            self.parked.remove(released)
            if released.bad_double:
                self.count('fatal_blocked')
                out += self.fail(conn, released.stream, DecodeError(ERR_BLOCKED_ECC), [])
                break
            if released.bad_single:
                self.count('corrected_blocked')
            out += self.decode_now(conn, released.stream, released.payload, released.required)
        return out

    def command(self, conn, stream, payload):
        opcode = payload[0]
        state = self.conns[conn]
        if opcode == CMD_INIT:
            out = self.purge(conn)
            state.closed = False
            state.resubmitting = False
            state.empty()
            return out + [Beat(conn, stream, last=True)]
        if state.closed:
            return [error_record(conn, stream, ERR_CLOSED)]
        if opcode == CMD_CANCEL:
            for section in [s for s in self.parked if s.conn == conn and s.stream == stream]:
                self.parked.remove(section)
            return [Beat(conn, stream, last=True)]
        if opcode == CMD_RESUME:
            state.resubmitting = False
            return [Beat(conn, stream, last=True)]
        return [error_record(conn, stream, ERR_MALFORMED)]


def unpack(beats):
    """Field lines of one job's beats as (name, value, never_indexed), records as ('error', code) or ('resubmit',)."""
    lines = []
    name = bytearray()
    value = bytearray()
    in_value = False
    for beat in beats:
        if beat.error:
            lines.append(('error', beat.data[0]))
            continue
        if beat.resubmit:
            lines.append(('resubmit',))
            continue
        if not beat.data and beat.empty_name and beat.empty_value:
            lines.append((b'', b'', beat.never_indexed))
            continue
        if beat.empty_name and not name:
            in_value = True
        for k, byte in enumerate(beat.data):
            (value if in_value else name).append(byte)
            if beat.name_end >> k & 1:
                in_value = True
                if beat.empty_value and k == len(beat.data) - 1:
                    lines.append((bytes(name), b'', beat.never_indexed))
                    name.clear()
                    in_value = False
            if beat.value_end >> k & 1:
                lines.append((bytes(name), bytes(value), beat.never_indexed))
                name.clear()
                value.clear()
                in_value = False
    return lines


def static_writes(table, rows):
    """Ring writes (address, data) that load the given rows of a static image."""
    base = REG_HPACK_STATIC if table == 0 else REG_QPACK_STATIC
    writes = []
    for row in rows:
        for word, data in enumerate(static_image.row_words(table, row)):
            writes.append((base + 4 * row + word, data))
    return writes
