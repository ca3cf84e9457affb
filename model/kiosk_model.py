import numpy as np

import kiosk_code as code
from kiosk_tables import SHIFTS, TILES

T = code.TILES
N = code.CODE_BITS
MAGNITUDE_LIMIT = 15
BF_LOW_MAGNITUDE = 2
MS_LAYER_CYCLES = 12
MS_WRITE_DELAY = 11
HALT_WINDOW = 3
CHOSEN = 4
QUANTIZER_SCALE = 8.0

CODE = code.Code(SHIFTS)
H = CODE.h
H_FLOAT = H.astype(np.float32)


def _permutations():
    # internal bit index -> original bit index, per tile
    result = np.zeros((T, N), dtype=np.int64)
    for t, (m, _) in enumerate(TILES):
        result[t] = np.array(code.rotate_blocks(list(range(N)), m))
    return result


def _step_masks():
    masks = np.zeros((T, code.STEPS_PER_ITERATION, N), dtype=bool)
    for t, (_, s) in enumerate(TILES):
        for k in range(code.STEPS_PER_ITERATION):
            for q in range(4):
                c = (s + 4 * k + q) % code.COLUMN_BLOCKS
                masks[t, k, 16 * c:16 * c + 16] = True
    return masks


def _edge_bits():
    bits = np.zeros((code.ROW_BLOCKS, code.CIRCULANT, 15), dtype=np.int64)
    for r in range(code.ROW_BLOCKS):
        for i in range(code.CIRCULANT):
            for e in range(15):
                bits[r, i, e] = code.edge_bit(SHIFTS, r, i, e)
    return bits


PERMUTATION = _permutations()
STEP_MASK = _step_masks()
EDGE_BITS = _edge_bits()


# configuration

def effective_bf(field):
    field &= 0xF
    if field == 0:
        return 1
    return min(field, 8)


def effective_ms(field):
    field &= 0x7
    return min(field, 4)


# channel

def quantize(samples, scale=QUANTIZER_SCALE):
    """BPSK sample (bit 0 sent as +1) to 4-bit sign-magnitude: magnitude floor(scale |y|), at most 7."""
    samples = np.asarray(samples, dtype=np.float64)
    sign = (samples < 0).astype(np.uint8)
    magnitude = np.minimum(np.floor(np.abs(samples) * scale), 7).astype(np.uint8)
    return sign, magnitude


def transmit(word, sigma, rng):
    symbols = 1.0 - 2.0 * np.asarray(word, dtype=np.float64)
    return symbols + sigma * rng.standard_normal(N)


def sigma_for(ebn0_db):
    rate = code.DATA_BITS / N
    return float(np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))))


def pack_beats(sign, magnitude):
    beats = []
    for b in range(code.GROUPS):
        value = 0
        for position in range(64):
            n = 64 * b + position
            nibble = (int(sign[n]) << 3) | int(magnitude[n])
            value |= nibble << (4 * position)
        beats.append(value)
    return beats


def unpack_beats(beats):
    sign = np.zeros(N, dtype=np.uint8)
    magnitude = np.zeros(N, dtype=np.uint8)
    for b, value in enumerate(beats):
        for position in range(64):
            nibble = (value >> (4 * position)) & 0xF
            sign[64 * b + position] = nibble >> 3
            magnitude[64 * b + position] = nibble & 7
    return sign, magnitude


def pack_bits(bits):
    value = 0
    for n, bit in enumerate(bits):
        value |= int(bit) << n
    return value


# sign-magnitude arithmetic

def _combine(first_sign, x):
    # zero keeps the sign of the first operand
    sign = np.where(x == 0, first_sign, x < 0).astype(np.uint8)
    magnitude = np.minimum(np.abs(x), MAGNITUDE_LIMIT).astype(np.int64)
    return sign, magnitude


def _value(sign, magnitude):
    return np.where(sign == 1, -magnitude, magnitude).astype(np.int64)


def _message(sign_product, edge_sign, min1, min2, pos):
    edges = np.arange(15)
    chosen = np.where(edges == pos[..., None], min2[..., None], min1[..., None])
    magnitude = np.maximum(chosen - 1, 0)
    sign = (sign_product[..., None] ^ edge_sign).astype(np.uint8)
    return sign, magnitude


class Result:
    def __init__(self):
        self.data = 0
        self.status = 0
        self.bits = None
        self.success = False
        self.ms_ran = False
        self.winner = 0
        self.bf_iterations = 0
        self.ms_iterations = 0
        self.bf_converged_step = [None] * T
        self.bf_first_step = None
        self.weights = [0] * T
        self.chosen = []
        self.ms_converged_cycle = {}
        self.ms_converged_at = {}
        self.ms_first_cycle = None
        self.eligible = []
        self.metrics = [0] * T
        self.phase = None


