#!/usr/bin/env python3
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import smc_model as model  # noqa: E402


def prbs(bits):
    return [prb for prb in range(model.PRB_LAST + 1) if (bits >> prb) & 1]


def stimulus_file(folder, name, records):
    lines = []
    for record in sorted(records, key=lambda record: record[1]):
        if record[0] == 'M':
            beats = model.to_beats(record[2], record[3] if len(record) > 3 else None)
            lines.append('M %d %d' % (record[1], len(beats)))
            lines += ['B %016X %02X %d' % beat for beat in beats]
        else:
            lines.append(' '.join(str(field) for field in record))
    path = os.path.join(folder, name + '.stim')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return path


def configure(cycle, lead, maps):
    records = []
    for entry in range(8):
        records.append(('M', cycle, model.config_message(0x0010 + entry, 1, entry, (1 << 16) | (0x100 + entry))))
        records.append(('M', cycle, model.config_message(0x0020 + entry, 1, 0x10 + entry, maps[entry])))
    records.append(('M', cycle, model.config_message(0x0001, 1, 0x20, 1 | ((lead - 1) << 1))))
    return records


def strobes(first_cycle, slot, symbol, count):
    records = []
    for number in range(count):
        frame, subframe, slot_number = model.slot_fields(slot)
        records.append(('S', first_cycle + 256 * number, frame, subframe, slot_number, symbol))
        symbol += 1
        if symbol == 14:
            symbol = 0
            slot += 1
    return records


def cplane(slot, eaxc, sequence, start_symbol, sections, **options):
    frame, subframe, slot_number = model.slot_fields(slot)
    return model.cplane_message(eaxc, sequence, frame, subframe, slot_number, start_symbol, sections, **options)


def masks(lines):
    return [line.split() for line in lines if line.startswith('K ')]


def responses(lines):
    return [line.split() for line in lines if line.startswith('D ')]


def test_encoding():
    message = model.config_message(0x0010, model.WRITE, 0x01, 0x00011000)
    assert len(message) == 16
    assert model.to_beats(message) == [(0x010110000C00C010, 0xFF, 0), (0x0010010000000000, 0xFF, 1)]
    cplane = model.cplane_message(0x1234, 7, 1, 2, 1, 3, [model.section(0, 12, 2, section_id=0x104)])
    assert cplane[:4] == bytes([0x10, 0x02, 0x00, 20])
    assert cplane[16:20] == bytes([0x10, 0x40, 0x00, 0x0C])
    assert cplane[10:12] == bytes([0x20 | 0x00, 0x40 | 3])
    assert model.to_beats(cplane + bytes(4))[-1][1] == 0x0F


def test_prb_rule():
    assert prbs(model.prb_bits(8, 64, rbg_size=4, rbg_mask=0xA5)) == \
        list(range(8, 12)) + list(range(16, 20)) + list(range(28, 32)) + list(range(36, 40))
    assert prbs(model.prb_bits(100, 10, pairs=[(5, 10), (0, 3), (20, 0)])) == \
        list(range(100, 110)) + list(range(115, 128))
    assert prbs(model.prb_bits(100, 10, pairs=[(5, 10), (7, 0), (0, 3), (1, 1)])) == \
        list(range(100, 110)) + list(range(115, 125))
    assert prbs(model.prb_bits(100, 10, pairs=[(0, 0), (5, 10)])) == list(range(100, 110))
    assert prbs(model.prb_bits(1, 9, rb=1, pairs=[(2, 6)])) == [1, 3, 5, 7, 9, 13, 15, 17]
    assert prbs(model.prb_bits(250, 0, pairs=[(0, 5)])) == list(range(250, 273))
    assert prbs(model.prb_bits(0, 0, rbg_size=1, rbg_mask=0x0FFFFFFF)) == list(range(0, 28))
    assert prbs(model.prb_bits(272, 5)) == [272]
    assert prbs(model.prb_bits(100, 0, rbg_size=16, rbg_mask=(1 << 27) | (1 << 5) | 1)) == \
        list(range(100, 116)) + list(range(180, 196))


