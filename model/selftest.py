import os
import random
import re
import sys
import traceback

from . import cabac, hevc, init_table, records, tables_hevc
from .cabac import Coder, exp_golomb, truncated_unary, uegk
from .decoder import EngineState, decode_slice, encode_slice
from .descriptor import CODEC_H264, CODEC_HEVC, SLICE_I, SLICE_P, SLICE_B, Descriptor, ParameterSet
from .generate import BUILDERS, BIN_FLAGS, LEVEL_FAULT, h264_pset, hevc_pset
from .hevc_source import Profile, RandomSource
from .schedule import load_set
from .stream import (engine_view, insert_emulation_prevention, pack_beats,
                     remove_emulation_prevention)

try:
    from .h264 import H264Chooser
except ImportError:
    H264Chooser = None

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# arithmetic engine

def _engine_ops(rng):
    ops = []
    for _ in range(rng.randint(1, 300)):
        pick = rng.random()
        if pick < 0.5:
            k = rng.randrange(12)
            ops.append(('decision', k, int(rng.random() < 0.05 + 0.9 * k / 12)))
        elif pick < 0.6:
            ops.append(('bypass', rng.randrange(2)))
        elif pick < 0.7:
            n = rng.randint(1, 9)
            ops.append(('bits', n, rng.randrange(1 << n)))
        elif pick < 0.75:
            ops.append(('golomb', rng.randint(0, 3), int(rng.expovariate(0.05))))
        elif pick < 0.8:
            ops.append(('uegk', rng.randint(-300, 300)))
        elif pick < 0.85:
            ops.append(('tu', rng.randint(0, 6)))
        elif pick < 0.9:
            ops.append(('terminate', 0))
        elif pick < 0.92:
            ops.append(('terminate', 1))
            ops.append(('align', None))
            for _ in range(rng.randint(0, 3)):
                n = rng.randint(1, 16)
                ops.append(('raw', n, rng.randrange(1 << n)))
    ops.append(('terminate', 1))
    return ops


def _run_ops(coder, ops, positions):
    values = []
    for op in ops:
        kind = op[0]
        v = None if coder.decoding else op[-1]
        if kind == 'decision':
            values.append(coder.decision(op[1], v))
        elif kind == 'bypass':
            values.append(coder.bypass(v))
        elif kind == 'bits':
            values.append(coder.bypass_bits(op[1], v))
        elif kind == 'golomb':
            values.append(exp_golomb(coder, op[1], v))
        elif kind == 'uegk':
            values.append(uegk(coder, 3, True, 9, lambda i: min(i, 4) + 6, v))
        elif kind == 'tu':
            values.append(truncated_unary(coder, 6, lambda i: 11 - min(i, 2), v))
        elif kind == 'terminate':
            values.append(coder.terminate(v))
            if values[-1]:
                positions.append(coder.position)
        elif kind == 'align':
            coder.align()
        elif kind == 'raw':
            values.append(coder.raw(op[1], v))
    return values


@check
def engine_round_trip():
    for trial in range(400):
        rng = random.Random(trial)
        ops = _engine_ops(rng)
        init = [rng.randrange(256) for _ in range(12)]
        qp = rng.randint(0, 51)
        encoder = Coder('enc')
        encoder.init_contexts_hevc(init, qp)
        written = []
        values = _run_ops(encoder, ops, written)
        data = encoder.finish()
        decoder = Coder('dec', data)
        decoder.init_contexts_hevc(init, qp)
        read = []
        decoded = _run_ops(decoder, ops, read)
        assert decoded == values, 'trial %d: values differ' % trial
        assert decoder.bins == encoder.bins, 'trial %d: bin counts differ' % trial
        assert read == written, 'trial %d: positions after terminate differ' % trial
        assert (decoder.position + 7) >> 3 == len(data), 'trial %d: trailing bytes' % trial


@check
def engine_flush_ends_in_one():
    for trial in range(100):
        rng = random.Random(1000 + trial)
        encoder = Coder('enc')
        encoder.init_contexts_hevc([rng.randrange(256) for _ in range(4)], 30)
        for _ in range(rng.randint(0, 200)):
            encoder.decision(rng.randrange(4), rng.randrange(2))
        encoder.terminate(1)
        bits = encoder.position
        data = encoder.finish()
        last = (data[(bits - 1) >> 3] >> (7 - ((bits - 1) & 7))) & 1
        assert last == 1, 'trial %d: the flush does not end with a one bit' % trial
        assert all(not (data[i >> 3] >> (7 - (i & 7))) & 1 for i in range(bits, len(data) * 8))


