import sys
import traceback

from . import records as rec
from . import decoder
from .descriptor import SLICE_B, SLICE_I, SLICE_P, Descriptor, ParameterSet
from .h264 import H264Chooser, decode_slice, encode_slice
from .tables_h264 import CONTEXTS, TABLES, compact_index, init_words

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def make(slice_type, qp=28, width=176, height=144, first_mb=0, init=0, refs=(1, 1), transform_8x8=0,
         direct_8x8=1, tag=0x5A5A5):
    desc = Descriptor(slice_type=slice_type, qp=qp, cabac_init=init, first_unit=first_mb,
                      num_ref_l0_minus1=refs[0] - 1, num_ref_l1_minus1=refs[1] - 1, tag=tag)
    pset = ParameterSet(codec=0, width=width, height=height, chroma_format_idc=1,
                        transform_8x8_mode=transform_8x8, frame_mbs_only=1, direct_8x8_inference=direct_8x8)
    return desc, pset


def round_trip(desc, pset, chooser):
    data, records, bins, _ = encode_slice(desc, pset, chooser)
    decoded, decoded_bins, state = decode_slice(desc, pset, data + bytes(16))
    assert records[0] == (rec.REC_SLICE_START, desc.tag), records[0]
    assert records[-1] == rec.slice_end(rec.ERR_NONE), records[-1]
    assert state.error == rec.ERR_NONE, state.error
    assert decoded == records, first_difference(records, decoded)
    assert decoded_bins == bins, (bins, decoded_bins)
    return data, records, bins


def first_difference(expected, actual):
    for index, (a, b) in enumerate(zip(expected, actual)):
        if a != b:
            return 'record %d: expected %s, got %s' % (index, rec.describe(*a), rec.describe(*b))
    return 'lengths %d and %d' % (len(expected), len(actual))


def kinds(records):
    return {kind for kind, _ in records}


def encode_with_error(desc, pset, chooser):
    result = decoder.encode_slice(desc, pset, decoder.EngineState(), chooser, allow_error=True)
    assert result.code == rec.ERR_MALFORMED, result.code
    return result.data + bytes(16), result.records


# initialization tables

@test
def tables_shape():
    assert len(TABLES) == 4 and all(len(table) == CONTEXTS for table in TABLES)
    for table in TABLES:
        for m, n in table:
            assert -128 <= m <= 127 and -128 <= n <= 127
    for k in range(11, 60):
        assert TABLES[0][k] == (0, 0), k
    for k in list(range(0, 11)) + list(range(60, 70)):
        assert TABLES[0][k] == TABLES[1][k] == TABLES[2][k] == TABLES[3][k], k


@test
def tables_known_values():
    assert TABLES[0][compact_index(0)] == (20, -15)
    assert TABLES[0][compact_index(399)] == (31, 21)
    assert TABLES[1][compact_index(399)] == (12, 40)
    assert TABLES[2][compact_index(116)] == (-78, 127)
    assert TABLES[2][compact_index(179)] == (0, 0)
    assert TABLES[3][compact_index(435)] == (-10, 79)
    assert TABLES[1][compact_index(11)] == (23, 33)
    assert TABLES[3][compact_index(275)] == (-10, 87)


