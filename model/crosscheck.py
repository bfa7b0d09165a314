import ctypes
import ctypes.util
import random
import sys

from .decoder import EngineState, encode_slice
from .descriptor import SLICE_I, SLICE_P, SLICE_B, Descriptor
from .generate import hevc_pset
from .hevc import geometry
from .hevc_source import Profile, RandomSource
from .stream import insert_emulation_prevention

NAL_TRAIL_R = 1
NAL_IDR_W_RADL = 19
NAL_VPS = 32
NAL_SPS = 33
NAL_PPS = 34

# libde265 return codes: a full output queue only asks for pictures to be taken
ERROR_IMAGE_BUFFER_FULL = 9
FIRST_WARNING = 1000

# slice_type codes of the slice segment header, ITU-T H.265 Table 7-7
HEADER_SLICE_TYPE = {SLICE_B: 0, SLICE_P: 1, SLICE_I: 2}


class BitWriter:
    def __init__(self):
        self.bits = []

    def u(self, width, value):
        for i in range(width - 1, -1, -1):
            self.bits.append((value >> i) & 1)

    def ue(self, value):
        value += 1
        width = value.bit_length()
        self.u(width - 1, 0)
        self.u(width, value)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def trailing(self):
        self.bits.append(1)
        while len(self.bits) % 8:
            self.bits.append(0)

    def data(self):
        assert len(self.bits) % 8 == 0
        return bytes(int(''.join(map(str, self.bits[i:i + 8])), 2) for i in range(0, len(self.bits), 8))


def nal(unit_type, payload):
    return b'\x00\x00\x00\x01' + bytes([unit_type << 1, 1]) + insert_emulation_prevention(payload)


def profile_tier_level(writer, main10):
    writer.u(2, 0)
    writer.u(1, 0)
    writer.u(5, 2 if main10 else 1)
    writer.u(32, (1 << 29) if main10 else (3 << 29))
    writer.u(4, 0b1001)
    writer.u(43, 0)
    writer.u(1, 0)
    writer.u(8, 153)


