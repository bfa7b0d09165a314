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
CTX_STOP = 7
REC_SLICE_START = 0x01
REC_SLICE_END = 0x02
ERR_TRUNCATED = 1
ERR_MALFORMED = 2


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


def replay(hevc, qp, slice_type, init_field, entries, data):
    """Decodes a script of an H.264 slice on data that may end early; returns its bins, the entries
    completed and whether the data ran out."""
    coder = cabac.Coder('dec', data)
    coder.load_contexts(initial_contexts(hevc, qp, slice_type, init_field))
    done = []
    try:
        for entry in entries:
            kind = (entry >> 28) & 7
            if entry & CMD:
                break
            if kind == cabac.REQ_INIT:
                coder.init_engine()
            elif kind == cabac.REQ_REG:
                coder.decision((entry >> 16) & 0x1FF)
            elif kind == cabac.REQ_BYP1:
                coder.bypass()
            elif kind == cabac.REQ_BYP2:
                # the request of interest: a cut with one bit left for its two bins
                replay.half = coder.bit_count - coder.position == 1
                coder.bypass_bits(2)
            else:
                coder.terminate()
            done.append(entry)
    except cabac.Truncated:
        return coder.bins, done, True
    return coder.bins, done, False


def framing_slices(rng, count):
    """H.264 slices whose input breaks the usual framing: (entries, beats with flags, bins, code)."""
    cases = []
    # input cut inside a two-bin bypass request, with no beat carrying bs_in_last
    while True:
        qp = rng.randrange(10, 45)
        slice_type = rng.randrange(3)
        init_field = rng.randrange(3)
        offset = rng.randrange(16)
        entries, data, _ = encode_slice(rng, 0, qp, slice_type, init_field, 800, None)
        beats = stream.pack_beats(stream.insert_emulation_prevention(data), offset)
        found = None
        for keep in range(len(beats) - 2, 0, -1):
            replay.half = False
            bins, done, cut = replay(0, qp, slice_type, init_field, entries,
                                     stream.engine_view(beats[:keep], offset))
            if cut and replay.half and entries[len(done)] >> 28 == cabac.REQ_BYP2:
                found = (keep, bins, done)
                break
        if found is not None:
            break
    keep, bins, done = found
    flags = [(int(index == 0), 0, beat) for index, beat in enumerate(beats[:keep])]
    cases.append(('cut', qp, slice_type, init_field, offset, entries, flags, bins, done, ERR_TRUNCATED))

    # whole input with no bs_in_last: the slice ends normally before the next first beat
    qp = rng.randrange(10, 45)
    slice_type = rng.randrange(3)
    init_field = rng.randrange(3)
    offset = rng.randrange(16)
    entries, data, _ = encode_slice(rng, 0, qp, slice_type, init_field, 200, None)
    beats = stream.pack_beats(stream.insert_emulation_prevention(data), offset)
    flags = [(int(index == 0), 0, beat) for index, beat in enumerate(beats)]
    bins, done, _ = replay(0, qp, slice_type, init_field, entries, stream.engine_view(beats, offset))
    cases.append(('open', qp, slice_type, init_field, offset, entries, flags, bins, done, 0))

    # an error half way, which discards the rest of the input, with and without bs_in_last
    for last in (0, 1):
        qp = rng.randrange(10, 45)
        slice_type = rng.randrange(3)
        init_field = rng.randrange(3)
        offset = rng.randrange(16)
        entries, data, _ = encode_slice(rng, 0, qp, slice_type, init_field, 800, None)
        beats = stream.pack_beats(stream.insert_emulation_prevention(data), offset)
        stop = len(entries) // 4
        entries = entries[:stop] + [CMD | CTX_STOP << 28] + entries[stop:]
        flags = [(int(index == 0), int(last and index == len(beats) - 1), beat) for index, beat in enumerate(beats)]
        bins, done, _ = replay(0, qp, slice_type, init_field, entries, stream.engine_view(beats, offset))
        cases.append(('stop', qp, slice_type, init_field, offset, entries, flags, bins, done, ERR_MALFORMED))
    return cases[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--slices', type=int, default=12)
    parser.add_argument('--framing', type=int, default=4, help='slices with broken input framing')
    parser.add_argument('--out', default=os.path.join('tests', 'cases', 'unit_engine'))
    args = parser.parse_args()
    rng = random.Random(args.seed)
    codes = []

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
        codes.append(0)

    # each of these starts on the beat after the previous slice's input
    for case in framing_slices(rng, args.framing):
        _, qp, slice_type, init_field, offset, entries, flags, slice_bins, done, code = case
        number = len(slices)
        pipe = rng.randrange(4)
        desc0 = ((pipe << 3) | (number % 64) << 7 | slice_type << 13 | offset << 16 | (qp & 0x7F) << 20
                 | init_field << 27)
        ps0 = 1920 << 1 | 1080 << 14 | 1 << 27
        slices.append((desc0, 0, number, ps0, 0, 0, 0, 0, 0, 0, 0, len(beats), len(flags),
                       len(entries_all), len(entries)))
        entries_all.extend(entries)
        beats.extend(flags)
        records.append(REC_SLICE_START << 24 | number)
        for entry in done:
            kind = (entry >> 28) & 7
            records.append(request_record(kind, (entry >> 16) & 0x1FF, entry & 0xFFFF))
        records.append(REC_SLICE_END << 24 | code << 20)
        bins += slice_bins
        codes.append(code)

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
    with open(os.path.join(args.out, 'codes.hex'), 'w') as out:
        for code in codes:
            out.write('%x\n' % code)
    with open(os.path.join(args.out, 'records.hex'), 'w') as out:
        for record in records:
            out.write('%08x\n' % record)
    print('wrote %d slices, %d beats, %d script entries, %d records, %d bins to %s'
          % (len(slices), len(beats), len(entries_all), len(records), bins, args.out))


if __name__ == '__main__':
    main()
