#!/usr/bin/env python3
import argparse
import math
import os
import sys

SLOTS = 5120
HALF_SLOTS = 2560
SYMBOLS = 14
ENTRIES = 8
PRB_LAST = 272
# extension 6 group size by rbgSize code, code 0 reserved
RBG_SIZES = (None, 1, 2, 3, 4, 6, 8, 16)
ALL_ONES = 0xFFFFFFFF

CPLANE = 2
CONFIG = 192
WRITE = 1
READ = 2

# time base, in core cycles
MAC_PERIOD = 2.56 / 1.25
MAC_PHASES = [k * MAC_PERIOD / 16 for k in range(16)]

# timing bounds
# The specification bounds the ingress latency and the pass (112 reads, one every other cycle). The other
# bounds are the model's own and only decide where an outcome is left open as 'x'.
LATENCY_MIN = 1
LATENCY_MAX = 10
ABORT_DELAY = 12
SECTION_COST = 4
MESSAGE_COST = 2
CONFIG_COST = 4
PASS_END_MIN = 220
PASS_END_MAX = 290
CLEAR_END_MIN = 112
CLEAR_END_MAX = 400
FLUSH_FALL = 8
FLUSH_RISE = 40
FLUSH_WINDOW = 40
MAC_RISE = 4
MERGE_SETTLE = 14
STATUS_SETTLE = 4

# the late ingress bound holds the source once this many words may wait, a few less than the FIFO takes
FIFO_ROOM = 124
READ_SYNC = 5

# responses that can wait while sts_tready is low
RESPONSE_DEPTH = 4

# revision B: the pass's first read follows the hand-off strobe by FIRST_READ cycles when nothing of the slot is in
# flight, and reads one symbol every SYMBOL_READS cycles, as the specification gives. The issue bounds are the
# model's own: a section's first row is issued ROW_ISSUE_MIN cycles after its arrival at the earliest, and row k by
# ROW_ISSUE_MAX + 2k cycles after the arrival bound, waits included.
FIRST_READ = 8
SYMBOL_READS = 16
ROW_ISSUE_MIN = 5
ROW_ISSUE_MAX = 7
# the first mask that can use a late row leaves three strobes after the hand-off
LATE_LANDING = 3 * 256 - 40
LATE_COUNTER = 'LATE_ROWS_DROPPED'
LATE_COUNTER_MAX = 0xFFFF

ID_VALUE = 0x534D4301
ADDRESS_ID = 0x0000
ADDRESS_CTRL = 0x0001
ADDRESS_STATUS = 0x0002
ADDRESS_EAXC_ID = 0x0010
ADDRESS_PORT_MAP = 0x0020
ADDRESS_RESERVED = 0x004E
ADDRESS_SEQ_GAPS = 0x0050

COUNTERS = [
    'SECTIONS_ACCEPTED', 'SECTIONS_LATE', 'SECTIONS_EARLY', 'SECTIONS_STOPPED',
    'MSG_OTHER', 'MSG_UNKNOWN_EAXC', 'MSG_MALFORMED', 'CONFLICT_PRBS', 'ROW_UPDATES',
    'STROBE_JUMPS', 'READ_DROPPED', 'CFG_REFUSED', 'MERGE_CYCLES', 'LATENCY_MAX',
]
COUNTER_ADDRESS = {name: 0x0040 + k for k, name in enumerate(COUNTERS)}
# reads placed against the strobes, since their value changes at a strobe
STROBE_ORDERED = (ADDRESS_STATUS, COUNTER_ADDRESS['STROBE_JUMPS'], COUNTER_ADDRESS['MERGE_CYCLES'])

REGISTER_NAMES = {ADDRESS_ID: 'ID', ADDRESS_CTRL: 'CTRL', ADDRESS_STATUS: 'STATUS', ADDRESS_RESERVED: 'reserved'}
REGISTER_NAMES.update({address: name for name, address in COUNTER_ADDRESS.items()})
REGISTER_NAMES.update({ADDRESS_EAXC_ID + entry: 'EAXC_ID[%d]' % entry for entry in range(ENTRIES)})
REGISTER_NAMES.update({ADDRESS_PORT_MAP + entry: 'PORT_MAP[%d]' % entry for entry in range(ENTRIES)})
REGISTER_NAMES.update({ADDRESS_SEQ_GAPS + entry: 'SEQ_GAPS[%d]' % entry for entry in range(ENTRIES)})


class ModelError(Exception):
    pass


def slot_index(frame, subframe, slot):
    return ((frame * 10 + subframe) * 2 + slot) % SLOTS


def strobe_valid(subframe, slot, symbol):
    return subframe <= 9 and slot <= 1 and symbol <= 13


def slot_fields(index):
    index %= SLOTS
    return index // 20, (index // 2) % 10, index % 2


# message encoding

def ecpri_message(message_type, payload, revision=1, concatenation=0, payload_size=None):
    size = len(payload) if payload_size is None else payload_size
    header = bytes([(revision << 4) | concatenation, message_type, (size >> 8) & 0xFF, size & 0xFF])
    return header + bytes(payload)


def extension6(rbg_size, rbg_mask, symbol_mask, priority=0, repetition=0, extension_length=2):
    body = ((repetition << 31) | (rbg_size << 28) | (rbg_mask & 0x0FFFFFFF)).to_bytes(4, 'big')
    body += ((priority << 14) | (symbol_mask & 0x3FFF)).to_bytes(2, 'big')
    return _extension(6, extension_length, body)


def extension12(symbol_mask, pairs, priority=0, extension_length=None):
    if extension_length is None:
        extension_length = 2 if len(pairs) <= 2 else 3
    body = ((priority << 14) | (symbol_mask & 0x3FFF)).to_bytes(2, 'big')
    for offset, count in pairs:
        body += bytes([offset, count])
    return _extension(12, extension_length, body)


def extension_other(extension_type, extension_length, fill=0):
    return _extension(extension_type, extension_length, bytes([fill]) * max(0, 4 * extension_length - 2))


def _extension(extension_type, extension_length, body):
    size = max(4, 4 * extension_length)
    out = bytes([extension_type & 0x7F, extension_length]) + body
    return (out + bytes(size))[:size]


def section(start_prbc, num_prbc, num_symbol=14, section_id=0, rb=0, sym_inc=0, re_mask=0xFFF, beam_id=0,
            extensions=(), section_type=1, frequency_offset=0, ef=None):
    first = (section_id << 12) | (rb << 11) | (sym_inc << 10) | (start_prbc & 0x3FF)
    flag = (1 if extensions else 0) if ef is None else ef
    out = first.to_bytes(3, 'big') + bytes([num_prbc & 0xFF])
    out += (((re_mask & 0xFFF) << 4) | (num_symbol & 0xF)).to_bytes(2, 'big')
    out += ((flag << 15) | (beam_id & 0x7FFF)).to_bytes(2, 'big')
    if section_type == 3:
        out += ((frequency_offset & 0xFFFFFF) << 8).to_bytes(4, 'big')
    extensions = list(extensions)
    for k, extension in enumerate(extensions):
        more = 0x80 if k < len(extensions) - 1 else 0
        out += bytes([extension[0] | more]) + extension[1:]
    return out


