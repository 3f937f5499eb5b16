#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import smc_model as model  # noqa: E402

from smc_model import SLOTS, MAC_PERIOD, section, extension6, extension12, extension_other  # noqa: E402

CTRL = model.ADDRESS_CTRL
STATUS = model.ADDRESS_STATUS
EAXC_ID = model.ADDRESS_EAXC_ID
PORT_MAP = model.ADDRESS_PORT_MAP
SEQ_GAPS = model.ADDRESS_SEQ_GAPS
COUNTER = model.COUNTER_ADDRESS
VALID = 1 << 16

DEFAULT_IDS = [0x1000 + entry for entry in range(8)]
DEFAULT_MAPS = [0xF << (4 * entry) for entry in range(8)]
ALL_COUNTERS = [COUNTER[name] for name in model.COUNTERS] + [model.ADDRESS_RESERVED]
ALL_SEQ_GAPS = [SEQ_GAPS + entry for entry in range(8)]

# margin between a section's arrival bound and any strobe
GUARD = 45


def ctrl(lead, enable):
    return (enable & 1) | ((lead - 1) << 1)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.items = []
        self.order = 0
        self.strobe_cycles = []
        self.sequence = {}
        self.tag = 0
        self.figures = []
        self.shapes = {}
        self.power_window = None

    def add(self, cycle, kind, data, comment=None):
        self.items.append((int(cycle), self.order, kind, data, comment))
        self.order += 1

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    # timing records

    def strobe(self, cycle, index, symbol, comment=None, fields=None):
        frame, subframe, slot = model.slot_fields(index) if fields is None else fields
        self.add(cycle, 'S', (frame, subframe, slot, symbol), comment)
        self.strobe_cycles.append(int(cycle))

    def tready(self, cycle, value, comment=None):
        self.add(cycle, 'T', value, comment)

    def core_reset(self, cycle, length, comment=None):
        self.add(cycle, 'C', length, comment)

    def mac_reset(self, cycle, length, comment=None):
        self.add(cycle, 'A', length, comment)

    def end(self, cycle):
        last = max((item[0] for item in self.items), default=0)
        self.add(max(int(cycle), last + 300), 'E', None)

    # messages

    def raw(self, cycle, message, keeps=None, comment=None):
        self.add(cycle, 'M', lambda: model.to_beats(message, keeps), comment)
        return self.shape(message, keeps)

    def shape(self, message, keeps):
        beats = model.to_beats(message, keeps)
        self.shapes[self.order - 1] = (len(beats), beats[-1][1])
        return len(beats)

    def cplane(self, cycle, eaxc, target, start_symbol, sections, comment=None, sequence=None, skip=0, keeps=None,
               **options):
        frame, subframe, slot_number = model.slot_fields(target)
        options.setdefault('frame', frame)
        options.setdefault('subframe', subframe)
        options.setdefault('slot', slot_number)

        def build():
            if sequence is None:
                number = (self.sequence.get(eaxc, 0) + skip) & 0xFF
            else:
                number = sequence & 0xFF
            self.sequence[eaxc] = (number + 1) & 0xFF
            message = model.cplane_message(eaxc, number, start_symbol=start_symbol, sections=sections, **options)
            return model.to_beats(message, keeps)

        probe = model.cplane_message(eaxc, 0, start_symbol=start_symbol, sections=sections, **options)
        self.add(cycle, 'M', build, comment)
        return self.shape(probe, keeps)

    def write(self, cycle, address, value, comment=None, tag=None, **options):
        tag = self.next_tag() if tag is None else tag
        return self.raw(cycle, model.config_message(address, model.WRITE, tag, value, **options), comment=comment)

    def read(self, cycle, address, comment=None, tag=None, **options):
        tag = self.next_tag() if tag is None else tag
        return self.raw(cycle, model.config_message(address, model.READ, tag, **options), comment=comment)

    def reads(self, cycle, addresses, comment=None):
        for number, address in enumerate(addresses):
            self.read(cycle, address, comment if number == 0 else None)

    def configure(self, cycle, lead, ids=DEFAULT_IDS, maps=DEFAULT_MAPS, enable=1, valid=None, comment=None,
                  control=True):
        valid = [1] * len(ids) if valid is None else valid
        for entry, identifier in enumerate(ids):
            self.write(cycle, EAXC_ID + entry, identifier | (VALID if valid[entry] else 0),
                       comment if entry == 0 else None)
        for entry, value in enumerate(maps):
            self.write(cycle, PORT_MAP + entry, value)
        if control:
            self.write(cycle, CTRL, ctrl(lead, enable))

    # placement

    def clear_of_strobes(self, cycle, length, guard=GUARD):
        cycle = int(cycle)
        while True:
            near = [strobe for strobe in self.strobe_cycles if cycle - guard <= strobe <= cycle + length + guard]
            if not near:
                return cycle
            cycle = max(near) + guard + 1

    def save(self, folder):
        lines = ['# generated by tests/cases/gen_cases.py (make cases), run %s' % self.name]
        for figure, address in self.figures:
            lines.append('# figure %s %s' % (figure, address))
        if self.power_window is not None:
            lines.append('# power_window %d' % self.power_window)
        for cycle, _order, kind, data, comment in sorted(self.items, key=lambda item: (item[0], item[1])):
            if comment:
                lines.append('# ' + comment)
            if kind == 'S':
                lines.append('S %d %d %d %d %d' % ((cycle,) + data))
            elif kind == 'M':
                beats = data()
                lines.append('M %d %d' % (cycle, len(beats)))
                for word, keep, last in beats:
                    lines.append('B %016X %02X %d' % (word, keep, last))
            elif kind in ('T', 'C', 'A'):
                lines.append('%s %d %d' % (kind, cycle, data))
            else:
                lines.append('E %d' % cycle)
        path = os.path.join(folder, self.name + '.stim')
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        return path


class Timeline:
    def __init__(self, case, cycle, slot, symbol, period=256, jitter=0):
        self.case = case
        self.cycle = cycle
        self.slot = slot % SLOTS
        self.symbol = symbol
        self.period = period
        self.jitter = jitter
        self.cycles = {}
        self.comment = None

    def emit(self, fields=None):
        self.case.strobe(self.cycle, self.slot, self.symbol, self.comment, fields)
        self.comment = None
        self.cycles[(self.slot, self.symbol)] = self.cycle
        self.cycle += self.period + (self.case.rng.randint(0, self.jitter) if self.jitter else 0)
        self.symbol += 1
        if self.symbol == 14:
            self.symbol = 0
            self.slot = (self.slot + 1) % SLOTS

    def run(self, count):
        for _ in range(count):
            self.emit()

    def run_to(self, slot, symbol):
        while (self.slot, self.symbol) != (slot % SLOTS, symbol):
            self.emit()

    def jump(self, slot, symbol, comment=None):
        self.slot = slot % SLOTS
        self.symbol = symbol
        self.comment = comment

    def stray(self, frame, subframe, slot, symbol, comment=None):
        self.jump(model.slot_index(frame, subframe, slot), symbol, comment)
        self.emit((frame, subframe, slot))

    def at(self, slot, symbol):
        return self.cycles[(slot % SLOTS, symbol)]


def message_time(beats):
    return (beats + 1) * MAC_PERIOD + model.LATENCY_MAX


# section shapes

def plain(start, count, symbols=14, **options):
    return section(start, count, symbols, **options)


def random_section(rng, symbols, section_type):
    start = rng.randrange(0, 273)
    count = rng.choice([0, rng.randint(1, 40), rng.randint(1, 255)])
    options = {'section_type': section_type, 'section_id': rng.randrange(4096), 'beam_id': rng.randrange(32768)}
    if rng.random() < 0.2:
        options['rb'] = 1
    roll = rng.random()
    if roll < 0.15:
        options['extensions'] = [extension6(rng.randint(1, 5), rng.randrange(1 << 28), rng.randrange(1 << 14))]
    elif roll < 0.3:
        pairs = [(rng.randrange(16), rng.randint(1, 30)) for _ in range(rng.randint(1, 4))]
        options['extensions'] = [extension12(rng.randrange(1 << 14), pairs)]
    elif roll < 0.35:
        options['extensions'] = [extension_other(rng.choice([1, 2, 11, 19]), rng.randint(1, 3)),
                                 extension6(rng.randint(1, 5), rng.randrange(1 << 28), 0x3FFF)]
    return section(start, count, symbols, **options)


def random_message(case, rng, cycle, slot, ids, comment=None):
    start = rng.randrange(14)
    symbols = rng.randint(1, min(4, 14 - start))
    section_type = 3 if rng.random() < 0.25 else 1
    count = 1 if rng.random() < 0.75 else 2
    sections = [random_section(rng, symbols, section_type) for _ in range(count)]
    return case.cplane(cycle, rng.choice(ids), slot, start, sections, comment, section_type=section_type)


class Window:
    def __init__(self, timeline, lead, restart_cycle, handed):
        self.timeline = timeline
        self.lead = lead
        self.restart_cycle = restart_cycle
        self.handed = handed

    def opens(self, slot):
        if (slot - self.handed) % SLOTS in (1, 2):
            return self.restart_cycle + model.CLEAR_END_MAX + GUARD
        return self.timeline.at(slot - 3, 13 - self.lead) + GUARD

    def closes(self, slot):
        return self.timeline.at(slot - 1, 12 - self.lead) - GUARD

    def fits(self, slot, cycle, beats, rows=14):
        try:
            return self.opens(slot) <= cycle and cycle + message_time(beats) + rows <= self.closes(slot)
        except KeyError:
            return False

    def open_slots(self, cycle, beats, rows=14):
        base = self.handed
        return [slot % SLOTS for slot in range(base + 1, base + 400) if self.fits(slot % SLOTS, cycle, beats, rows)]


