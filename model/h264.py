import math
import random

from . import records as rec
from .cabac import Malformed, unary, uegk
from .descriptor import SLICE_B, SLICE_I, SLICE_P
from .tables_h264 import table_rows

PRED_L0 = 1
PRED_L1 = 2
PRED_BI = 3
PRED_DIRECT = 4

# compact context indices of the syntax elements, ITU-T H.264 Table 9-34
CTX_MB_TYPE_I = 3
CTX_MB_SKIP_P = 11
CTX_MB_TYPE_P = 14
CTX_MB_TYPE_P_INTRA = 17
CTX_SUB_MB_TYPE_P = 21
CTX_MB_SKIP_B = 24
CTX_MB_TYPE_B = 27
CTX_MB_TYPE_B_INTRA = 32
CTX_SUB_MB_TYPE_B = 36
CTX_MVD_X = 40
CTX_MVD_Y = 47
CTX_REF_IDX = 54
CTX_MB_QP_DELTA = 60
CTX_CHROMA_PRED_MODE = 64
CTX_PREV_INTRA_PRED_MODE = 68
CTX_REM_INTRA_PRED_MODE = 69
CTX_CBP_LUMA = 73
CTX_CBP_CHROMA = 77
CTX_CODED_BLOCK_FLAG = 85
CTX_SIGNIFICANT = 105
CTX_LAST = 166
CTX_ABS_LEVEL = 227
CTX_TRANSFORM_8X8 = 399 - 123
CTX_SIGNIFICANT_8X8 = 402 - 123
CTX_LAST_8X8 = 417 - 123
CTX_ABS_LEVEL_8X8 = 426 - 123

# contexts of the I mb_type bins after the first and the terminate bin (luma, chroma, second chroma,
# two prediction mode bins), ITU-T H.264 Table 9-39
MB_TYPE_I_CONTEXTS = tuple(CTX_MB_TYPE_I + inc for inc in (3, 4, 5, 6, 7))
MB_TYPE_P_SUFFIX_CONTEXTS = tuple(CTX_MB_TYPE_P_INTRA + inc for inc in (1, 2, 2, 3, 3))
MB_TYPE_B_SUFFIX_CONTEXTS = tuple(CTX_MB_TYPE_B_INTRA + inc for inc in (1, 2, 2, 3, 3))

# ctxBlockCatOffset, ITU-T H.264 Table 9-40
CBF_CAT_OFFSET = (0, 4, 8, 12, 16)
SIG_CAT_OFFSET = (0, 15, 29, 44, 47)
ABS_CAT_OFFSET = (0, 10, 20, 30, 39)

# ctxIdxInc of the 8x8 significance map in frame macroblocks, ITU-T H.264 Table 9-43
SIG_8X8_FRAME = (
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12,
)
LAST_8X8 = (
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8,
)

# bin strings of ITU-T H.264 Tables 9-37 and 9-38; 'intra' is the prefix of an intra mb_type
P_MB_TYPE_BINS = {'000': 0, '011': 1, '010': 2, '001': 3, '1': 'intra'}
B_MB_TYPE_BINS = {
    '0': 0, '100': 1, '101': 2, '110000': 3, '110001': 4, '110010': 5, '110011': 6, '110100': 7,
    '110101': 8, '110110': 9, '110111': 10, '111110': 11, '1110000': 12, '1110001': 13,
    '1110010': 14, '1110011': 15, '1110100': 16, '1110101': 17, '1110110': 18, '1110111': 19,
    '1111000': 20, '1111001': 21, '111111': 22, '111101': 'intra',
}
P_SUB_MB_TYPE_BINS = {'1': 0, '00': 1, '011': 2, '010': 3}
B_SUB_MB_TYPE_BINS = {
    '0': 0, '100': 1, '101': 2, '11000': 3, '11001': 4, '11010': 5, '11011': 6, '111000': 7,
    '111001': 8, '111010': 9, '111011': 10, '11110': 11, '11111': 12,
}

# macroblock partitions in 4x4 units (x, y, width, height)
PART_16X16 = ((0, 0, 4, 4),)
PART_16X8 = ((0, 0, 4, 2), (0, 2, 4, 2))
PART_8X16 = ((0, 0, 2, 4), (2, 0, 2, 4))
SUB_8X8 = ((0, 0, 2, 2),)
SUB_8X4 = ((0, 0, 2, 1), (0, 1, 2, 1))
SUB_4X8 = ((0, 0, 1, 2), (1, 0, 1, 2))
SUB_4X4 = ((0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1))

