BEAT_BYTES = 16


def insert_emulation_prevention(rbsp):
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    # a payload ending in zero gets a final 03, as ITU-T H.265 clause 7.4.2 requires
    if out and out[-1] == 0:
        out.append(3)
    return bytes(out)


def remove_emulation_prevention(data):
    out = bytearray()
    zeros = 0
    for byte in data:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def pack_beats(data, offset, fill=0):
    if not 0 <= offset < BEAT_BYTES:
        raise ValueError('byte offset %d' % offset)
    padded = bytes([fill]) * offset + bytes(data)
    padded += bytes(-len(padded) % BEAT_BYTES)
    return [int.from_bytes(padded[i:i + BEAT_BYTES], 'little') for i in range(0, len(padded), BEAT_BYTES)]


def unpack_beats(beats, offset):
    raw = b''.join(beat.to_bytes(BEAT_BYTES, 'little') for beat in beats)
    return raw[offset:]


def engine_view(beats, offset):
    return remove_emulation_prevention(unpack_beats(beats, offset))
