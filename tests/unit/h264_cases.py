import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..')))

from model import decoder  # noqa: E402
from model import records as rec  # noqa: E402
from model.cabac import Coder, Malformed  # noqa: E402
from model.descriptor import SLICE_B, SLICE_I, SLICE_P, Descriptor, ParameterSet  # noqa: E402
from model.h264 import H264Chooser, slice_data  # noqa: E402
from model.stream import engine_view, insert_emulation_prevention, pack_beats  # noqa: E402

SETS = ('basic', 'tools', 'pcm', 'shapes', 'errors', 'edge', 'unsupported',
        'random1', 'random2', 'random3', 'random4', 'random5', 'random6')


def make(slice_type, qp=28, width=176, height=144, first_mb=0, init=0, refs=(1, 1), transform_8x8=0,
         direct_8x8=1, tag=0x5A5A5):
    desc = Descriptor(slice_type=slice_type, qp=qp, cabac_init=init, first_unit=first_mb,
                      num_ref_l0_minus1=refs[0] - 1, num_ref_l1_minus1=refs[1] - 1, tag=tag)
    pset = ParameterSet(codec=0, width=width, height=height, chroma_format_idc=1,
                        transform_8x8_mode=transform_8x8, frame_mbs_only=1, direct_8x8_inference=direct_8x8)
    return desc, pset


class CaseSet:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.psets = []
        self.slices = []
        self.beats = []
        self.records = []

    def pset_index(self, pset):
        words = pset.words()
        if words not in self.psets:
            if len(self.psets) == 4:
                raise ValueError('a set holds at most four parameter sets')
            self.psets.append(words)
        return self.psets.index(words)

    # the expected records are the model's decode of exactly the bytes the engine sees
    def add(self, desc, pset, data, offset=None, expect=rec.ERR_NONE):
        desc.pset = self.pset_index(pset)
        desc.byte_offset = self.rng.randrange(16) if offset is None else offset
        beats = pack_beats(insert_emulation_prevention(data), desc.byte_offset)
        view = engine_view(beats, desc.byte_offset)
        result = decoder.decode_slice(desc.words(), pset.words(), decoder.EngineState(), view)
        if result.code != expect:
            raise ValueError('slice %06x ended with code %d, not %d' % (desc.tag, result.code, expect))
        self.slices.append((desc.words(), len(self.beats), len(beats), len(self.records), len(result.records),
                            result.bins))
        self.beats += beats
        self.records += [rec.word(kind, value) for kind, value in result.records]
        return result.records

    def good(self, desc, pset, chooser):
        result = decoder.encode_slice(desc.words(), pset.words(), decoder.EngineState(), chooser)
        if self.add(desc, pset, result.data + bytes(4)) != result.records:
            raise ValueError('slice %06x: decoder does not reproduce the encoder' % desc.tag)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, 'meta.hex'), 'w') as out:
            out.write('%08x\n%08x\n%08x\n' % (len(self.slices), len(self.beats), len(self.records)))
        with open(os.path.join(folder, 'psets.hex'), 'w') as out:
            for index in range(4):
                for word in (self.psets[index] if index < len(self.psets) else [0] * 8):
                    out.write('%08x\n' % word)
        with open(os.path.join(folder, 'slices.hex'), 'w') as out:
            for words, first_beat, beat_count, first_record, record_count, bins in self.slices:
                value = 0
                fields = list(words) + [first_beat, beat_count, first_record, record_count, bins]
                for index, field in enumerate(fields):
                    value |= (field & 0xFFFFFFFF) << (32 * index)
                out.write('%064x\n' % value)
        with open(os.path.join(folder, 'beats.hex'), 'w') as out:
            for beat in self.beats:
                out.write('%032x\n' % beat)
        with open(os.path.join(folder, 'records.hex'), 'w') as out:
            for record in self.records:
                out.write('%08x\n' % record)


class Faulty(H264Chooser):
    def __init__(self, fault, **settings):
        super().__init__(**settings)
        self.fault = fault
        self.count = 0

    def mb_qp_delta(self, data):
        if self.fault == 'qp_delta' and data.mb_count >= 3:
            return 26
        return super().mb_qp_delta(data)

    def ref_idx(self, data, lst, count):
        if self.fault == 'ref_idx' and data.mb_count >= 3:
            return count
        return super().ref_idx(data, lst, count)

    def mvd(self, data, lst, component):
        if self.fault == 'mvd_prefix' and data.mb_count >= 3:
            return 40000
        if self.fault in ('mvd_positive', 'mvd_negative') and data.mb_count >= 3:
            self.count += 1
            if self.count == 3:
                return 32768 if self.fault == 'mvd_positive' else -32768
        return super().mvd(data, lst, component)

    def levels(self, data, cat, count, force):
        values = super().levels(data, cat, count, force)
        large = {'level_prefix': 40000, 'level_positive': 32768, 'level_negative': -32768, 'level_suffix': 32771}
        if self.fault in large and data.mb_count >= 2 and any(values) and self.count < 2:
            self.count += 1
            values[max(index for index, value in enumerate(values) if value)] = large[self.fault]
        return values


