#!/usr/bin/env python3
import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse  # noqa: E402
import json  # noqa: E402
import multiprocessing  # noqa: E402
import pathlib  # noqa: E402
import sys  # noqa: E402
import time  # noqa: E402

import numpy as np  # noqa: E402

import gen_cases  # noqa: E402
import kiosk_code as code  # noqa: E402
import kiosk_model as model  # noqa: E402

T = model.T
N = model.N
WORKERS = 4
BF_FIELDS = range(1, 9)
MS_FIELDS = range(1, 5)
BATCH = 128

# mutant number: (block, lane, rule), as drawn by the tile's default mutant draw
MUTANTS = {
    30: (14, 8, "carry_lost"),
    96: (11, 10, "never"),
    106: (11, 5, "low_inverted"),
}

BITS_OF = np.array([np.nonzero(model.H[i])[0] for i in range(code.CHECKS)])
CHECKS_OF = np.array([np.nonzero(model.H[:, n])[0] for n in range(N)])
STEP_BITS = np.array([[np.nonzero(model.STEP_MASK[t, k])[0] for k in range(code.STEPS_PER_ITERATION)]
                      for t in range(T)])
TILE_INDEX = np.arange(T)[:, None]


def next_count(rule, count, flipped):
    # one enabled step of the flip counter
    if rule == "real":
        return min(count + flipped, 3)
    if rule == "carry_lost":
        return (count + 1) & 1 if flipped and count != 3 else count
    if rule == "never":
        return count + 1 if flipped and count == 3 else count
    if rule == "low_inverted":
        return (min(count + 1, 3) if flipped else count) ^ 1
    raise ValueError(rule)


def count_of(rule, flips):
    count = 0
    for flipped in flips:
        count = next_count(rule, count, int(flipped))
    return count


class CounterMutant(model.Decoder):
    """The decoder with one flip counter following a mutant's rule, in every tile or in one."""

    def __init__(self, number, tile=None):
        super().__init__()
        self.block, self.lane, self.rule = MUTANTS[number]
        self.bit = 16 * self.block + self.lane
        self.tile = tile
        self.counts = np.zeros(T, dtype=np.int64)

    def run(self, sign, magnitude, bf_iterations, ms_iterations):
        self.counts[:] = 0
        return super().run(sign, magnitude, bf_iterations, ms_iterations)

    def _count(self, flips, flip, k, active):
        super()._count(flips, flip, k, active)
        for t in np.nonzero(model.STEP_MASK[:, k, self.bit] & active)[0]:
            self.counts[t] = next_count(self.rule, int(self.counts[t]), int(flip[t, self.bit]))

    def _min_sum(self, result, chosen, decision, flips, syndrome, channel_magnitude, ms_iterations):
        flips = flips.copy()
        tiles = range(T) if self.tile is None else [self.tile]
        for t in tiles:
            flips[t, self.bit] = self.counts[t]
        super()._min_sum(result, chosen, decision, flips, syndrome, channel_magnitude, ms_iterations)


# mutants of the 2.1 top draw (run 79), each in one tile instance

METRIC_MODULO = 1 << 12


class BroadcastMutant(model.Decoder):
    """Tile 6's broadcast pin register with bit 152 stuck at 1. Bit 152 is magnitude bit 0 of beat
    position 38, so bit 38 of every beat (block 2, lane 6 of each group) reaches that tile with an
    odd magnitude, at the load and at the metric's re-broadcast alike."""

    TILE = 6
    BITS = 64 * np.arange(code.GROUPS) + 38

    def _channel(self, sign, magnitude):
        channel_sign, channel_magnitude = super()._channel(sign, magnitude)
        stuck = np.isin(model.PERMUTATION[self.TILE], self.BITS)
        channel_magnitude[self.TILE, stuck] |= 1
        return channel_sign, channel_magnitude