class Sender:
    def __init__(self, case, cycle, spacing=6):
        self.case = case
        self.cycle = int(cycle)
        self.spacing = spacing

    def slot_for(self, beats, rows):
        length = message_time(beats) + rows + 8
        cycle = self.case.clear_of_strobes(self.cycle, length)
        self.cycle = int(cycle + beats * MAC_PERIOD + max(rows, 1) + self.spacing)
        return cycle

    def cplane(self, eaxc, target, start_symbol, sections, comment=None, **options):
        probe = model.cplane_message(eaxc, 0, 0, 0, 0, start_symbol, sections,
                                     **{key: value for key, value in options.items()
                                        if key not in ('sequence', 'skip', 'keeps', 'frame', 'subframe', 'slot')})
        beats = (len(probe) + 7) // 8
        rows = 14 * len(sections)
        cycle = self.slot_for(beats, rows)
        self.case.cplane(cycle, eaxc, target, start_symbol, sections, comment, **options)
        return cycle

    def raw(self, message, keeps=None, comment=None, rows=14):
        cycle = self.slot_for((len(message) + 7) // 8, rows)
        self.case.raw(cycle, message, keeps, comment)
        return cycle

    def write(self, address, value, comment=None, **options):
        cycle = self.slot_for(2, 0)
        self.case.write(cycle, address, value, comment, **options)
        return cycle

    def read(self, address, comment=None, **options):
        cycle = self.slot_for(2, 0)
        self.case.read(cycle, address, comment, **options)
        return cycle

    def reads(self, addresses, comment=None):
        for number, address in enumerate(addresses):
            self.read(address, comment if number == 0 else None)


def final_reads(case, cycle, end=True):
    sender = Sender(case, cycle, spacing=1)
    sender.reads([model.ADDRESS_ID, CTRL, STATUS] + ALL_COUNTERS + ALL_SEQ_GAPS,
                 'counters after a quiet gap')
    if end:
        case.end(sender.cycle + 300)
    return sender.cycle


def background(case, window, rng, slots, ids, per_slot=3, comment=None):
    for slot in slots:
        opens = window.opens(slot)
        closes = window.closes(slot)
        if closes - opens < 300:
            continue
        for number in range(per_slot):
            cycle = rng.randint(int(opens), int(closes) - 200)
            cycle = case.clear_of_strobes(cycle, 60)
            if not window.fits(slot, cycle, 5, 14):
                continue
            random_message(case, rng, cycle, slot, ids, comment if number == 0 else None)
            comment = None


# runs

def run_workload():
    case = Case('workload', 11)
    lead = 2
    maps = [0x3 << (4 * entry) for entry in range(8)]
    case.configure(40, lead, maps=maps, comment='configuration, L = 2, two ports for each eAxC')
    first = model.slot_index(100, 0, 0)
    timeline = Timeline(case, 320, first, 7)
    timeline.comment = 'restart at the first strobe with ENABLE set'
    timeline.run_to(first + 8, 0)
    case.figures.append(('merge_cycles', '004C'))
    for slot in range(first + 1, first + 9):
        if slot == first + 1:
            cycle = timeline.at(first, 8) + 200
            comment = 'eight 14-symbol sections for slot %d, back to back' % slot
        elif (slot - first) % 2:
            cycle = timeline.at(slot - 2, 12 - lead) + 12
            comment = 'eight sections for slot %d while the pass reads the other set, full' % slot
        else:
            cycle = timeline.at(slot - 1, 1) + 30
            comment = 'eight sections for slot %d, back to back' % slot
        for entry in range(8):
            start = (37 * entry + 11 * slot) % 200
            case.cplane(cycle, DEFAULT_IDS[entry], slot, 0, [plain(start, 0 if entry == 7 else 60 + 8 * entry)],
                        comment if entry == 0 else None)
    case.read(timeline.at(first + 4, 12) + 60, COUNTER['MERGE_CYCLES'], 'merge cycles after a hand-off')
    cycle = final_reads(case, timeline.cycle + 300, end=False)

    # sustained load
    # In the bench's workload run 2,632 to 2,660 rows merge in each 3,584-cycle slot between the hand-offs of slots
    # 2009 to 2015, one a cycle for 74% of the slot. The run ends at the last of these hand-offs, so that the power
    # window holds these slots and the final reads alone.
    last = first + 15
    timeline.run_to(last - 1, 13 - lead)
    sustained_load(case, timeline, lead, first + 9, last, cycle + 40)
    case.power_window = timeline.at(first + 8, 12 - lead)

    # MERGE_CYCLES is left out, so that its last read, which gives the figure, stays that of the eight-section slots
    sender = Sender(case, timeline.at(last - 1, 12 - lead) + 1, spacing=1)
    counters = [address for address in ALL_COUNTERS if address != COUNTER['MERGE_CYCLES']]
    sender.reads([model.ADDRESS_ID, CTRL, STATUS] + counters + ALL_SEQ_GAPS, 'counters after the sustained slots')
    case.end(sender.cycle + 300)
    return case


# cycles that the model allows for the words of a message once the FIFO holds a backlog
def model_cost(message):
    stub = model.Message(0, 0, model.to_beats(message), 0)
    return sum(cost for cost, _kind in model.word_costs(stub))


def sustained_sections(rng, count):
    section_type = 3 if rng.random() < 0.3 else 1
    offset = rng.randrange(273)
    sections = []
    for number in range(count):
        start = (offset + number * 273 // count) % 273
        size = rng.choice([0, 273 // count + rng.randint(0, 40), rng.randint(1, 255)])
        options = {'section_type': section_type, 'section_id': rng.randrange(4096), 'beam_id': rng.randrange(32768)}
        if rng.random() < 0.1:
            options['rb'] = 1
        sections.append(section(start, size, 14, **options))
    return sections, section_type


def sustained_load(case, timeline, lead, first, last, start):
    rng = case.rng
    eaxc = 0
    comment = 'sections for the open slots back to back, as many as the window takes, slots %d to %d' % (first, last)
    for slot in range(first, last + 1):
        begin = max(start, timeline.at(slot - 2, 12 - lead) + 1)
        handoff = timeline.at(slot - 1, 12 - lead)
        reopened = timeline.at(slot - 2, 12 - lead) + model.PASS_END_MAX + 10
        chain = begin + 4 * MAC_PERIOD + model.LATENCY_MAX
        cycle = begin
        joined = 0
        # The model bounds a queued section at its rows plus four cycles, and a section whose bound crosses the
        # hand-off is left open, so the sections of each slot stop about a quarter of a slot before it.
        while True:
            # a short last message fills the time left before the hand-off
            for count in (rng.choice([4, 8, 12]), 3, 2, 1):
                sections, section_type = sustained_sections(rng, count)
                cost = model_cost(model.cplane_message(0, 0, 0, 0, 0, 0, sections, section_type=section_type))
                if chain + cost + GUARD // 2 <= handoff:
                    break
            else:
                break

            # the next slot joins, eight messages at a time, once its set has reopened behind enough queued rows
            target = slot
            if slot < last and chain > reopened + 120:
                cycle = max(begin, reopened)
                target = slot + joined // 8 % 2
                joined += 1
            case.cplane(cycle, DEFAULT_IDS[eaxc], target, 0, sections, comment, section_type=section_type)
            comment = None
            chain += cost
            eaxc = (eaxc + 1) % 8
        case.reads(cycle, [COUNTER['ROW_UPDATES'], COUNTER['CONFLICT_PRBS']])


def run_idle():
    case = Case('idle', 12)
    lead = 3
    case.configure(40, lead, comment='configuration, L = 3')
    first = model.slot_index(17, 4, 1)
    timeline = Timeline(case, 300, first, 5)
    timeline.run_to(first + 4, 2)
    case.read(timeline.at(first + 4, 1) + 100, STATUS, 'running, no sections')
    timeline.run_to(first + 8, 0)
    final_reads(case, timeline.cycle + 300)
    return case


def run_interleave():
    case = Case('interleave', 13)
    rng = case.rng
    lead = 3
    case.configure(40, lead, comment='configuration, L = 3')
    first = model.slot_index(255, 8, 0)
    timeline = Timeline(case, 320, first, 5, period=256, jitter=24)
    timeline.comment = 'slot numbers wrap from 5119 to 0 during the run'
    timeline.run_to(first + 9, 0)
    window = Window(timeline, lead, 320, first)
    strobes = sorted(case.strobe_cycles)
    comment = 'random interleaving of sections for the two open slots'
    for here, following in zip(strobes, strobes[1:]):
        for _ in range(3):
            cycle = rng.randint(here + GUARD, following - 100)
            cycle = case.clear_of_strobes(cycle, 60)
            choices = window.open_slots(cycle, 5)
            if not choices:
                continue
            random_message(case, rng, cycle, rng.choice(choices), DEFAULT_IDS, comment)
            comment = None
    final_reads(case, timeline.cycle + 300)
    return case


def run_window():
    case = Case('window', 14)
    rng = case.rng
    lead = 2
    case.configure(40, lead, comment='configuration, L = 2')
    first = model.slot_index(42, 7, 0)
    timeline = Timeline(case, 320, first, 7)
    timeline.run_to(first + 8, 0)
    window = Window(timeline, lead, 320, first)
    background(case, window, rng, range(first + 1, first + 8), DEFAULT_IDS[:4], 3, 'background sections')

    # last beat before the hand-off with room for the ingress latency
    for slot, margin in ((first + 3, 20), (first + 4, 9), (first + 5, 1)):
        handoff = window.closes(slot) + GUARD
        beats = 3
        cycle = int(handoff - margin - (beats + 1) * MAC_PERIOD - model.LATENCY_MAX) - 1
        case.cplane(cycle, DEFAULT_IDS[4], slot, 0, [plain(0, 100)],
                    'arrives at least %d cycles before the hand-off of slot %d' % (margin, slot))
        case.cplane(handoff, DEFAULT_IDS[5], slot, 0, [plain(100, 100)], 'last beat after the hand-off, late')
        case.cplane(handoff + 60, DEFAULT_IDS[6], slot + 2, 0, [plain(0, 20)],
                    'slot two ahead before the pass has reopened its set, early')
        case.cplane(handoff + 120, DEFAULT_IDS[6], slot + 3, 0, [plain(0, 20)], 'slot three ahead, early')
        case.cplane(handoff + 150, DEFAULT_IDS[7], slot - 1, 5, [plain(0, 20, 2)], 'slot already on air, late')

    # eight 3-word messages whose last words arrive just before the hand-off
    slot = first + 6
    handoff = window.closes(slot) + GUARD
    cycle = int(handoff - 8 * 3 * MAC_PERIOD - 33)
    for entry in range(8):
        case.cplane(cycle, DEFAULT_IDS[entry], slot, entry, [plain(16 * entry, 16, 1)],
                    'eight short messages in the last 50 cycles before the hand-off' if entry == 0 else None)
    final_reads(case, timeline.cycle + 300)
    return case


def run_forward():
    case = Case('forward', 15)
    rng = case.rng
    lead = 1
    case.configure(40, lead, comment='configuration, L = 1')
    first = model.slot_index(3, 9, 1)
    timeline = Timeline(case, 320, first, 8)
    timeline.run_to(first + 7, 0)
    window = Window(timeline, lead, 320, first)
    background(case, window, rng, range(first + 1, first + 3), DEFAULT_IDS[:3], 2, 'background sections')
    ids = DEFAULT_IDS
    slot = first + 3
    following = first + 4

    # same row in both sets, back to back and one apart
    cycle = timeline.at(first + 2, 1) + 60
    case.cplane(cycle, ids[3], slot, 0, [plain(0, 100)], 'eAxC 3 symbol 13 in both sets on consecutive cycles')
    case.cplane(cycle, ids[3], following, 13, [plain(50, 100, 1)])
    case.cplane(cycle, ids[5], slot, 0, [plain(0, 50)], 'eAxC 5 symbols 12 and 13 in both sets, one cycle apart')
    case.cplane(cycle, ids[5], following, 12, [plain(0, 50, 2)])

    # same row in one set, back to back and one apart
    cycle = timeline.at(first + 2, 3) + 60
    case.cplane(cycle, ids[1], slot, 6, [plain(0, 100, 1), plain(50, 100, 1)],
                'eAxC 1 symbol 6 twice on consecutive cycles, 50 conflicts')
    case.cplane(cycle, ids[2], slot, 6, [plain(10, 20, 2), plain(20, 20, 1)],
                'eAxC 2 symbol 6 with one row between, 10 conflicts')
    case.cplane(cycle, ids[4], slot, 0, [plain(200, 0)], 'eAxC 4 symbol 13 across two messages, 10 conflicts')
    case.cplane(cycle, ids[4], slot, 13, [plain(250, 10, 1)])
    case.reads(cycle, [COUNTER[name] for name in ('CONFLICT_PRBS', 'ROW_UPDATES', 'SECTIONS_ACCEPTED')],
               'right behind the sections, after every row is merged')

    # three updates of one row, and rows alternating between the sets
    cycle = timeline.at(first + 2, 5) + 60
    case.cplane(cycle, ids[0], following, 0, [plain(100, 173)], 'backlog so that the next rows issue back to back')
    case.cplane(cycle, ids[6], following, 4, [plain(0, 10, 1), plain(5, 10, 1), plain(10, 10, 1)],
                'eAxC 6 symbol 4 three times in a row, 10 conflicts')
    case.cplane(cycle, ids[7], slot, 13, [plain(0, 10, 1)], 'eAxC 7 symbol 13 in set, other set, set again')
    case.cplane(cycle, ids[7], following, 13, [plain(0, 10, 1)])
    case.cplane(cycle, ids[7], slot, 13, [plain(5, 10, 1)])
    case.reads(cycle, [COUNTER['ROW_UPDATES'], COUNTER['CONFLICT_PRBS']])

    # reopened set: slot + 2 uses the set of slot, cleared by its pass
    after = timeline.at(slot - 1, 12 - lead) + 256 + 50
    case.cplane(after, ids[3], slot + 2, 13, [plain(0, 100, 1)], 'first section for the reopened set, no conflicts')
    case.cplane(after + 40, ids[1], slot + 2, 6, [plain(0, 100, 1)])

    group = timeline.at(following - 1, 10) + 60
    sender = Sender(case, group, spacing=1)
    sender.reads([COUNTER[name] for name in ('SECTIONS_ACCEPTED', 'SECTIONS_EARLY', 'CONFLICT_PRBS',
                                              'ROW_UPDATES')], 'counts before the probe')

    # arrives while the pass of the following slot may still run
    handoff = timeline.at(following - 1, 12 - lead)
    case.cplane(handoff + 232, ids[6], following + 2, 4, [plain(100, 10, 1)],
                'probe: the pass may or may not have reopened the set, so accepted or early')
    case.cplane(timeline.at(following, 1) + 60, ids[6], following + 2, 4, [plain(0, 10, 1)],
                'same row, certain, no overlap with the probe')
    final_reads(case, timeline.cycle + 300)
    return case


def run_restart():
    case = Case('restart', 16)
    rng = case.rng
    case.configure(40, 1, comment='configuration, L = 1')
    first = model.slot_index(7, 3, 1)
    timeline = Timeline(case, 320, first, 8)
    timeline.run_to(first + 3, 6)
    window = Window(timeline, 1, 320, first)
    background(case, window, rng, range(first + 1, first + 4), DEFAULT_IDS[:4], 3, 'background sections')

    # writes while enabled
    sender = Sender(case, timeline.at(first + 3, 2) + 60, spacing=1)
    sender.write(CTRL, ctrl(3, 1), 'LEAD change while enabled, refused')
    sender.write(PORT_MAP + 0, 0x0000FFFF, 'PORT_MAP change while enabled, refused')
    sender.write(PORT_MAP + 1, DEFAULT_MAPS[1], 'same PORT_MAP value while enabled, not refused')
    sender.reads([CTRL, PORT_MAP + 0, PORT_MAP + 1, COUNTER['CFG_REFUSED']])
    sender = Sender(case, timeline.at(first + 3, 4) + 60, spacing=1)
    sender.write(CTRL, ctrl(2, 0), 'one write clears ENABLE and changes LEAD, LEAD refused')
    sender.reads([STATUS, CTRL, COUNTER['CFG_REFUSED']])
    sender = Sender(case, timeline.at(first + 3, 5) + 60, spacing=1)
    sender.write(CTRL, ctrl(2, 0), 'LEAD change while disabled')
    sender.write(PORT_MAP + 0, 0x0F00000F)
    sender.reads([CTRL, PORT_MAP + 0])

    # strobe numbers jump while disabled, not counted
    timeline.run_to(first + 3, 6)
    timeline.jump(first + 3, 7, 'number jump while disabled')
    timeline.run(1)
    sender = Sender(case, timeline.at(first + 3, 7) + 60, spacing=1)
    sender.write(CTRL, ctrl(2, 1), 'enable with L = 2, restart at the next strobe')
    timeline.run_to(first + 6, 7)
    window = Window(timeline, 2, timeline.at(first + 3, 8), first + 3)
    background(case, window, rng, range(first + 4, first + 7), DEFAULT_IDS[:4], 3, 'sections after the restart')
    case.reads(timeline.at(first + 3, 11) + 60, [STATUS, COUNTER['STROBE_JUMPS']], 'running again, clear done')

    # sections for the next two slots, then a jump: those slots stay all ones
    sender = Sender(case, timeline.at(first + 6, 1) + 60)
    sender.cplane(DEFAULT_IDS[4], first + 7, 0, [plain(0, 0)], 'sections for the next two slots before the jump')
    sender.cplane(DEFAULT_IDS[5], first + 7, 3, [plain(10, 20, 4)])
    sender.cplane(DEFAULT_IDS[6], first + 8, 0, [plain(0, 0)])
    sender.cplane(DEFAULT_IDS[7], first + 8, 9, [plain(0, 5, 5)])
    timeline.jump(first + 6, 8, 'symbol 7 skipped while running: a jump and a restart')
    timeline.run_to(first + 9, 4)
    window = Window(timeline, 2, timeline.at(first + 6, 8), first + 6)
    background(case, window, rng, range(first + 7, first + 10), DEFAULT_IDS[:6], 3, 'sections after the jump')
    sender = Sender(case, timeline.at(first + 7, 2) + 60)
    sender.cplane(DEFAULT_IDS[4], first + 9, 0, [plain(0, 0)], 'first live slot after the jump')
    sender.cplane(DEFAULT_IDS[6], first + 8, 0, [plain(0, 0)])

    # jump to another frame while running
    other = first + 1000
    timeline.jump(other, 5, 'frame number jump while running')
    timeline.run_to(other + 1, 8)
    restart = timeline.at(other, 5)
    sender = Sender(case, timeline.at(other, 7) + 60)
    sender.cplane(DEFAULT_IDS[0], first + 10, 0, [plain(0, 10)], 'old slot numbers, late after the jump')
    sender.cplane(DEFAULT_IDS[1], other + 2, 0, [plain(0, 10)], 'two ahead, set opened by the restart clear')
    sender.cplane(DEFAULT_IDS[2], other + 3, 0, [plain(0, 10)], 'three ahead, early')
    sender.reads([STATUS, COUNTER['STROBE_JUMPS']])
    assert restart + model.CLEAR_END_MAX < timeline.at(other, 7)

    # strobes with fields out of range
    # Each one is a jump and restarts the block at the slot index of its fields, so the valid strobe after it is
    # a successor. The fields sweep subframe + slot / 2 from 10 to 46.
    timeline.run_to(other + 2, 2)
    symbols = [3, 5, 11, 13, 0, 7, 2, 6, 4, 12, 1, 10, 8]
    for number, total in enumerate(range(10, 47)):
        subframe = max(total - 31, min(total - 1, [15, 12, 10, 4, 0, 9, 13][number % 7]))
        slot = 2 * (total - subframe) + number % 2
        frame = 255 if number % 9 == 4 else (37 * number + 11) % 256
        symbol = symbols[number % len(symbols)]
        timeline.stray(frame, subframe, slot, symbol, 'subframe %d slot %d, a jump and a restart at slot %d symbol %d'
                       % (subframe, slot, model.slot_index(frame, subframe, slot), symbol))
        timeline.run(1)
        if number % 6 == 5:
            sender = Sender(case, case.strobe_cycles[-1] + 60, spacing=1)
            sender.read(COUNTER['STROBE_JUMPS'], 'the strobes after them follow their slot indices')
    timeline.cycle += 200
    timeline.stray(70, 4, 1, 15, 'symbol 15, a jump and a restart after which the next strobe is a jump again')
    timeline.cycle += 400
    timeline.jump(other + 30, 3)
    timeline.run(2)
    timeline.stray(71, 8, 0, 14, 'symbol 14, the same')
    timeline.cycle += 400
    timeline.jump(other + 40, 5, 'restart at the next strobe, the last before the live slots')
    restart = timeline.cycle
    timeline.run_to(other + 46, 0)
    sender = Sender(case, timeline.at(other + 40, 7) + 60, spacing=1)
    sender.reads([STATUS, COUNTER['STROBE_JUMPS'], COUNTER['SECTIONS_STOPPED']])
    window = Window(timeline, 2, restart, other + 40)
    background(case, window, rng, range(other + 41, other + 46), DEFAULT_IDS, 3, 'sections after the last restart')
    sender = Sender(case, timeline.at(other + 41, 2) + 60)
    sender.cplane(DEFAULT_IDS[0], other + 43, 0, [plain(0, 0)], 'first live slot after it')
    sender.cplane(DEFAULT_IDS[3], other + 43, 12, [plain(0, 0, 2)])
    sender.cplane(DEFAULT_IDS[5], other + 44, 0, [plain(0, 0, 1)])
    final_reads(case, timeline.cycle + 300)
    return case


def run_resets():
    case = Case('resets', 17)
    rng = case.rng
    lead = 2
    case.configure(40, lead, comment='configuration, L = 2')
    first = model.slot_index(200, 2, 0)
    timeline = Timeline(case, 320, first, 7)
    timeline.run_to(first + 9, 0)
    window = Window(timeline, lead, 320, first)
    background(case, window, rng, range(first + 1, first + 5), DEFAULT_IDS[:2], 3, 'background sections')
    ids = DEFAULT_IDS

    # mac reset: messages queued behind a backlog survive, the open message is dropped and counted
    slot = first + 4
    start = timeline.at(first + 2, 2) + 40
    beats = 0
    for entry in range(8):
        beats += case.cplane(start, ids[entry], slot, 0, [plain(30 * entry, 30)],
                             'backlog of 112 rows, then queued messages' if entry == 0 else None)
    beats += case.read(start, COUNTER['MSG_MALFORMED'])
    beats += case.raw(start, model.ecpri_message(0, bytes(12)), comment='another eCPRI type, queued')
    beats += case.cplane(start, ids[2], slot, 3, [plain(0, 10, 2)])
    reset = int(start + MAC_PERIOD * (beats + 1.9))
    case.cplane(start, ids[3], slot, 0, [plain(0, 1)], 'three beats, cut after two by the MAC reset')
    case.mac_reset(reset, 16, 'MAC reset in mid-message')
    case.read(reset + 12, model.ADDRESS_ID, 'waits through the reset, taken in the first cycle tready is high')
    case.cplane(reset + 12, ids[3], slot, 0, [plain(0, 1)])
    case.reads(timeline.at(first + 3, 0) + 60, [COUNTER[name] for name in (
        'MSG_MALFORMED', 'MSG_OTHER', 'SECTIONS_ACCEPTED', 'ROW_UPDATES')] + [SEQ_GAPS + 3], 'after the MAC reset')

    # core reset: the interrupted message is discarded, queued messages are lost
    start = timeline.at(first + 4, 3) + 40
    beats = 0
    for entry in range(4):
        beats += case.cplane(start, ids[entry], first + 6, 0, [plain(0, 20)],
                             'queued messages, lost in the flush' if entry == 0 else None)
    beats += case.raw(start, model.ecpri_message(0, bytes(12)))
    interrupted = [section(0, 12, 2, section_id=0x104), section(20, 12, 2, section_id=0x105)]
    case.cplane(start, ids[2], first + 6, 4, interrupted,
                'its sections read as a type 64 header if the rest were parsed as a new message')
    reset = int(start + MAC_PERIOD * (beats + 2) + 3)
    case.core_reset(reset, 16, 'core reset after two beats, the source keeps sending')
    case.configure(reset + 12, lead, control=False, comment='offered during the flush, taken when tready rises')
    case.write(timeline.at(first + 4, 5) + 60, CTRL, ctrl(lead, 1), 'enable, restart at the next strobe')
    restart = timeline.at(first + 4, 6)
    window = Window(timeline, lead, restart, first + 4)
    background(case, window, rng, range(first + 5, first + 9), DEFAULT_IDS[:6], 3, 'sections after the core reset')
    final = timeline.at(first + 8, 5) + 60
    sender = Sender(case, final, spacing=1)
    sender.reads([model.ADDRESS_ID, CTRL, STATUS] + ALL_COUNTERS + ALL_SEQ_GAPS, 'counters after the core reset')

    # a longer interrupted message, so that its tail certainly follows the flush
    start = timeline.at(first + 8, 7) + 40
    tail = [section(0, 12, 1, section_id=0x104) for _ in range(8)]
    case.cplane(start, ids[2], first + 9, 0, tail, 'ten beats, core reset after two')
    case.core_reset(int(start + 3 * MAC_PERIOD + 1), 16)
    case.reads(timeline.at(first + 8, 8) + 60, [COUNTER['MSG_OTHER'], COUNTER['MSG_MALFORMED'], CTRL,
                                                  EAXC_ID + 2], 'nothing parsed from the discarded tail')

    # both resets: the message in progress is dropped without an abort word
    start = timeline.at(first + 8, 10) + 40
    case.cplane(start, ids[1], first + 9, 0, [plain(0, 10, 1) for _ in range(4)], 'both resets in mid-message')
    case.core_reset(start + 4, 48)
    case.mac_reset(start + 5, 16)
    case.reads(start + 120, [COUNTER['MSG_MALFORMED'], COUNTER['MSG_OTHER'], model.ADDRESS_ID])
    case.end(timeline.cycle + 400)
    return case


def raw_extension(extension_type, extension_length, body=b''):
    size = max(4, 4 * extension_length)
    return (bytes([extension_type, extension_length]) + body + bytes(size))[:size]


def run_formats():
    case = Case('formats', 18)
    lead = 3
    ids = [0x2000 + entry for entry in range(6)] + [0x2006, 0x2006]
    unknown = 0x7FFF
    case.configure(40, lead, ids=ids, comment='configuration, L = 3, entries 6 and 7 hold the same ID')
    first = model.slot_index(64, 5, 1)
    timeline = Timeline(case, 320, first, 6)
    timeline.run_to(first + 8, 0)

    # section formats and their PRB sets, checked through conflicts
    slot = first + 3
    sender = Sender(case, timeline.at(first + 1, 10) + 60)
    sender.cplane(ids[0], slot, 2, [plain(10, 20, 3)], 'type 1 sections and PRB rules')
    sender.cplane(ids[0], slot, 2, [plain(20, 20, 3)])
    sender.cplane(ids[1], slot, 0, [section(0, 100, 14, section_type=3, frequency_offset=0x123456),
                                    section(50, 11, 14, section_type=3, frequency_offset=0xFEDCBA)],
                  'type 3, 154 conflicts', section_type=3, time_offset=0x1234, cp_length=0x0120)
    sender.cplane(ids[2], slot, 0, [section(8, 64, 14, extensions=[extension6(3, 0xA5, 0x00FF)])],
                  'extension 6, groups of 3 PRBs, symbols 0 to 7')
    sender.cplane(ids[2], slot, 0, [plain(0, 30, 1)])
    sender.cplane(ids[2], slot, 10, [section(100, 0, 2, extensions=[extension6(7, (1 << 27) | (1 << 5) | 1, 0x3FFF)])],
                  'extension 6, groups of 16 PRBs, group 27 beyond the carrier')
    sender.cplane(ids[2], slot, 10, [plain(110, 80, 1)])
    sender.cplane(ids[2], slot, 12, [section(0, 0, 1, extensions=[extension6(1, 0x0FFFFFFF, 0x3FFF)])],
                  'extension 6, single PRB groups, nothing beyond group 27')
    sender.cplane(ids[2], slot, 12, [plain(20, 40, 1)])
    sender.cplane(ids[2], slot, 13, [section(1, 20, 1, extensions=[extension6(2, 0b101, 0x3FFF)]),
                                     section(0, 40, 1, extensions=[extension6(6, 0b10, 0x3FFF)])],
                  'extension 6, groups of 2 and 8 PRBs')
    sender.cplane(ids[2], slot, 13, [plain(0, 10, 1)])
    sender.cplane(ids[3], slot, 1, [section(7, 0, 1, extensions=[extension6(4, 0b1001011, 0x3FFF)]),
                                    section(100, 90, 1, extensions=[extension6(5, 0b10110, 0x3FFF)])],
                  'extension 6, groups of 4 and 6 PRBs')
    sender.cplane(ids[3], slot, 1, [plain(0, 200, 1)])
    sender.cplane(ids[3], slot, 4, [section(100, 10, 6, extensions=[extension12(0x0150, [(5, 10), (0, 3), (20, 0)])])],
                  'extension 12 with three pairs and padding, symbols 4, 6 and 8')
    sender.cplane(ids[3], slot, 6, [plain(105, 21, 1)])
    sender.cplane(ids[4], slot, 10, [section(1, 9, 4, rb=1, extensions=[extension12(0x3C00, [(2, 6)])])],
                  'every other PRB across both ranges')
    sender.cplane(ids[4], slot, 11, [plain(0, 20, 1)])
    sender.cplane(ids[5], slot, 13, [section(250, 0, 1, extensions=[extension12(0x3FFF, [(0, 5)])])],
                  'numPrbc 0, and a range that starts beyond PRB 272')
    sender.cplane(ids[5], slot, 13, [plain(260, 0, 1)])
    sender.cplane(ids[6], slot, 7, [section(0, 50, 2, extensions=[extension_other(11, 2), extension6(5, 0x3, 0x3FFF)])],
                  'another extension type is skipped, ID held by entries 6 and 7 goes to entry 6')
    sender.cplane(ids[6], slot, 7, [plain(30, 10, 1)])
    sender.cplane(ids[5], slot, 0, [section(0, 50, 1, extensions=[extension6(1, 0, 0x3FFF)])],
                  'a row of zeros is written and counted, but inactive')
    sender.cplane(ids[0], slot, 0, [section(0, 10, 3, extensions=[extension12(0, [(0, 1)])])],
                  'symbolMask 0 writes no row')
    sender.cplane(ids[0], slot, 9, [plain(272, 5, 1, rb=1), plain(272, 0, 1)], 'startPrbc 272')
    cycle = sender.cplane(ids[1], slot + 1, 0, [section(0, 100, 14, section_type=3)], 'same rows in the next slot',
                          section_type=3)
    case.reads(cycle, [COUNTER[name] for name in ('CONFLICT_PRBS', 'ROW_UPDATES', 'SECTIONS_ACCEPTED')],
               'right behind the sections, after every row is merged')

    # sequence check and eAxC table
    slot = first + 5
    sender = Sender(case, timeline.at(first + 3, 0) + 60)
    sender.cplane(ids[1], slot, 0, [plain(0, 10, 1)], 'sequence gap of 3', skip=3)
    sender.cplane(ids[2], slot, 0, [plain(0, 10, 1)], 'repeated sequence ID', skip=-1)
    sender.cplane(ids[3], slot, 0, [plain(0, 10, 1)], 'jump to 255, then wrap to 0', sequence=255)
    sender.cplane(ids[3], slot, 1, [plain(0, 10, 1)])
    sender.write(EAXC_ID + 4, VALID | ids[4], 'rewriting an entry resets its reference')
    sender.cplane(ids[4], slot, 0, [plain(0, 10, 1)], skip=10)
    sender.write(EAXC_ID + 6, ids[6], 'entry 6 invalid, so its ID now finds entry 7')
    sender.cplane(ids[6], slot, 3, [plain(0, 10, 1)], skip=5)
    sender.cplane(ids[6], slot, 4, [plain(0, 10, 1)], skip=2)
    sender.write(EAXC_ID + 6, VALID | ids[6])
    sender.write(EAXC_ID + 7, VALID | 0x2007)
    sender.cplane(ids[6], slot, 5, [plain(0, 10, 1)], skip=7)
    sender.cplane(0x2007, slot, 6, [plain(0, 10, 1)])
    sender.cplane(unknown, slot, 0, [plain(0, 10, 1)], 'unknown eAxC')
    sender.cplane(ids[1], slot, 2, [plain(0, 10, 1)], 'uplink, its sequence gap still counted', direction=0, skip=2)
    for section_type in (0, 5, 6):
        sender.cplane(ids[2], slot, 2, [plain(0, 10, 1)], 'section type %d' % section_type,
                      section_type=section_type)
    for message_type in (0, 5, 255):
        sender.raw(model.ecpri_message(message_type, bytes(12)), comment='eCPRI message type %d' % message_type)

    # precedence between the classes
    sender.raw(model.ecpri_message(0, bytes(12), revision=2), comment='revision 2 and type 0, malformed')
    sender.cplane(unknown, slot, 0, [plain(0, 10, 1)], 'C bit and unknown eAxC, malformed', concatenation=1)
    sender.raw(model.ecpri_message(5, bytes(12), payload_size=40), comment='type 5 and wrong size, other')
    sender.cplane(unknown, slot, 0, [plain(0, 10, 1)], 'unknown eAxC and uplink, unknown', direction=0)
    sender.cplane(unknown, slot, 15, [plain(0, 10, 1)], 'unknown eAxC and startSymbolId 15, unknown')
    sender.cplane(ids[3], slot, 14, [plain(0, 10, 1)], 'uplink and startSymbolId 14, other', direction=0)
    sender.cplane(ids[3], slot, 0, [plain(0, 10, 1)], 'section type 7 and no sections, other', section_type=7,
                  number_of_sections=0)
    sender.cplane(ids[3], slot, 0, [plain(0, 10, 1)], 'subframeId 10, malformed', subframe=10)

    # malformed messages, with the sections before each fault kept
    slot = first + 6
    good = plain(0, 8, 1)
    sender = Sender(case, timeline.at(first + 4, 0) + 60)
    sender.cplane(ids[0], slot, 14, [plain(0, 10, 0)], 'startSymbolId 14')
    sender.cplane(ids[0], slot, 0, [good], 'slotId 2', slot=2)
    sender.cplane(ids[0], slot, 0, [good], 'numberOfSections 0', number_of_sections=0)
    sender.cplane(ids[1], slot, 1, [good, plain(20, 8, 1), bytes(4)], 'three sections announced, two and a half sent',
                  number_of_sections=3)
    sender.cplane(ids[1], slot, 2, [good, plain(273, 8, 1)], 'startPrbc 273 in the second section')
    sender.cplane(ids[1], slot, 3, [good, plain(10, 8, 0)], 'numSymbol 0 in the second section')
    sender.cplane(ids[1], slot, 10, [plain(0, 8, 5)], 'symbols 10 to 14')
    sender.cplane(ids[2], slot, 0, [good, section(20, 8, 1, extensions=[raw_extension(6, 0, bytes(6))])],
                  'extLen 0 in the second section')
    faults = [
        ('extension 6 with extLen 3', [raw_extension(6, 3, bytes([0x30, 0, 0, 1, 0x3F, 0xFF]))]),
        ('rbgSize code 0', [extension6(0, 1, 0x3FFF)]),
        ('extension 12 with extLen 1', [raw_extension(12, 1, bytes([0x3F, 0xFF]))]),
        ('extension 12 with extLen 4', [extension12(0x3FFF, [(0, 1)], extension_length=4)]),
        ('extensions 6 and 12 together', [extension6(1, 1, 0x3FFF), extension12(0x3FFF, [(0, 1)])]),
        ('extension 6 twice', [extension6(1, 1, 0x3FFF), extension6(1, 2, 0x3FFF)]),
        ('extension 12 twice', [extension12(0x3FFF, [(0, 1)]), extension12(0x3FFF, [(1, 1)])]),
    ]
    for symbol, (text, extensions) in enumerate(faults):
        sender.cplane(ids[2 + symbol % 4], slot, 4 + symbol, [good, section(30, 8, 1, extensions=extensions)], text)
    sender.cplane(ids[3], slot, 5, [good, section(40, 8, 1, extensions=[extension6(1, 1, 0x3FFF)])],
                  'tkeep 0F on the fourth of five beats', keeps={3: 0x0F})
    sender.cplane(0x2007, slot, 11, [good, plain(20, 8, 1), plain(40, 8, 1)],
                  'tkeep 00 on the second of five beats, so no section arrives', keeps={1: 0x00})
    sender.cplane(0x2007, slot, 12, [good, section(20, 8, 1, extensions=[extension6(1, 1, 0x3FFF)]), plain(60, 8, 1),
                                     plain(80, 8, 1)],
                  'tkeep 7F on the fourth of seven beats, so only the first section arrives', keeps={3: 0x7F})
    sender.cplane(ids[4], slot, 6, [good, bytes(4)], 'message ends inside the second section')
    sender.cplane(ids[4], slot, 7, [section(0, 8, 1, ef=1), bytes([6, 2, 0, 0])], 'message ends inside an extension')
    sender.cplane(ids[5], slot, 8, [good, bytes(4)], 'payload size too large, and a section cut short',
                  number_of_sections=2, payload_size=100)
    sender.cplane(unknown, slot, 0, [good], 'revision 0 with an unknown eAxC', revision=0)
    for tag, opcode, options, text in (
            (0xA0, 0, {}, 'opcode 0'),
            (0xA1, 3, {}, 'opcode 3'),
            (0xA2, model.READ, {'length': 20}, 'configuration of 20 bytes'),
            (0xA3, model.READ, {'length': 12}, 'configuration of 12 bytes'),
            (0xA4, model.READ, {'payload_size': 16}, 'payload size 16 in 16 bytes'),
            (0xA5, model.READ, {'revision': 2}, 'configuration with revision 2'),
            (0xA6, model.WRITE, {'length': 20}, 'write of 20 bytes must not take effect')):
        sender.raw(model.config_message(EAXC_ID + 5, opcode, tag, 0, **options), comment=text, rows=0)
    sender.raw(model.config_message(EAXC_ID + 5, model.WRITE, 0xA7, 0), keeps={1: 0x3F},
               comment='tkeep 3F on the last beat of a write', rows=0)
    sender.read(EAXC_ID + 5, 'entry 5 unchanged')
    sender.cplane(ids[5], slot, 9, [good], 'entry 5 still known')

    # extension 12: a padding pair ends the list, in each pair position, with the pairs in both halves of a word
    slot = first + 7
    table = ids[:7] + [0x2007]
    sender = Sender(case, timeline.at(first + 5, 1) + 60)
    pairs = [(1, 3), (2, 4), (0, 2), (5, 6)]
    row = 0
    comment = 'extension 12 with a padding pair and ignored pairs after it, then every PRB of the row'
    for section_type in (1, 3):
        for shift in (0, 1):
            for length, padding in ((2, 0), (2, 1), (3, 0), (3, 1), (3, 2), (3, 3)):
                entry, symbol = row % 4, 4 + row // 4
                gap = 7 * ((row + row // 6) % 2)
                listed = [pair if k != padding else (gap, 0) for k, pair in enumerate(pairs[:2 * length - 2])]
                extensions = [extension_other(11, 1)] * shift
                extensions.append(extension12(1 << symbol, listed, extension_length=length))
                offset = (16 if section_type == 1 else 20) + (8 if section_type == 1 else 12) + 4 * shift
                assert offset % 8 == 4 * shift
                start = 20 + 7 * row
                sender.cplane(table[entry], slot, symbol, [section(start, 5, 1, section_type=section_type,
                                                                   extensions=extensions)],
                              comment, section_type=section_type)
                cycle = sender.cplane(table[entry], slot, symbol, [plain(0, 0, 1)])
                comment = None
                row += 1
            case.reads(cycle, [COUNTER['CONFLICT_PRBS'], COUNTER['ROW_UPDATES']])

    sender = Sender(case, timeline.at(first + 6, 2) + 60, spacing=1)
    sender.reads([COUNTER[name] for name in model.COUNTERS if name != 'MERGE_CYCLES'] + ALL_SEQ_GAPS,
                 'counters before the messages whose last section meets the fault')

    # a fault found in the word that ends a section: that section may or may not arrive
    slot = first + 3
    sender = Sender(case, timeline.at(first + 6, 5) + 60)
    sender.cplane(ids[0], slot, 0, [good, plain(10, 8, 1)], 'one section announced, two sent',
                  number_of_sections=1)
    sender.cplane(ids[0], slot, 0, [good, plain(10, 8, 1)], 'payload size too large', payload_size=60)
    sender.cplane(ids[0], slot, 0, [good, plain(10, 8, 1)], 'tkeep 3F on the last beat', keeps={3: 0x3F})
    sender.cplane(ids[0], slot, 0, [good, plain(10, 8, 1)], 'three sections announced, two sent',
                  number_of_sections=3)
    sender.reads([COUNTER['SECTIONS_LATE'], COUNTER['MSG_MALFORMED'], SEQ_GAPS + 0])
    case.end(sender.cycle + 400)
    return case


def run_config():
    case = Case('config', 19)
    lead = 4
    unmapped = [0x0003, 0x000F, 0x0008, 0x0018, 0x001F, 0x0028, 0x0030, 0x003F, 0x004F, 0x0058, 0x0060,
                0x0110, 0x1010, 0x1020, 0x1040, 0x8001, 0xFFFF]
    registers = ([model.ADDRESS_ID, CTRL, STATUS] + [EAXC_ID + entry for entry in range(8)] +
                 [PORT_MAP + entry for entry in range(8)] + ALL_COUNTERS + ALL_SEQ_GAPS)
    sender = Sender(case, 450, spacing=1)
    sender.reads(registers + unmapped, 'reset values, and addresses that map to no register')

    identifiers = [0xA5A5 ^ (0x1111 * entry) for entry in range(8)]
    patterns = [0xFFFFFFFF, 0x80000001, 0x5A5A5A5A, 0x00000000, 0x12345678, 0xA5A5A5A5, 0x0000FFFF, 0xFFFF0000]
    for entry in range(8):
        sender.write(EAXC_ID + entry, (VALID if entry % 3 else 0) | identifiers[entry],
                     'every writable register' if entry == 0 else None, upper=0xDEADBEEF)
    for entry in range(8):
        sender.write(PORT_MAP + entry, patterns[entry], upper=0xFFFFFFFF)
    sender.write(CTRL, ctrl(lead, 0))
    for address in [model.ADDRESS_ID, STATUS] + ALL_COUNTERS + ALL_SEQ_GAPS + unmapped[:6]:
        sender.write(address, 0xFFFFFFFF, 'writes to read-only and unmapped addresses' if address == 0 else None)
    sender.reads(registers + unmapped[:6])

    # malformed accesses
    sender.raw(model.config_message(EAXC_ID + 1, 0, 0xB0, 0), comment='opcode 0', rows=0)
    sender.raw(model.config_message(EAXC_ID + 1, 3, 0xB1, 0), comment='opcode 3', rows=0)
    sender.raw(model.config_message(EAXC_ID + 1, model.WRITE, 0xB2, 0, length=20), comment='20 bytes', rows=0)
    sender.raw(model.config_message(EAXC_ID + 1, model.WRITE, 0xB3, 0, length=12), comment='12 bytes', rows=0)
    sender.raw(model.config_message(EAXC_ID + 1, model.WRITE, 0xB4, 0, payload_size=8), comment='payload size 8',
               rows=0)
    sender.raw(model.config_message(model.ADDRESS_ID, model.READ, 0xB5, 0, payload_size=20),
               comment='read with payload size 20', rows=0)
    sender.raw(model.config_message(model.ADDRESS_ID, model.READ, 0xB6, 0), keeps={1: 0xF0},
               comment='read with tkeep F0 on the last beat', rows=0)
    sender.reads([EAXC_ID + 1, COUNTER['MSG_MALFORMED']])

    # writes while enabled
    sender.write(CTRL, ctrl(lead, 1), 'enable')
    timeline = Timeline(case, sender.cycle + 200, model.slot_index(128, 0, 0), 0)
    timeline.run(24)
    sender = Sender(case, timeline.at(model.slot_index(128, 0, 0), 3) + 60, spacing=1)
    sender.write(PORT_MAP + 3, 0x00000001, 'PORT_MAP change while enabled, refused')
    sender.write(PORT_MAP + 2, patterns[2], 'same PORT_MAP value, not refused')
    sender.write(CTRL, ctrl(1, 1), 'LEAD change while enabled, refused')
    sender.write(CTRL, ctrl(lead, 1), 'same LEAD, not refused')
    sender.write(EAXC_ID + 2, VALID | 0x0BAD, 'EAXC_ID can change at any time')
    sender.reads([CTRL, PORT_MAP + 3, PORT_MAP + 2, EAXC_ID + 2, COUNTER['CFG_REFUSED'], STATUS])
    sender = Sender(case, timeline.at(model.slot_index(128, 0, 0), 7) + 60, spacing=1)
    sender.write(CTRL, ctrl(2, 0), 'clears ENABLE and changes LEAD, LEAD refused')
    sender.write(CTRL, ctrl(2, 0), 'LEAD change while disabled')
    sender.write(PORT_MAP + 3, 0x00000001)
    sender.reads([CTRL, PORT_MAP + 3, COUNTER['CFG_REFUSED'], STATUS])

    # status back-pressure and response FIFO overflow
    start = timeline.cycle + 100
    case.tready(start, 0, 'sts_tready low: four responses wait')
    sender = Sender(case, start + 20, spacing=1)
    sender.reads([model.ADDRESS_ID, CTRL, PORT_MAP + 0, PORT_MAP + 7])
    case.tready(sender.cycle + 100, 1)
    start = sender.cycle + 300
    case.tready(start, 0, 'sts_tready low across ten reads: the FIFO and skid buffer fill, the rest are dropped')
    sender = Sender(case, start + 20, spacing=1)
    sender.reads([PORT_MAP + entry for entry in range(7)] + [COUNTER['READ_DROPPED'], EAXC_ID + 0, EAXC_ID + 1])
    case.tready(sender.cycle + 100, 1)
    sender = Sender(case, sender.cycle + 300, spacing=1)
    sender.reads([COUNTER['READ_DROPPED'], COUNTER['MSG_MALFORMED'], COUNTER['CFG_REFUSED'], model.ADDRESS_RESERVED])
    case.end(sender.cycle + 300)
    return case


def run_lead():
    case = Case('lead', 20)
    first = model.slot_index(77, 1, 0)
    maps = [[0xF << (4 * entry) for entry in range(8)],
            [0x00000003 << (4 * entry) | 0x80000000 >> entry for entry in range(8)]]
    maps[0][7] = 0x0000000F
    maps[1][5] = 0x00000001
    case.configure(40, 1, maps=maps[0], comment='configuration, L = 1')
    timeline = Timeline(case, 320, first, 9)

    def phase(slot, lead, restart, patterns):
        window = Window(timeline, lead, restart, slot)
        target = slot + 3
        sender = Sender(case, window.opens(target - 1))
        comment = 'activity around the boundary of slots %d and %d' % (target, target + 1)
        for entry, (offset, start, count) in sorted(enumerate(patterns), key=lambda item: item[1][0]):
            if count:
                sender.cycle = max(sender.cycle, int(window.opens(target + offset)))
                cycle = sender.cplane(DEFAULT_IDS[entry], target + offset, start, [plain(16 * entry, 16, count)],
                                      comment)
                assert window.fits(target + offset, cycle, 3)
                comment = None

    patterns = [(0, 13, 1), (1, 0, 1), (0, 6, 1), (1, 1, 1), (-1, 13, 1), (0, 0, 14), (0, 0, 2), (0, 0, 0)]
    timeline.run_to(first + 4, 5)
    phase(first, 1, 320, patterns)

    for lead, slot, symbol in ((2, first + 4, 5), (3, first + 5, 6)):
        sender = Sender(case, timeline.at(slot, symbol - 1) + 60, spacing=1)
        sender.write(CTRL, ctrl(lead - 1, 0), 'L = %d, restart at the next strobe' % lead)
        sender.write(CTRL, ctrl(lead, 0))
        sender.write(CTRL, ctrl(lead, 1))
        timeline.run_to(slot + 1, 6)
    slot = first + 6
    sender = Sender(case, timeline.at(slot, 5) + 60, spacing=1)
    sender.write(CTRL, ctrl(3, 0), 'L = 4 with other port maps')
    for entry in range(8):
        sender.write(PORT_MAP + entry, maps[1][entry])
    sender.write(CTRL, ctrl(4, 0))
    sender.write(CTRL, ctrl(4, 1))
    restart = timeline.at(slot, 5) + 256
    timeline.run_to(slot + 4, 4)
    phase(slot, 4, restart, patterns)
    final_reads(case, timeline.cycle + 300)
    return case


def run_random():
    case = Case('random', 21)
    rng = case.rng
    lead = rng.randint(1, 4)
    maps = [rng.getrandbits(32) & rng.getrandbits(32) for _ in range(8)]
    ids = [rng.getrandbits(16) for _ in range(8)]
    while len(set(ids)) < 8:
        ids = [rng.getrandbits(16) for _ in range(8)]
    case.configure(40, lead, ids=ids, maps=maps, comment='configuration, L = %d, random IDs and port maps' % lead)
    first = rng.randrange(SLOTS)
    symbol = 9 - lead
    timeline = Timeline(case, 320, first, symbol, period=256, jitter=44)
    timeline.run_to(first + 9, 0)
    window = Window(timeline, lead, 320, first)
    strobes = sorted(case.strobe_cycles)
    others = [identifier for identifier in range(0x10000) if identifier not in ids]
    comment = 'random mixture of message kinds'
    for here, following in zip(strobes, strobes[1:]):
        cycle = here + GUARD
        for _ in range(rng.randint(1, 4)):
            cycle = case.clear_of_strobes(cycle + rng.randint(0, 40), 60)
            if cycle + 80 > following - GUARD:
                break
            roll = rng.random()
            choices = window.open_slots(cycle, 5)
            if roll < 0.6 and choices:
                random_message(case, rng, cycle, rng.choice(choices), ids, comment)
            elif roll < 0.65:
                case.cplane(cycle, rng.choice(others), first, 0, [plain(0, 10, 1)], comment)
            elif roll < 0.7:
                case.cplane(cycle, rng.choice(ids), first, 0, [plain(0, 10, 1)], comment, direction=0)
            elif roll < 0.75:
                case.cplane(cycle, rng.choice(ids), first, 0, [plain(0, 10, 1)], comment,
                            section_type=rng.choice([0, 5, 6, 7]))
            elif roll < 0.8:
                case.raw(cycle, model.ecpri_message(rng.choice([0, 1, 3, 5, 6, 7]), bytes(rng.choice([4, 12, 20]))),
                         comment=comment)
            elif roll < 0.83 and choices:
                case.cplane(cycle, rng.choice(ids), rng.choice(choices), rng.randrange(14),
                            [plain(rng.randrange(273), 8, 0)], comment)
            elif roll < 0.85 and choices:
                late = min(choices, key=lambda slot: (slot - first) % SLOTS) - 1
                early = max(choices, key=lambda slot: (slot - first) % SLOTS) + rng.randint(2, 40)
                case.cplane(cycle, rng.choice(ids), rng.choice([late, early]) % SLOTS, 0, [plain(0, 8, 1)],
                            comment)
            elif roll < 0.9:
                entry = rng.randrange(8)
                case.write(cycle, EAXC_ID + entry, VALID | ids[entry], comment)
            elif roll < 0.95:
                case.write(cycle, PORT_MAP + rng.randrange(8), rng.getrandbits(32), comment)
            else:
                case.read(cycle, rng.choice([COUNTER['SECTIONS_ACCEPTED'], COUNTER['MSG_OTHER'],
                                             COUNTER['CFG_REFUSED'], model.ADDRESS_ID] + ALL_SEQ_GAPS), comment)
            comment = None
            cycle += 14
    final_reads(case, timeline.cycle + 300)
    return case


FIFO_WORDS = 128
OTHER_TYPES = [0, 1, 3, 5, 255]


def message_ends(case):
    position = 0
    ends = set()
    for _cycle, order, kind, _data, _comment in sorted(case.items, key=lambda item: (item[0], item[1])):
        if kind == 'M':
            count, keep = case.shapes[order]
            position += count
            ends.add(((position - 1) % FIFO_WORDS, keep))
    return position, ends


def short_message(case, rng, cycle, words, keep, slot, comment=None):
    if words == 3 and keep == 0xFF:
        roll = rng.random()
        if roll < 0.5:
            shape = plain(rng.randrange(273), rng.randint(1, 40), 1)
            case.cplane(cycle, DEFAULT_IDS[rng.randrange(4)], slot, rng.randrange(14), [shape], comment)
        elif roll < 0.75:
            case.cplane(cycle, 0x7000 + rng.randrange(16), slot, 0, [plain(0, 10, 1)], comment)
        else:
            case.cplane(cycle, DEFAULT_IDS[rng.randrange(8)], slot, 0, [plain(0, 10, 1)], comment, direction=0)
    elif words == 2 and keep == 0xFF and rng.random() < 0.3:
        case.read(cycle, rng.choice([COUNTER[name] for name in ('MSG_OTHER', 'MSG_UNKNOWN_EAXC', 'ROW_UPDATES',
                                                                  'CONFLICT_PRBS', 'SECTIONS_ACCEPTED')]), comment)
    else:
        size = 8 * words - (4 if keep == 0x0F else 0) - 4
        case.raw(cycle, model.ecpri_message(rng.choice(OTHER_TYPES), bytes(rng.getrandbits(8) for _ in range(size))),
                 comment=comment)


def run_ingress():
    case = Case('ingress', 22)
    rng = case.rng
    lead = 2
    case.configure(40, lead, comment='configuration, L = 2')
    first = model.slot_index(140, 6, 0)
    timeline = Timeline(case, 320, first, 7)
    timeline.run_to(first + 7, 0)
    ids = DEFAULT_IDS
    counts = [COUNTER[name] for name in ('ROW_UPDATES', 'CONFLICT_PRBS', 'SECTIONS_ACCEPTED')]

    # sections four deep in the expander queue
    # A read holds the parser until the first message has merged, so the second waits whole in the FIFO and its
    # one-word sections follow its long section at one a cycle.
    slot = first + 3
    cycle = timeline.at(first + 1, 11) + GUARD
    comment = 'one-symbol sections queued behind a long section, counts right behind them'
    for entry, start_symbol in ((0, 0), (1, 3), (2, 8), (3, 11)):
        rows = 14 - start_symbol
        case.cplane(cycle, ids[entry + 4], slot, start_symbol, [plain(0, 100, rows), plain(100, 100, rows)], comment)
        case.reads(cycle, counts)
        shorts = [plain(200 + 8 * k, 1 + k, 1) for k in range(8)]
        shorts[3] = section(190, 8, 1, rb=1)
        case.cplane(cycle, ids[entry], slot, start_symbol, [plain(0, 180, rows)] + shorts)
        case.reads(cycle, counts)
        case.cplane(cycle, ids[entry], slot, start_symbol, [plain(0, 0, 1)],
                    'every PRB of the row, so the conflicts count the PRBs that the queued sections set'
                    if entry == 0 else None)
        case.read(cycle, COUNTER['CONFLICT_PRBS'])
        cycle += 300
        comment = None

    # the FIFO fills behind sections of 112 rows each, then short messages put a last word on every entry
    slot = first + 4
    cycle = timeline.at(first + 2, 11) + GUARD
    for entry in range(4, 8):
        sections = [plain((23 * entry + 7 * k) % 200, 30 + 5 * k, 14) for k in range(8)]
        case.cplane(cycle, ids[entry], slot, 0, sections,
                    'four messages of 112 rows, then short messages back to back' if entry == 4 else None)
    case.reads(cycle, counts)
    position, ends = message_ends(case)
    missing = {(entry, keep) for entry in range(FIFO_WORDS) for keep in (0xFF, 0x0F)} - ends
    shapes = [(words, keep) for words in (1, 2, 3) for keep in (0xFF, 0x0F)]
    comment = 'short messages of one to three words, with last words on every FIFO entry'
    number = 0
    while missing:
        useful = [shape for shape in shapes if ((position + shape[0] - 1) % FIFO_WORDS, shape[1]) in missing]
        words, keep = rng.choice(useful or shapes)
        short_message(case, rng, cycle, words, keep, slot, comment)
        comment = None
        position += words
        missing.discard(((position - 1) % FIFO_WORDS, keep))
        number += 1
        if number % 24 == 0:
            case.reads(cycle, counts + [COUNTER['MSG_OTHER'], COUNTER['MSG_UNKNOWN_EAXC']])
            position, ends = message_ends(case)
            missing -= ends
    case.reads(cycle, counts + [COUNTER['MSG_OTHER'], COUNTER['MSG_UNKNOWN_EAXC']], 'after the last of them')
    final_reads(case, timeline.cycle + 300)
    assert len(message_ends(case)[1]) == 2 * FIFO_WORDS
    return case


RUNS = [run_workload, run_idle, run_interleave, run_window, run_forward, run_restart, run_resets, run_formats,
        run_config, run_lead, run_random, run_ingress]


# revision B: late sections
# A 3-word message sent in cycle M arrives in cycles M + 8 to M + 19 by the model's bounds, so with nothing queued its
# first row is issued in cycles M + 13 to M + 26. Sending it in cycle F + 16k - 12, where F is the pass's first read,
# keeps that row inside the cycles in which the compile point is symbol k.
LATE_ISSUE = 12
LATE_COUNTS = [COUNTER[name] for name in ('SECTIONS_LATE', 'SECTIONS_ACCEPTED', 'ROW_UPDATES', 'CONFLICT_PRBS')] + \
    [model.ADDRESS_RESERVED]


def first_read(timeline, slot, lead):
    return timeline.at(slot - 1, 12 - lead) + model.FIRST_READ


def late_cycle(timeline, slot, lead, point, earlier=0):
    return first_read(timeline, slot, lead) + model.SYMBOL_READS * point - LATE_ISSUE - earlier


def late_run(name, seed, lead, first):
    case = Case(name, seed)
    case.configure(40, lead, comment='configuration, L = %d' % lead)
    timeline = Timeline(case, 320, first, 7)
    timeline.comment = 'restart at the first strobe with ENABLE set'
    return case, timeline


def run_late_drop():
    lead = 2
    first = model.slot_index(31, 2, 0)
    case, timeline = late_run('late_drop', 31, lead, first)
    timeline.run_to(first + 9, 0)
    slot = first + 4
    handoff = timeline.at(slot - 1, 12 - lead)

    # eAxC 0 alone is active on time, so the masks show any late row that lands
    for target in range(first + 2, first + 8):
        case.cplane(timeline.at(target - 2, 9) + 60, DEFAULT_IDS[0], target, 3, [plain(0, 20, 2)],
                    'on-time section of eAxC 0' if target == first + 2 else None)

    # late rows at the compile point plus one, and earlier
    case.cplane(late_cycle(timeline, slot, lead, 0), DEFAULT_IDS[1], slot, 0, [plain(0, 10, 2)],
                'late, symbols 0 and 1 while the compile point is symbol 0: both dropped')
    for entry, point in ((2, 3), (3, 7), (4, 11), (5, 12)):
        case.cplane(late_cycle(timeline, slot, lead, point), DEFAULT_IDS[entry], slot, point + 1,
                    [plain(10 * entry, 10, 1)],
                    'late, symbol %d while the compile point is symbol %d: dropped, and a read right behind'
                    % (point + 1, point))
        case.read(late_cycle(timeline, slot, lead, point), model.ADDRESS_RESERVED)
    # a dropped row over bits already in the grid: neither merged nor counted as a conflict
    case.cplane(late_cycle(timeline, slot, lead, 4), DEFAULT_IDS[0], slot, 4, [plain(10, 20, 1)],
                'late, symbol 4 of eAxC 0 over its on-time row while the compile point is symbol 4: dropped, '
                'no conflict')
    case.cplane(handoff + 240, DEFAULT_IDS[6], slot, 2, [plain(60, 10, 12)],
                'late, symbols 2 to 13 after the last read of the pass: all dropped')
    case.read(handoff + 240, model.ADDRESS_RESERVED, 'right behind it, after its rows are counted')
    case.cplane(handoff + 300, DEFAULT_IDS[7], slot - 1, 4, [plain(0, 10, 3)],
                'slot before the last handed off: dropped whole, no row counted')
    case.reads(timeline.at(slot - 1, 13) + 60, LATE_COUNTS, '19 rows dropped, none merged')

    # the same rows on time in the reopened set find nothing there
    sender = Sender(case, timeline.at(slot, 2) + 60)
    sender.cplane(DEFAULT_IDS[1], slot + 2, 0, [plain(0, 10, 2)], 'same rows on time in slot %d: no conflict'
                  % (slot + 2))
    for entry, point in ((2, 3), (3, 7), (4, 11), (5, 12)):
        sender.cplane(DEFAULT_IDS[entry], slot + 2, point + 1, [plain(10 * entry, 10, 1)])
    sender.cplane(DEFAULT_IDS[6], slot + 2, 2, [plain(60, 10, 12)])
    sender.reads(LATE_COUNTS)

    # a section whose last word arrives at the next hand-off: accepted, or late with its first rows issued before the
    # pass's first read, while the compile point is symbol 0, so merged either way
    slot += 1
    case.cplane(timeline.at(slot - 1, 12 - lead) - 9, DEFAULT_IDS[7], slot, 2, [plain(0, 10, 4)],
                'symbols 2 to 5 arriving at the hand-off: merged')
    final_reads(case, timeline.cycle + 300)
    return case


def run_late_merge():
    lead = 3
    first = model.slot_index(88, 5, 1)
    case, timeline = late_run('late_merge', 32, lead, first)
    timeline.run_to(first + 9, 0)
    slot = first + 4

    for target in range(first + 2, first + 8):
        case.cplane(timeline.at(target - 2, 9) + 60, DEFAULT_IDS[0], target, 3, [plain(0, 20, 2)],
                    'on-time section of eAxC 0' if target == first + 2 else None)
    case.cplane(timeline.at(slot - 1, 2) + 60, DEFAULT_IDS[6], slot, 11, [plain(0, 50, 1)],
                'on-time row of eAxC 6 in symbol 11')

    # late rows at the compile point plus two, and one section across the boundary
    for entry, point in ((1, 0), (2, 3), (3, 7), (4, 11)):
        case.cplane(late_cycle(timeline, slot, lead, point), DEFAULT_IDS[entry], slot, point + 2,
                    [plain(10 * entry, 10, 1)],
                    'late, symbol %d while the compile point is symbol %d: merged' % (point + 2, point))
    zero = section(0, 10, 1, extensions=[extension6(1, 0, 1 << 4)])
    case.cplane(late_cycle(timeline, slot, lead, 1, 2), DEFAULT_IDS[7], slot, 4, [zero],
                'late row of zeros in symbol 4: merged and counted, but not active')
    case.cplane(late_cycle(timeline, slot, lead, 5, 1), DEFAULT_IDS[5], slot, 6, [plain(50, 10, 2)],
                'late, symbols 6 and 7 while the compile point is symbol 5: 6 dropped, 7 merged')
    case.cplane(late_cycle(timeline, slot, lead, 9), DEFAULT_IDS[6], slot, 11, [plain(25, 50, 1)],
                'late, symbol 11 over the on-time row: merged, 25 conflicts')
    case.reads(timeline.at(slot - 1, 13) + 60, LATE_COUNTS, 'seven rows merged, one dropped')

    # the pass clears merged rows like any other
    sender = Sender(case, timeline.at(slot, 2) + 60)
    for entry, point in ((1, 0), (2, 3), (3, 7), (4, 11)):
        sender.cplane(DEFAULT_IDS[entry], slot + 2, point + 2, [plain(10 * entry, 10, 1)],
                      'same rows on time in slot %d: no conflict' % (slot + 2) if entry == 1 else None)
    sender.cplane(DEFAULT_IDS[5], slot + 2, 6, [plain(50, 10, 2)])
    sender.reads(LATE_COUNTS)
    final_reads(case, timeline.cycle + 300)
    return case


def full_slot(case, cycle, target, comment=None, entries=range(8)):
    for number, entry in enumerate(entries):
        case.cplane(cycle, DEFAULT_IDS[entry], target, 0, [plain((29 * entry + 7 * target) % 150, 40 + 8 * entry)],
                    comment if number == 0 else None)


def run_late_collide():
    lead = 2
    first = model.slot_index(140, 3, 0)
    case, timeline = late_run('late_collide', 33, lead, first)
    timeline.run_to(first + 10, 0)
    slot = first + 4
    start = first_read(timeline, slot, lead)

    for target in range(first + 2, first + 9):
        if target != first + 6:
            case.cplane(timeline.at(target - 2, 9) + 60, DEFAULT_IDS[0], target, 3, [plain(0, 20, 2)],
                        'on-time section of eAxC 0' if target == first + 2 else None)

    # late rows issue one a cycle, so every other one meets a read of the pass and waits
    case.cplane(late_cycle(timeline, slot, lead, 0), DEFAULT_IDS[2], slot, 4, [plain(0, 100, 10)],
                'late, symbols 4 to 13 right after the hand-off: merged, every other row waits a cycle')
    full_slot(case, start + 40, slot + 1, 'eight sections of slot %d at full rate, with late rows among them'
              % (slot + 1), range(4))
    case.cplane(start + 40, DEFAULT_IDS[3], slot, 11, [plain(100, 100, 3)], 'late, symbols 11 to 13: merged')
    full_slot(case, start + 40, slot + 1, None, range(4, 8))
    case.cplane(start + 40, DEFAULT_IDS[5], slot, 4, [plain(150, 100, 4)],
                'late, symbols 4 to 7 behind eight sections: dropped')
    case.reads(start + 40, LATE_COUNTS, 'right behind them')

    # symbols 1 to 13 right after the next hand-off, which leave the pass's start where it was
    slot += 1
    case.cplane(late_cycle(timeline, slot, lead, 0, 1), DEFAULT_IDS[6], slot, 1, [plain(20, 200, 13)],
                'late, symbols 1 to 13 right after the hand-off: symbol 1 dropped, the rest merged')
    case.cplane(late_cycle(timeline, slot, lead, 3), DEFAULT_IDS[7], slot, 4, [plain(20, 10, 1)],
                'late, symbol 4 while the compile point is symbol 3: dropped')
    case.reads(timeline.at(slot - 1, 13) + 60, LATE_COUNTS)

    # the slot in the set of the first late rows, whose writes stay out of its merge figure
    full_slot(case, timeline.at(slot, 1) + 30, slot + 1, 'eight 14-symbol sections for slot %d, back to back'
              % (slot + 1))
    case.read(timeline.at(slot, 11) + 60, COUNTER['MERGE_CYCLES'], 'merge cycles after its hand-off')

    # a late section taken up just before the next hand-off, behind sections for the set that is open again, issues
    # its rows under the pass of the other set
    handoff = timeline.at(slot, 12 - lead)
    for entry in range(4):
        case.cplane(handoff - 65, DEFAULT_IDS[entry], slot + 2, 0, [plain(200, 40, 14)],
                    'sections of slot %d queued ahead of a late section of slot %d' % (slot + 2, slot)
                    if entry == 0 else None)
    case.cplane(handoff - 65, DEFAULT_IDS[5], slot, 2, [plain(0, 100, 12)],
                'late, its rows issued after the hand-off of slot %d: all dropped' % (slot + 1))
    final_reads(case, timeline.cycle + 300)
    return case


def run_late_mix():
    first = model.slot_index(201, 6, 1)
    case, timeline = late_run('late_mix', 34, 1, first)
    leads = [1, 2, 3, 4]
    restart_slot = first
    for number, lead in enumerate(leads):
        if number:
            sender = Sender(case, timeline.at(restart_slot, 2) + 60, spacing=1)
            sender.write(CTRL, ctrl(leads[number - 1], 0), 'L = %d, restart at the next strobe' % lead)
            sender.write(CTRL, ctrl(lead, 0))
            sender.write(CTRL, ctrl(lead, 1))
        timeline.run_to(restart_slot + 6, 0)
        slot = restart_slot + 4
        for target in range(restart_slot + 2, restart_slot + 6):
            case.cplane(timeline.at(target - 2, 9) + 60, DEFAULT_IDS[0], target, 3, [plain(0, 20, 2)],
                        'on-time section of eAxC 0, L = %d' % lead if target == restart_slot + 2 else None)

        # late sections of the slot just handed off between full-rate sections of the next slot
        start = late_cycle(timeline, slot, lead, 0)
        case.cplane(start, DEFAULT_IDS[1], slot, 3, [plain(0, 60, 11)],
                    'late and on-time sections at full rate, L = %d, late symbols 3 to 13: merged' % lead)
        full_slot(case, start, slot + 1, None, range(2))
        case.cplane(start, DEFAULT_IDS[2], slot, 8, [plain(60, 60, 6)], 'late, symbols 8 to 13: merged')
        full_slot(case, start, slot + 1, None, range(2, 4))
        case.cplane(start, DEFAULT_IDS[3], slot, 10, [plain(120, 60, 4)], 'late, symbols 10 to 13: merged')
        full_slot(case, start, slot + 1, None, range(4, 8))
        case.cplane(start, DEFAULT_IDS[4], slot, 2, [plain(180, 60, 4)], 'late, symbols 2 to 5: dropped')
        case.reads(start, LATE_COUNTS, 'right behind them')
        restart_slot = slot + 2
        timeline.run_to(restart_slot, 3)
    timeline.run_to(restart_slot + 1, 0)
    final_reads(case, timeline.cycle + 300)
    return case


def run_late_resets():
    lead = 2
    first = model.slot_index(222, 8, 1)
    case, timeline = late_run('late_resets', 35, lead, first)
    timeline.run_to(first + 12, 0)
    ids = DEFAULT_IDS
    for target in range(first + 2, first + 12):
        case.cplane(timeline.at(target - 2, 9) + 60, ids[0], target, 3, [plain(0, 20, 2)],
                    'on-time section of eAxC 0' if target == first + 2 else None)

    # MAC reset while late rows merge: queued late sections survive, the message cut by the reset is dropped
    slot = first + 4
    start = late_cycle(timeline, slot, lead, 0, 1)
    beats = case.cplane(start, ids[1], slot, 1, [plain(0, 30, 13)], 'late sections queued ahead of a MAC reset')
    beats += case.cplane(start, ids[2], slot, 7, [plain(30, 30, 7)])
    beats += case.cplane(start, ids[3], slot, 10, [plain(60, 30, 4)])
    reset = int(start + MAC_PERIOD * (beats + 1.9))
    case.cplane(start, ids[4], slot, 6, [plain(0, 1)], 'three beats, cut after two by the MAC reset')
    case.mac_reset(reset, 16, 'MAC reset in mid-message')
    case.read(reset + 12, model.ADDRESS_RESERVED, 'waits through the reset, taken in the first cycle tready is high')
    case.cplane(reset + 12, ids[4], slot, 3, [plain(0, 1, 2)],
                'late, symbols 3 and 4 once the compile point has reached symbol 3: dropped')
    case.reads(timeline.at(slot - 1, 13) + 60, LATE_COUNTS + [COUNTER['MSG_MALFORMED']], 'after the MAC reset')

    # core reset while late rows merge: the rows in flight are lost uncounted
    slot = first + 5
    start = late_cycle(timeline, slot, lead, 0, 1)
    case.cplane(start, ids[5], slot, 1, [plain(0, 40, 13)], 'late rows in flight at a core reset')
    case.cplane(start, ids[6], slot, 1, [plain(40, 40, 13)])
    reset = start + 40
    case.core_reset(reset, 16, 'core reset during the pass')
    case.read(reset + 12, model.ADDRESS_RESERVED, 'offered during the flush, taken when tready rises')
    case.configure(reset + 12, lead, control=False)
    case.write(timeline.at(slot - 1, 12) + 60, CTRL, ctrl(lead, 1), 'enable, restart at the next strobe')
    case.cplane(timeline.at(slot, 1) + 60, ids[5], slot, 4, [plain(80, 10, 3)],
                'late for the slot taken as handed off at the restart: no pass ran, all dropped')
    case.reads(timeline.at(slot, 2) + 60, LATE_COUNTS)

    # the next hand-off after the restart has its pass again
    slot = first + 6
    case.cplane(late_cycle(timeline, slot, lead, 3), ids[7], slot, 5, [plain(100, 10, 1)],
                'late, symbol 5 while the compile point is symbol 3: merged')
    case.reads(timeline.at(slot - 1, 13) + 60, LATE_COUNTS)
    final_reads(case, timeline.cycle + 300)
    return case


LATE_RUNS = [run_late_drop, run_late_merge, run_late_collide, run_late_mix, run_late_resets]


def main():
    parser = argparse.ArgumentParser(description='Write the stimulus of every testbench run.')
    parser.add_argument('--out', default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for run in RUNS + LATE_RUNS:
        run().save(arguments.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
