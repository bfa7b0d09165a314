# initValue of every context (ITU-T H.265 clause 9.3.2.2 and the tables it lists) in the engine's
# compact order, one row for each initType
UNUSED = 154

SYNTAX_CONTEXTS = (
    ('sao_merge', 1, (
        (153,),
        (153,),
        (153,))),
    ('sao_type_idx', 1, (
        (200,),
        (185,),
        (160,))),
    ('split_cu_flag', 3, (
        (139, 141, 157),
        (107, 139, 126),
        (107, 139, 126))),
    ('cu_transquant_bypass_flag', 1, (
        (154,),
        (154,),
        (154,))),
    ('cu_skip_flag', 3, (
        None,
        (197, 185, 201),
        (197, 185, 201))),
    ('pred_mode_flag', 1, (
        None,
        (149,),
        (134,))),
    ('part_mode', 4, (
        (184, UNUSED, UNUSED, UNUSED),
        (154, 139, 154, 154),
        (154, 139, 154, 154))),
    ('prev_intra_luma_pred_flag', 1, (
        (184,),
        (154,),
        (183,))),
    ('intra_chroma_pred_mode', 1, (
        (63,),
        (152,),
        (152,))),
    ('rqt_root_cbf', 1, (
        None,
        (79,),
        (79,))),
    ('merge_flag', 1, (
        None,
        (110,),
        (154,))),
    ('merge_idx', 1, (
        None,
        (122,),
        (137,))),
    ('inter_pred_idc', 5, (
        None,
        (95, 79, 63, 31, 31),
        (95, 79, 63, 31, 31))),
    ('ref_idx', 2, (
        None,
        (153, 153),
        (153, 153))),
    ('mvp_flag', 1, (
        None,
        (168,),
        (168,))),
    ('split_transform_flag', 3, (
        (153, 138, 138),
        (124, 138, 94),
        (224, 167, 122))),
    ('cbf_luma', 2, (
        (111, 141),
        (153, 111),
        (153, 111))),
    ('cbf_cb_cr', 4, (
        (94, 138, 182, 154),
        (149, 107, 167, 154),
        (149, 92, 167, 154))),
    ('abs_mvd_greater0_flag', 1, (
        None,
        (140,),
        (169,))),
    ('abs_mvd_greater1_flag', 1, (
        None,
        (198,),
        (198,))),
    ('cu_qp_delta_abs', 2, (
        (154, 154),
        (154, 154),
        (154, 154))),
    ('transform_skip_flag', 2, (
        (139, 139),
        (139, 139),
        (139, 139))),
    ('last_sig_coeff_x_prefix', 18, (
        (110, 110, 124, 125, 140, 153, 125, 127, 140, 109, 111, 143, 127, 111, 79, 108, 123, 63),
        (125, 110, 94, 110, 95, 79, 125, 111, 110, 78, 110, 111, 111, 95, 94, 108, 123, 108),
        (125, 110, 124, 110, 95, 94, 125, 111, 111, 79, 125, 126, 111, 111, 79, 108, 123, 93))),
    ('last_sig_coeff_y_prefix', 18, (
        (110, 110, 124, 125, 140, 153, 125, 127, 140, 109, 111, 143, 127, 111, 79, 108, 123, 63),
        (125, 110, 94, 110, 95, 79, 125, 111, 110, 78, 110, 111, 111, 95, 94, 108, 123, 108),
        (125, 110, 124, 110, 95, 94, 125, 111, 111, 79, 125, 126, 111, 111, 79, 108, 123, 93))),
    ('coded_sub_block_flag', 4, (
        (91, 171, 134, 141),
        (121, 140, 61, 154),
        (121, 140, 61, 154))),
    ('sig_coeff_flag', 42, (
        (111, 111, 125, 110, 110, 94, 124, 108, 124, 107, 125, 141, 179, 153, 125, 107, 125, 141,
         179, 153, 125, 107, 125, 141, 179, 153, 125, 140, 139, 182, 182, 152, 136, 152, 136, 153,
         136, 139, 111, 136, 139, 111),
        (155, 154, 139, 153, 139, 123, 123, 63, 153, 166, 183, 140, 136, 153, 154, 166, 183, 140,
         136, 153, 154, 166, 183, 140, 136, 153, 154, 170, 153, 123, 123, 107, 121, 107, 121, 167,
         151, 183, 140, 151, 183, 140),
        (170, 154, 139, 153, 139, 123, 123, 63, 124, 166, 183, 140, 136, 153, 154, 166, 183, 140,
         136, 153, 154, 166, 183, 140, 136, 153, 154, 170, 153, 138, 138, 122, 121, 122, 121, 167,
         151, 183, 140, 151, 183, 140))),
    ('coeff_abs_level_greater1_flag', 24, (
        (140, 92, 137, 138, 140, 152, 138, 139, 153, 74, 149, 92, 139, 107, 122, 152, 140, 179,
         166, 182, 140, 227, 122, 197),
        (154, 196, 196, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 137, 169, 194,
         166, 167, 154, 167, 137, 182),
        (154, 196, 167, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 122, 169, 208,
         166, 167, 154, 152, 167, 182))),
    ('coeff_abs_level_greater2_flag', 6, (
        (138, 153, 136, 167, 152, 152),
        (107, 167, 91, 122, 107, 167),
        (107, 167, 91, 107, 107, 167))),
)

