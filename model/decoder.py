# ----------------------------------------------------------------------------
# decoder.py
# Bit-exact layered decoder, vectorized over circulants
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from . import code as qc
from .rounds import ROUNDS

CODE_BITS = qc.COLUMNS * qc.Z
NO_WEIGHT = qc.LAYERS * qc.Z + 1


# ----------------------------------------------------------------------------
# Scalar rules shared with the reference
# ----------------------------------------------------------------------------

def weights(channel):
    channel = np.asarray(channel, dtype=np.int16)
    magnitude = np.where(channel & 1, 2, 1)
    return np.where(channel & 2, -magnitude, magnitude).astype(np.int16)


def decide(sums, weight, hard):
    total = sums + weight
    return ((total < 0) | ((total == 0) & (hard == 1))).astype(np.uint8)


def status_word(converged, round_index, iterations, total, weight):
    return (int(converged)
            | int(not converged) << 1
            | (round_index & 0xF) << 2
            | (iterations & 0x3F) << 6
            | (total & 0x3FF) << 12
            | (weight & 0x7FF) << 22)


def split_status(word):
    return {
        "converged": word & 1,
        "failed": (word >> 1) & 1,
        "round": (word >> 2) & 0xF,
        "iterations": (word >> 6) & 0x3F,
        "total": (word >> 12) & 0x3FF,
        "weight": (word >> 22) & 0x7FF,
    }


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

@dataclass
class IterationRecord:
    round: int
    iteration: int
    total: int
    weight: int
    snapshot: bool
    gathered: int = 0
    parity: np.ndarray = None
    decisions: np.ndarray = None


@dataclass
class Result:
    decisions: np.ndarray
    converged: bool
    round: int
    iterations: int
    total: int
    weight: int
    trace: list = field(default_factory=list)

    @property
    def status(self):
        return status_word(self.converged, self.round, self.iterations, self.total, self.weight)


class WordState:
    def __init__(self, channel):
        self.channel = np.asarray(channel, dtype=np.uint8).reshape(-1) & 3
        if self.channel.size != CODE_BITS:
            raise ValueError(f"expected {CODE_BITS} channel values")
        self.hard = (self.channel >> 1).astype(np.uint8)
        self.weight = weights(self.channel)
        self.sums = np.zeros(CODE_BITS, dtype=np.int16)
        self.visited = [False] * qc.LAYERS
        self.check_old = [None] * qc.LAYERS
        self.edge_sign = np.zeros((qc.LAYERS, qc.POSITIONS, qc.Z), dtype=np.uint8)
        self.parity = np.zeros((qc.LAYERS, qc.Z), dtype=np.uint8)
        self.gathered = 0

    def decisions(self):
        return decide(self.sums, self.weight, self.hard)


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Decoder:
    def __init__(self, code):
        self.code = code
        self.positions = np.arange(qc.POSITIONS)[:, None]
        self.lanes = np.arange(qc.Z)

        # rotator targets of each layer: flat parity index for every flip
        # whose column was already gathered in an earlier layer
        self.corrections = []
        for layer in range(qc.LAYERS):
            rows, targets = [], []
            for position, column in enumerate(code.order[layer]):
                for other in code.other_layers(layer, column):
                    if other < layer:
                        check = (code.slot_variable[layer, position] + code.shift[other, column]) % qc.Z
                        rows.append(position)
                        targets.append(other * qc.Z + check)
            self.corrections.append((np.array(rows, dtype=np.int64),
                                     np.array(targets, dtype=np.int64).reshape(len(rows), qc.Z)))

    def message(self, state, signs):
        min1, min2, index, sign = state
        magnitude = np.where(self.positions == index, min2, min1).astype(np.int16)
        negative = sign ^ signs
        return np.where(negative == 1, -magnitude, magnitude)

    def rotate_corrections(self, parity, layer, flips):
        rows, targets = self.corrections[layer]
        if rows.size:
            np.bitwise_xor.at(parity.reshape(-1), targets.reshape(-1), flips[rows].reshape(-1))

    def run_layer(self, word, layer, table):
        bits = self.code.slot_bit[layer]
        sums = word.sums[bits]
        channel = word.channel[bits]
        weight = word.weight[bits]
        hard = word.hard[bits]

        # gather
        if word.visited[layer]:
            old = self.message(word.check_old[layer], word.edge_sign[layer])
        else:
            old = 0
        extrinsic = np.clip(sums - old, -7, 7)
        outgoing = table[(channel.astype(np.int16) << 4) | (extrinsic & 0xF)]
        signs = outgoing >> 2
        magnitudes = outgoing & 3

        # argmin keeps the earliest position of the minimum, as the running
        # update does, and min2 is the smallest magnitude at any other position
        min1 = magnitudes.min(axis=0)
        index = magnitudes.argmin(axis=0)
        others = magnitudes.copy()
        others[index, self.lanes] = 4
        min2 = others.min(axis=0)
        sign = np.bitwise_xor.reduce(signs, axis=0)
        running = (min1, min2, index, sign)

        before = decide(sums, weight, hard)
        word.parity[layer] = np.bitwise_xor.reduce(before, axis=0)
        word.gathered += int(word.parity[layer].sum())

        # scatter
        new_sums = np.clip(extrinsic + self.message(running, signs), -7, 7)
        flips = before ^ decide(new_sums, weight, hard)
        word.sums[bits] = new_sums
        word.edge_sign[layer] = signs
        word.check_old[layer] = running
        word.visited[layer] = True

        word.parity[layer] ^= np.bitwise_xor.reduce(flips, axis=0)
        self.rotate_corrections(word.parity, layer, flips)

    def run_iteration(self, word, table):
        word.gathered = 0
        for layer in range(qc.LAYERS):
            self.run_layer(word, layer, table)
        return int(word.parity.sum())

    def decode(self, channel, rounds, keep=False):
        word = WordState(channel)
        best = NO_WEIGHT
        snapshot = np.zeros(CODE_BITS, dtype=np.uint8)
        total = 0
        trace = []

        for round_index in range(ROUNDS):
            control = rounds[round_index]
            table = np.array(control.table, dtype=np.uint8)
            limit = control.effective_limit

            # round 0 keeps the sums cleared by the load
            if round_index > 0:
                if control.restart:
                    word.sums[:] = np.where(snapshot == 1, -control.strength, control.strength)
                else:
                    word.sums[:] = 0
            word.visited = [False] * qc.LAYERS

            for iteration in range(1, limit + 1):
                weight = self.run_iteration(word, table)
                total += 1
                decisions = word.decisions()
                improved = 0 < weight < best
                if improved:
                    best = weight
                    snapshot = decisions
                trace.append(IterationRecord(
                    round=round_index, iteration=iteration, total=total, weight=weight,
                    snapshot=improved, gathered=word.gathered,
                    parity=word.parity.copy() if keep else None,
                    decisions=decisions if keep else None))
                if weight == 0:
                    return Result(decisions, True, round_index, iteration, total, 0, trace)

            if control.last or round_index == ROUNDS - 1:
                return Result(snapshot.copy(), False, round_index, limit, total, best, trace)


_DECODER = None


def decoder():
    global _DECODER
    if _DECODER is None:
        _DECODER = Decoder(qc.code())
    return _DECODER


def decode(channel, rounds, keep=False):
    return decoder().decode(channel, rounds, keep)