def test_structure():
    good = model.section(0, 8, 1)
    message = model.cplane_message(0x100, 0, 0, 0, 0, 2, [good, model.section(273, 8, 1)])
    structure = model.message_structure(model.to_beats(message), False)
    assert [item['faulty'] for item in structure.sections] == [False, True]
    assert min(fault[0] for fault in structure.faults) == 3
    rows = structure.sections[0]['rows']
    assert [symbol for symbol, _bits in rows] == [2]
    extended = model.section(10, 4, 3, extensions=[model.extension12(0b1010, [(1, 2)])])
    structure = model.message_structure(model.to_beats(model.cplane_message(0x100, 0, 0, 0, 0, 1, [extended])), False)
    assert [symbol for symbol, _bits in structure.sections[0]['rows']] == [1, 3]
    assert prbs(structure.sections[0]['rows'][0][1]) == [10, 11, 12, 13, 15, 16]
    cut = model.message_structure(model.to_beats(message)[:2], True)
    assert cut.faults and cut.eaxc == 0x100 and not cut.sections


def test_rbg_sizes():
    for code, size in ((1, 1), (2, 2), (3, 3), (4, 4), (5, 6), (6, 8), (7, 16)):
        grouped = model.section(7, 0, 1, extensions=[model.extension6(code, 0b101, 0x3FFF)])
        message = model.cplane_message(0x100, 0, 0, 0, 0, 0, [grouped])
        structure = model.message_structure(model.to_beats(message), False)
        assert not structure.faults, code
        assert structure.sections[0]['rbg_size'] == size, code
        assert prbs(structure.sections[0]['rows'][0][1]) == \
            list(range(7, 7 + size)) + list(range(7 + 2 * size, 7 + 3 * size)), code
    reserved = model.section(7, 0, 1, extensions=[model.extension6(0, 0b101, 0x3FFF)])
    structure = model.message_structure(model.to_beats(model.cplane_message(0x100, 0, 0, 0, 0, 0, [reserved])), False)
    assert [item['faulty'] for item in structure.sections] == [True]
    assert [fault[2] for fault in structure.faults] == ['rbgSize code 0']


def test_keep_fault(folder):
    first = model.slot_index(70, 0, 0)
    records = configure(40, 1, [0xF] * 8)
    records += strobes(320, first, 5, 30)

    # sections end in words 2, 3 and 4, and the fault is in word 3
    sections = [model.section(0, 10, 1), model.section(20, 10, 1), model.section(40, 10, 1)]
    message = cplane(first + 2, 0x100, 0, 0, sections)
    structure = model.message_structure(model.to_beats(message, {3: 0x7F}), False)
    assert [item['end_word'] for item in structure.sections] == [2, 3, 4]
    assert [fault[0] for fault in structure.faults] == [3]
    records.append(('M', 3000, message, {3: 0x7F}))

    # a fault on the first beat leaves dataDirection and sectionType unread, so the header is incomplete
    uplink = model.cplane_message(0x100, 0, 0, 0, 0, 0, sections, direction=0, section_type=6)
    structure = model.message_structure(model.to_beats(uplink, {0: 0x7F}), False)
    assert structure.eaxc == 0x100 and structure.header_missing and not hasattr(structure, 'direction')

    # the fault is in word 3, inside a section that ends in word 4
    grouped = model.section(60, 16, 1, extensions=[model.extension6(6, 0b11, 0x3FFF)])
    records.append(('M', 3200, cplane(first + 2, 0x101, 0, 0, [model.section(0, 10, 2), grouped]), {3: 0x00}))
    records.append(('M', 3400, cplane(first + 2, 0x102, 0, 0, [grouped, model.section(0, 10, 1)])))
    end = 320 + 256 * 30
    for number, address in enumerate((0x0040, 0x0046, 0x0047, 0x0048)):
        records.append(('M', end - 300, model.config_message(address, model.READ, 0xA0 + number)))
    records.append(('E', end))
    lines = model.expected_lines(stimulus_file(folder, 'keep', records))
    assert not [line for line in lines if line.startswith('# open')]
    assert [data for _d, _tag, _status, _address, data in responses(lines)] == \
        ['00000004', '00000002', '00000000', '00000005']


