#!/usr/bin/env python3
"""Case set for the syntax benches in which an engine start (INIT) reads a start offset of 510 or
511: at the slice start, after PCM samples and after end_of_subset_one_bit."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model import cabac  # noqa: E402
from model.decoder import EngineState, decode_slice  # noqa: E402
from model.descriptor import SLICE_B, SLICE_I, SLICE_P  # noqa: E402
from model.generate import CaseSet, h264_pset, hevc_pset, h264_source  # noqa: E402
from model.hevc_source import Profile, RandomSource  # noqa: E402
from model.records import ERR_MALFORMED, REC_PCM_SAMPLE, REC_HEVC_END_OF_SUBSET_ONE_BIT  # noqa: E402
from model.stream import insert_emulation_prevention  # noqa: E402

KINDS = ('first', 'pcm', 'subset')


def engine_starts(case, desc, data):
    """Bit positions of the engine starts when the slice data is decoded, each with its kind."""
    starts = []
    original = cabac.Coder.init_engine

    def record_start(coder):
        if coder.decoding:
            last = coder.records[-1][0] if coder.records else None
            if not starts:
                kind = 'first'
            elif last == REC_PCM_SAMPLE:
                kind = 'pcm'
            elif last == REC_HEVC_END_OF_SUBSET_ONE_BIT:
                kind = 'subset'
            else:
                kind = 'other'
            starts.append((coder.position, kind))
        original(coder)

    cabac.Coder.init_engine = record_start
    try:
        decode_slice(desc.words(), case.psets[desc.pset].words(), EngineState(), data)
    finally:
        cabac.Coder.init_engine = original
    return starts


def set_ones(data, position, count=9):
    out = bytearray(data) + bytes(4)
    for bit in range(position, position + count):
        out[bit >> 3] |= 0x80 >> (bit & 7)
    return bytes(out)


def faulty(case, desc, source, kind):
    """Encodes a good slice, then forces the start offset of its first engine start of the kind."""
    result = case.encode(desc, source)
    for position, found in engine_starts(case, desc, result.data):
        if found == kind:
            return case.emit(desc, insert_emulation_prevention(set_ones(result.data, position)),
                             code=ERR_MALFORMED)
    return None


def build(seed):
    case = CaseSet('unit_start_fault', seed)
    case.psets[0] = h264_pset(176, 144, transform_8x8=1)
    case.psets[1] = hevc_pset(128, 64, ctb=4, tiles=1, tile_columns_minus1=1, tile_rows_minus1=1,
                              column_bounds=[3, 0, 0, 0, 0, 0, 0], row_bounds=[2, 0, 0, 0, 0, 0, 0], pcm=1)
    case.psets[2] = hevc_pset(192, 96, ctb=5, pcm=1, bit_depth_luma_minus8=2, bit_depth_chroma_minus8=2,
                              pcm_depth_luma_minus1=9, pcm_depth_chroma_minus1=8)
    rng = case.rng
    wanted = {(0, 'first'): 2, (0, 'pcm'): 2, (1, 'first'): 1, (1, 'pcm'): 1, (1, 'subset'): 2, (2, 'pcm'): 1}
    made = {key: 0 for key in wanted}
    for attempt in range(400):
        missing = [key for key in wanted if made[key] < wanted[key]]
        if not missing:
            break
        pset, kind = missing[0]
        slice_type = rng.choice((SLICE_I, SLICE_P, SLICE_B))
        qp = rng.randint(24, 36)
        if pset == 0:
            desc = case.descriptor(0, 0, slice_type, qp, stream=attempt % 64, first_unit=rng.randrange(10))
            source = h264_source(case, rng.randrange(1 << 30), target_bins=1500, pcm_rate=0.2)
        else:
            ctbs = 8 if pset == 1 else 18
            desc = case.descriptor(0, pset, slice_type, qp, stream=attempt % 64, first_unit=0)
            profile = Profile.for_qp(qp, inter=slice_type != SLICE_I, pcm=0.3)
            source = RandomSource(rng.randrange(1 << 30), profile, segment_ctbs=ctbs)
        if faulty(case, desc, source, kind) is not None:
            made[(pset, kind)] += 1
        # a good slice after each, so that a bench sees the unit recover
        if pset == 0:
            desc = case.descriptor(0, 0, SLICE_P, qp, stream=attempt % 64)
            case.good(desc, h264_source(case, rng.randrange(1 << 30), target_bins=300))
        else:
            desc = case.descriptor(0, 2, SLICE_I, qp, stream=attempt % 64, first_unit=0)
            case.good(desc, RandomSource(rng.randrange(1 << 30), Profile.for_qp(qp), segment_ctbs=2))
    missing = [key for key in wanted if made[key] < wanted[key]]
    if missing:
        raise SystemExit('no case for %s' % missing)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=7)
    parser.add_argument('--out', default=os.path.join('tests', 'cases'))
    args = parser.parse_args()
    case = build(args.seed)
    case.write(args.out)
    print(case.summary())


if __name__ == '__main__':
    main()