def vps(main10):
    writer = BitWriter()
    writer.u(4, 0)
    writer.u(1, 1)
    writer.u(1, 1)
    writer.u(6, 0)
    writer.u(3, 0)
    writer.u(1, 1)
    writer.u(16, 0xFFFF)
    profile_tier_level(writer, main10)
    writer.u(1, 1)
    writer.ue(4)
    writer.ue(0)
    writer.ue(0)
    writer.u(6, 0)
    writer.ue(0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.trailing()
    return nal(NAL_VPS, writer.data())


def sps(pset):
    writer = BitWriter()
    writer.u(4, 0)
    writer.u(3, 0)
    writer.u(1, 1)
    profile_tier_level(writer, pset.bit_depth_luma_minus8 or pset.bit_depth_chroma_minus8)
    writer.ue(0)
    writer.ue(1)
    writer.ue(pset.width)
    writer.ue(pset.height)
    writer.u(1, 0)
    writer.ue(pset.bit_depth_luma_minus8)
    writer.ue(pset.bit_depth_chroma_minus8)
    writer.ue(4)
    writer.u(1, 1)
    writer.ue(4)
    writer.ue(0)
    writer.ue(0)
    writer.ue(pset.log2_min_cb - 3)
    writer.ue(pset.log2_ctb - pset.log2_min_cb)
    writer.ue(pset.log2_min_tb - 2)
    writer.ue(pset.log2_max_tb - pset.log2_min_tb)
    writer.ue(pset.max_depth_inter)
    writer.ue(pset.max_depth_intra)
    writer.u(1, 0)
    writer.u(1, pset.amp)
    writer.u(1, pset.sao)
    writer.u(1, pset.pcm)
    if pset.pcm:
        writer.u(4, pset.pcm_depth_luma_minus1)
        writer.u(4, pset.pcm_depth_chroma_minus1)
        writer.ue(pset.log2_min_pcm - 3)
        writer.ue(pset.log2_max_pcm - pset.log2_min_pcm)
        # keep PCM samples out of deblocking and SAO, so the picture shows them unchanged
        writer.u(1, 1)
    writer.ue(0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.trailing()
    return nal(NAL_SPS, writer.data())


def pps(pset):
    shape = geometry(pset.key())
    writer = BitWriter()
    writer.ue(0)
    writer.ue(0)
    writer.u(1, 1)
    writer.u(1, 0)
    writer.u(3, 0)
    writer.u(1, pset.sign_hiding)
    writer.u(1, 1)
    writer.ue(0)
    writer.ue(0)
    writer.se(0)
    writer.u(1, 0)
    writer.u(1, pset.transform_skip)
    writer.u(1, pset.cu_qp_delta)
    if pset.cu_qp_delta:
        writer.ue(pset.diff_cu_qp_delta_depth)
    writer.se(0)
    writer.se(0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, pset.transquant_bypass)
    writer.u(1, pset.tiles)
    writer.u(1, pset.entropy_sync)
    if pset.tiles:
        writer.ue(pset.tile_columns_minus1)
        writer.ue(pset.tile_rows_minus1)
        writer.u(1, 0)
        for i in range(pset.tile_columns_minus1):
            writer.ue(shape.column_bd[i + 1] - shape.column_bd[i] - 1)
        for i in range(pset.tile_rows_minus1):
            writer.ue(shape.row_bd[i + 1] - shape.row_bd[i] - 1)
        writer.u(1, 1)
    writer.u(1, 1)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.ue(0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.trailing()
    return nal(NAL_PPS, writer.data())


def escaped_offsets(data, marks):
    # entry points count emulation-prevention bytes, ITU-T H.265 clause 7.4.7.1
    escaped_position = []
    zeros = 0
    position = 0
    for byte in data:
        if zeros >= 2 and byte <= 3:
            position += 1
            zeros = 0
        escaped_position.append(position)
        position += 1
        zeros = zeros + 1 if byte == 0 else 0
    starts = [0] + [escaped_position[mark] for mark in marks]
    return [b - a for a, b in zip(starts, starts[1:])]


def slice_nal(pset, desc, data, marks, first_in_picture, poc, idr):
    shape = geometry(pset.key())
    writer = BitWriter()
    writer.u(1, first_in_picture)
    if idr:
        writer.u(1, 0)
    writer.ue(0)
    if not first_in_picture:
        writer.u(1, desc.dependent)
        writer.u((shape.ctbs - 1).bit_length(), desc.first_unit)
    if not desc.dependent:
        writer.ue(HEADER_SLICE_TYPE[desc.slice_type])
        if not idr:
            writer.u(8, poc & 0xFF)
            writer.u(1, 0)
            writer.ue(min(poc, 2))
            writer.ue(0)
            for _ in range(min(poc, 2)):
                writer.ue(0)
                writer.u(1, 1)
        if pset.sao:
            writer.u(1, desc.sao_luma)
            writer.u(1, desc.sao_chroma)
        if desc.slice_type != SLICE_I:
            writer.u(1, 1)
            writer.ue(desc.num_ref_l0_minus1)
            if desc.slice_type == SLICE_B:
                writer.ue(desc.num_ref_l1_minus1)
                writer.u(1, desc.mvd_l1_zero)
            writer.u(1, desc.cabac_init & 1)
            writer.ue(5 - desc.max_merge_cand)
        writer.se(desc.qp - 26)
        writer.u(1, 1)
    if pset.tiles or pset.entropy_sync:
        sizes = escaped_offsets(data, marks)
        writer.ue(len(sizes))
        if sizes:
            width = max(max(size - 1 for size in sizes).bit_length(), 1)
            writer.ue(width - 1)
            for size in sizes:
                writer.u(width, size - 1)
    writer.trailing()
    return nal(NAL_IDR_W_RADL if idr else NAL_TRAIL_R, writer.data() + data)


class PcmSource(RandomSource):
    # every CTB opens with a PCM CU whose samples the decoded picture must show
    def __init__(self, seed, profile, segment_ctbs):
        RandomSource.__init__(self, seed, profile, segment_ctbs=segment_ctbs)
        self.blocks = []

    def at_origin(self, segment):
        mask = segment.shape.ctb_size - 1
        x, y = segment.position
        return not (x & mask or y & mask)

    def split_cu(self, segment, log2, depth):
        if self.at_origin(segment):
            return int(log2 > segment.ps.log2_max_pcm)
        return RandomSource.split_cu(self, segment, log2, depth)

    def cu_skip(self, segment, log2):
        return 0 if self.at_origin(segment) else RandomSource.cu_skip(self, segment, log2)

    def intra_in_inter(self, segment):
        return 1 if self.at_origin(segment) else RandomSource.intra_in_inter(self, segment)

    def part_mode(self, segment, intra, log2):
        if self.at_origin(segment):
            return 0
        return RandomSource.part_mode(self, segment, intra, log2)

    def pcm(self, segment, log2):
        chosen = 1 if self.at_origin(segment) else RandomSource.pcm(self, segment, log2)
        if chosen:
            x, y = segment.position
            self.blocks.append((x, y, log2, segment.ps, []))
        return chosen

    def pcm_value(self, bits):
        value = RandomSource.pcm_value(self, bits)
        self.blocks[-1][4].append(value)
        return value


class Libde265:
    def __init__(self):
        name = ctypes.util.find_library('de265') or 'libde265.so.0'
        self.lib = ctypes.CDLL(name)
        lib = self.lib
        lib.de265_new_decoder.restype = ctypes.c_void_p
        lib.de265_push_data.argtypes = [ctypes.c_void_p, ctypes.c_char_p, ctypes.c_int, ctypes.c_int64,
                                        ctypes.c_void_p]
        lib.de265_flush_data.argtypes = [ctypes.c_void_p]
        lib.de265_decode.argtypes = [ctypes.c_void_p, ctypes.POINTER(ctypes.c_int)]
        lib.de265_get_next_picture.argtypes = [ctypes.c_void_p]
        lib.de265_get_next_picture.restype = ctypes.c_void_p
        lib.de265_get_image_plane.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.POINTER(ctypes.c_int)]
        lib.de265_get_image_plane.restype = ctypes.POINTER(ctypes.c_uint8)
        lib.de265_get_bits_per_pixel.argtypes = [ctypes.c_void_p, ctypes.c_int]
        lib.de265_get_image_height.argtypes = [ctypes.c_void_p, ctypes.c_int]
        lib.de265_get_warning.argtypes = [ctypes.c_void_p]
        lib.de265_get_error_text.restype = ctypes.c_char_p
        lib.de265_free_decoder.argtypes = [ctypes.c_void_p]

    def decode(self, stream):
        lib = self.lib
        context = lib.de265_new_decoder()
        lib.de265_push_data(context, stream, len(stream), 0, None)
        lib.de265_flush_data(context)
        pictures = []
        warnings = []
        more = ctypes.c_int(1)
        while more.value:
            error = lib.de265_decode(context, ctypes.byref(more))
            if error and error != ERROR_IMAGE_BUFFER_FULL:
                warnings.append(lib.de265_get_error_text(error).decode())
                if error < FIRST_WARNING:
                    break
            while True:
                warning = lib.de265_get_warning(context)
                if not warning:
                    break
                warnings.append(lib.de265_get_error_text(warning).decode())
            while True:
                image = lib.de265_get_next_picture(context)
                if not image:
                    break
                pictures.append(self.planes(image))
        lib.de265_free_decoder(context)
        return pictures, warnings

    def planes(self, image):
        lib = self.lib
        planes = []
        for channel in range(3):
            stride = ctypes.c_int()
            pointer = lib.de265_get_image_plane(image, channel, ctypes.byref(stride))
            depth = lib.de265_get_bits_per_pixel(image, channel)
            height = lib.de265_get_image_height(image, channel)
            planes.append((depth > 8, stride.value, ctypes.string_at(pointer, stride.value * height)))
        return planes


def sample(plane, x, y):
    wide, stride, rows = plane
    if wide:
        return rows[y * stride + 2 * x] | (rows[y * stride + 2 * x + 1] << 8)
    return rows[y * stride + x]


def check_blocks(planes, blocks):
    errors = 0
    for x, y, log2, pset, values in blocks:
        size = 1 << log2
        luma_shift = pset.bit_depth_luma_minus8 + 8 - (pset.pcm_depth_luma_minus1 + 1)
        chroma_shift = pset.bit_depth_chroma_minus8 + 8 - (pset.pcm_depth_chroma_minus1 + 1)
        index = 0
        for row in range(size):
            for column in range(size):
                if sample(planes[0], x + column, y + row) != values[index] << luma_shift:
                    errors += 1
                index += 1
        for channel in (1, 2):
            for row in range(size >> 1):
                for column in range(size >> 1):
                    if sample(planes[channel], (x >> 1) + column, (y >> 1) + row) != values[index] << chroma_shift:
                        errors += 1
                    index += 1
    return errors


def segments_of(pset, layout):
    shape = geometry(pset.key())
    if layout == 'picture':
        return [(0, shape.ctbs, 0)]
    if layout == 'rows':
        return [(row * shape.width_ctbs, shape.width_ctbs, int(row > 0)) for row in range(shape.height_ctbs)]
    if layout in ('thirds', 'thirds_dependent'):
        cut = [0, shape.ctbs // 3, 2 * shape.ctbs // 3, shape.ctbs]
        dependent = int(layout == 'thirds_dependent')
        return [(cut[i], cut[i + 1] - cut[i], dependent if i else 0) for i in range(3)]
    if layout in ('row_split', 'row_split_dependent'):
        # a slice or segment that starts inside a row must end in that row when rows are wavefronts
        width = shape.width_ctbs
        dependent = int(layout == 'row_split_dependent')
        return [(0, width + width // 2, 0), (width + width // 2, width - width // 2, dependent),
                (2 * width, shape.ctbs - 2 * width, dependent)]
    raise ValueError(layout)


def build_stream(pset, layout, seed):
    rng = random.Random(seed)
    shape = geometry(pset.key())
    stream = vps(pset.bit_depth_luma_minus8 or pset.bit_depth_chroma_minus8) + sps(pset) + pps(pset)
    expected = []
    for poc, slice_type in enumerate((SLICE_I, SLICE_P, SLICE_B)):
        state = EngineState()
        blocks = []
        for first_ts, count, dependent in segments_of(pset, layout):
            if dependent:
                desc = Descriptor.from_words(desc.words())
                desc.dependent = 1
            else:
                desc = Descriptor(slice_type=slice_type, qp=rng.randint(22, 40), sao_luma=rng.randrange(2),
                                  sao_chroma=rng.randrange(2), cabac_init=rng.randrange(2),
                                  mvd_l1_zero=rng.randrange(2), num_ref_l0_minus1=rng.randrange(3),
                                  num_ref_l1_minus1=rng.randrange(3), max_merge_cand=rng.randint(1, 5),
                                  stream=1)
            desc.first_unit = shape.ts_to_rs[first_ts]
            profile = Profile.for_qp(desc.qp, inter=slice_type != SLICE_I, pcm=0.05)
            source = PcmSource(rng.randrange(1 << 30), profile, count)
            result = encode_slice(desc.words(), pset.words(), state, source)
            stream += slice_nal(pset, desc, result.data, result.marks, first_ts == 0, poc, poc == 0)
            blocks.extend(source.blocks)
        expected.append(blocks)
    return stream, expected


CASES = (
    ('ctb64_amp', dict(width=384, height=192, ctb=6), 'picture'),
    ('ctb16_tools', dict(width=192, height=128, ctb=4, transquant_bypass=1, max_depth_intra=2,
                         diff_cu_qp_delta_depth=0, pcm=1), 'thirds'),
    ('main10_cb16', dict(width=256, height=128, ctb=5, bit_depth_luma_minus8=2, bit_depth_chroma_minus8=2,
                         amp=0, sign_hiding=0, log2_min_cb=4, log2_max_tb=4, max_depth_inter=0,
                         pcm_depth_luma_minus1=9, pcm_depth_chroma_minus1=6, log2_min_pcm=4)),
    ('wpp_2_wide', dict(width=32, height=64, ctb=4, entropy_sync=1), 'picture'),
    ('wpp_3_wide_rows', dict(width=96, height=96, ctb=5, entropy_sync=1), 'rows'),
    ('wpp_20_wide_rows', dict(width=320, height=48, ctb=4, entropy_sync=1), 'rows'),
    ('wpp_20_wide', dict(width=320, height=48, ctb=4, entropy_sync=1), 'picture'),
    ('tiles_2x2', dict(width=128, height=64, ctb=4, tiles=1, tile_columns_minus1=1, tile_rows_minus1=1,
                       column_bounds=[3, 0, 0, 0, 0, 0, 0], row_bounds=[2, 0, 0, 0, 0, 0, 0]), 'picture'),
    ('tiles_3x1', dict(width=384, height=64, ctb=5, tiles=1, tile_columns_minus1=2,
                       column_bounds=[3, 7, 0, 0, 0, 0, 0]), 'picture'),
    ('edge_ctb64', dict(width=200, height=72, ctb=6, log2_max_pcm=3), 'thirds'),
    ('wpp_20_wide_row_split', dict(width=320, height=64, ctb=4, entropy_sync=1), 'row_split'),
    ('wpp_7_wide_row_split_dependent', dict(width=224, height=128, ctb=5, entropy_sync=1, sign_hiding=0),
     'row_split_dependent'),
    ('tiles_2x2_thirds', dict(width=128, height=64, ctb=4, tiles=1, tile_columns_minus1=1,
                              tile_rows_minus1=1, column_bounds=[5, 0, 0, 0, 0, 0, 0],
                              row_bounds=[1, 0, 0, 0, 0, 0, 0]), 'thirds_dependent'),
    ('ctb32_no_inter_depth', dict(width=160, height=96, ctb=5, max_depth_inter=0, max_depth_intra=0,
                                  transform_skip=0, cu_qp_delta=0), 'picture'),
)


def run_case(decoder, name, settings, layout, seed):
    settings = dict(settings)
    settings.setdefault('pcm', 1)
    # the PCM CU at each CTB origin is kept small, so most of every CTB is coded syntax
    settings.setdefault('log2_min_pcm', max(3, settings.get('log2_min_cb', 3)))
    settings.setdefault('log2_max_pcm', settings['log2_min_pcm'])
    pset = hevc_pset(**settings)
    stream, expected = build_stream(pset, layout, seed)
    pictures, warnings = decoder.decode(stream)
    problems = []
    if warnings:
        problems.append('decoder messages: %s' % ', '.join(sorted(set(warnings))))
    if len(pictures) != len(expected):
        problems.append('%d pictures decoded, %d coded' % (len(pictures), len(expected)))
    for number, (planes, blocks) in enumerate(zip(pictures, expected)):
        errors = check_blocks(planes, blocks)
        if errors:
            problems.append('picture %d: %d PCM samples differ' % (number, errors))
    return problems


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    try:
        decoder = Libde265()
    except OSError as error:
        print('libde265 cannot be loaded: %s' % error)
        print('0 passed, 1 failed')
        return 1
    seeds = int(argv[0]) if argv else 3
    passed = failed = 0
    for name, settings, *layout in CASES:
        for seed in range(seeds):
            problems = run_case(decoder, name, settings, layout[0] if layout else 'picture', seed)
            if problems:
                failed += 1
                print('FAIL %s seed %d: %s' % (name, seed, '; '.join(problems)))
            else:
                passed += 1
                print('pass %s seed %d' % (name, seed))
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
