#!/usr/bin/env python3
"""Stimulus and expected predictions for the stage C unit testbench."""

import argparse
import os
import random

ORDER = 8
AHEAD = 4
SLOTS_KEPT = 12


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def conj_mul(a, b):
    """conj(a) * b on (re, im) pairs."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def predict(x, w, mu):
    """One NLMS step: x[0..11] newest first, w[0..7]; returns (prediction, new weights)."""
    acc = [0, 0]
    power = 0
    for i in range(ORDER):
        product = conj_mul(w[i], x[AHEAD + i])
        acc[0] += product[0]
        acc[1] += product[1]
        power += x[AHEAD + i][0] ** 2 + x[AHEAD + i][1] ** 2
    e = (sat16(x[0][0] - rnd(acc[0], 13)), sat16(x[0][1] - rnd(acc[1], 13)))

    new_w = list(w)
    if power:
        s = mu + power.bit_length() - 1 - 13
        for i in range(ORDER):
            u = conj_mul(e, x[AHEAD + i])
            if s > 0:
                step = [rnd(part, s) for part in u]
            else:
                step = [part << -s for part in u]
            new_w[i] = (sat16(w[i][0] + step[0]), sat16(w[i][1] + step[1]))

    acc = [0, 0]
    for i in range(ORDER):
        product = conj_mul(new_w[i], x[i])
        acc[0] += product[0]
        acc[1] += product[1]
    return (sat16(rnd(acc[0], 13)), sat16(rnd(acc[1], 13))), new_w


def pack(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def random_sample(rng, bits):
    if bits == 0:
        return (0, 0)
    top = (1 << bits) - 1
    return (rng.randint(-top - 1, top), rng.randint(-top - 1, top))


def slot_samples(rng, slot, phases, extreme):
    """512 samples of one slot: a slowly turning phasor per coefficient with its own amplitude
    and some noise, and now and then a full-range or an all-zero slot. Small amplitudes give
    left shifts in the update, full-range slots give saturated errors and weights. Extreme
    slots hold one corner value per coefficient, so a run of them reaches P = 2^34."""
    if extreme:
        return [EXTREMES[c % len(EXTREMES)] for c in range(512)]
    kind = rng.random()
    if kind < 0.05:
        return [(0, 0)] * 512
    if kind < 0.15:
        return [random_sample(rng, 15) for _ in range(512)]
    samples = []
    for c in range(512):
        step, start, bits = phases[c]
        amplitude = 1 << bits
        angle = start + step * slot
        re = amplitude * COS[angle % 64] // 1024
        im = amplitude * COS[(angle - 16) % 64] // 1024
        noise = random_sample(rng, max(bits - 5, 0))
        samples.append((sat16(re + noise[0]), sat16(im + noise[1])))
    return samples


EXTREMES = [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767), (0, -32768),
            (1, 0), (0, -1), (0, 0)]

COS = [1024, 1019, 1004, 980, 946, 903, 851, 792, 724, 650, 569, 483, 392, 297, 200, 100,
       0, -100, -200, -297, -392, -483, -569, -650, -724, -792, -851, -903, -946, -980, -1004,
       -1019, -1024, -1019, -1004, -980, -946, -903, -851, -792, -724, -650, -569, -483, -392,
       -297, -200, -100, 0, 100, 200, 297, 392, 483, 569, 650, 724, 792, 851, 903, 946, 980,
       1004, 1019]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--extreme", default="",
                        help="first:last slots that hold corner values only")
    parser.add_argument("--restarts", default="",
                        help="slot:kind list before which to restart, kind 1 = clear, "
                             "2 = reset and clear")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    phases = [(rng.randint(-3, 3), rng.randint(0, 63), rng.randint(0, 15)) for _ in range(512)]
    first_slot = rng.randint(0, 0xFFFF)

    restarts = {}
    for item in filter(None, args.restarts.split(",")):
        slot, kind = item.split(":")
        restarts[int(slot)] = int(kind)

    banks = [[(0, 0)] * 512 for _ in range(SLOTS_KEPT)]
    weights = [[(0, 0)] * ORDER for _ in range(512)]
    pointer = 0

    with open(os.path.join(args.out, "words.hex"), "w") as words, \
         open(os.path.join(args.out, "config.hex"), "w") as config, \
         open(os.path.join(args.out, "expected.hex"), "w") as expected:
        for slot in range(args.slots):
            kind = restarts.get(slot, 0)
            if kind:
                banks = [[(0, 0)] * 512 for _ in range(SLOTS_KEPT)]
                weights = [[(0, 0)] * ORDER for _ in range(512)]
                pointer = 0
            bank = pointer
            pointer = (pointer + 1) % SLOTS_KEPT
            mu = rng.randint(0, 15) if rng.random() < 0.3 else rng.randint(0, 5)
            number = (first_slot + slot + AHEAD) & 0xFFFF
            extreme = bool(args.extreme) and \
                int(args.extreme.split(":")[0]) <= slot <= int(args.extreme.split(":")[1])
            banks[bank] = slot_samples(rng, slot, phases, extreme)
            for address in range(256):
                word = (pack(banks[bank][2 * address + 1]) << 32) | pack(banks[bank][2 * address])
                words.write("%016x\n" % word)
            config.write("%01x%01x%04x%01x\n" % (kind, mu, number, bank))
            for c in range(512):
                x = [banks[(bank - k) % SLOTS_KEPT][c] for k in range(SLOTS_KEPT)]
                prediction, weights[c] = predict(x, weights[c], mu)
                expected.write("%08x\n" % pack(prediction))


if __name__ == "__main__":
    main()
