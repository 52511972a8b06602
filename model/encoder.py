# ----------------------------------------------------------------------------
# encoder.py
# Systematic encoder through the inverse parity part
# ----------------------------------------------------------------------------

import numpy as np

from . import code as qc

DATA_BITS = qc.DATA_COLUMNS * qc.Z
CODE_BITS = qc.COLUMNS * qc.Z
CHECKS = qc.LAYERS * qc.Z


def gf2_inverse(matrix):
    size = matrix.shape[0]
    work = np.concatenate([matrix.astype(np.uint8) & 1, np.eye(size, dtype=np.uint8)], axis=1)
    packed = np.packbits(work, axis=1)
    for col in range(size):
        byte, bit = divmod(col, 8)
        mask = np.uint8(0x80 >> bit)
        column = (packed[:, byte] & mask) != 0
        candidates = np.nonzero(column[col:])[0]
        if candidates.size == 0:
            raise ValueError("parity part is singular")
        pivot = col + candidates[0]
        if pivot != col:
            packed[[col, pivot]] = packed[[pivot, col]]
            column[[col, pivot]] = column[[pivot, col]]
        column[col] = False
        packed[column] ^= packed[col]
    return np.unpackbits(packed, axis=1)[:, size:2 * size]


class Encoder:
    def __init__(self, code):
        self.code = code
        parity_part = code.dense_h()[:, DATA_BITS:]
        self.inverse = gf2_inverse(parity_part).astype(np.int32)

    def encode(self, data):
        data = np.asarray(data, dtype=np.uint8).reshape(-1)
        if data.size != DATA_BITS:
            raise ValueError(f"expected {DATA_BITS} data bits")
        word = np.zeros(CODE_BITS, dtype=np.uint8)
        word[:DATA_BITS] = data & 1

        # data part of the syndrome, then the parity that cancels it
        syndrome = self.code.syndrome(word).reshape(-1).astype(np.int32)
        word[DATA_BITS:] = (self.inverse @ syndrome) & 1
        return word


_ENCODER = None


def encoder():
    global _ENCODER
    if _ENCODER is None:
        _ENCODER = Encoder(qc.code())
    return _ENCODER
