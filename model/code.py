# ----------------------------------------------------------------------------
# code.py
# Quasi-cyclic code table of the decoder
# ----------------------------------------------------------------------------

import itertools
import random

import numpy as np

Z = 128
COLUMNS = 72
DATA_COLUMNS = 64
LAYERS = 8
POSITIONS = 27
BANKS = 3
COLUMN_WEIGHT = 3
SEED = 20240611

SHIFT_ATTEMPTS = 20

# Positions of one layer that must not reappear at the start of the next
BOUNDARY = 4


# ----------------------------------------------------------------------------
# GF(2) helpers
# ----------------------------------------------------------------------------

def gf2_rank(matrix):
    rows = np.array(matrix, dtype=np.uint8) & 1
    rank = 0
    for col in range(rows.shape[1]):
        pivot = np.nonzero(rows[rank:, col])[0]
        if pivot.size == 0:
            continue
        pivot = rank + pivot[0]
        rows[[rank, pivot]] = rows[[pivot, rank]]
        below = np.nonzero(rows[:, col])[0]
        below = below[below != rank]
        rows[below] ^= rows[rank]
        rank += 1
        if rank == rows.shape[0]:
            break
    return rank


# ----------------------------------------------------------------------------
# Code table
# ----------------------------------------------------------------------------

class Code:
    def __init__(self, layers_of, shift, order):
        self.layers_of = [tuple(sorted(item)) for item in layers_of]
        self.shift = np.array(shift, dtype=np.int64)
        self.order = np.array(order, dtype=np.int64)

        self.base = np.zeros((LAYERS, COLUMNS), dtype=np.uint8)
        for column, layers in enumerate(self.layers_of):
            self.base[list(layers), column] = 1

        self.position = np.full((LAYERS, COLUMNS), -1, dtype=np.int64)
        for layer in range(LAYERS):
            for position, column in enumerate(self.order[layer]):
                self.position[layer, column] = position

        # per (layer, position) lookups used by the decoder
        self.slot_shift = np.array(
            [[self.shift[layer, column] for column in self.order[layer]]
             for layer in range(LAYERS)], dtype=np.int64)
        checks = np.arange(Z)
        self.slot_variable = (checks[None, None, :] - self.slot_shift[:, :, None]) % Z
        self.slot_bit = self.order[:, :, None] * Z + self.slot_variable

        self.first_layer = np.array([layers[0] for layers in self.layers_of])

    def bank(self, column):
        return column % BANKS

    def other_layers(self, layer, column):
        return [other for other in self.layers_of[column] if other != layer]

    # parity checks of a 9216-bit vector, one row of 128 per layer
    def syndrome(self, bits):
        bits = np.asarray(bits, dtype=np.uint8).reshape(COLUMNS, Z)
        result = np.zeros((LAYERS, Z), dtype=np.uint8)
        for layer in range(LAYERS):
            result[layer] = np.bitwise_xor.reduce(
                bits.reshape(-1)[self.slot_bit[layer]], axis=0)
        return result

    def dense_h(self):
        matrix = np.zeros((LAYERS * Z, COLUMNS * Z), dtype=np.uint8)
        for layer in range(LAYERS):
            for column in self.order[layer]:
                shift = self.shift[layer, column]
                for variable in range(Z):
                    check = (variable + shift) % Z
                    matrix[layer * Z + check, column * Z + variable] = 1
        return matrix

    # ------------------------------------------------------------------------
    # Cycle counts of the lifted graph
    # ------------------------------------------------------------------------

    def _difference(self, column, first, second):
        return (self.shift[first, column] - self.shift[second, column]) % Z

    def _pair_columns(self, first, second):
        return [column for column in range(COLUMNS)
                if self.base[first, column] and self.base[second, column]]

    def cycles4(self):
        count = 0
        for first, second in itertools.combinations(range(LAYERS), 2):
            values = [self._difference(c, first, second)
                      for c in self._pair_columns(first, second)]
            for one, two in itertools.combinations(values, 2):
                count += one == two
        return count * Z

    def cycles6(self):
        count = 0
        for a, b, c in itertools.permutations(range(LAYERS), 3):
            for j1 in self._pair_columns(a, b):
                for j2 in self._pair_columns(b, c):
                    if j2 == j1:
                        continue
                    for j3 in self._pair_columns(c, a):
                        if j3 in (j1, j2):
                            continue
                        total = (self._difference(j1, a, b) + self._difference(j2, b, c)
                                 + self._difference(j3, c, a))
                        count += total % Z == 0
        # each cycle is found from 3 starting layers in 2 directions
        return count // 6 * Z


# ----------------------------------------------------------------------------
# Construction
# ----------------------------------------------------------------------------

