#!/usr/bin/env python3
"""Vectors for tests/unit/ctx_init_tb.sv from the model's init table and formula."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model import cabac, init_table, tables_h264, tables_hevc  # noqa: E402

WORDS_H264 = 40
WORDS_HEVC = 20
JOB_FRESH = 1


def signed8(value):
    return value - 256 if value & 0x80 else value


def expected_words(table, hevc, qp, slice_type, init_field):
    if hevc:
        init_type = 0 if slice_type in (0, 3) else tables_hevc.init_type(slice_type, init_field & 1)
        base = init_table.HEVC_BASE + init_type * init_table.HEVC_WORDS_PER_TYPE
        states = []
        for k in range(WORDS_HEVC * 8):
            value = (table[base + k // 16] >> (8 * (k % 16))) & 0xFF
            states.append(cabac.hevc_init_state(value, qp))
    else:
        init_type = 0 if slice_type in (0, 3) else tables_h264.init_type(slice_type, min(init_field, 2))
        states = []
        for k in range(WORDS_H264 * 8):
            lane = (table[init_type * WORDS_H264 + k // 8] >> (16 * (k % 8))) & 0xFFFF
            states.append(cabac.init_state(signed8(lane >> 8), signed8(lane & 0xFF), qp))
    words = []
    for word in range(len(states) // 8):
        value = 0
        for lane in range(8):
            state, mps = states[8 * word + lane]
            value |= ((state << 1) | mps) << (7 * lane)
        words.append(value)
    return words + [0] * (WORDS_H264 - len(words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--jobs', type=int, default=48)
    parser.add_argument('--out', default=os.path.join('tests', 'cases', 'unit_ctx_init'))
    args = parser.parse_args()
    rng = random.Random(args.seed)
    table = init_table.build()

    jobs = []
    expected = []
    for number in range(args.jobs):
        hevc = number % 2
        qp = rng.choice([-12, -1, 0, 1, 17, 26, 37, 51, 52, 63, rng.randrange(-64, 64)])
        slice_type = rng.randrange(3)
        init_field = rng.randrange(3) if not hevc else rng.randrange(2)
        bank = rng.randrange(2)
        # a fresh job starts a few cycles into the set job before it
        fresh = int(number % 4 == 3)
        delay = rng.randrange(2, 30) if fresh else rng.randrange(0, 4)
        jobs.append((fresh << 24) | (delay << 16) | (bank << 12) | (init_field << 10) | (slice_type << 8)
                    | (hevc << 7) | (qp & 0x7F))
        expected.extend(expected_words(table, hevc, qp, slice_type, init_field))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'meta.hex'), 'w') as out:
        out.write('%08x\n' % len(jobs))
    with open(os.path.join(args.out, 'table.hex'), 'w') as out:
        for word in table:
            out.write('%032x\n' % word)
    with open(os.path.join(args.out, 'jobs.hex'), 'w') as out:
        for job in jobs:
            out.write('%08x\n' % job)
    with open(os.path.join(args.out, 'expected.hex'), 'w') as out:
        for word in expected:
            out.write('%014x\n' % word)
    print('wrote %d jobs to %s' % (len(jobs), args.out))


if __name__ == '__main__':
    main()
