from functools import lru_cache

from .cabac import Malformed, exp_golomb, truncated_unary, EV_CTX
from .descriptor import SLICE_I, SLICE_B
from .records import (
    REC_UNIT_START, REC_PCM_SAMPLE,
    REC_HEVC_END_OF_SLICE_SEGMENT_FLAG, REC_HEVC_END_OF_SUBSET_ONE_BIT,
    REC_HEVC_SAO_MERGE_LEFT_FLAG, REC_HEVC_SAO_MERGE_UP_FLAG, REC_HEVC_SAO_TYPE_IDX_LUMA,
    REC_HEVC_SAO_TYPE_IDX_CHROMA, REC_HEVC_SAO_OFFSET_ABS, REC_HEVC_SAO_OFFSET_SIGN,
    REC_HEVC_SAO_BAND_POSITION, REC_HEVC_SAO_EO_CLASS_LUMA, REC_HEVC_SAO_EO_CLASS_CHROMA,
    REC_HEVC_SPLIT_CU_FLAG, REC_HEVC_CU_TRANSQUANT_BYPASS_FLAG, REC_HEVC_CU_SKIP_FLAG,
    REC_HEVC_PRED_MODE_FLAG, REC_HEVC_PART_MODE, REC_HEVC_PCM_FLAG,
    REC_HEVC_PREV_INTRA_LUMA_PRED_FLAG, REC_HEVC_MPM_IDX, REC_HEVC_REM_INTRA_LUMA_PRED_MODE,
    REC_HEVC_INTRA_CHROMA_PRED_MODE, REC_HEVC_RQT_ROOT_CBF, REC_HEVC_MERGE_FLAG,
    REC_HEVC_MERGE_IDX, REC_HEVC_INTER_PRED_IDC, REC_HEVC_REF_IDX_L0, REC_HEVC_REF_IDX_L1,
    REC_HEVC_MVP_L0_FLAG, REC_HEVC_MVP_L1_FLAG, REC_HEVC_MVD_X, REC_HEVC_MVD_Y,
    REC_HEVC_SPLIT_TRANSFORM_FLAG, REC_HEVC_CBF_LUMA, REC_HEVC_CBF_CB, REC_HEVC_CBF_CR,
    REC_HEVC_CU_QP_DELTA, REC_HEVC_TRANSFORM_SKIP_FLAG, REC_HEVC_LAST_X, REC_HEVC_LAST_Y,
    REC_HEVC_CODED_SUB_BLOCK_FLAG, REC_HEVC_SIG_COEFF_FLAG,
    REC_HEVC_COEFF_ABS_LEVEL_GREATER1_FLAG, REC_HEVC_COEFF_ABS_LEVEL_GREATER2_FLAG,
    REC_HEVC_COEFF_SIGNS, REC_HEVC_COEFF_ABS_LEVEL_REMAINING,
)
from . import tables_hevc as T

CTX_STORE_WPP = 2
CTX_LOAD_WPP = 3
CTX_STORE_DEP = 4
CTX_LOAD_DEP = 5
CTX_INIT_FRESH = 6

INTRA_PLANAR = 0
INTRA_DC = 1
INTRA_ANGULAR26 = 26

PART_2Nx2N = 0
PART_2NxN = 1
PART_Nx2N = 2
PART_NxN = 3
PART_2NxnU = 4
PART_2NxnD = 5
PART_nLx2N = 6
PART_nRx2N = 7

PRED_L0 = 0
PRED_L1 = 1
PRED_BI = 2

# Exp-Golomb prefixes longer than this can only give values outside the legal ranges
MAX_EG_PREFIX = 15

CTX_IDX_MAP = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8)


# scan orders, ITU-T H.265 clauses 6.5.3 to 6.5.5

def _diagonal(size):
    order = []
    x = y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return tuple(order)


def _horizontal(size):
    return tuple((x, y) for y in range(size) for x in range(size))


def _vertical(size):
    return tuple((x, y) for x in range(size) for y in range(size))


SCAN_ORDER = tuple(
    (_diagonal(1 << log2), _horizontal(1 << log2), _vertical(1 << log2)) for log2 in range(4))


@lru_cache(maxsize=None)
def sig_contexts(log2, cidx, scan_idx, prev_csbf, first_sub_block):
    contexts = []
    for n in range(16):
        xp, yp = SCAN_ORDER[2][scan_idx][n]
        if log2 == 2:
            # (3, 3) ends every scan of a 4x4 block, so its flag is always inferred
            if n == 15:
                contexts.append(None)
                continue
            sig = CTX_IDX_MAP[(yp << 2) + xp]
        elif first_sub_block and xp + yp == 0:
            sig = 0
        else:
            if prev_csbf == 0:
                sig = 2 if xp + yp == 0 else 1 if xp + yp < 3 else 0
            elif prev_csbf == 1:
                sig = 2 if yp == 0 else 1 if yp == 1 else 0
            elif prev_csbf == 2:
                sig = 2 if xp == 0 else 1 if xp == 1 else 0
            else:
                sig = 2
            if cidx == 0:
                if not first_sub_block:
                    sig += 3
                if log2 == 3:
                    sig += 9 if scan_idx == 0 else 15
                else:
                    sig += 21
            else:
                sig += 9 if log2 == 3 else 12
        contexts.append(T.SIG_COEFF_FLAG + (sig if cidx == 0 else 27 + sig))
    return tuple(contexts)


def scan_index_for_mode(mode):
    if 6 <= mode <= 14:
        return 2
    if 22 <= mode <= 30:
        return 1
    return 0


def last_prefix_suffix(value):
    if value < 4:
        return value, None
    prefix = 4
    while True:
        width = (prefix >> 1) - 1
        base = (1 << width) * (2 + (prefix & 1))
        if value < base + (1 << width):
            return prefix, value - base
        prefix += 1


class LevelOutOfRange(Malformed):
    pass


