import argparse
import os
import random
import sys

from .decoder import EngineState, decode_slice, encode_slice
from .descriptor import (CODEC_H264, CODEC_HEVC, SLICE_I, SLICE_P, SLICE_B, Descriptor,
                         ParameterSet)
from .hevc_source import Profile, RandomSource
from .records import ERR_NONE, ERR_TRUNCATED, ERR_MALFORMED, ERR_UNSUPPORTED, ERR_DEPENDENT_ORDER, word
from .stream import engine_view, insert_emulation_prevention, pack_beats
from . import init_table

try:
    from .h264 import H264Chooser
except ImportError:
    H264Chooser = None

SEED = 20240611
SLICE_BINS_LOW = 3000
SLICE_BINS_HIGH = 6000

# bit 31 of the bins field in slices.hex marks a slice cut short. Its last beat goes without
# bs_in_last, and the engine's next slice, which starts with bs_in_first, ends its input.
OPEN_END = 1 << 31

# bit 30 marks a slice that ends with error 2 on an HEVC coefficient level out of range. The engine
# finds such a level a cycle after its last bin, so ENG_BINS may also count the bin that follows it.
LEVEL_FAULT = 1 << 30
BIN_FLAGS = OPEN_END | LEVEL_FAULT


class GenerationError(Exception):
    pass


def h264_pset(width=1920, height=1080, transform_8x8=1):
    return ParameterSet(codec=CODEC_H264, width=width, height=height, transform_8x8_mode=transform_8x8,
                        frame_mbs_only=1, direct_8x8_inference=1)


def hevc_pset(width=1920, height=1080, ctb=6, **fields):
    settings = dict(codec=CODEC_HEVC, width=width, height=height, log2_ctb=ctb, log2_min_cb=3,
                    log2_min_tb=2, log2_max_tb=min(5, ctb), max_depth_inter=2, max_depth_intra=1,
                    amp=1, sao=1, sign_hiding=1, cu_qp_delta=1, diff_cu_qp_delta_depth=1,
                    transform_skip=1, pcm_depth_luma_minus1=7, pcm_depth_chroma_minus1=7,
                    log2_min_pcm=3, log2_max_pcm=min(5, ctb))
    settings.update(fields)
    return ParameterSet(**settings)


class CaseSet:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.psets = [ParameterSet(codec=0, width=0, height=0, frame_mbs_only=0, chroma_format_idc=0)
                      for _ in range(4)]
        self.slices = []
        self.beats = []
        self.records = []
        self.encoder_states = [EngineState() for _ in range(8)]
        self.decoder_states = [EngineState() for _ in range(8)]
        self.tags = 0

    def descriptor(self, engine, pset, slice_type, qp, **fields):
        self.tags += 1
        settings = dict(engine=engine, pipe=self.rng.randrange(4), pset=pset, slice_type=slice_type,
                        qp=qp, byte_offset=self.rng.randrange(16), tag=self.tags,
                        num_ref_l0_minus1=self.rng.randrange(4), num_ref_l1_minus1=self.rng.randrange(3),
                        max_merge_cand=self.rng.randint(1, 5), cabac_init=self.rng.randrange(2))
        if self.psets[pset].codec == CODEC_HEVC:
            settings.update(sao_luma=self.rng.randrange(2), sao_chroma=self.rng.randrange(2),
                            mvd_l1_zero=int(self.rng.random() < 0.3))
        else:
            settings.update(cabac_init=self.rng.randrange(3))
        settings.update(fields)
        return Descriptor(**settings)

    def encode(self, desc, source, allow_error=False):
        pset = self.psets[desc.pset]
        return encode_slice(desc.words(), pset.words(), self.encoder_states[desc.engine], source,
                            allow_error=allow_error)

    def emit(self, desc, escaped, expected=None, code=ERR_NONE, open_end=False):
        pset = self.psets[desc.pset]
        beats = pack_beats(escaped, desc.byte_offset)
        view = engine_view(beats, desc.byte_offset)
        result = decode_slice(desc.words(), pset.words(), self.decoder_states[desc.engine], view)
        if result.code != code:
            raise GenerationError('%s slice %d: decoder ended with code %d, expected %d'
                                  % (self.name, len(self.slices), result.code, code))
        if expected is not None and (result.records != expected.records or result.bins != expected.bins):
            raise GenerationError('%s slice %d: decoder does not reproduce the encoder (%d/%d records, '
                                  '%d/%d bins)' % (self.name, len(self.slices), len(result.records),
                                                   len(expected.records), result.bins, expected.bins))
        words = desc.words()
        flags = (OPEN_END if open_end else 0) | (LEVEL_FAULT if result.level_fault else 0)
        self.slices.append((words[0], words[1], words[2], len(self.beats), len(beats), len(self.records),
                            len(result.records), result.bins | flags))
        self.beats.extend(beats)
        self.records.extend(word(kind, value) for kind, value in result.records)
        return result

    def good(self, desc, source, low=None, high=None):
        result = self.encode(desc, source)
        if low is not None and not low <= result.bins <= high:
            raise GenerationError('%s slice %d: %d bins outside %d..%d'
                                  % (self.name, len(self.slices), result.bins, low, high))
        return self.emit(desc, insert_emulation_prevention(result.data), result)

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, 'meta.hex'), 'w') as out:
            out.write('%08x\n%08x\n%08x\n' % (len(self.slices), len(self.beats), len(self.records)))
        with open(os.path.join(folder, 'psets.hex'), 'w') as out:
            for pset in self.psets:
                for value in pset.words():
                    out.write('%08x\n' % value)
        with open(os.path.join(folder, 'slices.hex'), 'w') as out:
            for fields in self.slices:
                value = 0
                for index, field in enumerate(fields):
                    value |= (field & 0xFFFFFFFF) << (32 * index)
                out.write('%064x\n' % value)
        with open(os.path.join(folder, 'beats.hex'), 'w') as out:
            for beat in self.beats:
                out.write('%032x\n' % beat)
        with open(os.path.join(folder, 'records.hex'), 'w') as out:
            for record in self.records:
                out.write('%08x\n' % record)

    def summary(self):
        bins = [fields[7] & ~BIN_FLAGS for fields in self.slices]
        return '%-10s %3d slices %6d beats %7d records  bins per slice %d..%d, total %d' % (
            self.name, len(self.slices), len(self.beats), len(self.records), min(bins), max(bins),
            sum(bins))


