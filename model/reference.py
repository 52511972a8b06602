# ----------------------------------------------------------------------------
# reference.py
# Scalar decoder, one check at a time
# ----------------------------------------------------------------------------

import numpy as np

from . import code as qc
from .decoder import NO_WEIGHT, IterationRecord, Result
from .rounds import ROUNDS, channel_weight


def sat7(value):
    return max(-7, min(7, value))


def decision(total_sum, channel):
    value = total_sum + channel_weight(channel)
    if value < 0:
        return 1
    if value > 0:
        return 0
    return channel >> 1


def message(state, position, edge_sign):
    min1, min2, index, sign = state
    magnitude = min2 if position == index else min1
    return -magnitude if sign ^ edge_sign else magnitude


def update(state, outgoing, position):
    sign, magnitude = outgoing >> 2, outgoing & 3
    if position == 0:
        return (magnitude, 3, 0, sign)
    min1, min2, index, running_sign = state
    if magnitude < min1:
        min1, min2, index = magnitude, min1, position
    elif magnitude < min2:
        min2 = magnitude
    return (min1, min2, index, running_sign ^ sign)


class ReferenceDecoder:
    def __init__(self, code):
        self.code = code

    def _layer(self, layer, table):
        code = self.code
        running = [None] * qc.Z
        gather_parity = [0] * qc.Z
        for position in range(qc.POSITIONS):
            column = code.order[layer][position]
            shift = code.shift[layer, column]
            for check in range(qc.Z):
                bit = column * qc.Z + (check - shift) % qc.Z
                if self.visited[layer]:
                    old = message(self.check_old[layer][check], position,
                                  self.edge_sign[layer][position][check])
                else:
                    old = 0
                extrinsic = sat7(self.sums[bit] - old)
                outgoing = table[(self.channel[bit] << 4) | (extrinsic & 0xF)]
                running[check] = update(running[check], outgoing, position)
                gather_parity[check] ^= decision(self.sums[bit], self.channel[bit])
        self.parity[layer] = gather_parity

        for position in range(qc.POSITIONS):
            column = code.order[layer][position]
            shift = code.shift[layer, column]
            for check in range(qc.Z):
                variable = (check - shift) % qc.Z
                bit = column * qc.Z + variable
                if self.visited[layer]:
                    old = message(self.check_old[layer][check], position,
                                  self.edge_sign[layer][position][check])
                else:
                    old = 0
                extrinsic = sat7(self.sums[bit] - old)
                outgoing = table[(self.channel[bit] << 4) | (extrinsic & 0xF)]
                new_sum = sat7(extrinsic + message(running[check], position, outgoing >> 2))
                flip = decision(new_sum, self.channel[bit]) ^ decision(self.sums[bit], self.channel[bit])
                self.sums[bit] = new_sum
                self.edge_sign[layer][position][check] = outgoing >> 2
                if flip:
                    self.parity[layer][check] ^= 1
                    for other in code.other_layers(layer, column):
                        if other < layer:
                            self.parity[other][(variable + code.shift[other, column]) % qc.Z] ^= 1
        self.check_old[layer] = running
        self.visited[layer] = True

    def decisions(self):
        return np.array([decision(self.sums[bit], self.channel[bit])
                         for bit in range(len(self.sums))], dtype=np.uint8)

    def decode(self, channel, rounds):
        self.channel = [int(value) & 3 for value in np.asarray(channel).reshape(-1)]
        self.sums = [0] * len(self.channel)
        self.check_old = [None] * qc.LAYERS
        self.edge_sign = [[[0] * qc.Z for _ in range(qc.POSITIONS)] for _ in range(qc.LAYERS)]
        self.parity = [[0] * qc.Z for _ in range(qc.LAYERS)]
        best = NO_WEIGHT
        snapshot = None
        total = 0
        trace = []

        for round_index in range(ROUNDS):
            control = rounds[round_index]
            limit = max(1, control.limit)
            if round_index > 0:
                if control.restart:
                    self.sums = [-control.strength if bit else control.strength for bit in snapshot]
                else:
                    self.sums = [0] * len(self.channel)
            self.visited = [False] * qc.LAYERS

            for iteration in range(1, limit + 1):
                for layer in range(qc.LAYERS):
                    self._layer(layer, control.table)
                total += 1
                weight = sum(sum(row) for row in self.parity)
                improved = 0 < weight < best
                if weight == 0:
                    trace.append(IterationRecord(round_index, iteration, total, 0, False))
                    return Result(self.decisions(), True, round_index, iteration, total, 0, trace)
                if improved:
                    best = weight
                    snapshot = self.decisions()
                trace.append(IterationRecord(round_index, iteration, total, weight, improved))
            if control.last or round_index == ROUNDS - 1:
                return Result(snapshot, False, round_index, limit, total, best, trace)