class Decoder:
    """The sixteen tiles and the control, one codeword at a time.

    The options select deliberately wrong variants, used only to pick test cases that
    tell them apart from the real behaviour."""

    def __init__(self, local_stop=True, clear_flips=True, clear_checks=True, window=HALT_WINDOW,
                 choice_ties_high=False, metric_ties_high=False):
        self.local_stop = local_stop
        self.clear_flips = clear_flips
        self.clear_checks = clear_checks
        self.window = window
        self.choice_ties_high = choice_ties_high
        self.metric_ties_high = metric_ties_high
        # state that only matters when clearing is off
        self.flips = np.zeros((T, N), dtype=np.int64)
        self.min1 = np.zeros((T, code.CHECKS), dtype=np.int64)
        self.min2 = np.zeros((T, code.CHECKS), dtype=np.int64)
        self.pos = np.zeros((T, code.CHECKS), dtype=np.int64)
        self.sign_product = np.zeros((T, code.CHECKS), dtype=np.uint8)
        self.edge_sign = np.zeros((T, code.CHECKS, 15), dtype=np.uint8)

    def decode(self, beats, bf_field, ms_field):
        sign, magnitude = unpack_beats(beats)
        return self.decode_llr(sign, magnitude, bf_field, ms_field)

    def decode_llr(self, sign, magnitude, bf_field, ms_field):
        return self.run(sign, magnitude, effective_bf(bf_field), effective_ms(ms_field))

    def run(self, sign, magnitude, bf_iterations, ms_iterations):
        result = Result()
        result.bf_iterations = bf_iterations
        result.ms_iterations = ms_iterations

        # load
        channel_sign, channel_magnitude = self._channel(sign, magnitude)
        decision = channel_sign.copy()
        if self.clear_flips:
            self.flips[:] = 0
        flips = self.flips
        syndrome = (decision.astype(np.float32) @ H_FLOAT.T).astype(np.int64) & 1
        zero = ~syndrome.any(axis=1)
        for t in np.nonzero(zero)[0]:
            result.bf_converged_step[t] = 0
        if zero.any():
            result.bf_first_step = 0

        # bit flipping
        low = channel_magnitude <= BF_LOW_MAGNITUDE
        for n in range(1, 5 * bf_iterations + 1):
            if result.bf_first_step is not None and n > result.bf_first_step + self.window:
                break
            k = (n - 1) % code.STEPS_PER_ITERATION
            unsatisfied = (syndrome.astype(np.float32) @ H_FLOAT).astype(np.int64)
            flip = self._flip(k, syndrome, unsatisfied, low)
            decision ^= flip.astype(np.uint8)
            self._count(flips, flip, k, syndrome.any(axis=1))
            syndrome ^= (flip.astype(np.float32) @ H_FLOAT.T).astype(np.int64) & 1
            zero = ~syndrome.any(axis=1)
            for t in np.nonzero(zero)[0]:
                if result.bf_converged_step[t] is None:
                    result.bf_converged_step[t] = n
                    if result.bf_first_step is None:
                        result.bf_first_step = n
        result.weights = [int(w) for w in syndrome.sum(axis=1)]

        if result.bf_first_step is not None:
            result.phase = "bf"
        else:
            order = sorted(range(T), key=lambda t: (result.weights[t], -t if self.choice_ties_high else t))
            result.chosen = sorted(order[:CHOSEN])
            if ms_iterations > 0:
                result.phase = "ms"
                result.ms_ran = True
                self._min_sum(result, result.chosen, decision, flips, syndrome, channel_magnitude, ms_iterations)
            else:
                result.phase = "none"

        # selection
        differs = decision != channel_sign
        result.metrics = self._metrics(channel_magnitude, differs)
        result.eligible = [t for t in range(T) if not syndrome[t].any()]
        if result.eligible:
            key = (lambda t: (result.metrics[t], -t)) if self.metric_ties_high else (lambda t: (result.metrics[t], t))
            winner = min(result.eligible, key=key)
            bits = np.zeros(N, dtype=np.uint8)
            bits[PERMUTATION[winner]] = decision[winner]
            result.success = True
            result.winner = winner
        else:
            bits = np.asarray(sign, dtype=np.uint8).copy()
            result.winner = 0
        result.bits = bits[:code.DATA_BITS]
        result.data = pack_bits(result.bits)
        result.status = int(result.success) | (int(result.ms_ran) << 1) | (result.winner << 4)
        return result

    # each tile's channel LLRs and metrics; a fault model replaces these too
    def _channel(self, sign, magnitude):
        channel_sign = np.asarray(sign, dtype=np.uint8)[PERMUTATION]
        channel_magnitude = np.asarray(magnitude, dtype=np.int64)[PERMUTATION]
        return channel_sign, channel_magnitude

    def _metrics(self, channel_magnitude, differs):
        return [int(v) for v in (channel_magnitude * differs).sum(axis=1)]

    # one bit-flipping step; a fault model replaces these
    def _flip(self, k, syndrome, unsatisfied, low):
        return STEP_MASK[:, k] & ((unsatisfied == 3) | ((unsatisfied >= 2) & low))

    def _count(self, flips, flip, k, active):
        np.minimum(flips + flip, 3, out=flips)

    def _min_sum(self, result, chosen, decision, flips, syndrome, channel_magnitude, ms_iterations):
        tiles = np.array(chosen)

        # reseed
        post_sign = decision[tiles].astype(np.uint8)
        post_magnitude = np.where(flips[tiles] >= 2, 1, channel_magnitude[tiles]).astype(np.int64)
        if self.clear_checks:
            for array in (self.min1, self.min2, self.pos, self.sign_product, self.edge_sign):
                array[tiles] = 0
        tile_decision = decision[tiles]
        tile_syndrome = syndrome[tiles]
        stopped = np.zeros(len(tiles), dtype=bool)
        halt_edge = None
        rows = np.arange(len(tiles))[:, None, None]

        for layer in range(4 * ms_iterations):
            if halt_edge is not None and MS_LAYER_CYCLES * layer + MS_WRITE_DELAY > halt_edge + self.window:
                break
            r = layer % 4
            checks = slice(16 * r, 16 * r + 16)
            bits = EDGE_BITS[r]

            # read pass
            old_sign, old_magnitude = _message(self.sign_product[tiles, checks], self.edge_sign[tiles, checks],
                                               self.min1[tiles, checks], self.min2[tiles, checks],
                                               self.pos[tiles, checks])
            p_sign = post_sign[rows, bits]
            p_magnitude = post_magnitude[rows, bits]
            q_sign, q_magnitude = _combine(p_sign, _value(p_sign, p_magnitude) - _value(old_sign, old_magnitude))
            min1 = q_magnitude.min(axis=2)
            pos = q_magnitude.argmin(axis=2)
            masked = q_magnitude.copy()
            np.put_along_axis(masked, pos[..., None], MAGNITUDE_LIMIT + 1, axis=2)
            min2 = masked.min(axis=2)
            sign_product = (np.bitwise_xor.reduce(q_sign, axis=2)).astype(np.uint8)
            self.min1[tiles, checks] = min1
            self.min2[tiles, checks] = min2
            self.pos[tiles, checks] = pos
            self.sign_product[tiles, checks] = sign_product
            self.edge_sign[tiles, checks] = q_sign
            new_sign, new_magnitude = _message(sign_product, q_sign, min1, min2, pos)
            w_sign, w_magnitude = _combine(q_sign, _value(q_sign, q_magnitude) + _value(new_sign, new_magnitude))

            # write pass, one group a cycle
            for g in range(code.GROUPS):
                cycle = MS_LAYER_CYCLES * layer + MS_WRITE_DELAY + g
                if halt_edge is not None and cycle > halt_edge + self.window:
                    break
                edges = slice(3 * g, 3 * g + 3)
                group_bits = bits[:, edges].reshape(-1)
                active = ~stopped[:, None]
                new_sign = w_sign[:, :, edges].reshape(len(tiles), -1)
                new_magnitude = w_magnitude[:, :, edges].reshape(len(tiles), -1)
                old_decision = tile_decision[:, group_bits]
                changed = (new_sign != old_decision) & active
                post_sign[:, group_bits] = np.where(active, new_sign, post_sign[:, group_bits])
                post_magnitude[:, group_bits] = np.where(active, new_magnitude, post_magnitude[:, group_bits])
                tile_decision[:, group_bits] = np.where(active, new_sign, old_decision)
                if changed.any():
                    flipped = np.zeros((len(tiles), N), dtype=np.float32)
                    flipped[:, group_bits] = changed
                    tile_syndrome ^= (flipped @ H_FLOAT.T).astype(np.int64) & 1
                for index in range(len(tiles)):
                    t = int(tiles[index])
                    if not tile_syndrome[index].any():
                        if t not in result.ms_converged_cycle:
                            result.ms_converged_cycle[t] = cycle
                            result.ms_converged_at[t] = (layer, g)
                            if halt_edge is None:
                                halt_edge = cycle
                                result.ms_first_cycle = cycle
                        if self.local_stop:
                            stopped[index] = True

        decision[tiles] = tile_decision
        syndrome[tiles] = tile_syndrome


def decode(beats, bf_field=8, ms_field=4):
    """One codeword through a freshly reset block: (data, status, detail)."""
    result = Decoder().decode(beats, bf_field, ms_field)
    return result.data, result.status, result
