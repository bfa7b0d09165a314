#!/usr/bin/env python3
"""Vectors for tests/unit/engine_tb.sv, which runs the engine with the scripted decoder in
tests/unit/engine_stub/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model import cabac, init_table, stream, tables_h264, tables_hevc  # noqa: E402

CMD = 1 << 31
CTX_STORE_WPP = 2
CTX_LOAD_WPP = 3
CTX_STORE_DEP = 4
CTX_LOAD_DEP = 5
CTX_INIT_FRESH = 6
REC_SLICE_START = 0x01
REC_SLICE_END = 0x02


def request_record(kind, arg, value):
    return (0x80 | kind) << 24 | (arg & 0xFF) << 16 | value


def initial_contexts(hevc, qp, slice_type, init_field):
    coder = cabac.Coder('enc')
    if hevc:
        coder.init_contexts_hevc(tables_hevc.INIT_VALUES[tables_hevc.init_type(slice_type, init_field & 1)], qp)
    else:
        coder.init_contexts_h264(tables_h264.table_rows(slice_type, init_field), qp)
    return coder.contexts


def encode_slice(rng, hevc, qp, slice_type, init_field, length, dep_image):
    contexts = initial_contexts(hevc, qp, slice_type, init_field)
    count = len(contexts)
    coder = cabac.Coder('enc')
    coder.load_contexts(contexts)
    entries = []
    wpp_image = None
    if dep_image is not None:
        entries.append(CMD | CTX_LOAD_DEP << 28)
        coder.load_contexts(dep_image)
        coder.contexts.extend(contexts[len(dep_image):])
    working = [rng.randrange(count) for _ in range(6)]

    coder.init_engine()
    entries.append(cabac.REQ_INIT << 28)
    while len(entries) < length:
        choice = rng.random()
        if choice < 0.55:
            if rng.random() < 0.05:
                working[rng.randrange(len(working))] = rng.randrange(count)
            k = rng.choice(working)
            state, mps = coder.contexts[k]
            value = mps if rng.random() < 0.8 else 1 - mps
            coder.decision(k, value)
            entries.append(cabac.REQ_REG << 28 | k << 16 | value)
        elif choice < 0.65:
            value = rng.randrange(2)
            coder.bypass(value)
            entries.append(cabac.REQ_BYP1 << 28 | value)
        elif choice < 0.85:
            value = rng.randrange(4)
            coder.bypass_bits(2, value)
            entries.append(cabac.REQ_BYP2 << 28 | value)
        elif choice < 0.97:
            coder.terminate(0)
            entries.append(cabac.REQ_TERM << 28)
        elif hevc:
            # context commands between bins; the arithmetic engine goes on as it is
            command = rng.choice([CTX_STORE_WPP, CTX_LOAD_WPP, CTX_STORE_DEP, CTX_INIT_FRESH])
            if command == CTX_LOAD_WPP and wpp_image is None:
                command = CTX_STORE_WPP
            if command == CTX_STORE_WPP:
                wpp_image = coder.save_contexts()[:160]
            elif command == CTX_LOAD_WPP:
                coder.contexts[:160] = [list(context) for context in wpp_image]
            elif command == CTX_INIT_FRESH:
                coder.load_contexts(initial_contexts(hevc, qp, slice_type, init_field))
            entries.append(CMD | command << 28)
    coder.terminate(1)
    entries.append(cabac.REQ_TERM << 28 | 1)
    image = None
    if hevc:
        entries.append(CMD | CTX_STORE_DEP << 28)
        image = coder.save_contexts()[:160]
    return entries, coder.finish(), image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--slices', type=int, default=12)
    parser.add_argument('--out', default=os.path.join('tests', 'cases', 'unit_engine'))
    args = parser.parse_args()
    rng = random.Random(args.seed)

    slices = []
    beats = []
    entries_all = []
    records = []
    bins = 0
    dep_image = None
    for number in range(args.slices):
        hevc = number % 2
        qp = rng.randrange(-6, 56)
        slice_type = rng.randrange(3)
        init_field = rng.randrange(2) if hevc else rng.randrange(3)
        offset = rng.randrange(16)
        pipe = rng.randrange(4)
        length = rng.choice([30, 200, 800])
        # an HEVC slice may continue the contexts that the HEVC slice before it stored
        use_dep = hevc and dep_image is not None and rng.random() < 0.5
        entries, data, image = encode_slice(rng, hevc, qp, slice_type, init_field, length,
                                            dep_image if use_dep else None)
        if hevc:
            dep_image = image
        payload = stream.insert_emulation_prevention(data)
        slice_beats = stream.pack_beats(payload, offset, rng.choice([0x00, 0x03, 0xff]))
        desc0 = ((pipe << 3) | (number % 64) << 7 | slice_type << 13 | offset << 16 | (qp & 0x7F) << 20
                 | init_field << 27)
        desc2 = number
        ps0 = hevc | 1920 << 1 | 1080 << 14 | 1 << 27
        first_beat = len(beats)
        for index, beat in enumerate(slice_beats):
            beats.append((int(index == 0), int(index == len(slice_beats) - 1), beat))
        slices.append((desc0, 0, desc2, ps0, 0, 0, 0, 0, 0, 0, 0, first_beat, len(slice_beats),
                       len(entries_all), len(entries)))
        entries_all.extend(entries)

        records.append(REC_SLICE_START << 24 | desc2)
        for entry in entries:
            if entry & CMD:
                continue
            kind = (entry >> 28) & 7
            records.append(request_record(kind, (entry >> 16) & 0x1FF, entry & 0xFFFF))
            bins += {cabac.REQ_REG: 1, cabac.REQ_BYP1: 1, cabac.REQ_BYP2: 2, cabac.REQ_TERM: 1}.get(kind, 0)
        records.append(REC_SLICE_END << 24)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'meta.hex'), 'w') as out:
        out.write('%08x\n%08x\n%08x\n%08x\n%08x\n' % (len(slices), len(beats), len(entries_all), len(records), bins))
    with open(os.path.join(args.out, 'table.hex'), 'w') as out:
        for word in init_table.build():
            out.write('%032x\n' % word)
    with open(os.path.join(args.out, 'slices.hex'), 'w') as out:
        for fields in slices:
            out.write(''.join('%08x' % field for field in reversed(fields)) + '\n')
    with open(os.path.join(args.out, 'beats.hex'), 'w') as out:
        for first, last, data in beats:
            out.write('%033x\n' % ((first << 129) | (last << 128) | data))
    with open(os.path.join(args.out, 'script.hex'), 'w') as out:
        for entry in entries_all:
            out.write('%08x\n' % entry)
    with open(os.path.join(args.out, 'records.hex'), 'w') as out:
        for record in records:
            out.write('%08x\n' % record)
    print('wrote %d slices, %d beats, %d script entries, %d records, %d bins to %s'
          % (len(slices), len(beats), len(entries_all), len(records), bins, args.out))


if __name__ == '__main__':
    main()