P_MB_PARTS = {
    0: (PART_16X16, (PRED_L0,)), 1: (PART_16X8, (PRED_L0, PRED_L0)), 2: (PART_8X16, (PRED_L0, PRED_L0)),
}
B_PAIR_MODES = (
    (PRED_L0, PRED_L0), (PRED_L1, PRED_L1), (PRED_L0, PRED_L1), (PRED_L1, PRED_L0), (PRED_L0, PRED_BI),
    (PRED_L1, PRED_BI), (PRED_BI, PRED_L0), (PRED_BI, PRED_L1), (PRED_BI, PRED_BI),
)
P_SUB_PARTS = {0: (SUB_8X8, PRED_L0), 1: (SUB_8X4, PRED_L0), 2: (SUB_4X8, PRED_L0), 3: (SUB_4X4, PRED_L0)}
B_SUB_PARTS = {
    0: (SUB_4X4, PRED_DIRECT), 1: (SUB_8X8, PRED_L0), 2: (SUB_8X8, PRED_L1), 3: (SUB_8X8, PRED_BI),
    4: (SUB_8X4, PRED_L0), 5: (SUB_4X8, PRED_L0), 6: (SUB_8X4, PRED_L1), 7: (SUB_4X8, PRED_L1),
    8: (SUB_8X4, PRED_BI), 9: (SUB_4X8, PRED_BI), 10: (SUB_4X4, PRED_L0), 11: (SUB_4X4, PRED_L1),
    12: (SUB_4X4, PRED_BI),
}

I_NXN = 0
I_PCM = 25
P_8X8 = 3
B_DIRECT_16X16 = 0
B_8X8 = 22

MVD_RECORDS = (rec.REC_H264_MVD_L0_X, rec.REC_H264_MVD_L0_Y, rec.REC_H264_MVD_L1_X, rec.REC_H264_MVD_L1_Y)

LEVEL_MIN = -32768
LEVEL_MAX = 32767