class Geometry:
    def __init__(self, pset):
        self.width = pset.width
        self.height = pset.height
        self.ctb_log2 = pset.log2_ctb
        self.ctb_size = 1 << self.ctb_log2
        self.width_ctbs = -(-self.width // self.ctb_size)
        self.height_ctbs = -(-self.height // self.ctb_size)
        self.ctbs = self.width_ctbs * self.height_ctbs
        columns = pset.tile_columns_minus1 + 1 if pset.tiles else 1
        rows = pset.tile_rows_minus1 + 1 if pset.tiles else 1
        self.column_bd = [0] + list(pset.column_bounds[:columns - 1]) + [self.width_ctbs]
        self.row_bd = [0] + list(pset.row_bounds[:rows - 1]) + [self.height_ctbs]
        self.valid = (all(a < b for a, b in zip(self.column_bd, self.column_bd[1:]))
                      and all(a < b for a, b in zip(self.row_bd, self.row_bd[1:])))
        if not self.valid:
            return

        # CtbAddrRsToTs and TileId, ITU-T H.265 clause 6.5.1
        self.rs_to_ts = [0] * self.ctbs
        self.tile_of_rs = [0] * self.ctbs
        self.tile_column_start = [0] * self.ctbs
        for rs in range(self.ctbs):
            tx = rs % self.width_ctbs
            ty = rs // self.width_ctbs
            column = max(i for i in range(columns) if tx >= self.column_bd[i])
            row = max(j for j in range(rows) if ty >= self.row_bd[j])
            ts = 0
            for i in range(column):
                ts += (self.row_bd[row + 1] - self.row_bd[row]) * (self.column_bd[i + 1] - self.column_bd[i])
            for j in range(row):
                ts += self.width_ctbs * (self.row_bd[j + 1] - self.row_bd[j])
            ts += (ty - self.row_bd[row]) * (self.column_bd[column + 1] - self.column_bd[column])
            ts += tx - self.column_bd[column]
            self.rs_to_ts[rs] = ts
            self.tile_of_rs[rs] = row * columns + column
            self.tile_column_start[rs] = self.column_bd[column]
        self.ts_to_rs = [0] * self.ctbs
        for rs, ts in enumerate(self.rs_to_ts):
            self.ts_to_rs[ts] = rs
        self.tile_of_ts = [self.tile_of_rs[self.ts_to_rs[ts]] for ts in range(self.ctbs)]


@lru_cache(maxsize=64)
def geometry(key):
    from .descriptor import ParameterSet
    return Geometry(ParameterSet.from_words(key))


def supported(desc, pset):
    ok = (pset.chroma_format_idc == 1
          and pset.bit_depth_luma_minus8 <= 2 and pset.bit_depth_chroma_minus8 <= 2
          and 4 <= pset.log2_ctb <= 6
          and 3 <= pset.log2_min_cb <= pset.log2_ctb
          and 2 <= pset.log2_min_tb < pset.log2_min_cb
          and pset.log2_min_tb <= pset.log2_max_tb <= min(5, pset.log2_ctb)
          and pset.max_depth_inter <= pset.log2_ctb - pset.log2_min_tb
          and pset.max_depth_intra <= pset.log2_ctb - pset.log2_min_tb
          and pset.diff_cu_qp_delta_depth <= pset.log2_ctb - pset.log2_min_cb
          and 0 < pset.width <= 4096 and 0 < pset.height <= 4096
          and pset.width % (1 << pset.log2_min_cb) == 0
          and pset.height % (1 << pset.log2_min_cb) == 0)
    if ok and pset.pcm:
        ok = (3 <= pset.log2_min_pcm <= pset.log2_max_pcm <= min(5, pset.log2_ctb)
              and pset.log2_min_pcm >= min(pset.log2_min_cb, 5)
              and pset.pcm_depth_luma_minus1 + 1 <= pset.bit_depth_luma_minus8 + 8
              and pset.pcm_depth_chroma_minus1 + 1 <= pset.bit_depth_chroma_minus8 + 8)
    if not ok:
        return False
    shape = geometry(pset.key())
    if not shape.valid or desc.first_unit >= shape.ctbs:
        return False
    if desc.cabac_init > 1:
        return False
    if not -6 * pset.bit_depth_luma_minus8 <= desc.qp <= 51:
        return False
    if desc.slice_type != SLICE_I:
        if not 1 <= desc.max_merge_cand <= 5 or desc.num_ref_l0_minus1 > 14:
            return False
        if desc.slice_type == SLICE_B and desc.num_ref_l1_minus1 > 14:
            return False
    return True


class HevcState:
    def __init__(self, key):
        self.key = key
        self.slice_addr_rs = 0
        self.wpp_image = None
        self.dep_image = None
        shape = geometry(key)
        self.width4 = shape.width >> 2
        size = self.width4 * (shape.height >> 2)
        self.depth = bytearray(size)
        self.skip = bytearray(size)
        self.intra_mode = bytearray(size)


def _fill(array, stride, x0, y0, size, value):
    count = size >> 2
    row = bytes([value]) * count
    base = (y0 >> 2) * stride + (x0 >> 2)
    for _ in range(count):
        array[base:base + count] = row
        base += stride


class SliceSegment:
    def __init__(self, coder, desc, pset, state, source=None):
        self.coder = coder
        self.desc = desc
        self.ps = pset
        self.state = state
        self.src = source
        self.enc = source is not None
        self.shape = geometry(pset.key())
        self.slice_type = desc.slice_type
        self.init_type = T.init_type(desc.slice_type, desc.cabac_init & 1)
        self.bit_depth_luma = 8 + pset.bit_depth_luma_minus8
        self.bit_depth_chroma = 8 + pset.bit_depth_chroma_minus8
        self.min_cb_log2 = pset.log2_min_cb
        self.min_tb_log2 = pset.log2_min_tb
        self.max_tb_log2 = pset.log2_max_tb
        self.min_cu_qp_delta_log2 = pset.log2_ctb - pset.diff_cu_qp_delta_depth
        qp_bd_offset = 6 * pset.bit_depth_luma_minus8
        self.qp_delta_low = -(26 + qp_bd_offset // 2)
        self.qp_delta_high = 25 + qp_bd_offset // 2

    # context initialization and images

    def fresh_contexts(self):
        self.coder.init_contexts_hevc(T.INIT_VALUES[self.init_type], self.desc.qp)

    def ctb_available(self, rs):
        ts = self.shape.rs_to_ts[rs]
        return (self.slice_addr_ts <= ts <= self.ts
                and self.shape.tile_of_ts[ts] == self.shape.tile_of_ts[self.ts])

    # slice segment data, ITU-T H.265 clause 7.3.8.1

    def run(self):
        coder = self.coder
        shape = self.shape
        desc = self.desc
        state = self.state
        width_ctbs = shape.width_ctbs
        if not desc.dependent:
            state.slice_addr_rs = desc.first_unit
        self.slice_addr_ts = shape.rs_to_ts[state.slice_addr_rs]
        self.ts = shape.rs_to_ts[desc.first_unit]
        sync = self.ps.entropy_sync
        first = True
        while True:
            rs = shape.ts_to_rs[self.ts]
            self.rs = rs
            x_ctb = rs % width_ctbs
            y_ctb = rs // width_ctbs
            tile_start = self.ts == 0 or shape.tile_of_ts[self.ts] != shape.tile_of_ts[self.ts - 1]
            row_start = sync and x_ctb == shape.tile_column_start[rs]

            # context variables at the start of a CTU, ITU-T H.265 clause 9.3.1
            if tile_start:
                if first:
                    self.fresh_contexts()
                else:
                    coder.event(EV_CTX, CTX_INIT_FRESH)
                    self.fresh_contexts()
            elif row_start:
                top_right = rs - width_ctbs + 1
                available = (y_ctb > 0 and x_ctb + 1 < width_ctbs
                             and self.ctb_available(top_right))
                if available and state.wpp_image is not None:
                    coder.event(EV_CTX, CTX_LOAD_WPP)
                    coder.load_contexts(state.wpp_image)
                elif first:
                    self.fresh_contexts()
                else:
                    coder.event(EV_CTX, CTX_INIT_FRESH)
                    self.fresh_contexts()
            elif first:
                if desc.dependent:
                    coder.event(EV_CTX, CTX_LOAD_DEP)
                    coder.load_contexts(state.dep_image)
                else:
                    self.fresh_contexts()
            if first or tile_start or row_start:
                coder.init_engine()
            first = False

            coder.rec(REC_UNIT_START, rs)
            self.coding_tree_unit(x_ctb, y_ctb)

            # wavefront storage after the second CTB of a row, ITU-T H.265 clause 9.3.2.4
            if sync and (rs % width_ctbs == 1 or (
                    rs > 1 and shape.tile_of_ts[self.ts] != shape.tile_of_rs[rs - 2])):
                coder.event(EV_CTX, CTX_STORE_WPP)
                state.wpp_image = coder.save_contexts()

            last_in_picture = self.ts + 1 >= shape.ctbs
            want = None
            if self.enc:
                want = int(self.src.end_of_slice_segment(self, last_in_picture))
            end = coder.terminate(want)
            if not end and last_in_picture:
                raise Malformed('slice data past the last CTB')
            coder.rec(REC_HEVC_END_OF_SLICE_SEGMENT_FLAG, end)
            if end:
                coder.event(EV_CTX, CTX_STORE_DEP)
                state.dep_image = coder.save_contexts()
                return
            self.ts += 1
            rs = shape.ts_to_rs[self.ts]
            new_tile = self.ps.tiles and shape.tile_of_ts[self.ts] != shape.tile_of_ts[self.ts - 1]
            new_row = sync and rs % width_ctbs == shape.tile_column_start[rs]
            if new_tile or new_row:
                bit = coder.terminate(1 if self.enc else None)
                if not bit:
                    raise Malformed('end_of_subset_one_bit equal to 0')
                coder.rec(REC_HEVC_END_OF_SUBSET_ONE_BIT, bit)
                coder.align()
                coder.mark()

    def coding_tree_unit(self, x_ctb, y_ctb):
        shape = self.shape
        rs = self.rs
        x0 = x_ctb << shape.ctb_log2
        y0 = y_ctb << shape.ctb_log2
        self.avail_left_ctb = x_ctb > 0 and self.ctb_available(rs - 1)
        self.avail_up_ctb = y_ctb > 0 and self.ctb_available(rs - shape.width_ctbs)
        self.ctb_mask = shape.ctb_size - 1
        if self.desc.sao_luma or self.desc.sao_chroma:
            self.sao(x_ctb, y_ctb)
        self.is_cu_qp_delta_coded = 0
        self.coding_quadtree(x0, y0, shape.ctb_log2, 0)

    # sample adaptive offset, ITU-T H.265 clause 7.3.8.3

    def sao(self, rx, ry):
        coder = self.coder
        shape = self.shape
        src = self.src
        rs = self.rs
        merge_left = merge_up = 0
        if rx > 0:
            in_slice = rs > self.state.slice_addr_rs
            in_tile = shape.tile_of_ts[self.ts] == shape.tile_of_rs[rs - 1]
            if in_slice and in_tile:
                merge_left = coder.decision(T.SAO_MERGE, src.sao_merge() if self.enc else None)
                coder.rec(REC_HEVC_SAO_MERGE_LEFT_FLAG, merge_left)
        if ry > 0 and not merge_left:
            in_slice = rs - shape.width_ctbs >= self.state.slice_addr_rs
            in_tile = shape.tile_of_ts[self.ts] == shape.tile_of_rs[rs - shape.width_ctbs]
            if in_slice and in_tile:
                merge_up = coder.decision(T.SAO_MERGE, src.sao_merge() if self.enc else None)
                coder.rec(REC_HEVC_SAO_MERGE_UP_FLAG, merge_up)
        if merge_left or merge_up:
            return
        chroma_type = 0
        for cidx in range(3):
            if not (self.desc.sao_luma if cidx == 0 else self.desc.sao_chroma):
                continue
            if cidx < 2:
                sao_type = truncated_unary(coder, 2, lambda i: T.SAO_TYPE_IDX if i == 0 else None,
                                           src.sao_type() if self.enc else None)
                coder.rec(REC_HEVC_SAO_TYPE_IDX_LUMA if cidx == 0 else REC_HEVC_SAO_TYPE_IDX_CHROMA,
                      sao_type)
                chroma_type = sao_type
            else:
                sao_type = chroma_type
            if sao_type == 0:
                continue
            depth = self.bit_depth_luma if cidx == 0 else self.bit_depth_chroma
            cmax = (1 << (min(depth, 10) - 5)) - 1
            offsets = []
            for _ in range(4):
                value = truncated_unary(coder, cmax, None, src.sao_offset(cmax) if self.enc else None)
                coder.rec(REC_HEVC_SAO_OFFSET_ABS, value)
                offsets.append(value)
            if sao_type == 1:
                for value in offsets:
                    if value:
                        sign = coder.bypass(src.flag(0.5) if self.enc else None)
                        coder.rec(REC_HEVC_SAO_OFFSET_SIGN, sign)
                band = coder.bypass_bits(5, src.uniform(32) if self.enc else None)
                coder.rec(REC_HEVC_SAO_BAND_POSITION, band)
            elif cidx == 0:
                eo_class = coder.bypass_bits(2, src.uniform(4) if self.enc else None)
                coder.rec(REC_HEVC_SAO_EO_CLASS_LUMA, eo_class)
            elif cidx == 1:
                eo_class = coder.bypass_bits(2, src.uniform(4) if self.enc else None)
                coder.rec(REC_HEVC_SAO_EO_CLASS_CHROMA, eo_class)

    # neighbours

    def left_available(self, x0):
        return (x0 & self.ctb_mask) != 0 or self.avail_left_ctb

    def up_available(self, y0):
        return (y0 & self.ctb_mask) != 0 or self.avail_up_ctb

    def index(self, x, y):
        return (y >> 2) * self.state.width4 + (x >> 2)

    # coding quadtree, ITU-T H.265 clause 7.3.8.4

    def coding_quadtree(self, x0, y0, log2, depth):
        coder = self.coder
        shape = self.shape
        size = 1 << log2
        self.position = (x0, y0)
        if x0 + size <= shape.width and y0 + size <= shape.height and log2 > self.min_cb_log2:
            state = self.state
            increment = 0
            if self.left_available(x0) and state.depth[self.index(x0 - 1, y0)] > depth:
                increment += 1
            if self.up_available(y0) and state.depth[self.index(x0, y0 - 1)] > depth:
                increment += 1
            split = coder.decision(T.SPLIT_CU_FLAG + increment,
                               self.src.split_cu(self, log2, depth) if self.enc else None)
            coder.rec(REC_HEVC_SPLIT_CU_FLAG, split)
        else:
            split = log2 > self.min_cb_log2
        if self.ps.cu_qp_delta and log2 >= self.min_cu_qp_delta_log2:
            self.is_cu_qp_delta_coded = 0
        if split:
            half = size >> 1
            x1 = x0 + half
            y1 = y0 + half
            self.coding_quadtree(x0, y0, log2 - 1, depth + 1)
            if x1 < shape.width:
                self.coding_quadtree(x1, y0, log2 - 1, depth + 1)
            if y1 < shape.height:
                self.coding_quadtree(x0, y1, log2 - 1, depth + 1)
            if x1 < shape.width and y1 < shape.height:
                self.coding_quadtree(x1, y1, log2 - 1, depth + 1)
        else:
            self.coding_unit(x0, y0, log2, depth)

    # coding unit, ITU-T H.265 clause 7.3.8.5

    def coding_unit(self, x0, y0, log2, depth):
        coder = self.coder
        ps = self.ps
        state = self.state
        src = self.src
        enc = self.enc
        size = 1 << log2
        self.position = (x0, y0)
        self.cu_bypass = 0
        if ps.transquant_bypass:
            self.cu_bypass = coder.decision(T.CU_TRANSQUANT_BYPASS_FLAG,
                                        src.flag(0.1) if enc else None)
            coder.rec(REC_HEVC_CU_TRANSQUANT_BYPASS_FLAG, self.cu_bypass)
        skip = 0
        if self.slice_type != SLICE_I:
            increment = 0
            if self.left_available(x0) and state.skip[self.index(x0 - 1, y0)]:
                increment += 1
            if self.up_available(y0) and state.skip[self.index(x0, y0 - 1)]:
                increment += 1
            skip = coder.decision(T.CU_SKIP_FLAG + increment, src.cu_skip(self, log2) if enc else None)
            coder.rec(REC_HEVC_CU_SKIP_FLAG, skip)
        self.cu_depth = depth
        pcm = 0
        intra = self.slice_type == SLICE_I
        part = PART_2Nx2N
        merge = 0
        if skip:
            self.prediction_unit(x0, y0, size, size, True)
        else:
            if self.slice_type != SLICE_I:
                intra = coder.decision(T.PRED_MODE_FLAG, src.intra_in_inter(self) if enc else None)
                coder.rec(REC_HEVC_PRED_MODE_FLAG, intra)
            if not intra or log2 == self.min_cb_log2:
                part = self.part_mode(intra, log2)
                coder.rec(REC_HEVC_PART_MODE, 1 if intra and part == PART_NxN else part)
            if intra:
                if (part == PART_2Nx2N and ps.pcm
                        and ps.log2_min_pcm <= log2 <= ps.log2_max_pcm):
                    pcm = coder.terminate(src.pcm(self, log2) if enc else None)
                    coder.rec(REC_HEVC_PCM_FLAG, pcm)
                if pcm:
                    self.pcm_sample(log2)
                else:
                    self.intra_modes(x0, y0, log2, part)
            else:
                merge = self.inter_prediction(x0, y0, size, part)
            if not pcm:
                root_cbf = 1
                if not intra and not (part == PART_2Nx2N and merge):
                    root_cbf = coder.decision(T.RQT_ROOT_CBF, src.root_cbf(self) if enc else None)
                    coder.rec(REC_HEVC_RQT_ROOT_CBF, root_cbf)
                if root_cbf:
                    self.cu_intra = intra
                    self.cu_part = part
                    intra_split = intra and part == PART_NxN
                    self.intra_split = intra_split
                    if intra:
                        self.max_trafo_depth = ps.max_depth_intra + intra_split
                    else:
                        self.max_trafo_depth = ps.max_depth_inter
                    self.transform_tree(x0, y0, x0, y0, log2, 0, 0, 0, 0)
        stride = state.width4
        _fill(state.depth, stride, x0, y0, size, depth)
        _fill(state.skip, stride, x0, y0, size, skip)
        if not intra or pcm:
            _fill(state.intra_mode, stride, x0, y0, size, INTRA_DC)

    def part_mode(self, intra, log2):
        coder = self.coder
        value = self.src.part_mode(self, intra, log2) if self.enc else None
        if intra:
            bit = coder.decision(T.PART_MODE, None if value is None else int(value == PART_2Nx2N))
            return PART_2Nx2N if bit else PART_NxN
        if coder.decision(T.PART_MODE, None if value is None else int(value == PART_2Nx2N)):
            return PART_2Nx2N
        if log2 == self.min_cb_log2:
            if coder.decision(T.PART_MODE + 1, None if value is None else int(value == PART_2NxN)):
                return PART_2NxN
            if log2 == 3:
                return PART_Nx2N
            bit = coder.decision(T.PART_MODE + 2, None if value is None else int(value == PART_Nx2N))
            return PART_Nx2N if bit else PART_NxN
        horizontal = coder.decision(T.PART_MODE + 1, None if value is None else int(
            value in (PART_2NxN, PART_2NxnU, PART_2NxnD)))
        if not self.ps.amp:
            return PART_2NxN if horizontal else PART_Nx2N
        symmetric = coder.decision(T.PART_MODE + 3, None if value is None else int(
            value in (PART_2NxN, PART_Nx2N)))
        if symmetric:
            return PART_2NxN if horizontal else PART_Nx2N
        second = coder.bypass(None if value is None else int(value in (PART_2NxnD, PART_nRx2N)))
        if horizontal:
            return PART_2NxnD if second else PART_2NxnU
        return PART_nRx2N if second else PART_nLx2N

    def pcm_sample(self, log2):
        coder = self.coder
        coder.align()
        size = 1 << log2
        luma_bits = self.ps.pcm_depth_luma_minus1 + 1
        chroma_bits = self.ps.pcm_depth_chroma_minus1 + 1
        for count, bits in ((size * size, luma_bits), (size * size >> 1, chroma_bits)):
            for _ in range(count):
                sample = coder.raw(bits, self.src.pcm_value(bits) if self.enc else None)
                coder.rec(REC_PCM_SAMPLE, sample)
        coder.init_engine()

    # intra prediction modes, ITU-T H.265 clauses 7.3.8.5 and 8.4.2

    def candidates(self, x, y):
        state = self.state
        if self.left_available(x):
            mode_a = state.intra_mode[self.index(x - 1, y)]
        else:
            mode_a = INTRA_DC
        if y & self.ctb_mask:
            mode_b = state.intra_mode[self.index(x, y - 1)]
        else:
            mode_b = INTRA_DC
        if mode_a == mode_b:
            if mode_a < 2:
                return [INTRA_PLANAR, INTRA_DC, INTRA_ANGULAR26]
            return [mode_a, 2 + ((mode_a + 29) % 32), 2 + ((mode_a - 2 + 1) % 32)]
        if INTRA_PLANAR not in (mode_a, mode_b):
            third = INTRA_PLANAR
        elif INTRA_DC not in (mode_a, mode_b):
            third = INTRA_DC
        else:
            third = INTRA_ANGULAR26
        return [mode_a, mode_b, third]

    def intra_modes(self, x0, y0, log2, part):
        coder = self.coder
        state = self.state
        size = 1 << log2
        parts = 4 if part == PART_NxN else 1
        pb = size >> 1 if parts == 4 else size
        corners = [(x0 + (j & 1) * pb, y0 + (j >> 1) * pb) for j in range(parts)]
        planned = None
        if self.enc:
            planned = []
            for x, y in corners:
                mode = self.src.intra_mode(self)
                cand = self.candidates(x, y)
                _fill(state.intra_mode, state.width4, x, y, pb, mode)
                planned.append((mode, cand))
        flags = []
        for j in range(parts):
            want = None if planned is None else int(planned[j][0] in planned[j][1])
            flag = coder.decision(T.PREV_INTRA_LUMA_PRED_FLAG, want)
            coder.rec(REC_HEVC_PREV_INTRA_LUMA_PRED_FLAG, flag)
            flags.append(flag)
        for j, (x, y) in enumerate(corners):
            if planned is None:
                cand = self.candidates(x, y)
            else:
                mode, cand = planned[j]
            if flags[j]:
                want = None if planned is None else cand.index(mode)
                index = truncated_unary(coder, 2, None, want)
                coder.rec(REC_HEVC_MPM_IDX, index)
                mode = cand[index]
            else:
                ordered = sorted(cand)
                want = None
                if planned is not None:
                    want = mode - sum(1 for m in ordered if m < mode)
                rem = coder.bypass_bits(5, want)
                coder.rec(REC_HEVC_REM_INTRA_LUMA_PRED_MODE, rem)
                mode = rem
                for m in ordered:
                    if mode >= m:
                        mode += 1
            if planned is None:
                _fill(state.intra_mode, state.width4, x, y, pb, mode)
        luma = state.intra_mode[self.index(x0, y0)]
        want = self.src.chroma_mode(self) if self.enc else None
        first = coder.decision(T.INTRA_CHROMA_PRED_MODE, None if want is None else int(want != 4))
        chroma = coder.bypass_bits(2, None if want is None else want) if first else 4
        coder.rec(REC_HEVC_INTRA_CHROMA_PRED_MODE, chroma)
        if chroma == 4:
            self.chroma_mode = luma
        else:
            mode = (INTRA_PLANAR, 26, 10, INTRA_DC)[chroma]
            self.chroma_mode = 34 if mode == luma else mode

    # inter prediction, ITU-T H.265 clauses 7.3.8.6 and 7.3.8.9

    def inter_prediction(self, x0, y0, size, part):
        half = size >> 1
        quarter = size >> 2
        if part == PART_2Nx2N:
            boxes = ((x0, y0, size, size),)
        elif part == PART_2NxN:
            boxes = ((x0, y0, size, half), (x0, y0 + half, size, half))
        elif part == PART_Nx2N:
            boxes = ((x0, y0, half, size), (x0 + half, y0, half, size))
        elif part == PART_2NxnU:
            boxes = ((x0, y0, size, quarter), (x0, y0 + quarter, size, size * 3 >> 2))
        elif part == PART_2NxnD:
            boxes = ((x0, y0, size, size * 3 >> 2), (x0, y0 + size * 3 // 4, size, quarter))
        elif part == PART_nLx2N:
            boxes = ((x0, y0, quarter, size), (x0 + quarter, y0, size * 3 >> 2, size))
        elif part == PART_nRx2N:
            boxes = ((x0, y0, size * 3 >> 2, size), (x0 + size * 3 // 4, y0, quarter, size))
        else:
            boxes = ((x0, y0, half, half), (x0 + half, y0, half, half),
                     (x0, y0 + half, half, half), (x0 + half, y0 + half, half, half))
        first_merge = 0
        for j, (x, y, w, h) in enumerate(boxes):
            merge = self.prediction_unit(x, y, w, h, False)
            if j == 0:
                first_merge = merge
        return first_merge

    def merge_index(self):
        cmax = self.desc.max_merge_cand - 1
        if cmax > 0:
            index = truncated_unary(self.coder, cmax, lambda i: T.MERGE_IDX if i == 0 else None,
                                    self.src.uniform(cmax + 1) if self.enc else None)
            self.coder.rec(REC_HEVC_MERGE_IDX, index)

    def prediction_unit(self, x0, y0, w, h, skip):
        coder = self.coder
        src = self.src
        enc = self.enc
        desc = self.desc
        if skip:
            self.merge_index()
            return 1
        merge = coder.decision(T.MERGE_FLAG, src.merge(self) if enc else None)
        coder.rec(REC_HEVC_MERGE_FLAG, merge)
        if merge:
            self.merge_index()
            return 1
        direction = PRED_L0
        if self.slice_type == SLICE_B:
            want = src.inter_pred_idc(w + h != 12) if enc else None
            if w + h != 12:
                bi = coder.decision(T.INTER_PRED_IDC + self.cu_depth,
                                None if want is None else int(want == PRED_BI))
                if bi:
                    direction = PRED_BI
                else:
                    direction = coder.decision(T.INTER_PRED_IDC + 4, want)
            else:
                direction = coder.decision(T.INTER_PRED_IDC + 4, want)
            coder.rec(REC_HEVC_INTER_PRED_IDC, direction)
        if direction != PRED_L1:
            if desc.num_ref_l0_minus1 > 0:
                self.ref_idx(desc.num_ref_l0_minus1, REC_HEVC_REF_IDX_L0)
            self.mvd_coding()
            flag = coder.decision(T.MVP_FLAG, src.flag(0.5) if enc else None)
            coder.rec(REC_HEVC_MVP_L0_FLAG, flag)
        if direction != PRED_L0:
            if desc.num_ref_l1_minus1 > 0:
                self.ref_idx(desc.num_ref_l1_minus1, REC_HEVC_REF_IDX_L1)
            if not (desc.mvd_l1_zero and direction == PRED_BI):
                self.mvd_coding()
            flag = coder.decision(T.MVP_FLAG, src.flag(0.5) if enc else None)
            coder.rec(REC_HEVC_MVP_L1_FLAG, flag)
        return 0

    def ref_idx(self, cmax, kind):
        value = truncated_unary(self.coder, cmax, lambda i: T.REF_IDX + i if i < 2 else None,
                                self.src.ref_idx(cmax) if self.enc else None)
        self.coder.rec(kind, value)

    def mvd_coding(self):
        coder = self.coder
        want = self.src.mvd() if self.enc else (None, None)
        magnitude = [None if v is None else abs(v) for v in want]
        greater0 = [coder.decision(T.ABS_MVD_GREATER0_FLAG, None if m is None else int(m > 0))
                    for m in magnitude]
        greater1 = [0, 0]
        for i in range(2):
            if greater0[i]:
                greater1[i] = coder.decision(T.ABS_MVD_GREATER1_FLAG,
                                         None if magnitude[i] is None else int(magnitude[i] > 1))
        values = [0, 0]
        for i in range(2):
            if greater0[i]:
                value = 1
                if greater1[i]:
                    value = 2 + exp_golomb(coder, 1, None if magnitude[i] is None else magnitude[i] - 2,
                                           MAX_EG_PREFIX)
                if coder.bypass(None if want[i] is None else int(want[i] < 0)):
                    value = -value
                if not -(1 << 15) <= value < (1 << 15):
                    raise Malformed('mvd out of range')
                values[i] = value
        coder.rec(REC_HEVC_MVD_X, values[0])
        coder.rec(REC_HEVC_MVD_Y, values[1])

    # transform tree and unit, ITU-T H.265 clauses 7.3.8.8 and 7.3.8.10

    def transform_tree(self, x0, y0, x_base, y_base, log2, depth, blk, parent_cb, parent_cr):
        coder = self.coder
        enc = self.enc
        src = self.src
        if (log2 <= self.max_tb_log2 and log2 > self.min_tb_log2 and depth < self.max_trafo_depth
                and not (self.intra_split and depth == 0)):
            split = coder.decision(T.SPLIT_TRANSFORM_FLAG + 5 - log2,
                               src.split_transform(self, log2, depth) if enc else None)
            coder.rec(REC_HEVC_SPLIT_TRANSFORM_FLAG, split)
        else:
            inter_split = (self.ps.max_depth_inter == 0 and not self.cu_intra
                           and self.cu_part != PART_2Nx2N and depth == 0)
            split = int(log2 > self.max_tb_log2 or (self.intra_split and depth == 0) or inter_split)
        if log2 > 2:
            cbf_cb = cbf_cr = 0
            if depth == 0 or parent_cb:
                cbf_cb = coder.decision(T.CBF_CB_CR + depth, src.cbf_chroma(self, log2) if enc else None)
                coder.rec(REC_HEVC_CBF_CB, cbf_cb)
            if depth == 0 or parent_cr:
                cbf_cr = coder.decision(T.CBF_CB_CR + depth, src.cbf_chroma(self, log2) if enc else None)
                coder.rec(REC_HEVC_CBF_CR, cbf_cr)
        else:
            cbf_cb = parent_cb
            cbf_cr = parent_cr
        if split:
            half = 1 << (log2 - 1)
            self.transform_tree(x0, y0, x0, y0, log2 - 1, depth + 1, 0, cbf_cb, cbf_cr)
            self.transform_tree(x0 + half, y0, x0, y0, log2 - 1, depth + 1, 1, cbf_cb, cbf_cr)
            self.transform_tree(x0, y0 + half, x0, y0, log2 - 1, depth + 1, 2, cbf_cb, cbf_cr)
            self.transform_tree(x0 + half, y0 + half, x0, y0, log2 - 1, depth + 1, 3, cbf_cb, cbf_cr)
            return
        cbf_luma = 1
        if self.cu_intra or depth != 0 or cbf_cb or cbf_cr:
            cbf_luma = coder.decision(T.CBF_LUMA + (1 if depth == 0 else 0),
                                  src.cbf_luma(self, log2) if enc else None)
            coder.rec(REC_HEVC_CBF_LUMA, cbf_luma)
        if not (cbf_luma or cbf_cb or cbf_cr):
            return
        if self.ps.cu_qp_delta and not self.is_cu_qp_delta_coded:
            self.cu_qp_delta()
        if cbf_luma:
            self.residual_coding(x0, y0, log2, 0)
        if log2 > 2:
            if cbf_cb:
                self.residual_coding(x0, y0, log2 - 1, 1)
            if cbf_cr:
                self.residual_coding(x0, y0, log2 - 1, 2)
        elif blk == 3:
            if cbf_cb:
                self.residual_coding(x_base, y_base, log2, 1)
            if cbf_cr:
                self.residual_coding(x_base, y_base, log2, 2)

    def cu_qp_delta(self):
        coder = self.coder
        want = self.src.cu_qp_delta(self.qp_delta_low, self.qp_delta_high) if self.enc else None
        magnitude = None if want is None else abs(want)
        value = truncated_unary(coder, 5, lambda i: T.CU_QP_DELTA_ABS + (1 if i else 0),
                                None if want is None else min(magnitude, 5))
        if value == 5:
            value += exp_golomb(coder, 0, None if want is None else magnitude - 5, MAX_EG_PREFIX)
        if value and coder.bypass(None if want is None else int(want < 0)):
            value = -value
        if not self.qp_delta_low <= value <= self.qp_delta_high:
            raise Malformed('CuQpDeltaVal out of range')
        self.is_cu_qp_delta_coded = 1
        coder.rec(REC_HEVC_CU_QP_DELTA, value)

    # residual coding, ITU-T H.265 clause 7.3.8.11

    def residual_coding(self, x0, y0, log2, cidx):
        coder = self.coder
        enc = self.enc
        if self.ps.transform_skip and not self.cu_bypass and log2 == 2:
            flag = coder.decision(T.TRANSFORM_SKIP_FLAG + (1 if cidx else 0),
                              self.src.flag(0.2) if enc else None)
            coder.rec(REC_HEVC_TRANSFORM_SKIP_FLAG, flag)
        scan_idx = 0
        if self.cu_intra and (log2 == 2 or (log2 == 3 and cidx == 0)):
            if cidx == 0:
                scan_idx = scan_index_for_mode(self.state.intra_mode[self.index(x0, y0)])
            else:
                scan_idx = scan_index_for_mode(self.chroma_mode)
        sub_scan = SCAN_ORDER[log2 - 2][scan_idx]
        pos_scan = SCAN_ORDER[2][scan_idx]
        sub_count = 1 << (log2 - 2)

        # coefficients in scan order: levels[i][n], sub-block i, position n
        levels = None
        if enc:
            block = self.src.coefficients(self, log2, cidx)
            levels = [[block[(ys << 2) + yp][(xs << 2) + xp] for xp, yp in pos_scan]
                      for xs, ys in sub_scan]
            last_i = max(i for i in range(len(levels)) if any(levels[i]))
            last_n = max(n for n in range(16) if levels[last_i][n])
            xs, ys = sub_scan[last_i]
            xp, yp = pos_scan[last_n]
            last_x = (xs << 2) + xp
            last_y = (ys << 2) + yp
            if scan_idx == 2:
                last_x, last_y = last_y, last_x

        # last significant position
        cmax = (log2 << 1) - 1
        if cidx == 0:
            offset = 3 * (log2 - 2) + ((log2 - 1) >> 2)
            shift = (log2 + 1) >> 2
        else:
            offset = 15
            shift = log2 - 2
        want_x = want_y = (None, None)
        if enc:
            want_x = last_prefix_suffix(last_x)
            want_y = last_prefix_suffix(last_y)
        prefix_x = truncated_unary(coder, cmax, lambda i: T.LAST_X_PREFIX + offset + (i >> shift),
                                   want_x[0])
        prefix_y = truncated_unary(coder, cmax, lambda i: T.LAST_Y_PREFIX + offset + (i >> shift),
                                   want_y[0])
        value_x = prefix_x
        value_y = prefix_y
        if prefix_x > 3:
            width = (prefix_x >> 1) - 1
            value_x = (1 << width) * (2 + (prefix_x & 1)) + coder.bypass_bits(width, want_x[1])
        if prefix_y > 3:
            width = (prefix_y >> 1) - 1
            value_y = (1 << width) * (2 + (prefix_y & 1)) + coder.bypass_bits(width, want_y[1])
        coder.rec(REC_HEVC_LAST_X, value_x)
        coder.rec(REC_HEVC_LAST_Y, value_y)
        if scan_idx == 2:
            value_x, value_y = value_y, value_x
        last_i = sub_scan.index((value_x >> 2, value_y >> 2))
        last_n = pos_scan.index((value_x & 3, value_y & 3))

        coded = [[0] * sub_count for _ in range(sub_count)]
        greater1_state = None
        sign_hiding = self.ps.sign_hiding and not self.cu_bypass
        ctx_base_g1 = T.GREATER1_FLAG + (16 if cidx else 0)
        ctx_base_g2 = T.GREATER2_FLAG + (4 if cidx else 0)
        for i in range(last_i, -1, -1):
            xs, ys = sub_scan[i]
            sub_levels = levels[i] if enc else None
            infer_dc = False
            right = coded[xs + 1][ys] if xs + 1 < sub_count else 0
            below = coded[xs][ys + 1] if ys + 1 < sub_count else 0
            if 0 < i < last_i:
                ctx = T.CODED_SUB_BLOCK_FLAG + (2 if cidx else 0) + (1 if right or below else 0)
                flag = coder.decision(ctx, int(any(sub_levels)) if enc else None)
                coder.rec(REC_HEVC_CODED_SUB_BLOCK_FLAG, flag)
                coded[xs][ys] = flag
                infer_dc = True
            else:
                coded[xs][ys] = 1

            # significance
            sig = [0] * 16
            if i == last_i:
                sig[last_n] = 1
                start = last_n - 1
            else:
                start = 15
            if coded[xs][ys]:
                contexts = sig_contexts(log2, cidx, scan_idx, right + 2 * below, i == 0)
                for n in range(start, -1, -1):
                    if n > 0 or not infer_dc:
                        flag = coder.decision(contexts[n], int(sub_levels[n] != 0) if enc else None)
                        coder.rec(REC_HEVC_SIG_COEFF_FLAG, flag)
                        sig[n] = flag
                        if flag:
                            infer_dc = False
                    else:
                        sig[0] = 1
            positions = [n for n in range(15, -1, -1) if sig[n]]
            if not positions:
                continue

            # greater than one and two
            ctx_set = 0 if (i == 0 or cidx > 0) else 2
            if greater1_state == 0:
                ctx_set += 1
            greater1_ctx = 1
            greater1 = [0] * 16
            greater2 = [0] * 16
            last_greater1 = -1
            for n in positions[:8]:
                want = int(abs(sub_levels[n]) > 1) if enc else None
                flag = coder.decision(ctx_base_g1 + ctx_set * 4 + min(3, greater1_ctx), want)
                coder.rec(REC_HEVC_COEFF_ABS_LEVEL_GREATER1_FLAG, flag)
                greater1[n] = flag
                if flag:
                    greater1_ctx = 0
                    if last_greater1 < 0:
                        last_greater1 = n
                elif greater1_ctx > 0:
                    greater1_ctx += 1
            greater1_state = greater1_ctx
            if last_greater1 >= 0:
                want = int(abs(sub_levels[last_greater1]) > 2) if enc else None
                flag = coder.decision(ctx_base_g2 + ctx_set, want)
                coder.rec(REC_HEVC_COEFF_ABS_LEVEL_GREATER2_FLAG, flag)
                greater2[last_greater1] = flag

            # signs
            first_sig = positions[-1]
            hidden = sign_hiding and positions[0] - first_sig > 3
            signed = [n for n in positions if not (hidden and n == first_sig)]
            count = len(signed)
            if count:
                want = None
                if enc:
                    want = 0
                    for n in signed:
                        want = (want << 1) | int(sub_levels[n] < 0)
                signs = coder.bypass_bits(count, want)
                coder.rec(REC_HEVC_COEFF_SIGNS, (count << 19) | (signs << (16 - count)))
            negative = {n: (signs >> (count - 1 - index)) & 1 for index, n in enumerate(signed)}

            # remaining levels, TransCoeffLevel within -32768..32767 (ITU-T H.265 clause 7.4.9.11).
            # a hidden sign is the parity of the sub-block's sum of levels, known at its last level.
            rice = 0
            level_sum = 0
            for number, n in enumerate(positions):
                base = 1 + greater1[n] + greater2[n]
                level = base
                if base == ((3 if n == last_greater1 else 2) if number < 8 else 1):
                    want = abs(sub_levels[n]) - base if enc else None
                    remaining = self.coeff_abs_level_remaining(rice, want)
                    level = base + remaining
                    if n not in negative:
                        negative[n] = (level_sum + level) & 1
                    if level > 32768 or (level == 32768 and not negative[n]):
                        raise LevelOutOfRange('coefficient level out of range')
                    coder.rec(REC_HEVC_COEFF_ABS_LEVEL_REMAINING, remaining)
                    if level > 3 * (1 << rice):
                        rice = min(rice + 1, 4)
                level_sum += level

    def coeff_abs_level_remaining(self, rice, want):
        coder = self.coder
        cmax = 4 << rice
        prefix = truncated_unary(coder, 4, None, None if want is None else min(want >> rice, 4))
        if prefix < 4:
            return (prefix << rice) + coder.bypass_bits(rice, None if want is None else want & ((1 << rice) - 1))
        return cmax + exp_golomb(coder, rice + 1, None if want is None else want - cmax, MAX_EG_PREFIX)


def slice_data(coder, desc, pset, state, source=None):
    segment = SliceSegment(coder, desc, pset, state, source)
    segment.run()
    return segment
