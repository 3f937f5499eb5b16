#!/usr/bin/env python3
"""Stimulus of the keep-class run: messages with a wrong ing_tkeep on a beat that the class order of the interface
specification (Ingress stream) judges before the fault, so each counts in its own class and not as malformed.

usage: keep_class.py OUT_FOLDER
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'cases'))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import gen_cases as cases
import smc_model as model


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
    sender.cplane(ids[1], slot, 2, [cases.plain(10, 20, 1)],
                  'sequence gap and tkeep 7F on the first beat: the gap counts, and the message is malformed',
                  skip=3, keeps={0: 0x7F})
    cases.final_reads(case, sender.cycle + 200)
    return case


if __name__ == '__main__':
    run_keep_class().save(sys.argv[1])