def cplane_message(eaxc, sequence, frame, subframe, slot, start_symbol, sections, section_type=1, direction=1,
                   number_of_sections=None, payload_version=1, filter_index=0, ebit=1, subsequence=0,
                   revision=1, concatenation=0, message_type=CPLANE, payload_size=None, time_offset=0,
                   frame_structure=0x91, cp_length=0, ud_comp_header=0):
    count = len(sections) if number_of_sections is None else number_of_sections
    body = (eaxc & 0xFFFF).to_bytes(2, 'big') + bytes([sequence & 0xFF, (ebit << 7) | (subsequence & 0x7F)])
    body += bytes([(direction << 7) | ((payload_version & 7) << 4) | (filter_index & 0xF), frame & 0xFF])
    body += (((subframe & 0xF) << 12) | ((slot & 0x3F) << 6) | (start_symbol & 0x3F)).to_bytes(2, 'big')
    body += bytes([count & 0xFF, section_type & 0xFF])
    if section_type == 3:
        body += time_offset.to_bytes(2, 'big') + bytes([frame_structure]) + cp_length.to_bytes(2, 'big')
        body += bytes([ud_comp_header])
    else:
        body += bytes([ud_comp_header, 0])
    for item in sections:
        body += item
    return ecpri_message(message_type, body, revision, concatenation, payload_size)


def config_message(address, opcode, tag, value=0, upper=0, payload_size=None, revision=1, length=16):
    body = (address & 0xFFFF).to_bytes(2, 'big') + bytes([opcode & 0xFF, tag & 0xFF])
    body += (upper & 0xFFFFFFFF).to_bytes(4, 'big') + (value & 0xFFFFFFFF).to_bytes(4, 'big')
    body = (body + bytes(max(0, length - 16)))[:length - 4]
    return ecpri_message(CONFIG, body, revision, 0, payload_size)


def to_beats(message, keeps=None):
    if len(message) % 4:
        raise ModelError('a message is a whole number of 4-byte words')
    beats = []
    count = (len(message) + 7) // 8
    for k in range(count):
        chunk = message[8 * k:8 * k + 8]
        keep = 0xFF if len(chunk) == 8 else 0x0F
        beats.append([int.from_bytes(chunk.ljust(8, b'\0'), 'little'), keep, 1 if k == count - 1 else 0])
    for k, keep in (keeps or {}).items():
        beats[k][1] = keep
    return [tuple(beat) for beat in beats]


# PRB rule

def prb_bits(start, count, rb=0, rbg_size=None, rbg_mask=0, pairs=()):
    first_last = PRB_LAST if count == 0 else start + count - 1
    ranges = [(start, first_last)]
    last = first_last
    for offset, size in pairs:
        if size == 0:
            break
        begin = last + 1 + offset
        end = begin + size - 1
        ranges.append((begin, end))
        last = end
    bits = 0
    for begin, end in ranges:
        for prb in range(begin, min(end, PRB_LAST) + 1):
            distance = prb - start
            if rb and distance % 2:
                continue
            if rbg_size is not None:
                group = distance // rbg_size
                if group > 27 or not (rbg_mask >> group) & 1:
                    continue
            bits |= 1 << prb
    return bits


def section_rows(fields):
    bits = prb_bits(fields['start_prbc'], fields['num_prbc'], fields['rb'], fields.get('rbg_size'),
                    fields.get('rbg_mask', 0), fields.get('pairs', ()))
    rows = []
    for symbol in range(fields['start_symbol'], fields['start_symbol'] + fields['num_symbol']):
        if fields.get('symbol_mask') is not None and not (fields['symbol_mask'] >> symbol) & 1:
            continue
        rows.append((symbol, bits))
    return rows


# message structure

class Structure:
    def __init__(self):
        self.faults = []
        self.sections = []
        self.header_missing = False
        self.eaxc_missing = False


def word_of(byte):
    return byte // 8


def message_structure(beats, aborted):
    data = bytearray()
    structure = Structure()
    end_word = len(beats) if aborted else len(beats) - 1
    structure.end_word = end_word
    for k, (word, keep, _last) in enumerate(beats):
        chunk = word.to_bytes(8, 'little')
        final = k == len(beats) - 1 and not aborted
        if not final:
            # found as its word is read, before a section ending in that word arrives, so that section is not left open
            if keep != 0xFF:
                structure.faults.append((k, k - 1, 'tkeep %02X on a beat that is not the last' % keep))
                if k == 0:
                    # the faulty word ends the message: judged by its first word alone, it is never uplink or of
                    # another section type (later faults leave every field that the class order reads in place)
                    data += chunk
                    break
            data += chunk
        elif keep == 0xFF:
            data += chunk
        elif keep == 0x0F:
            data += chunk[:4]
        else:
            structure.faults.append((k, k, 'tkeep %02X on the last beat' % keep))
            data += chunk
    length = len(data)
    structure.length = length
    structure.revision_ok = data[0] >> 4 == 1 and data[0] & 1 == 0
    structure.message_type = data[1]
    size = (data[2] << 8) | data[3]
    if aborted:
        structure.faults.append((end_word, end_word, 'ended by a MAC reset'))
        if size + 4 < length:
            structure.faults.append((word_of(size + 3), end_word, 'payload size'))
    elif size != length - 4:
        first = word_of(size + 3) if size + 4 < length else end_word
        structure.faults.append((first, end_word, 'payload size'))
    if structure.message_type == CONFIG:
        _config_structure(structure, data, aborted)
    elif structure.message_type == CPLANE:
        _cplane_structure(structure, data, end_word)
    return structure


def _config_structure(structure, data, aborted):
    if structure.length != 16 or aborted:
        structure.faults.append((structure.end_word, structure.end_word, 'configuration length'))
        return
    structure.address = (data[4] << 8) | data[5]
    structure.opcode = data[6]
    structure.tag = data[7]
    structure.value = int.from_bytes(data[12:16], 'big')
    if structure.opcode not in (WRITE, READ):
        structure.faults.append((0, structure.end_word, 'opcode %d' % structure.opcode))