class MetricLaneMutant(model.Decoder):
    """Tile 12's metric adds slot 0, lane 1 of each beat without magnitude bit 2."""

    TILE = 12
    BITS = 16 * code.BLOCKS_PER_GROUP * np.arange(code.GROUPS) + 1

    def _metrics(self, channel_magnitude, differs):
        counted = channel_magnitude.copy()
        counted[self.TILE, self.BITS] &= 3
        return super()._metrics(counted, differs)


class HeldMetricMutant(model.Decoder):
    """Tile 10's metric gate opens on a metric beat alone, so neither a reset nor a start clears
    the sum: it starts from whatever the register held and adds each codeword's metric pass, which
    runs whenever a tile converged."""

    TILE = 10

    def __init__(self, held=0):
        super().__init__()
        self.held = held
        self.summed = held

    def _metrics(self, channel_magnitude, differs):
        metrics = super()._metrics(channel_magnitude, differs)
        self.summed = (self.held + metrics[self.TILE]) % METRIC_MODULO
        metrics[self.TILE] = self.summed
        return metrics

    def run(self, sign, magnitude, bf_iterations, ms_iterations):
        result = super().run(sign, magnitude, bf_iterations, ms_iterations)
        if result.eligible:
            self.held = self.summed
        return result


TOP_MUTANTS = {4: BroadcastMutant, 12: MetricLaneMutant, 109: HeldMetricMutant}


def held_window(result):
    """Start values of tile 10's held metric that leave this codeword's output as the design's."""
    tile = HeldMetricMutant.TILE
    if tile not in result.eligible:
        return METRIC_MODULO
    others = [(result.metrics[t], t) for t in result.eligible if t != tile]
    if not others:
        return METRIC_MODULO
    best = min(others)
    if result.winner == tile:
        return best[0] + (best[1] > tile)
    return METRIC_MODULO - best[0] - (best[1] > tile)


# bit flipping of many inputs at once, to the end of the longest setting

def bit_flipping(sign, magnitude):
    """Per input: first step at which any tile converges (999 for none), syndrome weights after
    each iteration, and the flip of every bit in every iteration."""
    count = len(sign)
    iterations = max(BF_FIELDS)
    channel_sign = sign[:, model.PERMUTATION]
    low = magnitude[:, model.PERMUTATION] <= model.BF_LOW_MAGNITUDE
    decision = channel_sign.astype(np.uint8)
    syndrome = np.bitwise_xor.reduce(decision[:, :, BITS_OF], axis=3)
    first = np.where((~syndrome.any(axis=2)).any(axis=1), 0, 999)
    weights = np.zeros((count, iterations, T), dtype=np.int64)
    flips = np.zeros((count, T, iterations, N), dtype=np.uint8)
    for n in range(1, code.STEPS_PER_ITERATION * iterations + 1):
        k = (n - 1) % code.STEPS_PER_ITERATION
        iteration = (n - 1) // code.STEPS_PER_ITERATION
        bits = STEP_BITS[:, k]
        unsatisfied = syndrome[:, TILE_INDEX[:, :, None], CHECKS_OF[bits]].sum(axis=3)
        flip = (unsatisfied == 3) | ((unsatisfied >= 2) & low[:, TILE_INDEX, bits])
        decision[:, TILE_INDEX, bits] ^= flip.astype(np.uint8)
        flips[:, TILE_INDEX, iteration, bits] = flip
        syndrome = np.bitwise_xor.reduce(decision[:, :, BITS_OF], axis=3)
        converged = (~syndrome.any(axis=2)).any(axis=1)
        first = np.where(converged & (first == 999), n, first)
        if k == code.STEPS_PER_ITERATION - 1:
            weights[:, iteration] = syndrome.sum(axis=2)
    return first, weights, flips


