# ----------------------------------------------------------------------------
# test_model.py
# Reference model, code table and vector tests
# ----------------------------------------------------------------------------

import os

# Pin the numeric libraries to two threads before numpy loads
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import code as qc
from model import channel as reads
from model import gen_vectors
from model.decoder import Decoder, decode, split_status
from model.encoder import DATA_BITS, encoder
from model.maps import MAPS
from model.reference import ReferenceDecoder
from model.rounds import Round, round_table


@pytest.fixture(scope="module")
def code():
    return qc.code()


def codeword(rng):
    return encoder().encode(rng.integers(0, 2, DATA_BITS, dtype=np.uint8))


def plain_rounds(limit=16):
    return round_table([Round(tuple(MAPS["plain"]), limit=limit, last=1)])


def parity_mismatches(result, code):
    return [record.total for record in result.trace
            if not np.array_equal(record.parity, code.syndrome(record.decisions))]


# ----------------------------------------------------------------------------
# Code table
# ----------------------------------------------------------------------------

def test_column_weights(code):
    assert code.base.shape == (qc.LAYERS, qc.COLUMNS)
    assert (code.base.sum(axis=0) == 3).all()
    assert (code.base.sum(axis=1) == qc.POSITIONS).all()


def test_layer_banks_and_order(code):
    for layer in range(qc.LAYERS):
        members = sorted(np.nonzero(code.base[layer])[0])
        assert sorted(code.order[layer]) == members
        banks = [column % 3 for column in members]
        assert [banks.count(bank) for bank in range(3)] == [9, 9, 9]
        for position, column in enumerate(code.order[layer]):
            assert column % 3 == position % 3


def test_layer_boundary(code):
    for layer in range(qc.LAYERS):
        tail = set(code.order[layer][23:27])
        head = set(code.order[(layer + 1) % qc.LAYERS][0:4])
        assert not tail & head, f"layer {layer}"


def test_parity_part_invertible(code):
    assert qc.gf2_rank(code.base[:, qc.DATA_COLUMNS:]) == qc.LAYERS


def test_full_rank(code):
    assert qc.gf2_rank(code.dense_h()) == qc.LAYERS * qc.Z


def test_girth_eight(code):
    assert code.cycles4() == 0
    assert code.cycles6() == 0


def _package_array(text, name):
    match = re.search(r"localparam logic \[(\d+):0\]\[(\d+):0\] " + name + r" = \{(.*?)\};",
                      text, re.S)
    assert match, name
    body = re.sub(r"//[^\n]*", "", match.group(3))
    values = []
    for item in body.split(","):
        item = item.strip()
        repeat = re.fullmatch(r"\{(\d+)\{(\d+)'d(\d+)\}\}", item)
        if repeat:
            values += [int(repeat.group(3))] * int(repeat.group(1))
        else:
            values.append(int(re.fullmatch(r"(\d+)'d(\d+)", item).group(2)))
    assert len(values) == int(match.group(1)) + 1
    return values[::-1]


def test_package_matches_code(code):
    text = (ROOT / "rtl" / "kakapo_code_pkg.sv").read_text()
    column = _package_array(text, "SLOT_COLUMN")
    shift = _package_array(text, "SLOT_SHIFT")
    bank = _package_array(text, "SLOT_BANK")
    first = _package_array(text, "SLOT_FIRST")
    layers = [_package_array(text, f"SLOT_OTHER_LAYER{k}") for k in range(2)]
    shifts = [_package_array(text, f"SLOT_OTHER_SHIFT{k}") for k in range(2)]
    first_layer = _package_array(text, "COLUMN_FIRST_LAYER")

    for layer in range(qc.LAYERS):
        for position in range(qc.POSITIONS):
            slot = layer * qc.POSITIONS + position
            j = code.order[layer][position]
            assert column[slot] == j
            assert shift[slot] == code.shift[layer, j]
            assert bank[slot] == position % 3
            assert first[slot] == (min(code.layers_of[j]) == layer)
            others = sorted(set(code.layers_of[j]) - {layer})
            assert [layers[0][slot], layers[1][slot]] == others
            assert [shifts[0][slot], shifts[1][slot]] == [code.shift[o, j] for o in others]
    assert first_layer[:qc.COLUMNS] == [min(code.layers_of[j]) for j in range(qc.COLUMNS)]


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def test_encoder_codewords(code):
    rng = np.random.default_rng(11)
    for _ in range(4):
        data = rng.integers(0, 2, DATA_BITS, dtype=np.uint8)
        word = encoder().encode(data)
        assert np.array_equal(word[:DATA_BITS], data)
        assert not code.syndrome(word).any()


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def test_clean_codeword_in_one_iteration():
    rng = np.random.default_rng(12)
    word = codeword(rng)
    for name, table in MAPS.items():
        for soft in (0, 1):
            result = decode((word << 1 | soft).astype(np.uint8),
                            round_table([Round(tuple(table), limit=8, last=1)]))
            assert result.converged and result.total == 1, name
            assert np.array_equal(result.decisions, word)