def _cplane_structure(structure, data, end_word):
    length = len(data)
    if length < 8:
        structure.eaxc_missing = True
        return
    structure.eaxc = (data[4] << 8) | data[5]
    structure.sequence = data[6]
    if length < 14:
        structure.header_missing = True
        structure.faults.append((end_word, end_word, 'message ends inside the header'))
        return
    structure.direction = data[8] >> 7
    frame = data[9]
    timing = (data[10] << 8) | data[11]
    subframe = timing >> 12
    slot = (timing >> 6) & 0x3F
    start_symbol = timing & 0x3F
    count = data[12]
    structure.section_type = data[13]
    if structure.section_type not in (1, 3):
        return
    if start_symbol > 13:
        structure.faults.append((1, 1, 'startSymbolId %d' % start_symbol))
    if subframe > 9:
        structure.faults.append((1, 1, 'subframeId %d' % subframe))
    if slot > 1:
        structure.faults.append((1, 1, 'slotId %d' % slot))
    if count == 0:
        structure.faults.append((1, 1, 'numberOfSections 0'))
    if structure.faults and min(fault[0] for fault in structure.faults) <= 1:
        return
    structure.slot = slot_index(frame, subframe, slot)
    base = 8 if structure.section_type == 1 else 12
    offset = 16 if structure.section_type == 1 else 20
    parsed = 0
    while True:
        if parsed == count:
            if offset < length:
                structure.faults.append((word_of(offset - 1), word_of(offset), 'more sections than numberOfSections'))
            break
        if offset >= length:
            structure.faults.append((end_word, end_word, 'fewer sections than numberOfSections'))
            break
        fields, faults, end = _section_structure(data, offset, base, start_symbol, end_word)
        if faults:
            structure.faults.extend(faults)
            fields['faulty'] = True
            structure.sections.append(fields)
            break
        fields['faulty'] = False
        fields['end_word'] = word_of(end - 1)
        fields['slot'] = structure.slot
        fields['rows'] = section_rows(fields)
        structure.sections.append(fields)
        parsed += 1
        offset = end


def _section_structure(data, offset, base, start_symbol, end_word):
    length = len(data)
    faults = []
    fields = {'start_symbol': start_symbol}
    if offset + base > length:
        return fields, [(end_word, end_word, 'message ends inside a section')], None
    first = int.from_bytes(data[offset:offset + 3], 'big')
    fields['section_id'] = first >> 12
    fields['rb'] = (first >> 11) & 1
    fields['start_prbc'] = first & 0x3FF
    fields['num_prbc'] = data[offset + 3]
    fields['num_symbol'] = data[offset + 5] & 0xF
    extension_flag = data[offset + 6] >> 7
    own = []
    if fields['start_prbc'] > PRB_LAST:
        own.append((word_of(offset + 2), 'startPrbc %d' % fields['start_prbc']))
    if fields['num_symbol'] == 0 or start_symbol + fields['num_symbol'] > SYMBOLS:
        own.append((word_of(offset + 5), 'numSymbol %d from symbol %d' % (fields['num_symbol'], start_symbol)))
    position = offset + base
    seen = set()
    end = None
    while extension_flag:
        if position + 2 > length:
            own.append((end_word, 'message ends inside an extension'))
            break
        extension_flag = data[position] >> 7
        extension_type = data[position] & 0x7F
        extension_length = data[position + 1]
        if extension_length == 0:
            own.append((word_of(position + 1), 'extLen 0'))
            break
        if position + 4 * extension_length > length:
            own.append((end_word, 'message ends inside an extension'))
            break
        if extension_type in (6, 12):
            if seen:
                own.append((word_of(position), 'second extension 6 or 12'))
                break
            seen.add(extension_type)
        if extension_type == 6:
            if extension_length != 2:
                own.append((word_of(position + 1), 'extension 6 extLen %d' % extension_length))
                break
            value = int.from_bytes(data[position + 2:position + 6], 'big')
            code = (value >> 28) & 7
            if code == 0:
                own.append((word_of(position + 2), 'rbgSize code 0'))
                break
            fields['rbg_size'] = RBG_SIZES[code]
            fields['rbg_mask'] = value & 0x0FFFFFFF
            fields['symbol_mask'] = int.from_bytes(data[position + 6:position + 8], 'big') & 0x3FFF
        elif extension_type == 12:
            if extension_length not in (2, 3):
                own.append((word_of(position + 1), 'extension 12 extLen %d' % extension_length))
                break
            fields['symbol_mask'] = int.from_bytes(data[position + 2:position + 4], 'big') & 0x3FFF
            pairs = []
            for pair in range(position + 4, position + 4 * extension_length, 2):
                pairs.append((data[pair], data[pair + 1]))
            fields['pairs'] = pairs
        position += 4 * extension_length
    else:
        end = position
    if own:
        last = word_of(end - 1) if end is not None else end_word
        faults = [(min(word, last), last, text) for word, text in own]
    return fields, faults, end


# stimulus

class Message:
    def __init__(self, index, cycle, beats, line):
        self.index = index
        self.cycle = cycle
        self.beats = beats
        self.line = line


class Stimulus:
    def __init__(self, path):
        self.path = path
        self.strobes = []
        self.messages = []
        self.tready = []
        self.core_resets = []
        self.mac_resets = []
        self.end = None
        self.figures = []
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        previous = -1
        number = 0
        while number < len(lines):
            text = lines[number].strip()
            number += 1
            if not text:
                continue
            if text.startswith('#'):
                words = text[1:].split()
                if len(words) == 3 and words[0] == 'figure':
                    self.figures.append((words[1], words[2]))
                continue
            fields = text.split()
            kind = fields[0]
            if kind == 'B':
                raise ModelError('%s:%d: beat outside a message' % (path, number))
            cycle = int(fields[1])
            if cycle < previous:
                raise ModelError('%s:%d: records out of cycle order' % (path, number))
            previous = cycle
            if kind == 'S':
                frame, subframe, slot, symbol = (int(value) for value in fields[2:6])
                self.strobes.append((cycle, frame, subframe, slot, symbol))
            elif kind == 'M':
                count = int(fields[2])
                beats = []
                for _ in range(count):
                    beat = lines[number].split()
                    number += 1
                    if beat[0] != 'B':
                        raise ModelError('%s:%d: expected a beat' % (path, number))
                    beats.append((int(beat[1], 16), int(beat[2], 16), int(beat[3])))
                if any(beat[2] for beat in beats[:-1]) or not beats[-1][2]:
                    raise ModelError('%s:%d: tlast must mark only the last beat' % (path, number))
                self.messages.append(Message(len(self.messages), cycle, beats, number - count - 1))
            elif kind == 'T':
                self.tready.append((cycle, int(fields[2])))
            elif kind == 'C':
                self.core_resets.append((cycle, int(fields[2])))
            elif kind == 'A':
                self.mac_resets.append((cycle, int(fields[2])))
            elif kind == 'E':
                self.end = cycle
            else:
                raise ModelError('%s:%d: unknown record %s' % (path, number, kind))
        if self.end is None:
            raise ModelError('%s: no end record' % path)


# ingress timing

class Arrival:
    def __init__(self, message):
        self.message = message
        self.statuses = set()
        self.counts = set()
        self.low = {}
        self.high = {}
        self.queued = True

    def add(self, status, times, queued):
        self.statuses.add(status)
        if status == 'cut':
            self.counts.add(len(times))
        for k, time in enumerate(times):
            self.low[k] = min(self.low.get(k, time), time)
            self.high[k] = max(self.high.get(k, time), time)
        self.queued = self.queued and queued