def encode_with_error(desc, pset, chooser):
    coder = Coder('enc')
    coder.rec(rec.REC_SLICE_START, desc.tag)
    try:
        slice_data(coder, desc, pset, None, chooser)
    except Malformed:
        coder.terminate(1)
        return coder.finish() + bytes(16)
    raise ValueError('the chooser produced no malformed value')


def build_basic(case):
    for seed, qp in enumerate((16, 28, 37)):
        desc, pset = make(SLICE_I, qp=qp, first_mb=seed * 5, tag=0x100 + seed)
        case.good(desc, pset, H264Chooser(seed=seed, mb_count=30))
    for seed in range(3):
        desc, pset = make(SLICE_P, qp=(16, 28, 37)[seed], init=seed, refs=(1 + 2 * seed, 1), first_mb=seed * 3,
                          tag=0x200 + seed)
        case.good(desc, pset, H264Chooser(seed=100 + seed, mb_count=40))
    for seed in range(3):
        desc, pset = make(SLICE_B, qp=(37, 28, 16)[seed], init=seed, refs=(1 + seed, 1 + seed),
                          direct_8x8=seed % 2, first_mb=seed * 11, tag=0x300 + seed)
        case.good(desc, pset, H264Chooser(seed=200 + seed, mb_count=40))


