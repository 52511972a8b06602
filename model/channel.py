# ----------------------------------------------------------------------------
# channel.py
# Hard and soft read model and channel beat packing
# ----------------------------------------------------------------------------

import numpy as np

from . import code as qc


def read(codeword, rng, weak_fraction, weak_error, strong_error):
    # each bit is read weak or strong, and its hard read is wrong with the
    # error rate of its class
    codeword = np.asarray(codeword, dtype=np.uint8)
    weak = rng.random(codeword.size) < weak_fraction
    error = np.where(weak, rng.random(codeword.size) < weak_error,
                     rng.random(codeword.size) < strong_error)
    hard = codeword ^ error.astype(np.uint8)
    soft = (~weak).astype(np.uint8)
    return (hard << 1 | soft).astype(np.uint8)


def beats(channel):
    channel = np.asarray(channel, dtype=np.uint8).reshape(qc.COLUMNS, 2, 64)
    words = []
    for column in range(qc.COLUMNS):
        for half in range(2):
            value = 0
            for lane in reversed(range(64)):
                value = (value << 2) | int(channel[column, half, lane])
            words.append(value)
    return words


def output_beats(decisions):
    decisions = np.asarray(decisions, dtype=np.uint8).reshape(qc.COLUMNS, 2, 64)
    words = []
    for column in range(qc.DATA_COLUMNS):
        for half in range(2):
            value = 0
            for lane in reversed(range(64)):
                value = (value << 1) | int(decisions[column, half, lane])
            words.append(value)
    return words