def word_costs(message):
    structure = message_structure(message.beats, False)
    costs = [[0, 'word'] for _beat in message.beats]
    for item in structure.sections:
        if not item['faulty']:
            costs[item['end_word']] = [costs[item['end_word']][0] + len(item['rows']) + SECTION_COST, 'section']
    costs[-1][0] += MESSAGE_COST
    if structure.message_type == CONFIG and not structure.faults:
        costs[-1] = [costs[-1][0] + CONFIG_COST, 'read' if structure.opcode == READ else 'word']
    return [(max(1, cost), kind) for cost, kind in costs]


def ingress_variant(stimulus, phase, late, costs):
    def edge_after(time):
        return math.floor((time - phase) / MAC_PERIOD) + 1

    def edge_time(edge):
        return phase + edge * MAC_PERIOD

    blocked = []
    mac_resets = []
    for cycle, length in stimulus.mac_resets:
        edge = edge_after(cycle)
        mac_resets.append((edge, length, cycle))
        blocked.append((edge + 2, edge + length + (MAC_RISE if late else 0)))
    flushes = []
    for cycle, length in stimulus.core_resets:
        fall = edge_after(cycle + (FLUSH_FALL if late else 0))
        rise = edge_after(cycle + length + (FLUSH_RISE if late else 0))
        blocked.append((fall, rise - 1))
        flushes.append((cycle, length, fall, rise))

    def is_blocked(edge):
        return any(first <= edge <= last for first, last in blocked)

    # the late bound lets a word enter only once the word FIFO_ROOM places before it has surely been read
    popped = []
    done = -math.inf
    rows_end = -math.inf
    held = None
    free = -10
    results = []
    for message in stimulus.messages:
        start = edge_after(message.cycle)
        queued = start <= free
        offer = max(start, free)
        for reset_edge, _length, cycle in mac_resets:
            if reset_edge <= offer <= reset_edge + 3:
                raise ModelError('message at cycle %d starts while the MAC reset at cycle %d is taking effect'
                                 % (message.cycle, cycle))
        edges = []
        status = 'normal'
        edge = offer
        for number, _beat in enumerate(message.beats):
            edge += 1
            while is_blocked(edge):
                edge += 1
            if late and len(popped) >= FIFO_ROOM:
                room = edge_after(popped[len(popped) - FIFO_ROOM]) + READ_SYNC
                if room > edge:
                    edge = room
                    held = message.cycle if held is None else held
                    while is_blocked(edge):
                        edge += 1
            cut = [reset for reset in mac_resets if offer <= reset[0] < edge]
            if cut:
                status = 'cut' if edges else 'dropped'
                free = cut[0][0]
                break
            edges.append(edge)
            if late:
                cost, kind = costs[message.index][number]
                read = max(edge_time(edge) + LATENCY_MAX, done)
                if kind == 'read':
                    read = max(read, rows_end + MERGE_SETTLE)
                popped.append(read)
                done = read + cost
                if kind == 'section':
                    rows_end = done
        else:
            free = edge
        for cycle, length, fall, rise in flushes:
            before = [value for value in edges if value < fall]
            if status == 'cut' and cycle <= edge_time(free) <= cycle + length:
                status = 'lost'
            if before and (len(before) < len(edges) or edge_time(edges[-1]) >= cycle - FLUSH_WINDOW):
                status = 'lost'
            if status == 'cut' and before and len(before) == len(edges) and free >= fall:
                status = 'lost'
        results.append((status, [edge_time(value) for value in edges], queued))
    if held is not None and (stimulus.mac_resets or stimulus.core_resets):
        raise ModelError('the ingress FIFO may fill at the message at cycle %d in a run with resets' % held)
    return results


def ingress(stimulus):
    arrivals = [Arrival(message) for message in stimulus.messages]
    costs = [word_costs(message) for message in stimulus.messages]
    for phase in MAC_PHASES:
        for late in (False, True):
            for arrival, result in zip(arrivals, ingress_variant(stimulus, phase, late, costs)):
                arrival.add(*result)
    for arrival in arrivals:
        statuses = {'lost' if status == 'dropped' else status for status in arrival.statuses}
        if len(statuses) > 1:
            raise ModelError('message at cycle %d (line %d) has an outcome that depends on clock phase: %s'
                             % (arrival.message.cycle, arrival.message.line, ', '.join(sorted(statuses))))
        arrival.status = statuses.pop()
    return arrivals


# simulation of one resolution of the open timing

class GridSet:
    def __init__(self):
        self.rows = {}
        self.open_for = None
        self.opened_by_pass = False
        self.open_low = -math.inf
        self.open_high = -math.inf
        self.busy = -math.inf


class Table:
    def __init__(self, slot, live, activity):
        self.slot = slot
        self.live = live
        self.activity = activity
        self.rows = {}


class LatePass:
    def __init__(self, slot, cycle, first_low, first_high, certain, table):
        self.slot = slot
        self.cycle = cycle
        self.first_low = first_low
        self.first_high = first_high
        self.certain = certain
        self.table = table