def h264_source(case, seed, **settings):
    if H264Chooser is None:
        raise GenerationError('H.264 slice data model is not available')
    return H264Chooser(seed=seed, **settings)


if H264Chooser is not None:
    class ChromaChooser(H264Chooser):
        # chroma AC blocks in most macroblocks, few luma coefficients
        def coded_block_pattern(self, data):
            luma = sum(1 << b8 for b8 in range(4) if self.random.random() < 0.2)
            chroma = 2 if self.random.random() < 0.85 else self.random.choice((0, 1))
            return luma | (chroma << 4)

        def levels(self, data, cat, count, force):
            saved = self.density
            self.density = 0.5 if cat == 4 else 0.03
            try:
                return super().levels(data, cat, count, force)
            finally:
                self.density = saved


def ranged_slice(case, make_desc, make_source, low=SLICE_BINS_LOW, high=SLICE_BINS_HIGH, tries=40):
    # a slice ends at a unit boundary, so a slice that overshoots is drawn again with another seed
    for attempt in range(tries):
        desc = make_desc()
        source = make_source(attempt)
        snapshot = (case.encoder_states[desc.engine].__dict__.copy())
        result = case.encode(desc, source)
        if low <= result.bins <= high:
            return case.emit(desc, insert_emulation_prevention(result.data), result)
        case.encoder_states[desc.engine].__dict__.update(snapshot)
        case.tags -= 1
    raise GenerationError('%s: no slice within %d..%d bins' % (case.name, low, high))


# sets

def build_basic(seed):
    case = CaseSet('basic', seed)
    case.psets[0] = h264_pset(176, 144, transform_8x8=1)
    case.psets[1] = hevc_pset(416, 240, ctb=6)
    case.psets[2] = hevc_pset(192, 128, ctb=4, transquant_bypass=1, max_depth_intra=2,
                              diff_cu_qp_delta_depth=0)
    case.psets[3] = hevc_pset(256, 128, ctb=5, bit_depth_luma_minus8=2, bit_depth_chroma_minus8=2,
                              amp=0, sign_hiding=0, log2_min_cb=4, log2_max_tb=4)
    engine = 0
    for codec_pset in (0, 1, 2, 3):
        if codec_pset == 0 and H264Chooser is None:
            continue
        for slice_type in (SLICE_I, SLICE_P, SLICE_B):
            qp = case.rng.randint(20, 38)
            desc = case.descriptor(engine % 8, codec_pset, slice_type, qp,
                                   first_unit=case.rng.randrange(8))
            target = case.rng.randint(300, 900)
            if codec_pset == 0:
                source = h264_source(case, case.rng.randrange(1 << 30), target_bins=target)
            else:
                source = RandomSource(case.rng.randrange(1 << 30),
                                      Profile.for_qp(qp, inter=slice_type != SLICE_I), target_bins=target)
            case.good(desc, source)
            engine += 1
    return case


def workload_slices(case, engines, rounds):
    case.psets[0] = h264_pset(1920, 1080, transform_8x8=1)
    case.psets[1] = hevc_pset(1920, 1080, ctb=5, transform_skip=0)
    for round_index in range(rounds):
        for engine in engines:
            hevc_slice = (engine + round_index) % 2 == 1 or H264Chooser is None
            qp = 16
            first = case.rng.randrange(2000)

            def make_desc():
                return case.descriptor(engine, 1 if hevc_slice else 0, SLICE_I, qp,
                                       stream=engine * 4 + round_index, first_unit=first)

            def make_source(attempt):
                target = case.rng.randint(3600, 5000)
                seed = case.rng.randrange(1 << 30)
                if hevc_slice:
                    profile = Profile.for_qp(qp, density=0.35, level_mean=6.0, large_level=0.08,
                                             cbf_chroma=0.3)
                    return RandomSource(seed, profile, target_bins=target)
                return h264_source(case, seed, target_bins=target, bypass_heavy=True)

            ranged_slice(case, make_desc, make_source)
    return case


def build_workload(seed):
    case = CaseSet('workload', seed)
    return workload_slices(case, range(8), 3)


def build_two_busy(seed):
    case = CaseSet('two_busy', seed)
    return workload_slices(case, (0, 1), 3)