def corners(number, sign, magnitude):
    """(input, bf field, tile, lane) where a tile chosen for min-sum reseeds a bit of the mutant's block
    otherwise than the design would, if the mutant were on that lane."""
    block, _, rule = MUTANTS[number]
    first, weights, flips = bit_flipping(sign, magnitude)
    found = []
    for index in range(len(sign)):
        for bf_field in BF_FIELDS:
            iterations = model.effective_bf(bf_field)
            if first[index] <= code.STEPS_PER_ITERATION * iterations:
                continue
            order = sorted(range(T), key=lambda t: (weights[index, iterations - 1, t], t))
            for t in order[:model.CHOSEN]:
                for lane in range(code.CIRCULANT):
                    history = flips[index, t, :iterations, 16 * block + lane]
                    if (count_of("real", history) >= 2) != (count_of(rule, history) >= 2):
                        found.append((index, bf_field, t, lane))
    return found


# inputs

def pool_input(kind, index, rotation):
    _, sign, magnitude, _ = gen_cases.channel(kind, index)
    sign = np.array(code.automorphism(sign, rotation), dtype=np.uint8)
    magnitude = np.array(code.automorphism(magnitude, rotation), dtype=np.uint8)
    return sign, magnitude


def shift_lanes(values, shift):
    return np.roll(np.asarray(values).reshape(code.COLUMN_BLOCKS, code.CIRCULANT), shift, axis=1).reshape(-1)


def outcome_differs(number, sign, magnitude, bf_field):
    for ms_field in MS_FIELDS:
        real = model.Decoder().decode_llr(sign, magnitude, bf_field, ms_field)
        wrong = CounterMutant(number).decode_llr(sign, magnitude, bf_field, ms_field)
        if gen_cases.outcome(real) != gen_cases.outcome(wrong):
            return ms_field, real, wrong
    return None


# Each pool codeword is taken under the four block rotations and, through the lane shift that
# moves the corner onto the mutant's lane, under the cyclic shifts of the circulants. Both are
# automorphisms of the code, and the decoder treats the lanes of a block alike.

def pool_task(task):
    number, kind, start, stop, rotation = task
    _, lane, _ = MUTANTS[number]
    inputs = [pool_input(kind, index, rotation) for index in range(start, stop)]
    sign = np.array([s for s, _ in inputs])
    magnitude = np.array([m for _, m in inputs])
    reached = corners(number, sign, magnitude)
    records = []
    for offset, bf_field, t, found_lane in reached:
        shift = lane - found_lane
        differs = outcome_differs(number, shift_lanes(sign[offset], shift), shift_lanes(magnitude[offset], shift),
                                  bf_field)
        if differs:
            ms_field, real, wrong = differs
            records.append({"kind": kind, "index": start + offset, "rotation": rotation, "shift": shift,
                            "bf": bf_field, "ms": ms_field, "tile": t, "status": real.status,
                            "mutant_status": wrong.status})
    return len(inputs), len(reached), records


# Each input is decoded once by the design. Mutant 4 is decoded again, and 12 and 109 change only
# metrics, which are taken from the design's run; 12 is also tried under every lane shift.

class Recorder(model.Decoder):
    def _metrics(self, channel_magnitude, differs):
        self.channel_magnitude = channel_magnitude
        self.differs = differs
        return super()._metrics(channel_magnitude, differs)


def lane_metric_winner(result, recorder, shift):
    """Winner of a codeword under mutant 12 with the input's lanes shifted; the shift moves every
    tile's decisions and magnitudes with the lanes and changes no metric of the design."""
    tile = MetricLaneMutant.TILE
    bits = (MetricLaneMutant.BITS - 1) + (1 - shift) % code.CIRCULANT
    lost = ((recorder.channel_magnitude[tile, bits] >= 4) & recorder.differs[tile, bits]).sum()
    metrics = list(result.metrics)
    metrics[tile] -= 4 * int(lost)
    return min(result.eligible, key=lambda t: (metrics[t], t))


