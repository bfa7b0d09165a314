from .records import REC_UNIT_START

REQ_REG = 0
REQ_BYP1 = 1
REQ_BYP2 = 2
REQ_TERM = 3
REQ_RAW = 4
REQ_ALIGN = 5
REQ_INIT = 6

# schedule events logged beside the requests
EV_UNIT = 16
EV_CTX = 17

# rangeTabLPS, ITU-T H.264 Table 9-44 (the same values in ITU-T H.265, clause 9.3.4.3.2)
RANGE_TAB_LPS = (
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150), (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122), (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99), (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80), (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65), (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53), (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43), (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35), (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28), (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23), (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19), (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15), (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12), (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10), (6, 7, 8, 9), (2, 2, 2, 2),
)

# transIdxLPS and transIdxMPS, ITU-T H.264 Table 9-45
TRANS_IDX_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)
TRANS_IDX_MPS = tuple(min(state + 1, 62) for state in range(63)) + (63,)


class Truncated(Exception):
    pass


class Malformed(Exception):
    pass


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def init_state(m, n, qp):
    pre = clip3(1, 126, ((m * clip3(0, 51, qp)) >> 4) + n)
    if pre <= 63:
        return [63 - pre, 0]
    return [pre - 64, 1]


def hevc_init_state(init_value, qp):
    m = (init_value >> 4) * 5 - 45
    n = ((init_value & 15) << 3) - 16
    return init_state(m, n, qp)


class Coder:
    def __init__(self, mode, data=b'', log=False):
        if mode not in ('enc', 'dec'):
            raise ValueError(mode)
        self.mode = mode
        self.decoding = mode == 'dec'
        self.contexts = []
        self.bins = 0
        self.records = []
        self.log = [] if log else None
        self.active = False
        self.range = 510
        self.offset = 0
        self.low = 0
        self.outstanding = 0
        self.first_bit = True
        self.data = bytes(data)
        self.bit_count = len(self.data) * 8
        self.position = 0
        self.out = bytearray()
        self.acc = 0
        self.acc_bits = 0
        self.marks = []

    # contexts

    def init_contexts_h264(self, table_rows, qp):
        self.contexts = [init_state(m, n, qp) for m, n in table_rows]

    def init_contexts_hevc(self, init_values, qp):
        self.contexts = [hevc_init_state(value, qp) for value in init_values]

    def save_contexts(self):
        return [list(context) for context in self.contexts]

    def load_contexts(self, image):
        self.contexts = [list(context) for context in image]

    # records and schedule log

    def rec(self, kind, value):
        self.records.append((kind, value))
        if kind == REC_UNIT_START and self.log is not None:
            self.log.append((EV_UNIT, value))

    def mark(self):
        self.marks.append(self.position >> 3)

    def event(self, code, arg=0):
        if self.log is not None:
            self.log.append((code, arg))

    # bit input and output

    def _read(self):
        p = self.position
        if p >= self.bit_count:
            raise Truncated()
        self.position = p + 1
        return (self.data[p >> 3] >> (7 - (p & 7))) & 1

    def _read_bits(self, n):
        value = 0
        for _ in range(n):
            value = (value << 1) | self._read()
        return value

    def _write(self, bit):
        self.acc = (self.acc << 1) | bit
        self.acc_bits += 1
        self.position += 1
        if self.acc_bits == 8:
            self.out.append(self.acc)
            self.acc = 0
            self.acc_bits = 0

    def _put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self._write(bit)
        while self.outstanding:
            self._write(1 - bit)
            self.outstanding -= 1

    def _renorm_enc(self):
        while self.range < 256:
            if self.low < 256:
                self._put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self._put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    # engine start

    def init_engine(self):
        if self.log is not None:
            self.log.append((REQ_INIT, 0))
        self.range = 510
        if self.decoding:
            self.offset = self._read_bits(9)
            if self.offset >= 510:
                raise Malformed('codIOffset 510 or 511 at engine start')
        else:
            self.low = 0
            self.outstanding = 0
            self.first_bit = True
        self.active = True

    # bins

    def decision(self, k, b=None):
        if not self.active:
            self.init_engine()
        if self.log is not None:
            self.log.append((REQ_REG, k))
        context = self.contexts[k]
        state, mps = context
        span = self.range
        lps = RANGE_TAB_LPS[state][(span >> 6) & 3]
        span -= lps
        if self.decoding:
            offset = self.offset
            if offset >= span:
                b = 1 - mps
                offset -= span
                span = lps
            else:
                b = mps
            while span < 256:
                span <<= 1
                offset = (offset << 1) | self._read()
            self.offset = offset
            self.range = span
        else:
            if b != mps:
                self.low += span
                span = lps
            self.range = span
            self._renorm_enc()
        if b == mps:
            context[0] = TRANS_IDX_MPS[state]
        else:
            if state == 0:
                context[1] = 1 - mps
            context[0] = TRANS_IDX_LPS[state]
        self.bins += 1
        return b

    def _bypass(self, b):
        if not self.active:
            self.init_engine()
        if self.decoding:
            offset = (self.offset << 1) | self._read()
            if offset >= self.range:
                b = 1
                offset -= self.range
            else:
                b = 0
            self.offset = offset
        else:
            self.low <<= 1
            if b:
                self.low += self.range
            if self.low >= 1024:
                self._put_bit(1)
                self.low -= 1024
            elif self.low < 512:
                self._put_bit(0)
            else:
                self.low -= 512
                self.outstanding += 1
        self.bins += 1
        return b

    def bypass(self, b=None):
        if self.log is not None:
            self.log.append((REQ_BYP1, 0))
        return self._bypass(b)

    def bypass_bits(self, n, v=None):
        log = self.log
        value = 0
        for i in range(n - 1, -1, -1):
            if log is not None:
                if i & 1:
                    log.append((REQ_BYP2, 0))
                elif i == n - 1:
                    log.append((REQ_BYP1, 0))
            bit = self._bypass(None if v is None else (v >> i) & 1)
            value = (value << 1) | bit
        return value

    def terminate(self, b=None):
        if not self.active:
            self.init_engine()
        if self.log is not None:
            self.log.append((REQ_TERM, 0))
        self.range -= 2
        if self.decoding:
            if self.offset >= self.range:
                b = 1
            else:
                b = 0
                while self.range < 256:
                    self.range <<= 1
                    self.offset = (self.offset << 1) | self._read()
        else:
            if b:
                self.low += self.range
                self.range = 2
                self._renorm_enc()
                self._put_bit((self.low >> 9) & 1)
                self._write((self.low >> 8) & 1)
                self._write(1)
            else:
                self._renorm_enc()
        if b:
            self.active = False
        self.bins += 1
        return b

    # After a terminate bin of 1 the decoder has read its 9 start bits and one bit per renormalization
    # shift, exactly the bits that the encoder's flush (ITU-T H.264 clause 9.3.4.5, ITU-T H.265 clause
    # 9.3.4.3.5) ends with its final 1: rbsp_stop_one_bit, alignment_bit_equal_to_one, or the bit
    # before the first pcm_alignment_zero_bit. The first unread bit follows that 1, and align() skips
    # from there to the next byte boundary.

    def align(self):
        if self.active:
            raise RuntimeError('align while the arithmetic engine is active')
        if self.log is not None:
            self.log.append((REQ_ALIGN, 0))
        if self.decoding:
            self.position = (self.position + 7) & ~7
        else:
            while self.acc_bits:
                self._write(0)

    def raw(self, n, v=None):
        if self.active:
            raise RuntimeError('raw bits while the arithmetic engine is active')
        if self.log is not None:
            self.log.append((REQ_RAW, n))
        if self.decoding:
            return self._read_bits(n)
        for i in range(n - 1, -1, -1):
            self._write((v >> i) & 1)
        return v

    def finish(self):
        if self.active:
            raise RuntimeError('slice data not terminated')
        if self.decoding:
            return self.data[:(self.position + 7) >> 3]
        while self.acc_bits:
            self._write(0)
        return bytes(self.out)