class Path:
    def __init__(self, stimulus, arrivals, forced, revision='a'):
        self.stimulus = stimulus
        self.arrivals = arrivals
        self.forced = forced
        self.revision = revision
        self.seen = []
        self.masks = []
        self.responses = []
        self.notes = []
        self.trace = []
        self.chain = -math.inf
        self.rows_end = -math.inf
        self.reset_state(0)
        self.tready = True
        self.tready_since = -math.inf
        self.queue = 0
        self.queue_time = 0
        fixed = [(cycle, 1, 'strobe', k) for k, (cycle, *_rest) in enumerate(stimulus.strobes)]
        fixed += [(cycle, 0, 'tready', value) for cycle, value in stimulus.tready]
        fixed += [(cycle, 0, 'core_reset', length) for cycle, length in stimulus.core_resets]
        self.fixed = sorted(fixed)
        self.next_fixed = 0
        self.strobe_cycles = [strobe[0] for strobe in stimulus.strobes]
        self.successors = [False]
        for previous, current in zip(stimulus.strobes, stimulus.strobes[1:]):
            before = slot_index(*previous[1:4])
            after = slot_index(*current[1:4])
            self.successors.append(strobe_valid(*current[2:5]) and (
                (current[4] == previous[4] + 1 and after == before) or
                (previous[4] == 13 and current[4] == 0 and after == (before + 1) % SLOTS)))

    def choose(self, key, count, description):
        if count <= 1:
            return 0
        self.seen.append((key, count, description))
        return self.forced.get(key, 0)

    def reset_state(self, release):
        self.enable = 0
        self.lead = 0
        self.eaxc_id = [0] * ENTRIES
        self.eaxc_valid = [0] * ENTRIES
        self.port_map = [0] * ENTRIES
        self.counters = {name: 0 for name in COUNTERS + [LATE_COUNTER]}
        self.sequence_gaps = [0] * ENTRIES
        self.sequence = [None] * ENTRIES
        self.running = False
        self.previous_strobe = None
        self.handed = None
        self.sets = [GridSet(), GridSet()]
        self.tables = [None, None]
        self.clear_low = release + CLEAR_END_MIN
        self.clear_high = release + CLEAR_END_MAX
        self.merge_cycles = 0
        self.merge_unstable = -math.inf
        self.merge_busy = -math.inf
        self.conflicts_unknown = False
        self.latency_seen = False
        self.last_live = 0
        self.slot_merges = {}
        self.status_settle = -math.inf
        self.passes = [None, None]
        self.late_busy = -math.inf
        self.late_unknown = False

    # fixed events

    def advance(self, time):
        while self.next_fixed < len(self.fixed) and self.fixed[self.next_fixed][0] < time:
            cycle, _order, kind, value = self.fixed[self.next_fixed]
            self.next_fixed += 1
            if kind == 'strobe':
                self.strobe(value)
            elif kind == 'tready':
                self.drain(cycle)
                if not value and self.queue:
                    raise ModelError('sts_tready falls at cycle %d while responses are still leaving' % cycle)
                self.tready = bool(value)
                self.tready_since = cycle
            else:
                self.core_reset(cycle, value)

    def core_reset(self, cycle, length):
        for strobe in self.strobe_cycles:
            if cycle - 3 <= strobe <= cycle + length + 8:
                raise ModelError('strobe at cycle %d is too close to the core reset at cycle %d' % (strobe, cycle))
        self.drain(cycle)
        if self.queue:
            raise ModelError('responses still queued at the core reset at cycle %d' % cycle)
        self.reset_state(cycle + length)
        self.queue = 0

    def strobe(self, index):
        cycle, frame, subframe, slot, symbol = self.stimulus.strobes[index]
        current = slot_index(frame, subframe, slot)
        previous = self.previous_strobe
        successor = strobe_valid(subframe, slot, symbol) and previous is not None and (
            (symbol == previous[1] + 1 and current == previous[0]) or
            (previous[1] == 13 and symbol == 0 and current == (previous[0] + 1) % SLOTS))
        self.previous_strobe = (current, symbol)
        self.trace.append('%6d strobe %d slot %d symbol %d' % (cycle, index, current, symbol))
        lead = self.lead + 1
        forced = True
        if self.running and not successor:
            self.counters['STROBE_JUMPS'] += 1
            self.running = False
            self.stop(cycle)
        if not self.running:
            if self.enable:
                self.restart(cycle, current, symbol, lead)
        else:
            forced = False
            if symbol == 12 - lead:
                self.hand_off(cycle, (current + 1) % SLOTS)
        air = symbol + lead
        air_slot = current if air < SYMBOLS else (current + 1) % SLOTS
        air %= SYMBOLS
        if forced:
            ports, live = ALL_ONES, 0
        else:
            ports, live = self.mask_value(air_slot, air)
        self.last_live = live
        self.status_settle = cycle + STATUS_SETTLE
        self.masks.append((index, ports, air, air_slot % 2))

    def stop(self, cycle):
        if self.late_busy >= cycle:
            self.late_unknown = True
            self.notes.append('rows of a late section may still be issued when the block stops at cycle %d' % cycle)
        self.passes = [None, None]

    def restart(self, cycle, current, symbol, lead):
        self.stop(cycle)
        self.running = True
        if self.merge_busy >= cycle:
            self.conflicts_unknown = True
            self.notes.append('a merge may still be landing at the restart at cycle %d' % cycle)
        handed = (current + 1) % SLOTS if symbol >= 12 - lead else current
        self.handed = handed
        for grid_set in self.sets:
            grid_set.rows = {}
            grid_set.opened_by_pass = False
            grid_set.open_low = grid_set.open_high = -math.inf
        self.sets[(handed + 1) % 2].open_for = (handed + 1) % SLOTS
        self.sets[handed % 2].open_for = (handed + 2) % SLOTS
        for table in self.tables:
            if table is not None:
                table.live = False
        self.clear_low = cycle + CLEAR_END_MIN
        self.clear_high = cycle + CLEAR_END_MAX
        self.merge_cycles = None
        self.merge_unstable = cycle + CLEAR_END_MAX
        self.slot_merges = {}

    def hand_off(self, cycle, slot):
        grid_set = self.sets[slot % 2]
        if grid_set.open_for != slot:
            raise ModelError('hand-off of slot %d finds its set open for %s' % (slot, grid_set.open_for))
        activity = [[bool(grid_set.rows.get((entry, symbol), 0)) for symbol in range(SYMBOLS)]
                    for entry in range(ENTRIES)]
        table = Table(slot, grid_set.opened_by_pass, activity)
        self.tables[slot % 2] = table
        if self.revision == 'b':
            table.rows = dict(grid_set.rows)
            self.passes[slot % 2] = None
            # a hand-off during the clear of a restart starts no pass
            if cycle >= self.clear_low:
                first = cycle + FIRST_READ
                self.passes[slot % 2] = LatePass(slot, cycle, first, max(first, grid_set.busy + 2),
                                                 cycle > self.clear_high, table)
        self.merge_cycles = self.merge_figure(slot)
        self.merge_unstable = max(cycle, grid_set.busy) + PASS_END_MAX + MERGE_SETTLE
        grid_set.rows = {}
        grid_set.open_for = (slot + 2) % SLOTS
        grid_set.opened_by_pass = True
        grid_set.open_low = cycle + PASS_END_MIN
        grid_set.open_high = max(cycle, grid_set.busy) + PASS_END_MAX
        self.handed = slot

    def merge_figure(self, slot):
        merges = self.slot_merges.pop(slot, [])
        rows = [merge for merge in merges if merge['rows']]
        if not rows:
            return 0
        indices = [merge['message'] for merge in rows]
        burst = (
            all(merge['rows'] == SYMBOLS and merge['alone'] for merge in rows) and
            indices == list(range(indices[0], indices[0] + len(indices))) and
            all(self.arrivals[index].queued for index in indices[1:]) and
            all(len(self.arrivals[index].message.beats) <= 4 for index in indices[1:]) and
            not any(rows[0]['low'] <= strobe <= rows[-1]['busy'] for strobe in self.strobe_cycles))
        if burst:
            return sum(merge['rows'] for merge in rows)
        return None

    def mask_value(self, slot, symbol):
        needed = []
        for offset in (-1, 0, 1):
            position = symbol + offset
            if position < 0:
                needed.append(((slot - 1) % SLOTS, SYMBOLS - 1))
            elif position >= SYMBOLS:
                needed.append(((slot + 1) % SLOTS, 0))
            else:
                needed.append((slot, position))
        tables = []
        for needed_slot, needed_symbol in needed:
            table = self.tables[needed_slot % 2]
            if table is None or table.slot != needed_slot or not table.live:
                return ALL_ONES, 0
            tables.append((table, needed_symbol))
        ports = 0
        for entry in range(ENTRIES):
            if any(table.activity[entry][needed_symbol] for table, needed_symbol in tables):
                ports |= self.port_map[entry]
        return ports, 1

    # message events

    def place(self, low, high, key, description, kind):
        low = math.ceil(low)
        high = max(low, math.ceil(high))
        done = self.fixed[self.next_fixed - 1][0] + 1 if self.next_fixed else -math.inf
        low = max(low, done)
        high = max(high, low)
        boundaries = []
        for index, cycle in enumerate(self.strobe_cycles):
            if not low <= cycle < high:
                continue
            symbol = self.stimulus.strobes[index][4]
            quiet = self.running and self.enable and self.successors[index] and symbol != 11 - self.lead
            if kind == 'free' or (kind == 'section' and quiet and not boundaries):
                continue
            boundaries.append(cycle)
        segments = []
        start = low
        for cycle in boundaries:
            segments.append((start, cycle))
            start = cycle + 1
        segments.append((start, high))
        pick = self.choose(key, len(segments), description)
        segment = segments[pick]
        self.advance(segment[0])
        return segment

    def run(self):
        for arrival in self.arrivals:
            if arrival.status in ('lost', 'dropped'):
                beats = arrival.message.beats
                structure = message_structure(beats, False)
                if structure.message_type == CONFIG and getattr(structure, 'opcode', None) == READ:
                    raise ModelError('read at cycle %d is lost or answered depending on reset timing'
                                     % arrival.message.cycle)
                continue
            self.message(arrival)
        self.advance(math.inf)
        self.drain(self.stimulus.end)
        if self.queue or not self.tready:
            raise ModelError('responses are still waiting at the end record')
        return self

    def next_core_reset(self, time):
        for cycle, _length in self.stimulus.core_resets:
            if cycle > time:
                return cycle
        return math.inf

    def message(self, arrival):
        message = arrival.message
        aborted = arrival.status == 'cut'
        beats = message.beats
        if aborted:
            counts = sorted(arrival.counts)
            pick = self.choose(('cut', message.index), len(counts),
                               'how many beats of the message at cycle %d enter before the MAC reset' % message.cycle)
            beats = beats[:counts[pick]]
        structure = message_structure(beats, aborted)
        last = len(beats) - 1
        base = arrival.high[last] + LATENCY_MAX + (ABORT_DELAY if aborted else 0)
        reset = self.next_core_reset(arrival.low[0])
        self.chain += MESSAGE_COST
        events = self.begin(message, structure)
        for kind, item in events:
            if kind == 'section':
                low = arrival.low[item['end_word']] + LATENCY_MIN
                cost = item['num_symbol'] + SECTION_COST
                # a late section's rows can each wait a cycle for the pass
                if self.revision == 'b' and self.may_be_late(item['slot'], max(base, self.chain)):
                    cost += item['num_symbol']
            else:
                low = arrival.low[last] + LATENCY_MIN
                cost = CONFIG_COST
            high = max(base, self.chain)
            if kind == 'config' and item.opcode == READ:
                high = max(high, self.rows_end + MERGE_SETTLE)
            self.chain = high + cost
            if kind == 'section':
                self.rows_end = self.chain
            if high >= reset:
                if kind == 'config' and item.opcode == READ:
                    raise ModelError('read at cycle %d may meet the core reset' % message.cycle)
                continue
            description = ('the section ending in word %d of the message at cycle %d' % (item['end_word'], message.cycle)
                           if kind == 'section' else 'the configuration access at cycle %d' % message.cycle)
            key = ('place', message.index, item['index'] if kind == 'section' else -1)
            if kind == 'section':
                sort = 'section'
            elif item.opcode == READ:
                sort = 'ordered' if item.address in STROBE_ORDERED else 'free'
            else:
                sort = 'ordered' if item.address == ADDRESS_CTRL else 'free'
            segment = self.place(low, high, key, description + ' arrives before or after a strobe', sort)
            if kind == 'section':
                self.section(message, item, segment)
            else:
                self.access(message, item, segment)

    def begin(self, message, structure):
        if not structure.revision_ok:
            self.counters['MSG_MALFORMED'] += 1
            return []
        if structure.message_type not in (CPLANE, CONFIG):
            self.counters['MSG_OTHER'] += 1
            return []
        if structure.message_type == CONFIG:
            if structure.faults:
                self.counters['MSG_MALFORMED'] += 1
                return []
            return [('config', structure)]
        if structure.eaxc_missing:
            self.counters['MSG_MALFORMED'] += 1
            return []
        entry = self.lookup(structure.eaxc)
        if entry is None:
            self.counters['MSG_UNKNOWN_EAXC'] += 1
            return []
        reference = self.sequence[entry]
        if reference is not None and structure.sequence != (reference + 1) % 256:
            self.sequence_gaps[entry] += 1
        self.sequence[entry] = structure.sequence
        if structure.header_missing:
            self.counters['MSG_MALFORMED'] += 1
            return []
        if structure.direction == 0 or structure.section_type not in (1, 3):
            self.counters['MSG_OTHER'] += 1
            return []
        kept = [item for item in structure.sections if not item['faulty']]
        if structure.faults:
            self.counters['MSG_MALFORMED'] += 1
            first = min(fault[0] for fault in structure.faults)
            final = min(fault[1] for fault in structure.faults)
            least = len([item for item in kept if item['end_word'] < first])
            most = len([item for item in kept if item['end_word'] <= final])
            pick = self.choose(('fault', message.index), most - least + 1,
                               'whether a section of the message at cycle %d that ends in the word where its fault '
                               'is found arrives' % message.cycle)
            kept = kept[:least + pick]
        events = []
        for number, item in enumerate(kept):
            item['index'] = number
            item['entry'] = entry
            item['alone'] = len(structure.sections) == 1 and not structure.faults
            events.append(('section', item))
        return events

    def lookup(self, eaxc):
        for entry in range(ENTRIES):
            if self.eaxc_valid[entry] and self.eaxc_id[entry] == eaxc:
                return entry
        return None

    def section(self, message, item, segment):
        low, high = segment
        slot = item['slot']
        key = (message.index, item['index'])
        taken = False
        if not self.running:
            outcome = 'STOPPED'
        elif high < self.clear_low:
            outcome = 'STOPPED'
        elif low <= self.clear_high and self.choose(('clear',) + key, 2, 'whether the section at cycle %d arrives '
                                                    'before the clear of the restart ends' % message.cycle) == 0:
            outcome = 'STOPPED'
        else:
            distance = (slot - self.handed) % SLOTS
            if distance == 0 or distance >= HALF_SLOTS:
                outcome = 'LATE'
                taken = self.revision == 'b' and distance == 0
            elif distance == 1:
                outcome = 'ACCEPTED'
            elif distance == 2:
                grid_set = self.sets[slot % 2]
                if grid_set.open_for != slot:
                    outcome = 'EARLY'
                elif low > grid_set.open_high:
                    outcome = 'ACCEPTED'
                elif high < grid_set.open_low:
                    outcome = 'EARLY'
                else:
                    pick = self.choose(('open',) + key, 2, 'whether the section at cycle %d arrives after the '
                                       'hand-off pass has reopened its set' % message.cycle)
                    outcome = 'ACCEPTED' if pick else 'EARLY'
            else:
                outcome = 'EARLY'
        self.counters['SECTIONS_' + outcome] += 1
        self.trace.append('%6d..%-6d message %d line %d slot %d entry %d rows %d %s%s (handed %s)' % (
            low, high, message.index, message.line, slot, item['entry'], len(item['rows']), outcome,
            ' taken' if taken else '', self.handed))
        if taken:
            self.late_rows(message, item, segment, key)
        if outcome != 'ACCEPTED':
            return
        grid_set = self.sets[slot % 2]
        if grid_set.open_for != slot:
            raise ModelError('accepted section for slot %d finds its set open for %s' % (slot, grid_set.open_for))
        entry = item['entry']
        for symbol, bits in item['rows']:
            old = grid_set.rows.get((entry, symbol), 0)
            self.counters['CONFLICT_PRBS'] += bin(old & bits).count('1')
            grid_set.rows[(entry, symbol)] = old | bits
            self.counters['ROW_UPDATES'] += 1
        busy = high + len(item['rows']) + MERGE_SETTLE
        if item['rows']:
            self.latency_seen = True
        grid_set.busy = max(grid_set.busy, busy)
        self.merge_busy = max(self.merge_busy, busy)
        self.slot_merges.setdefault(slot, []).append({
            'message': message.index, 'rows': len(item['rows']), 'alone': item['alone'],
            'low': low, 'busy': busy})

    def may_be_late(self, slot, time):
        if self.handed is None:
            return False
        distance = (slot - self.handed) % SLOTS
        if distance == 0:
            return True
        if distance != 1:
            return False
        symbol = 11 - self.lead
        return any(cycle <= time and slot_index(*fields[:3]) == (slot - 1) % SLOTS and fields[3] == symbol
                   for cycle, *fields in self.stimulus.strobes)

    def late_rows(self, message, item, segment, key):
        low, high = segment
        slot = item['slot']
        entry = item['entry']
        late_pass = self.passes[slot % 2]
        if late_pass is not None and late_pass.slot != slot:
            late_pass = None
        for number, (symbol, bits) in enumerate(item['rows']):
            earliest = low + ROW_ISSUE_MIN + number
            latest = high + ROW_ISSUE_MAX + 2 * number
            self.late_busy = max(self.late_busy, latest)

            # merged when issued before the pass's first read of symbol - 1
            if late_pass is None or symbol < 2:
                merged = False
            else:
                limit = SYMBOL_READS * (symbol - 1)
                if earliest >= late_pass.first_high + limit:
                    merged = False
                elif late_pass.certain and latest < late_pass.first_low + limit:
                    merged = True
                else:
                    merged = bool(self.choose(('late',) + key + (number,), 2,
                                              'whether row %d (symbol %d) of the late section at cycle %d is issued '
                                              'before the pass reads symbol %d' % (number, symbol, message.cycle,
                                                                                   symbol - 1)))
            self.trace.append('%6d..%-6d late row eAxC %d symbol %d %s' % (
                earliest, latest, entry, symbol, 'merged' if merged else 'dropped'))
            if not merged:
                self.counters[LATE_COUNTER] = min(self.counters[LATE_COUNTER] + 1, LATE_COUNTER_MAX)
                continue
            if latest > late_pass.cycle + LATE_LANDING:
                raise ModelError('a late row of the section at cycle %d may land after a mask uses it'
                                 % message.cycle)
            table = late_pass.table
            old = table.rows.get((entry, symbol), 0)
            self.counters['CONFLICT_PRBS'] += bin(old & bits).count('1')
            table.rows[(entry, symbol)] = old | bits
            if bits:
                table.activity[entry][symbol] = True
            self.counters['ROW_UPDATES'] += 1
            self.latency_seen = True
            self.merge_busy = max(self.merge_busy, latest + 3)

    def access(self, message, structure, segment):
        low, high = segment
        if structure.opcode == WRITE:
            self.write(structure.address, structure.value, low)
            return
        for cycle, _value in self.stimulus.tready:
            if low - 2 <= cycle <= high + 2:
                raise ModelError('read at cycle %d meets an sts_tready change' % message.cycle)
        self.drain(low)
        if self.queue >= RESPONSE_DEPTH:
            self.counters['READ_DROPPED'] += 1
            return
        status, value, reason = self.register(structure.address, low, high)
        self.queue += 1
        self.queue_time = max(self.queue_time, low)
        self.responses.append((structure.tag, status, structure.address, value, reason))

    def drain(self, time):
        if self.tready and self.queue:
            start = max(self.queue_time, self.tready_since + 2)
            if self.tready_since + 2 > self.queue_time and time < self.tready_since + self.queue + 8:
                raise ModelError('cycle %d is too close to the rise of sts_tready' % time)
            self.queue = max(0, self.queue - max(0, int(time - start)))
        self.queue_time = max(self.queue_time, time)

    def write(self, address, value, time):
        if address == ADDRESS_CTRL:
            enable = value & 1
            lead = (value >> 1) & 3
            if self.enable and lead != self.lead:
                self.counters['CFG_REFUSED'] += 1
            else:
                self.lead = lead
            if self.enable and not enable:
                self.running = False
                self.stop(time)
            self.enable = enable
        elif ADDRESS_EAXC_ID <= address < ADDRESS_EAXC_ID + ENTRIES:
            entry = address - ADDRESS_EAXC_ID
            self.eaxc_id[entry] = value & 0xFFFF
            self.eaxc_valid[entry] = (value >> 16) & 1
            self.sequence[entry] = None
        elif ADDRESS_PORT_MAP <= address < ADDRESS_PORT_MAP + ENTRIES:
            entry = address - ADDRESS_PORT_MAP
            if self.enable and value != self.port_map[entry]:
                self.counters['CFG_REFUSED'] += 1
            else:
                self.port_map[entry] = value

    def register(self, address, low, high):
        if address == ADDRESS_ID:
            return 0, ID_VALUE, None
        if address == ADDRESS_CTRL:
            return 0, self.enable | (self.lead << 1), None
        if address == ADDRESS_STATUS:
            if low <= self.status_settle:
                return 0, None, 'STATUS is read within a few cycles of a strobe'
            if high < self.clear_low:
                clearing = 1
            elif low > self.clear_high:
                clearing = 0
            else:
                return 0, None, 'STATUS is read while the clear after a restart or reset may still run'
            return 0, int(self.running) | (clearing << 1) | (self.last_live << 2), None
        if ADDRESS_EAXC_ID <= address < ADDRESS_EAXC_ID + ENTRIES:
            entry = address - ADDRESS_EAXC_ID
            return 0, self.eaxc_id[entry] | (self.eaxc_valid[entry] << 16), None
        if ADDRESS_PORT_MAP <= address < ADDRESS_PORT_MAP + ENTRIES:
            return 0, self.port_map[address - ADDRESS_PORT_MAP], None
        if ADDRESS_SEQ_GAPS <= address < ADDRESS_SEQ_GAPS + ENTRIES:
            return 0, self.sequence_gaps[address - ADDRESS_SEQ_GAPS] & ALL_ONES, None
        late_reason = 'rows of a late section may have been issued after the block stopped'
        if address == ADDRESS_RESERVED:
            if self.revision != 'b':
                return 0, 0, None
            if self.late_unknown:
                return 0, None, late_reason
            return 0, self.counters[LATE_COUNTER], None
        for name, counter_address in COUNTER_ADDRESS.items():
            if address != counter_address:
                continue
            if name in ('ROW_UPDATES', 'CONFLICT_PRBS') and self.late_unknown:
                return 0, None, late_reason
            if name == 'LATENCY_MAX':
                if self.latency_seen:
                    return 0, None, 'LATENCY_MAX is held to 9 or less by the testbench, not by value'
                return 0, 0, None
            if name == 'MERGE_CYCLES':
                if low <= max(self.merge_unstable, self.merge_busy):
                    return 0, None, 'MERGE_CYCLES is read while a hand-off or merge may still update it'
                if self.merge_cycles is None:
                    return 0, None, 'MERGE_CYCLES of this slot depends on merge timing that the specification leaves open'
                return 0, self.merge_cycles, None
            if name == 'CONFLICT_PRBS' and self.conflicts_unknown:
                return 0, None, 'CONFLICT_PRBS depends on whether rows landed before the clear of a restart'
            return 0, self.counters[name] & ALL_ONES, None
        return 1, 0, None