def top_task(task):
    kind, start, stop, rotation, bf_fields, ms_fields = task
    records = []
    for index in range(start, stop):
        sign, magnitude = pool_input(kind, index, rotation)
        for bf_field in bf_fields:
            for ms_field in ms_fields:
                recorder = Recorder()
                real = recorder.decode_llr(sign, magnitude, bf_field, ms_field)
                entry = {"kind": kind, "index": index, "rotation": rotation, "bf": bf_field, "ms": ms_field,
                         "status": real.status, "eligible": real.eligible, "metrics": real.metrics}
                wrong = BroadcastMutant().decode_llr(sign, magnitude, bf_field, ms_field)
                if gen_cases.outcome(wrong) != gen_cases.outcome(real):
                    records.append(dict(entry, mutant=4, shift=0, mutant_status=wrong.status))
                if real.eligible:
                    for shift in range(code.CIRCULANT):
                        winner = lane_metric_winner(real, recorder, shift)
                        if winner != real.winner:
                            records.append(dict(entry, mutant=12, shift=shift,
                                                mutant_status=(real.status & 0x0F) | (winner << 4)))
                    if real.winner == HeldMetricMutant.TILE and len(real.eligible) > 1:
                        records.append(dict(entry, mutant=109, shift=0, window=held_window(real)))
    return stop - start, records


def search_top(args):
    tasks = [(kind, first, min(first + BATCH, settings[3]), rotation, args.bf, args.ms)
             for kind, settings in gen_cases.POOLS.items()
             for first in range(0, settings[3], BATCH) for rotation in range(4)]
    start = time.time()
    inputs = 0
    records = []
    with multiprocessing.Pool(args.workers) as workers:
        for count, found in workers.imap_unordered(top_task, tasks):
            inputs += count
            records += found
    seconds = time.time() - start
    summary = {}
    for number in sorted(TOP_MUTANTS):
        mine = [r for r in records if r["mutant"] == number]
        words = {(r["kind"], r["index"]) for r in mine}
        found = "with another output"
        if number == 109:
            ties = sum(r["window"] == 1 for r in mine)
            found = f"where tile {HeldMetricMutant.TILE} wins beside another tile ({ties} missing one held sum alone)"
        print(f"top mutant {number}: {inputs} inputs, bf fields {list(args.bf)}, ms fields {list(args.ms)}, "
              f"{len(mine)} {found}, from {len(words)} pool codewords", flush=True)
        summary[number] = {"inputs": inputs, "records": mine}
    print(f"{seconds:.0f} s", flush=True)
    return summary


def main():
    parser = argparse.ArgumentParser(description="search records for the tile's flip-count survivors")
    parser.add_argument("--mutants", type=int, nargs="+", default=sorted(MUTANTS))
    parser.add_argument("--workers", type=int, default=WORKERS)
    parser.add_argument("--out", type=pathlib.Path, default=None, help="JSON of the counts and the records found")
    parser.add_argument("--top", action="store_true", help="the 2.1 top draw's survivors 4, 12 and 109 instead")
    parser.add_argument("--bf", type=int, nargs="+", default=list(BF_FIELDS))
    parser.add_argument("--ms", type=int, nargs="+", default=[max(MS_FIELDS)])
    args = parser.parse_args()
    if args.top:
        summary = search_top(args)
        if args.out:
            args.out.parent.mkdir(parents=True, exist_ok=True)
            args.out.write_text(json.dumps(summary, indent=1) + "\n")
        return 0

    tasks = [(kind, first, min(first + BATCH, settings[3]), rotation)
             for kind, settings in gen_cases.POOLS.items()
             for first in range(0, settings[3], BATCH) for rotation in range(4)]
    summary = {}
    with multiprocessing.Pool(args.workers) as workers:
        for number in args.mutants:
            start = time.time()
            inputs = 0
            reached = 0
            records = []
            for count, found, task_records in workers.imap(pool_task, [(number, *task) for task in tasks]):
                inputs += count
                reached += found
                records += task_records
            seconds = time.time() - start
            words = {(r["kind"], r["index"]) for r in records}
            print(f"mutant {number}: {inputs} inputs, {reached} reseeds that differ, {len(records)} with another "
                  f"output, from {len(words)} pool codewords, {seconds:.0f} s", flush=True)
            summary[number] = {"inputs": inputs, "reached": reached, "records": records, "seconds": seconds}
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(json.dumps(summary, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
