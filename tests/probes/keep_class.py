#!/usr/bin/env python3
"""Stimulus of the keep-class run: messages with a FIFO word that carries the fault flag, which the class order of
the interface specification (Ingress stream) judges by that word's own data before the fault.

Six carry a wrong ing_tkeep. The others are cut by a MAC reset (MAC reset alone) right after their first beat, so
the abort word is their second word and is read where the C-plane header ends. Each cut is followed by readbacks
taken in the first cycle ing_tready is high again.

usage: keep_class.py OUT_FOLDER
"""

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'cases'))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import gen_cases as cases
import smc_model as model

# from the offer of a cut message to the end of the readbacks behind its reset, kept clear of strobes
CUT_SPAN = 160
RESET_DELAY = 2
RESET_LENGTH = 16
READ_DELAY = RESET_DELAY + 12


def cut_cycle(case, cycle):
    # The reset two cycles after the offer lands on the MAC edge that takes the first beat only when the offer falls
    # early in its MAC period, so the offer is moved until that holds at every MAC phase the model explores.
    while True:
        cycle = case.clear_of_strobes(cycle, CUT_SPAN)
        offers = [math.floor((cycle - phase) / model.MAC_PERIOD) for phase in model.MAC_PHASES]
        resets = [math.floor((cycle + RESET_DELAY - phase) / model.MAC_PERIOD) for phase in model.MAC_PHASES]
        if all(reset == offer + 1 for offer, reset in zip(offers, resets)):
            return cycle
        cycle += 1


def cut_after_first_beat(case, cycle, send, reads):
    start = cut_cycle(case, cycle)
    send(start)
    case.mac_reset(start + RESET_DELAY, RESET_LENGTH, 'MAC reset at the edge that takes the first beat')
    case.reads(start + READ_DELAY, reads, 'waits through the reset, taken in the first cycle tready is high')
    return start + CUT_SPAN


def run_keep_class():
    case = cases.Case('keep_class', 5)
    ids = [0x2000 + entry for entry in range(6)] + [0x2006, 0x2006]
    case.configure(40, 3, ids=ids, comment='configuration, L = 3')
    first = model.slot_index(64, 5, 1)
    timeline = cases.Timeline(case, 320, first, 6)
    timeline.run_to(first + 8, 0)
    slot = first + 3
    sender = cases.Sender(case, timeline.at(first + 1, 10) + 60)
    sender.raw(model.ecpri_message(0x00, bytes(20)), keeps={0: 0x7F},
               comment='message type 0 with tkeep 7F on its first beat: other')
    sender.cplane(ids[0], slot, 2, [cases.plain(10, 20, 1)], 'uplink with tkeep 7F on its second beat: other',
                  direction=0, keeps={1: 0x7F})
    sender.cplane(0x7FFF, slot, 2, [cases.plain(10, 20, 1)], 'unknown eAxC with tkeep 7F on its first beat: unknown',
                  keeps={0: 0x7F})
    sender.cplane(ids[1], slot, 2, [cases.plain(10, 20, 1)], 'entry 1 in sequence, the reference for the next')
    sender.cplane(ids[1], slot, 2, [cases.plain(10, 20, 1)],
                  'sequence gap and tkeep 7F on the first beat: the gap counts, and the message is malformed',
                  skip=3, keeps={0: 0x7F})
    # the first beat's word ends the message, so dataDirection and sectionType in the second word are never read
    sender.cplane(ids[0], slot, 2, [cases.plain(10, 20, 1), cases.plain(40, 20, 1)],
                  'uplink with tkeep 7F on its first beat: judged by that beat alone, malformed',
                  direction=0, keeps={0: 0x7F})
    sender.cplane(ids[0], slot, 2, [cases.plain(10, 20, 1), cases.plain(40, 20, 1)],
                  'section type 6 with tkeep 7F on its first beat: judged by that beat alone, malformed',
                  section_type=6, keeps={0: 0x7F})

    malformed = cases.COUNTER['MSG_MALFORMED']
    unknown = cases.COUNTER['MSG_UNKNOWN_EAXC']
    other = cases.COUNTER['MSG_OTHER']
    gaps = cases.SEQ_GAPS + 0
    sender.reads([other, unknown, malformed, cases.SEQ_GAPS + 1], 'counts of the keep faults')

    # cut after the first beat
    cuts = [
        (lambda start: case.cplane(start, ids[0], slot, 2, [cases.plain(10, 20, 1)],
                                   'known eAxC in sequence, cut after its first beat: malformed'),
         [malformed, gaps]),
        (lambda start: case.cplane(start, 0x7FFF, slot, 2, [cases.plain(10, 20, 1)],
                                   'unknown eAxC, cut after its first beat: unknown'),
         [unknown, malformed]),
        (lambda start: case.raw(start, model.ecpri_message(0x00, bytes(20)),
                                comment='message type 0, cut after its first beat: other'),
         [other, malformed]),
        (lambda start: case.cplane(start, ids[0], slot, 2, [cases.plain(10, 20, 1)],
                                   'known eAxC with a sequence gap, cut after its first beat: the gap counts, '
                                   'and the message is malformed', skip=2),
         [gaps, malformed]),
        (lambda start: case.write(start, cases.CTRL, cases.ctrl(3, 0),
                                  'write clearing ENABLE, cut after its first beat: malformed and not applied'),
         [cases.CTRL, malformed]),
    ]
    cycle = sender.cycle + 100
    for send, reads in cuts:
        cycle = cut_after_first_beat(case, cycle, send, reads)
    cases.final_reads(case, cycle + 100)
    return case


if __name__ == '__main__':
    run_keep_class().save(sys.argv[1])