@check
def context_initialization():
    # preCtxState for m = 0, n = 64 gives the equiprobable state 0 with valMps 1
    assert cabac.init_state(0, 64, 30) == [0, 1]
    assert cabac.hevc_init_state(154, 22) == [0, 1]
    assert cabac.init_state(20, -15, 0) == [63 - 1, 0]
    assert cabac.init_state(-28, 127, 51) == [26, 0]
    assert cabac.hevc_init_state(139, 26) == cabac.init_state(-5, 72, 26)
    assert len(cabac.RANGE_TAB_LPS) == 64 and cabac.RANGE_TAB_LPS[0] == (128, 176, 208, 240)
    assert cabac.TRANS_IDX_LPS[63] == 63 and cabac.TRANS_IDX_MPS[62] == 62


@check
def truncated_input_raises():
    encoder = Coder('enc')
    encoder.init_contexts_hevc([154] * 2, 30)
    for i in range(200):
        encoder.decision(i & 1, 1)
    encoder.terminate(1)
    data = encoder.finish()
    decoder = Coder('dec', data[:len(data) // 2])
    decoder.init_contexts_hevc([154] * 2, 30)
    try:
        for i in range(200):
            decoder.decision(i & 1)
        decoder.terminate()
    except cabac.Truncated:
        return
    raise AssertionError('no Truncated for half the data')


# streams and tables

@check
def emulation_prevention():
    rng = random.Random(7)
    for trial in range(300):
        data = bytes(rng.choice((0, 0, 0, 1, 2, 3, rng.randrange(256))) for _ in range(rng.randint(1, 200)))
        if data[-1] == 0:
            data += b'\x80'
        escaped = insert_emulation_prevention(data)
        assert remove_emulation_prevention(escaped) == data, 'trial %d: round trip' % trial
        for i in range(len(escaped) - 2):
            assert not (escaped[i] == 0 and escaped[i + 1] == 0 and escaped[i + 2] <= 3
                        and not escaped[i + 2] == 3), 'trial %d: start code emulation' % trial
    assert remove_emulation_prevention(b'\x00\x00\x03\x00\x00\x03\x03') == b'\x00\x00\x00\x00\x03'


@check
def beat_packing():
    rng = random.Random(8)
    for offset in range(16):
        data = bytes(rng.randrange(256) for _ in range(rng.randint(1, 100)))
        beats = pack_beats(data, offset)
        assert len(beats) == -(-(offset + len(data)) // 16)
        raw = b''.join(beat.to_bytes(16, 'little') for beat in beats)
        assert raw[offset:offset + len(data)] == data
        assert not any(raw[offset + len(data):])
    assert pack_beats(b'\x11\x22', 0) == [0x2211]


@check
def record_kinds_match_package():
    path = os.path.join(os.path.dirname(__file__), '..', 'rtl', 'cabac_pkg.sv')
    with open(path) as source:
        text = source.read()
    found = 0
    for name, width, base, value in re.findall(
            r"localparam logic \[\d+:0\] ((?:REC|ERR)_\w+) = (\d+)'([hd])(\w+);", text):
        found += 1
        expected = int(value, 16 if base == 'h' else 10)
        assert getattr(records, name, None) == expected, '%s differs from the package' % name
    names = [name for name in dir(records) if name.startswith(('REC_', 'ERR_'))]
    assert found == len(names), 'records.py has names the package lacks'


@check
def init_table_layout():
    table = init_table.build()
    assert len(table) == 256 and not any(table[190:])
    assert table[0] & 0xFFFF == ((20 & 0xFF) << 8) | (-15 & 0xFF)
    for init_type in range(3):
        for k, value in enumerate(tables_hevc.INIT_VALUES[init_type]):
            word = table[160 + 10 * init_type + k // 16]
            assert (word >> (8 * (k % 16))) & 0xFF == value
    assert tables_hevc.INIT_VALUES[0][tables_hevc.SPLIT_CU_FLAG:tables_hevc.SPLIT_CU_FLAG + 3] == [139, 141, 157]
    assert tables_hevc.INIT_VALUES[2][tables_hevc.SIG_COEFF_FLAG] == 170


@check
def scan_orders():
    assert hevc.SCAN_ORDER[2][0][:6] == ((0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0))
    assert hevc.SCAN_ORDER[2][1][4] == (0, 1) and hevc.SCAN_ORDER[2][2][4] == (1, 0)
    assert hevc.SCAN_ORDER[1][0] == ((0, 0), (0, 1), (1, 0), (1, 1))
    for value in range(32):
        prefix, suffix = hevc.last_prefix_suffix(value)
        if prefix > 3:
            width = (prefix >> 1) - 1
            assert (1 << width) * (2 + (prefix & 1)) + suffix == value and 0 <= suffix < (1 << width)


# slices

def _hevc_cases():
    cases = []
    for index, (width, height, ctb, extra) in enumerate((
            (416, 240, 6, {}),
            (192, 128, 4, dict(transquant_bypass=1, max_depth_intra=2, diff_cu_qp_delta_depth=0)),
            (256, 128, 5, dict(bit_depth_luma_minus8=2, bit_depth_chroma_minus8=1, amp=0, sign_hiding=0,
                               log2_min_cb=4, log2_max_tb=4, max_depth_inter=0)),
            (128, 64, 4, dict(tiles=1, tile_columns_minus1=1, tile_rows_minus1=1,
                              column_bounds=[3, 0, 0, 0, 0, 0, 0], row_bounds=[2, 0, 0, 0, 0, 0, 0],
                              pcm=1)),
            (96, 96, 5, dict(entropy_sync=1, pcm=1, pcm_depth_luma_minus1=4)),
            (200, 72, 3 + 3, dict(log2_min_cb=3, cu_qp_delta=0, transform_skip=0)))):
        for slice_type in (SLICE_I, SLICE_P, SLICE_B):
            cases.append((index, hevc_pset(width, height, ctb=ctb, **extra), slice_type))
    return cases


def _round_trip(pset, desc, source):
    encoder_state = EngineState()
    encoded = encode_slice(desc.words(), pset.words(), encoder_state, source)
    escaped = insert_emulation_prevention(encoded.data)
    view = engine_view(pack_beats(escaped, desc.byte_offset), desc.byte_offset)
    decoded = decode_slice(desc.words(), pset.words(), EngineState(), view)
    assert decoded.code == 0, 'decoder ended with code %d' % decoded.code
    assert decoded.records == encoded.records, 'records differ'
    assert decoded.bins == encoded.bins, 'bin counts differ'
    return encoded, escaped


def _hevc_check(index, pset, slice_type):
    def run():
        rng = random.Random(100 * index + slice_type)
        for trial in range(3):
            qp = rng.randint(14, 40)
            desc = Descriptor(slice_type=slice_type, qp=qp, cabac_init=rng.randrange(2),
                              sao_luma=rng.randrange(2), sao_chroma=rng.randrange(2),
                              mvd_l1_zero=rng.randrange(2), first_unit=rng.randrange(4),
                              num_ref_l0_minus1=rng.randrange(3), num_ref_l1_minus1=rng.randrange(3),
                              max_merge_cand=rng.randint(1, 5), byte_offset=rng.randrange(16), tag=trial)
            profile = Profile.for_qp(qp, inter=slice_type != SLICE_I, pcm=0.1 if pset.pcm else 0.0)
            _round_trip(pset, desc, RandomSource(rng.randrange(1 << 30), profile, target_bins=1500))
    run.__name__ = 'hevc_round_trip_%d_%s' % (index, 'IPB'[slice_type])
    return run


for _index, _pset, _slice_type in _hevc_cases():
    CHECKS.append(_hevc_check(_index, _pset, _slice_type))


def _h264_check(slice_type):
    def run():
        if H264Chooser is None:
            raise AssertionError('H.264 slice data model is not available')
        rng = random.Random(500 + slice_type)
        for trial in range(3):
            pset = h264_pset(176, 144, transform_8x8=trial & 1)
            qp = rng.randint(14, 40)
            desc = Descriptor(slice_type=slice_type, qp=qp, cabac_init=rng.randrange(3),
                              first_unit=rng.randrange(10), num_ref_l0_minus1=rng.randrange(3),
                              num_ref_l1_minus1=rng.randrange(3), byte_offset=rng.randrange(16),
                              tag=trial)
            _round_trip(pset, desc, H264Chooser(seed=rng.randrange(1 << 30), target_bins=1500,
                                                pcm_rate=0.05))
    run.__name__ = 'h264_round_trip_%s' % 'IPB'[slice_type]
    return run


for _slice_type in (SLICE_I, SLICE_P, SLICE_B):
    CHECKS.append(_h264_check(_slice_type))


@check
def hevc_dependent_wavefront_chain():
    pset = hevc_pset(80, 64, ctb=4, entropy_sync=1)
    encoder_state = EngineState()
    decoder_state = EngineState()
    rng = random.Random(77)
    for row in range(4):
        desc = Descriptor(slice_type=SLICE_B, qp=30, stream=3, first_unit=row * 5, dependent=int(row > 0),
                          sao_luma=1, max_merge_cand=3, num_ref_l0_minus1=1, num_ref_l1_minus1=1, tag=row)
        source = RandomSource(rng.randrange(1 << 30), Profile.for_qp(30, inter=True), segment_ctbs=5)
        encoded = encode_slice(desc.words(), pset.words(), encoder_state, source)
        decoded = decode_slice(desc.words(), pset.words(), decoder_state, encoded.data)
        assert decoded.code == 0 and decoded.records == encoded.records, 'segment %d differs' % row

    # the same dependent segment after another stream must be refused
    other = Descriptor(slice_type=SLICE_I, qp=30, stream=4, tag=9)
    other_data = encode_slice(other.words(), pset.words(), EngineState(), RandomSource(1, segment_ctbs=2)).data
    decode_slice(other.words(), pset.words(), decoder_state, other_data)
    decoded = decode_slice(desc.words(), pset.words(), decoder_state, encoded.data)
    assert decoded.code == records.ERR_DEPENDENT_ORDER
    assert decoded.records == [(records.REC_SLICE_START, desc.tag), records.slice_end(4)]


@check
def unsupported_parameter_set():
    pset = hevc_pset(256, 128, ctb=5, chroma_format_idc=2)
    decoded = decode_slice(Descriptor(tag=5).words(), pset.words(), EngineState(), b'\x55' * 40)
    assert decoded.code == records.ERR_UNSUPPORTED and len(decoded.records) == 2
    pset = hevc_pset(256, 128, ctb=5, log2_max_tb=6)
    decoded = decode_slice(Descriptor(tag=5).words(), pset.words(), EngineState(), b'\x55' * 40)
    assert decoded.code == records.ERR_UNSUPPORTED


@check
def corrupted_byte_is_detected():
    pset = hevc_pset(192, 128, ctb=4)
    detected = 0
    for trial in range(20):
        rng = random.Random(900 + trial)
        desc = Descriptor(slice_type=rng.choice((SLICE_I, SLICE_P, SLICE_B)), qp=30, tag=trial,
                          max_merge_cand=2, sao_luma=1)
        encoded = encode_slice(desc.words(), pset.words(), EngineState(),
                               RandomSource(rng.randrange(1 << 30), target_bins=1200))
        data = bytearray(encoded.data)
        position = rng.randrange(len(data) // 4, len(data) * 3 // 4)
        data[position] ^= 1 << rng.randrange(8)
        decoded = decode_slice(desc.words(), pset.words(), EngineState(), bytes(data))
        if decoded.code != 0 or decoded.records != encoded.records or decoded.bins != encoded.bins:
            detected += 1
    assert detected == 20, 'only %d of 20 corrupted slices detected' % detected


@check
def truncated_slice_keeps_completed_records():
    pset = hevc_pset(192, 128, ctb=4)
    desc = Descriptor(slice_type=SLICE_P, qp=28, tag=1, max_merge_cand=2)
    encoded = encode_slice(desc.words(), pset.words(), EngineState(),
                           RandomSource(5, Profile.for_qp(28, inter=True), target_bins=1500))
    decoded = decode_slice(desc.words(), pset.words(), EngineState(), encoded.data[:len(encoded.data) // 2])
    assert decoded.code == records.ERR_TRUNCATED
    body = decoded.records[:-1]
    assert body == encoded.records[:len(body)], 'records before the error differ'
    assert decoded.records[-1] == records.slice_end(records.ERR_TRUNCATED)


@check
def committed_cases_match_model():
    root = os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases')
    with open(os.path.join(root, 'init_table.hex')) as source:
        assert [int(line, 16) for line in source] == init_table.build(), 'init_table.hex is stale'
    for name, _ in BUILDERS:
        folder = os.path.join(root, name)
        psets, slices, beats = load_set(folder)
        with open(os.path.join(folder, 'records.hex')) as source:
            expected = [int(line, 16) for line in source]
        states = [EngineState() for _ in range(8)]
        for number, fields in enumerate(slices):
            desc = Descriptor.from_words(fields[:3])
            view = engine_view(beats[fields[3]:fields[3] + fields[4]], desc.byte_offset)
            decoded = decode_slice(fields[:3], psets[8 * desc.pset:8 * desc.pset + 8],
                                   states[desc.engine], view)
            words = [records.word(kind, value) for kind, value in decoded.records]
            assert words == expected[fields[5]:fields[5] + fields[6]], '%s slice %d differs' % (name, number)
            assert decoded.bins == fields[7] & ~BIN_FLAGS, '%s slice %d bin count differs' % (name, number)
            assert decoded.level_fault == bool(fields[7] & LEVEL_FAULT), '%s slice %d level mark differs' % (
                name, number)


def main():
    passed = failed = 0
    only = sys.argv[1:]
    for function in CHECKS:
        if only and not any(word in function.__name__ for word in only):
            continue
        try:
            function()
        except Exception as error:
            failed += 1
            print('FAIL %s: %s' % (function.__name__, error))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print('pass %s' % function.__name__)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
