import random

from .descriptor import SLICE_I
from .hevc import (PART_2Nx2N, PART_2NxN, PART_Nx2N, PART_NxN, PART_2NxnU, PART_2NxnD,
                   PART_nLx2N, PART_nRx2N, PRED_L0, PRED_L1, PRED_BI)


class Profile:
    def __init__(self, **settings):
        self.split_cu = 0.55
        self.skip = 0.3
        self.intra_in_inter = 0.12
        self.merge = 0.4
        self.pcm = 0.0
        self.split_transform = 0.35
        self.cbf_luma = 0.7
        self.cbf_chroma = 0.35
        self.root_cbf = 0.6
        self.density = 0.3
        self.decay = 0.8
        self.level_mean = 1.0
        self.large_level = 0.02
        self.sao_merge = 0.4
        self.cu_qp_delta = 0.3
        self.mvd_scale = 6.0
        for name, value in settings.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    @classmethod
    def for_qp(cls, qp, inter=False, **settings):
        # fewer and smaller coefficients as QP rises, and far fewer in inter slices
        scale = min(1.0, max(0.0, (qp - 16) / 24.0))
        if inter:
            profile = cls(density=0.14 - 0.1 * scale, level_mean=1.0 - 0.8 * scale,
                          split_cu=0.45 - 0.25 * scale, split_transform=0.3 - 0.15 * scale,
                          cbf_luma=0.6 - 0.3 * scale, cbf_chroma=0.25 - 0.15 * scale,
                          skip=0.4 + 0.4 * scale, root_cbf=0.45 - 0.3 * scale,
                          intra_in_inter=0.08 - 0.05 * scale, sao_merge=0.4 + 0.4 * scale)
        else:
            profile = cls(density=0.45 - 0.4 * scale, level_mean=2.0 - 1.7 * scale,
                          split_cu=0.6 - 0.35 * scale, split_transform=0.35 - 0.25 * scale,
                          cbf_luma=0.85 - 0.5 * scale, cbf_chroma=0.45 - 0.35 * scale)
        for name, value in settings.items():
            if not hasattr(profile, name):
                raise KeyError(name)
            setattr(profile, name, value)
        return profile


class RandomSource:
    def __init__(self, seed, profile=None, target_bins=4000, segment_ctbs=None, fault=None):
        self.rng = random.Random(seed)
        self.fault = fault
        self.profile = profile or Profile()
        self.target_bins = target_bins
        self.segment_ctbs = segment_ctbs
        self.ctbs = 0

    def flag(self, probability):
        return int(self.rng.random() < probability)

    def uniform(self, count):
        return self.rng.randrange(count)

    def geometric(self, mean):
        value = 0
        stop = 1.0 / (1.0 + mean)
        while self.rng.random() >= stop:
            value += 1
        return value

    # slice layout

    def end_of_slice_segment(self, segment, last_in_picture):
        self.ctbs += 1
        if last_in_picture:
            return self.fault != 'end'
        if self.segment_ctbs is not None:
            return self.ctbs >= self.segment_ctbs
        return segment.coder.bins >= self.target_bins

    # sample adaptive offset

    def sao_merge(self):
        return self.flag(self.profile.sao_merge)

    def sao_type(self):
        return self.rng.choice((0, 1, 2, 2))

    def sao_offset(self, cmax):
        return min(cmax, self.geometric(1.5))

    # coding tree

    def split_cu(self, segment, log2, depth):
        return self.flag(self.profile.split_cu)

    def cu_skip(self, segment, log2):
        return self.flag(self.profile.skip)

    def intra_in_inter(self, segment):
        return self.flag(self.profile.intra_in_inter)

    def part_mode(self, segment, intra, log2):
        if intra:
            return PART_NxN if self.flag(0.3) else PART_2Nx2N
        choices = [PART_2Nx2N, PART_2Nx2N, PART_2NxN, PART_Nx2N]
        if log2 == segment.min_cb_log2:
            if log2 > 3:
                choices.append(PART_NxN)
        elif segment.ps.amp:
            choices += [PART_2NxnU, PART_2NxnD, PART_nLx2N, PART_nRx2N]
        return self.rng.choice(choices)

    def pcm(self, segment, log2):
        return self.flag(self.profile.pcm)

    def pcm_value(self, bits):
        # zero runs give the stream emulation-prevention bytes to strip
        if self.flag(0.3):
            return 0
        return self.rng.randrange(1 << bits)

    def intra_mode(self, segment):
        if self.flag(0.3):
            return self.rng.choice((0, 1, 10, 26))
        return self.rng.randrange(35)

    def chroma_mode(self, segment):
        return self.rng.choice((0, 1, 2, 3, 4, 4, 4))

    # inter prediction

    def merge(self, segment):
        return self.flag(self.profile.merge)

    def inter_pred_idc(self, bi_allowed):
        if bi_allowed:
            return self.rng.choice((PRED_L0, PRED_L1, PRED_BI, PRED_BI))
        return self.rng.choice((PRED_L0, PRED_L1))

    def ref_idx(self, cmax):
        return min(cmax, self.geometric(0.7))

    def mvd(self):
        values = []
        for _ in range(2):
            magnitude = self.geometric(self.profile.mvd_scale)
            if self.flag(0.02):
                magnitude = self.rng.randrange(32768)
            values.append(-magnitude if magnitude and self.flag(0.5) else magnitude)
        return tuple(values)

    # transform tree

    def root_cbf(self, segment):
        return self.flag(self.profile.root_cbf)

    def split_transform(self, segment, log2, depth):
        return self.flag(self.profile.split_transform)

    def cbf_luma(self, segment, log2):
        return self.flag(self.profile.cbf_luma)

    def cbf_chroma(self, segment, log2):
        return self.flag(self.profile.cbf_chroma)

    def cu_qp_delta(self, low, high):
        if self.fault == 'qp_delta':
            return high + 1
        if not self.flag(self.profile.cu_qp_delta):
            return 0
        if self.flag(0.1):
            return self.rng.randint(low, high)
        return self.rng.randint(-4, 4)

    def coefficients(self, segment, log2, cidx):
        size = 1 << log2
        profile = self.profile
        rng = self.rng
        density = profile.density * (0.6 if cidx else 1.0)
        block = [[0] * size for _ in range(size)]
        weight = 1.0
        decay_step = profile.decay ** (4.0 / size)
        placed = False
        for total in range(2 * size - 1):
            probability = density * weight
            for x in range(max(0, total - size + 1), min(total, size - 1) + 1):
                if rng.random() < probability:
                    block[total - x][x] = self.level()
                    placed = True
            weight *= decay_step
        if not placed:
            x = min(size - 1, self.geometric(1.0))
            y = min(size - 1, self.geometric(1.0))
            block[y][x] = self.level()
        return block

    def level(self):
        magnitude = 1 + self.geometric(self.profile.level_mean)
        if self.flag(self.profile.large_level):
            magnitude = self.rng.randint(1, 4000)
        return -magnitude if self.flag(0.5) else magnitude