def test_masks_and_counters(folder):
    maps = [1 << entry for entry in range(8)]
    first = model.slot_index(10, 0, 0)
    records = configure(40, 1, maps)
    timing = strobes(320, first, 8, 14 * 5)
    records += timing

    # entry 0 in symbol 13 of slot first + 3, entry 1 in symbol 0 of first + 4
    records.append(('M', 2200, cplane(first + 3, 0x100, 0, 13, [model.section(0, 20, 1)])))
    records.append(('M', 2300, cplane(first + 3, 0x100, 1, 13, [model.section(10, 20, 1)])))
    records.append(('M', 5300, cplane(first + 4, 0x101, 0, 0, [model.section(0, 0, 1)])))
    handoff = 320 + 256 * (14 * 2 + 3)
    records.append(('M', handoff, cplane(first + 3, 0x102, 0, 0, [model.section(0, 10, 14)])))
    records.append(('M', handoff + 100, cplane(first + 4, 0x7FFF, 0, 0, [model.section(0, 10, 1)])))
    records.append(('M', handoff + 140, model.ecpri_message(0, bytes(12), revision=2)))
    records.append(('M', handoff + 180, cplane(first + 4, 0x103, 0, 0, [model.section(0, 10, 1)], direction=0)))
    end = 320 + 256 * 14 * 5 + 300
    for number, address in enumerate((0x0040, 0x0041, 0x0044, 0x0045, 0x0046, 0x0047, 0x0048, 0x0050)):
        records.append(('M', end, model.config_message(address, model.READ, 0x80 + number)))
    records.append(('E', end + 400))
    lines = model.expected_lines(stimulus_file(folder, 'boundary', records))
    by_air = {}
    for _k, index, ports, symbol, slot in masks(lines):
        strobe = timing[int(index)]
        strobe_slot = model.slot_index(*strobe[2:5])
        air_slot = strobe_slot if strobe[5] + 1 < 14 else strobe_slot + 1
        by_air[(air_slot, int(symbol))] = ports
        assert int(slot) == air_slot % 2
    assert by_air[(first + 3, 0)] == 'FFFFFFFF'
    assert by_air[(first + 3, 1)] == '00000000'
    assert by_air[(first + 3, 11)] == '00000000'
    assert by_air[(first + 3, 12)] == '00000001'
    assert by_air[(first + 3, 13)] == '00000003'
    assert by_air[(first + 4, 0)] == '00000003'
    assert by_air[(first + 4, 1)] == '00000002'
    assert by_air[(first + 4, 2)] == '00000000'
    values = {address: data for _d, _tag, _status, address, data in responses(lines)}
    assert values['0040'] == '00000003'
    assert values['0041'] == '00000001'
    assert values['0044'] == '00000001'
    assert values['0045'] == '00000001'
    assert values['0046'] == '00000001'
    assert values['0047'] == '0000000A'
    assert values['0048'] == '00000003'
    assert values['0050'] == '00000000'


def test_mac_reset_abort(folder):
    first = model.slot_index(20, 0, 0)
    records = configure(40, 2, [0xF] * 8)
    records += strobes(320, first, 7, 40)
    message = model.cplane_message(0x100, 0, 20, 1, 1, 0, [model.section(0, 10, 1)])
    records.append(('M', 3000, message))
    records.append(('A', 3004, 16))
    records.append(('M', 3100, model.config_message(0x0046, model.READ, 0x55)))
    records.append(('E', 3600))
    lines = model.expected_lines(stimulus_file(folder, 'abort', records))
    assert responses(lines) == [['D', '55', '00', '0046', '00000001']]


def test_strobe_fields(folder):
    first = model.slot_index(30, 0, 0)
    records = configure(40, 1, [0xF] * 8)
    records += strobes(320, first, 2, 8)
    frame, subframe, slot = model.slot_fields(first + 7)
    stray = model.slot_index(frame - 1, subframe + 10, slot)
    assert stray == first + 7
    records.append(('S', 320 + 256 * 8, frame - 1, subframe + 10, slot, 4))
    records += strobes(320 + 256 * 9, first + 7, 5, 3)
    records.append(('S', 320 + 256 * 12, frame, subframe, slot, 15))
    records += strobes(320 + 256 * 13, first + 9, 0, 2)
    records.append(('M', 320 + 256 * 15, model.config_message(0x0049, model.READ, 0x66)))
    records.append(('E', 320 + 256 * 16))
    lines = model.expected_lines(stimulus_file(folder, 'fields', records))
    by_strobe = {int(index): (ports, symbol, slot) for _k, index, ports, symbol, slot in masks(lines)}
    assert by_strobe[8] == ('FFFFFFFF', '5', str(stray % 2))
    assert by_strobe[12] == ('FFFFFFFF', '2', str((first + 8) % 2))
    assert responses(lines) == [['D', '66', '00', '0049', '00000003']]


