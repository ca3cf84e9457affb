#!/usr/bin/env python3
import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse  # noqa: E402
import multiprocessing  # noqa: E402

import numpy as np  # noqa: E402

import kiosk_code as code  # noqa: E402
import kiosk_model as model  # noqa: E402

SEED = 0x52415445
LEVELS = (3.0, 3.5, 4.0, 4.5, 5.0, 5.5)


def trial(task):
    ebn0, index, bf_field = task
    rng = np.random.default_rng([SEED, int(ebn0 * 10), index])
    data = rng.integers(0, 2, code.DATA_BITS).astype(np.uint8)
    word = model.CODE.encode(data)
    sign, magnitude = model.quantize(model.transmit(word, model.sigma_for(ebn0), rng))
    result = model.decode(model.pack_beats(sign, magnitude), bf_field, 4)[2]
    if not result.success:
        return ebn0, "failure"
    if result.data != model.pack_bits(data):
        return ebn0, "wrong word"
    return ebn0, "BF success" if result.phase == "bf" else "MS success"


def main():
    parser = argparse.ArgumentParser(description="decoding outcome by Eb/N0")
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--bf", type=int, default=8)
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    tasks = [(ebn0, index, args.bf) for ebn0 in LEVELS for index in range(args.count)]
    with multiprocessing.Pool(args.workers) as workers:
        outcomes = workers.map(trial, tasks, chunksize=25)

    kinds = ("BF success", "MS success", "failure", "wrong word")
    print("Eb/N0 (dB)   " + " ".join(f"{ebn0:6.1f}" for ebn0 in LEVELS))
    for kind in kinds:
        shares = [100.0 * outcomes.count((ebn0, kind)) / args.count for ebn0 in LEVELS]
        print(f"{kind:12s} " + " ".join(f"{share:5.1f}%" for share in shares))


if __name__ == "__main__":
    main()