def test_fast_model_matches_scalar_reference(code):
    rng = np.random.default_rng(13)
    rounds = round_table([
        Round(tuple(MAPS["plain"]), limit=2),
        Round(tuple(MAPS["halved"]), limit=1, restart=1, strength=2),
        Round(tuple(MAPS["never_zero"]), limit=1, restart=0),
        Round(tuple(MAPS["channel_heavy"]), limit=1, restart=1, strength=0, last=1),
    ])
    reference = ReferenceDecoder(code)
    for setting in (gen_vectors.HEAVY, gen_vectors.SEVERE):
        channel = reads.read(codeword(rng), rng, *setting)
        fast = decode(channel, rounds)
        slow = reference.decode(channel, rounds)
        assert [r.weight for r in fast.trace] == [r.weight for r in slow.trace]
        assert [r.snapshot for r in fast.trace] == [r.snapshot for r in slow.trace]
        assert fast.status == slow.status
        assert np.array_equal(fast.decisions, slow.decisions)


def _noisy_results(count, seed):
    rng = np.random.default_rng(seed)
    settings = [gen_vectors.MEDIUM, gen_vectors.HEAVY, gen_vectors.SEVERE]
    rounds = round_table([
        Round(tuple(MAPS["plain"]), limit=6),
        Round(tuple(MAPS["halved"]), limit=3, restart=1, strength=1, last=1),
    ])
    return [decode(reads.read(codeword(rng), rng, *settings[k % 3]), rounds, keep=True)
            for k in range(count)]


@pytest.fixture(scope="module")
def noisy():
    return _noisy_results(24, 14)


def test_corrected_parities_are_the_syndrome(noisy, code):
    assert any(not result.converged for result in noisy)
    assert any(result.converged for result in noisy)
    for result in noisy:
        assert parity_mismatches(result, code) == []


def test_gather_count_differs_from_weight(noisy):
    # the snapshot must follow the exact weight even where the count of
    # checks failed at their gathers disagrees with it
    assert any(record.gathered != record.weight for result in noisy for record in result.trace)


def test_parity_check_detects_a_lost_toggle(monkeypatch, code):
    original = Decoder.rotate_corrections

    def lossy(self, parity, layer, flips):
        rows, targets = self.corrections[layer]
        if rows.size:
            dropped = flips.copy()
            dropped[rows[0]] = 0
            original(self, parity, layer, dropped)

    monkeypatch.setattr(Decoder, "rotate_corrections", lossy)
    results = _noisy_results(3, 15)
    assert any(parity_mismatches(result, code) for result in results)


def test_snapshot_is_earliest_smallest_weight(noisy, code):
    checked = 0
    for result in noisy:
        if result.converged:
            continue
        weights = [record.weight for record in result.trace]
        best = int(np.argmin(weights))
        assert result.weight == weights[best]
        assert np.array_equal(result.decisions, result.trace[best].decisions)
        assert [record.snapshot for record in result.trace] == \
            [weights[k] < min(weights[:k], default=1025) for k in range(len(weights))]
        assert int(code.syndrome(result.decisions).sum()) == result.weight
        checked += 1
    assert checked > 0