def test_read_behind_sections(folder):
    first = model.slot_index(40, 0, 0)
    records = configure(40, 1, [0xF] * 8)
    records += strobes(320, first, 5, 30)
    records.append(('M', 3000, cplane(first + 2, 0x100, 0, 0, [model.section(0, 50, 14), model.section(25, 50, 14)])))
    records.append(('M', 3000, model.config_message(0x0048, model.READ, 0x70)))
    records.append(('M', 3000, model.config_message(0x0047, model.READ, 0x71)))
    records.append(('E', 320 + 256 * 30))
    lines = model.expected_lines(stimulus_file(folder, 'behind', records))
    assert responses(lines) == [['D', '70', '00', '0048', '0000001C'], ['D', '71', '00', '0047', '0000015E']]


def test_backpressure(folder):
    first = model.slot_index(50, 0, 0)
    records = configure(40, 1, [0xF] * 8)
    records += strobes(320, first, 5, 30)
    heavy = [model.section(0, 10, 14) for _ in range(8)]
    for entry in range(4):
        records.append(('M', 3000, cplane(first + 2, 0x100 + entry, 0, 0, heavy)))
    for number in range(200):
        records.append(('M', 3000, model.ecpri_message(0, bytes(4))))
    records.append(('E', 320 + 256 * 30))
    stimulus = model.Stimulus(stimulus_file(folder, 'pressure', records))
    arrivals = model.ingress(stimulus)
    words = sum(len(message.beats) for message in stimulus.messages[:-1])
    assert words > model.FIFO_ROOM
    last = arrivals[-1]
    assert last.low[0] < 3000 + words * model.MAC_PERIOD + 20
    assert last.high[0] > 3000 + 4 * 8 * 14


def test_late_rows(folder):
    first = model.slot_index(60, 0, 0)
    records = configure(40, 2, [1 << entry for entry in range(8)])
    timing = strobes(320, first, 7, 14 * 4)
    records += timing

    # slot first + 3 is handed off at strobe 31, and its pass reads symbol k from cycle F + 16k
    handoff = timing[31][1]
    read = handoff + model.FIRST_READ
    records.append(('M', read - 15, cplane(first + 3, 0x100, 0, 1, [model.section(0, 10, 2)])))
    records.append(('M', read + 48 - 12, cplane(first + 3, 0x102, 0, 4, [model.section(0, 10, 1)])))
    records.append(('M', handoff + 400, cplane(first + 3, 0x101, 0, 4, [model.section(0, 10, 1)])))
    records.append(('M', handoff + 500, cplane(first + 2, 0x103, 0, 5, [model.section(0, 10, 1)])))
    end = timing[-1][1] + 300
    for number, address in enumerate((0x0041, 0x0047, 0x0048, 0x004E)):
        records.append(('M', end, model.config_message(address, model.READ, 0x90 + number)))
    records.append(('E', end + 400))
    path = stimulus_file(folder, 'late', records)

    # symbol 1 is dropped whatever its cycle, symbol 2 merges, symbol 4 meets the compile point 3 and is dropped
    for revision, values, ports in (('a', ['00000004', '00000000', '00000000', '00000000'], '00000000'),
                                    ('b', ['00000004', '00000000', '00000001', '00000003'], '00000001')):
        lines = model.expected_lines(path, revision=revision)
        assert [data for _d, _tag, _status, _address, data in responses(lines)] == values, revision
        by_strobe = {int(index): mask_ports for _k, index, mask_ports, _symbol, _slot in masks(lines)}
        assert [by_strobe[index] for index in range(34, 38)] == [ports] * 3 + ['00000000'], revision


def main():
    with tempfile.TemporaryDirectory() as folder:
        test_encoding()
        test_prb_rule()
        test_structure()
        test_rbg_sizes()
        test_masks_and_counters(folder)
        test_mac_reset_abort(folder)
        test_strobe_fields(folder)
        test_read_behind_sections(folder)
        test_backpressure(folder)
        test_late_rows(folder)
        test_keep_fault(folder)
    print('model checks passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
