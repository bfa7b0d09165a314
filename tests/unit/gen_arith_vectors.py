#!/usr/bin/env python3
"""Vectors for tests/unit/arith_tb.sv, encoded with the model's Coder."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model import cabac, stream  # noqa: E402

CONTEXTS = 320
NO_INDEX = 0xFFFFFFFF
# flags field: bit 0 flush after the slice, bits 31:8 the bins the model decodes
SLICE_FLUSH = 1


def encode_slice(rng, length):
    contexts = [[rng.randrange(63), rng.randrange(2)] for _ in range(CONTEXTS)]
    coder = cabac.Coder('enc')
    coder.load_contexts(contexts)
    requests = []
    working = [rng.randrange(313) for _ in range(6)]

    coder.init_engine()
    requests.append((cabac.REQ_INIT, 0, 0))
    while len(requests) < length:
        choice = rng.random()
        if choice < 0.50:
            if rng.random() < 0.05:
                working[rng.randrange(len(working))] = rng.randrange(313)
            k = rng.choice(working)
            state, mps = coder.contexts[k]
            bin_value = mps if rng.random() < 0.8 else 1 - mps
            coder.decision(k, bin_value)
            requests.append((cabac.REQ_REG, k, bin_value))
        elif choice < 0.62:
            bin_value = rng.randrange(2)
            coder.bypass(bin_value)
            requests.append((cabac.REQ_BYP1, 0, bin_value))
        elif choice < 0.85:
            value = rng.randrange(4)
            coder.bypass_bits(2, value)
            requests.append((cabac.REQ_BYP2, 0, value))
        elif choice < 0.97:
            coder.terminate(0)
            requests.append((cabac.REQ_TERM, 0, 0))
        else:
            # a PCM-like stretch: terminate, align, raw samples, restart; zero samples make
            # emulation-prevention bytes likely
            coder.terminate(1)
            requests.append((cabac.REQ_TERM, 0, 1))
            coder.align()
            requests.append((cabac.REQ_ALIGN, 0, 0))
            for _ in range(rng.randrange(1, 24)):
                count = rng.randrange(1, 17)
                value = 0 if rng.random() < 0.6 else rng.randrange(1 << count)
                if rng.random() < 0.1:
                    value = 3 & ((1 << count) - 1)
                coder.raw(count, value)
                requests.append((cabac.REQ_RAW, count, value))
            coder.init_engine()
            requests.append((cabac.REQ_INIT, 0, 0))
    coder.terminate(1)
    requests.append((cabac.REQ_TERM, 0, 1))
    return contexts, requests, coder.finish()


def replay(contexts, requests, data):
    """Decodes the request list with the model; returns the index of the first request that
    runs out of bits, or None, and the number of bins decoded."""
    coder = cabac.Coder('dec', data)
    coder.load_contexts(contexts)
    for index, (kind, arg, value) in enumerate(requests):
        try:
            if kind == cabac.REQ_INIT:
                coder.init_engine()
                got = 0
            elif kind == cabac.REQ_REG:
                got = coder.decision(arg)
            elif kind == cabac.REQ_BYP1:
                got = coder.bypass()
            elif kind == cabac.REQ_BYP2:
                got = coder.bypass_bits(2)
            elif kind == cabac.REQ_TERM:
                got = coder.terminate()
            elif kind == cabac.REQ_ALIGN:
                coder.align()
                got = 0
            else:
                got = coder.raw(arg)
        except cabac.Truncated:
            return index, coder.bins
        if got != value:
            raise AssertionError('model decodes request %d as %d, not %d' % (index, got, value))
    return None, coder.bins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=12)
    parser.add_argument('--slices', type=int, default=40)
    parser.add_argument('--out', default=os.path.join('tests', 'cases', 'unit_arith'))
    args = parser.parse_args()
    rng = random.Random(args.seed)

    beats = []
    requests_all = []
    contexts_all = []
    slices = []
    for number in range(args.slices):
        length = rng.choice([20, 60, 200, 600, 1500])
        contexts, requests, data = encode_slice(rng, length)
        payload = stream.insert_emulation_prevention(data)
        offset = rng.randrange(16)
        fill = rng.choice([0x00, 0x03, 0xff, rng.randrange(256)])
        slice_beats = stream.pack_beats(payload, offset, fill)

        trunc_at = None
        flags = 0
        kind = rng.random()
        if kind < 0.15 and len(slice_beats) > 1:
            slice_beats = slice_beats[:rng.randrange(1, len(slice_beats))]
            trunc_at, bins = replay(contexts, requests, stream.engine_view(slice_beats, offset))
            if trunc_at is None:
                raise AssertionError('slice %d cut short but decodes in full' % number)
            requests = requests[:trunc_at + 1]
            flags |= SLICE_FLUSH
        else:
            if kind < 0.30:
                requests = requests[:rng.randrange(1, len(requests))]
                flags |= SLICE_FLUSH
            trunc_at, bins = replay(contexts, requests, stream.engine_view(slice_beats, offset))
            if trunc_at is not None:
                raise AssertionError('slice %d does not decode in full' % number)

        # beats of no slice ahead of a first beat are dropped by the reader
        for _ in range(rng.choice([0, 0, 1, 3])):
            beats.append((0, 0, rng.getrandbits(128)))
        first_beat = len(beats)
        for index, beat in enumerate(slice_beats):
            beats.append((int(index == 0), int(index == len(slice_beats) - 1), beat))

        slices.append((first_beat, len(slice_beats), len(requests_all), len(requests), offset,
                       NO_INDEX if trunc_at is None else trunc_at, len(contexts_all), flags | bins << 8))
        requests_all.extend(requests)
        contexts_all.extend(contexts)

    # a start offset of 510 or 511 is flagged in bit 0 of the INIT result
    first_beat = len(beats)
    for index, beat in enumerate(stream.pack_beats(bytes([0xFF, 0xC3, 0x5A]), 3)):
        beats.append((int(index == 0), 1, beat))
    slices.append((first_beat, 1, len(requests_all), 1, 3, NO_INDEX, len(contexts_all), SLICE_FLUSH))
    requests_all.append((cabac.REQ_INIT, 0, 1))
    contexts_all.extend([[0, 0]] * CONTEXTS)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'meta.hex'), 'w') as out:
        out.write('%08x\n%08x\n%08x\n' % (len(slices), len(beats), len(requests_all)))
    with open(os.path.join(args.out, 'slices.hex'), 'w') as out:
        for fields in slices:
            out.write(''.join('%08x' % field for field in reversed(fields)) + '\n')
    with open(os.path.join(args.out, 'beats.hex'), 'w') as out:
        for first, last, data in beats:
            out.write('%033x\n' % ((first << 129) | (last << 128) | data))
    with open(os.path.join(args.out, 'requests.hex'), 'w') as out:
        for kind, arg, value in requests_all:
            out.write('%08x\n' % ((kind << 28) | (arg << 16) | value))
    with open(os.path.join(args.out, 'contexts.hex'), 'w') as out:
        for state, mps in contexts_all:
            out.write('%02x\n' % ((state << 1) | mps))
    print('wrote %d slices, %d beats, %d requests to %s' % (len(slices), len(beats), len(requests_all), args.out))


if __name__ == '__main__':
    main()
