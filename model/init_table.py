import os

from . import tables_h264, tables_hevc

WORDS = 256
HEVC_BASE = 160
HEVC_WORDS_PER_TYPE = 10


def build():
    table = [0] * WORDS
    h264_words = tables_h264.init_words()
    table[:len(h264_words)] = h264_words
    for init_type, values in enumerate(tables_hevc.INIT_VALUES):
        for k, value in enumerate(values):
            address = HEVC_BASE + init_type * HEVC_WORDS_PER_TYPE + k // 16
            table[address] |= value << (8 * (k % 16))
    return table


def write(path):
    with open(path, 'w') as out:
        for word in build():
            out.write('%032x\n' % word)


def main():
    path = os.path.join('tests', 'cases', 'init_table.hex')
    write(path)
    print('wrote', path)


if __name__ == '__main__':
    main()