def build_mixed(seed):
    case = CaseSet('mixed', seed)
    case.psets[0] = h264_pset(1920, 1080, transform_8x8=1)
    case.psets[1] = h264_pset(1920, 1080, transform_8x8=0)
    case.psets[2] = hevc_pset(1920, 1080, ctb=6, entropy_sync=1)
    case.psets[3] = hevc_pset(1920, 1080, ctb=6, entropy_sync=0)
    pattern = (SLICE_I, SLICE_P, SLICE_P, SLICE_B, SLICE_B)
    number = 0
    for round_index in range(3):
        for engine in range(8):
            slice_type = pattern[number % 5]
            number += 1
            hevc_slice = (engine + round_index) % 2 == 1 or H264Chooser is None
            variant = (engine // 2 + round_index) % 2
            pset = (2 + variant) if hevc_slice else variant
            qp = case.rng.randint(22, 37)
            if hevc_slice and variant == 0:
                # a wavefront slice that starts inside a row must end in it, so start at a row
                first = case.rng.randrange(15) * 30
            elif hevc_slice:
                first = case.rng.randrange(480)
            else:
                first = case.rng.randrange(8000)

            def make_desc():
                return case.descriptor(engine, pset, slice_type, qp, stream=pset * 16 + engine,
                                       first_unit=first)

            def make_source(attempt):
                target = case.rng.randint(3300, 5000)
                seed = case.rng.randrange(1 << 30)
                if hevc_slice:
                    profile = Profile.for_qp(qp, inter=slice_type != SLICE_I)
                    return RandomSource(seed, profile, target_bins=target)
                return h264_source(case, seed, target_bins=target)

            ranged_slice(case, make_desc, make_source)
    return case


def build_errors(seed):
    case = CaseSet('errors', seed)
    case.psets[0] = h264_pset(352, 288, transform_8x8=1)
    case.psets[1] = hevc_pset(256, 128, ctb=5)
    case.psets[2] = hevc_pset(256, 128, ctb=5, chroma_format_idc=2)
    case.psets[3] = h264_pset(352, 288)
    case.psets[3].frame_mbs_only = 0
    rng = case.rng

    def hevc_source(qp, slice_type, **settings):
        return RandomSource(rng.randrange(1 << 30), Profile.for_qp(qp, inter=slice_type != SLICE_I),
                            **settings)

    def good_hevc(engine, stream):
        qp = rng.randint(22, 37)
        slice_type = rng.choice((SLICE_I, SLICE_P, SLICE_B))
        desc = case.descriptor(engine, 1, slice_type, qp, stream=stream, first_unit=rng.randrange(8))
        case.good(desc, hevc_source(qp, slice_type, target_bins=800))

    def good_h264(engine, stream):
        qp = rng.randint(22, 37)
        desc = case.descriptor(engine, 0, rng.choice((SLICE_I, SLICE_P, SLICE_B)), qp, stream=stream,
                               first_unit=rng.randrange(20))
        case.good(desc, h264_source(case, rng.randrange(1 << 30), target_bins=800))

    def truncated(desc, source):
        result = case.encode(desc, source)
        escaped = insert_emulation_prevention(result.data)
        for cut in range(len(escaped) * 3 // 5, 16, -7):
            beats = pack_beats(escaped[:cut], desc.byte_offset)
            view = engine_view(beats, desc.byte_offset)
            probe = decode_slice(desc.words(), case.psets[desc.pset].words(), EngineState(), view)
            if probe.code == ERR_TRUNCATED:
                return case.emit(desc, escaped[:cut], code=ERR_TRUNCATED)
        raise GenerationError('errors: no cut point gives a truncated slice')

    # truncated slices, HEVC then H.264
    qp = 30
    truncated(case.descriptor(0, 1, SLICE_P, qp, stream=1), hevc_source(qp, SLICE_P, target_bins=1200))
    good_hevc(0, 2)
    if H264Chooser is not None:
        truncated(case.descriptor(1, 0, SLICE_B, qp, stream=3),
                  h264_source(case, rng.randrange(1 << 30), target_bins=1200))
        good_h264(1, 4)

    # malformed: end_of_slice_segment_flag 0 after the last CTB, and CuQpDeltaVal out of range
    desc = case.descriptor(2, 1, SLICE_I, 34, stream=5, first_unit=27)
    result = case.encode(desc, hevc_source(34, SLICE_I, fault='end', target_bins=1 << 30), allow_error=True)
    case.emit(desc, insert_emulation_prevention(result.data), result, code=ERR_MALFORMED)
    good_hevc(2, 6)
    desc = case.descriptor(3, 1, SLICE_B, 26, stream=7)
    result = case.encode(desc, hevc_source(26, SLICE_B, fault='qp_delta', target_bins=900), allow_error=True)
    case.emit(desc, insert_emulation_prevention(result.data), result, code=ERR_MALFORMED)
    good_hevc(3, 8)

    # H.264 mb_qp_delta out of range with input left over, then a slice on the same engine
    if H264Chooser is not None:
        desc = case.descriptor(1, 0, SLICE_P, 28, stream=20, first_unit=rng.randrange(20))
        source = h264_source(case, rng.randrange(1 << 30), target_bins=1200, fault='qp_delta',
                             fault_after=4)
        result = case.encode(desc, source, allow_error=True)
        trailer = bytes(rng.randrange(256) for _ in range(120))
        case.emit(desc, insert_emulation_prevention(result.data + trailer), result, code=ERR_MALFORMED)
        good_h264(1, 21)

    # unsupported parameter sets, HEVC 4:2:2 and H.264 field coding
    garbage = bytes(rng.randrange(256) for _ in range(90))
    case.emit(case.descriptor(4, 2, SLICE_I, 30, stream=9), insert_emulation_prevention(garbage),
              code=ERR_UNSUPPORTED)
    good_hevc(4, 10)
    if H264Chooser is not None:
        case.emit(case.descriptor(5, 3, SLICE_P, 30, stream=11), insert_emulation_prevention(garbage),
                  code=ERR_UNSUPPORTED)
        good_h264(5, 12)

    # dependent segment after a segment of another stream
    desc = case.descriptor(6, 1, SLICE_P, 30, stream=13, first_unit=0)
    case.good(desc, hevc_source(30, SLICE_P, segment_ctbs=3))
    desc = case.descriptor(6, 1, SLICE_P, 30, stream=14, first_unit=3, dependent=1)
    case.encoder_states[6].stream = 14
    result = case.encode(desc, hevc_source(30, SLICE_P, segment_ctbs=3))
    case.emit(desc, insert_emulation_prevention(result.data), code=ERR_DEPENDENT_ORDER)
    good_hevc(6, 15)

    # dependent segment after a truncated segment of its own stream
    qp = 27
    truncated(case.descriptor(7, 1, SLICE_B, qp, stream=16, first_unit=0),
              hevc_source(qp, SLICE_B, segment_ctbs=6))
    desc = case.descriptor(7, 1, SLICE_B, qp, stream=16, first_unit=6, dependent=1)
    result = case.encode(desc, hevc_source(qp, SLICE_B, segment_ctbs=3))
    case.emit(desc, insert_emulation_prevention(result.data), code=ERR_DEPENDENT_ORDER)
    good_hevc(7, 17)

    # input cut short after half its beats, with the engine's next slice right behind it
    qp = 29
    desc = case.descriptor(3, 1, SLICE_P, qp, stream=18)
    result = case.encode(desc, hevc_source(qp, SLICE_P, target_bins=1200))
    escaped = insert_emulation_prevention(result.data)
    kept = len(pack_beats(escaped, desc.byte_offset)) // 2
    case.emit(desc, escaped[:16 * kept - desc.byte_offset], code=ERR_TRUNCATED, open_end=True)
    good_hevc(3, 19)

    # truncated slice with nothing behind it on its engine
    qp = 31
    truncated(case.descriptor(4, 1, SLICE_B, qp, stream=22), hevc_source(qp, SLICE_B, target_bins=1200))

    # dependent segment after an H.264 slice of its own stream that ended with an error
    if H264Chooser is not None:
        case.emit(case.descriptor(0, 3, SLICE_P, 30, stream=23), insert_emulation_prevention(garbage),
                  code=ERR_UNSUPPORTED)
        filler = bytes(rng.randrange(256) for _ in range(60))
        case.emit(case.descriptor(0, 1, SLICE_P, 30, stream=23, first_unit=3, dependent=1),
                  insert_emulation_prevention(filler), code=ERR_DEPENDENT_ORDER)

    # dependent segment after an H.264 slice of its own stream that completed. its data is a real
    # continuation, encoded behind an HEVC segment of the stream that is never sent.
    if H264Chooser is not None:
        good_h264(0, 24)
        desc = case.descriptor(0, 1, SLICE_P, 30, stream=24, first_unit=3, dependent=1)
        leading = Descriptor.from_words(desc.words())
        leading.dependent = 0
        leading.first_unit = 0
        state = EngineState()
        pset = case.psets[1].words()
        encode_slice(leading.words(), pset, state, hevc_source(30, SLICE_P, segment_ctbs=3))
        result = encode_slice(desc.words(), pset, state, hevc_source(30, SLICE_P, segment_ctbs=3))
        case.emit(desc, insert_emulation_prevention(result.data), code=ERR_DEPENDENT_ORDER)
        good_hevc(0, 25)
    return case


def build_wavefront(seed):
    case = CaseSet('wavefront', seed)
    case.psets[0] = hevc_pset(32, 64, ctb=4, entropy_sync=1)
    case.psets[1] = hevc_pset(96, 96, ctb=5, entropy_sync=1)
    case.psets[2] = hevc_pset(320, 48, ctb=4, entropy_sync=1)
    case.psets[3] = hevc_pset(192, 128, ctb=6, entropy_sync=1)
    rng = case.rng
    engine = 0
    for pset in range(4):
        ctb = 1 << case.psets[pset].log2_ctb
        width_ctbs = -(-case.psets[pset].width // ctb)
        height_ctbs = -(-case.psets[pset].height // ctb)
        stream = pset * 2

        # whole picture in one segment
        qp = rng.randint(30, 38)
        slice_type = rng.choice((SLICE_I, SLICE_P, SLICE_B, SLICE_B))
        desc = case.descriptor(engine % 8, pset, slice_type, qp, stream=stream, first_unit=0, sao_luma=1)
        profile = Profile.for_qp(qp, inter=slice_type != SLICE_I, sao_merge=0.2)
        case.good(desc, RandomSource(rng.randrange(1 << 30), profile, segment_ctbs=width_ctbs * height_ctbs))
        engine += 1

        # one dependent segment per CTB row
        qp = rng.randint(30, 38)
        slice_type = rng.choice((SLICE_I, SLICE_P, SLICE_B, SLICE_B))
        settings = dict(sao_luma=1, sao_chroma=rng.randrange(2), cabac_init=rng.randrange(2),
                        max_merge_cand=rng.randint(1, 5), num_ref_l0_minus1=1, num_ref_l1_minus1=1,
                        mvd_l1_zero=0)
        profile = Profile.for_qp(qp, inter=slice_type != SLICE_I, sao_merge=0.2)
        for row in range(height_ctbs):
            desc = case.descriptor(engine % 8, pset, slice_type, qp, stream=stream + 1,
                                   first_unit=row * width_ctbs, dependent=int(row > 0), **settings)
            case.good(desc, RandomSource(rng.randrange(1 << 30), profile, segment_ctbs=width_ctbs))
        engine += 1
    return case


def build_tiles_pcm(seed):
    case = CaseSet('tiles_pcm', seed)
    case.psets[0] = hevc_pset(128, 64, ctb=4, tiles=1, tile_columns_minus1=1, tile_rows_minus1=1,
                              column_bounds=[3, 0, 0, 0, 0, 0, 0], row_bounds=[2, 0, 0, 0, 0, 0, 0],
                              pcm=1)
    # five tile columns, so that a slice starts in tile column 4 with bit 4 of its column set
    case.psets[1] = hevc_pset(640, 64, ctb=5, tiles=1, tile_columns_minus1=4,
                              column_bounds=[2, 5, 9, 17, 0, 0, 0], pcm=1, log2_min_pcm=3,
                              log2_max_pcm=4)
    case.psets[2] = hevc_pset(192, 96, ctb=5, pcm=1, bit_depth_luma_minus8=2,
                              bit_depth_chroma_minus8=2, pcm_depth_luma_minus1=9,
                              pcm_depth_chroma_minus1=8)
    case.psets[3] = h264_pset(176, 144, transform_8x8=1)
    rng = case.rng
    engine = 0

    # whole pictures of 2x2 and 3x1 tiles
    for pset in (0, 1):
        ctb = 1 << case.psets[pset].log2_ctb
        ctbs = -(-case.psets[pset].width // ctb) * -(-case.psets[pset].height // ctb)
        for slice_type in (SLICE_I, SLICE_B):
            qp = rng.randint(30, 38)
            desc = case.descriptor(engine % 8, pset, slice_type, qp, stream=engine, first_unit=0)
            profile = Profile.for_qp(qp, inter=slice_type != SLICE_I, pcm=0.1)
            case.good(desc, RandomSource(rng.randrange(1 << 30), profile, segment_ctbs=ctbs))
            engine += 1

    # slices starting at the second tile and inside the third, past CTB column 16
    for first, ctbs in ((5, 26), (37, 3)):
        desc = case.descriptor(engine % 8, 1, SLICE_P, 32, stream=engine, first_unit=first)
        profile = Profile.for_qp(32, inter=True, pcm=0.1)
        case.good(desc, RandomSource(rng.randrange(1 << 30), profile, segment_ctbs=ctbs))
        engine += 1

    # 10-bit samples with PCM
    for slice_type in (SLICE_I, SLICE_P):
        qp = rng.randint(28, 36)
        desc = case.descriptor(engine % 8, 2, slice_type, qp, stream=engine, first_unit=0)
        profile = Profile.for_qp(qp, inter=slice_type != SLICE_I, pcm=0.3)
        case.good(desc, RandomSource(rng.randrange(1 << 30), profile, target_bins=1500))
        engine += 1

    # H.264 I_PCM macroblocks
    if H264Chooser is not None:
        for slice_type in (SLICE_I, SLICE_P, SLICE_B):
            qp = rng.randint(24, 36)
            desc = case.descriptor(engine % 8, 3, slice_type, qp, stream=engine, first_unit=rng.randrange(10))
            case.good(desc, h264_source(case, rng.randrange(1 << 30), target_bins=1500, pcm_rate=0.15))
            engine += 1

    # the slice inside the third tile once more, on engine 0
    desc = case.descriptor(0, 1, SLICE_P, 32, stream=engine, first_unit=37)
    profile = Profile.for_qp(32, inter=True, pcm=0.1)
    case.good(desc, RandomSource(rng.randrange(1 << 30), profile, segment_ctbs=3))

    # a slice from the second tile row into the next tile column
    desc = case.descriptor(2, 0, SLICE_B, 34, stream=engine + 1, first_unit=16)
    profile = Profile.for_qp(34, inter=True, pcm=0.1)
    case.good(desc, RandomSource(rng.randrange(1 << 30), profile, segment_ctbs=16))
    return case


def build_tiles_rows(seed):
    case = CaseSet('tiles_rows', seed)
    case.psets[0] = hevc_pset(64, 96, ctb=4, tiles=1, tile_columns_minus1=1, tile_rows_minus1=2,
                              column_bounds=[2, 0, 0, 0, 0, 0, 0], row_bounds=[2, 4, 0, 0, 0, 0, 0])
    rng = case.rng

    # whole pictures of three tile rows, one on each engine
    for engine in range(8):
        slice_type = (SLICE_I, SLICE_P, SLICE_B)[engine % 3]
        qp = rng.randint(30, 38)
        desc = case.descriptor(engine, 0, slice_type, qp, stream=engine, first_unit=0)
        profile = Profile.for_qp(qp, inter=slice_type != SLICE_I)
        case.good(desc, RandomSource(rng.randrange(1 << 30), profile, segment_ctbs=24))
    return case


def build_corners(seed):
    case = CaseSet('corners', seed)
    case.psets[0] = h264_pset(176, 144, transform_8x8=1)
    case.psets[1] = hevc_pset(256, 128, ctb=6, max_depth_inter=0, max_depth_intra=0)
    case.psets[2] = hevc_pset(256, 128, ctb=5, max_depth_inter=3, max_depth_intra=3)
    case.psets[3] = hevc_pset(64, 144, ctb=4, tiles=1, tile_columns_minus1=1, tile_rows_minus1=7,
                              column_bounds=[2, 0, 0, 0, 0, 0, 0], row_bounds=[1, 2, 3, 4, 5, 6, 7])
    rng = case.rng
    sparse = dict(density=0.02, level_mean=0.3, cbf_luma=0.4, cbf_chroma=0.5, skip=0.05, root_cbf=0.8)
    for engine in range(8):
        inter = engine % 2 == 1
        slice_type = (SLICE_P, SLICE_B)[engine // 2 % 2] if inter else SLICE_I

        # H.264 macroblocks with coded chroma AC blocks side by side
        if H264Chooser is not None:
            qp = rng.randint(14, 20)
            desc = case.descriptor(engine, 0, slice_type, qp, stream=4 * engine,
                                   first_unit=rng.randrange(20))
            case.good(desc, ChromaChooser(seed=rng.randrange(1 << 30), target_bins=1200, level_scale=0.5,
                                          skip_rate=0.1, intra_rate=0.5))

        # transform trees inferred at depth 0. with a single merge candidate a merge CU goes from its
        # merge_flag straight to the transform tree, with two from either bin of merge_idx.
        for merge_candidates in ((1, 2) if inter else (5,)):
            qp = rng.randint(26, 32)
            desc = case.descriptor(engine, 1, slice_type, qp, stream=4 * engine + 1,
                                   first_unit=rng.randrange(8), max_merge_cand=merge_candidates)
            profile = Profile.for_qp(qp, inter=inter, split_cu=0.7, merge=0.7, **sparse)
            case.good(desc, RandomSource(rng.randrange(1 << 30), profile, target_bins=1000))

        # transform trees four levels deep, intra and inter
        for deep_type in (SLICE_I, slice_type if inter else SLICE_P):
            qp = rng.randint(26, 32)
            desc = case.descriptor(engine, 2, deep_type, qp, stream=4 * engine + 2,
                                   first_unit=rng.randrange(8))
            profile = Profile.for_qp(qp, inter=deep_type != SLICE_I, split_cu=0.2, split_transform=0.7,
                                     **sparse)
            case.good(desc, RandomSource(rng.randrange(1 << 30), profile, target_bins=1500))

        # eight tile rows, the whole picture or from CTB row 4 on
        qp = rng.randint(30, 36)
        first = 0 if engine % 2 == 0 else 16 + 2 * rng.randrange(2)
        desc = case.descriptor(engine, 3, slice_type, qp, stream=4 * engine + 3, first_unit=first)
        profile = Profile.for_qp(qp, inter=inter, **sparse)
        case.good(desc, RandomSource(rng.randrange(1 << 30), profile, segment_ctbs=36 - first))

    # the merge cases once more on the even engines, whose slices above are all intra
    for engine in range(0, 8, 2):
        for slice_type, merge_candidates in ((SLICE_P, 1), (SLICE_B, 2)):
            qp = rng.randint(26, 32)
            desc = case.descriptor(engine, 1, slice_type, qp, stream=4 * engine + 1,
                                   first_unit=rng.randrange(8), max_merge_cand=merge_candidates)
            profile = Profile.for_qp(qp, inter=True, split_cu=0.7, merge=0.7, **sparse)
            case.good(desc, RandomSource(rng.randrange(1 << 30), profile, target_bins=1000))
    return case


def build_test_mode(seed):
    case = CaseSet('test_mode', seed)
    case.psets[0] = hevc_pset(64, 64, ctb=6)
    rng = case.rng

    # one CTB of about 2,500 bins whose bitstream fits the prefetch window, so that a pause in
    # its middle touches no memory but the window
    def make_desc():
        return case.descriptor(0, 0, SLICE_I, 34, stream=0, first_unit=0, sao_luma=0, sao_chroma=0)

    def make_source(attempt):
        return RandomSource(rng.randrange(1 << 30), Profile.for_qp(34), segment_ctbs=1)

    ranged_slice(case, make_desc, make_source, low=2200, high=3200)
    if case.slices[-1][4] > 24:
        raise GenerationError('test_mode: %d beats, more than 24' % case.slices[-1][4])
    return case


def build_limits(seed):
    case = CaseSet('limits', seed)
    case.psets[0] = h264_pset(352, 288, transform_8x8=1)
    case.psets[1] = hevc_pset(64, 64, ctb=4)
    case.psets[2] = hevc_pset(64, 64, ctb=4, sign_hiding=0)
    rng = case.rng
    hidden_signs, coded_signs = 1, 2
    stream = iter(range(64))

    # one 16x16 CU of one transform unit per CTB, with chosen coefficients in one block
    class PlacedSource(RandomSource):
        def __init__(self, slice_type, ctu, cidx, levels, chroma):
            profile = Profile.for_qp(30, inter=slice_type != SLICE_I, split_cu=0.0, split_transform=0.0,
                                     skip=0.0, intra_in_inter=0.0, pcm=0.0, cu_qp_delta=0.0, root_cbf=1.0,
                                     cbf_luma=1.0, cbf_chroma=chroma)
            super().__init__(rng.randrange(1 << 30), profile, segment_ctbs=ctu + 3)
            self.placed = (ctu, cidx)
            self.levels = levels

        def coefficients(self, segment, log2, cidx):
            if (self.ctbs, cidx) != self.placed:
                return super().coefficients(segment, log2, cidx)
            block = [[0] * (1 << log2) for _ in range(1 << log2)]
            for (x, y), level in self.levels.items():
                block[y][x] = level
            return block

    def h264_slice(engine, slice_type):
        desc = case.descriptor(engine, 0, slice_type, 30, stream=next(stream), first_unit=rng.randrange(20))
        case.good(desc, h264_source(case, rng.randrange(1 << 30), target_bins=500))

    def hevc_slice(engine):
        desc = case.descriptor(engine, hidden_signs, SLICE_P, 30, stream=next(stream), first_unit=rng.randrange(4))
        case.good(desc, RandomSource(rng.randrange(1 << 30), Profile.for_qp(30, inter=True), segment_ctbs=4))

    # H.264 input that ends inside the engine start: first_mb_in_slice 8 and a single beat that
    # holds one byte of slice data
    def engine_start_cut(engine, slice_type):
        desc = case.descriptor(engine, 0, slice_type, 30, stream=next(stream), first_unit=8, byte_offset=15)
        case.emit(desc, bytes([rng.randrange(256)]), code=ERR_TRUNCATED)

    def level_slice(engine, pset, slice_type, levels, code, ctu=1, cidx=0, chroma=1.0, cut=False):
        desc = case.descriptor(engine, pset, slice_type, 30, stream=next(stream), first_unit=rng.randrange(4))
        result = case.encode(desc, PlacedSource(slice_type, ctu, cidx, levels, chroma),
                             allow_error=code != ERR_NONE)
        escaped = insert_emulation_prevention(result.data)
        if cut:
            # fewest bytes that still hold the faulty element, placed to end with the last beat, as
            # the engine reads the rest of that beat too
            for size in range(1, len(escaped) + 1):
                desc.byte_offset = -size % 16
                view = engine_view(pack_beats(escaped[:size], desc.byte_offset), desc.byte_offset)
                probe = decode_slice(desc.words(), case.psets[pset].words(), EngineState(), view)
                if probe.code == ERR_MALFORMED:
                    escaped = escaped[:size]
                    break
        case.emit(desc, escaped, result, code=code)

    # the previous H.264 slice of the engine ends with end_of_slice_flag 1, right before the cut
    # slice or with an HEVC slice between
    if H264Chooser is not None:
        h264_slice(0, SLICE_I)
        engine_start_cut(0, SLICE_I)
        h264_slice(0, SLICE_P)
        engine_start_cut(0, SLICE_P)
        h264_slice(0, SLICE_B)
        h264_slice(1, SLICE_B)
        hevc_slice(1)
        engine_start_cut(1, SLICE_B)
        h264_slice(1, SLICE_I)

    # HEVC levels at the ends of -32768..32767, with chroma blocks behind the luma block. (0, 0) is
    # scan position 0 and (2, 0) position 5, so that a pair of them hides the sign of the first.
    level_slice(2, hidden_signs, SLICE_I, {(0, 0): 32768}, ERR_MALFORMED)
    level_slice(2, coded_signs, SLICE_P, {(0, 0): 32768, (1, 0): -3}, ERR_MALFORMED)
    level_slice(2, hidden_signs, SLICE_B, {(0, 0): 32768, (2, 0): 2}, ERR_MALFORMED)
    level_slice(2, hidden_signs, SLICE_I, {(0, 0): 32768, (2, 0): -4}, ERR_MALFORMED)
    level_slice(2, hidden_signs, SLICE_P, {(0, 0): 32768}, ERR_MALFORMED, cidx=1)
    level_slice(3, hidden_signs, SLICE_I, {(0, 0): -32768}, ERR_NONE)
    level_slice(3, hidden_signs, SLICE_B, {(0, 0): -32768, (2, 0): 1}, ERR_NONE)
    level_slice(3, coded_signs, SLICE_P, {(0, 0): 32767}, ERR_NONE)
    level_slice(3, hidden_signs, SLICE_I, {(0, 0): 32767, (2, 0): 1}, ERR_NONE)
    level_slice(3, coded_signs, SLICE_I, {(0, 0): -32769}, ERR_MALFORMED)
    level_slice(3, hidden_signs, SLICE_P, {(0, 0): 32769}, ERR_MALFORMED)
    level_slice(3, hidden_signs, SLICE_B, {(0, 0): -32769, (2, 0): 2}, ERR_MALFORMED)

    # a faulty level as the last element of its CTB, with the whole input and cut short
    for cut in (False, True):
        level_slice(4, hidden_signs, SLICE_I, {(0, 0): -36728}, ERR_MALFORMED, ctu=2, chroma=0.0, cut=cut)
        level_slice(4, hidden_signs, SLICE_B, {(0, 0): 36728, (2, 0): 1}, ERR_MALFORMED, ctu=2, chroma=0.0,
                    cut=cut)
        level_slice(5, coded_signs, SLICE_P, {(0, 0): 32768}, ERR_MALFORMED, ctu=2, chroma=0.0, cut=cut)
        level_slice(5, hidden_signs, SLICE_I, {(0, 0): 32768, (2, 0): 2}, ERR_MALFORMED, ctu=2, chroma=0.0,
                    cut=cut)
    return case


def build_discard(seed):
    case = CaseSet('discard', seed)
    case.psets[0] = h264_pset(64, 64, transform_8x8=1)
    case.psets[1] = hevc_pset(256, 128, ctb=5)
    case.psets[2] = hevc_pset(256, 128, ctb=5, chroma_format_idc=2)
    case.psets[3] = h264_pset(176, 144, transform_8x8=1)
    rng = case.rng

    # random bytes behind the slice data stretch the input to a given number of beats
    def stretched(desc, data, beats):
        tail = bytes(rng.randrange(256) for _ in range(16 * beats))
        for extra in range(len(tail)):
            escaped = insert_emulation_prevention(data + tail[:extra])
            if len(pack_beats(escaped, desc.byte_offset)) == beats:
                return escaped
        raise GenerationError('discard: no tail gives %d beats' % beats)

    # malformed inputs longer than the prefetch window, H.264 then HEVC
    if H264Chooser is not None:
        desc = case.descriptor(0, 0, SLICE_I, 28, stream=40, first_unit=0)
        source = h264_source(case, rng.randrange(1 << 30), target_bins=800, fault='qp_delta', fault_after=0)
        result = case.encode(desc, source, allow_error=True)
        case.emit(desc, stretched(desc, result.data, 57), result, code=ERR_MALFORMED)
    desc = case.descriptor(1, 1, SLICE_B, 26, stream=41)
    source = RandomSource(rng.randrange(1 << 30), Profile.for_qp(26, inter=True), fault='qp_delta',
                          target_bins=900)
    result = case.encode(desc, source, allow_error=True)
    case.emit(desc, stretched(desc, result.data, 48), result, code=ERR_MALFORMED)

    # unsupported HEVC 4:2:2 and an unsupported slice type
    desc = case.descriptor(2, 2, SLICE_I, 30, stream=42)
    case.emit(desc, stretched(desc, b'', 45), code=ERR_UNSUPPORTED)
    desc = case.descriptor(2, 1, 3, 30, stream=43)
    case.emit(desc, stretched(desc, b'', 40), code=ERR_UNSUPPORTED)

    # two dependent segments of streams that no other slice uses
    for stream, beats in ((60, 44), (61, 36)):
        desc = case.descriptor(3, 1, SLICE_P, 30, stream=stream, first_unit=3, dependent=1)
        case.emit(desc, stretched(desc, b'', beats), code=ERR_DEPENDENT_ORDER)

    # good H.264 slices: P slices to follow the errors, I slices whose contexts come from words 0 to 39
    if H264Chooser is not None:
        for stream in (44, 45):
            desc = case.descriptor(4, 3, SLICE_P, rng.randint(24, 32), stream=stream,
                                   first_unit=rng.randrange(20))
            case.good(desc, h264_source(case, rng.randrange(1 << 30), target_bins=800))
        desc = case.descriptor(5, 0, SLICE_I, 22, stream=46, first_unit=0)
        case.good(desc, h264_source(case, rng.randrange(1 << 30)))
        desc = case.descriptor(5, 3, SLICE_I, 26, stream=47, first_unit=rng.randrange(20))
        case.good(desc, h264_source(case, rng.randrange(1 << 30), target_bins=1200))
    return case


BUILDERS = (
    ('basic', build_basic),
    ('workload', build_workload),
    ('mixed', build_mixed),
    ('two_busy', build_two_busy),
    ('errors', build_errors),
    ('wavefront', build_wavefront),
    ('tiles_pcm', build_tiles_pcm),
    ('tiles_rows', build_tiles_rows),
    ('corners', build_corners),
    ('test_mode', build_test_mode),
    ('limits', build_limits),
    ('discard', build_discard),
)


def main(argv=None):
    parser = argparse.ArgumentParser(description='write the test-case sets')
    parser.add_argument('--out', default=os.path.join('tests', 'cases'))
    parser.add_argument('sets', nargs='*')
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    init_table.write(os.path.join(args.out, 'init_table.hex'))
    for index, (name, builder) in enumerate(BUILDERS):
        if args.sets and name not in args.sets:
            continue
        try:
            case = builder(SEED + index)
        except GenerationError as error:
            print('error:', error, file=sys.stderr)
            return 1
        case.write(args.out)
        print(case.summary())
    return 0


if __name__ == '__main__':
    sys.exit(main())