# binarizations for both codecs (v is None when decoding)

def fixed_length(coder, n, v=None):
    return coder.bypass_bits(n, v)


def _bin(coder, context, want):
    if context is None:
        return coder.bypass(want)
    return coder.decision(context, want)


def truncated_unary(coder, cmax, context, v=None, limit=64):
    value = 0
    while cmax is None or value < cmax:
        k = context(value) if callable(context) else context
        bit = _bin(coder, k, None if v is None else int(v > value))
        if not bit:
            break
        value += 1
        if cmax is None and value >= limit:
            raise Malformed('unary code longer than %d' % limit)
    return value


def unary(coder, context, v=None, limit=64):
    return truncated_unary(coder, None, context, v, limit)


def exp_golomb(coder, k, v=None, max_prefix=32):
    value = 0
    prefix = 0
    while True:
        bit = coder.bypass(None if v is None else int(v - value >= (1 << k)))
        if not bit:
            break
        value += 1 << k
        k += 1
        prefix += 1
        if prefix > max_prefix:
            raise Malformed('Exp-Golomb prefix longer than %d' % max_prefix)
    return value + coder.bypass_bits(k, None if v is None else v - value)


def uegk(coder, k, signed, ucoff, context, v=None, max_prefix=32):
    magnitude = None if v is None else abs(v)
    value = truncated_unary(coder, ucoff, context, None if v is None else min(magnitude, ucoff))
    if value >= ucoff:
        value += exp_golomb(coder, k, None if v is None else magnitude - ucoff, max_prefix)
    if signed and value:
        if coder.bypass(None if v is None else int(v < 0)):
            value = -value
    return value
