from . import hevc
from .cabac import Coder, Malformed, Truncated
from .descriptor import CODEC_HEVC, Descriptor, ParameterSet
from .records import (REC_SLICE_START, ERR_NONE, ERR_TRUNCATED, ERR_MALFORMED, ERR_UNSUPPORTED,
                      ERR_DEPENDENT_ORDER, slice_end)

try:
    from . import h264
except ImportError:
    h264 = None


class EngineState:
    def __init__(self):
        self.stream = None
        self.error = ERR_NONE
        self.hevc = None

    def dependent_ok(self, stream):
        return self.stream == stream and self.error == ERR_NONE and self.hevc is not None


class Result:
    def __init__(self, coder, code, level_fault=False):
        self.records = coder.records
        self.bins = coder.bins
        self.code = code
        self.level_fault = level_fault
        self.log = coder.log
        self.marks = coder.marks
        self.data = None
        if coder.mode == 'enc' and not coder.active:
            self.data = coder.finish()


def _codec(pset):
    if pset.codec == CODEC_HEVC:
        return hevc
    if h264 is None:
        raise NotImplementedError('H.264 slice data model is not available')
    return h264


def _supported(desc, pset):
    if desc.slice_type == 3 or pset.chroma_format_idc != 1:
        return False
    if pset.codec != CODEC_HEVC and desc.dependent:
        return False
    return _codec(pset).supported(desc, pset)


def run_slice(mode, desc, pset, state, data=b'', source=None, log=False):
    if not isinstance(desc, Descriptor):
        desc = Descriptor.from_words(desc)
    if not isinstance(pset, ParameterSet):
        pset = ParameterSet.from_words(pset)
    coder = Coder(mode, data, log)
    coder.rec(REC_SLICE_START, desc.tag)
    code = ERR_NONE
    level_fault = False
    if not _supported(desc, pset):
        code = ERR_UNSUPPORTED
    elif desc.dependent and not state.dependent_ok(desc.stream):
        code = ERR_DEPENDENT_ORDER
    else:
        codec_state = None
        if pset.codec == CODEC_HEVC:
            if not desc.dependent:
                state.hevc = hevc.HevcState(pset.key())
            codec_state = state.hevc
        else:
            state.hevc = None
        try:
            _codec(pset).slice_data(coder, desc, pset, codec_state, source)
        except Truncated:
            code = ERR_TRUNCATED
        except Malformed as error:
            code = ERR_MALFORMED
            level_fault = isinstance(error, hevc.LevelOutOfRange)
            if mode == 'enc' and coder.active:
                # close the arithmetic code after the faulty element, which the decoder never reads past
                bins = coder.bins
                coder.terminate(1)
                coder.bins = bins
    coder.records.append(slice_end(code))
    state.stream = desc.stream
    state.error = code
    return Result(coder, code, level_fault)


def decode_slice(desc_words, pset_words, state, data, log=False):
    return run_slice('dec', desc_words, pset_words, state, data, log=log)


def encode_slice(desc_words, pset_words, state, source, log=False, allow_error=False):
    result = run_slice('enc', desc_words, pset_words, state, source=source, log=log)
    if result.code != ERR_NONE and not (allow_error and result.data is not None):
        raise ValueError('slice cannot be encoded, error code %d' % result.code)
    return result