def b_mb_parts(mb_type):
    if mb_type == 1:
        return PART_16X16, (PRED_L0,)
    if mb_type == 2:
        return PART_16X16, (PRED_L1,)
    if mb_type == 3:
        return PART_16X16, (PRED_BI,)
    pair = B_PAIR_MODES[(mb_type - 4) // 2]
    return (PART_16X8 if mb_type % 2 == 0 else PART_8X16), pair


def uses_list(mode, lst):
    if mode == PRED_BI:
        return True
    return mode == (PRED_L0 if lst == 0 else PRED_L1)


def supported(desc, pset):
    return (pset.chroma_format_idc == 1
            and pset.bit_depth_luma_minus8 == 0 and pset.bit_depth_chroma_minus8 == 0
            and pset.frame_mbs_only == 1
            and 0 < pset.width <= 4096 and 0 < pset.height <= 4096
            and desc.first_unit < ((pset.width + 15) // 16) * ((pset.height + 15) // 16)
            and desc.slice_type != 3
            and desc.dependent == 0
            and 0 <= desc.qp <= 51
            and (desc.slice_type == SLICE_I or (desc.cabac_init <= 2 and desc.num_ref_l0_minus1 <= 15))
            and (desc.slice_type != SLICE_B or desc.num_ref_l1_minus1 <= 15))


class Macroblock:
    def __init__(self):
        self.skip = False
        self.intra = False
        self.i16x16 = False
        self.inxn = False
        self.pcm = False
        self.direct16x16 = False
        self.transform_8x8 = 0
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.chroma_pred_mode = 0
        self.cbf_luma_dc = 0
        self.cbf_luma = [0] * 16
        self.cbf_chroma_dc = [0, 0]
        self.cbf_chroma_ac = [[0] * 4, [0] * 4]
        self.ref_above_zero = [[False] * 16, [False] * 16]
        self.abs_mvd = [[[0] * 16, [0] * 16], [[0] * 16, [0] * 16]]

    # an I_PCM neighbour reads as fully coded in every ctxIdxInc
    def set_pcm(self):
        self.pcm = True
        self.intra = True
        self.cbp_luma = 15
        self.cbp_chroma = 2
        self.cbf_luma_dc = 1
        self.cbf_luma = [1] * 16
        self.cbf_chroma_dc = [1, 1]
        self.cbf_chroma_ac = [[1] * 4, [1] * 4]


class SliceData:
    def __init__(self, coder, desc, pset, source=None):
        self.coder = coder
        self.desc = desc
        self.chooser = source
        self.encoding = source is not None
        self.slice_type = desc.slice_type
        self.qp = desc.qp
        self.first_mb = desc.first_unit
        self.num_ref_idx_active = (desc.num_ref_l0_minus1 + 1, desc.num_ref_l1_minus1 + 1)
        self.transform_8x8_mode = pset.transform_8x8_mode
        self.direct_8x8_inference = pset.direct_8x8_inference
        self.width_mbs = (pset.width + 15) // 16
        self.size_mbs = self.width_mbs * ((pset.height + 15) // 16)
        self.mbs = {}
        self.mb_count = 0
        self.address = desc.first_unit
        self.current = None
        self.prev_qp_delta = 0

    # values from the chooser in encode mode

    def choose(self, name, *args):
        if not self.encoding:
            return None
        return getattr(self.chooser, name)(self, *args)

    def put(self, kind, value):
        self.coder.rec(kind, value)
        return value

    def decision(self, k, want):
        return self.coder.decision(k, None if want is None else int(want))

    # neighbour macroblocks, ITU-T H.264 clause 6.4.9 for frame coding

    def neighbour(self, address):
        if address < self.first_mb:
            return None
        return self.mbs.get(address)

    def mb_left(self):
        if self.address % self.width_mbs == 0:
            return None
        return self.neighbour(self.address - 1)

    def mb_above(self):
        return self.neighbour(self.address - self.width_mbs)

    def block_4x4(self, x, y):
        if x < 0:
            mb = self.mb_left()
            x += 4
        elif y < 0:
            mb = self.mb_above()
            y += 4
        else:
            mb = self.current
        return mb, x + 4 * y

    def block_chroma(self, x, y):
        if x < 0:
            mb = self.mb_left()
            x += 2
        elif y < 0:
            mb = self.mb_above()
            y += 2
        else:
            mb = self.current
        return mb, x + 2 * y

    # slice data, ITU-T H.264 clause 7.3.4

    def run(self):
        self.coder.init_contexts_h264(table_rows(self.slice_type, self.desc.cabac_init), self.qp)
        while True:
            self.put(rec.REC_UNIT_START, self.address)
            self.current = Macroblock()
            self.mbs[self.address] = self.current
            skip = 0
            if self.slice_type != SLICE_I:
                skip = self.mb_skip_flag()
            if skip:
                self.current.skip = True
                # B_Skip counts as B_Direct_16x16 in the mb_type context
                self.current.direct16x16 = self.slice_type == SLICE_B
                self.prev_qp_delta = 0
            else:
                self.macroblock_layer()
            self.mb_count += 1
            end = self.coder.terminate(self.choose('end_of_slice_flag'))
            self.put(rec.REC_H264_END_OF_SLICE_FLAG, end)
            if end:
                return
            self.address += 1
            if self.address >= self.size_mbs:
                raise Malformed('end_of_slice_flag 0 at the last macroblock')

    def mb_skip_flag(self):
        inc = 0
        for mb in (self.mb_left(), self.mb_above()):
            if mb is not None and not mb.skip:
                inc += 1
        base = CTX_MB_SKIP_P if self.slice_type == SLICE_P else CTX_MB_SKIP_B
        value = self.decision(base + inc, self.choose('mb_skip_flag'))
        return self.put(rec.REC_H264_MB_SKIP_FLAG, value)

    # mb_type, ITU-T H.264 clause 9.3.2.5 and 9.3.3.1.1.3

    def bin_string(self, table, want, context):
        bins = ''
        while bins not in table:
            k = context(len(bins), bins)
            bins += str(self.decision(k, None if want is None else want[len(bins)] == '1'))
        return table[bins]

    @staticmethod
    def code_of(table, value):
        for bins, entry in table.items():
            if entry == value:
                return bins
        raise ValueError(value)

    def mb_type_intra(self, want, first, rest):
        value = self.decision(first, None if want is None else want != I_NXN)
        if not value:
            return I_NXN
        if self.coder.terminate(None if want is None else int(want == I_PCM)):
            return I_PCM
        code = None if want is None else want - 1
        luma = self.decision(rest[0], None if code is None else code >= 12)
        chroma = 0
        chroma_want = None if code is None else (code // 4) % 3
        if self.decision(rest[1], None if code is None else chroma_want != 0):
            chroma = 1 + self.decision(rest[2], None if code is None else chroma_want == 2)
        pred = 2 * self.decision(rest[3], None if code is None else (code >> 1) & 1)
        pred += self.decision(rest[4], None if code is None else code & 1)
        return 1 + pred + 4 * chroma + 12 * luma

    def mb_type(self):
        want = self.choose('mb_type')
        if self.slice_type == SLICE_I:
            inc = 0
            for mb in (self.mb_left(), self.mb_above()):
                if mb is not None and not mb.inxn:
                    inc += 1
            value = self.mb_type_intra(want, CTX_MB_TYPE_I + inc, MB_TYPE_I_CONTEXTS)
        elif self.slice_type == SLICE_P:
            prefix = None if want is None else self.code_of(P_MB_TYPE_BINS, 'intra' if want >= 5 else want)

            def context(index, bins):
                if index < 2:
                    return CTX_MB_TYPE_P + index
                return CTX_MB_TYPE_P + (3 if bins[1] == '1' else 2)
            value = self.bin_string(P_MB_TYPE_BINS, prefix, context)
            if value == 'intra':
                suffix = None if want is None else want - 5
                value = 5 + self.mb_type_intra(suffix, CTX_MB_TYPE_P_INTRA, MB_TYPE_P_SUFFIX_CONTEXTS)
        else:
            inc = 0
            for mb in (self.mb_left(), self.mb_above()):
                if mb is not None and not mb.direct16x16:
                    inc += 1
            prefix = None if want is None else self.code_of(B_MB_TYPE_BINS, 'intra' if want >= 23 else want)

            def context(index, bins):
                if index == 0:
                    return CTX_MB_TYPE_B + inc
                if index == 1:
                    return CTX_MB_TYPE_B + 3
                if index == 2:
                    return CTX_MB_TYPE_B + (4 if bins[1] == '1' else 5)
                return CTX_MB_TYPE_B + 5
            value = self.bin_string(B_MB_TYPE_BINS, prefix, context)
            if value == 'intra':
                suffix = None if want is None else want - 23
                value = 23 + self.mb_type_intra(suffix, CTX_MB_TYPE_B_INTRA, MB_TYPE_B_SUFFIX_CONTEXTS)
        return self.put(rec.REC_H264_MB_TYPE, value)

    def sub_mb_type(self):
        want = self.choose('sub_mb_type')
        if self.slice_type == SLICE_P:
            table = P_SUB_MB_TYPE_BINS

            def context(index, bins):
                return CTX_SUB_MB_TYPE_P + index
        else:
            table = B_SUB_MB_TYPE_BINS

            def context(index, bins):
                if index < 2:
                    return CTX_SUB_MB_TYPE_B + index
                if index == 2:
                    return CTX_SUB_MB_TYPE_B + (2 if bins[1] == '1' else 3)
                return CTX_SUB_MB_TYPE_B + 3
        bins = None if want is None else self.code_of(table, want)
        return self.put(rec.REC_H264_SUB_MB_TYPE, self.bin_string(table, bins, context))

    # macroblock layer, ITU-T H.264 clause 7.3.5

    def macroblock_layer(self):
        mb = self.current
        mb_type = self.mb_type()
        intra_type = None
        if self.slice_type == SLICE_I:
            intra_type = mb_type
        elif self.slice_type == SLICE_P and mb_type >= 5:
            intra_type = mb_type - 5
        elif self.slice_type == SLICE_B and mb_type >= 23:
            intra_type = mb_type - 23

        if intra_type == I_PCM:
            mb.set_pcm()
            self.prev_qp_delta = 0
            self.pcm_samples()
            return

        no_sub_below_8x8 = True
        if intra_type is not None:
            mb.intra = True
            mb.inxn = intra_type == I_NXN
            mb.i16x16 = not mb.inxn
            if mb.inxn and self.transform_8x8_mode:
                mb.transform_8x8 = self.transform_size_8x8_flag()
            self.intra_pred(intra_type)
        elif mb_type == (P_8X8 if self.slice_type == SLICE_P else B_8X8):
            for sub_type in self.sub_mb_pred():
                if self.slice_type == SLICE_B and sub_type == 0:
                    if not self.direct_8x8_inference:
                        no_sub_below_8x8 = False
                elif len(self.sub_parts(sub_type)[0]) > 1:
                    no_sub_below_8x8 = False
        elif self.slice_type == SLICE_B and mb_type == B_DIRECT_16X16:
            mb.direct16x16 = True
        else:
            parts, modes = P_MB_PARTS[mb_type] if self.slice_type == SLICE_P else b_mb_parts(mb_type)
            self.inter_pred(parts, modes)

        if mb.i16x16:
            code = intra_type - 1
            mb.cbp_luma = 15 if code >= 12 else 0
            mb.cbp_chroma = (code // 4) % 3
        else:
            self.coded_block_pattern()
            if (mb.cbp_luma and self.transform_8x8_mode and not mb.intra and no_sub_below_8x8
                    and (not mb.direct16x16 or self.direct_8x8_inference)):
                mb.transform_8x8 = self.transform_size_8x8_flag()

        if mb.cbp_luma or mb.cbp_chroma or mb.i16x16:
            self.mb_qp_delta()
            self.residual()
        else:
            self.prev_qp_delta = 0

    def pcm_samples(self):
        self.coder.align()
        for index in range(384):
            sample = self.coder.raw(8, self.choose('pcm_sample', index))
            self.put(rec.REC_PCM_SAMPLE, sample)
        self.coder.init_engine()

    def transform_size_8x8_flag(self):
        inc = 0
        for mb in (self.mb_left(), self.mb_above()):
            if mb is not None and mb.transform_8x8:
                inc += 1
        value = self.decision(CTX_TRANSFORM_8X8 + inc, self.choose('transform_size_8x8_flag'))
        return self.put(rec.REC_H264_TRANSFORM_SIZE_8X8_FLAG, value)

    # prediction syntax, ITU-T H.264 clauses 7.3.5.1 and 7.3.5.2

    def intra_pred(self, intra_type):
        mb = self.current
        if intra_type == I_NXN:
            for _ in range(4 if mb.transform_8x8 else 16):
                flag = self.decision(CTX_PREV_INTRA_PRED_MODE, self.choose('prev_intra_pred_mode_flag'))
                self.put(rec.REC_H264_PREV_INTRA_PRED_MODE_FLAG, flag)
                if not flag:
                    want = self.choose('rem_intra_pred_mode')
                    mode = 0
                    for bit in range(3):
                        want_bit = None if want is None else (want >> bit) & 1
                        mode |= self.decision(CTX_REM_INTRA_PRED_MODE, want_bit) << bit
                    self.put(rec.REC_H264_REM_INTRA_PRED_MODE, mode)
        inc = 0
        for neighbour in (self.mb_left(), self.mb_above()):
            if neighbour is not None and neighbour.intra and not neighbour.pcm and neighbour.chroma_pred_mode:
                inc += 1
        want = self.choose('intra_chroma_pred_mode')
        mode = 0
        while mode < 3:
            k = CTX_CHROMA_PRED_MODE + (inc if mode == 0 else 3)
            if not self.decision(k, None if want is None else want > mode):
                break
            mode += 1
        mb.chroma_pred_mode = self.put(rec.REC_H264_INTRA_CHROMA_PRED_MODE, mode)

    def sub_parts(self, sub_type):
        if self.slice_type == SLICE_P:
            return P_SUB_PARTS[sub_type]
        return B_SUB_PARTS[sub_type]

    def inter_pred(self, parts, modes):
        for lst in (0, 1):
            if self.num_ref_idx_active[lst] > 1:
                for part, mode in zip(parts, modes):
                    if uses_list(mode, lst):
                        self.ref_idx(lst, part)
        for lst in (0, 1):
            for part, mode in zip(parts, modes):
                if uses_list(mode, lst):
                    self.mvd(lst, part)

    def sub_mb_pred(self):
        sub_types = [self.sub_mb_type() for _ in range(4)]
        quads = [(2 * (index % 2), 2 * (index // 2)) for index in range(4)]
        for lst in (0, 1):
            if self.num_ref_idx_active[lst] > 1:
                for sub_type, (x, y) in zip(sub_types, quads):
                    if uses_list(self.sub_parts(sub_type)[1], lst):
                        self.ref_idx(lst, (x, y, 2, 2))
        for lst in (0, 1):
            for sub_type, (x, y) in zip(sub_types, quads):
                sub_parts, mode = self.sub_parts(sub_type)
                if uses_list(mode, lst):
                    for sx, sy, width, height in sub_parts:
                        self.mvd(lst, (x + sx, y + sy, width, height))
        return sub_types

    def ref_idx(self, lst, part):
        x, y = part[0], part[1]
        inc = 0
        for weight, (mb, index) in ((1, self.block_4x4(x - 1, y)), (2, self.block_4x4(x, y - 1))):
            if mb is not None and mb.ref_above_zero[lst][index]:
                inc += weight
        count = self.num_ref_idx_active[lst]
        want = self.choose('ref_idx', lst, count)

        def context(index):
            return CTX_REF_IDX + (inc if index == 0 else 4 if index == 1 else 5)
        value = unary(self.coder, context, want, limit=count)
        x, y, width, height = part
        for row in range(y, y + height):
            for column in range(x, x + width):
                self.current.ref_above_zero[lst][column + 4 * row] = value > 0
        return self.put(rec.REC_H264_REF_IDX_L0 if lst == 0 else rec.REC_H264_REF_IDX_L1, value)

    def mvd(self, lst, part):
        x, y, width, height = part
        for component in (0, 1):
            total = 0
            for mb, index in (self.block_4x4(x - 1, y), self.block_4x4(x, y - 1)):
                if mb is not None:
                    total += mb.abs_mvd[lst][component][index]
            inc = 0 if total < 3 else 2 if total > 32 else 1
            base = CTX_MVD_X if component == 0 else CTX_MVD_Y

            def context(index):
                return base + (inc if index == 0 else min(index + 2, 6))
            # prefix of at most 11 ones keeps |mvd| within 32768
            value = uegk(self.coder, 3, True, 9, context, self.choose('mvd', lst, component), max_prefix=11)
            if not LEVEL_MIN <= value <= LEVEL_MAX:
                raise Malformed('mvd %d' % value)
            for row in range(y, y + height):
                for column in range(x, x + width):
                    self.current.abs_mvd[lst][component][column + 4 * row] = abs(value)
            self.put(MVD_RECORDS[2 * lst + component], value)

    # coded_block_pattern and mb_qp_delta, ITU-T H.264 clauses 9.3.3.1.1.4 and 9.3.3.1.1.5

    def coded_block_pattern(self):
        mb = self.current
        want = self.choose('coded_block_pattern')
        luma = 0
        for b8 in range(4):
            if b8 & 1:
                left_zero = not (luma >> (b8 - 1)) & 1
            else:
                left = self.mb_left()
                left_zero = left is not None and not (left.cbp_luma >> (b8 + 1)) & 1
            if b8 & 2:
                above_zero = not (luma >> (b8 - 2)) & 1
            else:
                above = self.mb_above()
                above_zero = above is not None and not (above.cbp_luma >> (b8 + 2)) & 1
            inc = int(left_zero) + 2 * int(above_zero)
            luma |= self.decision(CTX_CBP_LUMA + inc, None if want is None else (want >> b8) & 1) << b8
        chroma_want = None if want is None else want >> 4
        left, above = self.mb_left(), self.mb_above()
        a = int(left is not None and left.cbp_chroma != 0)
        b = int(above is not None and above.cbp_chroma != 0)
        chroma = 0
        if self.decision(CTX_CBP_CHROMA + a + 2 * b, None if want is None else chroma_want != 0):
            a = int(left is not None and left.cbp_chroma == 2)
            b = int(above is not None and above.cbp_chroma == 2)
            second = None if want is None else chroma_want == 2
            chroma = 1 + self.decision(CTX_CBP_CHROMA + 4 + a + 2 * b, second)
        mb.cbp_luma = luma
        mb.cbp_chroma = chroma
        return self.put(rec.REC_H264_CODED_BLOCK_PATTERN, luma | (chroma << 4))

    def mb_qp_delta(self):
        inc = int(self.prev_qp_delta != 0)
        want = self.choose('mb_qp_delta')
        mapped = None if want is None else (2 * want - 1 if want > 0 else -2 * want)

        def context(index):
            return CTX_MB_QP_DELTA + (inc if index == 0 else 2 if index == 1 else 3)
        # mapped values above 52 are out of range for 8-bit video, so decoding stops at the 53rd one
        mapped = unary(self.coder, context, mapped, limit=53)
        value = (mapped + 1) // 2 if mapped & 1 else -(mapped // 2)
        if not -26 <= value <= 25:
            raise Malformed('mb_qp_delta %d' % value)
        self.prev_qp_delta = value
        return self.put(rec.REC_H264_MB_QP_DELTA, value)

    # residual data, ITU-T H.264 clauses 7.3.5.3 and 9.3.3.1.3

    def residual(self):
        mb = self.current
        left, above = (self.mb_left(), 0), (self.mb_above(), 0)
        if mb.i16x16:
            inc = self.cbf_increment(left, above, lambda mb, _: mb.cbf_luma_dc)
            mb.cbf_luma_dc = self.residual_block(0, 16, inc)
        for b8 in range(4):
            coded = (mb.cbp_luma >> b8) & 1
            if mb.transform_8x8:
                if coded:
                    self.residual_block(5, 64, None)
                    for sub in range(4):
                        mb.cbf_luma[self.luma_index(b8, sub)] = 1
                continue
            if not coded:
                continue
            for sub in range(4):
                index = self.luma_index(b8, sub)
                x, y = index % 4, index // 4
                inc = self.cbf_increment(self.block_4x4(x - 1, y), self.block_4x4(x, y - 1),
                                         lambda mb, position: mb.cbf_luma[position])
                mb.cbf_luma[index] = self.residual_block(1 if mb.i16x16 else 2, 15 if mb.i16x16 else 16, inc)
        if mb.cbp_chroma:
            for component in (0, 1):
                inc = self.cbf_increment(left, above, lambda mb, _: mb.cbf_chroma_dc[component])
                mb.cbf_chroma_dc[component] = self.residual_block(3, 4, inc)
        if mb.cbp_chroma == 2:
            for component in (0, 1):
                for index in range(4):
                    x, y = index % 2, index // 2
                    inc = self.cbf_increment(self.block_chroma(x - 1, y), self.block_chroma(x, y - 1),
                                             lambda mb, position: mb.cbf_chroma_ac[component][position])
                    mb.cbf_chroma_ac[component][index] = self.residual_block(4, 15, inc)

    @staticmethod
    def luma_index(b8, sub):
        return 2 * (b8 % 2) + sub % 2 + 4 * (2 * (b8 // 2) + sub // 2)

    # coded_block_flag, ITU-T H.264 clause 9.3.3.1.1.9
    def cbf_increment(self, left, above, flag):
        inc = 0
        for weight, (neighbour, position) in ((1, left), (2, above)):
            if neighbour is None:
                coded = self.current.intra
            else:
                coded = flag(neighbour, position)
            if coded:
                inc += weight
        return inc

    def residual_block(self, cat, count, cbf_inc):
        levels = None
        if self.encoding:
            levels = self.chooser.levels(self, cat, count, cbf_inc is None)
        if cbf_inc is not None:
            want = None if levels is None else any(levels)
            coded = self.decision(CTX_CODED_BLOCK_FLAG + CBF_CAT_OFFSET[cat] + cbf_inc, want)
            self.put(rec.REC_H264_CODED_BLOCK_FLAG, coded)
            if not coded:
                return 0

        if cat == 5:
            def sig_context(index):
                return CTX_SIGNIFICANT_8X8 + SIG_8X8_FRAME[index]

            def last_context(index):
                return CTX_LAST_8X8 + LAST_8X8[index]
            abs_base = CTX_ABS_LEVEL_8X8
        else:
            def sig_context(index):
                return CTX_SIGNIFICANT + SIG_CAT_OFFSET[cat] + (min(index, 2) if cat == 3 else index)

            def last_context(index):
                return CTX_LAST + SIG_CAT_OFFSET[cat] + (min(index, 2) if cat == 3 else index)
            abs_base = CTX_ABS_LEVEL + ABS_CAT_OFFSET[cat]

        last = None
        if levels is not None:
            last = max(index for index, level in enumerate(levels) if level)
        significant = [False] * count
        number = count
        index = 0
        while index < number - 1:
            flag = self.decision(sig_context(index), None if levels is None else levels[index] != 0)
            self.put(rec.REC_H264_SIGNIFICANT_COEFF_FLAG, flag)
            if flag:
                significant[index] = True
                final = self.decision(last_context(index), None if levels is None else index == last)
                self.put(rec.REC_H264_LAST_SIGNIFICANT_COEFF_FLAG, final)
                if final:
                    number = index + 1
            index += 1
        significant[number - 1] = True

        greater_one = 0
        equal_one = 0
        limit = 3 if cat == 3 else 4
        for index in range(number - 1, -1, -1):
            if not significant[index]:
                continue
            first_inc = 0 if greater_one else min(4, 1 + equal_one)
            rest_inc = 5 + min(limit, greater_one)

            def context(position):
                return abs_base + (first_inc if position == 0 else rest_inc)
            want = None if levels is None else abs(levels[index]) - 1
            # a prefix of at most 14 ones keeps the level within 32768
            magnitude = uegk(self.coder, 0, False, 14, context, want, max_prefix=14)
            if magnitude > LEVEL_MAX:
                raise Malformed('coeff_abs_level_minus1 %d' % magnitude)
            self.put(rec.REC_H264_COEFF_ABS_LEVEL_MINUS1, magnitude)
            sign = self.coder.bypass(None if levels is None else int(levels[index] < 0))
            if magnitude == LEVEL_MAX and not sign:
                raise Malformed('coefficient level 32768')
            self.put(rec.REC_H264_COEFF_SIGN_FLAG, sign)
            if magnitude == 0:
                equal_one += 1
            else:
                greater_one += 1
        return 1


class H264Chooser:
    def __init__(self, seed=0, mb_count=None, target_bins=None, skip_rate=None, intra_rate=None,
                 pcm_rate=0.0, transform_8x8_rate=0.5, bypass_heavy=False, heavy_level_mean=800, density=None,
                 level_scale=None, mvd_scale=8.0, qp_delta_rate=0.1, fault=None, fault_after=2):
        self.random = random.Random(seed)
        self.mb_count = mb_count
        self.target_bins = target_bins
        self.skip_rate = skip_rate
        self.intra_rate = intra_rate
        self.pcm_rate = pcm_rate
        self.transform_8x8_rate = transform_8x8_rate
        self.bypass_heavy = bypass_heavy
        self.heavy_level_mean = heavy_level_mean
        self.density = density
        self.level_scale = level_scale
        self.mvd_scale = mvd_scale
        self.qp_delta_rate = qp_delta_rate
        self.fault = fault
        self.fault_after = fault_after

    # rates derived from the slice QP unless set

    def quality(self, data):
        return min(1.0, max(0.0, (40 - data.qp) / 30))

    def coefficient_density(self, data):
        if self.density is not None:
            return self.density
        return 0.08 + 0.6 * self.quality(data)

    def level_mean(self, data):
        if self.level_scale is not None:
            return self.level_scale
        return 1.0 + 2.0 ** ((28 - data.qp) / 6)

    # an injected fault gives a malformed slice: end_of_slice_flag 0 at the last macroblock, or
    # mb_qp_delta, ref_idx, mvd or a coefficient level out of range once fault_after macroblocks are done

    def faulty(self, data, kind):
        return self.fault == kind and data.mb_count >= self.fault_after

    def end_of_slice_flag(self, data):
        if self.fault == 'end':
            return 0
        if data.address == data.size_mbs - 1:
            return 1
        if self.mb_count is not None and data.mb_count >= self.mb_count:
            return 1
        if self.target_bins is not None and data.coder.bins >= self.target_bins:
            return 1
        return 0

    def mb_skip_flag(self, data):
        rate = self.skip_rate
        if rate is None:
            rate = 0.05 + 0.5 * (1 - self.quality(data))
            if data.slice_type == SLICE_B:
                rate = min(0.9, rate + 0.15)
        return int(self.random.random() < rate)

    def mb_type(self, data):
        intra_base = (0, 5, 23)[data.slice_type]
        if self.random.random() < self.pcm_rate:
            return intra_base + I_PCM
        intra_rate = 0.1 if self.intra_rate is None else self.intra_rate
        if data.slice_type == SLICE_I or self.random.random() < intra_rate:
            if self.random.random() < 0.6:
                return intra_base + I_NXN
            return intra_base + 1 + self.random.randrange(24)
        if data.slice_type == SLICE_P:
            return self.random.choice((0, 0, 0, 1, 2, 3))
        pick = self.random.random()
        if pick < 0.2:
            return B_DIRECT_16X16
        if pick < 0.5:
            return self.random.choice((1, 2, 3))
        if pick < 0.85:
            return self.random.randrange(4, 22)
        return B_8X8

    def sub_mb_type(self, data):
        if data.slice_type == SLICE_P:
            return self.random.choice((0, 0, 1, 2, 3))
        return self.random.randrange(13)

    def transform_size_8x8_flag(self, data):
        return int(self.random.random() < self.transform_8x8_rate)

    def prev_intra_pred_mode_flag(self, data):
        return int(self.random.random() < 0.5)

    def rem_intra_pred_mode(self, data):
        return self.random.randrange(8)

    def intra_chroma_pred_mode(self, data):
        return self.random.choice((0, 0, 1, 2, 3))

    def ref_idx(self, data, lst, count):
        if self.faulty(data, 'ref_idx'):
            return count
        if self.random.random() < 0.6:
            return 0
        return self.random.randrange(count)

    def mvd(self, data, lst, component):
        if self.faulty(data, 'mvd'):
            return 32768
        if self.random.random() < 0.3:
            return 0
        magnitude = int(self.random.expovariate(1.0 / self.mvd_scale)) + 1
        if self.random.random() < 0.03:
            magnitude = self.random.randrange(1, 4096)
        return magnitude if self.random.random() < 0.5 else -magnitude

    def coded_block_pattern(self, data):
        rate = 0.15 + 0.8 * self.quality(data)
        luma = sum(1 << b8 for b8 in range(4) if self.random.random() < rate)
        chroma = self.random.choice((0, 1, 2)) if self.random.random() < rate else 0
        return luma | (chroma << 4)

    def mb_qp_delta(self, data):
        if self.faulty(data, 'qp_delta'):
            return 26
        if self.random.random() >= self.qp_delta_rate:
            return 0
        if self.random.random() < 0.05:
            return self.random.choice((-26, 25))
        return self.random.choice((-3, -2, -1, 1, 2, 3))

    def level(self, data):
        if self.bypass_heavy:
            return min(LEVEL_MAX, int(self.random.expovariate(1.0 / self.heavy_level_mean)) + 1)
        magnitude = int(self.random.expovariate(1.0 / self.level_mean(data))) + 1
        if self.random.random() < 0.002:
            magnitude = self.random.randrange(1, 32768)
        return magnitude

    def levels(self, data, cat, count, force):
        density = self.coefficient_density(data)
        if cat in (1, 4):
            density *= 0.6
        if self.bypass_heavy:
            density = max(density, 0.5)
        values = [0] * count
        for index in range(count):
            if self.random.random() < density * math.exp(-2.0 * index / count):
                magnitude = self.level(data)
                values[index] = magnitude if self.random.random() < 0.5 else -magnitude
        if force and not any(values):
            values[self.random.randrange(min(count, 8))] = self.random.choice((1, -1))
        if self.faulty(data, 'level') and any(values):
            values[max(index for index, value in enumerate(values) if value)] = 32768
        return values

    def pcm_sample(self, data, index):
        return self.random.randrange(256)


def slice_data(coder, desc, pset, state=None, source=None):
    data = SliceData(coder, desc, pset, source)
    data.run()
    return data


# decoder imports this module, so the engine wrapper is imported when a slice is run


def decode_slice(desc, pset, data, prev=None):
    from .decoder import EngineState, run_slice
    state = EngineState() if prev is None else prev
    result = run_slice('dec', desc, pset, state, data)
    return result.records, result.bins, state


def encode_slice(desc, pset, chooser, prev=None):
    from .decoder import EngineState, run_slice
    state = EngineState() if prev is None else prev
    result = run_slice('enc', desc, pset, state, source=chooser)
    if result.code != rec.ERR_NONE:
        raise ValueError('slice cannot be encoded, error code %d' % result.code)
    return result.data, result.records, result.bins, state
