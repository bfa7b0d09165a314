import argparse
import os
import sys
from collections import Counter

from .cabac import (REQ_REG, REQ_BYP1, REQ_BYP2, REQ_TERM, REQ_RAW, REQ_ALIGN, REQ_INIT, EV_UNIT,
                    EV_CTX)
from .decoder import EngineState, decode_slice
from .descriptor import Descriptor
from .generate import BIN_FLAGS
from .hevc import CTX_STORE_WPP, CTX_LOAD_WPP, CTX_STORE_DEP, CTX_LOAD_DEP, CTX_INIT_FRESH
from .stream import engine_view

SLICE_START_CYCLES = 48
CONTEXT_IMAGE_CYCLES = 24
INIT_FRESH_CYCLES = 48
UNIT_START_CYCLES = 1

# window terms outside the engines (estimates until the testbench measures them)
PUSH_CYCLES = 24
COMMAND_WORDS = 12
FIRST_BANK_CYCLES = 48
GRANT_CYCLES = 4
DONE_CYCLES = 10

CONTEXT_STALLS = {
    CTX_STORE_WPP: ('wavefront store', CONTEXT_IMAGE_CYCLES),
    CTX_LOAD_WPP: ('wavefront load', CONTEXT_IMAGE_CYCLES),
    CTX_STORE_DEP: ('dependent store', CONTEXT_IMAGE_CYCLES),
    CTX_LOAD_DEP: ('dependent load', CONTEXT_IMAGE_CYCLES),
    CTX_INIT_FRESH: ('fresh initialization', INIT_FRESH_CYCLES),
}

REQUEST_NAMES = {REQ_REG: 'regular', REQ_BYP1: 'bypass one', REQ_BYP2: 'bypass two',
                 REQ_TERM: 'terminate', REQ_RAW: 'raw', REQ_ALIGN: 'align', REQ_INIT: 'init'}


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def load_set(folder):
    meta = read_hex(os.path.join(folder, 'meta.hex'))
    psets = read_hex(os.path.join(folder, 'psets.hex'))
    beats = read_hex(os.path.join(folder, 'beats.hex'))
    slices = []
    for value in read_hex(os.path.join(folder, 'slices.hex')):
        slices.append([(value >> (32 * i)) & 0xFFFFFFFF for i in range(8)])
    if meta[0] != len(slices) or meta[1] != len(beats):
        raise ValueError('%s: meta.hex does not match the files' % folder)
    return psets, slices, beats


def slice_cycles(log, requests, bins, stalls):
    cycles = SLICE_START_CYCLES
    stalls['slice start'] += SLICE_START_CYCLES
    started = False
    for code, argument in log:
        if code == EV_UNIT:
            cycles += UNIT_START_CYCLES
            stalls['unit start'] += UNIT_START_CYCLES
        elif code == EV_CTX:
            name, count = CONTEXT_STALLS[argument]
            cycles += count
            stalls[name] += count
        elif code == REQ_INIT and not started:
            # the first engine start is part of the slice start
            started = True
        else:
            requests[code] += 1
            cycles += 1
            if code == REQ_REG:
                bins['regular'] += 1
            elif code == REQ_BYP1:
                bins['bypass'] += 1
            elif code == REQ_BYP2:
                bins['bypass'] += 2
            elif code == REQ_TERM:
                bins['terminate'] += 1
    return cycles


def predict(folder, engines=8, verbose=True):
    psets, slices, beats = load_set(folder)
    states = [EngineState() for _ in range(8)]
    requests = Counter()
    bins = Counter()
    stalls = Counter()
    total_bins = 0
    command_free = 0
    engine_free = [0] * 8
    engine_loaded = [None] * 8
    finish = 0
    pushes = 0
    for number, fields in enumerate(slices):
        desc = Descriptor.from_words(fields[:3])

        # a build with fewer engines leaves out the other engines' slices, as the bench does
        if desc.engine >= engines:
            continue
        pset = psets[8 * desc.pset:8 * desc.pset + 8]
        view = engine_view(beats[fields[3]:fields[3] + fields[4]], desc.byte_offset)
        result = decode_slice(fields[:3], pset, states[desc.engine], view, log=True)
        if result.bins != fields[7] & ~BIN_FLAGS:
            raise ValueError('slice %d: %d bins decoded, %d in slices.hex' % (number, result.bins, fields[7] & ~BIN_FLAGS))
        total_bins += result.bins
        cycles = slice_cycles(result.log, requests, bins, stalls)

        # queue, descriptor bus and the engine's running and loaded places
        pushed = pushes * PUSH_CYCLES
        pushes += 1
        sent = max(pushed, command_free, engine_loaded[desc.engine] or 0)
        command_free = sent + COMMAND_WORDS
        received = sent + COMMAND_WORDS
        if engine_loaded[desc.engine] is None:
            received += GRANT_CYCLES + FIRST_BANK_CYCLES
            stalls['first bank'] += FIRST_BANK_CYCLES
        start = max(received, engine_free[desc.engine])
        engine_loaded[desc.engine] = start
        engine_free[desc.engine] = start + cycles
        finish = max(finish, engine_free[desc.engine])
    window = finish + DONE_CYCLES
    figure = total_bins / engines / window
    if verbose:
        print('set %s: %d slices, %d bins, window %d cycles' % (folder, len(slices), total_bins, window))
        print('bins: ' + ', '.join('%s %d' % (name, bins[name]) for name in ('regular', 'bypass', 'terminate')))
        print('requests: ' + ', '.join('%s %d' % (REQUEST_NAMES[code], requests[code])
                                      for code in sorted(requests)))
        print('stalls: ' + ', '.join('%s %d' % (name, count) for name, count in sorted(stalls.items())))
        for engine in range(engines):
            print('engine %d busy until cycle %d' % (engine, engine_free[engine]))
        print('mixed_bins_per_engine_cycle %.3f' % figure)
    return figure


def main(argv=None):
    parser = argparse.ArgumentParser(description='predict bins per engine cycle from the cycle schedule')
    parser.add_argument('folder', nargs='?', default=os.path.join('tests', 'cases', 'mixed'))
    parser.add_argument('--engines', type=int, default=8, choices=(6, 8))
    args = parser.parse_args(argv)
    predict(args.folder, engines=args.engines)
    return 0


if __name__ == '__main__':
    sys.exit(main())