OFFSET = {}
INIT_VALUES = ([], [], [])

for name, count, values in SYNTAX_CONTEXTS:
    OFFSET[name] = len(INIT_VALUES[0])
    for init_type in range(3):
        row = values[init_type] or (UNUSED,) * count
        assert len(row) == count, name
        INIT_VALUES[init_type].extend(row)

NUM_CONTEXTS = len(INIT_VALUES[0])
assert NUM_CONTEXTS == 154

SAO_MERGE = OFFSET['sao_merge']
SAO_TYPE_IDX = OFFSET['sao_type_idx']
SPLIT_CU_FLAG = OFFSET['split_cu_flag']
CU_TRANSQUANT_BYPASS_FLAG = OFFSET['cu_transquant_bypass_flag']
CU_SKIP_FLAG = OFFSET['cu_skip_flag']
PRED_MODE_FLAG = OFFSET['pred_mode_flag']
PART_MODE = OFFSET['part_mode']
PREV_INTRA_LUMA_PRED_FLAG = OFFSET['prev_intra_luma_pred_flag']
INTRA_CHROMA_PRED_MODE = OFFSET['intra_chroma_pred_mode']
RQT_ROOT_CBF = OFFSET['rqt_root_cbf']
MERGE_FLAG = OFFSET['merge_flag']
MERGE_IDX = OFFSET['merge_idx']
INTER_PRED_IDC = OFFSET['inter_pred_idc']
REF_IDX = OFFSET['ref_idx']
MVP_FLAG = OFFSET['mvp_flag']
SPLIT_TRANSFORM_FLAG = OFFSET['split_transform_flag']
CBF_LUMA = OFFSET['cbf_luma']
CBF_CB_CR = OFFSET['cbf_cb_cr']
ABS_MVD_GREATER0_FLAG = OFFSET['abs_mvd_greater0_flag']
ABS_MVD_GREATER1_FLAG = OFFSET['abs_mvd_greater1_flag']
CU_QP_DELTA_ABS = OFFSET['cu_qp_delta_abs']
TRANSFORM_SKIP_FLAG = OFFSET['transform_skip_flag']
LAST_X_PREFIX = OFFSET['last_sig_coeff_x_prefix']
LAST_Y_PREFIX = OFFSET['last_sig_coeff_y_prefix']
CODED_SUB_BLOCK_FLAG = OFFSET['coded_sub_block_flag']
SIG_COEFF_FLAG = OFFSET['sig_coeff_flag']
GREATER1_FLAG = OFFSET['coeff_abs_level_greater1_flag']
GREATER2_FLAG = OFFSET['coeff_abs_level_greater2_flag']


def init_type(slice_type, cabac_init_flag):
    if slice_type == 0:
        return 0
    if slice_type == 1:
        return 2 if cabac_init_flag else 1
    return 1 if cabac_init_flag else 2