def build_tools(case):
    for seed in range(3):
        desc, pset = make(SLICE_I, qp=16 + 7 * seed, transform_8x8=1, width=208, tag=0x400 + seed)
        case.good(desc, pset, H264Chooser(seed=seed + 10, mb_count=30))
    for seed in range(3):
        desc, pset = make(SLICE_P, qp=(16, 28, 37)[seed], init=seed, refs=(2 + seed, 1), transform_8x8=1,
                          first_mb=seed, tag=0x410 + seed)
        case.good(desc, pset, H264Chooser(seed=110 + seed, mb_count=40))
    for seed in range(4):
        desc, pset = make(SLICE_B, qp=(37, 28, 16, 22)[seed], init=seed % 3, refs=(1 + seed % 3, 1 + seed // 2),
                          transform_8x8=1, direct_8x8=seed // 2, first_mb=seed * 7, tag=0x420 + seed)
        case.good(desc, pset, H264Chooser(seed=210 + seed, mb_count=40))


def build_pcm(case):
    for seed, slice_type in enumerate((SLICE_I, SLICE_P, SLICE_B)):
        desc, pset = make(slice_type, qp=30, transform_8x8=1, tag=0x500 + seed)
        case.good(desc, pset, H264Chooser(seed=300 + seed, mb_count=25, pcm_rate=0.2, intra_rate=0.5))
    desc, pset = make(SLICE_I, qp=16, transform_8x8=1, tag=0x510)
    case.good(desc, pset, H264Chooser(seed=400, mb_count=12, bypass_heavy=True))
    desc, pset = make(SLICE_P, qp=12, tag=0x511)
    case.good(desc, pset, H264Chooser(seed=401, mb_count=20, bypass_heavy=True, mvd_scale=300.0))


def build_shapes(case):
    desc, pset = make(SLICE_P, qp=26, width=64, height=48, first_mb=2, tag=0x600)
    case.good(desc, pset, H264Chooser(seed=500))
    desc, pset = make(SLICE_B, qp=30, width=16, height=64, refs=(2, 2), tag=0x601)
    case.good(desc, pset, H264Chooser(seed=501))
    desc, pset = make(SLICE_I, qp=30, width=16, height=48, first_mb=1, tag=0x602)
    case.good(desc, pset, H264Chooser(seed=502))
    desc, pset = make(SLICE_B, qp=40, width=64, height=48, tag=0x603)
    case.good(desc, pset, H264Chooser(seed=600, mb_count=30, skip_rate=0.7))
    desc, pset = make(SLICE_P, qp=22, width=4096, height=32, first_mb=250, transform_8x8=1, refs=(3, 1), tag=0x604)
    case.good(desc, pset, H264Chooser(seed=601, mb_count=20))


def build_errors(case):
    desc, pset = make(SLICE_I, qp=20, tag=0x700)
    data = decoder.encode_slice(desc.words(), pset.words(), decoder.EngineState(),
                                H264Chooser(seed=700, mb_count=30)).data
    case.add(desc, pset, data[:len(data) // 2], offset=0, expect=rec.ERR_TRUNCATED)

    class ThirdReference(H264Chooser):
        def ref_idx(self, data, lst, count):
            return 3
    desc, pset = make(SLICE_P, qp=30, refs=(4, 1), tag=0x701)
    data = decoder.encode_slice(desc.words(), pset.words(), decoder.EngineState(),
                                ThirdReference(seed=1000, mb_count=20, intra_rate=0, skip_rate=0)).data
    narrow, _ = make(SLICE_P, qp=30, refs=(2, 1), tag=0x701)
    case.add(narrow, pset, data + bytes(16), expect=rec.ERR_MALFORMED)
    for index, fault in enumerate(('qp_delta', 'ref_idx', 'mvd_prefix', 'level_prefix')):
        desc, pset = make(SLICE_I if fault == 'level_prefix' else SLICE_P, qp=20, refs=(3, 1), width=64, height=48,
                          tag=0x710 + index)
        data = encode_with_error(desc, pset, Faulty(fault, seed=1100 + index, intra_rate=0, skip_rate=0))
        case.add(desc, pset, data, expect=rec.ERR_MALFORMED)
    desc, pset = make(SLICE_I, qp=30, width=48, height=48, tag=0x720)
    data = decoder.encode_slice(desc.words(), pset.words(), decoder.EngineState(),
                                H264Chooser(seed=1200, mb_count=12)).data
    _, small = make(SLICE_I, qp=30, width=48, height=32)
    case.add(desc, small, data + bytes(16), expect=rec.ERR_MALFORMED)


def build_edge(case):
    for index, fault in enumerate(('level_positive', 'level_suffix', 'mvd_positive')):
        desc, pset = make(SLICE_P if fault.startswith('mvd') else SLICE_I, qp=20, width=64, height=48,
                          tag=0x800 + index)
        data = encode_with_error(desc, pset, Faulty(fault, seed=1300 + index, intra_rate=0, skip_rate=0))
        case.add(desc, pset, data, expect=rec.ERR_MALFORMED)
    for index, fault in enumerate(('level_negative', 'mvd_negative')):
        desc, pset = make(SLICE_P if fault.startswith('mvd') else SLICE_I, qp=20, width=64, height=48,
                          tag=0x810 + index)
        case.good(desc, pset, Faulty(fault, seed=1400 + index, intra_rate=0, skip_rate=0, mb_count=8))


def build_unsupported(case):
    for index, fields in enumerate((dict(chroma_format_idc=2), dict(frame_mbs_only=0), dict(width=4112))):
        desc, pset = make(SLICE_I, tag=0x730 + index)
        for name, value in fields.items():
            setattr(pset, name, value)
        case.add(desc, pset, bytes(64), expect=rec.ERR_UNSUPPORTED)
    for index, fields in enumerate((dict(slice_type=3), dict(cabac_init=3, slice_type=SLICE_P), dict(first_unit=99))):
        desc, pset = make(SLICE_I, tag=0x740 + index)
        for name, value in fields.items():
            setattr(desc, name, value)
        case.add(desc, pset, bytes(64), expect=rec.ERR_UNSUPPORTED)


def build_random(case):
    rng = case.rng
    sizes = [(rng.choice((16, 32, 48, 176, 352)), rng.choice((16, 32, 64, 144))) for _ in range(3)]
    for index in range(24):
        width, height = sizes[index % 3]
        size = ((width + 15) // 16) * ((height + 15) // 16)
        desc, pset = make(rng.choice((SLICE_I, SLICE_P, SLICE_B, SLICE_B)), qp=rng.randint(0, 51), width=width,
                          height=height, first_mb=rng.randrange(size), init=rng.randrange(3),
                          refs=(rng.randint(1, 16), rng.randint(1, 16)), transform_8x8=int(index % 3 != 0),
                          direct_8x8=int(index % 3 != 1), tag=rng.randrange(1 << 24))
        chooser = H264Chooser(seed=rng.randrange(1 << 30), mb_count=rng.randint(1, 40),
                              skip_rate=rng.choice((None, 0.0, 0.5)), intra_rate=rng.choice((None, 0.0, 0.3)),
                              pcm_rate=rng.choice((0.0, 0.0, 0.1)), bypass_heavy=rng.random() < 0.2)
        case.good(desc, pset, chooser)


def main():
    parser = argparse.ArgumentParser(description='case sets for the H.264 syntax decoder bench')
    parser.add_argument('folder', help='folder that receives one subfolder per set')
    parser.add_argument('sets', nargs='*', default=list(SETS))
    args = parser.parse_args()
    for name in args.sets:
        case = CaseSet(name)
        if name.startswith('random'):
            build_random(case)
        else:
            globals()['build_' + name](case)
        case.write(os.path.join(args.folder, name))
        print('%-12s %3d slices %5d beats %6d records' % (name, len(case.slices), len(case.beats),
                                                          len(case.records)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
