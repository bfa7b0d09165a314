SLICE_I = 0
SLICE_P = 1
SLICE_B = 2

CODEC_H264 = 0
CODEC_HEVC = 1

# name, word, low bit, width, signed
DESCRIPTOR_FIELDS = (
    ('engine', 0, 0, 3, False),
    ('pipe', 0, 3, 2, False),
    ('pset', 0, 5, 2, False),
    ('stream', 0, 7, 6, False),
    ('slice_type', 0, 13, 2, False),
    ('dependent', 0, 15, 1, False),
    ('byte_offset', 0, 16, 4, False),
    ('qp', 0, 20, 7, True),
    ('cabac_init', 0, 27, 2, False),
    ('sao_luma', 0, 29, 1, False),
    ('sao_chroma', 0, 30, 1, False),
    ('mvd_l1_zero', 0, 31, 1, False),
    ('first_unit', 1, 0, 16, False),
    ('num_ref_l0_minus1', 1, 16, 5, False),
    ('num_ref_l1_minus1', 1, 21, 5, False),
    ('max_merge_cand', 1, 26, 3, False),
    ('reserved1', 1, 29, 3, False),
    ('tag', 2, 0, 24, False),
    ('reserved2', 2, 24, 8, False),
)

PARAMETER_FIELDS = (
    ('codec', 0, 0, 1),
    ('width', 0, 1, 13),
    ('height', 0, 14, 13),
    ('chroma_format_idc', 0, 27, 2),
    ('bit_depth_luma_minus8', 0, 29, 3),
    ('bit_depth_chroma_minus8', 1, 0, 3),
    ('transform_8x8_mode', 1, 3, 1),
    ('frame_mbs_only', 1, 4, 1),
    ('direct_8x8_inference', 1, 5, 1),
    ('log2_min_cb', 1, 6, 3),
    ('log2_ctb', 1, 9, 3),
    ('log2_min_tb', 1, 12, 3),
    ('log2_max_tb', 1, 15, 3),
    ('max_depth_inter', 1, 18, 3),
    ('max_depth_intra', 1, 21, 3),
    ('amp', 1, 24, 1),
    ('sao', 1, 25, 1),
    ('pcm', 1, 26, 1),
    ('sign_hiding', 1, 27, 1),
    ('cu_qp_delta', 1, 28, 1),
    ('transquant_bypass', 1, 29, 1),
    ('transform_skip', 1, 30, 1),
    ('entropy_sync', 1, 31, 1),
    ('pcm_depth_luma_minus1', 2, 0, 4),
    ('pcm_depth_chroma_minus1', 2, 4, 4),
    ('log2_min_pcm', 2, 8, 3),
    ('log2_max_pcm', 2, 11, 3),
    ('diff_cu_qp_delta_depth', 2, 14, 3),
    ('tiles', 2, 17, 1),
    ('tile_columns_minus1', 2, 18, 3),
    ('tile_rows_minus1', 2, 21, 3),
    ('reserved2', 2, 24, 8),
)


class Descriptor:
    def __init__(self, **fields):
        for name, _, _, _, _ in DESCRIPTOR_FIELDS:
            setattr(self, name, 0)
        self.max_merge_cand = 5
        for name, value in fields.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def words(self):
        words = [0, 0, 0]
        for name, word, low, width, _ in DESCRIPTOR_FIELDS:
            value = getattr(self, name)
            mask = (1 << width) - 1
            words[word] |= (value & mask) << low
        return words

    @classmethod
    def from_words(cls, words):
        fields = {}
        for name, word, low, width, signed in DESCRIPTOR_FIELDS:
            value = (words[word] >> low) & ((1 << width) - 1)
            if signed and value >> (width - 1):
                value -= 1 << width
            fields[name] = value
        return cls(**fields)


class ParameterSet:
    def __init__(self, **fields):
        for name, _, _, _ in PARAMETER_FIELDS:
            setattr(self, name, 0)
        self.chroma_format_idc = 1
        self.frame_mbs_only = 1
        self.column_bounds = [0] * 7
        self.row_bounds = [0] * 7
        for name, value in fields.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    def words(self):
        words = [0] * 8
        for name, word, low, width in PARAMETER_FIELDS:
            words[word] |= (getattr(self, name) & ((1 << width) - 1)) << low
        for i in range(7):
            words[3 + i // 4] |= (self.column_bounds[i] & 0xFF) << (8 * (i % 4))
            words[5 + i // 4] |= (self.row_bounds[i] & 0xFF) << (8 * (i % 4))
        return words

    @classmethod
    def from_words(cls, words):
        fields = {}
        for name, word, low, width in PARAMETER_FIELDS:
            fields[name] = (words[word] >> low) & ((1 << width) - 1)
        fields['column_bounds'] = [(words[3 + i // 4] >> (8 * (i % 4))) & 0xFF for i in range(7)]
        fields['row_bounds'] = [(words[5 + i // 4] >> (8 * (i % 4))) & 0xFF for i in range(7)]
        return cls(**fields)

    def key(self):
        return tuple(self.words())
