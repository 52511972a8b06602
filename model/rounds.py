# ----------------------------------------------------------------------------
# rounds.py
# Map entries, map words and round control
# ----------------------------------------------------------------------------

from dataclasses import dataclass

MAP_ENTRIES = 64
ROUNDS = 16
WORD_BITS = 256

LIMIT_LSB = 192
RESTART_BIT = 198
STRENGTH_LSB = 199
LAST_BIT = 202


def map_index(channel, extrinsic):
    return (channel << 4) | (extrinsic & 0xF)


def channel_weight(channel):
    magnitude = 2 if channel & 1 else 1
    return -magnitude if channel & 2 else magnitude


def entry(value, negative_zero=False):
    if value < -3 or value > 3:
        raise ValueError("message out of range")
    sign = 1 if value < 0 or (value == 0 and negative_zero) else 0
    return (sign << 2) | abs(value)


def entry_value(code):
    magnitude = code & 3
    return -magnitude if code & 4 else magnitude


def build_map(function):
    # function(channel, extrinsic) gives the message value and, for value 0,
    # whether its sign bit is set
    table = [0] * MAP_ENTRIES
    for channel in range(4):
        for extrinsic in range(-8, 8):
            value, negative_zero = function(channel, extrinsic)
            table[map_index(channel, extrinsic)] = entry(value, negative_zero)
    return table


def map_bits(table):
    bits = 0
    for index, code in enumerate(table):
        bits |= (code & 7) << (3 * index)
    return bits


@dataclass(frozen=True)
class Round:
    table: tuple
    limit: int = 8
    restart: int = 0
    strength: int = 0
    last: int = 0

    def word(self):
        return (map_bits(self.table)
                | (self.limit & 0x3F) << LIMIT_LSB
                | (self.restart & 1) << RESTART_BIT
                | (self.strength & 7) << STRENGTH_LSB
                | (self.last & 1) << LAST_BIT)

    @property
    def effective_limit(self):
        return max(1, self.limit)

    @staticmethod
    def from_word(word):
        table = tuple((word >> (3 * index)) & 7 for index in range(MAP_ENTRIES))
        return Round(table=table,
                     limit=(word >> LIMIT_LSB) & 0x3F,
                     restart=(word >> RESTART_BIT) & 1,
                     strength=(word >> STRENGTH_LSB) & 7,
                     last=(word >> LAST_BIT) & 1)


def round_table(rounds):
    # rows after the last round are written as zero words
    rows = list(rounds)
    if len(rows) > ROUNDS:
        raise ValueError("at most 16 rounds")
    rows += [Round(table=(0,) * MAP_ENTRIES, limit=0)] * (ROUNDS - len(rows))
    return rows