def _base_layers(rng):
    while True:
        layers_of = [None] * COLUMNS
        for bank in range(BANKS):
            remaining = [POSITIONS // BANKS] * LAYERS
            columns = [c for c in range(COLUMNS) if c % BANKS == bank]
            rng.shuffle(columns)
            for column in columns:
                # take the three layers with the most room, ties at random
                ranked = sorted(range(LAYERS), key=lambda layer: (-remaining[layer], rng.random()))
                group = ranked[:COLUMN_WEIGHT]
                for layer in group:
                    remaining[layer] -= 1
                layers_of[column] = tuple(sorted(group))

        # parity base pattern must be invertible
        parity = np.zeros((LAYERS, COLUMNS - DATA_COLUMNS), dtype=np.uint8)
        for k, column in enumerate(range(DATA_COLUMNS, COLUMNS)):
            parity[list(layers_of[column]), k] = 1
        if gf2_rank(parity) != LAYERS:
            continue

        # spread of shared columns over layer pairs
        pairs = {}
        for layers in layers_of:
            for pair in itertools.combinations(layers, 2):
                pairs[pair] = pairs.get(pair, 0) + 1
        if len(pairs) < 28 or max(pairs.values()) > 10 or min(pairs.values()) < 5:
            continue
        return layers_of


def _layer_orders(rng, layers_of):
    members = [[c for c in range(COLUMNS) if layer in layers_of[c]] for layer in range(LAYERS)]
    order = [None] * LAYERS

    def fits(head, tail):
        return not set(tail[-BOUNDARY:]) & set(head[:BOUNDARY])

    for layer in range(LAYERS):
        while True:
            by_bank = [[c for c in members[layer] if c % BANKS == bank] for bank in range(BANKS)]
            for group in by_bank:
                rng.shuffle(group)
            candidate = [by_bank[p % BANKS][p // BANKS] for p in range(POSITIONS)]
            if layer > 0 and not fits(candidate, order[layer - 1]):
                continue
            if layer == LAYERS - 1 and not fits(order[0], candidate):
                continue
            order[layer] = candidate
            break
    return order


def _shifts(rng, layers_of, tries=20000):
    shift = np.zeros((LAYERS, COLUMNS), dtype=np.int64)
    assigned = []

    # used differences per unordered layer pair, for 4-cycles
    used = {pair: set() for pair in itertools.combinations(range(LAYERS), 2)}
    # histogram of two-column paths b -> c -> a, for 6-cycles through a, b
    paths = np.zeros((LAYERS, LAYERS, Z), dtype=np.int64)

    def diff(column, first, second):
        return (shift[first, column] - shift[second, column]) % Z

    columns = list(range(COLUMNS))
    rng.shuffle(columns)
    for column in columns:
        layers = layers_of[column]
        best = None
        for _ in range(tries):
            trial = [rng.randrange(Z) for _ in layers]
            value = dict(zip(layers, trial))
            if any((value[a] - value[b]) % Z in used[(a, b)]
                   for a, b in itertools.combinations(layers, 2)):
                continue
            cost = 0
            for a, b in itertools.permutations(layers, 2):
                cost += paths[a, b, (value[b] - value[a]) % Z]
            if best is None or cost < best[0]:
                best = (cost, trial)
                if cost == 0:
                    break
        if best is None:
            raise RuntimeError("no shift triple without 4-cycles")
        for layer, value in zip(layers, best[1]):
            shift[layer, column] = value

        # record the new column as either middle or closing edge of a path
        for b, c in itertools.permutations(layers, 2):
            for a in range(LAYERS):
                if a in (b, c):
                    continue
                for other in assigned:
                    if a in layers_of[other] and c in layers_of[other]:
                        paths[a, b, (diff(column, b, c) + diff(other, c, a)) % Z] += 1
        for c, a in itertools.permutations(layers, 2):
            for b in range(LAYERS):
                if b in (a, c):
                    continue
                for other in assigned:
                    if b in layers_of[other] and c in layers_of[other]:
                        paths[a, b, (diff(other, b, c) + diff(column, c, a)) % Z] += 1
        for a, b in itertools.combinations(layers, 2):
            used[(a, b)].add(diff(column, a, b))
        assigned.append(column)
    return shift


def build(seed=SEED):
    rng = random.Random(seed)
    layers_of = _base_layers(rng)
    order = _layer_orders(rng, layers_of)

    # redraw the shifts until the lifted graph has no 6-cycle (girth 8)
    for _ in range(SHIFT_ATTEMPTS):
        result = Code(layers_of, _shifts(rng, layers_of), order)
        if result.cycles6() == 0:
            return result
    raise RuntimeError("no shift set of girth 8 found")


_CODE = None


def code():
    global _CODE
    if _CODE is None:
        _CODE = build()
    return _CODE