def test_rounds_follow_limits_and_last_flag():
    rng = np.random.default_rng(16)
    channel = reads.read(codeword(rng), rng, *gen_vectors.SEVERE)
    rounds = round_table([
        Round(tuple(MAPS["plain"]), limit=3),
        Round(tuple(MAPS["halved"]), limit=2, restart=1, strength=2),
        Round(tuple(MAPS["plain"]), limit=1, last=1),
        Round(tuple(MAPS["plain"]), limit=5),
    ])
    result = decode(channel, rounds)
    assert not result.converged
    assert [(r.round, r.iteration) for r in result.trace] == \
        [(0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (2, 1)]
    assert (result.round, result.iterations, result.total) == (2, 1, 6)


def test_round_fifteen_is_last_and_limit_zero_is_one():
    rng = np.random.default_rng(17)
    channel = reads.read(codeword(rng), rng, *gen_vectors.SEVERE)
    rounds = round_table([Round(tuple(MAPS["plain"]), limit=0, restart=r % 2, strength=1)
                          for r in range(16)])
    result = decode(channel, rounds)
    assert not result.converged
    assert [(r.round, r.iteration) for r in result.trace] == [(r, 1) for r in range(16)]
    assert (result.round, result.iterations, result.total) == (15, 1, 16)


def test_round_zero_ignores_restart_fields():
    rng = np.random.default_rng(18)
    channel = reads.read(codeword(rng), rng, *gen_vectors.HEAVY)
    plain = decode(channel, plain_rounds(6))
    flagged = decode(channel, round_table([Round(tuple(MAPS["plain"]), limit=6, restart=1,
                                                 strength=5, last=1)]))
    assert plain.status == flagged.status
    assert np.array_equal(plain.decisions, flagged.decisions)


def test_snapshot_restart_strength_zero_equals_channel_restart():
    rng = np.random.default_rng(19)
    channel = reads.read(codeword(rng), rng, *gen_vectors.SEVERE)
    first = Round(tuple(MAPS["plain"]), limit=2)
    restart = [Round(tuple(MAPS["halved"]), limit=2, restart=source, strength=0, last=1)
               for source in (0, 1)]
    results = [decode(channel, round_table([first, second])) for second in restart]
    assert results[0].status == results[1].status
    assert np.array_equal(results[0].decisions, results[1].decisions)


def test_status_and_map_word_fields():
    status = split_status(0x0000000020C1410E)
    assert status == {"converged": 0, "failed": 1, "round": 3, "iterations": 4,
                      "total": 20, "weight": 131}
    row = Round(tuple(MAPS["halved"]), limit=45, restart=1, strength=5, last=1)
    assert Round.from_word(row.word()) == row
    assert row.word() >> 192 == 45 | 1 << 6 | 5 << 7 | 1 << 10


def test_default_map_corrects_soft_reads():
    rng = np.random.default_rng(20)
    totals = []
    for _ in range(10):
        word = codeword(rng)
        result = decode(reads.read(word, rng, *gen_vectors.MEDIUM), plain_rounds(16))
        assert result.converged and np.array_equal(result.decisions, word)
        totals.append(result.total)
    assert np.mean(totals) <= 6


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def _hex_file(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line and not line.startswith("//")]


@pytest.mark.parametrize("case", [name for name, _, _ in gen_vectors.CASES])
def test_vectors_decode_to_expected(case):
    folder = ROOT / "tests" / "cases" / case
    rows = [Round.from_word(word) for word in _hex_file(folder / "maps.hex")]
    beats = _hex_file(folder / "channel.hex")
    expected = _hex_file(folder / "expected.hex")
    index = _hex_file(folder / "index.hex")
    count = index[0]
    assert len(rows) == 16 and len(beats) == 144 * count and len(expected) == 129 * count

    for number in range(count):
        channel = np.zeros(qc.COLUMNS * qc.Z, dtype=np.uint8)
        for beat in range(144):
            value = beats[144 * number + beat]
            for lane in range(64):
                channel[(beat >> 1) * qc.Z + 64 * (beat & 1) + lane] = (value >> (2 * lane)) & 3
        result = decode(channel, rows)
        output = expected[129 * number:129 * (number + 1)]
        for beat in range(128):
            bits = result.decisions[(beat >> 1) * qc.Z + 64 * (beat & 1):][:64]
            assert output[beat] == sum(int(bit) << lane for lane, bit in enumerate(bits))
        assert output[128] == result.status == index[1 + number]


def test_vectors_reproduce_byte_for_byte():
    for relative, text in gen_vectors.all_files().items():
        assert (ROOT / relative).read_text() == text, relative
