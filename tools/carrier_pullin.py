#!/usr/bin/env python3
"""Carrier pull-in trials on the reference model.

Each trial starts from a core reset with the taps at their reset values,
sets CARRIER_GAIN to KP | KI << 8 and CTRL to the carrier loop alone, and
drives both polarizations with random QPSK of |I| = |Q| = 16 on the on-time
sample, rotated by a frequency offset from a random starting phase, with
Gaussian noise on each part. After the settling cycles lo_freq is read; the
trial locks when lo_freq lies within 10% + 8 units of the offset and at
least 99.9% of the symbols of the judged cycles decode (99% at 5 LSB of
noise, where noise alone costs up to 1%; a false lock decodes about 25%), up
to the loop's quarter-turn ambiguity. Offsets alternate in sign from trial
to trial.

The pull-in figures of the specification, section Carrier recovery, come
from 400 trials at each limit:

    python3 tools/carrier_pullin.py --kp 6 --offsets 100 --trials 400 --noisy-offsets --seed 100000 --jobs 4
    python3 tools/carrier_pullin.py --kp 7 --offsets 110 --trials 400 --noisy-offsets --seed 200000 --jobs 4
    python3 tools/carrier_pullin.py --kp 8 --offsets 80 --trials 400 --noisy-offsets --seed 300000 --jobs 4

and the 5 LSB figures from the default sweep, python3 tools/carrier_pullin.py --jobs 6.
"""
import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import crx_model as crx  # noqa: E402

AMPLITUDE = 16
KI = 2
SETTLE = 15000
JUDGE = 1000
START_EDGE = 32
LATENCY_SEARCH = 40      # cycles searched for the sample-to-symbol latency
DECODED = 0.999
NOISY_DECODED = 0.99


def trial(kp, offset, seed, noise, needed):
    """One trial; a negative offset rotates the other way."""
    rng = np.random.default_rng(seed)
    model = crx.CrxModel(revision="A")
    lines = SETTLE + JUDGE + 8
    model.write(crx.GAIN_ADDR, kp | (KI << 8))
    model.write(crx.CTRL_ADDR, crx.CARRIER)
    zero = np.zeros((crx.CONVERTERS, crx.SAMPLES), dtype=np.int64)
    for _ in range(1, START_EDGE):
        model.clock(0, zero)

    # Noise on every sample, and the rotated symbol on the sample that the
    # centre tap of a reset lane takes for symbol 4c + k of cycle c.
    flat = np.clip(np.round(rng.normal(scale=noise, size=(crx.CONVERTERS, lines * crx.SAMPLES))), -32, 31)
    flat = flat.astype(np.int64)
    bits = rng.integers(0, 2, size=(2, lines * crx.LANES, 2))
    sent = (1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])
    start_phase = rng.uniform(0, 2 * np.pi)
    symbol = np.arange(lines * crx.LANES)
    rotation = np.exp(1j * (2 * np.pi * offset / 65536 * symbol + start_phase))
    index = crx.SAMPLES * (symbol // crx.LANES) + 2 * (symbol % crx.LANES) + 2 - model.taps + model.center
    used = index >= 0
    for p in range(2):
        wave = AMPLITUDE * sent[p] * rotation
        real = np.round(wave.real + rng.normal(scale=noise, size=wave.shape))
        imag = np.round(wave.imag + rng.normal(scale=noise, size=wave.shape))
        flat[2 * p, index[used]] = np.clip(real[used], -32, 31)
        flat[2 * p + 1, index[used]] = np.clip(imag[used], -32, 31)
    data = flat.reshape(crx.CONVERTERS, lines, crx.SAMPLES).transpose(1, 0, 2)

    frequency = None
    soft = []
    first = SETTLE - LATENCY_SEARCH
    for line in range(lines):
        port = model.clock(1, data[line])
        if line == SETTLE - 1:
            frequency = (port.lo_freq ^ 0x8000) - 0x8000
        if line >= first:
            soft.append(crx.unpack_symbols(port.sym_data) if port.sym_valid else None)

    # The share of symbols decoded at the best latency and quarter turn, the
    # worse polarization counting.
    decoded = 0.0
    judged = soft[LATENCY_SEARCH:LATENCY_SEARCH + JUDGE]
    if all(out is not None for out in judged):
        for latency in range(LATENCY_SEARCH):
            lines_sent = np.arange(SETTLE, SETTLE + JUDGE) - latency
            shares = []
            for p in range(2):
                got = np.concatenate([np.sign(out[p, :, 0]) + 1j * np.sign(out[p, :, 1]) for out in judged])
                want = np.concatenate([sent[p, 4 * line:4 * line + 4] for line in lines_sent])
                shares.append(max(np.mean(got == want * 1j ** turn) for turn in range(4)))
            decoded = max(decoded, min(shares))
    locked = abs(frequency - offset) <= 0.1 * abs(offset) + 8 and decoded >= needed
    return kp, abs(offset), noise, offset, frequency, decoded, locked


def run(arguments):
    return trial(*arguments)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--kp", type=int, nargs="+", default=[6, 7, 8])
    parser.add_argument("--offsets", type=int, nargs="+", default=list(range(60, 180, 10)))
    parser.add_argument("--trials", type=int, default=40)
    parser.add_argument("--noise", type=float, default=1.0)
    parser.add_argument("--noisy-offsets", type=int, nargs="*", default=[60, 80, 100],
                        help="offsets also tried at 5 LSB of noise")
    parser.add_argument("--noisy-trials", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    jobs = []
    seed = arguments.seed
    for noise, offsets, count, needed in ((arguments.noise, arguments.offsets, arguments.trials, DECODED),
                                          (5.0, arguments.noisy_offsets, arguments.noisy_trials, NOISY_DECODED)):
        for kp in arguments.kp:
            for offset in offsets:
                for number in range(count):
                    seed += 1
                    jobs.append((kp, offset if number % 2 == 0 else -offset, seed, noise, needed))
    with Pool(arguments.jobs) as pool:
        results = pool.map(run, jobs, chunksize=2)

    print(f"# generated by tools/carrier_pullin.py: KI {KI}, {SETTLE} cycles to settle, {JUDGE} judged")
    print("noise  KP  offset  locked  trials  lo_freq of the trials that did not lock")
    table = {}
    for kp, offset, noise, signed, frequency, decoded, locked in results:
        entry = table.setdefault((noise, kp, offset), [0, 0, []])
        entry[0] += locked
        entry[1] += 1
        if not locked:
            entry[2].append(f"{signed:+d}->{frequency:+d}")
    for (noise, kp, offset), (locked, count, misses) in sorted(table.items()):
        print(f"{noise:5.1f}  {kp:2d}  {offset:6d}  {locked:6d}  {count:6d}  {' '.join(misses[:6])}")
    for noise in sorted({key[0] for key in table}):
        for kp in arguments.kp:
            offsets = sorted(offset for (n, k, offset) in table if n == noise and k == kp)
            every = [offset for offset in offsets if table[noise, kp, offset][0] == table[noise, kp, offset][1]]
            below = [offset for offset in every if all(o in every for o in offsets if o <= offset)]
            print(f"noise {noise:g} LSB, KP {kp}: every trial locked up to {max(below) if below else 'no offset'}")


if __name__ == "__main__":
    main()