# exploration of the open timing

PATH_LIMIT = 4096


def explore(stimulus, revision='a'):
    arrivals = ingress(stimulus)
    results = []
    stack = [{}]
    while stack:
        forced = stack.pop()
        path = Path(stimulus, arrivals, forced, revision).run()
        results.append(path)
        if len(results) > PATH_LIMIT:
            raise ModelError('more than %d timing resolutions; the stimulus has too many open edges' % PATH_LIMIT)
        prefix = dict(forced)
        for key, count, _description in path.seen:
            if key in forced:
                continue
            for option in range(1, count):
                branch = dict(prefix)
                branch[key] = option
                stack.append(branch)
            prefix[key] = 0
    return results


def merge_results(results):
    first = results[0]
    choices = []
    for path in results:
        for _key, _count, description in path.seen:
            if description not in choices:
                choices.append(description)
    masks = []
    for position, record in enumerate(first.masks):
        index, ports, symbol, slot = record
        reason = None
        for path in results[1:]:
            other = path.masks[position]
            if other[0] != index or other[2:] != record[2:]:
                raise ModelError('strobe %d releases a mask whose symbol depends on timing' % index)
            if other[1] != ports:
                ports = None
        if ports is None:
            reason = 'the mask depends on open timing: ' + '; '.join(choices)
        masks.append((index, ports, symbol, slot, reason))
    responses = []
    for path in results[1:]:
        if [response[:3] for response in path.responses] != [response[:3] for response in first.responses]:
            raise ModelError('the sequence of readback responses depends on timing: ' + '; '.join(choices))
    for position, record in enumerate(first.responses):
        tag, status, address, value, reason = record
        differs = False
        for path in results[1:]:
            other = path.responses[position]
            differs = differs or other[3] != value
            reason = reason or other[4]
        if differs and reason is None:
            reason = 'the value depends on open timing: ' + '; '.join(choices)
        if reason is not None:
            value = None
        responses.append((tag, status, address, value, reason))
    notes = []
    for path in results:
        for note in path.notes:
            if note not in notes:
                notes.append(note)
    return masks, responses, notes, choices


