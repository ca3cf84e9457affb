import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import kiosk_code as code  # noqa: E402
import kiosk_model as model  # noqa: E402
from kiosk_tables import SHIFTS, TILES  # noqa: E402


def broken_table():
    # f[1][1] - f[1][0] equals f[0][1] - f[0][0], a four-cycle
    table = [list(row) for row in SHIFTS]
    table[1][1] = table[0][1]
    return table


def girth_at_least_6(table):
    return code.four_cycles_numeric(code.parity_check(table)) == 0


def parity_part_invertible(table):
    h = code.parity_check(table)
    return code.gf2_rank(h) == code.CHECKS and code.gf2_rank(h[:, code.DATA_BITS:]) == code.CHECKS


def codewords_satisfy(h, words):
    return all(not ((h.astype(np.int64) @ w) & 1).any() for w in words)


def schedules_distinct(tiles):
    return code.check_tile_table(tiles)


def random_words(count, seed):
    rng = np.random.default_rng(seed)
    return [model.CODE.encode(rng.integers(0, 2, code.DATA_BITS)) for _ in range(count)]


# slow but literal decoder, written from the rules without the vector model

class ReferenceTile:
    def __init__(self, index, sign, magnitude):
        m, self.start = TILES[index]
        self.channel_sign = [0] * code.CODE_BITS
        self.channel_magnitude = [0] * code.CODE_BITS
        for g in range(code.GROUPS):
            for j in range(4):
                source = 4 * g + (j - m) % 4
                for k in range(16):
                    self.channel_sign[16 * (4 * g + j) + k] = int(sign[16 * source + k])
                    self.channel_magnitude[16 * (4 * g + j) + k] = int(magnitude[16 * source + k])
        self.rotation = m
        self.decision = list(self.channel_sign)
        self.flips = [0] * code.CODE_BITS
        self.syndrome = [0] * code.CHECKS
        for check in range(code.CHECKS):
            for n in BITS_OF[check]:
                self.syndrome[check] ^= self.decision[n]

    def zero(self):
        return not any(self.syndrome)

    def bf_step(self, n):
        k = (n - 1) % 5
        snapshot = list(self.syndrome)
        flipped = []
        for q in range(4):
            c = (self.start + 4 * k + q) % 20
            for b in range(16):
                bit = 16 * c + b
                u = sum(snapshot[check] for check in CHECKS_OF[bit])
                if u == 3 or (u >= 2 and self.channel_magnitude[bit] <= 2):
                    flipped.append(bit)
        for bit in flipped:
            self.decision[bit] ^= 1
            self.flips[bit] = min(self.flips[bit] + 1, 3)
            for check in CHECKS_OF[bit]:
                self.syndrome[check] ^= 1

    def reseed(self):
        self.post = [[self.decision[n], 1 if self.flips[n] >= 2 else self.channel_magnitude[n]]
                     for n in range(code.CODE_BITS)]
        self.state = [[0, 0, 0, 0, [0] * 15] for _ in range(code.CHECKS)]
        self.stopped = False

    def read_layer(self, r):
        self.pending = []
        for i in range(16):
            check = 16 * r + i
            min1, min2, pos, product, signs = self.state[check]
            q = []
            for e in range(15):
                old = (product ^ signs[e], max((min2 if e == pos else min1) - 1, 0))
                q.append(sm_sub(self.post[BITS_OF[check][e]], old))
            magnitudes = [x[1] for x in q]
            min1 = min(magnitudes)
            pos = magnitudes.index(min1)
            min2 = min(magnitudes[e] for e in range(15) if e != pos)
            product = 0
            for x in q:
                product ^= x[0]
            self.state[check] = [min1, min2, pos, product, [x[0] for x in q]]
            for e in range(15):
                new = (product ^ q[e][0], max((min2 if e == pos else min1) - 1, 0))
                self.pending.append((e // 3, BITS_OF[check][e], sm_add(q[e], new)))

    def write_group(self, g):
        if self.stopped:
            return
        for group, bit, value in self.pending:
            if group != g:
                continue
            self.post[bit] = list(value)
            if value[0] != self.decision[bit]:
                self.decision[bit] = value[0]
                for check in CHECKS_OF[bit]:
                    self.syndrome[check] ^= 1
        if self.zero():
            self.stopped = True

    def metric(self):
        return sum(self.channel_magnitude[n] for n in range(code.CODE_BITS)
                   if self.decision[n] != self.channel_sign[n])

    def data(self):
        out = [0] * code.DATA_BITS
        for g in range(4):
            for j in range(4):
                source = 4 * g + (j + self.rotation) % 4
                for k in range(16):
                    out[16 * (4 * g + j) + k] = self.decision[16 * source + k]
        return out


def sm_value(x):
    return -x[1] if x[0] else x[1]


def sm_result(first, total):
    if total == 0:
        return (first[0], 0)
    return (1 if total < 0 else 0, min(abs(total), 15))


def sm_sub(a, b):
    return sm_result(a, sm_value(a) - sm_value(b))


def sm_add(a, b):
    return sm_result(a, sm_value(a) + sm_value(b))


CHECKS_OF = [[] for _ in range(code.CODE_BITS)]
BITS_OF = [[0] * 15 for _ in range(code.CHECKS)]
for _r in range(4):
    for _i in range(16):
        for _g in range(5):
            for _d in range(3):
                _n = 16 * (4 * _g + (_r - _d) % 4) + (_i + SHIFTS[_g][_d]) % 16
                BITS_OF[16 * _r + _i][3 * _g + _d] = _n
                CHECKS_OF[_n].append(16 * _r + _i)


def reference_decode(sign, magnitude, bf_field, ms_field):
    bf_iterations = 1 if bf_field == 0 else min(bf_field, 8)
    ms_iterations = min(ms_field, 4)
    tiles = [ReferenceTile(t, sign, magnitude) for t in range(16)]
    halt = 0 if any(t.zero() for t in tiles) else None
    for n in range(1, 5 * bf_iterations + 1):
        if halt is not None and n > halt + 3:
            break
        for tile in tiles:
            tile.bf_step(n)
        if halt is None and any(t.zero() for t in tiles):
            halt = n
    ms_ran = False
    if halt is None and ms_iterations > 0:
        ms_ran = True
        weights = [sum(t.syndrome) for t in tiles]
        chosen = sorted(sorted(range(16), key=lambda t: (weights[t], t))[:4])
        for t in chosen:
            tiles[t].reseed()
        events = []
        for layer in range(4 * ms_iterations):
            for g in range(5):
                events.append((12 * layer + 11 + g, layer, g))
        for cycle, layer, g in events:
            if halt is not None and cycle > halt + 3:
                break
            for t in chosen:
                if g == 0:
                    tiles[t].read_layer(layer % 4)
                tiles[t].write_group(g)
            if halt is None and any(tiles[t].zero() for t in chosen):
                halt = cycle
    eligible = [t for t in range(16) if tiles[t].zero()]
    if eligible:
        winner = min(eligible, key=lambda t: (tiles[t].metric(), t))
        return tiles[winner].data(), 1 | (int(ms_ran) << 1) | (winner << 4)
    return [int(x) for x in sign[:code.DATA_BITS]], int(ms_ran) << 1


# code construction

def test_girth_and_rank():
    assert girth_at_least_6(SHIFTS)
    assert not code.has_four_cycle(SHIFTS)
    assert parity_part_invertible(SHIFTS)
    assert code.six_cycles(SHIFTS) == code.six_cycles_numeric(code.parity_check(SHIFTS))
    assert all(row[0] == 0 for row in SHIFTS)


def test_girth_check_fails_on_broken_table():
    assert not girth_at_least_6(broken_table())
    assert code.has_four_cycle(broken_table())


def test_rank_check_fails_on_broken_matrix():
    h = code.parity_check(SHIFTS)
    h[5] = h[3] ^ h[4]
    assert code.gf2_rank(h) < code.CHECKS


def test_codewords_satisfy_parity_checks():
    assert codewords_satisfy(model.H, random_words(50, 1))


def test_codeword_check_fails_on_corrupted_word():
    word = random_words(1, 2)[0]
    word[17] ^= 1
    assert not codewords_satisfy(model.H, [word])


def test_encoder_is_systematic():
    rng = np.random.default_rng(3)
    data = rng.integers(0, 2, code.DATA_BITS)
    assert np.array_equal(model.CODE.encode(data)[:code.DATA_BITS], data)


def test_automorphism_maps_codewords_to_codewords():
    for word in random_words(20, 4):
        for m in range(1, 4):
            assert codewords_satisfy(model.H, [np.array(code.automorphism(word, m))])


def test_automorphism_check_fails_on_wrong_map():
    # moving row blocks without column blocks is no automorphism
    word = random_words(1, 5)[0]
    shifted = np.array(word)
    shifted[:64] = np.roll(word[:64], 16)
    assert not codewords_satisfy(model.H, [shifted])


def test_schedules_distinct():
    assert schedules_distinct(TILES)
    assert code.distinct_schedules() == 65
    assert sum(1 for _, s in TILES if s % 4 == 0) <= 1


def test_schedule_check_fails_on_aligned_duplicates():
    bad = list(TILES)
    bad[1] = (1, 0)
    assert not schedules_distinct(bad)
    bad = list(TILES)
    bad[1] = (0, 4)
    assert not schedules_distinct(bad)


def test_package_matches_tables():
    text = (ROOT / "rtl" / "common" / "kiosk_code_pkg.sv").read_text()
    assert text.startswith("// generated by model/gen_tables.py")
    for g in range(5):
        for d in range(3):
            assert f"      {3 * g + d}: shift_of = 4'd{SHIFTS[g][d]};" in text
    for t, (m, s) in enumerate(TILES):
        assert f"4'd{t}: tile_rotation = 2'd{m};" in text
        assert f"4'd{t}: tile_start = 5'd{s};" in text


# decoding

def test_noiseless_codeword_decodes_to_itself():
    rng = np.random.default_rng(6)
    for _ in range(5):
        data = rng.integers(0, 2, code.DATA_BITS)
        word = model.CODE.encode(data)
        sign, magnitude = model.quantize(1.0 - 2.0 * word)
        out, status, detail = model.decode(model.pack_beats(sign, magnitude))
        assert out == model.pack_bits(data)
        assert status == 0x01
        assert detail.bf_converged_step == [0] * 16


def test_noiseless_check_fails_on_noncodeword():
    word = random_words(1, 7)[0]
    word[3] ^= 1
    sign, magnitude = model.quantize(1.0 - 2.0 * word)
    _, _, detail = model.decode(model.pack_beats(sign, magnitude))
    assert detail.bf_converged_step != [0] * 16


def test_effective_configuration():
    assert [model.effective_bf(v) for v in range(16)] == [1, 1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 8, 8, 8, 8]
    assert [model.effective_ms(v) for v in range(8)] == [0, 1, 2, 3, 4, 4, 4, 4]


def test_beats_round_trip():
    rng = np.random.default_rng(8)
    sign = rng.integers(0, 2, code.CODE_BITS).astype(np.uint8)
    magnitude = rng.integers(0, 8, code.CODE_BITS).astype(np.uint8)
    back_sign, back_magnitude = model.unpack_beats(model.pack_beats(sign, magnitude))
    assert np.array_equal(sign, back_sign) and np.array_equal(magnitude, back_magnitude)
    beats = model.pack_beats(sign, magnitude)
    assert (beats[1] >> 4 * 5) & 0xF == (sign[69] << 3) | magnitude[69]


def noisy_cases(count, ebn0, seed):
    rng = np.random.default_rng(seed)
    sigma = model.sigma_for(ebn0)
    for _ in range(count):
        word = model.CODE.encode(rng.integers(0, 2, code.DATA_BITS))
        yield model.quantize(model.transmit(word, sigma, rng))


@pytest.mark.parametrize("ebn0,bf,ms,seed", [(3.0, 8, 4, 10), (4.0, 8, 4, 11), (3.5, 2, 1, 12), (4.5, 0, 7, 13)])
def test_model_matches_reference(ebn0, bf, ms, seed):
    phases = set()
    for sign, magnitude in noisy_cases(12, ebn0, seed):
        result = model.Decoder().decode_llr(sign, magnitude, bf, ms)
        data, status = reference_decode(sign, magnitude, bf, ms)
        assert result.data == model.pack_bits(data)
        assert result.status == status
        phases.add(result.phase)
    assert "bf" in phases or "ms" in phases


def test_reference_comparison_fails_on_wrong_model():
    mismatches = 0
    for sign, magnitude in noisy_cases(12, 3.5, 14):
        wrong = model.Decoder(window=2).decode_llr(sign, magnitude, 8, 4)
        data, status = reference_decode(sign, magnitude, 8, 4)
        mismatches += wrong.status != status or wrong.data != model.pack_bits(data)
    assert mismatches > 0


# generated vectors

CASE_FILES = sorted((ROOT / "tests" / "cases").glob("*.hex"))


def read_cases(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    values = [int(line, 16) for line in lines if line and not line.startswith("//")]
    for line in lines:
        if line and not line.startswith("//"):
            assert len(line) == 392
    assert values[0] == len(values) - 1
    records = []
    for value in values[1:]:
        beats = [(value >> (1288 - 256 * b)) & ((1 << 256) - 1) for b in range(5)]
        records.append({
            "tag": value >> 1552,
            "bf": (value >> 1548) & 0xF,
            "ms": (value >> 1544) & 0xF,
            "beats": beats,
            "data": (value >> 8) & ((1 << 256) - 1),
            "status": value & 0xFF,
        })
    return records


def test_case_files_present():
    names = {p.stem for p in CASE_FILES}
    assert names >= {"random", "bf", "ms", "ms_midlayer", "ms_repeat", "fail", "zero", "ties", "window",
                     "worst", "config", "tiles", "faults"}


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda p: p.stem)
def test_cases_match_reference(path):
    for case in read_cases(path):
        assert case["ms"] <= 7
        sign, magnitude = model.unpack_beats(case["beats"])
        data, status = reference_decode(sign, magnitude, case["bf"], case["ms"])
        assert model.pack_bits(data) == case["data"]
        assert status == case["status"]


def test_case_check_fails_on_wrong_expectation():
    case = read_cases(ROOT / "tests" / "cases" / "ms.hex")[0]
    sign, magnitude = model.unpack_beats(case["beats"])
    _, status = reference_decode(sign, magnitude, case["bf"], 0)
    assert status != case["status"]


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda p: p.stem)
def test_model_reproduces_cases_in_sequence(path):
    # one decoder for the whole file, so that state left by a codeword reaches the next
    decoder = model.Decoder()
    for case in read_cases(path):
        result = decoder.decode(case["beats"], case["bf"], case["ms"])
        assert (result.data, result.status) == (case["data"], case["status"])


# cases that single out one tile

def test_every_tile_alone_in_both_phases():
    found = set()
    for case in read_cases(ROOT / "tests" / "cases" / "tiles.hex"):
        result = model.Decoder().decode(case["beats"], case["bf"], case["ms"])
        assert result.eligible == [result.winner]
        found.add((result.phase, result.winner))
        # one iteration fewer loses the codeword
        if result.phase == "bf" and case["bf"] > 1:
            assert model.Decoder().decode(case["beats"], case["bf"] - 1, case["ms"]).phase != "bf"
    assert found == {(phase, t) for phase in ("bf", "ms") for t in range(16)}


def test_tile_fault_without_fault_is_the_model():
    for sign, magnitude in noisy_cases(8, 3.5, 15):
        for bf, ms in ((8, 4), (1, 4), (3, 2)):
            real = model.Decoder().decode_llr(sign, magnitude, bf, ms)
            same = gen_cases.TileFault(0, "none").decode_llr(sign, magnitude, bf, ms)
            assert (real.status, real.data) == (same.status, same.data)


def test_group_merge_sort_finds_the_minima():
    rng = np.random.default_rng(16)
    wrong = 0
    for _ in range(500):
        values = rng.integers(0, 16, 15)
        position = int(np.argmin(values))
        second = int(np.min(np.delete(values, position)))
        assert gen_cases.group_merge_sort(values) == (values.min(), second, position)
        wrong += gen_cases.group_merge_sort(values, pair_first=True) != (values.min(), second, position)
    assert wrong > 0


def test_fault_cases_show_their_fault():
    cases = read_cases(ROOT / "tests" / "cases" / "faults.hex")
    assert len(cases) == len(gen_cases.FAULT_CASES)
    for case, (_, _, _, bf, ms, fault) in zip(cases, gen_cases.FAULT_CASES):
        assert (case["bf"], case["ms"]) == (bf, ms)
        sign, magnitude = model.unpack_beats(case["beats"])
        wrong = type(fault)(fault.tile, fault.kind, rule=fault.rule, bit=fault.bit, check=fault.check,
                            diagonal=fault.diagonal, group=fault.group, edge=fault.edge, mask=fault.mask)
        result = wrong.decode_llr(sign, magnitude, bf, ms)
        assert (result.status, result.data) != (case["status"], case["data"])