@test
def init_word_packing():
    words = init_words()
    assert len(words) == 160
    m, n = TABLES[2][compact_index(402)]
    k = compact_index(402)
    lane = (words[2 * 40 + k // 8] >> (16 * (k % 8))) & 0xFFFF
    assert lane == ((m & 0xFF) << 8) | (n & 0xFF)
    assert words[39] >> 16 == 0


# round trips

@test
def intra_slices():
    for seed, qp in enumerate((16, 28, 37, 51, 0)):
        desc, pset = make(SLICE_I, qp=qp, first_mb=seed * 5)
        round_trip(desc, pset, H264Chooser(seed=seed, mb_count=40))


@test
def intra_slices_8x8():
    for seed in range(4):
        desc, pset = make(SLICE_I, qp=16 + 7 * seed, transform_8x8=1, width=208)
        _, records, _ = round_trip(desc, pset, H264Chooser(seed=seed, mb_count=40))
        assert rec.REC_H264_TRANSFORM_SIZE_8X8_FLAG in kinds(records)


@test
def predicted_slices():
    for seed in range(6):
        desc, pset = make(SLICE_P, qp=(16, 28, 37)[seed % 3], init=seed % 3, refs=(1 + seed, 1),
                          transform_8x8=seed % 2, first_mb=seed * 3)
        _, records, _ = round_trip(desc, pset, H264Chooser(seed=100 + seed, mb_count=60))
        assert rec.REC_H264_MVD_L0_X in kinds(records)


@test
def bipredicted_slices():
    for seed in range(6):
        desc, pset = make(SLICE_B, qp=(37, 28, 16)[seed % 3], init=seed % 3, refs=(1 + seed % 3, 1 + seed // 2),
                          transform_8x8=seed % 2, direct_8x8=seed // 3, first_mb=seed * 11)
        _, records, _ = round_trip(desc, pset, H264Chooser(seed=200 + seed, mb_count=60))
        assert rec.REC_H264_MVD_L1_Y in kinds(records)


@test
def pcm_macroblocks():
    for seed, slice_type in enumerate((SLICE_I, SLICE_P, SLICE_B)):
        desc, pset = make(slice_type, qp=30, transform_8x8=1)
        chooser = H264Chooser(seed=300 + seed, mb_count=50, pcm_rate=0.2, intra_rate=0.5)
        _, records, _ = round_trip(desc, pset, chooser)
        samples = [value for kind, value in records if kind == rec.REC_PCM_SAMPLE]
        assert samples and len(samples) % 384 == 0


@test
def bypass_heavy_residuals():
    desc, pset = make(SLICE_I, qp=16, transform_8x8=1)
    chooser = H264Chooser(seed=400, mb_count=20, bypass_heavy=True)
    _, records, bins = round_trip(desc, pset, chooser)
    levels = [value for kind, value in records if kind == rec.REC_H264_COEFF_ABS_LEVEL_MINUS1]
    assert max(levels) >= 14 and bins > 0


@test
def whole_picture():
    desc, pset = make(SLICE_P, qp=26, width=64, height=48, first_mb=2)
    _, records, _ = round_trip(desc, pset, H264Chooser(seed=500))
    units = [value for kind, value in records if kind == rec.REC_UNIT_START]
    assert units == list(range(2, 12)), units


@test
def skipped_macroblock_records():
    desc, pset = make(SLICE_B, qp=40)
    _, records, _ = round_trip(desc, pset, H264Chooser(seed=600, mb_count=30, skip_rate=0.7))
    for index, (kind, _) in enumerate(records):
        if kind == rec.REC_UNIT_START:
            assert records[index + 1][0] == rec.REC_H264_MB_SKIP_FLAG


# errors

@test
def truncated_stream():
    desc, pset = make(SLICE_I, qp=20)
    data, records, _, _ = encode_slice(desc, pset, H264Chooser(seed=700, mb_count=30))
    decoded, _, state = decode_slice(desc, pset, data[:len(data) // 2])
    assert state.error == rec.ERR_TRUNCATED
    assert decoded[-1] == rec.slice_end(rec.ERR_TRUNCATED)
    assert decoded[:-1] == records[:len(decoded) - 1]


@test
def corrupted_stream():
    desc, pset = make(SLICE_P, qp=24)
    data, records, bins, _ = encode_slice(desc, pset, H264Chooser(seed=800, mb_count=40))
    for position in range(4, len(data) - 4, max(1, len(data) // 9)):
        broken = bytearray(data)
        broken[position] ^= 0x24
        decoded, decoded_bins, state = decode_slice(desc, pset, bytes(broken) + bytes(16))
        assert decoded != records or decoded_bins != bins or state.error != rec.ERR_NONE, position


@test
def wrong_init_type_mismatches():
    desc, pset = make(SLICE_P, qp=24, init=0)
    data, records, _, _ = encode_slice(desc, pset, H264Chooser(seed=900, mb_count=20))
    other, _ = make(SLICE_P, qp=24, init=1)
    decoded, _, _ = decode_slice(other, pset, data + bytes(16))
    assert decoded != records


@test
def ref_idx_out_of_range():
    desc, pset = make(SLICE_P, qp=30, refs=(4, 1))

    class Chooser(H264Chooser):
        def ref_idx(self, data, lst, count):
            return 3

    data, records, _, _ = encode_slice(desc, pset, Chooser(seed=1000, mb_count=20, intra_rate=0, skip_rate=0))
    narrow, _ = make(SLICE_P, qp=30, refs=(2, 1))
    decoded, _, state = decode_slice(narrow, pset, data + bytes(16))
    assert state.error == rec.ERR_MALFORMED
    assert rec.REC_H264_REF_IDX_L0 not in kinds(decoded)


@test
def malformed_values():
    for fault, kind, refs in (('qp_delta', rec.REC_H264_MB_QP_DELTA, 1), ('ref_idx', rec.REC_H264_REF_IDX_L0, 3),
                              ('mvd', rec.REC_H264_MVD_L0_X, 1), ('level', rec.REC_H264_COEFF_SIGN_FLAG, 1),
                              ('end', rec.REC_UNIT_START, 1)):
        desc, pset = make(SLICE_P, qp=20, refs=(refs, 1), width=64, height=48)
        chooser = H264Chooser(seed=1100, intra_rate=0, skip_rate=0, fault=fault)
        data, records = encode_with_error(desc, pset, chooser)
        decoded, _, state = decode_slice(desc, pset, data)
        assert state.error == rec.ERR_MALFORMED, (fault, state.error)
        assert decoded == records, (fault, first_difference(records, decoded))
        assert decoded[-2][0] != kind, fault
    assert decoded[-2] == (rec.REC_H264_END_OF_SLICE_FLAG, 0)
    assert [value for kind, value in decoded if kind == rec.REC_UNIT_START] == list(range(12))


@test
def slice_past_last_macroblock():
    desc, pset = make(SLICE_I, qp=30, width=48, height=48)
    data, records, _, _ = encode_slice(desc, pset, H264Chooser(seed=1200, mb_count=12))
    _, small = make(SLICE_I, qp=30, width=48, height=32)
    decoded, _, state = decode_slice(desc, small, data + bytes(16))
    assert state.error == rec.ERR_MALFORMED
    assert decoded[-2] == (rec.REC_H264_END_OF_SLICE_FLAG, 0)
    assert [value for kind, value in decoded if kind == rec.REC_UNIT_START] == list(range(6))


@test
def unsupported_parameters():
    cases = (
        dict(chroma_format_idc=2), dict(frame_mbs_only=0), dict(bit_depth_luma_minus8=1),
        dict(bit_depth_chroma_minus8=2), dict(width=0), dict(width=4112),
    )
    for fields in cases:
        desc, pset = make(SLICE_I)
        for name, value in fields.items():
            setattr(pset, name, value)
        decoded, bins, state = decode_slice(desc, pset, bytes(64))
        assert decoded == [(rec.REC_SLICE_START, desc.tag), rec.slice_end(rec.ERR_UNSUPPORTED)], fields
        assert bins == 0
    for fields in (dict(slice_type=3), dict(cabac_init=3, slice_type=SLICE_P), dict(first_unit=99)):
        desc, pset = make(SLICE_I)
        for name, value in fields.items():
            setattr(desc, name, value)
        _, _, state = decode_slice(desc, pset, bytes(64))
        assert state.error == rec.ERR_UNSUPPORTED, fields


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print('FAIL %s' % function.__name__)
            traceback.print_exc()
        else:
            passed += 1
            print('ok   %s' % function.__name__)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