def expected_lines(stimulus_path, trace=False, revision='a'):
    stimulus = Stimulus(stimulus_path)
    results = explore(stimulus, revision)
    if trace:
        for line in results[0].trace:
            print(line, file=sys.stderr)
    masks, responses, notes, choices = merge_results(results)
    name = os.path.basename(stimulus_path)
    names = dict(REGISTER_NAMES)
    if revision == 'b':
        names[ADDRESS_RESERVED] = LATE_COUNTER
        lines = ['# generated by model/smc_model.py --revision b from %s (make cases)' % name]
    else:
        lines = ['# generated by model/smc_model.py from %s (make cases)' % name]
    lines.append('# %d timing resolution%s explored' % (len(results), '' if len(results) == 1 else 's'))
    for choice in choices:
        lines.append('# open: ' + choice)
    for note in notes:
        lines.append('# note: ' + note)
    for index, ports, symbol, slot, reason in masks:
        if reason:
            lines.append('# x: ' + reason)
        lines.append('K %d %s %d %d' % (index, 'x' if ports is None else '%08X' % ports, symbol, slot))
    for tag, status, address, value, reason in responses:
        if reason:
            lines.append('# x: %s (%s)' % (reason, names.get(address, 'address %04X' % address)))
        lines.append('D %02X %02X %04X %s' % (tag, status, address, 'x' if value is None else '%08X' % value))
    for figure, address in stimulus.figures:
        lines.append('F %s %s' % (figure, address))
    return lines


def main():
    parser = argparse.ArgumentParser(description='Reference model of the shutdown mask compiler.')
    parser.add_argument('stimulus', nargs='+')
    parser.add_argument('-o', '--output', help='output file (one stimulus) or folder')
    parser.add_argument('--trace', action='store_true', help='print strobes and section outcomes of one resolution')
    parser.add_argument('--revision', choices=('a', 'b'), default='a',
                        help='revision B merges rows of late sections ahead of the compile point')
    arguments = parser.parse_args()
    for stimulus_path in arguments.stimulus:
        base = os.path.splitext(os.path.basename(stimulus_path))[0] + '.exp'
        if arguments.output is None:
            output = os.path.join(os.path.dirname(stimulus_path), base)
        elif os.path.isdir(arguments.output):
            output = os.path.join(arguments.output, base)
        else:
            output = arguments.output
        try:
            lines = expected_lines(stimulus_path, arguments.trace, arguments.revision)
        except ModelError as error:
            print('smc_model: %s: %s' % (stimulus_path, error), file=sys.stderr)
            return 1
        with open(output, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
